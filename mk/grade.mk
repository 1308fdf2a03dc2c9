# The 1.25 GHz grade is revision 5 laid out for 800 ps in release 1.2's slot. Each level is
# built from the patched sources in a level folder and flow variant of its own, with the grade's
# constraints (constraints/LEVEL_1250.func.sdc) and flow settings (flow/LEVEL_1250/).
GRADE_VARS = GRADE=1250 LEVEL_SUFFIX=_1250 FLOW_VARIANT=1250 RTL_ROOT=$(ECO_SRC)/
GRADE_TILE_DIR := $(BUILD)/lrf_tile_1250
GRADE_STRIP_DIR := $(BUILD)/lrf_strip_1250
GRADE_TILE = $(MAKE) --no-print-directory LEVEL=lrf_tile $(GRADE_VARS)
GRADE_STRIP = $(MAKE) --no-print-directory LEVEL=lrf_strip $(GRADE_VARS) TILE_VIEWS=$(CURDIR)/$(GRADE_TILE_DIR)
GRADE_OWN = GRADE=1250 RTL_ROOT=$(ECO_SRC)/ OWN=$(BUILD)/own_1250 OWN_TILE=$(GRADE_TILE_DIR) \
  OWN_STRIP=$(GRADE_STRIP_DIR) IR_STRIP=$(BUILD)/signoff/lrf_strip_1250/ir
GRADE_SUMMARY = $(BUILD)/signoff_1250.txt

.PHONY: signoff-1250 signoff-1250-checks grade-layouts grade-tile grade-strip signoff-1250-runs signoff-tile-1250-run \
  signoff-strip-1250-run

# The grade from a clean checkout: release 1.1's layouts, whose final DEFs the grade's frozen
# tables start from, beside the grade's tile; the grade's strip; the sign-off command on both
# grade configurations, the strip's once the tile's has passed, beside every own check on the
# grade's layouts; then the drop per instance, which reads the strip's run. Each run goes to its
# verdict, a summary line each follows, and any failure fails the target.
signoff-1250: grade-layouts
	$(MAKE) signoff-1250-checks

signoff-1250-checks:
	$(MAKE) own-inputs $(GRADE_OWN)
	@rm -f $(BUILD)/own_1250/summary.txt $(GRADE_SUMMARY)
	@$(MAKE) -j 2 -O signoff-1250-runs own-run OWN_CHECKS="$(OWN_EARLY_CHECKS)" $(GRADE_OWN); status=$$?; \
	$(MAKE) own-run OWN_CHECKS=ir-map-strip $(GRADE_OWN) || status=1; \
	echo "sign-off:"; cat $(GRADE_SUMMARY); echo "own checks:"; cat $(BUILD)/own_1250/summary.txt; \
	grep -qv "SIGNOFF PASS" $(GRADE_SUMMARY) && status=1; \
	grep -q "^FAIL" $(BUILD)/own_1250/summary.txt && status=1; exit $$status

grade-layouts:
	$(MAKE) eco-sources
	$(MAKE) -j 2 -O base-layouts grade-tile
	$(MAKE) grade-strip

# Both configurations of revision 5 from a clean checkout: the layouts once, then the sign-off
# runs and own checks of both side by side.
.PHONY: signoff-all all-layouts

signoff-all: all-layouts
	@$(MAKE) -j 2 -O signoff-eco-checks signoff-1250-checks; status=$$?; \
	echo "sign-off:"; cat $(ECO_SUMMARY) $(GRADE_SUMMARY); exit $$status

all-layouts:
	$(MAKE) eco-sources
	$(MAKE) -j 3 -O base-layouts revision-tile grade-tile
	$(MAKE) -j 2 -O revision-strip grade-strip

grade-tile:
	$(GRADE_TILE) -j 1 synth gds views tile-clocks

grade-strip:
	$(GRADE_STRIP) -j 1 synth gds check-clocks

# Both runs go to their verdicts. The strip's reads the tile's verdict and power from the tile's
# report, and runs whatever that verdict is, so that its other checks are judged as well; its
# levels check passes only on a tile that passed.
signoff-1250-runs:
	@$(MAKE) --no-print-directory signoff-tile-1250-run; status=$$?; \
	$(MAKE) --no-print-directory signoff-strip-1250-run || status=1; exit $$status

# threads of each sign-off run, apart from the layouts' THREADS, which their results depend on
SIGNOFF_THREADS ?= $(THREADS)
signoff_verdict = signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_$(1).log 2>&1; \
  status=$$?; cat $(BUILD)/signoff_$(1).log; \
  verdict=$$(grep "^SIGNOFF" $(BUILD)/signoff_$(1).log | tail -1); \
  echo "$${verdict:-SIGNOFF FAIL (no verdict)}  $(1)" >> $(2); \
  exit $$status

signoff-tile-1250-run:
	@$(call signoff_verdict,lrf_tile_1250,$(GRADE_SUMMARY))

signoff-strip-1250-run:
	@test -f $(BUILD)/signoff/lrf_tile_1250/report.json \
	  || { echo "SIGNOFF FAIL (not run: the grade's tile has no report)  lrf_strip_1250" >> $(GRADE_SUMMARY); exit 1; }
	@$(call signoff_verdict,lrf_strip_1250,$(GRADE_SUMMARY))
