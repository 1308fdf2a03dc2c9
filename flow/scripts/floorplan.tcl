source $::env(FLOORPLAN_DATA)

# pins
floorplan_place_pins

# tiles in one row
if { [info exists floorplan_tile_x] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile_low [expr { round($floorplan_tile_y * $dbu) }]
  set tile_high [expr { round(($floorplan_tile_y + [lindex $floorplan_tile_size 1]) * $dbu) }]
  set tile 0
  foreach x $floorplan_tile_x {
    set inst [$block findInst "u_tile_$tile"]
    $inst setOrient R0
    $inst setLocation [expr { round($x * $dbu) }] $tile_low
    $inst setPlacementStatus LOCKED
    incr tile
  }

  # Beside the tiles only the west and east ends keep rows; the channels carry wires alone,
  # since rows as short as a channel get no taps.
  set west_end [expr { round([lindex $floorplan_tile_x 0] * $dbu) }]
  set east_end [expr { round(([lindex $floorplan_tile_x end] + [lindex $floorplan_tile_size 0]) * $dbu) }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $tile_low || [$box yMin] >= $tile_high } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set step [$site getWidth]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL [expr { ($west_end - $x0) / $step }] $step
    set east_x [expr { $x0 + (($east_end - $x0 + $step - 1) / $step) * $step }]
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL [expr { ($x1 - $east_x) / $step }] $step
  }
}
