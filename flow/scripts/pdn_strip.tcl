source $::env(FLOORPLAN_DATA)
set core_x [lindex $floorplan_core 0]

# global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# rails in the bands, M7 over the whole strip, M8 east-west over five eighths of its height
define_pdn_grid -name {strip} -voltage_domains {CORE}
add_pdn_stripe -grid {strip} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {strip} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {strip} -layer {M7} -width {0.544} -spacing {0.806} -pitch {2.7} -offset {2.7}
add_pdn_stripe -grid {strip} -layer {M8} -width {2.0} -spacing {1.2} -pitch {6.4} -offset {1.0}

# M9 straps of 2 um, the widest that the rules allow, in turns of VSS and VDD every 3.125 um, a
# pair centred on each bump column, so that three straps of each rail lie under every 20 um pad
set bump_x [lindex [lindex $floorplan_bumps 0] 1]
set m9_pitch 6.25
set m9_offset [expr { fmod($bump_x - 1.5625 - $core_x, $m9_pitch) }]
add_pdn_stripe -grid {strip} -layer {M9} -width {2.0} -spacing {1.125} -pitch $m9_pitch -starts_with GROUND \
  -offset $m9_offset

add_pdn_connect -grid {strip} -layers {M1 M2}
# the default via pitch of the stacks breaks the V6 spacing rule
add_pdn_connect -grid {strip} -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {strip} -layers {M7 M8}
add_pdn_connect -grid {strip} -layers {M8 M9} -cut_pitch {0.114 0.114}

# M7 onto the tiles' M6 pins; the default via pitch breaks the V6 spacing rule
define_pdn_grid -name {tiles} -voltage_domains {CORE} -macro -cells {lrf_tile} -grid_over_boundary
add_pdn_connect -grid {tiles} -layers {M6 M7} -cut_pitch {0.34 0.08}

