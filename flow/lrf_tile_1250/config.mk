# the tile of the 1.25 GHz grade: release 1.2's outline, pins and settings, with changes below
include $(LRF_ROOT)/flow/lrf_tile/config.mk
