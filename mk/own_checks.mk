OWN ?= $(BUILD)/own
OWN_THREADS ?= 2
OWN_STAGE ?= final
OWN_INPUTS ?= $(OWN)/inputs
# the levels' folders; a revision gives its own
OWN_TILE ?= $(BUILD)/lrf_tile
OWN_STRIP ?= $(BUILD)/lrf_strip
OWN_TIMER ?= $(LAYOUT)
# functional constraints, the speed grade's where GRADE is given
OWN_TILE_SDC ?= constraints/lrf_tile$(GRADE_SUFFIX).func.sdc
OWN_STRIP_SDC ?= constraints/lrf_strip$(GRADE_SUFFIX).func.sdc
OWN_POWER_TIMER ?= openroad
KIT_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
OWN_TREE = $(if $(filter placed,$(OWN_STAGE)),0,1)
OWN_ROUTED = $(if $(filter placed,$(OWN_STAGE)),0,1)

.PHONY: own-checks own-run own-inputs scan-shift scan-shift-tile scan-shift-strip flat-timing clock-skew cell-mix ir-map ir-map-strip reference-offsets scan-input-arcs

# Every check of the project's own, on a fresh copy of the routed levels unless OWN_STAGE=placed.
# Each runs to its verdict even when an earlier one failed; a summary line each follows, and the
# target fails if any check did. ir-map reads the activity that window-power writes.
OWN_CHECKS := scan-shift xcheck flat-timing clock-skew cell-mix window-power ir-map ir-map-strip

own-checks: own-inputs
	@rm -f $(OWN)/summary.txt
	@$(MAKE) --no-print-directory own-run; status=$$?; echo "own checks:"; cat $(OWN)/summary.txt; exit $$status

# the checks named in OWN_CHECKS, each added to the summary with its verdict and time
own-run:
	@mkdir -p $(OWN); failed=0; for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict  $$check ($$(( $$(date +%s) - start )) s)" >> $(OWN)/summary.txt; \
	done; exit $$failed

# Every check reads one copy of both levels, so that a level rebuilt meanwhile can't mix in.
# make own-inputs renews the copy.
$(OWN_INPUTS)/stage:
	@echo "FAIL  no copy of the levels in $(OWN_INPUTS): make own-inputs"; exit 1

own-inputs:
	@for file in $(OWN_TILE)/$(OWN_STAGE).v $(OWN_TILE)/$(OWN_STAGE).def $(OWN_STRIP)/$(OWN_STAGE).v \
	  $(OWN_STRIP)/$(OWN_STAGE).def $(OWN_TILE)/lrf_tile.lef $(foreach corner,SS TT FF,$(OWN_TILE)/lrf_tile_$(corner).lib); do \
	  test -f $$file || { echo "FAIL  missing $$file"; exit 1; }; done
	@rm -rf $(OWN_INPUTS)
	@mkdir -p $(OWN_INPUTS)
	@cp $(OWN_TILE)/$(OWN_STAGE).v $(OWN_INPUTS)/lrf_tile.v
	@cp $(OWN_TILE)/$(OWN_STAGE).def $(OWN_INPUTS)/lrf_tile.def
	@cp $(OWN_STRIP)/$(OWN_STAGE).v $(OWN_INPUTS)/lrf_strip.v
	@cp $(OWN_STRIP)/$(OWN_STAGE).def $(OWN_INPUTS)/lrf_strip.def
	@cp $(OWN_TILE)/lrf_tile.lef $(OWN_TILE)/lrf_tile_SS.lib $(OWN_TILE)/lrf_tile_TT.lib \
	  $(OWN_TILE)/lrf_tile_FF.lib $(OWN_INPUTS)
	@$(call extract,lrf_tile,)
	@$(call extract,lrf_strip,$(OWN_INPUTS)/lrf_tile_SS.lib,$(OWN_INPUTS)/lrf_tile.lef)
	@echo "$(OWN_STAGE)" > $(OWN_INPUTS)/stage
	@grep -h "^parasitics" $(OWN_INPUTS)/lrf_tile.spef.log $(OWN_INPUTS)/lrf_strip.spef.log

# parasitics, extracted from a routed level and estimated for a placed one
define extract
OWN_LIBS="$(call corner_libs,SS) $(2)" OWN_LEFS="$(CELL_LEFS) $(3)" OWN_DEF=$(OWN_INPUTS)/$(1).def \
	OWN_SDC=$(if $(filter lrf_tile,$(1)),$(OWN_TILE_SDC),$(OWN_STRIP_SDC)) OWN_ROUTED=$(OWN_ROUTED) OWN_RC=$(PLATFORM_DIR)/setRC.tcl \
	OWN_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules OWN_SPEF=$(OWN_INPUTS)/$(1).spef \
	$(OWN_TIMER) -threads $(OWN_THREADS) -exit scripts/extract_spef.tcl > $(OWN_INPUTS)/$(1).spef.log 2>&1 \
	  || { tail -5 $(OWN_INPUTS)/$(1).spef.log; exit 1; }
