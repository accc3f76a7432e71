# Release 1.6: its fences, release 1.1's own checks on its layout, and its
# hand-off

LP_SIGNOFF_CONFIG = signoff/$(DESIGN)_lp.toml
LP_RTL = $(LP_RTL_FILES)
LP_HANDOFF = $(LP_BUILD)/handoff
LP_WORK = $(LP_BUILD)/tests

# 1.1's rules run on 1.6's build with the files of 1.6's own stages taken as
# made, since 1.1's placement must not run there. The checks take the final
# files as made too, as the change's checks do.
LP_STAGES_MADE = $(addprefix -o $(LP_BUILD)/,1_synth.v 3_place.odb 3_place.def 3_place.v 4_cts.odb 5_route.odb 5_eco.odb)
LP_MADE = $(LP_STAGES_MADE) $(addprefix -o $(LP_BUILD)/,6_final.odb 6_final.def 6_final.v)
LP_ON_LAYOUT = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) $(LP_MADE)

.PHONY: lp-check-fences lp-check-fences-bad lp-check-floorplan lp-equiv lp-equiv-place lp-equiv-final \
  lp-abstract lp-abstract-bad lp-checks lp-checks-bad test-lp-flow test-lp-early lp-clock-gating-synth \
  lp-clock-gating-synth-bad lp-liberty-arcs lp-pictures lp-pictures-bad

# Fences
LP_FENCES_DEF ?= $(LP_BUILD)/3_place.def
check_fences = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_fences.py

lp-check-fences: $(LP_FENCES_DEF)
	$(check_fences) $(LP_FENCES_DEF) --settings flow/$(DESIGN).cfg.tcl $(LP_DIR)/yecla_lce_lp.cfg.tcl

# A copy of the placed DEF with one fence's box cut to 85% of its height and
# its cells pressed into the rest, one without a fence, and one with a member
# moved out of its fence. Each must fail on its own line alone.
LP_FENCES_BAD = $(LP_WORK)/fences_bad
LP_FENCE_CASES = shrink:lanes_east:"fill [0-9.]* over the limit" drop:lanes_west:"not in the DEF" \
  move-out:lanes_west:"1 members outside the fence"

