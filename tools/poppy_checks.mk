# the own checks' folders, whichever include comes first
OWN ?= $(BUILD)/own
OWN_INPUTS ?= $(OWN)/inputs
OWN_THREADS ?= 2
KIT_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell

POPPY_OWN_OPTIONS := --seed 1 --threads 1 --build-threads 1 --timescale 1ns/1ps -nospecify
POPPY_KIT_MODELS := -v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-case window-power virus-activity

# no control output of the strip unknown after reset, in four states, on the RTL and on both
# levels' netlists
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@mkdir -p $(OWN)/xcheck
	@poppy sim $(SIM_RTL) $(POPPY_KIT_MODELS) tb/own/lrf_strip_xcheck_tb.sv --top lrf_strip_xcheck_tb $(POPPY_OWN_OPTIONS) \
	  --cache $(OWN)/xcheck/cache_rtl > $(OWN)/xcheck/rtl.log 2> $(OWN)/xcheck/rtl.err; status=$$?; \
	grep -E "^(ERROR|FIGURE|BENCH)" $(OWN)/xcheck/rtl.log; \
	if [ $$status = 0 ] && $(call sim_verdict,$(OWN)/xcheck/rtl.log); then echo "XCHECK PASS rtl"; \
	else echo "XCHECK FAIL rtl (see $(OWN)/xcheck/rtl.log)"; exit 1; fi

xcheck-netlist: $(OWN_INPUTS)/stage
	@mkdir -p $(OWN)/xcheck
	@python3 scripts/kit_cells.py --netlist $(OWN_INPUTS)/lrf_tile.v --netlist $(OWN_INPUTS)/lrf_strip.v \
	  --out $(OWN)/xcheck/cells.v --list $(OWN)/xcheck/cells.f
	@poppy sim -f $(OWN)/xcheck/cells.f $(OWN_INPUTS)/lrf_tile.v $(OWN_INPUTS)/lrf_strip.v tb/own/lrf_strip_xcheck_tb.sv \
	  --top lrf_strip_xcheck_tb $(POPPY_OWN_OPTIONS) --cache $(OWN)/xcheck/cache_netlist \
	  > $(OWN)/xcheck/netlist.log 2> $(OWN)/xcheck/netlist.err; status=$$?; \
	grep -E "^(ERROR|FIGURE|BENCH)" $(OWN)/xcheck/netlist.log; \
	if [ $$status = 0 ] && $(call sim_verdict,$(OWN)/xcheck/netlist.log); then echo "XCHECK PASS $$(cat $(OWN_INPUTS)/stage) netlists"; \
	else echo "XCHECK FAIL netlists (see $(OWN)/xcheck/netlist.log)"; exit 1; fi

# The power bench runs on both levels' netlists. The simulator writes the activity of the strip
# and its tiles, from the given time to the end of the run, in SAIF.
POWER_SIMULATE = poppy sim {sources} $(SIM_BENCH) tb/own/lrf_power_tb.sv --top lrf_power_tb $(POPPY_OWN_OPTIONS) \
  --cache $(OWN)/power/cache {plusargs} {activity}
POWER_ACTIVITY = --activity {file} --activity-scope lrf_power_tb.tb.dut --activity-from {from_ps}
POWER_NETLISTS = --tile-netlist $(OWN_INPUTS)/lrf_tile.v --strip-netlist $(OWN_INPUTS)/lrf_strip.v

# power of each tile, of the strip's own cells and of the whole strip in the workload's 1,000-cycle
# windows and in the virus's full traffic
window-power: $(OWN_INPUTS)/stage
	@python3 scripts/window_power.py --out $(OWN)/power --jobs $(OWN_THREADS) --timer "$(OWN_POWER_TIMER)" \
	  --simulate "$(POWER_SIMULATE)" --activity "$(POWER_ACTIVITY)" $(POWER_NETLISTS) \
	  --tile-def $(OWN_INPUTS)/lrf_tile.def --strip-def $(OWN_INPUTS)/lrf_strip.def \
	  --tile-spef $(OWN_INPUTS)/lrf_tile.spef --strip-spef $(OWN_INPUTS)/lrf_strip.spef \
	  --tile-sdc $(OWN_TILE_SDC) --strip-sdc $(OWN_STRIP_SDC) --period-ns $(SIM_PERIOD) \
	  --tile-lef $(OWN_INPUTS)/lrf_tile.lef --tile-lib $(OWN_INPUTS)/lrf_tile_TT.lib \
	  --lefs $(CELL_LEFS) --libs $(call corner_libs,TT) --rc $(PLATFORM_DIR)/setRC.tcl

# the virus's full traffic as SAIF for the power analysis of the strip and of each tile, with its
# window beside it
virus-activity: $(OWN_INPUTS)/stage
	@python3 scripts/window_power.py --virus-only --out $(OWN)/virus --timer "$(OWN_POWER_TIMER)" --period-ns $(SIM_PERIOD) \
	  --simulate "$(subst $(OWN)/power/cache,$(OWN)/virus/cache,$(POWER_SIMULATE))" --activity "$(POWER_ACTIVITY)" \
	  $(POWER_NETLISTS)

# the bench against a strip whose ring output register takes no reset, which it must fail
xcheck-case:
	@mkdir -p $(OWN)/xcheck
	@poppy sim tests/cases/xcheck/lrf_strip_unreset.sv tb/own/lrf_strip_xcheck_tb.sv --top lrf_strip_xcheck_tb \
	  $(POPPY_OWN_OPTIONS) --cache $(OWN)/xcheck/cache_case > $(OWN)/xcheck/case.log 2> $(OWN)/xcheck/case.err; status=$$?; \
	grep -E "^(ERROR|FIGURE|BENCH)" $(OWN)/xcheck/case.log; \
	if [ $$status = 0 ] && $(call sim_verdict,$(OWN)/xcheck/case.log); then echo "XCHECK PASS case"; \
	else echo "XCHECK FAIL case (see $(OWN)/xcheck/case.log)"; exit 1; fi
