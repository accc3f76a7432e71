# Scan shift and four-state checks

DESIGN ?= yecla_lce
BUILD ?= build/$(DESIGN)
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(BUILD)/3_place.v)
SCAN_RECORD ?= $(BUILD)/scan_chains.txt
XPROP_NETLIST ?= $(BUILD)/1_synth.v
CHECK_SEED ?= 1
CHECKS_WORK = $(BUILD)/tests

# Broken chain for check-scan-bad
SCAN_BAD_CHAIN ?= 3
SCAN_BAD_POSITION ?= 800

# The simulator's command line stands in tools/tools.mk, as
# $(call FOURSTATE_SIM,FILE_LIST,TOP,SEED), with FOURSTATE_SIM_NETLIST for a
# netlist on the kit's cell models.
four_state_sim = $(if $(strip $(FOURSTATE_SIM)),$(call FOURSTATE_SIM,$(1),$(2),$(CHECK_SEED)),$(error \
  FOURSTATE_SIM is not set: tools/tools.mk gives the four-state simulator's command))

.PHONY: check-scan check-scan-bad check-scan-spare-bad check-xprop check-xprop-bad check-xprop-netlist \
  check-bench-fourstate check-rules-bad prove-mutants prove-mutants-bad
.PHONY: check-views check-views-bad

check-scan:
	SIMULATE="$(call four_state_sim,$(CHECKS_WORK)/scan/files.f,scan_shift_tb) $(FOURSTATE_SIM_NETLIST)" \
	  sh tests/scan/run_scan.sh $(SCAN_NETLIST) $(CHECKS_WORK)/scan $(wildcard $(SCAN_RECORD))

# One scan input moved, so that a chain skips a flop. The testbench takes the
# lengths traced on the good netlist, and both the trace and the shift of that
# chain alone must fail.
check-scan-bad:
	@mkdir -p $(CHECKS_WORK)/scan_bad_input
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(CHECKS_WORK)/scan_bad_input/netlist.v \
	  --chain $(SCAN_BAD_CHAIN) --position $(SCAN_BAD_POSITION)
	python3 tests/scan/trace_chains.py $(SCAN_NETLIST) --plusargs $(CHECKS_WORK)/scan_bad_input/good.args > /dev/null
	@SIMULATE="$(call four_state_sim,$(CHECKS_WORK)/scan_bad/files.f,scan_shift_tb) $(FOURSTATE_SIM_NETLIST)" \
	  sh tests/scan/run_scan.sh $(CHECKS_WORK)/scan_bad_input/netlist.v $(CHECKS_WORK)/scan_bad \
	  "" $(CHECKS_WORK)/scan_bad_input/good.args > $(CHECKS_WORK)/scan_bad_input/run.log; \
	  status=$$?; cat $(CHECKS_WORK)/scan_bad_input/run.log; \
	  failed=$$(grep -c "^FAIL  \(trace\|shift\) chain" $(CHECKS_WORK)/scan_bad_input/run.log); \
	  if [ $$status -ne 0 ] && [ $$failed -eq 2 ] \
	     && grep -q "^FAIL  trace chain $(SCAN_BAD_CHAIN):" $(CHECKS_WORK)/scan_bad_input/run.log \
	     && grep -q "^FAIL  shift chain $(SCAN_BAD_CHAIN):" $(CHECKS_WORK)/scan_bad_input/run.log; then \
	    echo "PASS  the scan check rejects chain $(SCAN_BAD_CHAIN) with a flop skipped"; \
	  else \
	    echo "FAIL  the scan check did not reject chain $(SCAN_BAD_CHAIN) alone"; exit 1; \
	  fi

# A chained flop renamed as a spare must fail the trace, which lists the
# spares apart from the chains.
check-scan-spare-bad:
	@mkdir -p $(CHECKS_WORK)/scan_spare_bad
	python3 tests/scan/spare_in_chain.py $(SCAN_NETLIST) $(CHECKS_WORK)/scan_spare_bad/netlist.v --chain 0
	@python3 tests/scan/trace_chains.py $(CHECKS_WORK)/scan_spare_bad/netlist.v \
	  --plusargs $(CHECKS_WORK)/scan_spare_bad/traced.args > $(CHECKS_WORK)/scan_spare_bad/run.log; \
	  status=$$?; grep "^FAIL" $(CHECKS_WORK)/scan_spare_bad/run.log; \
	  if [ $$status -eq 1 ] && [ $$(grep -c "^FAIL" $(CHECKS_WORK)/scan_spare_bad/run.log) -eq 1 ] \
	     && grep -q "^FAIL  trace: spare flops .* is a scan flop" $(CHECKS_WORK)/scan_spare_bad/run.log; then \
	    echo "PASS  the scan check rejects a spare flop in a chain"; \
	  else \
	    echo "FAIL  the scan check took a spare flop in a chain"; exit 1; \
	  fi

check-xprop:
	SIMULATE="$(call four_state_sim,$(CHECKS_WORK)/xprop/files.f,xprop_tb)" \
	  sh tests/xprop/run_xprop.sh $(CHECKS_WORK)/xprop

# Without the reset the ports must be found unknown.
check-xprop-bad:
	@mkdir -p $(CHECKS_WORK)
	@SIMULATE="$(call four_state_sim,$(CHECKS_WORK)/xprop_bad/files.f,xprop_tb)" \
	  sh tests/xprop/run_xprop.sh $(CHECKS_WORK)/xprop_bad - +no_reset > $(CHECKS_WORK)/xprop_bad.log; \
	  status=$$?; tail -3 $(CHECKS_WORK)/xprop_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "xprop: s_axis_tready is x" $(CHECKS_WORK)/xprop_bad.log; then \
	    echo "PASS  the four-state check rejects a run without reset"; \
	  else \
	    echo "FAIL  the four-state check passed a run without reset"; exit 1; \
	  fi

check-xprop-netlist:
	SIMULATE="$(call four_state_sim,$(CHECKS_WORK)/xprop_netlist/files.f,xprop_tb) $(FOURSTATE_SIM_NETLIST)" \
	  sh tests/xprop/run_xprop.sh $(CHECKS_WORK)/xprop_netlist $(XPROP_NETLIST)

# The widest case and the edges case of the bench in four states, where a line word
# that no block wrote reads as unknown and the bench fails on an unknown output bit
BENCH_FOURSTATE_RUNS = "+test=workload +case=workload" "+test=edges +case=edges"

# The extra sign-off bench with the enable rules, on its own runs
BENCH_RULES_FOURSTATE_RUNS = "+test=halfpel +case=halfpel" "+test=narrow +case=narrow" "+test=reset_core +case=small"

check-bench-fourstate:
	@mkdir -p $(CHECKS_WORK)/bench4
	{ sed "s|^|$(CURDIR)/|" rtl/files.f; ls $(CURDIR)/tb/models/*.v; echo $(CURDIR)/tb/yecla_lce_tb.sv; } \
	  > $(CHECKS_WORK)/bench4/files.f
	{ grep -v "yecla_lce_tb.sv$$" $(CHECKS_WORK)/bench4/files.f; echo $(CURDIR)/tb/yecla_lce_rules.sv; \
	  echo $(CURDIR)/tb/yecla_lce_tb.sv; } > $(CHECKS_WORK)/bench4/rules.f
	@status=0; for run in $(BENCH_FOURSTATE_RUNS) rules $(BENCH_RULES_FOURSTATE_RUNS); do \
	  if [ "$$run" = rules ]; then list=rules.f; continue; fi; \
	  if $(call four_state_sim,$(CHECKS_WORK)/bench4/$${list:-files.f},yecla_lce_tb) $$run +period_ns=0.8417 \
	    > $(CHECKS_WORK)/bench4/run.log 2>&1 \
	  && tail -1 $(CHECKS_WORK)/bench4/run.log | grep -q "^BENCH PASS"; then echo "PASS  four-state $${list:+rules }$$run"; \
	  else grep -E "ERROR|BENCH|rules:" $(CHECKS_WORK)/bench4/run.log | head -5; \
	    echo "FAIL  four-state $${list:+rules }$$run"; status=1; fi; \
	done; exit $$status

# Hand-off views as the chip reads them
VIEWS_DIR ?= $(BUILD)/handoff
check_views = python3 scripts/check_views.py --module $(DESIGN) --netlist $(VIEWS_DIR)/$(DESIGN).v \
  --sdc $(SDC_FUNC) --interface doc/interface.rst --specification doc/specification.rst \
  --obstructed $(OBSTRUCTED_LAYERS) --layout-def $(BUILD)/6_final.def

check-views: $(HANDOFF_FILES)
	$(check_views) --lef $(VIEWS_DIR)/$(DESIGN).lef --slow $(VIEWS_DIR)/$(DESIGN)_ss.lib --fast $(VIEWS_DIR)/$(DESIGN)_ff.lib

# A clock pin moved to the other layer, the slow view handed off as the fast
# one, as a session with both corners loaded would give it, the abstract as
# written, before it is completed, the completed one without its strap pins,
# and one with an obstruction in the corridor. Each must fail its own checks.
check-views-bad: $(HANDOFF_FILES)
	@mkdir -p $(CHECKS_WORK)/views_bad
	sed '/^  PIN clk_core$$/,/^  END clk_core$$/s/LAYER M4 ;/LAYER M5 ;/' $(VIEWS_DIR)/$(DESIGN).lef \
	  > $(CHECKS_WORK)/views_bad/$(DESIGN).lef
	sed 's/$(DESIGN)_ss/$(DESIGN)_ff/' $(VIEWS_DIR)/$(DESIGN)_ss.lib > $(CHECKS_WORK)/views_bad/$(DESIGN)_ff.lib
	@status=0; \
	$(check_views) --lef $(CHECKS_WORK)/views_bad/$(DESIGN).lef --slow $(VIEWS_DIR)/$(DESIGN)_ss.lib \
	  --fast $(VIEWS_DIR)/$(DESIGN)_ff.lib > $(CHECKS_WORK)/views_bad/lef.log; \
	  lef=$$?; grep '^FAIL' $(CHECKS_WORK)/views_bad/lef.log; \
	if [ $$lef -eq 1 ] && [ $$(grep -c '^FAIL' $(CHECKS_WORK)/views_bad/lef.log) -eq 1 ] \
	   && grep -q '^FAIL  pins on their edge and layer: clk_core (M5 west, wants M4 west)' $(CHECKS_WORK)/views_bad/lef.log; then \
	  echo "PASS  the views check rejects clk_core on M5"; \
	else echo "FAIL  the views check did not reject clk_core on M5 alone"; status=1; fi; \
	$(check_views) --lef $(VIEWS_DIR)/$(DESIGN).lef --slow $(VIEWS_DIR)/$(DESIGN)_ss.lib \
	  --fast $(CHECKS_WORK)/views_bad/$(DESIGN)_ff.lib > $(CHECKS_WORK)/views_bad/lib.log; \
	  lib=$$?; grep '^FAIL' $(CHECKS_WORK)/views_bad/lib.log | cut -c1-160; \
	if [ $$lib -eq 1 ] && [ $$(grep -c '^FAIL' $(CHECKS_WORK)/views_bad/lib.log) -eq 1 ] \
	   && grep -q '^FAIL  fast clock-to-output: not clearly smaller' $(CHECKS_WORK)/views_bad/lib.log; then \
	  echo "PASS  the views check rejects the slow view handed off as the fast one"; \
	else echo "FAIL  the views check did not reject the slow view as the fast one"; status=1; fi; \
	$(check_views) --lef $(BUILD)/views/$(DESIGN).lef --slow $(VIEWS_DIR)/$(DESIGN)_ss.lib \
	  --fast $(VIEWS_DIR)/$(DESIGN)_ff.lib > $(CHECKS_WORK)/views_bad/abstract.log; \
	  abstract=$$?; grep '^FAIL' $(CHECKS_WORK)/views_bad/abstract.log | cut -c1-160; \
	if [ $$abstract -eq 1 ] && [ $$(grep -c '^FAIL' $(CHECKS_WORK)/views_bad/abstract.log) -eq 5 ] \
	   && grep -q '^FAIL  clock pins' $(CHECKS_WORK)/views_bad/abstract.log \
	   && grep -q '^FAIL  strap pins in the keep-out' $(CHECKS_WORK)/views_bad/abstract.log \
	   && grep -q '^FAIL  corridor open' $(CHECKS_WORK)/views_bad/abstract.log \
	   && grep -q '^FAIL  keep-out open' $(CHECKS_WORK)/views_bad/abstract.log \
	   && grep -q '^FAIL  obstructions' $(CHECKS_WORK)/views_bad/abstract.log; then \
	  echo "PASS  the views check rejects the abstract as written"; \
	else echo "FAIL  the views check did not reject the abstract as written"; status=1; fi; \
	python3 tests/views/break_abstract.py no-strap-pins $(VIEWS_DIR)/$(DESIGN).lef $(CHECKS_WORK)/views_bad/straps.lef \
	  || status=1; \
	$(check_views) --lef $(CHECKS_WORK)/views_bad/straps.lef --slow $(VIEWS_DIR)/$(DESIGN)_ss.lib \
	  --fast $(VIEWS_DIR)/$(DESIGN)_ff.lib > $(CHECKS_WORK)/views_bad/straps.log; \
	  straps=$$?; grep '^FAIL' $(CHECKS_WORK)/views_bad/straps.log | cut -c1-160; \
	if [ $$straps -eq 1 ] && grep -q '^FAIL  strap pins in the keep-out: missing VDD M5' $(CHECKS_WORK)/views_bad/straps.log; then \
	  echo "PASS  the views check rejects the abstract without the strap pins"; \
	else echo "FAIL  the views check did not reject the abstract without the strap pins"; status=1; fi; \
	python3 tests/views/break_abstract.py closed-corridor $(VIEWS_DIR)/$(DESIGN).lef $(CHECKS_WORK)/views_bad/corridor.lef \
	  M7 106 20 107 21 || status=1; \
	$(check_views) --lef $(CHECKS_WORK)/views_bad/corridor.lef --slow $(VIEWS_DIR)/$(DESIGN)_ss.lib \
	  --fast $(VIEWS_DIR)/$(DESIGN)_ff.lib > $(CHECKS_WORK)/views_bad/corridor.log; \
	  corridor=$$?; grep '^FAIL' $(CHECKS_WORK)/views_bad/corridor.log | cut -c1-160; \
	if [ $$corridor -eq 1 ] && [ $$(grep -c '^FAIL' $(CHECKS_WORK)/views_bad/corridor.log) -eq 1 ] \
	   && grep -q '^FAIL  corridor open: strip M7 (1 obstructions' $(CHECKS_WORK)/views_bad/corridor.log; then \
	  echo "PASS  the views check rejects an obstruction in the M7 strip"; \
	else echo "FAIL  the views check did not reject an obstruction in the M7 strip"; status=1; fi; \
	exit $$status

# The bench's enable rules on two copies of the RTL with an enable mutant each
check-rules-bad:
	sh tests/mutants/rules_bad.sh $(CHECKS_WORK)/rules_bad

# Mutants of the sign-off draw that change no output, proved equivalent from reset
PROVED_MUTANTS = line_read bidir_done_reset

prove-mutants:
	@status=0; for mutant in $(PROVED_MUTANTS); do \
	  python3 tests/mutants/prove.py $$mutant $(CHECKS_WORK)/prove || status=1; \
	done; exit $$status

# Mutants that change results, which the proof must refuse: one in the logic and
# one that shuts a clock gate
BAD_MUTANTS = bad_best_first bad_best_gate

prove-mutants-bad:
	@status=0; for mutant in $(BAD_MUTANTS); do \
	  if python3 tests/mutants/prove.py $$mutant $(CHECKS_WORK)/prove; then \
	    echo "FAIL  the mutant proof passed $$mutant, which changes results"; status=1; \
	  else \
	    echo "PASS  the mutant proof refuses $$mutant, which changes results"; \
	  fi; \
	done; exit $$status
