# Tests run by CI (make test) and by hand

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 8
# make signoff SIGNOFF_RECORD=--record renews runs/signoff.csv
SIGNOFF_RECORD ?=

.PHONY: test test-model test-sram test-unit test-search test-function test-flow test-early cases signoff \
  check-turnaround check-turnaround-bad turnaround-figures test-clock-gating

test: check-inputs check-inputs-bad test-model test-sram test-unit test-clock-gating test-search check-turnaround check-turnaround-bad \
  prove-mutants prove-mutants-bad test-function lockstep lockstep-bad lp-gate-rules lp-gate-rules-bad test-lp-flow test-lp-early
	@echo "make test: every step passed"

# Reference model
test-model:
	python3 -m pytest -q model/test_model.py

cases:
	python3 model/gen_cases.py

# SRAM wrapper, on the project's model and on an OR-ing one
test-sram:
	$(MAKE) -C tests/sram test
	$(MAKE) -C tests/sram or-model

# Datapath units, and the core at eight lanes on every case
test-unit:
	$(MAKE) -C tests/unit -j 3 BUILD=$(abspath $(BUILD))/unit all
	$(MAKE) -C tests/unit/search BUILD=$(abspath $(BUILD))/search LANES=8 SEED=1 all

# The clock gating report on a small netlist, where it must pass and fail
test-clock-gating:
	sh tests/clock_gating/run.sh $(BUILD)/tests/clock_gating

# Search, streams and line store on every case, with a ragged source and long
# output stalls, where the search's own turnaround assertion is live
test-search:
	@mkdir -p $(BUILD)/search
	for seed in 1 2 3; do \
	  $(MAKE) -C tests/unit/search BUILD=$(abspath $(BUILD))/search LANES=7 SEED=$$seed \
	    ARGS="+gaps +backpressure" all || exit 1; \
	done

# Vector turnaround of every bench run, measured apart from the RTL counter, and the
# figures that the bench compares MAX_TURNAROUND with
check-turnaround:
	sh tests/turnaround/run_turnaround.sh $(BUILD)/turnaround

# MAX_TURNAROUND taking every report instead of the largest must fail the bench
check-turnaround-bad:
	sh tests/turnaround/counter_mutant.sh $(BUILD)/turnaround_bad

# Renews tests/turnaround/figures after a change that moves the turnaround
turnaround-figures:
	sh tests/turnaround/run_turnaround.sh $(BUILD)/turnaround --write

# Sign-off of the RTL and bench, on release 1.4's gated copy, since 1.1's
# RTL no longer changes
test-function: lp-src
	$(SIGNOFF) run signoff/$(DESIGN)_lp.toml --only $(CI_CHECKS) -j 8 --out $(BUILD)/signoff-ci

# Flow through global placement, the floorplan check and equivalence, with
# the clock gating report on the synthesized netlist
test-flow: clock-gating-synth clock-gating-report-bad place check-floorplan check-floorplan-bad equiv-place

# Constraints and taps on the placed design
test-early: $(BUILD)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def -j 8 --out $(BUILD)/signoff-early

# Everything from synthesis to GDS and the hand-off, for release 1.1, for the
# change made on its layout (1.2) and for release 1.4, the project's own
# checks of all three, the sign-off runs, and the views report and the
# sensor's supply figures of 1.4. Every step runs even when an earlier one
# fails. The three sign-off runs go one after another, since three side by
# side took more than the machine's 47 GB. A recorded run renews 1.4's
# figures. 1.1's and 1.2's runs are not recorded, and their record checks
# hold them to the figures on record.
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN)_eco.toml
SIGNOFF_JOBS_ALONE ?= 14

signoff: final views handoff eco-handoff
	status=0; \
	$(MAKE) -k lp-final || status=1; \
	$(MAKE) -k lp-handoff || status=1; \
	$(MAKE) -k flow-checks flow-checks-bad check-floorplan check-floorplan-routed check-floorplan-routed-bad \
	  check-scan check-scan-bad check-scan-spare-bad check-xprop check-xprop-bad \
	  check-turnaround check-turnaround-bad check-bench-fourstate check-rules-bad prove-mutants prove-mutants-bad \
	  check-views check-views-bad || status=1; \
	$(MAKE) -k eco-checks eco-checks-bad || status=1; \
	$(MAKE) -k lp-checks lp-checks-bad lockstep lockstep-bad lp-gate-rules lp-gate-rules-bad \
	  lp-prove-mutants lp-prove-mutants-bad || status=1; \
	mkdir -p $(LP_BUILD); \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS_ALONE) > $(BUILD)/signoff.log 2>&1 || status=1; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS_ALONE) > $(ECO_BUILD)/signoff.log 2>&1 || status=1; \
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS_ALONE) $(SIGNOFF_RECORD) > $(LP_BUILD)/signoff.log 2>&1 || status=1; \
	cat $(BUILD)/signoff.log $(ECO_BUILD)/signoff.log $(LP_BUILD)/signoff.log; \
	$(MAKE) -k lp-views-report lp-sensor-supply lp-sensor-supply-bad lp-gate-duty || status=1; \
	exit $$status
