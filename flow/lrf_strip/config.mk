export DESIGN_NAME = lrf_strip
export DESIGN_NICKNAME = lrf_strip
export PLATFORM = asap7

# slow corner; LVT flops and clock cells, SLVT for logic
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT

# eight tiles in a row, channels under 10 um, north band of port buffers, two bump rows
export DIE_AREA = 0 0 2000 75.06
export CORE_AREA = 1.08 1.08 1998.92 73.98
export ADDITIONAL_LEFS = $(LRF_ROOT)/build/lrf_tile/lrf_tile.lef
export ADDITIONAL_LIBS = $(LRF_ROOT)/build/lrf_tile/lrf_tile_SS.lib
# Cells may stand right against a tile; the bands are only a few rows high.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0
export FOOTPRINT_TCL = $(LRF_ROOT)/flow/scripts/floorplan.tcl
export PDN_TCL = $(LRF_ROOT)/flow/scripts/pdn_strip.tcl
export POST_PDN_TCL = $(LRF_ROOT)/flow/scripts/bumps.tcl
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
