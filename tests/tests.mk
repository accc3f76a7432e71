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
  prove-mutants prove-mutants-bad test-function fast-lockstep fast-lockstep-bad fast-gate-rules fast-gate-rules-bad \
  test-fast-flow test-fast-early frame-start-tests frame-start-tests-before frame-error-tests frame-error-tests-before \
  frame-error-mutant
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

# Sign-off of the RTL and bench, on release 2.2's copy at the grade's
# periods. 1.1's and 1.2's RTL no longer change.
test-function: fast-src
	$(SIGNOFF) run $(FAST_SIGNOFF_CONFIG) --only $(CI_CHECKS) -j 8 --out $(BUILD)/signoff-ci

# Flow through global placement, the floorplan check and equivalence, with
# the clock gating report on the synthesized netlist
test-flow: clock-gating-synth clock-gating-report-bad place check-floorplan check-floorplan-bad equiv-place

# Constraints and taps on the placed design
test-early: $(BUILD)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def -j 8 --out $(BUILD)/signoff-early

# Everything from synthesis to GDS and the hand-off, for releases 1.1, 1.2
# (the change made on 1.1's layout), 1.6 and 2.2, the project's own checks of
# all four, the sign-off runs, and the views report, the sensor's supply
# figures and the gates' duty of 1.6 and 2.2. Every step runs even when an
# earlier one fails, and the steps that failed are listed at the end. The
# hand-offs of 1.6 and 2.2 are such steps rather than prerequisites. The
# sign-off runs go one after another, since three side by side took more than
# the machine's 47 GB. A recorded run renews the figures of 1.6 and 2.2, and
# the record checks hold the runs of 1.1 and 1.2 to the figures on record.
# Releases 1.4 and 2.0 are built and signed off from their own commits.
# Make runs every recipe line that calls $(MAKE) even under -n. The sign-off
# runs therefore stand on lines of their own, to keep a dry run dry.
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN)_eco.toml
SIGNOFF_JOBS_ALONE ?= 14
# A dry run keeps no list of failed steps, since make -n skips the line that
# clears it.
SIGNOFF_FAILED = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),/dev/null,$(BUILD)/signoff.failed)

signoff: final views handoff-1.1 eco-handoff
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) -k lp-final || echo lp-final >> $(SIGNOFF_FAILED)
	$(MAKE) -k lp-handoff || echo lp-handoff >> $(SIGNOFF_FAILED)
	$(MAKE) -k fast-final || echo fast-final >> $(SIGNOFF_FAILED)
	$(MAKE) -k fast-handoff || echo fast-handoff >> $(SIGNOFF_FAILED)
	$(MAKE) -k flow-checks flow-checks-bad check-floorplan check-floorplan-routed check-floorplan-routed-bad \
	  check-scan check-scan-bad check-scan-spare-bad check-xprop check-xprop-bad \
	  check-turnaround check-turnaround-bad check-bench-fourstate check-rules-bad prove-mutants prove-mutants-bad \
	  check-views check-views-bad || echo "1.1's checks" >> $(SIGNOFF_FAILED)
	$(MAKE) -k eco-checks eco-checks-bad || echo "1.2's checks" >> $(SIGNOFF_FAILED)
	$(MAKE) -k lp-checks lp-checks-bad lockstep lockstep-bad lp-gate-rules lp-gate-rules-bad \
	  lp-prove-mutants lp-prove-mutants-bad || echo "1.6's checks" >> $(SIGNOFF_FAILED)
	$(MAKE) -k fast-checks fast-checks-bad fast-lockstep fast-lockstep-bad fast-gate-rules fast-gate-rules-bad \
	  fast-prove-mutants fast-prove-mutants-bad || echo "2.2's checks" >> $(SIGNOFF_FAILED)
	@mkdir -p $(LP_BUILD) $(FAST_BUILD)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS_ALONE) > $(BUILD)/signoff.log 2>&1 \
	  || echo "1.1's sign-off" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS_ALONE) > $(ECO_BUILD)/signoff.log 2>&1 \
	  || echo "1.2's sign-off" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS_ALONE) $(SIGNOFF_RECORD) > $(LP_BUILD)/signoff.log 2>&1 \
	  || echo "1.6's sign-off" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS_ALONE) $(SIGNOFF_RECORD) > $(FAST_BUILD)/signoff.log 2>&1 \
	  || echo "2.2's sign-off" >> $(SIGNOFF_FAILED)
	-cat $(BUILD)/signoff.log $(ECO_BUILD)/signoff.log $(LP_BUILD)/signoff.log $(FAST_BUILD)/signoff.log
	$(MAKE) -k lp-views-report lp-sensor-supply lp-sensor-supply-bad lp-gate-duty \
	  fast-views-report fast-sensor-supply fast-sensor-supply-bad fast-gate-duty fast-gate-duty-bad \
	  || echo "views reports, sensor supply and gate duty" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then \
	  echo "make signoff: failed in"; sed 's/^/  /' $(SIGNOFF_FAILED); exit 1; \
	fi
	@echo "make signoff: every step passed"
