# Synthesis of release 1.6's copy, with its own script, beside 1.1's
# rule in tools.mk, which stays as it is

LP_SYNTH_SCRIPT = tools/synth_lp.tcl

ifneq ($(abspath $(BUILD)),$(abspath $(LP_BUILD)))
$(LP_BUILD)/synth_lp.sum: $(LP_RTL_FILES) $(LP_SDC_FUNC) $(LP_SYNTH_SCRIPT)
$(LP_BUILD)/1_synth.v: $(LP_BUILD)/synth_lp.sum
	@mkdir -p $(LP_BUILD)/logs
	@rm -rf $@ $(LP_BUILD)/stages
	DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(LP_BUILD) THREADS=$(THREADS) \
	  RTL_FILES="$(LP_RTL_FILES)" SDC_FILE=$(LP_SDC_FUNC) \
	  $(SYNTH_TOOL) $(LP_SYNTH_SCRIPT) > $(LP_BUILD)/logs/1_synth.log 2>&1 || (tail -30 $(LP_BUILD)/logs/1_synth.log; exit 1)
endif