endef

# Scan shift through every chain, compiled in two states with the kit's gates and its state
# elements as always blocks. No unknown after reset is the four-state check xcheck.
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator verilator --threads $(OWN_THREADS)

scan-shift: scan-shift-tile scan-shift-strip

scan-shift-tile: $(OWN_INPUTS)/stage
	@$(SCAN_SHIFT) --netlist $(OWN_INPUTS)/lrf_tile.v --top lrf_tile --timeout 1800 \
	  --out $(OWN)/scan_tile > $(OWN)/scan_tile.txt; status=$$?; cat $(OWN)/scan_tile.txt; exit $$status

# The strip's chains 0 to 7 pass all eight tiles, about 9,900 flip-flops each.
scan-shift-strip: $(OWN_INPUTS)/stage
	@$(SCAN_SHIFT) --netlist $(OWN_INPUTS)/lrf_strip.v --top lrf_strip --block $(OWN_INPUTS)/lrf_tile.v \
	  --timeout 3600 --out $(OWN)/scan_strip > $(OWN)/scan_strip.txt; status=$$?; \
	  grep -v "^lrf_tile" $(OWN)/scan_strip.txt; exit $$status

# the kit's libraries of the shell's corner
corner_libs_of = case $$corner in SS) libs="$(call corner_libs,SS)";; FF) libs="$(call corner_libs,FF)";; esac

# setup at SS, hold at SS and FF, both modes, on both levels' netlists at once
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

flat-timing: $(OWN_INPUTS)/stage
	@failed=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; $(corner_libs_of); \
	  case $$mode in func) sdc=$(OWN_STRIP_SDC);; *) sdc=constraints/lrf_strip.$$mode.sdc;; esac; \
	  OWN_CORNER=$$corner OWN_MODE=$$mode OWN_REPORT=$(OWN)/flat_$$run.rpt \
	  OWN_LIBS="$$libs" OWN_LEFS="$(CELL_LEFS)" \
	  OWN_NETLISTS="$(OWN_INPUTS)/lrf_tile.v $(OWN_INPUTS)/lrf_strip.v" OWN_TOP=lrf_strip OWN_BLOCK_PATTERN="u_tile_*" \
	  OWN_BLOCK_SPEF=$(OWN_INPUTS)/lrf_tile.spef OWN_TOP_SPEF=$(OWN_INPUTS)/lrf_strip.spef OWN_TREE=$(OWN_TREE) \
	  OWN_SDC=$$sdc \
	  $(OWN_TIMER) -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $(OWN)/flat_$$run.log 2>&1 || failed=1; \
	  grep -hE "^(reference|setup|hold through|FAIL|FLAT)" $(OWN)/flat_$$run.log || { echo "FAIL  flat timing $$run did not run"; failed=1; }; \
	done; exit $$failed

# the tile alone against 80 ps, and every register of the strip and its tiles against 100 ps
clock-skew: $(OWN_INPUTS)/stage
	@failed=0; for corner in SS FF; do \
	  $(corner_libs_of); \
	  OWN_CORNER=$$corner OWN_SKEW_LIMIT=80 OWN_REPORT=$(OWN)/skew_tile_$$corner.rpt \
	  OWN_LIBS="$$libs" OWN_LEFS="$(CELL_LEFS)" OWN_NETLISTS=$(OWN_INPUTS)/lrf_tile.v OWN_TOP=lrf_tile \
	  OWN_BLOCK_PATTERN= OWN_TOP_SPEF=$(OWN_INPUTS)/lrf_tile.spef OWN_TREE=1 OWN_SDC=$(OWN_TILE_SDC) \
	  $(OWN_TIMER) -threads $(OWN_THREADS) -exit scripts/clock_skew.tcl > $(OWN)/skew_tile_$$corner.log 2>&1 || failed=1; \
	  OWN_CORNER=$$corner OWN_SKEW_LIMIT=100 OWN_REPORT=$(OWN)/skew_strip_$$corner.rpt \
	  OWN_LIBS="$$libs" OWN_LEFS="$(CELL_LEFS)" \
	  OWN_NETLISTS="$(OWN_INPUTS)/lrf_tile.v $(OWN_INPUTS)/lrf_strip.v" OWN_TOP=lrf_strip OWN_BLOCK_PATTERN="u_tile_*" \
	  OWN_BLOCK_SPEF=$(OWN_INPUTS)/lrf_tile.spef OWN_TOP_SPEF=$(OWN_INPUTS)/lrf_strip.spef OWN_TREE=1 \
	  OWN_SDC=$(OWN_STRIP_SDC) \
	  $(OWN_TIMER) -threads $(OWN_THREADS) -exit scripts/clock_skew.tcl > $(OWN)/skew_strip_$$corner.log 2>&1 || failed=1; \
	  grep -hE "^(PASS|FAIL)" $(OWN)/skew_tile_$$corner.log $(OWN)/skew_strip_$$corner.log \
	    || { echo "FAIL  clock skew at $$corner did not run"; failed=1; }; \
	done; exit $$failed

