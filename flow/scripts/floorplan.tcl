source $::env(FLOORPLAN_DATA)

# pins
floorplan_place_pins

# tiles in one row, with halos so that strip rows stay out of the channels' edges
if { [info exists floorplan_tile_x] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile 0
  foreach x $floorplan_tile_x {
    set inst [$block findInst "u_tile_$tile"]
    $inst setOrient R0
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($floorplan_tile_y * $dbu) }]
    $inst setPlacementStatus FIRM
    incr tile
  }
}
