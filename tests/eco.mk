# Release 1.2: the frame report test on the patched copy of the sources

ECO_TEST_WORK = $(ECO_BUILD)/tests
ECO_TEST_RUN = +test=axil +case=tiny +period_ns=0.8417

.PHONY: eco-test eco-test-before eco-test-netlist test-function-eco

test: eco-test eco-test-before test-function-eco

# The patched bench on the patched RTL, in the change's sign-off
test-function-eco: eco-src
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml --only lock,design,bench -j 8 --out $(BUILD)/signoff-ci-eco

# Sources named inside the copy
# The change's sign-off reads the copy's design.json from the project's root.
# The bench's data folders stay at the root, where the bench looks for them.
eco-src: $(ECO_SRC)/rooted

$(ECO_SRC)/rooted: $(ECO_SRC)/patched
	python3 -c 'import json, sys; path, prefix = sys.argv[1:]; design = json.load(open(path)); \
	  inside = lambda names: [name if name.startswith(prefix) else prefix + name for name in names]; \
	  design["files"], design["inc"] = inside(design["files"]), inside(design["inc"]); \
	  design["bench"]["files"], design["bench"]["inc"] = inside(design["bench"]["files"]), inside(design["bench"]["inc"]); \
	  open(path, "w").write(json.dumps(design, indent=2) + "\n")' $(ECO_SRC)/design.json $(ECO_SRC)/
	@touch $@

# The bench run with the core resets around a summary beat and a framing
# error, on the patched bench: $(call eco_bench_run,RTL_ROOT,WORK_DIR)
eco_bench_run = mkdir -p $(2) && \
  { for file in $(RTL_FILES); do echo $(1)/$$file; done; ls $(CURDIR)/$(ECO_SRC)/tb/models/*.v; \
    echo $(CURDIR)/$(ECO_SRC)/tb/yecla_lce_tb.sv; } > $(2)/files.f && \
  $(call four_state_sim,$(2)/files.f,yecla_lce_tb) $(ECO_TEST_RUN) > $(2)/run.log 2>&1

# $(call eco_bench_passed,LOG,SOURCE)
eco_bench_passed = log=$(1); \
  if tail -1 $$log | grep -q "^BENCH PASS" && grep "^frame reports:" $$log; then \
    echo "PASS  every frame reported once around a core reset, on $(2)"; \
  else \
    grep -E "^ERROR|^BENCH|rror" $$log | head -20; \
    echo "FAIL  frame reports around a core reset, on $(2) ($$log)"; exit 1; \
  fi

ECO_MISSED = -e "reported by neither FRAME_DONE nor ABORTED" -e "not reported (IRQ_STATUS"

eco-test: eco-src
	@$(call eco_bench_run,$(CURDIR)/$(ECO_SRC),$(ECO_TEST_WORK)/eco_test); \
	  $(call eco_bench_passed,$(ECO_TEST_WORK)/eco_test/run.log,the patched RTL)

# Release 1.1's RTL must fail the same run, on missed reports alone.
eco-test-before: eco-src
	@$(call eco_bench_run,$(CURDIR),$(ECO_TEST_WORK)/eco_test_before); \
	  log=$(ECO_TEST_WORK)/eco_test_before/run.log; \
	  grep "^ERROR" $$log; \
	  missed=$$(grep "^ERROR" $$log | grep -c $(ECO_MISSED)); \
	  others=$$(grep "^ERROR" $$log | grep -v -c $(ECO_MISSED)); \
	  if grep -q "^BENCH FAIL" $$log && grep -q "^frame reports:" $$log && [ $$missed -gt 0 ] && [ $$others -eq 0 ]; then \
	    echo "PASS  release 1.1's RTL fails the frame report run with $$missed missed reports"; \
	  else \
	    tail -5 $$log; \
	    echo "FAIL  release 1.1's RTL did not fail the frame report run on missed reports alone ($$log)"; exit 1; \
	  fi

# The same run in gate simulation, on the kit's cell models: the change's
# final netlist once the layout stages have run, else its synthesized one.
# The kit models each cell in its RVT flavour only.
ECO_TEST_NETLIST ?= $(firstword $(wildcard $(ECO_BUILD)/6_final.v) $(ECO_BUILD)/1_synth.v)
ECO_CELL_MODELS = $(foreach model,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
  SIMPLE_RVT_TT_201020,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(model).v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

eco-test-netlist: eco-src
	@mkdir -p $(ECO_TEST_WORK)/eco_test_netlist
	@test -f "$(ECO_TEST_NETLIST)" || { echo "FAIL  no netlist $(ECO_TEST_NETLIST)"; exit 1; }
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(ECO_TEST_NETLIST) > $(ECO_TEST_WORK)/eco_test_netlist/netlist.v
	@{ echo $(CURDIR)/$(ECO_TEST_WORK)/eco_test_netlist/netlist.v; echo $(CURDIR)/tb/models/fakeram_256x64.v; \
	   for model in $(ECO_CELL_MODELS); do echo $$model; done; echo $(CURDIR)/$(ECO_SRC)/tb/yecla_lce_tb.sv; } \
	  > $(ECO_TEST_WORK)/eco_test_netlist/files.f
	@$(call four_state_sim,$(ECO_TEST_WORK)/eco_test_netlist/files.f,yecla_lce_tb) $(FOURSTATE_SIM_NETLIST) \
	  $(ECO_TEST_RUN) > $(ECO_TEST_WORK)/eco_test_netlist/run.log 2>&1; \
	  $(call eco_bench_passed,$(ECO_TEST_WORK)/eco_test_netlist/run.log,$(ECO_TEST_NETLIST))

# The change's own checks
# Release 1.1's checks run on the change's netlist and layout, from its build
# with its final files taken as made. The floorplan's placement checks read
# 1.1's placed design, which the change keeps, and its routed checks the
# change's DEF.
ECO_MADE = $(addprefix -o $(ECO_BUILD)/,6_final.odb 6_final.def 6_final.v)
ECO_ON_LAYOUT = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) $(ECO_MADE)

.PHONY: eco-checks eco-checks-bad eco-floorplan-routed

eco-checks:
	@status=0; \
	for check in eco-test eco-test-netlist eco-patch-check eco-equiv eco-abstract eco-floorplan-routed eco-masks eco-paths \
	  liberty-arcs; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; \
	for check in clock-report vt-report utilization clock-gating-report check-views; do \
	  $(ECO_ON_LAYOUT) $$check || status=1; done; \
	$(ECO_ON_LAYOUT) SCAN_RECORD=$(BUILD)/scan_chains.txt check-scan || status=1; \
	$(ECO_ON_LAYOUT) XPROP_NETLIST=$(ECO_BUILD)/6_final.v check-xprop-netlist || status=1; \
	exit $$status

# Bad inputs of the change's own checks
eco-checks-bad:
	@status=0; \
	for check in eco-test-before eco-start-bad eco-patch-check-bad eco-equiv-bad eco-spare-check-bad eco-splice-bad \
	  eco-abstract-bad eco-masks-bad; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

eco-floorplan-routed: $(ECO_BUILD)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --build $(BUILD) --settings flow/$(DESIGN).cfg.tcl \
	  --routed $(ECO_BUILD)/6_final.def
