FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

THREADS ?= 8
DESKEW_DEPTH ?= 2
BUILD := build
# a revision's sources and level folder: RTL_ROOT=build/eco/src/ LEVEL_SUFFIX=_eco
RTL_ROOT ?=
LEVEL_SUFFIX ?=
LEVEL_DIR := $(BUILD)/$(LEVEL)$(LEVEL_SUFFIX)
WORK := $(CURDIR)/$(BUILD)/flow_$(LEVEL)
FLOW_VARIANT ?= base
RESULTS := $(WORK)/results/asap7/$(LEVEL)/$(FLOW_VARIANT)
# a speed grade's own constraints and flow settings: GRADE=1250
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
# a flow variant's own settings where it has a folder of them, else the grade's or the level's
CONFIG := $(CURDIR)/$(firstword $(wildcard flow/$(LEVEL)_$(FLOW_VARIANT)) flow/$(LEVEL)$(GRADE_SUFFIX))/config.mk
# the tile's views that the strip reads
TILE_VIEWS ?= $(CURDIR)/$(BUILD)/lrf_tile

SYNTH := gatesyn
LAYOUT := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck

# libraries: flops, clock gates and clock buffers in LVT, logic in LVT and SLVT
FLOP_VT := L
SS_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,LVT SLVT,$(foreach kind,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*.lib.gz))) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a scan twin are barred, and so is every RVT cell; the RTL's RVT clock gate
# stays as instantiated until the floorplan moves it to the flops' Vt.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICG* *_ASAP7_75t_R
# the tile's hold repair on the global routes pads only the ends under the margin
LAYOUT_HOLD_ARGS := -hold_missed_only
# The strip's tree builder spends skew on timing unless bounded, and left the registers of one
# spine up to 34 ps apart at FF against 11 ps without, while each must stand within a window of
# its tile's mean: no skew on purpose, and repair keeps the tree.
LAYOUT_CTS_ARGS := -max_skew 0
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* *_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# constraints
SDC ?= constraints/$(LEVEL)$(GRADE_SUFFIX).func.sdc
SDC_PATH := $(abspath $(SDC))
mode_sdc = $(if $(filter func,$(1)),$(SDC),constraints/$(LEVEL).$(1).sdc)

# levels
RTL_FILES := $(addprefix $(RTL_ROOT),$(shell cat rtl/files.f 2>/dev/null))
ifeq ($(LEVEL),lrf_tile)
SYNTH_PARAMETERS := -parameter DESKEW_DEPTH=$(DESKEW_DEPTH)
SYNTH_BLACKBOXES :=
SYNTH_EXTRA_LIBS :=
FLOORPLAN_INPUTS :=
FLOORPLAN_ARGS = tile --die $(TILE_DIE)
else
SYNTH_PARAMETERS :=
SYNTH_BLACKBOXES := -blackbox lrf_tile
SYNTH_EXTRA_LIBS := $(TILE_VIEWS)/lrf_tile_SS.lib
FLOORPLAN_INPUTS := $(patsubst $(CURDIR)/%,%,$(TILE_VIEWS))/lrf_tile.lef
FLOORPLAN_ARGS = strip --die $(STRIP_DIE) --tile-lef $(FLOORPLAN_INPUTS)
endif
TILE_DIE = $(shell sed -n "s/^export DIE_AREA *= *0 0 //p" flow/lrf_tile/config.mk)
STRIP_DIE = $(shell sed -n "s/^export DIE_AREA *= *0 0 //p" flow/lrf_strip/config.mk)

.PHONY: synth floorplan place cts grt route final gds abstract views tile-clocks eqcheck picture picture-final check-placed check-clocks ci-flow check-sdc restart

# synthesis
synth: $(LEVEL_DIR)/synth.v

$(LEVEL_DIR)/synth.v: $(RTL_FILES) tools/synth.tcl $(SDC) $(SYNTH_EXTRA_LIBS) | check-sdc
	mkdir -p $(LEVEL_DIR)
	rm -rf $(LEVEL_DIR)/stages
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(CURDIR)/$@ SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SS_LIBS) $(SYNTH_EXTRA_LIBS)" SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(SDC_PATH) SYNTH_STAGES=$(CURDIR)/$(LEVEL_DIR)/stages SYNTH_STAT=$(CURDIR)/$(LEVEL_DIR)/synth_stat.txt \
	$(SYNTH) tools/synth.tcl > $(LEVEL_DIR)/synth.log 2>&1 || (tail -20 $(LEVEL_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|^(cells|registers|area|worst slack)" $(LEVEL_DIR)/synth.log