lp-check-fences-bad: $(LP_FENCES_DEF)
	@mkdir -p $(LP_FENCES_BAD)
	@status=0; for case in $(LP_FENCE_CASES); do \
	  mode=$${case%%:*}; rest=$${case#*:}; fence=$${rest%%:*}; expected=$${rest#*:}; \
	  python3 tests/fences/break_fences.py $$mode $(LP_FENCES_DEF) $(LP_FENCES_BAD)/$$mode.def --fence $$fence || status=1; \
	  $(check_fences) $(LP_FENCES_BAD)/$$mode.def --settings flow/$(DESIGN).cfg.tcl $(LP_DIR)/yecla_lce_lp.cfg.tcl \
	    > $(LP_FENCES_BAD)/$$mode.log; \
	  result=$$?; grep "^FAIL" $(LP_FENCES_BAD)/$$mode.log; \
	  if [ $$result -eq 1 ] && [ $$(grep -v "^FAIL  fence check:" $(LP_FENCES_BAD)/$$mode.log | grep -c "^FAIL") -eq 1 ] \
	     && grep -q "^FAIL  fence $$fence: $$expected" $(LP_FENCES_BAD)/$$mode.log; then \
	    echo "PASS  the fence check rejects the DEF broken by $$mode on fence $$fence"; \
	  else \
	    echo "FAIL  the fence check did not reject the DEF broken by $$mode on fence $$fence alone"; status=1; \
	  fi; \
	done; exit $$status

# Floorplan of the placed layout, against 1.1's settings
lp-check-floorplan: $(LP_BUILD)/3_place.odb
	$(LP_ON_LAYOUT) check-floorplan

# Equivalence with the patched RTL
# The synthesized and placed netlists are proved by 1.1's rules in 1.6's
# build, against the reference that they build there from the patched copy.
lp-equiv-place: $(LP_BUILD)/3_place.odb
	$(LP_ON_LAYOUT) equiv-place

# 1.1's rules have none for the final netlist. It is proved by the placed
# netlist's rule in a folder of its own, where it stands under that rule's
# name beside a copy of the synthesis stages.
LP_FINAL_EQUIV = $(LP_BUILD)/final_equiv

lp-equiv-final: $(LP_BUILD)/6_final.v
	@rm -rf $(LP_FINAL_EQUIV) && mkdir -p $(LP_FINAL_EQUIV)
	cp $(LP_BUILD)/6_final.v $(LP_FINAL_EQUIV)/3_place.v
	cp -r $(LP_BUILD)/stages $(LP_FINAL_EQUIV)/stages
	$(MAKE) --no-print-directory BUILD=$(LP_FINAL_EQUIV) RTL_FILES="$(LP_RTL)" -o $(LP_FINAL_EQUIV)/3_place.odb equiv-place

lp-equiv:
	@status=0; \
	$(LP_ON_LAYOUT) -k equiv-synth equiv-place || status=1; \
	$(MAKE) --no-print-directory lp-equiv-final || status=1; \
	exit $$status

# Abstract
# 1.6 keeps 1.1's pins, so its abstract must equal 1.1's hand-off.
# The threshold implant layers' obstructions follow each cell's flavour, so
# 1.6's differ from 1.1's by design. They are compared apart, and the rest
# must be equal.
IMPLANT_LAYERS = LVTN LVTP RVTN RVTP SLVTN SLVTP

lp-abstract:
	$(LP_ON_LAYOUT) $(LP_HANDOFF)/$(DESIGN).lef
	@mkdir -p $(LP_WORK)/abstract
	python3 scripts/lef_layers.py $(HANDOFF)/$(DESIGN).lef --drop $(IMPLANT_LAYERS) --out $(LP_WORK)/abstract/release_1.1.lef
	python3 scripts/lef_layers.py $(LP_HANDOFF)/$(DESIGN).lef --drop $(IMPLANT_LAYERS) --out $(LP_WORK)/abstract/release_1.6.lef
	python3 scripts/lef_same.py $(LP_WORK)/abstract/release_1.1.lef $(LP_WORK)/abstract/release_1.6.lef

# One pin shape moved by 54 nm in a copy of 1.6's abstract must fail.
lp-abstract-bad:
	$(LP_ON_LAYOUT) $(LP_HANDOFF)/$(DESIGN).lef
	@mkdir -p $(LP_WORK)/abstract_bad
	python3 scripts/lef_layers.py $(HANDOFF)/$(DESIGN).lef --drop $(IMPLANT_LAYERS) --out $(LP_WORK)/abstract_bad/release_1.1.lef
	python3 scripts/lef_layers.py $(LP_HANDOFF)/$(DESIGN).lef --drop $(IMPLANT_LAYERS) --out $(LP_WORK)/abstract_bad/release_1.6.lef
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); match = re.search(r"RECT  0 (\d+\.\d+)", text); \
	  sys.stdout.write(text[:match.start(1)] + f"{float(match.group(1)) + 0.054:.3f}" + text[match.end(1):])' \
	  $(LP_WORK)/abstract_bad/release_1.6.lef > $(LP_WORK)/abstract_bad/$(DESIGN).lef
	@python3 scripts/lef_same.py $(LP_WORK)/abstract_bad/release_1.1.lef $(LP_WORK)/abstract_bad/$(DESIGN).lef \
	  > $(LP_WORK)/abstract_bad/run.log; \
	  status=$$?; cat $(LP_WORK)/abstract_bad/run.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  abstract differs: PIN " $(LP_WORK)/abstract_bad/run.log; then \
	    echo "PASS  the abstract comparison rejects a moved pin shape in 1.6's abstract"; \
	  else \
	    echo "FAIL  the abstract comparison took a moved pin shape in 1.6's abstract"; exit 1; \
	  fi

# Hand-off
# The views and layout by 1.1's rules on 1.6's build. Those files are named
# one by one, since 1.1's handoff target brings the change's hand-off along
# on any build but the change's own. 1.6's abstract is its own, and it must
# equal 1.1's, bar the implant layers, before the manifest is written.
LP_HANDOFF_FILES = $(patsubst $(HANDOFF)/%,$(LP_HANDOFF)/%,$(HANDOFF_FILES))

lp-handoff: lp-final $(HANDOFF)/$(DESIGN).lef
	$(MAKE) --no-print-directory BUILD=$(LP_BUILD) $(LP_STAGES_MADE) $(LP_HANDOFF_FILES)
	$(MAKE) --no-print-directory lp-abstract
	python3 scripts/handoff_manifest.py --design $(DESIGN) --build $(LP_BUILD) --handoff $(LP_HANDOFF) \
	  --title "release 1.6: release 1.5's RTL with the framing error mend, laid out for less power" > $(LP_HANDOFF)/MANIFEST
	@cat $(LP_HANDOFF)/MANIFEST

