# Release 2.2: its RTL against 1.6's, its fences, release 1.1's own checks on
# its layout, and its hand-off

FAST_SIGNOFF_CONFIG = signoff/$(DESIGN)_fast.toml
FAST_HANDOFF = $(FAST_BUILD)/handoff
FAST_WORK = $(FAST_BUILD)/tests
FAST_SETTINGS = flow/$(DESIGN).cfg.tcl $(LP_DIR)/$(DESIGN)_lp.cfg.tcl $(FAST_DIR)/$(DESIGN)_fast.cfg.tcl

# 1.1's rules run on 2.2's build with the files of 2.2's own stages taken as
# made, as on 1.6's build.
FAST_STAGES_MADE = $(addprefix -o $(FAST_BUILD)/,1_synth.v 3_place.odb 3_place.def 3_place.v 4_cts.odb 5_route.odb 5_eco.odb)
FAST_MADE = $(FAST_STAGES_MADE) $(addprefix -o $(FAST_BUILD)/,6_final.odb 6_final.def 6_final.v)
FAST_ON_LAYOUT = $(FAST_ON_BUILD) $(FAST_MADE)

.PHONY: fast-lockstep fast-lockstep-bad fast-gate-rules fast-gate-rules-bad fast-prove-mutants fast-prove-mutants-bad \
  fast-check-fences fast-check-fences-bad fast-check-floorplan fast-equiv fast-equiv-place fast-equiv-final \
  fast-abstract fast-abstract-bad fast-checks fast-checks-bad test-fast-flow test-fast-early fast-clock-gating-synth \
  fast-clock-gating-synth-bad fast-handoff handoff-2.2

# Lockstep with 1.6's RTL
# The reference is 1.6's copy with the grade's design.json, so that both
# sides and the reference's own workload run go at the grade's periods.
FAST_LOCKSTEP_WORK = $(FAST_WORK)/lockstep
FAST_LOCKSTEP_REF = $(FAST_LOCKSTEP_WORK)/reference
FAST_LOCKSTEP = $(MAKE) --no-print-directory REF_SRC=$(FAST_LOCKSTEP_REF) NEW_SRC=$(FAST_SRC) \
  LOCKSTEP_WORK=$(FAST_LOCKSTEP_WORK)

$(FAST_LOCKSTEP_REF)/copied: $(LP_SRC)/patched $(FAST_SRC)/patched
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(LP_SRC)/. $(@D)
	cp $(FAST_SRC)/design.json $(@D)/design.json
	@touch $@

fast-lockstep: $(FAST_LOCKSTEP_REF)/copied
	@$(FAST_LOCKSTEP) lockstep

fast-lockstep-bad: $(FAST_LOCKSTEP_REF)/copied
	@$(FAST_LOCKSTEP) lockstep-bad

# Gate rules on 2.2's copy, at its period
FAST_GATE_RULES_WORK = $(FAST_WORK)/gate_rules

fast-gate-rules fast-gate-rules-bad: GATE_RULES_PERIOD = $(shell python3 -c \
  "import json; print(json.load(open('$(FAST_SRC)/design.json'))['clocks'][0]['period_ns'])")

fast-gate-rules: $(FAST_SRC)/patched
	@mkdir -p $(FAST_GATE_RULES_WORK)
	python3 tests/clock_gates/bench_files.py $(FAST_SRC) $(GATE_RULES_CHECKER) > $(FAST_GATE_RULES_WORK)/files.f
	@status=0; for run in $(GATE_RULES_RUNS); do \
	  name=$$(echo $$run | tr -d + | tr ' ' ,); \
	  $(call gate_rules_run,$(FAST_GATE_RULES_WORK)/files.f,$$run,$(FAST_GATE_RULES_WORK)/$$name.log) || status=1; \
	done; exit $$status

