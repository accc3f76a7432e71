# Release 2.2: release 1.6's RTL at 1.32 GHz, laid out again as its own mask
# set in 1.4's outline. Releases 2.0 and 2.1 are built from their own commits.
# The source copy is 1.6's copy with any patch of the grade and a
# design.json of its own, whose clocks carry the grade's periods. 1.1's
# floorplan and grid stages run unchanged in this build; placement, clock
# tree, routing and the ECO are the grade's own (flow/fast), and the final
# stage, GDS, views and hand-off follow 1.1's rules there with the grade's
# SDC pair.

FAST_BUILD ?= build/$(DESIGN)_fast
FAST_DIR = flow/fast
FAST_PATCH_DIR = eco/speed_grade
FAST_SRC = $(FAST_BUILD)/src
FAST_PATCHES = $(sort $(wildcard $(FAST_PATCH_DIR)/*.patch))
FAST_RTL_FILES = $(addprefix $(FAST_SRC)/,$(ECO_RTL))
FAST_SDC_FUNC = constraints/$(DESIGN)_fast_func.sdc
FAST_SDC_SHIFT = constraints/$(DESIGN)_fast_shift.sdc
FAST_CLOCKS = clk_core=0.7575 clk_cfg=1.515
FAST_COMMON = $(FAST_DIR)/setup.tcl $(FAST_DIR)/$(DESIGN)_fast.cfg.tcl $(LP_DIR)/$(DESIGN)_lp.cfg.tcl \
  $(LP_DIR)/fences.tcl $(LP_DIR)/gates.tcl flow/setup.tcl flow/$(DESIGN).cfg.tcl $(FAST_SDC_FUNC) $(FAST_SDC_SHIFT)
FAST_LAYOUT_ENV = DESIGN=$(DESIGN) BUILD_DIR=$(FAST_BUILD) SDC_FILE=$(FAST_SDC_FUNC) SDC_SHIFT_FILE=$(FAST_SDC_SHIFT) \
  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) UNIT_MEMBERS=$(FAST_BUILD)/unit_members.tsv
FAST_ON_BUILD = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) SDC_FUNC=$(FAST_SDC_FUNC) SDC_SHIFT=$(FAST_SDC_SHIFT)

.PHONY: fast-src fast-place fast-cts fast-route fast-eco fast-final fast-power-estimate

ifeq ($(abspath $(BUILD)),$(abspath $(FAST_BUILD)))
override RTL_FILES := $(FAST_RTL_FILES)

$(FAST_BUILD)/synth.sum:
	@echo "fast: 1.1's synthesis does not run in $(FAST_BUILD); give the sub-make -o $(FAST_BUILD)/1_synth.v"; exit 1

$(FAST_BUILD)/place.sum:
	@echo "fast: 1.1's layout stages from placement on do not run in $(FAST_BUILD)"; exit 1
else

$(FAST_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define fast_stage
	@mkdir -p $(FAST_BUILD)/logs
	@rm -f $@
	$(FAST_LAYOUT_ENV) /usr/bin/time -o $(FAST_BUILD)/logs/$(2).time -f "$(2) %e s %M kB" \
	  $(PNR) $(FAST_DIR)/$(1).tcl > $(FAST_BUILD)/logs/$(2).log 2>&1 || (tail -30 $(FAST_BUILD)/logs/$(2).log; exit 1)
endef

# Source copy
# 1.6's copy, any patch of the grade over it, and a design.json whose
# clocks read the grade's periods, so that the bench runs the workload at
# them. The root design.json stays as it is.
fast-src: $(FAST_SRC)/patched

# The sum names each file by its path from the project's root, so that the
# hand-off manifest can check it, and this file holds the grade's clocks.
$(FAST_BUILD)/src.sum: $(LP_SRC)/patched $(FAST_PATCHES) scripts/grade_design_json.py flow/fast.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(addprefix $(LP_SRC)/,$(ECO_SOURCES)) $(FAST_PATCHES) scripts/grade_design_json.py flow/fast.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_SRC)/patched: $(FAST_BUILD)/src.sum
	@rm -rf $(FAST_SRC)
	@mkdir -p $(FAST_SRC)
	cd $(LP_SRC) && cp --parents $(ECO_SOURCES) $(CURDIR)/$(FAST_SRC)
	for patch in $(FAST_PATCHES); do patch -d $(FAST_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/grade_design_json.py $(LP_SRC)/design.json --out $(FAST_SRC)/design.json \
	  --from-dir $(LP_SRC) --to-dir $(FAST_SRC) $(addprefix --clock ,$(FAST_CLOCKS)) --sdc $(FAST_SDC_FUNC)
	@touch $@

$(FAST_RTL_FILES) $(FAST_SRC)/design.json: $(FAST_SRC)/patched ;

# Floorplan and grid, by 1.1's rules on the grade's synthesis
$(FAST_BUILD)/2_2_pdn.odb: $(FAST_BUILD)/1_synth.v FORCE
	@$(FAST_ON_BUILD) -o $(FAST_BUILD)/1_synth.v floorplan

$(FAST_BUILD)/2_1_floorplan.def: $(FAST_BUILD)/2_2_pdn.odb ;

# Units of the floorplan's netlist, for the fences
$(FAST_BUILD)/members.sum: $(FAST_BUILD)/2_1_floorplan.def scripts/unit_members.py scripts/unit_picture.py
$(FAST_BUILD)/unit_members.tsv: $(FAST_BUILD)/members.sum
	$(PYTHON_EXE) scripts/unit_members.py $(FAST_BUILD)/2_1_floorplan.def --lef $(LP_LEFS) --out $@ \
	  > $(FAST_BUILD)/logs/unit_members.log 2>&1 || (cat $(FAST_BUILD)/logs/unit_members.log; rm -f $@; exit 1)

fast-place: $(FAST_BUILD)/3_place.odb
fast-cts: $(FAST_BUILD)/4_cts.odb
fast-route: $(FAST_BUILD)/5_route.odb
fast-eco: $(FAST_BUILD)/5_eco.odb

$(FAST_BUILD)/place.sum: $(FAST_BUILD)/2_2_pdn.odb $(FAST_BUILD)/unit_members.tsv $(FAST_DIR)/place.tcl $(LP_DIR)/pins.txt \
  flow/scan.tcl flow/spares.tcl $(FAST_COMMON)
$(FAST_BUILD)/3_place.odb: $(FAST_BUILD)/place.sum
	$(call fast_stage,place,3_place)

$(FAST_BUILD)/3_place.def $(FAST_BUILD)/3_place.v: $(FAST_BUILD)/3_place.odb ;

$(FAST_BUILD)/cts.sum: $(FAST_BUILD)/3_place.odb $(FAST_DIR)/cts.tcl $(LP_DIR)/scan_order.tcl flow/report.tcl flow/spares.tcl \
  $(FAST_COMMON)
$(FAST_BUILD)/4_cts.odb: $(FAST_BUILD)/cts.sum
	$(call fast_stage,cts,4_cts)

$(FAST_BUILD)/route.sum: $(FAST_BUILD)/4_cts.odb $(FAST_DIR)/route.tcl $(LP_DIR)/recovery.tcl flow/report.tcl flow/spares.tcl \
  $(FAST_COMMON)
$(FAST_BUILD)/5_route.odb: $(FAST_BUILD)/route.sum
	$(call fast_stage,route,5_route)

$(FAST_BUILD)/eco.sum: $(FAST_BUILD)/5_route.odb $(FAST_DIR)/eco.tcl flow/report.tcl $(FAST_COMMON)
$(FAST_BUILD)/5_eco.odb: $(FAST_BUILD)/eco.sum
	$(call fast_stage,eco,5_eco)

# Final stage, GDS and views by 1.1's rules on this build, with the ECO's
# database taken as made
fast-final: $(FAST_BUILD)/5_eco.odb
	$(FAST_ON_BUILD) -o $(FAST_BUILD)/1_synth.v -o $(FAST_BUILD)/5_eco.odb final views
endif

# Power of a stage at TT with the grade's own workload activity, from the
# power check of a sign-off run of yecla_lce_fast
FAST_POWER_STAGE ?= $(FAST_BUILD)/5_route.odb
FAST_ACTIVITY ?= build/signoff/$(DESIGN)_fast/activity/activity.tcl

fast-power-estimate:
	@mkdir -p $(FAST_BUILD)/logs
	$(FAST_LAYOUT_ENV) STAGE_DB=$(FAST_POWER_STAGE) ACTIVITY=$(FAST_ACTIVITY) SPEF=$(FAST_POWER_SPEF) \
	  $(PNR) scripts/power_estimate.tcl > $(FAST_BUILD)/logs/power_estimate.log 2>&1 \
	  || (tail -20 $(FAST_BUILD)/logs/power_estimate.log; exit 1)
	@grep "^power:" $(FAST_BUILD)/logs/power_estimate.log