check-sdc:
	@test -f $(SDC) || (echo "missing constraints $(SDC); give SDC=FILE"; exit 1)

# floorplan data for the layout, from the netlist; each flow variant's stands in a file of its
# own, since variants are built side by side
FLOORPLAN_DATA := $(WORK)/floorplan$(if $(filter base,$(FLOW_VARIANT)),,_$(FLOW_VARIANT)).tcl

$(FLOORPLAN_DATA): $(LEVEL_DIR)/synth.v flow/floorplan.py flow/$(LEVEL)/config.mk $(FLOORPLAN_INPUTS)
	mkdir -p $(WORK)
	python3 flow/floorplan.py $(FLOORPLAN_ARGS) --netlist $< --top $(LEVEL) --lef $(CELL_LEFS) --out $@ \
	  | tee $(LEVEL_DIR)/floorplan.txt

# The flow takes the netlist as it stands; a new one restarts the layout from its first stage.
$(RESULTS)/1_2_yosys.v: $(LEVEL_DIR)/synth.v $(FLOORPLAN_DATA) $(SDC)
	mkdir -p $(RESULTS)
	cp $(LEVEL_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb

LAYOUT_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) SDC_FILE=$(SDC_PATH) LRF_SDC=$(SDC_PATH) SYNTH_NETLIST_FILES=$(CURDIR)/$(LEVEL_DIR)/synth.v \
  FLOORPLAN_DATA=$(FLOORPLAN_DATA) LRF_ROOT=$(CURDIR) LRF_OUT=$(CURDIR)/$(LEVEL_DIR) SCAN_FLOP_VT=$(FLOP_VT) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" REPAIR_HOLD_ARGS="$(LAYOUT_HOLD_ARGS)" LAYOUT_CTS_ARGS="$(LAYOUT_CTS_ARGS)" -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# layout stages; FROM=3_3_place_gp restarts at that stage
STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place

restart:
ifdef FROM
	found=0; for stage in $(STAGES); do [ $$stage = $(FROM) ] && found=1; [ $$found = 1 ] && rm -f $(RESULTS)/$$stage.odb; done; [ $$found = 1 ]
endif

floorplan: $(RESULTS)/1_2_yosys.v restart
	$(LAYOUT_MAKE) floorplan

place: $(RESULTS)/1_2_yosys.v restart
	$(LAYOUT_MAKE) place

# later stages: the clock tree, global routing, detailed routing with fill cells, the final
# report, and the GDS merged with the macros' own; the hand-off views go beside the netlist
STAGES += 4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final
LAYOUT_LOGS = $(WORK)/logs/asap7/$(LEVEL)/$(FLOW_VARIANT)

cts grt route: $(RESULTS)/1_2_yosys.v restart
	$(LAYOUT_MAKE) $@

final: $(RESULTS)/1_2_yosys.v restart
	$(LAYOUT_MAKE) $(LAYOUT_LOGS)/6_report.log
	cp $(RESULTS)/6_final.def $(LEVEL_DIR)/final.def
	cp $(RESULTS)/6_final.v $(LEVEL_DIR)/final.v

gds: final
	$(LAYOUT_MAKE) gds
	cp $(RESULTS)/6_final.gds $(LEVEL_DIR)/final.gds

# equivalence of the placed netlist, scan stitched and scan_en held low, against the RTL; the
# checker refuses paths through the build link, so it runs in the real folder. Where the RTL
# leaves values unknown, registers are compared after the reset, and else pair by name.
EQ_DIR = $(realpath $(BUILD))/$(LEVEL)/eqcheck
EQ_NETLIST ?= $(LEVEL_DIR)/placed.v
ifeq ($(LEVEL),lrf_tile)
REF_ARGS := -G DESKEW_DEPTH=$(DESKEW_DEPTH)
else
REF_ARGS := --blackbox lrf_tile
endif

