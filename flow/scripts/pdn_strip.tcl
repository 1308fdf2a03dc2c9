source $::env(FLOORPLAN_DATA)
set core_x [lindex $floorplan_core 0]

# global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

define_pdn_grid -name {strip} -voltage_domains {CORE}
add_pdn_stripe -grid {strip} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {strip} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins

# The drop forms where each tile's current leaves its M6 pins into M7 and spreads on M8. Over
# the tiles M7 straps of 0.6 um stand every 0.675 um in turns of VDD and VSS. Outside the tiles
# every other pair is cut away after the grid is built (post_pdn_strip.tcl), since the clock of
# the south band climbs to M7 there. Long M8 straps need 1 um between them, and the pairs stand
# at that spacing, offset so that both rails' worst tiles drop alike.
add_pdn_stripe -grid {strip} -layer {M7} -width {0.6} -spacing {0.075} -pitch {1.35} -offset {2.7}
add_pdn_stripe -grid {strip} -layer {M8} -width {2.0} -spacing {1.0} -pitch {6.0} -offset {4.0}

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