fast-gate-rules-bad: $(FAST_SRC)/patched
	@mkdir -p $(FAST_GATE_RULES_WORK)
	@status=0; for case in $(GATE_RULES_BAD); do \
	  name=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; rest=$${rest#*:}; \
	  enable=$${rest%:*}; gate=$${rest##*:}; copy=$(FAST_GATE_RULES_WORK)/$$name; \
	  python3 tests/clock_gates/stick_open.py $(FAST_SRC) $$copy/src $$file "$$enable" \
	  && python3 tests/clock_gates/bench_files.py $$copy/src $(GATE_RULES_CHECKER) > $$copy/files.f \
	  && { $(call gate_rules_run,$$copy/files.f,$(GATE_RULES_BAD_RUN),$$copy/run.log,--gate "$$gate"); } \
	  || status=1; \
	done; exit $$status

# Mutant proofs of 1.6's survivors on 2.2's copy
# They hold for 2.2 while its copy is 1.6's RTL unchanged. A patch of the
# grade stops them until they are reviewed against it.
FAST_PROVE_WORK = $(FAST_WORK)/prove

fast-prove-mutants fast-prove-mutants-bad: fast-prove-same-rtl

.PHONY: fast-prove-same-rtl
fast-prove-same-rtl: $(FAST_SRC)/patched
	@if [ -n "$(FAST_PATCHES)" ]; then \
	  echo "FAIL  the mutant proofs are of 1.6's RTL, and 2.2's copy has patches: $(FAST_PATCHES)"; exit 1; \
	fi

fast-prove-mutants:
	@status=0; for mutant in $(LP_PROVED_MUTANTS); do \
	  python3 tests/mutants/prove.py $$mutant $(FAST_PROVE_WORK) --src $(FAST_SRC) || status=1; \
	done; exit $$status

fast-prove-mutants-bad:
	@status=0; for mutant in $(LP_BAD_MUTANTS); do \
	  if python3 tests/mutants/prove.py $$mutant $(FAST_PROVE_WORK) --src $(FAST_SRC); then \
	    echo "FAIL  the mutant proof passed $$mutant, which changes results"; status=1; \
	  else \
	    echo "PASS  the mutant proof refuses $$mutant, which changes results"; \
	  fi; \
	done; \
	if python3 tests/mutants/bound.py lane_bits_length $(FAST_PROVE_WORK) --src $(FAST_SRC) --change half_row_open; then \
	  echo "FAIL  the bound on diff_y holds with the half-pel row above the window issued"; status=1; \
	else \
	  echo "PASS  the bound on diff_y is refused with the half-pel row above the window issued"; \
	fi; \
	exit $$status

# Fences
FAST_FENCES_DEF ?= $(FAST_BUILD)/3_place.def
FAST_FENCES_BAD = $(FAST_WORK)/fences_bad

fast-check-fences: $(FAST_FENCES_DEF)
	$(check_fences) $(FAST_FENCES_DEF) --settings $(FAST_SETTINGS)

# The cases of 1.6's fence check, each of which must fail on its own line
fast-check-fences-bad: $(FAST_FENCES_DEF)
	@mkdir -p $(FAST_FENCES_BAD)
	@status=0; for case in $(LP_FENCE_CASES); do \
	  mode=$${case%%:*}; rest=$${case#*:}; fence=$${rest%%:*}; expected=$${rest#*:}; \
	  python3 tests/fences/break_fences.py $$mode $(FAST_FENCES_DEF) $(FAST_FENCES_BAD)/$$mode.def --fence $$fence || status=1; \
	  $(check_fences) $(FAST_FENCES_BAD)/$$mode.def --settings $(FAST_SETTINGS) > $(FAST_FENCES_BAD)/$$mode.log; \
	  result=$$?; grep "^FAIL" $(FAST_FENCES_BAD)/$$mode.log; \
	  if [ $$result -eq 1 ] && [ $$(grep -v "^FAIL  fence check:" $(FAST_FENCES_BAD)/$$mode.log | grep -c "^FAIL") -eq 1 ] \
	     && grep -q "^FAIL  fence $$fence: $$expected" $(FAST_FENCES_BAD)/$$mode.log; then \
	    echo "PASS  the fence check rejects 2.2's DEF broken by $$mode on fence $$fence"; \
	  else \
	    echo "FAIL  the fence check did not reject 2.2's DEF broken by $$mode on fence $$fence alone"; status=1; \
	  fi; \
	done; exit $$status

# Floorplan of the placed layout, against 1.1's settings
fast-check-floorplan: $(FAST_BUILD)/3_place.odb
	$(FAST_ON_LAYOUT) check-floorplan

# Equivalence with 2.2's RTL
fast-equiv-place: $(FAST_BUILD)/3_place.odb
	$(FAST_ON_LAYOUT) equiv-place

# The final netlist under the placed netlist's rule, in a folder of its own,
# as for 1.6
FAST_FINAL_EQUIV = $(FAST_BUILD)/final_equiv

fast-equiv-final: $(FAST_BUILD)/6_final.v
	@rm -rf $(FAST_FINAL_EQUIV) && mkdir -p $(FAST_FINAL_EQUIV)
	cp $(FAST_BUILD)/6_final.v $(FAST_FINAL_EQUIV)/3_place.v
	cp -r $(FAST_BUILD)/stages $(FAST_FINAL_EQUIV)/stages
	$(MAKE) --no-print-directory BUILD=$(FAST_FINAL_EQUIV) RTL_FILES="$(FAST_RTL_FILES)" -o $(FAST_FINAL_EQUIV)/3_place.odb \
	  equiv-place

fast-equiv:
	@status=0; \
	$(FAST_ON_LAYOUT) -k equiv-synth equiv-place || status=1; \
	$(MAKE) --no-print-directory fast-equiv-final || status=1; \
	exit $$status

# Abstract
# 2.2 keeps 1.1's pins too, so its abstract must equal 1.1's bar the implant
# layers.
fast-abstract:
	$(FAST_ON_LAYOUT) $(FAST_HANDOFF)/$(DESIGN).lef
	@mkdir -p $(FAST_WORK)/abstract
	python3 scripts/lef_layers.py $(HANDOFF)/$(DESIGN).lef --drop $(IMPLANT_LAYERS) --out $(FAST_WORK)/abstract/release_1.1.lef
	python3 scripts/lef_layers.py $(FAST_HANDOFF)/$(DESIGN).lef --drop $(IMPLANT_LAYERS) --out $(FAST_WORK)/abstract/release_2.2.lef
	python3 scripts/lef_same.py $(FAST_WORK)/abstract/release_1.1.lef $(FAST_WORK)/abstract/release_2.2.lef

# One pin shape moved by 54 nm in a copy of 2.2's abstract must fail.
fast-abstract-bad:
	$(FAST_ON_LAYOUT) $(FAST_HANDOFF)/$(DESIGN).lef
	@mkdir -p $(FAST_WORK)/abstract_bad
	python3 scripts/lef_layers.py $(HANDOFF)/$(DESIGN).lef --drop $(IMPLANT_LAYERS) --out $(FAST_WORK)/abstract_bad/release_1.1.lef
	python3 scripts/lef_layers.py $(FAST_HANDOFF)/$(DESIGN).lef --drop $(IMPLANT_LAYERS) \
	  --out $(FAST_WORK)/abstract_bad/release_2.2.lef
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); match = re.search(r"RECT  0 (\d+\.\d+)", text); \
	  sys.stdout.write(text[:match.start(1)] + f"{float(match.group(1)) + 0.054:.3f}" + text[match.end(1):])' \
	  $(FAST_WORK)/abstract_bad/release_2.2.lef > $(FAST_WORK)/abstract_bad/$(DESIGN).lef
	@python3 scripts/lef_same.py $(FAST_WORK)/abstract_bad/release_1.1.lef $(FAST_WORK)/abstract_bad/$(DESIGN).lef \
	  > $(FAST_WORK)/abstract_bad/run.log; \
	  status=$$?; cat $(FAST_WORK)/abstract_bad/run.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  abstract differs: PIN " $(FAST_WORK)/abstract_bad/run.log; then \
	    echo "PASS  the abstract comparison rejects a moved pin shape in 2.2's abstract"; \
	  else \
	    echo "FAIL  the abstract comparison took a moved pin shape in 2.2's abstract"; exit 1; \
	  fi

# Hand-off
# The views, timed at the grade's periods, and the layout by 1.1's rules on
# 2.2's build, then the abstract compared with 1.1's before the manifest is
# written
FAST_HANDOFF_FILES = $(patsubst $(HANDOFF)/%,$(FAST_HANDOFF)/%,$(HANDOFF_FILES))

fast-handoff: fast-final $(HANDOFF)/$(DESIGN).lef
	$(FAST_ON_BUILD) $(FAST_STAGES_MADE) $(FAST_HANDOFF_FILES)
	$(MAKE) --no-print-directory fast-abstract
	python3 scripts/handoff_manifest.py --design $(DESIGN) --build $(FAST_BUILD) --handoff $(FAST_HANDOFF) \
	  --title "release 2.2: release 1.6's RTL at 1.32 GHz, laid out as its own mask set" > $(FAST_HANDOFF)/MANIFEST
	@cat $(FAST_HANDOFF)/MANIFEST

handoff-2.2: fast-handoff

# Release 1.1's own checks on 2.2's layout
fast-checks:
	@status=0; \
	for check in fast-check-fences fast-abstract fast-equiv; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; \
	for check in check-floorplan check-floorplan-routed clock-report vt-report utilization clock-gating-report \
	  check-views; do \
	  $(FAST_ON_LAYOUT) $$check || status=1; done; \
	$(FAST_ON_LAYOUT) SCAN_RECORD=$(FAST_BUILD)/scan_chains.txt check-scan || status=1; \
	$(FAST_ON_LAYOUT) XPROP_NETLIST=$(FAST_BUILD)/6_final.v check-xprop-netlist || status=1; \
	exit $$status

# Bad inputs of those checks, on 2.2's files
fast-checks-bad:
	@status=0; \
	for check in fast-check-fences-bad fast-abstract-bad; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; \
	for check in check-floorplan-bad check-floorplan-routed-bad clock-report-bad vt-report-bad utilization-bad \
	  spare-check-bad clock-gating-report-bad check-scan-bad check-scan-spare-bad check-views-bad; do \
	  $(FAST_ON_LAYOUT) $$check || status=1; done; \
	exit $$status

# CI: 2.2 to placement, its floorplan, fences and equivalence, and the early
# sign-off of its placed design
test-fast-flow: fast-place fast-check-floorplan fast-check-fences fast-check-fences-bad fast-equiv-place \
  fast-clock-gating-synth fast-clock-gating-synth-bad

fast-clock-gating-synth: $(FAST_BUILD)/1_synth.v
	$(MAKE) --no-print-directory clock-gating-report CLOCK_GATING_NETLIST=$(FAST_BUILD)/1_synth.v

fast-clock-gating-synth-bad: $(FAST_BUILD)/1_synth.v
	$(FAST_ON_BUILD) -o $(FAST_BUILD)/1_synth.v clock-gating-report-bad

test-fast-early: $(FAST_BUILD)/3_place.def
	$(SIGNOFF) run $(FAST_SIGNOFF_CONFIG) -D build=$(FAST_BUILD) --early $(FAST_BUILD)/3_place.def -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff-early-fast

# Views report, the sensor's supply figures and the gates' duty, from 2.2's
# sign-off run
FAST_SIGNOFF_RUN ?= build/signoff/$(DESIGN)_fast

.PHONY: fast-views-report fast-sensor-supply fast-sensor-supply-bad fast-gate-duty fast-gate-duty-bad fast-gate-enables

fast-views-report:
	$(FAST_ON_LAYOUT) views-report SIGNOFF_TIMING=$(FAST_SIGNOFF_RUN)/timing/func

fast-sensor-supply:
	$(FAST_ON_LAYOUT) sensor-supply SENSOR_IR=$(FAST_SIGNOFF_RUN)/ir

fast-sensor-supply-bad:
	$(FAST_ON_LAYOUT) sensor-supply-bad SENSOR_IR=$(FAST_SIGNOFF_RUN)/ir

# A gate's duty is a share of cycles, so 1.6's estimates hold at the grade's
# periods.
fast-gate-duty:
	python3 scripts/gate_duty.py $(FAST_SIGNOFF_RUN) --gates $(LP_GATE_TABLE)

fast-gate-duty-bad:
	@$(MAKE) --no-print-directory lp-gate-duty-bad LP_SIGNOFF_RUN=$(FAST_SIGNOFF_RUN) LP_WORK=$(FAST_WORK)

# Worst paths into the clock gates' enables on 2.2's final database at SS
fast-gate-enables:
	@test -f $(FAST_BUILD)/views/$(DESIGN)_ss.spef || { echo "FAIL  no views in $(FAST_BUILD)"; exit 1; }
	$(FAST_LAYOUT_ENV) VIEW_CORNER=ss STAGE_DB=$(FAST_BUILD)/6_final.odb STAGE=6_final \
	  SPEF=$(FAST_BUILD)/views/$(DESIGN)_ss.spef GATE_TABLE=$(LP_GATE_TABLE) \
	  $(PNR) scripts/gate_enables.tcl > $(FAST_BUILD)/logs/gate_enables.log 2>&1 \
	  || (tail -20 $(FAST_BUILD)/logs/gate_enables.log; exit 1)
	@grep "^gates:" $(FAST_BUILD)/logs/gate_enables.log

# Pictures of 2.2's layout for the documents: each unit in its colour on the
# routed DEF, the nets between the units at placement, and the layout with its
# wires at the size of 1.6's picture
.PHONY: fast-pictures

fast-pictures:
	@test -f $(FAST_BUILD)/6_final.png || { echo "FAIL  no $(FAST_BUILD)/6_final.png, which make fast-final draws"; exit 1; }
	$(PYTHON_EXE) scripts/unit_picture.py $(FAST_BUILD)/6_final.def --platform $(PLATFORM_DIR) --out doc/placement-2.2.png
	$(PYTHON_EXE) scripts/flight_lines.py $(FAST_BUILD)/3_place.def --platform $(PLATFORM_DIR) --title "release 2.2" \
	  --out doc/flight-lines-2.2.png
	convert $(FAST_BUILD)/6_final.png -resize 639x543 doc/layout-2.2.png
