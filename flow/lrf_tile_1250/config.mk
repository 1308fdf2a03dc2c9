# the tile of the 1.25 GHz grade: release 1.2's outline, pins and settings, with changes below
include $(LRF_ROOT)/flow/lrf_tile/config.mk

# M5 pairs twice as dense west and east of the flit ports too
export PDN_TCL = $(LRF_ROOT)/flow/scripts/pdn_tile_1250.tcl
