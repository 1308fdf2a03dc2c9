LEVEL ?= lrf_tile

.PHONY: all tile-place strip-place model test bench ci ci-layout ci-early ci-test signoff signoff-tile signoff-strip

all: tile-place strip-place

include tools/flow.mk
include tools/sim.mk
include tools/poppy_checks.mk
include mk/own_checks.mk
include mk/handoff.mk
include mk/eco.mk
include mk/grade.mk
include tools/eqcheck/mutants.mk

tile-place:
	$(MAKE) synth place LEVEL=lrf_tile

# the strip reads the placed tile's views
strip-place: tile-place
	$(MAKE) abstract LEVEL=lrf_tile
	$(MAKE) synth place LEVEL=lrf_strip

# protocol models, outside CI
model:
	$(MAKE) -C model model

# fast tests of the models and the project's own checks
test:
	python3 -m pytest -q tests

# the testbench in both simulators
bench: sim-verilator sim-poppy

# Every landing runs its parts side by side: the own tests, the sign-off checks of each level's
# configuration at release 1.2's clock split into three runs (design and bench, coverage,
# mutants), and revision 5's tile through placement with its proof followed by the early sign-off
# of both levels. A sign-off run builds its models one at a time, so split runs build them side
# by side. The strip's mutants end last and take the most
# threads; the parts ask for more than the 15 cores because the bench, coverage and layout parts
# end in about 10 minutes.
CI_MUTANT_THREADS_lrf_strip_eco ?= 7
CI_MUTANT_THREADS_lrf_tile_eco ?= 5
CI_BENCH_THREADS ?= 2
CI_LAYOUT_THREADS ?= 3
CI_PARTS := $(foreach level,lrf_strip_eco lrf_tile_eco,ci-mutants-$(level) ci-coverage-$(level) ci-bench-$(level)) ci-layout ci-test \
  ci-lock-lrf_strip_1250 ci-bench-lrf_tile_1250

# the revision's sources are patched once, before the parts that read them
ci:
	$(MAKE) eco-sources
	$(MAKE) -j $(words $(CI_PARTS)) $(CI_PARTS)

ci-layout:
	$(MAKE) -j 1 ci-flow THREADS=$(CI_LAYOUT_THREADS) $(REVISION_VARS)
	$(MAKE) -j 1 ci-early THREADS=$(CI_LAYOUT_THREADS)

# each part's log is printed whole once it ends, so that parts side by side don't interleave
CI_LOG = $(BUILD)/ci/$@.log
ci_signoff = mkdir -p $(BUILD)/ci; signoff run signoff/$*.toml --only $(1) -j $(2) --out $(BUILD)/signoff/$@ \
  > $(CI_LOG) 2>&1; status=$$?; cat $(CI_LOG); exit $$status

CI_BENCH_CHECKS := lock,design,bench

ci-bench-%:
	$(call ci_signoff,$(CI_BENCH_CHECKS),$(CI_BENCH_THREADS))

ci-coverage-%:
	$(call ci_signoff,coverage,$(CI_BENCH_THREADS))

ci-mutants-%:
	$(call ci_signoff,mutants,$(CI_MUTANT_THREADS_$*))

# The speed grade's strip against its locked limits. The grade's tile runs its design and bench
# checks as well, since its bench patch is the grade's own and the strip runs the same bench.
ci-lock-%:
	$(call ci_signoff,lock,1)

ci-test:
	mkdir -p $(BUILD)/ci
	python3 -m pytest -q tests > $(CI_LOG) 2>&1; status=$$?; cat $(CI_LOG); exit $$status

ci-early:
	signoff run signoff/lrf_tile_eco.toml --early $(BUILD)/lrf_tile_eco/placed.def -j $(THREADS) --out $(BUILD)/signoff/ci_tile_early
	$(REVISION_TILE) abstract
	$(REVISION_STRIP) synth
	signoff run signoff/lrf_strip_eco.toml --early $(BUILD)/lrf_strip_eco/synth.v -j $(THREADS) --out $(BUILD)/signoff/ci_strip_early

# Revision 5 at release 1.2's clock from a clean checkout: release 1.1's layouts, whose final DEFs
# the frozen tables start from, each level of revision 5 laid out again from the patched sources in
# the flow variant eco, the sign-off command on both configurations and every own check on their
# layouts. The strip's run reads the tile's power and verdict from the tile's own run on the same
# GDS, so it starts once that run has passed; the own checks run beside both, but the drop per
# instance, which reads the strip's run. Each own check runs to its verdict. A release gives
# SIGNOFF_ARGS=--release.
SIGNOFF_ARGS ?=
OWN_EARLY_CHECKS = $(filter-out ir-map-strip,$(OWN_CHECKS))
ECO_OWN = OWN=$(BUILD)/own_eco OWN_TILE=$(BUILD)/lrf_tile_eco OWN_STRIP=$(BUILD)/lrf_strip_eco \
  IR_STRIP=$(BUILD)/signoff/lrf_strip_eco/ir RTL_ROOT=$(ECO_SRC)/