eqcheck:
	test -f $(EQ_NETLIST)
	@test -z "$$(find $(RTL_FILES) -newer $(LEVEL_DIR)/synth.v)" || (echo "the RTL is newer than $(LEVEL_DIR)/synth.v: make place first"; exit 1)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(LEVEL) $(foreach lib,$(SS_LIBS),--lib $(lib)) $(REF_ARGS) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v -I rtl $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || (tail $(EQ_DIR)/ref.log; exit 1)
	python3 tools/eqcheck/remove_port.py $(EQ_NETLIST) scan_out $(EQ_DIR)/in/netlist.v
	cp -r $(LEVEL_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@TOP@|$(LEVEL)|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@LIBS@|$(shell echo $(SS_LIBS) | sed 's/ /, /g')|" tools/eqcheck/job.yaml.in > $(EQ_DIR)/job.yaml
	if grep -qE "^(x|undriven|full_case|parallel_case) " $(EQ_DIR)/in/ref.findings; then \
	  cat tools/eqcheck/after_reset.yaml >> $(EQ_DIR)/job.yaml; else cat tools/eqcheck/paired.yaml >> $(EQ_DIR)/job.yaml; fi
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; exit $$status

# views of the placed tile for the strip, one corner a session; the constraints lose their
# driving cells, which the model would count into every arc
# each kind's file of the date that the platform's own lists name, so that the later
# SIMPLE_RVT_FF file of the kit is not read as well
LIB_DATES := SEQ:220123 INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120
corner_libs = $(foreach vt,LVT SLVT RVT,$(foreach entry,$(LIB_DATES),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(word 1,$(subst :, ,$(entry)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(entry))).lib*)))

abstract: $(foreach corner,SS TT FF,$(LEVEL_DIR)/$(LEVEL)_$(corner).lib)

$(LEVEL_DIR)/abstract.sdc: $(SDC)
	grep -v "^ *set_driving_cell" $(SDC) > $@

$(LEVEL_DIR)/$(LEVEL)_%.lib: $(LEVEL_DIR)/placed.def $(LEVEL_DIR)/abstract.sdc flow/scripts/abstract.tcl
	ABSTRACT_CORNER=$* ABSTRACT_LIBS="$(call corner_libs,$*)" ABSTRACT_DB=$(RESULTS)/3_place.odb \
	ABSTRACT_SDC=$(LEVEL_DIR)/abstract.sdc ABSTRACT_RC=$(PLATFORM_DIR)/setRC.tcl LRF_OUT=$(CURDIR)/$(LEVEL_DIR) \
	$(LAYOUT) -exit flow/scripts/abstract.tcl > $(LEVEL_DIR)/abstract_$*.log 2>&1 || (tail $(LEVEL_DIR)/abstract_$*.log; exit 1)

$(LEVEL_DIR)/$(LEVEL).lef: $(LEVEL_DIR)/$(LEVEL)_SS.lib

# the same views of the routed tile, on the tree and the parasitics of the final report
views: $(foreach corner,SS TT FF,views-$(corner))

views-%: $(LEVEL_DIR)/abstract.sdc
	ABSTRACT_CORNER=$* ABSTRACT_LIBS="$(call corner_libs,$*)" ABSTRACT_DB=$(RESULTS)/6_final.odb \
	ABSTRACT_SPEF=$(RESULTS)/6_final.spef ABSTRACT_SDC=$(LEVEL_DIR)/abstract.sdc ABSTRACT_RC=$(PLATFORM_DIR)/setRC.tcl \
	LRF_OUT=$(CURDIR)/$(LEVEL_DIR) $(LAYOUT) -exit flow/scripts/abstract.tcl > $(LEVEL_DIR)/views_$*.log 2>&1 \
	  || (tail $(LEVEL_DIR)/views_$*.log; exit 1)

# the routed tile's clock tree, port registers and slack, each mode and corner in a session of
# its own as sign-off times them
tile-clocks:
	$(foreach mode,func shift,$(foreach corner,SS TT FF,REPORT_MODE=$(mode) REPORT_CORNER=$(corner) \
	  REPORT_LIBS="$(call corner_libs,$(corner))" REPORT_DB=$(RESULTS)/6_final.odb REPORT_SPEF=$(RESULTS)/6_final.spef \
	  REPORT_SDC=$(call mode_sdc,$(mode)) REPORT_RC=$(PLATFORM_DIR)/setRC.tcl \
	  REPORT_OUT=$(LEVEL_DIR)/clocks_$(mode)_$(corner).rpt REPORT_SINKS=$(LEVEL_DIR)/sinks_$(mode)_$(corner).txt \
	  $(LAYOUT) -exit flow/scripts/clock_tile.tcl \
	  > $(LEVEL_DIR)/clocks_$(mode)_$(corner).log 2>&1 || (tail $(LEVEL_DIR)/clocks_$(mode)_$(corner).log; exit 1);))
	grep -hv "^  " $(foreach mode,func shift,$(foreach corner,SS TT FF,$(LEVEL_DIR)/clocks_$(mode)_$(corner).rpt))

# layout pictures; the layout tool draws none, so OpenROAD reads the placed DEF
PICTURE_LEFS = $(CELL_LEFS) $(if $(filter lrf_strip,$(LEVEL)),$(TILE_VIEWS)/lrf_tile.lef)

