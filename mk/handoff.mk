HANDOFF ?= $(BUILD)/handoff
HANDOFF_DIR = $(HANDOFF)/$(LEVEL)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_TIMER ?= $(LAYOUT)
HANDOFF_READER ?= openroad
HANDOFF_NETLIST_READER ?= sta -no_init
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_DB = $(RESULTS)/6_final.odb

.PHONY: handoff handoff-level

# the tile first, since the strip is timed on the tile's own views
handoff:
	$(MAKE) handoff-level LEVEL=lrf_tile
	$(MAKE) handoff-level LEVEL=lrf_strip

# The strip is the top, so it gets no Liberty of its own. Its LEF comes from its netlist's
# session, the tile's from its slow corner's timing model.
ifeq ($(LEVEL),lrf_strip)
HANDOFF_MODELS :=
HANDOFF_ABSTRACT := HANDOFF_LEF=$(HANDOFF_DIR)/$(LEVEL).lef
handoff_block_libs = $(HANDOFF)/lrf_tile/lrf_tile_$(1).lib
HANDOFF_BLOCK_LEF := $(HANDOFF)/lrf_tile/lrf_tile.lef
HANDOFF_BLOCK_GDS := $(HANDOFF)/lrf_tile/lrf_tile.gds
HANDOFF_GDS_BLOCK := --block lrf_tile --block-gds $(HANDOFF_BLOCK_GDS)
else
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib)
HANDOFF_ABSTRACT :=
handoff_block_libs =
HANDOFF_BLOCK_LEF :=
HANDOFF_BLOCK_GDS :=
HANDOFF_GDS_BLOCK :=
endif

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(LEVEL).gds $(HANDOFF_DIR)/$(LEVEL).lef $(HANDOFF_DIR)/$(LEVEL).v $(HANDOFF_MODELS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(LEVEL)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(LEVEL).$(mode).sdc)

handoff-level: $(HANDOFF_VIEWS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode).checked)
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "FAIL  missing $$view"; exit 1; }; done
	@ls -l $(HANDOFF_VIEWS) | awk '{ printf "%12d  %s\n", $$5, $$NF }'

# a missing input fails here rather than rebuilding a level
$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.gds:
	@echo "FAIL  missing $@: make gds LEVEL=$(LEVEL)"; exit 1

ifeq ($(LEVEL),lrf_strip)
$(HANDOFF)/lrf_tile/%:
	@echo "FAIL  missing $@: make handoff-level LEVEL=lrf_tile"; exit 1
endif

# the routed layout as streamed by the final stage, with the tile merged into the strip
$(HANDOFF_DIR)/$(LEVEL).gds: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(HANDOFF_DB) $(HANDOFF_BLOCK_GDS) scripts/handoff_gds.py
	@test ! $(HANDOFF_DB) -nt $< || { echo "FAIL  $< is older than $(HANDOFF_DB): make gds LEVEL=$(LEVEL)"; exit 1; }
	mkdir -p $(@D)
	cp $< $@
	python3 scripts/handoff_gds.py --gds $@ --def $(RESULTS)/6_final.def --top $(LEVEL) $(HANDOFF_GDS_BLOCK) \
	  || { rm -f $@; exit 1; }

# the netlist without taps and fill
$(HANDOFF_DIR)/$(LEVEL).v: $(HANDOFF_DB) scripts/handoff_netlist.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_NETLIST=$@ $(HANDOFF_ABSTRACT) \
	$(HANDOFF_TIMER) -threads $(HANDOFF_THREADS) -exit scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/netlist.log; rm -f $@; exit 1; }
	@grep -h "^netlist" $(HANDOFF_WORK)/netlist.log

# parasitics, each corner in a session of its own
$(HANDOFF_DIR)/$(LEVEL)_%.spef: $(HANDOFF_DB) $(call handoff_block_libs,%) scripts/handoff_spef.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LIBS="$(call corner_libs,$*) $(call handoff_block_libs,$*)" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_CORNER=$* \
	HANDOFF_SPEF=$@ HANDOFF_RC=$(PLATFORM_DIR)/setRC.tcl \
	HANDOFF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(HANDOFF_TIMER) -threads $(HANDOFF_THREADS) -exit scripts/handoff_spef.tcl > $(HANDOFF_WORK)/spef_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/spef_$*.log; rm -f $@; exit 1; }
	@grep -h "^parasitics" $(HANDOFF_WORK)/spef_$*.log

# the tile's timing model at each corner on that corner's parasitics, and its LEF, by the
# views' own script; the constraints lose their driving cells as for the strip's flow
$(HANDOFF_WORK)/abstract.sdc: $(SDC)
	mkdir -p $(@D)
	grep -v "^ *set_driving_cell" $< > $@

$(HANDOFF_DIR)/$(LEVEL)_%.lib: $(HANDOFF_DIR)/$(LEVEL)_%.spef $(HANDOFF_WORK)/abstract.sdc flow/scripts/abstract.tcl
	ABSTRACT_CORNER=$* ABSTRACT_LIBS="$(call corner_libs,$*)" ABSTRACT_DB=$(HANDOFF_DB) ABSTRACT_SPEF=$< \
	ABSTRACT_SDC=$(HANDOFF_WORK)/abstract.sdc ABSTRACT_RC=$(PLATFORM_DIR)/setRC.tcl LRF_OUT=$(CURDIR)/$(HANDOFF_DIR) \
	$(HANDOFF_TIMER) -threads $(HANDOFF_THREADS) -exit flow/scripts/abstract.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/liberty_$*.log; rm -f $@; exit 1; }

