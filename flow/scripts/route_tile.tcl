# Hold on the routed tile. The repair on the global routes leaves every end at least
# HOLD_SLACK_MARGIN over hold, but detailed routing took the ring input ports' paths to their
# registers up to 12 ps faster than the global routes showed, below hold at FF. Each end still
# under ROUTE_HOLD_MARGIN on extracted parasitics, with setup to spare, takes a buffer of its own
# ahead of its register's pin; the cells in place stay put, only the new buffers are legalized,
# and each round is routed and extracted before it is judged again.
set block [ord::get_db_block]

proc extract_for_timing { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
}
define_process_corner -ext_model_index 0 X
extract_for_timing

set margin $::env(ROUTE_HOLD_MARGIN)
set setup_floor $::env(ROUTE_HOLD_SETUP_FLOOR)
set dbu [$block getDbUnitsPerMicron]
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

proc route_hold_ends { margin } {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $ends
}

utl::info FLW 931 "Route hold: worst [format %.2f [sta::worst_slack -min]] ps after detailed routing, margin $margin ps."
set padded_all {}
set left {}
for { set round 0 } { $round < 3 } { incr round } {
  set touched {}
  set padded {}
  foreach end [route_hold_ends $margin] {
    lassign $end pin slack
    set name [get_full_name $pin]
    if { [llength [get_ports -quiet $name]] } {
      lappend left "$name [format %.2f $slack] (port)"
      continue
    }
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0] slack]
    if { $setup < $setup_floor } {
      lappend left "$name [format %.2f $slack] (setup [format %.1f $setup])"
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend touched [$iterm getNet]
    set box [$inst getBBox]
    set location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
    set label "route_hold_[regsub -all {[^A-Za-z0-9]} $name _]_$round"
    insert_buffer -buffer_cell $::env(ROUTE_HOLD_CELL) -load_pins $pin -location $location \
      -buffer_name $label -net_name "${label}_output"
    lappend touched [$iterm getNet]
    lappend padded "$name [format %.2f $slack]"
  }
  utl::info FLW 932 "Route hold round $round: [llength $padded] ends under $margin ps padded: [join $padded {, }]"
  if { [llength $padded] == 0 } {
    break
  }
  lappend padded_all {*}$padded
  global_route -start_incremental
  detailed_placement
  foreach net [lsort -unique $touched] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_for_timing
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
utl::info FLW 933 "Route hold after padding: worst [format %.2f [sta::worst_slack -min]] ps, setup [format %.2f [sta::worst_slack -max]] ps; [llength $padded_all] buffers; left: [join [lsort -unique $left] {, }]"
