# the strip of the 1.25 GHz grade around the grade's tile
TILE_VIEWS ?= $(LRF_ROOT)/build/lrf_tile_1250
include $(LRF_ROOT)/flow/lrf_strip/config.mk

# Sign-off read 74 flit inputs of spine 6 up to 1.5 ps under hold at FF, where the flow's last port
# hold round saw 5 ps or more. At FF sign-off counts the port delays from the lockup latch
# scan_lockup_9_out, nearest the mean there, and the flow's rounds look at edge-triggered
# registers only, so ports under 10 ps take a buffer.
export PORT_HOLD_MARGIN = 10

# The tree builder left tiles up to 10 ps after their spines' middle on the global routes with the
# tile latency taken 25% longer, and detailed routing then moved the tiles 20 to 38 ps later at SS
# on revision 3's views, where only an early tile can be mended after routing. The tree builder
# therefore takes the latency 40% longer, and clk's tiles are left 35 ps early on the global routes.
# Of the trial layouts at 1.25 to 1.5 times, this one came closest, with one spine register of tile
# 1 0.1 ps beyond the window at FF, which the resize of its balance buffer after routing mends.
export CLOCK_TILE_GUARD = 1.4
export CLOCK_GRT_AIM = -35
