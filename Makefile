# Yecla-LCE

.PHONY: all
all: place

# Releases from 1.5 and 2.1 on time the SRAM's checks with margin, and the
# 1.188 GHz ones do so with a constraint pair of their own, since 1.1's and
# 1.2's stay as they were signed off. Every make that works on the low-power
# build reads that pair.
LP_SDC_FUNC = constraints/yecla_lce_lp_func.sdc
LP_SDC_SHIFT = constraints/yecla_lce_lp_shift.sdc
ifeq ($(abspath $(BUILD)),$(abspath build/yecla_lce_lp))
SDC_FUNC = $(LP_SDC_FUNC)
SDC_SHIFT = $(LP_SDC_SHIFT)
endif

include flow/flow.mk
include flow/eco.mk
include flow/lp.mk
include flow/fast.mk
include flow/power.mk
include tools/tools.mk
include tools/lp.mk
include tools/fast.mk
include tests/tests.mk
include tests/checks.mk
include tests/eco.mk
include tests/inputs.mk
include tests/lp.mk
include tests/lockstep.mk
include tests/clock_gates.mk
include tests/mutants.mk
include tests/fast.mk
include tests/speed.mk
include tests/frame_start.mk
