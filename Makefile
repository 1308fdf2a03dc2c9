LEVEL ?= lrf_tile

.PHONY: all tile-place strip-place

all: tile-place strip-place

include tools/flow.mk

tile-place:
	$(MAKE) synth place LEVEL=lrf_tile

# the strip reads the placed tile's views
strip-place: tile-place
	$(MAKE) abstract LEVEL=lrf_tile
	$(MAKE) synth place LEVEL=lrf_strip
