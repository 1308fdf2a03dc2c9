source $::env(FLOORPLAN_DATA)

# global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# rails, straps and the block pins on M6
define_pdn_grid -name {tile} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {tile} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {tile} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {tile} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}

# Under the virus the rails of the south rows drop most between x = 60 and 170 um, where the flit
# ports' input, hold and clock cells crowd, so M5 pairs there stand twice as dense.
add_pdn_stripe -grid {tile} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {57.0} -number_of_straps {21}

# M6 pairs by band, dense over the bond registers and sparse where the flit buses run
foreach band $floorplan_m6_stripes {
  lassign $band offset pitch count
  add_pdn_stripe -grid {tile} -layer {M6} -width {0.288} -spacing {0.096} -pitch $pitch \
    -offset $offset -number_of_straps $count
}

add_pdn_connect -grid {tile} -layers {M1 M2}
add_pdn_connect -grid {tile} -layers {M2 M5}
add_pdn_connect -grid {tile} -layers {M5 M6}