REVISION_VARS = LEVEL_SUFFIX=_eco FLOW_VARIANT=eco RTL_ROOT=$(ECO_SRC)/
REVISION_TILE = $(MAKE) --no-print-directory LEVEL=lrf_tile $(REVISION_VARS)
REVISION_STRIP = $(MAKE) --no-print-directory LEVEL=lrf_strip $(REVISION_VARS) TILE_VIEWS=$(CURDIR)/$(BUILD)/lrf_tile_eco

.PHONY: tile-layout strip-layout base-layouts signoff-tile-run signoff-strip-run signoff-base signoff-tile-eco-run \
  signoff-strip-eco-run signoff-eco-runs signoff-eco-checks revision-layouts revision-tile revision-strip

signoff: revision-layouts
	$(MAKE) signoff-eco-checks

ECO_SUMMARY = $(BUILD)/signoff_eco.txt

signoff-eco-checks:
	$(MAKE) own-inputs $(ECO_OWN)
	@rm -f $(BUILD)/own_eco/summary.txt $(ECO_SUMMARY)
	@$(MAKE) -j 2 -O signoff-eco-runs own-run OWN_CHECKS="$(OWN_EARLY_CHECKS)" $(ECO_OWN); status=$$?; \
	$(MAKE) own-run OWN_CHECKS=ir-map-strip $(ECO_OWN) || status=1; \
	echo "sign-off:"; cat $(ECO_SUMMARY); echo "own checks:"; cat $(BUILD)/own_eco/summary.txt; \
	grep -qv "SIGNOFF PASS" $(ECO_SUMMARY) && status=1; \
	grep -q "^FAIL" $(BUILD)/own_eco/summary.txt && status=1; exit $$status

# release 1.1's layouts beside revision 5's tile, then revision 5's strip
revision-layouts:
	$(MAKE) eco-sources
	$(MAKE) -j 2 -O base-layouts revision-tile
	$(MAKE) revision-strip

base-layouts:
	$(MAKE) tile-layout
	$(MAKE) strip-layout

revision-tile:
	$(REVISION_TILE) -j 1 synth gds views tile-clocks

revision-strip:
	$(REVISION_STRIP) -j 1 synth gds check-clocks

# The strip's run follows the tile's at once, so that it does not wait for the own checks. Both
# go to their verdicts; the strip's levels check passes only on a tile that passed.
signoff-eco-runs:
	@$(MAKE) --no-print-directory signoff-tile-eco-run; status=$$?; \
	$(MAKE) --no-print-directory signoff-strip-eco-run || status=1; exit $$status

signoff-tile-eco-run:
	@$(call signoff_verdict,lrf_tile_eco,$(ECO_SUMMARY))

signoff-strip-eco-run:
	@test -f $(BUILD)/signoff/lrf_tile_eco/report.json \
	  || { echo "SIGNOFF FAIL (not run: the tile has no report)  lrf_strip_eco" >> $(ECO_SUMMARY); exit 1; }
	@$(call signoff_verdict,lrf_strip_eco,$(ECO_SUMMARY))

# Release 1.1: every level from a clean checkout to GDS, the sign-off command at each level, and
# the project's own checks, with the strip's layout beside the tile's run and the own checks but
# the drop per instance beside the strip's run.
signoff-base:
	$(MAKE) tile-layout
	$(MAKE) -j 2 -O signoff-tile-run strip-layout
	$(MAKE) own-inputs
	@rm -f $(OWN)/summary.txt
	@$(MAKE) -j 2 -O signoff-strip-run own-run OWN_CHECKS="$(OWN_EARLY_CHECKS)"; status=$$?; \
	$(MAKE) own-run OWN_CHECKS=ir-map-strip || status=1; \
	echo "own checks:"; cat $(OWN)/summary.txt; \
	grep -q "^FAIL" $(OWN)/summary.txt && status=1; exit $$status

signoff-tile: tile-layout
	$(MAKE) signoff-tile-run

signoff-strip: signoff-tile strip-layout
	$(MAKE) signoff-strip-run

# each level's stages in order, also where the caller runs targets side by side
tile-layout:
	$(MAKE) -j 1 synth gds views tile-clocks LEVEL=lrf_tile

strip-layout:
	$(MAKE) -j 1 synth gds check-clocks LEVEL=lrf_strip

signoff-tile-run:
	signoff run signoff/lrf_tile.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-strip-run:
	grep -q '"verdict": "PASS"' $(BUILD)/signoff/lrf_tile/report.json
	signoff run signoff/lrf_strip.toml -j $(THREADS) $(SIGNOFF_ARGS)
