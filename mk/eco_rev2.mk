# The revision 2 ECO's own checks, which the ECO scripts in tools/eco.mk go with. Neither is
# included by the Makefile, since revision 3 lays both levels out again.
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

