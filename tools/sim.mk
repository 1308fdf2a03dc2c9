SIM_DIR := build/tb
SIM_TOP := lrf_strip_tb
SIM_THREADS ?= 3
# the fabric clock's period in ns, the speed grade's where GRADE is given
SIM_PERIOD_1250 := 0.8
SIM_PERIOD := $(if $(GRADE),$(SIM_PERIOD_$(GRADE)),0.8888)
$(if $(SIM_PERIOD),,$(error no fabric clock period for GRADE=$(GRADE)))
SIM_RUNS := workload virus latency repair fallback ctrl_loss skew bond_test ring resets ring_reset credit_stall
SIM_RTL = $(addprefix $(RTL_ROOT),$(shell cat rtl/files.f))
SIM_BENCH = $(shell cat tb/files.f)
SIM_CELLS := tb/cells/ICGx1_ASAP7_75t_R.sv
SIM_LOOP := tb/lrf_bench_pkg.sv tb/lrf_bond_channel.sv tb/lrf_far_transmitter.sv \
  tb/lrf_far_receiver.sv tb/lrf_flit_scoreboard.sv tb/lrf_model_loop_tb.sv
POPPY_SEED ?= 1

# a run passes when its last own line is BENCH PASS and no line says BENCH FAIL
define sim_verdict
grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error' $(1)
endef

.PHONY: sim sim-verilator sim-poppy sim-loop

sim: sim-verilator

$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_RTL) $(SIM_BENCH) $(SIM_CELLS) rtl/files.f tb/files.f
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) \
	  --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator -o $(SIM_TOP) \
	  $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) > $(SIM_DIR)/verilator_build.log 2>&1

# every run in turn, with its wall time
sim-verilator: $(SIM_DIR)/verilator/$(SIM_TOP)
	@failed=0; total=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/verilator_$$run.log; \
	  start=$$(date +%s%N); \
	  $(SIM_DIR)/verilator/$(SIM_TOP) +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  if $(call sim_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-14s %-4s %6d ms  %s\n' $$run $$verdict $$ms "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "total $$total ms"; \
	exit $$failed

$(SIM_DIR)/poppy.f: rtl/files.f tb/files.f
	mkdir -p $(SIM_DIR)
	cat rtl/files.f > $@
	echo $(SIM_CELLS) >> $@
	cat tb/files.f >> $@

# the same runs in four states; the simulator's own warnings go to a file of their own
sim-poppy: $(SIM_DIR)/poppy.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy_$$run.log; \
	  start=$$(date +%s%N); \
	  poppy sim -f $(SIM_DIR)/poppy.f --top $(SIM_TOP) --seed $(POPPY_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps \
	    --cache $(SIM_DIR)/poppy_cache +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2> $${log%.log}.err; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call sim_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-14s %-4s %6d ms  %s\n' $$run $$verdict $$ms "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# the far-die models looped onto each other, without the design
sim-loop: $(SIM_LOOP)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) \
	  --top-module lrf_model_loop_tb -Mdir $(SIM_DIR)/loop -o lrf_model_loop_tb $(SIM_LOOP) \
	  > $(SIM_DIR)/loop_build.log 2>&1
	$(SIM_DIR)/loop/lrf_model_loop_tb > $(SIM_DIR)/loop.log 2>&1; \
	grep -v '^- ' $(SIM_DIR)/loop.log; $(call sim_verdict,$(SIM_DIR)/loop.log)
