FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

THREADS ?= 8
DESKEW_DEPTH ?= 3
BUILD := build
LEVEL_DIR := $(BUILD)/$(LEVEL)
WORK := $(CURDIR)/$(BUILD)/flow_$(LEVEL)
RESULTS := $(WORK)/results/asap7/$(LEVEL)/base
CONFIG := $(CURDIR)/flow/$(LEVEL)/config.mk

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
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* *_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# constraints
SDC ?= constraints/$(LEVEL).func.sdc
SDC_PATH := $(abspath $(SDC))

# levels
RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)
ifeq ($(LEVEL),lrf_tile)
SYNTH_PARAMETERS := -parameter DESKEW_DEPTH=$(DESKEW_DEPTH)
SYNTH_BLACKBOXES :=
SYNTH_EXTRA_LIBS :=
FLOORPLAN_ARGS = tile --die $(TILE_DIE)
else
SYNTH_PARAMETERS :=
SYNTH_BLACKBOXES := -blackbox lrf_tile
SYNTH_EXTRA_LIBS := $(CURDIR)/$(BUILD)/lrf_tile/lrf_tile_SS.lib
FLOORPLAN_ARGS = strip --tile-lef $(BUILD)/lrf_tile/lrf_tile.lef
endif
TILE_DIE = $(shell sed -n 's/^export DIE_AREA *= *0 0 //p' flow/lrf_tile/config.mk)

.PHONY: synth floorplan place abstract eqcheck picture timing check-sdc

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

# floorplan data for the layout, from the netlist
$(WORK)/floorplan.tcl: $(LEVEL_DIR)/synth.v flow/floorplan.py flow/$(LEVEL)/config.mk
	mkdir -p $(WORK)
	python3 flow/floorplan.py $(FLOORPLAN_ARGS) --netlist $< --top $(LEVEL) --lef $(CELL_LEFS) --out $@ \
	  | tee $(LEVEL_DIR)/floorplan.txt

# The flow takes the netlist as it stands; a new one restarts the layout from its first stage.
$(RESULTS)/1_2_yosys.v: $(LEVEL_DIR)/synth.v $(WORK)/floorplan.tcl $(SDC)
	mkdir -p $(RESULTS)
	cp $(LEVEL_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb

LAYOUT_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) SDC_FILE=$(SDC_PATH) SYNTH_NETLIST_FILES=$(CURDIR)/$(LEVEL_DIR)/synth.v \
  FLOORPLAN_DATA=$(WORK)/floorplan.tcl LRF_ROOT=$(CURDIR) LRF_OUT=$(CURDIR)/$(LEVEL_DIR) SCAN_FLOP_VT=$(FLOP_VT) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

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
