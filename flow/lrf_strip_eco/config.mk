# the strip of revision 3 at release 1.2's clock around its own tile
TILE_VIEWS ?= $(LRF_ROOT)/build/lrf_tile_eco
include $(LRF_ROOT)/flow/lrf_strip/config.mk

# Sign-off read 12 bond receive inputs of tiles 0 and 7 up to 0.4 ps under hold at FF on a new
# tile's views, where the flow's last port hold round saw 5 ps or more, so ports under 10 ps take a
# buffer, as in the 1.25 GHz grade.
export PORT_HOLD_MARGIN = 10
