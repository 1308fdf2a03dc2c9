# Revision 2 of the tile is a patch to the locked RTL, reference model and testbench. make applies
# it to a copy, which the revision's synthesis, configurations and bench read. The copy is made
# again whenever the content of a patch or of a patched file changes.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)

.PHONY: eco-sources

eco-sources:
	@digest=$$(cat $(ECO_PATCHES) $$(find rtl tb model -type f | sort) | sha256sum | cut -c1-16); \
	if [ "$$(cat $(ECO_SRC)/applied 2>/dev/null)" = "$$digest" ]; then exit 0; fi; \
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ || exit 1; \
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch -r - < $$patch || exit 1; done; \
	echo $$digest > $(ECO_SRC)/applied; echo "eco-sources: $(ECO_PATCHES) applied to $(ECO_SRC)"

# Every clock sink of the revised tile against release 1.1, at SS and FF: each clock's mean may
# move by no more than the strip's spine window had to spare in release 1.1 (2.4 ps at SS, 1.1
# ps at FF); single sinks are reported, and flat timing judges them.
.PHONY: eco-clock-arrivals

eco-clock-arrivals:
	@python3 scripts/clock_arrivals.py --start $(BUILD)/lrf_tile --revised $(BUILD)/lrf_tile_eco \
	  --limit func_SS=2.4 func_FF=1.1

# the routed revision and a map of the cells that the ECO added (red) and removed (blue)
.PHONY: eco-picture

eco-picture:
	$(MAKE) picture-final LEVEL=lrf_tile LEVEL_SUFFIX=_eco FLOW_VARIANT=eco
	python3 scripts/eco_map.py --start-def $(BUILD)/lrf_tile/final.def --final-def $(BUILD)/lrf_tile_eco/final.def \
	  --summary $(BUILD)/lrf_tile_eco/eco_cones.json --out $(BUILD)/lrf_tile_eco/lrf_tile_eco_cells.png
