# Revision 2 of the tile as an ECO on the routed tile of release 1.1: the revised RTL is
# synthesized by the same script, the registers and clock gates whose next state changes are
# found by the equivalence checker's point search between the two netlists, their new logic is
# copied into the routed database, and the routed tile is finished by the flow's own last stages
# in a variant of its own.
ECO_LEVEL_DIR := $(BUILD)/lrf_tile_eco
# setup margin of the repair of the new logic, in ps
ECO_SETUP_MARGIN ?= 0
ECO_DIFF = $(realpath $(BUILD))/lrf_tile_eco/diff
ECO_START = $(WORK)/results/asap7/lrf_tile/base
ECO_TILE = $(MAKE) --no-print-directory LEVEL=lrf_tile LEVEL_SUFFIX=_eco RTL_ROOT=$(ECO_SRC)/ FLOW_VARIANT=eco

.PHONY: eco-tile eco-synth eco-points eco-cones eco-layout eco-final eco-views eco-clocks

# the whole stage; each step below also runs on its own
eco-tile: eco-sources
	$(ECO_TILE) eco-synth
	$(ECO_TILE) eco-points
	$(ECO_TILE) eco-cones
	$(ECO_TILE) eco-layout
	$(ECO_TILE) eco-final
	$(ECO_TILE) views tile-clocks

eco-synth: synth

eco-points: | $(BUILD)/lrf_tile/synth.v $(LEVEL_DIR)/synth.v
	rm -rf $(ECO_DIFF)
	mkdir -p $(ECO_DIFF)/in
	cp $(BUILD)/lrf_tile/synth.v $(ECO_DIFF)/in/start.v
	cp $(LEVEL_DIR)/synth.v $(ECO_DIFF)/in/revised.v
	sed -e "s|@TOP@|lrf_tile|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@LIBS@|$(shell echo $(SS_LIBS) | sed 's/ /, /g')|" tools/eqcheck/points.yaml.in > $(ECO_DIFF)/job.yaml
	cd $(ECO_DIFF) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > $(ECO_DIFF)/status
	python3 tools/eqcheck/changed_points.py --report $(ECO_DIFF)/report.json --status $$(cat $(ECO_DIFF)/status) \
	  --out $(LEVEL_DIR)/changed.txt

eco-cones: | $(LEVEL_DIR)/changed.txt
	python3 scripts/eco_cones.py --revised $(LEVEL_DIR)/synth.v --start $(BUILD)/lrf_tile/synth.v \
	  --routed $(BUILD)/lrf_tile/final.v --changed $(LEVEL_DIR)/changed.txt --top lrf_tile \
	  --lef $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)) --lib $(SS_LIBS) --tcl $(LEVEL_DIR)/eco_edit.tcl --summary $(LEVEL_DIR)/eco_cones.json \
	  --removed $(LEVEL_DIR)/removed.toml

# the edit, placement and repair of the new logic, and the incremental routes
eco-layout: | $(LEVEL_DIR)/eco_edit.tcl
	mkdir -p $(RESULTS)
	cp $(ECO_START)/6_final.odb $(RESULTS)/eco_start.odb
	cp $(ECO_START)/6_1_fill.sdc $(RESULTS)/eco_start.sdc
	rm -f $(RESULTS)/5_2_route.odb
	$(LAYOUT_MAKE) -j 1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_tile.tcl RUN_LOG_NAME_STEM=5_0_eco \
	  ECO_EDIT=$(abspath $(LEVEL_DIR)/eco_edit.tcl) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) > $(LEVEL_DIR)/eco_layout.log 2>&1 \
	  || { tail -20 $(LEVEL_DIR)/eco_layout.log; exit 1; }
	test -f $(RESULTS)/5_2_route.odb
	grep -E "^eco:|^(worst|tns)" $(LEVEL_DIR)/eco_layout.log

# fill, the final report and the GDS
eco-final: | $(RESULTS)/5_2_route.odb
	$(LAYOUT_MAKE) -j 1 do-5_3_fillcell do-5_route do-5_route.sdc
	$(LAYOUT_MAKE) -j 1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(RESULTS)/6_final.def $(LEVEL_DIR)/final.def
	cp $(RESULTS)/6_final.v $(LEVEL_DIR)/final.v
	$(LAYOUT_MAKE) -j 1 do-gds
	cp $(RESULTS)/6_final.gds $(LEVEL_DIR)/final.gds

# The strip keeps its netlist, placement, clock tree and wires, and takes the new tile's views:
# its final report, clock report and GDS are made again on them in a variant of its own.
ECO_STRIP_START = $(WORK)/results/asap7/lrf_strip/base
ECO_STRIP = $(MAKE) --no-print-directory LEVEL=lrf_strip LEVEL_SUFFIX=_eco FLOW_VARIANT=eco \
  TILE_VIEWS=$(CURDIR)/$(BUILD)/lrf_tile_eco

.PHONY: eco-strip eco-strip-final

eco-strip:
	$(ECO_STRIP) eco-strip-final
	$(ECO_STRIP) check-clocks
	cmp $(BUILD)/lrf_strip/final.def $(BUILD)/lrf_strip_eco/final.def
	@echo "the strip's final DEF equals release 1.1's"

eco-strip-final:
	mkdir -p $(RESULTS) $(LEVEL_DIR)
	cp $(ECO_STRIP_START)/6_1_fill.odb $(ECO_STRIP_START)/6_1_fill.sdc $(ECO_STRIP_START)/5_route.sdc $(RESULTS)/
	$(LAYOUT_MAKE) -j 1 do-6_final.sdc do-6_report
	cp $(RESULTS)/6_final.def $(LEVEL_DIR)/final.def
	cp $(RESULTS)/6_final.v $(LEVEL_DIR)/final.v
	$(LAYOUT_MAKE) -j 1 do-gds
	cp $(RESULTS)/6_final.gds $(LEVEL_DIR)/final.gds
