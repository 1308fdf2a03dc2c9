LEVEL ?= lrf_tile

.PHONY: all tile-place strip-place

all: tile-place strip-place

include tools/flow.mk

tile-place:
	$(MAKE) place LEVEL=lrf_tile

strip-place:
	$(MAKE) place LEVEL=lrf_strip
