# Revisions 2 and 3 of the tile are patches to the locked RTL, reference model and testbench, each
# revision's after the one before. make applies them in turn to a copy, which the revision's
# synthesis, configurations and bench read. The copy is made again whenever the content of a patch
# or of a patched file changes.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(foreach patch,rtl model bench rtl_rev3 model_rev3 bench_rev3,$(wildcard eco/$(patch).patch))

# The 1.25 GHz grade runs revision 2's testbench with one patch more, which times its clock
# alignments and its disable with the fabric clock stopped for any fabric period. Its copy holds
# the testbench alone, and the grade's configurations read the RTL from revision 2's copy.
ECO_1250_SRC := $(BUILD)/eco_1250/src
ECO_1250_PATCHES := eco/bench_1250.patch

.PHONY: eco-sources

eco-sources:
	@digest=$$(cat $(ECO_PATCHES) $$(find rtl tb model -type f | sort) | sha256sum | cut -c1-16); \
	if [ "$$(cat $(ECO_SRC)/applied 2>/dev/null)" = "$$digest" ]; then exit 0; fi; \
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ || exit 1; \
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch -r - < $$patch || exit 1; done; \
	echo $$digest > $(ECO_SRC)/applied; echo "eco-sources: $(ECO_PATCHES) applied to $(ECO_SRC)"
	@digest=$$(cat $(ECO_SRC)/applied $(ECO_1250_PATCHES) | sha256sum | cut -c1-16); \
	if [ "$$(cat $(ECO_1250_SRC)/applied 2>/dev/null)" = "$$digest" ]; then exit 0; fi; \
	rm -rf $(ECO_1250_SRC) && mkdir -p $(ECO_1250_SRC) && cp -r $(ECO_SRC)/tb $(ECO_1250_SRC)/ || exit 1; \
	for patch in $(ECO_1250_PATCHES); do patch -d $(ECO_1250_SRC) -p1 -s --no-backup-if-mismatch -r - < $$patch || exit 1; done; \
	echo $$digest > $(ECO_1250_SRC)/applied; echo "eco-sources: $(ECO_1250_PATCHES) applied to $(ECO_1250_SRC)"

# The ring case and the aligned count reads traced at both fabric periods, with the lines of a
# module bound into the testbench (tb/own/lrf_bench_trace.sv), which only observes. TRACE_BENCH=1250
# traces the grade's bench, and the default revision 2's bench as it stands.
TRACE_BENCH ?= eco
TRACE_SRC = $(if $(filter 1250,$(TRACE_BENCH)),$(ECO_1250_SRC),$(ECO_SRC))
TRACE_DIR = $(BUILD)/bench_trace_$(TRACE_BENCH)
TRACE_TB := lrf_bench_pkg lrf_bond_channel lrf_far_transmitter lrf_far_receiver lrf_flit_scoreboard \
  lrf_mesh_stop lrf_ring_host lrf_strip_tb
TRACE_THREADS ?= 4

.PHONY: bench-trace

bench-trace: eco-sources
	mkdir -p $(TRACE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(TRACE_THREADS) \
	  --x-initial unique --x-assign unique --top-module lrf_strip_tb -Mdir $(TRACE_DIR)/obj -o bench \
	  $(addprefix $(ECO_SRC)/,$(shell cat rtl/files.f)) $(SIM_CELLS) \
	  $(foreach file,$(TRACE_TB),$(TRACE_SRC)/tb/$(file).sv) tb/own/lrf_bench_trace.sv \
	  > $(TRACE_DIR)/build.log 2>&1 || (tail -20 $(TRACE_DIR)/build.log; exit 1)
	@for period in 0.8 0.8888; do for test in ring bond_test; do \
	  log=$(TRACE_DIR)/$$test.$$period.log; \
	  $(TRACE_DIR)/obj/bench +verilator+seed+1 +test=$$test +period_ns=$$period > $$log 2>&1; \
	  echo "== $$test at $$period ns: $$(grep -v '^- ' $$log | tail -n 1)"; \
	  grep -h '^TRACE.*\(rising edges\|clock \|tile 5 \(transmitter\|CTRL\|node request\|node ack\|far\)\|tile 1 count read of group 4\|tile 0 count read of group 0\)' $$log \
	    | grep -v 'tile 5 \(transmitter\|far\).*out of training' ; \
	  grep -h '^tile 5 disable\|BENCH FAIL' $$log || true; \
	done; done
