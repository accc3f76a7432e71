# Synthesis, place and route, and equivalence: the commands and the recipes
# that call them

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
DESIGN ?= yecla_lce
BUILD ?= build/$(DESIGN)
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f),$(sort $(wildcard rtl/*.sv)))
SDC_FUNC ?= constraints/$(DESIGN)_func.sdc

# The layout stages are Tcl scripts of OpenROAD's commands, run by this tool.
PNR = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

.PHONY: equiv-synth equiv-place equiv-patch equiv-patch-bad

# Synthesis
$(BUILD)/synth.sum: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
$(BUILD)/1_synth.v: $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/logs
	@rm -rf $@ $(BUILD)/stages
	DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(BUILD) THREADS=$(THREADS) \
	  RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FUNC) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || (tail -30 $(BUILD)/logs/1_synth.log; exit 1)

# Equivalence with the RTL
# The reference leaves the scan outputs out, and tools/eqcheck_run.sh takes
# them off a copy of each netlist.
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach lib,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(lib))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

$(BUILD)/eqcheck/ref.v: $(RTL_FILES)
	@mkdir -p $(@D) $(BUILD)/logs
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(BUILD)/eqcheck/ref.findings -o $@ $(RTL_FILES) > $(BUILD)/logs/eqcheck_ref.log 2>&1

equiv-synth: $(BUILD)/1_synth.v $(BUILD)/eqcheck/ref.v
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) EQUIV_TOOL=$(EQUIV_TOOL) EQUIV_LIBS="$(EQUIV_LIBS)" THREADS=$(THREADS) \
	  sh tools/eqcheck_run.sh synth $(BUILD)/1_synth.v $(BUILD)/stages

equiv-place: $(BUILD)/3_place.odb $(BUILD)/eqcheck/ref.v
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) EQUIV_TOOL=$(EQUIV_TOOL) EQUIV_LIBS="$(EQUIV_LIBS)" THREADS=$(THREADS) \
	  sh tools/eqcheck_run.sh place $(BUILD)/3_place.v $(BUILD)/stages

# A metal-only change's patched layout netlist against the synthesis of the
# changed RTL, which equiv-synth proves against that RTL. The patch keeps the
# old layout's structure, which the new synthesis stages do not lead to.
equiv-patch: $(BUILD)/6_1_patch.v $(BUILD)/1_synth.v $(BUILD)/eqcheck/ref.v
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) EQUIV_TOOL=$(EQUIV_TOOL) EQUIV_LIBS="$(EQUIV_LIBS)" THREADS=$(THREADS) \
	  EQUIV_GOLDEN=$(BUILD)/1_synth.v sh tools/eqcheck_run.sh patch $(BUILD)/6_1_patch.v

# The same with a netlist that lacks the change in place of the patched one
# must not pass. eqcheck finds no trace there in settled mode and answers
# inconclusive (exit 2).
equiv-patch-bad: $(BUILD)/1_synth.v $(BUILD)/eqcheck/ref.v
	$(if $(EQUIV_BAD_NETLIST),,$(error EQUIV_BAD_NETLIST must name a netlist without the change))
	@DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) EQUIV_TOOL=$(EQUIV_TOOL) EQUIV_LIBS="$(EQUIV_LIBS)" THREADS=$(THREADS) \
	  EQUIV_GOLDEN=$(BUILD)/1_synth.v sh tools/eqcheck_run.sh patch_bad $(EQUIV_BAD_NETLIST); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && ! grep -q "Verdict: EQUIVALENT" $(BUILD)/eqcheck/patch_bad/eqcheck.log; then \
	    echo "PASS  equivalence rejects $(EQUIV_BAD_NETLIST)"; \
	  else \
	    echo "FAIL  equivalence passed $(EQUIV_BAD_NETLIST)"; exit 1; \
	  fi

# Four-state simulator: $(call FOURSTATE_SIM,FILE_LIST,TOP,SEED), then plusargs
FOURSTATE_SIM = poppy sim -f $(1) --top $(2) --seed $(3) --threads 4
# Its option for a netlist on the kit's cell models
FOURSTATE_SIM_NETLIST = -nospecify
