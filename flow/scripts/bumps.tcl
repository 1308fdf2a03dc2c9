source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[$block getTech] findLayer M9]
set half_pad [expr { round(10.0 * $dbu) }]

# The supply enters only at the bumps. Under each bump, the segment of its rail's nearest M9
# strap that the 20 um pad covers is a supply pin of the strip, and these are the only feed points.
set pins 0
foreach bump $floorplan_bumps {
  lassign $bump net_name x y
  set net [$block findNet $net_name]
  set bump_x [expr { round($x * $dbu) }]
  set bump_y [expr { round($y * $dbu) }]
  set best "NULL"
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] != $m9 || [$box yMin] > $bump_y || [$box yMax] < $bump_y } {
        continue
      }
      set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $bump_x) }]
      if { $best == "NULL" || $distance < $best_distance } {
        set best $box
        set best_distance $distance
      }
    }
  }
  if { $best == "NULL" || $best_distance > $half_pad } {
    utl::error FLW 908 "No $net_name strap on M9 under the bump at $x $y."
  }
  set bterm [odb::dbBTerm_create $net "${net_name}_bump_[expr { round($x) }]_[expr { round($y) }]"]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m9 [$best xMin] [expr { max([$best yMin], $bump_y - $half_pad) }] \
    [$best xMax] [expr { min([$best yMax], $bump_y + $half_pad) }]
  $bpin setPlacementStatus FIRM
  incr pins
}
utl::info FLW 909 "Bump feed points: $pins supply pins on M9."
