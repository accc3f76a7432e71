# Frame start and end at the ports: settings taken at a frame's first beat,
# BUSY_CYCLES and ABORTED. The tests run on release 1.6's copy, and each must
# fail on release 1.4's, which lacks the frame start patch.

FRAME_START_WORK = $(BUILD)/tests/frame_start
FRAME_START_FRAMES = $(FRAME_START_WORK)/frames
FRAME_START_BEFORE = $(FRAME_START_WORK)/before
FRAME_START_GATES = $(sort $(wildcard $(LP_GATES_DIR)/*.patch))

.PHONY: frame-start-tests frame-start-tests-before

$(FRAME_START_FRAMES)/thresholds.hex: tests/frame_start/make_frames.py model/lce_model.py model/gen_cases.py
	python3 tests/frame_start/make_frames.py $(FRAME_START_FRAMES)

frame-start-tests: lp-src $(FRAME_START_FRAMES)/thresholds.hex
	SIMULATE="$(call four_state_sim,$(FRAME_START_WORK)/mended/files.f,frame_start_tb)" \
	  sh tests/frame_start/run_tests.sh $(LP_SRC) $(FRAME_START_WORK)/mended $(FRAME_START_FRAMES)

# 1.4's RTL as released: 1.2's copy with the clock gates alone
$(FRAME_START_BEFORE)/src/patched: $(ECO_SRC)/rooted $(FRAME_START_GATES)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cd $(ECO_SRC) && cp --parents $(ECO_SOURCES) $(CURDIR)/$(@D)
	for patch in $(FRAME_START_GATES); do patch -d $(@D) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

frame-start-tests-before: $(FRAME_START_BEFORE)/src/patched $(FRAME_START_FRAMES)/thresholds.hex
	SIMULATE="$(call four_state_sim,$(FRAME_START_BEFORE)/files.f,frame_start_tb)" \
	  sh tests/frame_start/run_tests.sh $(FRAME_START_BEFORE)/src $(FRAME_START_BEFORE) $(FRAME_START_FRAMES) --must-fail

# A beat with tuser in the tail of a frame whose summary has left. The test
# runs on release 1.6's copy, and must fail on release 1.5's RTL, which lacks
# the frame tail patch.
FRAME_ERROR_WORK = $(FRAME_START_WORK)/tail_error
FRAME_ERROR_BEFORE = $(FRAME_START_WORK)/release_1.5
FRAME_ERROR_PATCHES = $(FRAME_START_GATES) $(sort $(wildcard $(LP_FRAME_DIR)/*.patch))
FRAME_ERROR_CASES = tail_error:busy tail_error:reset tail_error:busy_2x1 tail_error:reset_2x1
FRAME_ERROR_FAULT = BUSY_CYCLES [0-9]+, the ports give|IRQ_STATUS 0xb, wanted

.PHONY: frame-error-tests frame-error-tests-before

frame-error-tests: lp-src $(FRAME_START_FRAMES)/thresholds.hex
	TESTS=tail_error SIMULATE="$(call four_state_sim,$(FRAME_ERROR_WORK)/files.f,frame_start_tb)" \
	  sh tests/frame_start/run_tests.sh $(LP_SRC) $(FRAME_ERROR_WORK) $(FRAME_START_FRAMES)

# 1.5's RTL as released: the clock gates and the frame start patch alone
$(FRAME_ERROR_BEFORE)/src/patched: $(ECO_SRC)/rooted $(FRAME_ERROR_PATCHES)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cd $(ECO_SRC) && cp --parents $(ECO_SOURCES) $(CURDIR)/$(@D)
	for patch in $(FRAME_ERROR_PATCHES); do patch -d $(@D) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# Each case runs alone there, and must fail on its BUSY_CYCLES or IRQ_STATUS
# figure. A case that misses its timing at the ports does not count.
frame-error-tests-before: $(FRAME_ERROR_BEFORE)/src/patched $(FRAME_START_FRAMES)/thresholds.hex
	TESTS="$(FRAME_ERROR_CASES)" FAULT="$(FRAME_ERROR_FAULT)" \
	  SIMULATE="$(call four_state_sim,$(FRAME_ERROR_BEFORE)/files.f,frame_start_tb)" \
	  sh tests/frame_start/run_tests.sh $(FRAME_ERROR_BEFORE)/src $(FRAME_ERROR_BEFORE) $(FRAME_START_FRAMES) --must-fail

# Survivor 8 of the sign-off's mutant draw on 1.6's RTL: '(state == DRAIN) &
# ~in_prefill' stuck at 1 in between_frames. It changes only what a tuser beat
# does while the parser is on a frame's last block, which shows only after the
# summary has left, and no run of the design's bench sends one. Every case of
# the framing error test must fail on it.
FRAME_ERROR_MUTANT = $(FRAME_START_WORK)/mutant_8

$(FRAME_ERROR_MUTANT)/src/patched: $(LP_SRC)/patched
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cd $(LP_SRC) && cp --parents $(ECO_SOURCES) $(CURDIR)/$(@D)
	sed -i 's/((state == DRAIN) & ~in_prefill & last_block_n & last_block_m)/(1'"'"'b1 \& last_block_n \& last_block_m)/' \
	  $(@D)/rtl/lce_in_stream.sv
	@if cmp -s $(LP_SRC)/rtl/lce_in_stream.sv $(@D)/rtl/lce_in_stream.sv; then \
	  echo "FAIL  mutant 8 was not applied: its line is not in $(LP_SRC)/rtl/lce_in_stream.sv"; exit 1; fi
	@touch $@

.PHONY: frame-error-mutant
frame-error-mutant: $(FRAME_ERROR_MUTANT)/src/patched $(FRAME_START_FRAMES)/thresholds.hex
	TESTS="$(FRAME_ERROR_CASES)" FAULT="$(FRAME_ERROR_FAULT)" \
	  SIMULATE="$(call four_state_sim,$(FRAME_ERROR_MUTANT)/files.f,frame_start_tb)" \
	  sh tests/frame_start/run_tests.sh $(FRAME_ERROR_MUTANT)/src $(FRAME_ERROR_MUTANT) $(FRAME_START_FRAMES) --must-fail
