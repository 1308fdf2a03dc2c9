export DESIGN_NAME = lrf_tile
export DESIGN_NICKNAME = lrf_tile
export PLATFORM = asap7

# slow corner; LVT flops and clock cells, SLVT for logic, RVT only for the RTL's clock gates
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT

# outline fixed from the depth-2 synthesis, 4:1 at 52%
export DIE_AREA = 0 0 230.256 59.13
export CORE_AREA = 1.08 1.08 229.176 58.05
export FOOTPRINT_TCL = $(LRF_ROOT)/flow/scripts/floorplan.tcl
export PDN_TCL = $(LRF_ROOT)/flow/scripts/pdn_tile.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# scan: swap after the floorplan, stitch after global placement
export POST_FLOORPLAN_TCL = $(LRF_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(LRF_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_FIRST_PORT = 0
export SCAN_HEAD_CLOCK = ring_clk
export SCAN_EXCLUDE = *_sync.*

# placement, with the port registers held at their pins
export PRE_GLOBAL_PLACE_TCL = $(LRF_ROOT)/flow/scripts/guides.tcl
# the smallest buffer at each of the 607 ports, in place of the flow's BUFx3
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_SL
export PLACE_DENSITY = 0.62
# Timing-driven placement buffered about 1,900 nets under ideal clocks (170 um2, 1.3 points of
# the rows); setup is repaired once the clock tree stands instead.
export GPL_TIMING_DRIVEN = 0
export TNS_END_PERCENT = 100
export PRE_RESIZE_TCL = $(LRF_ROOT)/flow/scripts/constraints.tcl
export PRE_DETAIL_PLACE_TCL = $(LRF_ROOT)/flow/scripts/constraints.tcl
export POST_DETAIL_PLACE_TCL = $(LRF_ROOT)/flow/scripts/placed.tcl

# clock tree, then setup and hold repaired at both corners on the built tree
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LRF_ROOT)/flow/scripts/cts_tile.tcl
export LRF_SHIFT_SDC = $(LRF_ROOT)/constraints/lrf_tile.shift.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# global routing, with both modes again for the tile's own repair on routed wires
export PRE_GLOBAL_ROUTE_TCL = $(LRF_ROOT)/flow/scripts/grt_tile.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LRF_ROOT)/flow/scripts/grt_repair_tile.tcl

# cells and timing of the routed tile
export POST_FINAL_REPORT_TCL = $(LRF_ROOT)/flow/scripts/final_tile.tcl
