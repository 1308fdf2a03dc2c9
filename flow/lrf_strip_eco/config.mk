# the strip of revision 5 at release 1.2's clock around its own tile
TILE_VIEWS ?= $(LRF_ROOT)/build/lrf_tile_eco
include $(LRF_ROOT)/flow/lrf_strip/config.mk

# Sign-off read 12 bond receive inputs of tiles 0 and 7 up to 0.4 ps under hold at FF on a new
# tile's views, where the flow's last port hold round saw 5 ps or more, so ports under 10 ps take a
# buffer, as in the 1.25 GHz grade.
export PORT_HOLD_MARGIN = 10

# The tree builder left tiles up to 10 ps after their spines' middle on the global routes with the
# tile latency taken 25% longer, and detailed routing then moved the tiles 20 to 38 ps later at SS
# on revision 3's views, where only an early tile can be mended after routing. The tree builder
# therefore takes the latency longer, and clk's tiles are left 35 ps early on the global routes.
# On revision 3's views 1.3 times met every clock target. On revision 4's, 1.3 times left tiles 0
# and 1 up to 14 ps late with their spine registers 22 ps early at SS, 1.5 times left tile offsets
# of 20.6 ps on clk and 23.7 ps on ring_clk, and 1.4 times missed only tile 1's spine window at FF,
# by 3.2 ps after the resize of its balance buffer.
export CLOCK_TILE_GUARD = 1.4
export CLOCK_GRT_AIM = -35