# Release 1.1's own checks on 1.6's layout
lp-checks:
	@status=0; \
	for check in lp-check-fences lp-abstract lp-equiv; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; \
	for check in check-floorplan check-floorplan-routed clock-report vt-report utilization clock-gating-report \
	  check-views; do \
	  $(LP_ON_LAYOUT) $$check || status=1; done; \
	$(LP_ON_LAYOUT) SCAN_RECORD=$(LP_BUILD)/scan_chains.txt check-scan || status=1; \
	$(LP_ON_LAYOUT) XPROP_NETLIST=$(LP_BUILD)/6_final.v check-xprop-netlist || status=1; \
	exit $$status

# Bad inputs of those checks, on 1.6's files
lp-checks-bad:
	@status=0; \
	for check in lp-check-fences-bad lp-abstract-bad; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; \
	for check in check-floorplan-bad check-floorplan-routed-bad clock-report-bad vt-report-bad utilization-bad \
	  spare-check-bad clock-gating-report-bad check-scan-bad check-scan-spare-bad check-views-bad; do \
	  $(LP_ON_LAYOUT) $$check || status=1; done; \
	exit $$status

# CI: 1.6 to placement, its floorplan, fences and equivalence, and the
# early sign-off of its placed design
test-lp-flow: lp-place lp-check-floorplan lp-check-fences lp-check-fences-bad lp-equiv-place \
  lp-clock-gating-synth lp-clock-gating-synth-bad

# The clock gating report on 1.6's synthesized netlist, and on it with one
# gate taken out
lp-clock-gating-synth: $(LP_BUILD)/1_synth.v
	$(MAKE) --no-print-directory clock-gating-report CLOCK_GATING_NETLIST=$(LP_BUILD)/1_synth.v

lp-clock-gating-synth-bad: $(LP_BUILD)/1_synth.v
	$(MAKE) --no-print-directory BUILD=$(LP_BUILD) -o $(LP_BUILD)/1_synth.v clock-gating-report-bad

test-lp-early: $(LP_BUILD)/3_place.def
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) -D build=$(LP_BUILD) --early $(LP_BUILD)/3_place.def -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff-early-lp

# Timing arcs and pin loads of 1.6's views that differ from 1.1's
lp-liberty-arcs:
	@for corner in ss ff; do echo "$$corner:"; \
	  python3 scripts/liberty_arcs.py $(HANDOFF)/$(DESIGN)_$$corner.lib $(LP_HANDOFF)/$(DESIGN)_$$corner.lib; \
	done

# Pictures of 1.6's placement: each unit in its colour, and the flight lines
# between the units, as wide as the nets between them
LP_PICTURE_DEF ?= $(LP_BUILD)/3_place.def
LP_PICTURE_TITLE ?= release 1.6

lp-pictures: $(LP_PICTURE_DEF)
	$(PYTHON_EXE) scripts/unit_picture.py $(LP_PICTURE_DEF) --platform $(PLATFORM_DIR) --out $(LP_BUILD)/3_place_units.png
	$(PYTHON_EXE) scripts/flight_lines.py $(LP_PICTURE_DEF) --platform $(PLATFORM_DIR) --title "$(LP_PICTURE_TITLE)" \
	  --out $(LP_BUILD)/3_place_lines.png

# Without its nets, most cells of the DEF belong to no unit and the flight
# lines must fail.
lp-pictures-bad: $(LP_PICTURE_DEF)
	@mkdir -p $(LP_WORK)/pictures_bad
	sed '/^NETS/,/^END NETS/{/^NETS\|^END NETS/!d}' $(LP_PICTURE_DEF) > $(LP_WORK)/pictures_bad/no_nets.def
	@$(PYTHON_EXE) scripts/flight_lines.py $(LP_WORK)/pictures_bad/no_nets.def --platform $(PLATFORM_DIR) --title bad \
	  --out $(LP_WORK)/pictures_bad/no_nets.png > $(LP_WORK)/pictures_bad/run.log 2>&1; \
	  status=$$?; tail -1 $(LP_WORK)/pictures_bad/run.log; \
	  if [ $$status -eq 1 ] && grep -q "most cells are in no unit" $(LP_WORK)/pictures_bad/run.log; then \
	    echo "PASS  the flight lines reject a DEF without nets"; \
	  else \
	    echo "FAIL  the flight lines took a DEF without nets"; exit 1; \
	  fi

