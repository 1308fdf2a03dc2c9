# revision 5's tile at release 1.2's clock: release 1.1's outline, pins and settings, with the
# change below
include $(LRF_ROOT)/flow/lrf_tile/config.mk

# Setup repair on the global routes changes only a few cells at a time, so that the cells of paths
# that met keep their sizes, as in the grade.
export LRF_GRT_SETUP_ARGS = -few_cells

# Ends still under hold on the routed tile's extracted parasitics, most of them the ring input
# ports' paths, which detailed routing took up to 12 ps faster than the global routes, each take a
# buffer ahead of their register after detailed routing (flow/scripts/route_tile.tcl).
export POST_DETAIL_ROUTE_TCL = $(LRF_ROOT)/flow/scripts/route_tile.tcl
export ROUTE_HOLD_MARGIN = 6
export ROUTE_HOLD_SETUP_FLOOR = 30
export ROUTE_HOLD_CELL = BUFx2_ASAP7_75t_L
