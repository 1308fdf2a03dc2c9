source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[$block getTech] findLayer M9]
set half_pad [expr { round(10.0 * $dbu) }]

# The supply enters only at the bumps. Under each bump, the segments of its rail's M9 straps
# that the 20 um pad covers are the pins of one supply terminal of the strip, and these are the
# only feed points.
set pins 0
foreach bump $floorplan_bumps {
  lassign $bump net_name x y
  set net [$block findNet $net_name]
  set bump_x [expr { round($x * $dbu) }]
  set bump_y [expr { round($y * $dbu) }]
  set under {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] != $m9 || [$box yMin] > $bump_y || [$box yMax] < $bump_y } {
        continue
      }
      if { [$box xMin] >= $bump_x - $half_pad && [$box xMax] <= $bump_x + $half_pad } {
        lappend under $box
      }
    }
  }
  if { [llength $under] == 0 } {
    utl::error FLW 908 "No $net_name strap on M9 under the bump at $x $y."
  }
  set bterm [odb::dbBTerm_create $net "${net_name}_bump_[expr { round($x) }]_[expr { round($y) }]"]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach box $under {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 [$box xMin] [expr { max([$box yMin], $bump_y - $half_pad) }] \
      [$box xMax] [expr { min([$box yMax], $bump_y + $half_pad) }]
    $bpin setPlacementStatus FIRM
    incr pins
  }
}
utl::info FLW 909 "Bump feed points: $pins supply pins on M9 under [llength $floorplan_bumps] bumps."
