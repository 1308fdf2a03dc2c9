# Revisions 2 to 5 of the tile are patches to the locked RTL, reference model and testbench, each
# revision's after the one before. make applies them in turn to a copy, which the revision's
# synthesis, configurations and bench read. The copy is made again whenever the content of a patch
# or of a patched file changes; it is built beside the old one and only files whose content
# changed are replaced, so that the flow's stages are redone only where their inputs changed.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(foreach patch,rtl model bench rtl_rev3 model_rev3 bench_rev3 rtl_rev4 bench_rev4 rtl_rev5 bench_rev5,$(wildcard eco/$(patch).patch))

# the copy in $(1).new replaces $(1), file by file where the content differs
eco_replace = mkdir -p $(1) && (cd $(1).new && find . -type f) | while read -r file; do \
    cmp -s $(1).new/$$file $(1)/$$file || { mkdir -p $$(dirname $(1)/$$file) && cp $(1).new/$$file $(1)/$$file; } || exit 1; \
  done && (cd $(1) && find . -type f) | while read -r file; do [ -e $(1).new/$$file ] || rm -f $(1)/$$file; done && rm -rf $(1).new

# The 1.25 GHz grade runs revision 2's testbench with one patch more, which times its clock
# alignments and its disable with the fabric clock stopped for any fabric period. Its copy holds
# the testbench alone, and the grade's configurations read the RTL from revision 2's copy.
ECO_1250_SRC := $(BUILD)/eco_1250/src
ECO_1250_PATCHES := eco/bench_1250.patch

.PHONY: eco-sources

eco-sources:
	@digest=$$(cat $(ECO_PATCHES) $$(find rtl tb model -type f | sort) | sha256sum | cut -c1-16); \
	if [ "$$(cat $(ECO_SRC)/applied 2>/dev/null)" = "$$digest" ]; then exit 0; fi; \
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && cp -r rtl tb model $(ECO_SRC).new/ || exit 1; \
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC).new -p1 -s --no-backup-if-mismatch -r - < $$patch || exit 1; done; \
	echo $$digest > $(ECO_SRC).new/applied; $(call eco_replace,$(ECO_SRC)) || exit 1; \
	echo "eco-sources: $(ECO_PATCHES) applied to $(ECO_SRC)"
	@digest=$$(cat $(ECO_SRC)/applied $(ECO_1250_PATCHES) | sha256sum | cut -c1-16); \
	if [ "$$(cat $(ECO_1250_SRC)/applied 2>/dev/null)" = "$$digest" ]; then exit 0; fi; \
	rm -rf $(ECO_1250_SRC).new && mkdir -p $(ECO_1250_SRC).new && cp -r $(ECO_SRC)/tb $(ECO_1250_SRC).new/ || exit 1; \
	for patch in $(ECO_1250_PATCHES); do patch -d $(ECO_1250_SRC).new -p1 -s --no-backup-if-mismatch -r - < $$patch || exit 1; done; \
	echo $$digest > $(ECO_1250_SRC).new/applied; $(call eco_replace,$(ECO_1250_SRC)) || exit 1; \
	echo "eco-sources: $(ECO_1250_PATCHES) applied to $(ECO_1250_SRC)"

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

# The revision's strip bench with tb/own/lrf_ring_node_hold.sv bound into every ring node, which
# fails a run when a node's read data or error flag changes while its synchronized acknowledge is
# high. The ring reset and reset runs go at both fabric periods on this one bench, without the
# grade's bench patch. RING_HOLD_SRC takes the RTL from another source root; make ring-hold-rev2
# builds the same bench on revision 2's RTL and passes only if the checker fails its ring reset
# run. Both stay outside CI, since each bench takes about 9 GB and ten minutes to build.
RING_HOLD_SRC ?= $(ECO_SRC)
RING_HOLD_DIR ?= $(BUILD)/ring_hold
RING_HOLD_RUNS := ring_reset resets
RING_HOLD_PERIODS := 0.8888 0.8
RING_HOLD_THREADS ?= 2
RING_HOLD_BUILD_THREADS := 4

.PHONY: ring-hold-bench ring-hold-check ring-hold-rev2

ring-hold-bench: eco-sources
	mkdir -p $(RING_HOLD_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(RING_HOLD_BUILD_THREADS) \
	  --top-module lrf_strip_tb -Mdir $(RING_HOLD_DIR)/obj -o bench \
	  $(addprefix $(RING_HOLD_SRC)/,$(shell cat rtl/files.f)) $(SIM_CELLS) \
	  $(foreach file,$(TRACE_TB),$(ECO_SRC)/tb/$(file).sv) tb/own/lrf_ring_node_hold.sv \
	  > $(RING_HOLD_DIR)/build.log 2>&1 || (tail -20 $(RING_HOLD_DIR)/build.log; exit 1)

# runs side by side, then a verdict and wall time for each
ring-hold-check: ring-hold-bench
	@for period in $(RING_HOLD_PERIODS); do for test in $(RING_HOLD_RUNS); do echo $$test $$period; done; done \
	  | xargs -P $(RING_HOLD_THREADS) -n 2 sh -c 'start=$$(date +%s%N); \
	    $(RING_HOLD_DIR)/obj/bench +test=$$0 +period_ns=$$1 > $(RING_HOLD_DIR)/$$0.$$1.log 2>&1; \
	    echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(RING_HOLD_DIR)/$$0.$$1.ms'
	@failed=0; for period in $(RING_HOLD_PERIODS); do for test in $(RING_HOLD_RUNS); do \
	  log=$(RING_HOLD_DIR)/$$test.$$period.log; \
	  if $(call sim_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf 'ring-hold %-4s %-10s %-6s %6d ms\n' $$verdict $$test $$period $$(cat $(RING_HOLD_DIR)/$$test.$$period.ms); \
	  grep -h 'BENCH FAIL\|%Error' $$log | head -5; \
	done; done; exit $$failed

RING_HOLD_REV2 := $(BUILD)/ring_hold_rev2

ring-hold-rev2:
	rm -rf $(RING_HOLD_REV2)/src && mkdir -p $(RING_HOLD_REV2)/src && cp -r rtl $(RING_HOLD_REV2)/src/
	patch -d $(RING_HOLD_REV2)/src -p1 -s --no-backup-if-mismatch < eco/rtl.patch
	$(MAKE) --no-print-directory ring-hold-bench RING_HOLD_SRC=$(RING_HOLD_REV2)/src RING_HOLD_DIR=$(RING_HOLD_REV2)
	@$(RING_HOLD_REV2)/obj/bench +test=ring_reset +period_ns=0.8888 > $(RING_HOLD_REV2)/ring_reset.log 2>&1; \
	grep -m 3 "changed under the synchronized acknowledge" $(RING_HOLD_REV2)/ring_reset.log \
	  || { echo "FAIL  the checker did not fire on revision 2"; exit 1; }