ifeq ($(LEVEL),lrf_strip)
$(HANDOFF_DIR)/$(LEVEL).lef: $(HANDOFF_DIR)/$(LEVEL).v
else
$(HANDOFF_DIR)/$(LEVEL).lef: $(HANDOFF_DIR)/$(LEVEL)_SS.lib
endif

# Each mode's constraints are read on the extracted parasitics of all three corners and written
# back as plain commands. Every port delay then names the register nearest the mean clock
# arrival at all corners at once.
handoff_corner_inputs = HANDOFF_CORNERS="$(1)" $(foreach corner,$(1),HANDOFF_LIBS_$(corner)="$(call corner_libs,$(corner)) \
  $(call handoff_block_libs,$(corner))" HANDOFF_SPEF_$(corner)=$(HANDOFF_DIR)/$(LEVEL)_$(corner).spef)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(LEVEL)_$(corner).spef)

# each mode's file, the speed grade's functional one where GRADE is given
HANDOFF_MODE_SDC_func = $(SDC)
HANDOFF_MODE_SDC_shift = constraints/$(LEVEL).shift.sdc

.SECONDEXPANSION:
$(HANDOFF_DIR)/$(LEVEL).%.sdc: $$(HANDOFF_MODE_SDC_$$*) $(HANDOFF_SPEFS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_block_libs,$(corner))) scripts/handoff_sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_corner_inputs,$(HANDOFF_CORNERS)) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC_IN=$< HANDOFF_SDC_OUT=$@ \
	HANDOFF_DIGEST=$(HANDOFF_WORK)/$*.constraints.digest \
	$(HANDOFF_TIMER) -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; exit 1; }

# The written constraints must carry no helper and read back without a warning, in the same
# timer, in OpenROAD on the DEF and in OpenSTA on the netlist. Each must write them back
# unchanged, and the same timer must find the project's clocks and the same worst slack at every
# endpoint as with the project's file.
handoff_warnings = sed -n "/^constraints from/,$$ p" $(1) | grep -E "WARNING|ERROR|not found" && { echo "FAIL  $(2)"; exit 1; } || true
handoff_same = grep -v "^\#" $(1) > $(HANDOFF_WORK)/$(notdir $(1)).text; grep -v "^\#" $(2) > $(HANDOFF_WORK)/$(notdir $(2)).text; \
  cmp -s $(HANDOFF_WORK)/$(notdir $(1)).text $(HANDOFF_WORK)/$(notdir $(2)).text || { echo "FAIL  $(3): diff $(1) $(2)"; exit 1; }

$(HANDOFF_WORK)/%.checked: $(HANDOFF_DIR)/$(LEVEL).%.sdc $(HANDOFF_SPEFS) $(HANDOFF_DIR)/$(LEVEL).v $(HANDOFF_BLOCK_LEF) \
  $(RESULTS)/6_final.def scripts/handoff_sdc.tcl
	@! grep -nE "^ *source |at_mean_arrival|mean_clock_arrival|clock_tree_built" $< || { echo "FAIL  $< still uses the helper"; exit 1; }
	$(call handoff_corner_inputs,$(HANDOFF_CORNERS)) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC_IN=$< \
	HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$*.again.sdc HANDOFF_DIGEST=$(HANDOFF_WORK)/$*.handoff.digest \
	$(HANDOFF_TIMER) -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/check_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/check_$*.log; exit 1; }
	@$(call handoff_warnings,$(HANDOFF_WORK)/check_$*.log $(HANDOFF_WORK)/$*.handoff.digest,$< reads back with warnings in $(HANDOFF_WORK)/check_$*.log)
	@$(call handoff_same,$(HANDOFF_WORK)/$*.constraints.digest,$(HANDOFF_WORK)/$*.handoff.digest,clocks or endpoint slack differ)
	@$(call handoff_same,$<,$(HANDOFF_WORK)/$*.again.sdc,$< is not written back unchanged)
	$(call handoff_corner_inputs,SS) HANDOFF_LEFS="$(CELL_LEFS) $(HANDOFF_BLOCK_LEF)" HANDOFF_DEF=$(RESULTS)/6_final.def \
	HANDOFF_SDC_IN=$< HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$*.reader.sdc \
	$(HANDOFF_READER) -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/reader_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/reader_$*.log; exit 1; }
	@$(call handoff_warnings,$(HANDOFF_WORK)/reader_$*.log,$< reads with warnings in $(HANDOFF_WORK)/reader_$*.log)
	@$(call handoff_same,$<,$(HANDOFF_WORK)/$*.reader.sdc,$< is written back otherwise by $(HANDOFF_READER))
	$(call handoff_corner_inputs,SS) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(LEVEL).v HANDOFF_TOP=$(LEVEL) \
	HANDOFF_SDC_IN=$< HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$*.netlist.sdc \
	$(HANDOFF_NETLIST_READER) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/netlist_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/netlist_$*.log; exit 1; }
	@$(call handoff_warnings,$(HANDOFF_WORK)/netlist_$*.log,$< reads on the netlist with warnings in $(HANDOFF_WORK)/netlist_$*.log)
	@$(call handoff_same,$<,$(HANDOFF_WORK)/$*.netlist.sdc,$< is written back otherwise on the netlist)
	@echo "$< reads back without warnings, with the project's clocks and endpoint slacks" | tee $@
