# Synthesis of release 2.1's copy, with its own script and the grade's SDC,
# beside the rules of 1.1 and 1.5, which stay as they are

FAST_SYNTH_SCRIPT = tools/synth_fast.tcl

ifneq ($(abspath $(BUILD)),$(abspath $(FAST_BUILD)))
$(FAST_BUILD)/synth_fast.sum: $(FAST_RTL_FILES) $(FAST_SDC_FUNC) $(FAST_SYNTH_SCRIPT)
$(FAST_BUILD)/1_synth.v: $(FAST_BUILD)/synth_fast.sum
	@mkdir -p $(FAST_BUILD)/logs
	@rm -rf $@ $(FAST_BUILD)/stages
	DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(FAST_BUILD) THREADS=$(THREADS) \
	  RTL_FILES="$(FAST_RTL_FILES)" SDC_FILE=$(FAST_SDC_FUNC) \
	  $(SYNTH_TOOL) $(FAST_SYNTH_SCRIPT) > $(FAST_BUILD)/logs/1_synth.log 2>&1 || (tail -30 $(FAST_BUILD)/logs/1_synth.log; exit 1)
endif
