# the strip of revision 3 at release 1.2's clock around its own tile
TILE_VIEWS ?= $(LRF_ROOT)/build/lrf_tile_eco
include $(LRF_ROOT)/flow/lrf_strip/config.mk

# Sign-off read 12 bond receive inputs of tiles 0 and 7 up to 0.4 ps under hold at FF on a new
# tile's views, where the flow's last port hold round saw 5 ps or more, so ports under 10 ps take a
# buffer, as in the 1.25 GHz grade.
export PORT_HOLD_MARGIN = 10

# The tree builder left tiles up to 10 ps after their spines' middle on the global routes with the
# tile latency taken 25% longer, and detailed routing then moved the tiles 20 to 38 ps later at SS
# on revision 3's views, where only an early tile can be mended after routing. The tree builder
# therefore takes the latency 30% longer, and clk's tiles are left 35 ps early on the global routes.
# Of the trial layouts at 1.25 to 1.5 times, this one met every clock target.
export CLOCK_TILE_GUARD = 1.3
export CLOCK_GRT_AIM = -35
