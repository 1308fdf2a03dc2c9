MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(MODEL_DIR)/../build/model)

THREADS ?= 2
RUMUR ?= rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
PYTHON ?= python3

# a model that runs past five minutes fails and must be cut down
LIMIT := 300

MODELS := pipeline message

.PHONY: model bad report test clean
.DELETE_ON_ERROR:

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: $(MODEL_DIR)/%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	start=$$(date +%s); \
	timeout $(LIMIT) $< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }; \
	grep -v "states explored\|constraints proved\|constraints remaining" $@.run > $@; \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $@
	sed -n '/Status:/,$$p' $@

# variants without a rule that the specification needs; each must report a violation
$(BUILD)/pipeline_bad.m: $(MODEL_DIR)/pipeline.m | $(BUILD)
	sed 's/^  DUPLICATE_RULE: true;/  DUPLICATE_RULE: false;/' $< > $@
	grep -q "DUPLICATE_RULE: false" $@

$(BUILD)/message_bad.m: $(MODEL_DIR)/message.m | $(BUILD)
	sed 's/^  SEARCH_ARMED: true;/  SEARCH_ARMED: false;/' $< > $@
	grep -q "SEARCH_ARMED: false" $@

$(BUILD)/%_bad.c: $(BUILD)/%_bad.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

# exits 1 when every variant reports its violation, as expected, and 0 when one does not
bad: $(BUILD)/pipeline_bad $(BUILD)/message_bad
	missed=0; \
	for variant in $^; do \
	  timeout $(LIMIT) $$variant > $$variant.log 2>&1; \
	  echo "$$(basename $$variant): exit $$?"; \
	  grep -A2 "error trace for" $$variant.log || { echo "no violation reported"; missed=1; }; \
	done; \
	exit $$(( 1 - missed ))

report: | $(BUILD)
	cd $(MODEL_DIR) && $(PYTHON) lrf_report.py | tee $(BUILD)/report.txt

test:
	cd $(MODEL_DIR)/.. && $(PYTHON) -m pytest -q tests/test_model.py

clean:
	rm -rf $(BUILD)
