export DESIGN_NAME = lrf_strip
export DESIGN_NICKNAME = lrf_strip
export PLATFORM = asap7

# slow corner; LVT flops and clock cells, SLVT for logic
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT

# eight tiles in a row, channels under 10 um, north band of port buffers, two bump rows
export DIE_AREA = 0 0 1950 73.17
export CORE_AREA = 1.08 1.08 1948.92 72.09
TILE_VIEWS ?= $(LRF_ROOT)/build/lrf_tile
export ADDITIONAL_LEFS = $(TILE_VIEWS)/lrf_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/lrf_tile_SS.lib
# Cells may stand right against a tile's side. The row along its north and south edges is cut,
# since the rail there would lie on the tile's obstruction with no via to the straps.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.27
export FOOTPRINT_TCL = $(LRF_ROOT)/flow/scripts/floorplan.tcl
export PDN_TCL = $(LRF_ROOT)/flow/scripts/pdn_strip.tcl
export POST_PDN_TCL = $(LRF_ROOT)/flow/scripts/post_pdn_strip.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan: the strip's own flops in chains 8 and 9
export POST_FLOORPLAN_TCL = $(LRF_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(LRF_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 2
export SCAN_FIRST_PORT = 8
export SCAN_HEAD_CLOCK = ring_clk
export SCAN_EXCLUDE = *_sync.*

# placement, with the fabric reset tree held along the south band
export PRE_GLOBAL_PLACE_TCL = $(LRF_ROOT)/flow/scripts/guides.tcl
export PLACE_DENSITY = 0.30
export TNS_END_PERCENT = 100
export PRE_RESIZE_TCL = $(LRF_ROOT)/flow/scripts/constraints.tcl
export PRE_DETAIL_PLACE_TCL = $(LRF_ROOT)/flow/scripts/constraints.tcl
export POST_DETAIL_PLACE_TCL = $(LRF_ROOT)/flow/scripts/placed.tcl

# clock tree in LVT, then the constraints again and repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/lrf_tile_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/lrf_tile_FF.lib
export CLOCK_REPORT_LIBS = slow $(TILE_VIEWS)/lrf_tile_SS.lib fast $(TILE_VIEWS)/lrf_tile_FF.lib
export CLOCK_TILE_REPORTS = slow $(TILE_VIEWS)/clocks_func_SS.rpt fast $(TILE_VIEWS)/clocks_func_FF.rpt
export PRE_CTS_TCL = $(LRF_ROOT)/flow/scripts/prects_strip.tcl
export CLOCK_TRUNK_CLOCKS = ring_clk
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_SPACING = 100
export CLOCK_BALANCE_TOLERANCE = 25
export CLOCK_BALANCE_CELL = BUFx6f_ASAP7_75t_L
# The tree builder grows the whole tree of clk and only the trees below the taps of ring_clk.
# LAYOUT_CTS_ARGS holds the layout tool's own options, if any.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -clk_nets {clk $(foreach tile,0 1 2 3 4 5 6 7,clock_tap_ring_clk_$(tile))} $(LAYOUT_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LRF_ROOT)/flow/scripts/cts_strip.tcl
export LRF_SHIFT_SDC = $(LRF_ROOT)/constraints/lrf_strip.shift.sdc
export HOLD_SLACK_MARGIN = 10
export REPAIR_BUFFER_PERCENT = 100

# routing, with the strip's own repair on the global routes, then the final report
# On M4 to M7 each tile's clock branch took other layers in the routes than in the estimates,
# and the tiles moved by up to 31 ps; the clock nets keep to M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LRF_ROOT)/flow/scripts/grt_strip.tcl
export POST_DETAIL_ROUTE_TCL = $(LRF_ROOT)/flow/scripts/route_strip.tcl
# a tile whose late clk pin arrival leads its early ring_clk pin arrival by more than 45 ps at FF
# takes a buffer ahead of its ring_clk pin
export CLOCK_RING_LEAD = 45
# after the last balance, data ports under 5 ps of hold on the extracted parasitics take a buffer
export PORT_HOLD_MARGIN = 5
export PORT_HOLD_CELL = BUFx2_ASAP7_75t_L
# then port paths under 10 ps of setup give up hold cells that they no longer need
export PORT_SETUP_MARGIN = 10
export PRE_FINAL_REPORT_TCL = $(LRF_ROOT)/flow/scripts/final_strip.tcl
export POST_FINAL_REPORT_TCL = $(LRF_ROOT)/flow/scripts/final_report_strip.tcl
export ADDITIONAL_GDS = $(TILE_VIEWS)/final.gds
