# Repair on the global routes' parasitics here, in place of the flow's own step, which bars the
# delay cells that the hold padding of the port paths takes (see the clock tree hook). Hold was
# padded with a margin after the tree, so only what the routes' parasitics still show is padded
# here. A margin just under zero stops the repair from padding paths that meet hold narrowly
# against coupling, which the sign-off does not count; at zero that took 6,194 cells.
source $::env(LRF_ROOT)/flow/scripts/clock_strip.tcl
source $::env(LRF_ROOT)/flow/scripts/modes_strip.tcl
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
global_route -start_incremental
estimate_parasitics -global_routing

# The routes move each tile's clock by up to 20 ps against the estimates that the tree was built
# on, so the tiles are brought near the strip's mean again on the routes' parasitics. They are
# left 20 ps early on ring_clk and CLOCK_GRT_AIM early on clk (20 ps unless set), since detailed
# routing moved them by up to 33 ps either way, and only an early tile can be mended after it.
# Each change is routed before it is judged, since a net's old route leaves out a pin that it has
# gained.
set aims [dict create clk [expr { [info exists ::env(CLOCK_GRT_AIM)] ? $::env(CLOCK_GRT_AIM) : -20 }] ring_clk -20]
set ::clock_balance_touched {}
foreach clock {clk ring_clk} {
  clock_balance_tiles $clock $::env(CLOCK_BALANCE_CELL) $::env(CLOCK_REPORT_LIBS) [dict get $aims $clock] {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  }
}
repair_design_helper
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin -0.1 -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT) -verbose

detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clock_balance_u_tile_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# the clock targets on the global routes' parasitics
clock_report $::env(LRF_OUT)/clock_grt.rpt $::env(CLOCK_REPORT_LIBS)