# Release 1.6's views report and the sensor's supply figures, from its
# sign-off run
LP_SIGNOFF_RUN ?= build/signoff/$(DESIGN)_lp

.PHONY: lp-views-report lp-sensor-supply lp-sensor-supply-bad lp-gate-duty lp-gate-duty-bad \
  handoff-1.1 handoff-1.2 handoff-1.6

lp-views-report:
	$(LP_ON_LAYOUT) views-report SIGNOFF_TIMING=$(LP_SIGNOFF_RUN)/timing/func

lp-sensor-supply:
	$(LP_ON_LAYOUT) sensor-supply SENSOR_IR=$(LP_SIGNOFF_RUN)/ir

lp-sensor-supply-bad:
	$(LP_ON_LAYOUT) sensor-supply-bad SENSOR_IR=$(LP_SIGNOFF_RUN)/ir

# Each new gate's duty on the workload, from the sign-off's activity, beside
# the estimate of the gate table. A gate that opens more often than its
# estimate, or that the run does not have, fails.
LP_GATE_TABLE = $(LP_GATES_DIR)/gates.tsv

lp-gate-duty:
	python3 scripts/gate_duty.py $(LP_SIGNOFF_RUN) --gates $(LP_GATE_TABLE)

# The table with one gate's estimate cut to a third must fail.
lp-gate-duty-bad:
	@mkdir -p $(LP_WORK)/gate_duty_bad
	python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); head, rows = lines[0], lines[1:]; \
	  column = head.split("\t").index("enable_duty"); \
	  row = next(i for i, line in enumerate(rows) if line.split("\t")[3] != "-" and not line.split("\t")[3].startswith("joins")); \
	  cells = rows[row].split("\t"); cells[column] = f"{float(cells[column]) / 3:.4f}"; rows[row] = "\t".join(cells); \
	  print("\n".join([head] + rows))' $(LP_GATE_TABLE) > $(LP_WORK)/gate_duty_bad/gates.tsv
	@python3 scripts/gate_duty.py $(LP_SIGNOFF_RUN) --gates $(LP_WORK)/gate_duty_bad/gates.tsv \
	  > $(LP_WORK)/gate_duty_bad/run.log; \
	  status=$$?; grep "^FAIL" $(LP_WORK)/gate_duty_bad/run.log; \
	  if [ $$status -ne 0 ] && grep -q "opens more often" $(LP_WORK)/gate_duty_bad/run.log; then \
	    echo "PASS  the duty check rejects a gate that opens more often than its estimate"; \
	  else \
	    echo "FAIL  the duty check took a gate that opens three times as often as its estimate"; exit 1; \
	  fi

# Hand-off views by release. make handoff builds the newest release's, 2.2's,
# and 1.1's own rule brings 1.1's and 1.2's along. The sub-makes of the other
# builds call handoff for their own files alone.
handoff-1.1: $(HANDOFF_FILES)
	python3 scripts/handoff_manifest.py --design $(DESIGN) --build $(BUILD) --handoff $(HANDOFF) > $(HANDOFF)/MANIFEST

handoff-1.2: eco-handoff

handoff-1.6: lp-handoff

ifeq ($(abspath $(BUILD)),$(abspath build/$(DESIGN)))
handoff: handoff-2.2
endif

# Worst paths into the clock gates' enables on the final database at SS, with
# the extraction of the views
.PHONY: lp-gate-enables

lp-gate-enables:
	@test -f $(LP_BUILD)/views/$(DESIGN)_ss.spef || { echo "FAIL  no views in $(LP_BUILD)"; exit 1; }
	$(LP_LAYOUT_ENV) VIEW_CORNER=ss STAGE_DB=$(LP_BUILD)/6_final.odb STAGE=6_final SPEF=$(LP_BUILD)/views/$(DESIGN)_ss.spef \
	  GATE_TABLE=$(LP_GATE_TABLE) \
	  $(PNR) scripts/gate_enables.tcl > $(LP_BUILD)/logs/gate_enables.log 2>&1 || (tail -20 $(LP_BUILD)/logs/gate_enables.log; exit 1)
	@grep "^gates:" $(LP_BUILD)/logs/gate_enables.log
