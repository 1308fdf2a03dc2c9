# revision 4's tile at release 1.2's clock: release 1.1's outline, pins and settings, with the
# change below
include $(LRF_ROOT)/flow/lrf_tile/config.mk

# Setup repair on the global routes changes only a few cells at a time, so that the cells of paths
# that met keep their sizes, as in the grade.
export LRF_GRT_SETUP_ARGS = -few_cells
