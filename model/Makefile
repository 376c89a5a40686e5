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

.PHONY: all $(MODELS) pipeline-liveness counterexamples clean

# The pipeline with the mark of releases 1.0 to 1.4 must give its counterexample.
all: $(MODELS:%=$(BUILD)/%.status) $(BUILD)/queue.status $(BUILD)/variants/overtaken-unmarked.status
	@echo "models: $$(cat $^ | grep -c 'PASS\|REPRODUCED') passed, $$(cat $^ | grep -c 'FAIL\|MISSING') failed"
	@! grep -q 'FAIL\|MISSING' $^

$(MODELS) pipeline-liveness: %: $(BUILD)/%.status
	@! grep -q FAIL $<

# The pipeline model with the liveness property, outside all because it adds minutes to it. At full size its check of
# the property ran past five minutes, so it runs a smaller model: the prefetch comes with the first bind at the latest
# and the invalidate with the third, every size staying as it is (Protocol models, section Liveness run).
LIVENESS_CUT := s/^  PREFETCH_BY_BIND: BINDS;/  PREFETCH_BY_BIND: 0;/; \
                s/^  INVALIDATE_BY_BIND: BINDS;/  INVALIDATE_BY_BIND: 2;/

$(BUILD)/pipeline-liveness.m: $(MODEL_DIR)pipeline.m $(MODEL_DIR)Makefile
	@mkdir -p $(BUILD)
	@sed '$(LIVENESS_CUT)' $< > $@.cut
	@if [ $$(diff $< $@.cut | grep -c '^>') -ne 2 ]; then \
	  echo "model pipeline-liveness: the cut did not find both bounds in $<"; rm -f $@.cut; exit 1; fi
	@{ cat $@.cut; printf '\nliveness "every accepted bind completes"\n  AllAcceptedDone();\n'; } > $@
	@rm -f $@.cut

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

# Image store write queue: every alignment of the eight units' ring positions against one macro, from an empty queue
# LANES and DEPTH are those of the RTL (LANES = 6, a queue of max(4, LANES) entries).
QUEUE_LANES ?= 6
QUEUE_DEPTH ?= 6

$(BUILD)/queue: $(MODEL_DIR)queue.c
	@mkdir -p $(BUILD)
	@$(CC) -O2 -Wall -o $@ $<

.PHONY: queue
queue: $(BUILD)/queue.status
	@! grep -q FAIL $<

$(BUILD)/queue.status: $(BUILD)/queue FORCE
	@rm -f $@
	@echo "model queue: $(QUEUE_LANES) lanes, depth $(QUEUE_DEPTH), at most $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/queue $(QUEUE_LANES) $(QUEUE_DEPTH) > $(BUILD)/queue.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$rc -eq 0 ] && grep -q 'NEVER FULL' $(BUILD)/queue.log; then \
	  echo "model queue: PASS ($$(grep -o '[0-9]* states reached, deepest queue count [0-9]*' $(BUILD)/queue.log) in $$seconds s)" | tee $@; \
	else \
	  echo "model queue: FAIL (exit code $$rc, see $(BUILD)/queue.log)" | tee $@; \
	fi

# Rules as first written, each expected to give its counterexample
# The pipeline's first five variants start from the first specification's waits (WAITS), where an entry is free at the
# edge at which it ends, and undo one rule each. release-at-finish keeps the RTL's tag write, which may meet a lookup's
# compare, but frees the entry at that edge. overtaken-unmarked is the mark of releases 1.0 to 1.4, and the default run
# checks it too.
VARIANTS := probe-when-held hold-for-any-waiter discard-in-compare \
            start-in-compare finish-in-compare finish-ignores-mark free-in-probe-compare release-at-finish \
            overtaken-unmarked

WAITS := s/^  RELEASE_AT_RETIRE: true;/  RELEASE_AT_RETIRE: false;/; \
         s/^  START_WAITS_FOR_ADDRESS: false;/  START_WAITS_FOR_ADDRESS: true;/; \
         s/^  DISCARD_WAITS_FOR_COMPARE: false;/  DISCARD_WAITS_FOR_COMPARE: true;/; \
         s/^  FINISH_WAITS_FOR_COMPARE: false;/  FINISH_WAITS_FOR_COMPARE: true;/; \
         s/^  FREE_WAITS_FOR_PROBE: false;/  FREE_WAITS_FOR_PROBE: true;/

