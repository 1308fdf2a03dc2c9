source $::env(LRF_ROOT)/flow/scripts/clock_strip.tcl
set block [ord::get_db_block]

# Detailed routing still moves a tile's clock against the registers by up to 40 ps from what the
# global routes showed, so the tiles are brought to the strip's mean once more on extracted
# parasitics. Each change is routed and extracted before it is judged; the cells in place stay
# put, and only the new buffers are legalized.
proc extract_for_timing { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_balance.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_balance.spef
}
define_process_corner -ext_model_index 0 X
extract_for_timing

set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set ::clock_balance_touched {}
global_route -start_incremental
foreach clock {clk ring_clk} {
  clock_balance_tiles $clock $::env(CLOCK_BALANCE_CELL) $::env(CLOCK_REPORT_LIBS) 0 {
    detailed_placement
    foreach net [lsort -unique $::clock_balance_touched] {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set ::clock_balance_touched {}
    global_route -end_incremental
    detailed_route {*}$::all_args
    extract_for_timing
    global_route -start_incremental
  }
}
global_route -end_incremental

foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if { [string match clock_balance_u_tile_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
clock_report $::env(LRF_OUT)/clock_route.rpt $::env(CLOCK_REPORT_LIBS)
