# Frame start and end at the ports: settings taken at a frame's first beat,
# BUSY_CYCLES and ABORTED. The tests run on release 1.5's copy, and each must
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
