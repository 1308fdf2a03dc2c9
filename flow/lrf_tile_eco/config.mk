# revision 4's tile at release 1.2's clock: release 1.1's outline, pins and settings, with the
# change below
include $(LRF_ROOT)/flow/lrf_tile/config.mk

# Setup repair on the built tree changes only a few cells at a time, and on revision 4 it changed
# none, with 345 ends up to 193 ps short at placement parasitics; the repair on the global routes,
# which sizes all cells together, then closed setup with 3,019 cells resized. With every cell
# sized together on the tree too, 7,619 cells were resized there, 2,546 of them up, and 383
# buffers added, mostly on paths that met, and the tile filled 56.1% of its rows (56.02% with the
# repair on the global routes limited as well) against 52% within 4 points; this way it fills
# 55.8%.
export LRF_CTS_SETUP_ARGS = -few_cells
