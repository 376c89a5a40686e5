# Protocol models

RUMUR ?= rumur
ifeq ($(origin CC),default)
CC := gcc
endif
THREADS ?= 4
LIMIT ?= 300

MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(MODEL_DIR)../build/model)

MODELS := messages pipeline
DEADLOCK_messages := stuck
DEADLOCK_pipeline := off
DEADLOCK_pipeline-liveness := off
SOURCE_pipeline-liveness := $(BUILD)/pipeline-liveness.m
LIMIT_pipeline-liveness := 600

.PHONY: all $(MODELS) pipeline-liveness counterexamples clean

all: $(MODELS:%=$(BUILD)/%.status)
	@echo "models: $$(cat $^ | grep -c PASS) passed, $$(cat $^ | grep -c FAIL) failed"
	@! grep -q FAIL $^

$(MODELS) pipeline-liveness: %: $(BUILD)/%.status
	@! grep -q FAIL $<

# The pipeline model with the liveness property takes close to five minutes, so it stays outside all.
$(BUILD)/pipeline-liveness.m: $(MODEL_DIR)pipeline.m
	@mkdir -p $(BUILD)
	@{ cat $<; printf '\nliveness "every accepted bind completes"\n  AllAcceptedDone();\n'; } > $@

$(BUILD)/pipeline-liveness.status: $(BUILD)/pipeline-liveness.m

# A timeout, a failed build or any reported error fails the model.
$(BUILD)/%.status: FORCE
	@mkdir -p $(BUILD)
	@rm -f $@
	@echo "model $*: generating the checker"
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) \
	  --output $(BUILD)/$*.c $(or $(SOURCE_$*),$(MODEL_DIR)$*.m) \
	  || { echo "model $*: FAIL (rumur rejected the model)" | tee $@; exit 0; }
	@echo "model $*: compiling"
	@$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread \
	  || { echo "model $*: FAIL (the checker did not compile)" | tee $@; exit 0; }
	@echo "model $*: checking, at most $(or $(LIMIT_$*),$(LIMIT)) s"
	@start=$$(date +%s); \
	timeout $(or $(LIMIT_$*),$(LIMIT)) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log | tail -1); \
	if [ $$rc -eq 124 ]; then \
	  echo "model $*: FAIL (aborted after $(or $(LIMIT_$*),$(LIMIT)) s)" | tee $@; \
	elif [ $$rc -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  reason=$$(grep -A2 'error trace for the error' $(BUILD)/$*.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	  [ -n "$$reason" ] || reason=$$(grep -m1 'not hit\|violated' $(BUILD)/$*.log | sed 's/^[[:space:]]*//'); \
	  echo "model $*: FAIL ($${reason:-exit code $$rc}, $$states, see $(BUILD)/$*.log)" | tee $@; \
	else \
	  echo "model $*: PASS ($$states in $$seconds s)" | tee $@; \
	fi

# Rules as first written, each expected to give its counterexample
VARIANTS := probe-when-held hold-for-any-waiter discard-in-compare \
            start-in-compare finish-in-compare finish-ignores-mark free-in-probe-compare

probe-when-held_MODEL := messages
probe-when-held_EDIT := s/^  PROBE_WHEN_HELD: false;/  PROBE_WHEN_HELD: true;/; s/^  PROBE_KEEPS_LAST_ENTRY: true;/  PROBE_KEEPS_LAST_ENTRY: false;/
probe-when-held_EXPECT := lookup hits two copies of one handle

hold-for-any-waiter_MODEL := messages
hold-for-any-waiter_EDIT := s/^  HOLD_FOR_NEXT_ONLY: true;/  HOLD_FOR_NEXT_ONLY: false;/; s/^  INVALIDATES: 1;/  INVALIDATES: 0;/
hold-for-any-waiter_EXPECT := deadlock

discard-in-compare_MODEL := pipeline
discard-in-compare_EDIT := s/^  DISCARD_WAITS_FOR_COMPARE: true;/  DISCARD_WAITS_FOR_COMPARE: false;/
discard-in-compare_EXPECT := a waiting bind names a busy entry

start-in-compare_MODEL := pipeline
start-in-compare_EDIT := s/^  START_WAITS_FOR_COMPARE: true;/  START_WAITS_FOR_COMPARE: false;/
start-in-compare_EXPECT := way rewritten while its bind reads

finish-in-compare_MODEL := pipeline
finish-in-compare_EDIT := s/^  FINISH_WAITS_FOR_COMPARE: true;/  FINISH_WAITS_FOR_COMPARE: false;/
finish-in-compare_EXPECT := a waiting bind names a busy entry

finish-ignores-mark_MODEL := pipeline
finish-ignores-mark_EDIT := s/^  FINISH_CHECKS_MARK: true;/  FINISH_CHECKS_MARK: false;/
finish-ignores-mark_EXPECT := bind reads memory older than its invalidate

free-in-probe-compare_MODEL := pipeline
free-in-probe-compare_EDIT := s/^  FREE_WAITS_FOR_PROBE: true;/  FREE_WAITS_FOR_PROBE: false;/
free-in-probe-compare_EXPECT := every link names a busy entry

counterexamples: $(VARIANTS:%=$(BUILD)/variants/%.status)
	@echo "counterexamples: $$(cat $^ | grep -c REPRODUCED) reproduced, $$(cat $^ | grep -c MISSING) missing"
	@! grep -q MISSING $^

# One thread gives the shortest trace, which the testbench test follows.
$(BUILD)/variants/%.status: FORCE
	@mkdir -p $(BUILD)/variants
	@rm -f $@
	@echo "variant $*: checking $($*_MODEL) with the rule as first written"
	@sed '$($*_EDIT)' $(MODEL_DIR)$($*_MODEL).m > $(BUILD)/variants/$*.m
	@if cmp -s $(MODEL_DIR)$($*_MODEL).m $(BUILD)/variants/$*.m; then \
	  echo "variant $*: MISSING (the switch was not found)" | tee $@; exit 0; fi
	@$(RUMUR) --quiet --threads 1 --deadlock-detection $(DEADLOCK_$($*_MODEL)) \
	  --output $(BUILD)/variants/$*.c $(BUILD)/variants/$*.m \
	  && $(CC) -O2 -mcx16 -o $(BUILD)/variants/$* $(BUILD)/variants/$*.c -lpthread \
	  || { echo "variant $*: MISSING (build failed)" | tee $@; exit 0; }
	@timeout $(LIMIT) $(BUILD)/variants/$* > $(BUILD)/variants/$*.log 2>&1; \
	if grep -A2 'error trace for the error' $(BUILD)/variants/$*.log | grep -q '$($*_EXPECT)'; then \
	  echo "variant $*: REPRODUCED ($($*_EXPECT), trace in $(BUILD)/variants/$*.log)" | tee $@; \
	else \
	  echo "variant $*: MISSING (expected: $($*_EXPECT))" | tee $@; \
	fi

FORCE:

clean:
	rm -rf $(BUILD)