# utilization of the tile's core and the SLVT share of cells
cell-mix: $(OWN_INPUTS)/stage
	@python3 scripts/cell_mix.py --tile-def $(OWN_INPUTS)/lrf_tile.def --strip-def $(OWN_INPUTS)/lrf_strip.def \
	  --lef $(OWN_INPUTS)/lrf_tile.lef

$(OWN)/power/virus.saif:
	@echo "FAIL  missing $@, which make window-power writes"; exit 1

IR_TILES ?= $(foreach index,0 1 2 3 4 5 6 7,u_tile_$(index))
IR_TILE_MAPS ?= $(OWN)/ir_tiles

# Static drop of each tile under its own share of the virus's full traffic, fed at its M6 pins.
# The runs go side by side on one thread each, and the worst tile decides.
ir-map: $(OWN)/power/virus.saif
	@rm -rf $(IR_TILE_MAPS)
	@mkdir -p $(IR_TILE_MAPS)
	@$(MAKE) --no-print-directory -j $(OWN_THREADS) $(addprefix ir-drop-,$(IR_TILES))
	@python3 scripts/ir_map.py --voltages "$(IR_TILE_MAPS)/{tile}_VDD.csv" --ground "$(IR_TILE_MAPS)/{tile}_VSS.csv" \
	  $(addprefix --tile ,$(IR_TILES)) --def $(OWN_INPUTS)/lrf_tile.def --supply 0.7 --limit-pct 0.6 --scale 1.25 \
	  --out "$(IR_TILE_MAPS)/{tile}"

ir-drop-%: $(OWN)/power/virus.saif
	@OWN_LIBS="$(call corner_libs,TT)" OWN_LEFS="$(CELL_LEFS)" OWN_DEF=$(OWN_INPUTS)/lrf_tile.def \
	OWN_SPEF=$(OWN_INPUTS)/lrf_tile.spef OWN_SDC=$(OWN_TILE_SDC) OWN_RC=$(PLATFORM_DIR)/setRC.tcl \
	OWN_DUMP=$< OWN_SCOPE=lrf_power_tb/tb/dut/$* OWN_VOLTAGES=$(IR_TILE_MAPS)/$*_VDD.csv \
	OWN_GROUND=$(IR_TILE_MAPS)/$*_VSS.csv $(OWN_POWER_TIMER) -threads 1 -exit scripts/ir_drop.tcl \
	  > $(IR_TILE_MAPS)/$*.log 2>&1 || { echo "FAIL  drop run of $*"; tail -5 $(IR_TILE_MAPS)/$*.log; exit 1; }
	@power=$$(grep -h "^power" $(IR_TILE_MAPS)/$*.log) || { echo "FAIL  no power in $(IR_TILE_MAPS)/$*.log"; exit 1; }; \
	echo "$* $$power"

# Drop of every tile in the strip, the strip's drop at the tile added to that tile's own map, against
# the whole 3% at 1.25 times the virus power.
IR_STRIP ?= $(BUILD)/signoff/lrf_strip/ir
IR_MAPS ?= $(OWN)/ir_strip

ir-map-strip:
	@python3 scripts/ir_total.py --strip-voltages $(IR_STRIP)/VDD.voltage.csv --strip-ground $(IR_STRIP)/VSS.voltage.csv \
	  --tile-voltages "$(IR_TILE_MAPS)/{tile}_VDD.csv" --tile-ground "$(IR_TILE_MAPS)/{tile}_VSS.csv" \
	  --def $(OWN_INPUTS)/lrf_tile.def --supply 0.7 --limit-pct 3 --scale 1.25 --out $(IR_MAPS)

