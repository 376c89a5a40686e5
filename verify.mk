# Verification and sign-off targets

SIGNOFF_CONFIG = signoff/psc.toml
SIGNOFF_OUT    = build/signoff
SIGNOFF_JOBS  ?= $(FLOW_THREADS)

.PHONY: sim model signoff-function signoff-early signoff ci

# Testbench runs of design.json in the simulator
BENCH_DESIGN ?= design.json
BENCH_BUILD  ?= build/sim

sim:
	BENCH_DESIGN=$(BENCH_DESIGN) BENCH_BUILD=$(BENCH_BUILD) python3 scripts/run_bench.py

# Protocol models, outside CI
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model

# Sign-off of the sources: lock, design, testbench, coverage and mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(FLOW_THREADS)

# Constraints and taps on the placed layout, or on the final DEF of a release that only changes another's layout
SIGNOFF_EARLY_DEF ?= $(FLOW_BUILD)/psc_placed.def

signoff-early: $(SIGNOFF_EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(SIGNOFF_EARLY_DEF) --out $(SIGNOFF_OUT)/early -j $(FLOW_THREADS)

# Continuous integration
ci:
	bash scripts/ci_steps.sh

# Whole sign-off from a clean checkout: every stage to GDS, the hand-off views, the sign-off command and the own checks
# Release 1.0 goes first, because the compact layout's frozen check compares its pins with release 1.0's final DEF,
# release 1.2 before release 1.3, whose frozen check reads release 1.2's, release 1.3 before release 1.4, which is
# built on release 1.3's final database, release 1.4 before release 1.5, whose frozen check reads release 1.4's, and
# release 1.5 before release 1.6, which is built on release 1.5's final database.
# The command's verdict and the own checks' count are both printed, and either failing fails the target.
.PHONY: signoff-layout

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-layout || status=1; \
	$(MAKE) --no-print-directory signoff-layout $(COMPACT) || status=1; \
	$(MAKE) --no-print-directory status-signoff-layout || status=1; \
	$(MAKE) --no-print-directory fast-signoff-layout || status=1; \
	$(MAKE) --no-print-directory spare-signoff-layout || status=1; \
	$(MAKE) --no-print-directory fix-signoff-layout || status=1; \
	$(MAKE) --no-print-directory busy-signoff-layout || status=1; \
	exit $$status

LAYOUT_TARGETS ?= place gds views picture insertion power

signoff-layout:
	$(MAKE) $(LAYOUT_TARGETS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks OWN_DB=$(ECO_RESULTS)/6_final.odb OWN_SPEF=$(ECO_RESULTS)/6_final.spef || status=1; \
	exit $$status
