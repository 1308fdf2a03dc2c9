# the tile of the 1.25 GHz grade: release 1.2's outline, pins and settings, with changes below
include $(LRF_ROOT)/flow/lrf_tile/config.mk

# M5 pairs twice as dense west and east of the flit ports too
export PDN_TCL = $(LRF_ROOT)/flow/scripts/pdn_tile_1250.tcl

# Setup repair on the global routes changes only a few cells at a time, so that the cells of paths
# that met keep their sizes; revision 3's grade tile, with every cell sized together there, filled
# 56.02% of its rows against 52% within 4 points. On revision 4 the repair resized 6 cells, and
# the tile fills 55.8%.
export LRF_GRT_SETUP_ARGS = -few_cells

# Ends still under hold on the routed tile's extracted parasitics, most of them the ring input
# ports' paths, which detailed routing took up to 12 ps faster than the global routes, each take a
# buffer ahead of their register after detailed routing (flow/scripts/route_tile.tcl).
export POST_DETAIL_ROUTE_TCL = $(LRF_ROOT)/flow/scripts/route_tile.tcl
export ROUTE_HOLD_MARGIN = 6
export ROUTE_HOLD_SETUP_FLOOR = 30
export ROUTE_HOLD_CELL = BUFx2_ASAP7_75t_L
