source $::env(FLOORPLAN_DATA)
set core_x [lindex $floorplan_core 0]

# global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# rails in the bands, M7 over the whole strip, M8 east-west over half its height
define_pdn_grid -name {strip} -voltage_domains {CORE}
add_pdn_stripe -grid {strip} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {strip} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {strip} -layer {M7} -width {0.544} -spacing {4.856} -pitch {10.8} -offset {2.7}
add_pdn_stripe -grid {strip} -layer {M8} -width {1.6} -spacing {1.6} -pitch {6.4} -offset {0.8}

# M9 pairs centred under each bump column, 25 um from the west edge and 50 um apart
set bump_x [lindex [lindex $floorplan_bumps 0] 1]
add_pdn_stripe -grid {strip} -layer {M9} -width {1.6} -spacing {4.0} -pitch {50} \
  -offset [expr { $bump_x - $core_x - 2.0 - 1.6 }]

add_pdn_connect -grid {strip} -layers {M1 M2}
add_pdn_connect -grid {strip} -layers {M2 M7}
add_pdn_connect -grid {strip} -layers {M7 M8}
add_pdn_connect -grid {strip} -layers {M8 M9} -cut_pitch {0.114 0.114}

# M7 onto the tiles' M6 pins; the default via pitch breaks the V6 spacing rule
define_pdn_grid -name {tiles} -voltage_domains {CORE} -macro -cells {lrf_tile} -grid_over_boundary
add_pdn_connect -grid {tiles} -layers {M6 M7} -cut_pitch {0.34 0.08}

# The supply enters only at the bumps: each bump's feed points are its rail's M9 strap under
# its pad, made the strip's supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad 20.0
foreach bump $floorplan_bumps {
  lassign $bump net_name x y
  set net [$block findNet $net_name]
  if { $net_name == "VDD" } {
    set x0 [expr { $x - 2.0 - 1.6 }]
  } else {
    set x0 [expr { $x + 2.0 }]
  }
  set bterm [odb::dbBTerm_create $net "${net_name}_bump_[expr { round($x) }]_[expr { round($y) }]"]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[$block getTech] findLayer M9] [expr { round($x0 * $dbu) }] \
    [expr { round(($y - $pad / 2) * $dbu) }] [expr { round(($x0 + 1.6) * $dbu) }] [expr { round(($y + $pad / 2) * $dbu) }]
  $bpin setPlacementStatus FIRM
}