picture: $(LEVEL_DIR)/placed.def
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(LEVEL_DIR)/placed.def PICTURE_WIDTH=1600 \
	PICTURE_OUT=$(LEVEL_DIR)/$(LEVEL)_placed.png QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/scripts/picture.tcl > $(LEVEL_DIR)/picture.log 2>&1 || (tail $(LEVEL_DIR)/picture.log; exit 1)
ifeq ($(LEVEL),lrf_strip)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(LEVEL_DIR)/placed.def PICTURE_WIDTH=2400 PICTURE_AREA="0 0 300 75.06" \
	PICTURE_OUT=$(LEVEL_DIR)/$(LEVEL)_west.png QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/scripts/picture.tcl > $(LEVEL_DIR)/picture.log 2>&1 || (tail $(LEVEL_DIR)/picture.log; exit 1)
endif

# the routed level with its wiring above M2, which the picture draws only from 2,400 pixels
# wide; the picture is then scaled to 1,600, and to 900 with 256 colours for the README
picture-final: $(LEVEL_DIR)/final.def
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(LEVEL_DIR)/final.def PICTURE_WIDTH=2400 PICTURE_ROUTED=1 \
	PICTURE_HIDE="M1 M2 V1 V2 V3 V4 V5" PICTURE_OUT=$(LEVEL_DIR)/$(LEVEL)_routed_full.png QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/scripts/picture.tcl > $(LEVEL_DIR)/picture.log 2>&1 || (tail $(LEVEL_DIR)/picture.log; exit 1)
	convert $(LEVEL_DIR)/$(LEVEL)_routed_full.png -resize 1600x $(LEVEL_DIR)/$(LEVEL)_routed.png
	convert $(LEVEL_DIR)/$(LEVEL)_routed_full.png -resize 900x -colors 256 $(LEVEL_DIR)/$(LEVEL)_routed_small.png
ifeq ($(LEVEL),lrf_strip)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(LEVEL_DIR)/final.def PICTURE_WIDTH=1600 PICTURE_ROUTED=1 \
	PICTURE_AREA="0 0 250 $(word 2,$(STRIP_DIE))" PICTURE_OUT=$(LEVEL_DIR)/$(LEVEL)_routed_west.png QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/scripts/picture.tcl > $(LEVEL_DIR)/picture.log 2>&1 || (tail $(LEVEL_DIR)/picture.log; exit 1)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(LEVEL_DIR)/final.def PICTURE_WIDTH=1600 PICTURE_ROUTED=1 \
	PICTURE_HIDE="M7 M8 M9 V6 V7 V8" PICTURE_AREA="$(shell echo $(STRIP_DIE) | awk '{ print $$1 / 2 - 35, 0, $$1 / 2 + 35, 25 }')" \
	PICTURE_OUT=$(LEVEL_DIR)/$(LEVEL)_routed_middle.png QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/scripts/picture.tcl > $(LEVEL_DIR)/picture.log 2>&1 || (tail $(LEVEL_DIR)/picture.log; exit 1)
endif

# the strip's clock targets in a report of its flow, by default the final one on extracted
# parasitics; a missing report fails
CLOCK_REPORT ?= clock_final
check-clocks:
	grep -v "^  " $(LEVEL_DIR)/$(CLOCK_REPORT).rpt
	grep -qx "clock targets missed: 0" $(LEVEL_DIR)/$(CLOCK_REPORT).rpt

# checks of a placed level: constraints that match nothing, unconstrained endpoints, an illegal
# placement, an unconnected supply
check-placed: $(RESULTS)/3_place.odb
	CHECK_LIBS="$(SS_LIBS) $(SYNTH_EXTRA_LIBS)" CHECK_DB=$(RESULTS)/3_place.odb LRF_SDC=$(SDC_PATH) \
	$(LAYOUT) -exit flow/scripts/checks.tcl > $(LEVEL_DIR)/checks.log 2>&1; status=$$?; \
	grep -E "^(FAIL|checks of)" $(LEVEL_DIR)/checks.log; exit $$status

# the flow for every landing: the tile from synthesis through placement, its checks, the
# floorplan and scan targets, and the equivalence of the placed netlist
ci-flow:
	$(MAKE) synth place LEVEL=lrf_tile FROM=1_synth
	$(MAKE) check-placed LEVEL=lrf_tile
	python3 scripts/check_floorplan.py tile --def $(BUILD)/lrf_tile$(LEVEL_SUFFIX)/placed.def --config flow/lrf_tile/config.mk
	$(MAKE) eqcheck LEVEL=lrf_tile
