# Synthesis of release 2.2's copy, with its own script and the grade's SDC,
# beside the rules of 1.1 and 1.6, which stay as they are

FAST_SYNTH_SCRIPT = tools/synth_fast.tcl

# Release 2.2 is mapped against 1.6's functional SDC (841.7 ps), as run fast-3
# laid out 1.4's netlist. At 757.5 ps the clock is out of gatesyn's reach
# (FLOW-042) and the netlist's size follows small changes of the text: 2.2's
# RTL gave 59,207 cells, 54.1% of the core, beyond the floorplan's 53 +- 1%,
# where 2.0's gave 57,620. Layout repair closes the grade from the netlist
# mapped at 841.7 ps.
FAST_SYNTH_SDC = $(LP_SDC_FUNC)

ifneq ($(abspath $(BUILD)),$(abspath $(FAST_BUILD)))
$(FAST_BUILD)/synth_fast.sum: $(FAST_RTL_FILES) $(FAST_SYNTH_SDC) $(FAST_SYNTH_SCRIPT)
$(FAST_BUILD)/1_synth.v: $(FAST_BUILD)/synth_fast.sum
	@mkdir -p $(FAST_BUILD)/logs
	@rm -rf $@ $(FAST_BUILD)/stages
	DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(FAST_BUILD) THREADS=$(THREADS) \
	  RTL_FILES="$(FAST_RTL_FILES)" SDC_FILE=$(FAST_SYNTH_SDC) \
	  $(SYNTH_TOOL) $(FAST_SYNTH_SCRIPT) > $(FAST_BUILD)/logs/1_synth.log 2>&1 || (tail -30 $(FAST_BUILD)/logs/1_synth.log; exit 1)
endif
