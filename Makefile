# Yecla-LCE

.PHONY: all
all: place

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
