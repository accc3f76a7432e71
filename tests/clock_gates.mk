# Clock gates of release 1.4 against their banks' load conditions, on the
# extra bench's runs

LP_BUILD ?= build/$(DESIGN)_lp
LP_SRC ?= $(LP_BUILD)/src
GATE_RULES_WORK ?= $(LP_BUILD)/tests/gate_rules
GATE_RULES_CHECKER = tests/clock_gates/lce_gate_rules.sv
GATE_RULES_RUNS = "+test=halfpel +case=halfpel" "+test=narrow +case=narrow" "+test=reset_core +case=small"
GATE_RULES_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(LP_SRC)/design.json'))['clocks'][0]['period_ns'])")

# $(call gate_rules_run,FILE_LIST,PLUSARGS,LOG,READ_OPTIONS)
gate_rules_run = $(call four_state_sim,$(1),yecla_lce_tb) $(2) +period_ns=$(GATE_RULES_PERIOD) > $(3) 2>&1; \
  python3 tests/clock_gates/read_run.py $(3) $$? $(4)

.PHONY: lp-gate-rules lp-gate-rules-bad

lp-gate-rules: $(LP_SRC)/patched
	@mkdir -p $(GATE_RULES_WORK)
	python3 tests/clock_gates/bench_files.py $(LP_SRC) $(GATE_RULES_CHECKER) > $(GATE_RULES_WORK)/files.f
	@status=0; for run in $(GATE_RULES_RUNS); do \
	  name=$$(echo $$run | tr -d + | tr ' ' ,); \
	  $(call gate_rules_run,$(GATE_RULES_WORK)/files.f,$$run,$(GATE_RULES_WORK)/$$name.log) || status=1; \
	done; exit $$status

# Two copies with one enable held open each: every input gate of the lanes,
# and the search's bound gate. The outputs do not change, so only the gate
# rules can fail them, and they must name that gate alone.
GATE_RULES_BAD_RUN = +test=halfpel +case=halfpel
GATE_RULES_BAD = lane_input:rtl/lce_lane.sv:".en      (in_load | ~rst_n),":'g_lane\[[0-9]+\]\.u_lane\.u_input_gate$$' \
  search_bound:rtl/lce_search.sv:".en      (bound_load | ~rst_n),":'u_search\.u_bound_gate$$'

lp-gate-rules-bad: $(LP_SRC)/patched
	@mkdir -p $(GATE_RULES_WORK)
	@status=0; for case in $(GATE_RULES_BAD); do \
	  name=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; rest=$${rest#*:}; \
	  enable=$${rest%:*}; gate=$${rest##*:}; copy=$(GATE_RULES_WORK)/$$name; \
	  python3 tests/clock_gates/stick_open.py $(LP_SRC) $$copy/src $$file "$$enable" \
	  && python3 tests/clock_gates/bench_files.py $$copy/src $(GATE_RULES_CHECKER) > $$copy/files.f \
	  && { $(call gate_rules_run,$$copy/files.f,$(GATE_RULES_BAD_RUN),$$copy/run.log,--gate "$$gate"); } \
	  || status=1; \
	done; exit $$status
