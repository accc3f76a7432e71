# Release 1.6: release 1.4's gated RTL with the frame start mend and the
# framing error mend, laid out for less power with the flow of releases 1.3
# to 1.5
# The gates and then the two mends are patches over 1.2's patched copy,
# applied to a copy of their own. Releases 1.4 and 1.5 are built from their
# own commits. Synthesis there has its own script. 1.1's floorplan and grid stages
# run unchanged in this build. Placement, clock tree, routing and the ECO are
# the low-power flow's own (flow/lp), and the final stage, GDS, views and
# hand-off follow 1.1's rules there.

LP_BUILD ?= build/$(DESIGN)_lp
LP_DIR = flow/lp
LP_GATES_DIR = eco/clock_gates
LP_SRC = $(LP_BUILD)/src
LP_FRAME_DIR = eco/frame_start
LP_TAIL_DIR = eco/frame_tail
LP_PATCHES = $(sort $(wildcard $(LP_GATES_DIR)/*.patch)) $(sort $(wildcard $(LP_FRAME_DIR)/*.patch)) \
  $(sort $(wildcard $(LP_TAIL_DIR)/*.patch))
LP_RTL_FILES = $(addprefix $(LP_SRC)/,$(ECO_RTL))
LP_LEFS = $(ECO_LEFS)
LP_COMMON = $(LP_DIR)/setup.tcl $(LP_DIR)/yecla_lce_lp.cfg.tcl $(LP_DIR)/fences.tcl flow/setup.tcl flow/$(DESIGN).cfg.tcl \
  $(LP_SDC_FUNC) $(LP_SDC_SHIFT)
LP_LAYOUT_ENV = $(LAYOUT_ENV) BUILD_DIR=$(LP_BUILD) SDC_FILE=$(LP_SDC_FUNC) SDC_SHIFT_FILE=$(LP_SDC_SHIFT) \
  UNIT_MEMBERS=$(LP_BUILD)/unit_members.tsv

.PHONY: lp-place lp-cts lp-route lp-final lp-handoff lp-power-estimate

# In this build the RTL is the gated copy, synthesis runs only from the
# outer make with its own script, and 1.1's placement must not run.
ifeq ($(abspath $(BUILD)),$(abspath $(LP_BUILD)))
override RTL_FILES := $(LP_RTL_FILES)

$(LP_BUILD)/synth.sum:
	@echo "lp: 1.1's synthesis does not run in $(LP_BUILD); give the sub-make -o $(LP_BUILD)/1_synth.v"; exit 1

$(LP_BUILD)/place.sum:
	@echo "lp: 1.1's layout stages from placement on do not run in $(LP_BUILD)"; exit 1
else

$(LP_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define lp_stage
	@mkdir -p $(LP_BUILD)/logs
	@rm -f $@
	$(LP_LAYOUT_ENV) /usr/bin/time -o $(LP_BUILD)/logs/$(2).time -f "$(2) %e s %M kB" \
	  $(PNR) $(LP_DIR)/$(1).tcl > $(LP_BUILD)/logs/$(2).log 2>&1 || (tail -30 $(LP_BUILD)/logs/$(2).log; exit 1)
endef

# Gated copy of 1.2's patched sources
# The bench and design.json are 1.2's, with the copy's paths. The digest of
# 1.2's copy is taken here, since a rule for its files would enter 1.2's own
# stages.
.PHONY: lp-src
lp-src: $(LP_SRC)/patched

$(LP_BUILD)/src.sum: $(ECO_SRC)/rooted $(LP_PATCHES) FORCE
	@mkdir -p $(@D)
	@{ cd $(ECO_SRC) && sha256sum $(ECO_SOURCES); } > $@.new
	@sha256sum $(LP_PATCHES) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_SRC)/patched: $(LP_BUILD)/src.sum
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	cd $(ECO_SRC) && cp --parents $(ECO_SOURCES) $(CURDIR)/$(LP_SRC)
	for patch in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i 's|"$(ECO_SRC)/|"$(LP_SRC)/|' $(LP_SRC)/design.json
	@touch $@

$(LP_RTL_FILES) $(LP_SRC)/design.json: $(LP_SRC)/patched ;

# Floorplan and grid, by 1.1's rules on the synthesis of the gated copy
$(LP_BUILD)/2_2_pdn.odb: $(LP_BUILD)/1_synth.v FORCE
	@$(MAKE) --no-print-directory BUILD=$(LP_BUILD) -o $(LP_BUILD)/1_synth.v floorplan

$(LP_BUILD)/2_1_floorplan.def: $(LP_BUILD)/2_2_pdn.odb ;

# Units of the floorplan's netlist, for the fences
$(LP_BUILD)/members.sum: $(LP_BUILD)/2_1_floorplan.def scripts/unit_members.py scripts/unit_picture.py
$(LP_BUILD)/unit_members.tsv: $(LP_BUILD)/members.sum
	$(PYTHON_EXE) scripts/unit_members.py $(LP_BUILD)/2_1_floorplan.def --lef $(LP_LEFS) --out $@ \
	  > $(LP_BUILD)/logs/unit_members.log 2>&1 || (cat $(LP_BUILD)/logs/unit_members.log; rm -f $@; exit 1)

lp-place: $(LP_BUILD)/3_place.odb
lp-cts: $(LP_BUILD)/4_cts.odb
lp-route: $(LP_BUILD)/5_route.odb

$(LP_BUILD)/place.sum: $(LP_BUILD)/2_2_pdn.odb $(LP_BUILD)/unit_members.tsv $(LP_DIR)/place.tcl $(LP_DIR)/pins.txt \
  flow/scan.tcl flow/spares.tcl $(LP_COMMON)
$(LP_BUILD)/3_place.odb: $(LP_BUILD)/place.sum
	$(call lp_stage,place,3_place)

$(LP_BUILD)/3_place.def $(LP_BUILD)/3_place.v: $(LP_BUILD)/3_place.odb ;

$(LP_BUILD)/cts.sum: $(LP_BUILD)/3_place.odb $(LP_DIR)/cts.tcl $(LP_DIR)/scan_order.tcl flow/report.tcl flow/spares.tcl $(LP_COMMON)
$(LP_BUILD)/4_cts.odb: $(LP_BUILD)/cts.sum
	$(call lp_stage,cts,4_cts)

$(LP_BUILD)/route.sum: $(LP_BUILD)/4_cts.odb $(LP_DIR)/route.tcl $(LP_DIR)/recovery.tcl flow/report.tcl flow/spares.tcl $(LP_COMMON)
$(LP_BUILD)/5_route.odb: $(LP_BUILD)/route.sum
	$(call lp_stage,route,5_route)

$(LP_BUILD)/eco.sum: $(LP_BUILD)/5_route.odb $(LP_DIR)/eco.tcl flow/report.tcl $(LP_COMMON)
$(LP_BUILD)/5_eco.odb: $(LP_BUILD)/eco.sum
	$(call lp_stage,eco,5_eco)

# Final stage, GDS and views by 1.1's rules on this build, with the ECO's
# database taken as made
lp-final: $(LP_BUILD)/5_eco.odb
	$(MAKE) --no-print-directory BUILD=$(LP_BUILD) -o $(LP_BUILD)/1_synth.v -o $(LP_BUILD)/5_eco.odb final views
endif

# Power of a stage at TT with a sign-off run's workload activity, for
# judging a layout before its own sign-off run
LP_POWER_STAGE ?= $(LP_BUILD)/5_route.odb
LP_ACTIVITY ?= build/signoff/$(DESIGN)_eco/activity/activity.tcl

lp-power-estimate:
	@mkdir -p $(LP_BUILD)/logs
	$(LAYOUT_ENV) STAGE_DB=$(LP_POWER_STAGE) ACTIVITY=$(LP_ACTIVITY) SPEF=$(LP_POWER_SPEF) \
	  $(PNR) scripts/power_estimate.tcl > $(LP_BUILD)/logs/power_estimate.log 2>&1 \
	  || (tail -20 $(LP_BUILD)/logs/power_estimate.log; exit 1)
	@grep "^power:" $(LP_BUILD)/logs/power_estimate.log