probe-when-held_MODEL := messages
probe-when-held_EDIT := s/^  PROBE_WHEN_HELD: false;/  PROBE_WHEN_HELD: true;/; s/^  PROBE_KEEPS_LAST_ENTRY: true;/  PROBE_KEEPS_LAST_ENTRY: false;/
probe-when-held_EXPECT := lookup hits two copies of one handle

hold-for-any-waiter_MODEL := messages
hold-for-any-waiter_EDIT := s/^  HOLD_FOR_NEXT_ONLY: true;/  HOLD_FOR_NEXT_ONLY: false;/; s/^  INVALIDATES: 1;/  INVALIDATES: 0;/
hold-for-any-waiter_EXPECT := deadlock

discard-in-compare_MODEL := pipeline
discard-in-compare_EDIT := $(WAITS); s/^  DISCARD_WAITS_FOR_COMPARE: true;/  DISCARD_WAITS_FOR_COMPARE: false;/
discard-in-compare_EXPECT := a waiting bind names a busy entry

start-in-compare_MODEL := pipeline
start-in-compare_EDIT := $(WAITS); s/^  START_WAITS_FOR_COMPARE: true;/  START_WAITS_FOR_COMPARE: false;/
start-in-compare_EXPECT := way rewritten while its bind reads

finish-in-compare_MODEL := pipeline
finish-in-compare_EDIT := $(WAITS); s/^  FINISH_WAITS_FOR_COMPARE: true;/  FINISH_WAITS_FOR_COMPARE: false;/
finish-in-compare_EXPECT := a waiting bind names a busy entry

finish-ignores-mark_MODEL := pipeline
finish-ignores-mark_EDIT := $(WAITS); s/^  FINISH_CHECKS_MARK: true;/  FINISH_CHECKS_MARK: false;/
finish-ignores-mark_EXPECT := bind reads memory older than its invalidate

free-in-probe-compare_MODEL := pipeline
free-in-probe-compare_EDIT := $(WAITS); s/^  FREE_WAITS_FOR_PROBE: true;/  FREE_WAITS_FOR_PROBE: false;/
free-in-probe-compare_EXPECT := every link names a busy entry

release-at-finish_MODEL := pipeline
release-at-finish_EDIT := s/^  RELEASE_AT_RETIRE: true;/  RELEASE_AT_RETIRE: false;/; s/^  DISCARD_WAITS_FOR_COMPARE: false;/  DISCARD_WAITS_FOR_COMPARE: true;/; s/^  FREE_WAITS_FOR_PROBE: false;/  FREE_WAITS_FOR_PROBE: true;/
release-at-finish_EXPECT := a waiting bind names a busy entry

overtaken-unmarked_MODEL := pipeline
overtaken-unmarked_EDIT := s/^  MARK_AT_TAKE: true;/  MARK_AT_TAKE: false;/
overtaken-unmarked_EXPECT := a bind younger than the invalidate never hits or joins

counterexamples: $(VARIANTS:%=$(BUILD)/variants/%.status) $(BUILD)/variants/queue-depth-5.status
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
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/variants/$* > $(BUILD)/variants/$*.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/variants/$*.log | tail -1); \
	if grep -A2 'error trace for the error' $(BUILD)/variants/$*.log | grep -q '$($*_EXPECT)'; then \
	  echo "variant $*: REPRODUCED, failed as expected ($($*_EXPECT), $$states in $$seconds s, trace in $(BUILD)/variants/$*.log)" | tee $@; \
	else \
	  echo "variant $*: MISSING (expected: $($*_EXPECT))" | tee $@; \
	fi

# A queue one entry shallower fills, which shows that the search finds a full queue
$(BUILD)/variants/queue-depth-5.status: $(BUILD)/queue FORCE
	@mkdir -p $(BUILD)/variants
	@rm -f $@
	@echo "variant queue-depth-5: checking the write queue with 5 entries"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/queue $(QUEUE_LANES) 5 > $(BUILD)/variants/queue-depth-5.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	if grep -q 'FULL (a lane cycle finds the queue full)' $(BUILD)/variants/queue-depth-5.log; then \
	  echo "variant queue-depth-5: REPRODUCED (a lane cycle finds the queue full in $$seconds s, trace in $(BUILD)/variants/queue-depth-5.log)" | tee $@; \
	else \
	  echo "variant queue-depth-5: MISSING (expected: a full queue)" | tee $@; \
	fi

FORCE:

clean:
	rm -rf $(BUILD)