# Offset of each level's hand-off reference register from the mean clock arrival, at each corner
# in a session of its own as sign-off reads it, and the register that the hand-off constraints
# name with every corner loaded. The registers are those of the hand-off constraints of release
# 1.2 and of the 1.25 GHz grade.
REFERENCE_BUILD ?= $(BUILD)
REFERENCE_VARIANT ?= $(or $(GRADE),eco)
REFERENCE_TILE_VIEWS ?= $(REFERENCE_BUILD)/lrf_tile_$(REFERENCE_VARIANT)
REFERENCE_OUT ?= $(OWN)/reference
REFERENCE_CORNERS := SS TT FF
REFERENCE_REGISTERS_eco_lrf_tile := clk u_tx_group_1.select[107]$$_DFF_P_ ring_clk u_ring_node.in_valid$$_DFF_P_
REFERENCE_REGISTERS_eco_lrf_strip := clk u_reset_sync.second$$_DFF_PN0_ ring_clk u_ring_root.host_header[7]$$_DFFE_PP_
REFERENCE_REGISTERS_1250_lrf_tile := clk u_rx_group_5.data.u_steer.lane[5].select[0]$$_DFF_P_ \
  ring_clk u_ring_node.take_wdata[10]$$_DFFE_PP_
REFERENCE_REGISTERS_1250_lrf_strip := clk u_spine_1.tile_tx_data[117]$$_DFF_P_ ring_clk u_ring_root.ring_out_data[1]$$_DFF_P_
REFERENCE_REGISTERS_lrf_tile ?= $(REFERENCE_REGISTERS_$(REFERENCE_VARIANT)_lrf_tile)
REFERENCE_REGISTERS_lrf_strip ?= $(REFERENCE_REGISTERS_$(REFERENCE_VARIANT)_lrf_strip)
reference_db = $(REFERENCE_BUILD)/flow_$(1)/results/asap7/$(1)/$(REFERENCE_VARIANT)/6_final.odb

# one session of a level at the given corners, its log named by the third argument
define reference_run
REFERENCE_CORNERS="$(2)" $(foreach corner,$(2),REFERENCE_LIBS_$(corner)="$(call corner_libs,$(corner)) \
	  $(if $(filter lrf_strip,$(1)),$(REFERENCE_TILE_VIEWS)/lrf_tile_$(corner).lib)") \
	REFERENCE_DB=$(call reference_db,$(1)) REFERENCE_SPEF=$(basename $(call reference_db,$(1))).spef \
	REFERENCE_SDC=$(if $(filter lrf_tile,$(1)),$(OWN_TILE_SDC),$(OWN_STRIP_SDC)) REFERENCE_REGISTERS='$(REFERENCE_REGISTERS_$(1))' \
	$(OWN_TIMER) -threads $(OWN_THREADS) -exit scripts/reference_offsets.tcl > $(REFERENCE_OUT)/$(1)_$(3).log 2>&1 || failed=1; \
	grep -hE "^(reference|handoff|FAIL)" $(REFERENCE_OUT)/$(1)_$(3).log || { echo "FAIL  $(1) at $(2) did not run"; failed=1; };
endef

reference-offsets:
	@mkdir -p $(REFERENCE_OUT); failed=0; \
	for file in $(foreach level,lrf_tile lrf_strip,$(call reference_db,$(level)) $(basename $(call reference_db,$(level))).spef) \
	  $(foreach corner,$(REFERENCE_CORNERS),$(REFERENCE_TILE_VIEWS)/lrf_tile_$(corner).lib); do \
	  test -f $$file || { echo "FAIL  missing $$file"; exit 1; }; done; \
	$(foreach level,lrf_tile lrf_strip,$(foreach corner,$(REFERENCE_CORNERS),$(call reference_run,$(level),$(corner),$(corner)) \
	  )$(call reference_run,$(level),$(REFERENCE_CORNERS),all) ) \
	exit $$failed

# the scan input arcs that the functional mode keeps on the routed tile, at SS
SCAN_ARC_PORTS ?= scan_in[0] scan_in[3] scan_in[6] scan_in[7]

scan-input-arcs:
	@mkdir -p $(OWN)
	@OWN_LIBS="$(call corner_libs,SS)" OWN_DB=$(RESULTS)/6_final.odb OWN_SPEF=$(RESULTS)/6_final.spef \
	OWN_SDC=$(OWN_TILE_SDC) OWN_PORTS="$(SCAN_ARC_PORTS)" $(OWN_TIMER) -exit scripts/scan_input_arcs.tcl \
	  > $(OWN)/scan_input_arcs.log 2>&1 || { tail -5 $(OWN)/scan_input_arcs.log; exit 1; }
	@grep -E "^(scan input arcs|  .*CLK SI|scan_in|FAIL)" $(OWN)/scan_input_arcs.log
