# Release 1.4's routed layout timed at release 2.0's periods on its own
# extraction, and at its own periods beside its sign-off, for run speed-0

SPEED_DIR = build/speed
SPEED_DB ?= $(LP_BUILD)/6_final.odb
SPEED_DEF ?= $(LP_BUILD)/6_final.def
SPEED_SWAP_PAIRS ?= 12
SPEED_ENV = $(LAYOUT_ENV) BUILD_DIR=$(SPEED_DIR) STAGE_DB=$(SPEED_DB) SPEED_DIR=$(SPEED_DIR)
SPEED_RECORD = python3 scripts/speed_record.py --run fast --base base --def $(SPEED_DEF) --sdc $(FAST_SDC_FUNC)

.PHONY: speed-timing speed-record speed-record-bad

# One session a period pair. The log is kept only when the session ends
# well, so that make runs it again after a crash.
define speed_session
	@mkdir -p $(SPEED_DIR)
	$(SPEED_ENV) SPEED_RUN=$(1) SDC_FILE=$(2) SDC_SHIFT_FILE=$(3) SWAP_PAIRS=$(4) SWAP_ALL=$(5) \
	  $(PNR) scripts/speed_timing.tcl > $(SPEED_DIR)/timing_$(1).log.new 2>&1 \
	  || (tail -20 $(SPEED_DIR)/timing_$(1).log.new; exit 1)
	@mv $(SPEED_DIR)/timing_$(1).log.new $(SPEED_DIR)/timing_$(1).log
	@grep "^speed timing:" $(SPEED_DIR)/timing_$(1).log
endef

$(SPEED_DIR)/timing_fast.log $(SPEED_DIR)/timing_base.log: THREADS = 4

# The database is read only. It is no prerequisite, since the rules of 1.4's
# stages would then run in its build, so its digest stands in for it.
$(SPEED_DIR)/database.sum: FORCE
	@mkdir -p $(@D)
	@test -f $(SPEED_DB) || { echo "FAIL  no database $(SPEED_DB), which make lp-final writes"; exit 1; }
	@sha256sum $(SPEED_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPEED_DIR)/timing_fast.log: $(SPEED_DIR)/database.sum scripts/speed_timing.tcl $(FAST_SDC_FUNC) $(FAST_SDC_SHIFT) $(LP_COMMON)
	$(call speed_session,fast,$(FAST_SDC_FUNC),$(FAST_SDC_SHIFT),$(SPEED_SWAP_PAIRS),1)

$(SPEED_DIR)/timing_base.log: $(SPEED_DIR)/database.sum scripts/speed_timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(LP_COMMON)
	$(call speed_session,base,$(SDC_FUNC),$(SDC_SHIFT),0,0)

speed-timing: $(SPEED_DIR)/timing_fast.log $(SPEED_DIR)/timing_base.log

speed-record: $(SPEED_DIR)/timing_fast.log $(SPEED_DIR)/timing_base.log scripts/speed_record.py
	$(SPEED_RECORD) --dir $(SPEED_DIR) --out $(SPEED_DIR)/speed-0.txt

# The grade's setup file cut off in the middle of a line, and then empty,
# must each fail the record.
SPEED_BAD = $(SPEED_DIR)/bad

speed-record-bad: $(SPEED_DIR)/timing_fast.log $(SPEED_DIR)/timing_base.log
	@rm -rf $(SPEED_BAD)
	@status=0; for case in cut empty; do \
	  mkdir -p $(SPEED_BAD)/$$case; \
	  for file in $(abspath $(SPEED_DIR))/*.tsv; do ln -s $$file $(SPEED_BAD)/$$case/; done; \
	  rm $(SPEED_BAD)/$$case/setup_ss_fast.tsv; \
	  if [ $$case = cut ]; then \
	    size=$$(wc -c < $(SPEED_DIR)/setup_ss_fast.tsv); \
	    head -c $$((size / 2)) $(SPEED_DIR)/setup_ss_fast.tsv > $(SPEED_BAD)/$$case/setup_ss_fast.tsv; \
	  else \
	    : > $(SPEED_BAD)/$$case/setup_ss_fast.tsv; \
	  fi; \
	  $(SPEED_RECORD) --dir $(SPEED_BAD)/$$case > $(SPEED_BAD)/$$case.log 2>&1; \
	  result=$$?; grep "^FAIL" $(SPEED_BAD)/$$case.log; \
	  if [ $$result -eq 1 ] && grep -q "^FAIL  speed record: .*setup_ss_fast.tsv" $(SPEED_BAD)/$$case.log; then \
	    echo "PASS  the speed record rejects a setup file that is $$case"; \
	  else \
	    echo "FAIL  the speed record took a setup file that is $$case"; status=1; \
	  fi; \
	done; exit $$status

# A layout of release 2.0 at its own periods: the setup endpoints nearest to
# failing by path group, hold at FF by mode with the scan hops apart, and the
# ports. LAYOUT_TAG names the run; LAYOUT_DB its database.
LAYOUT_TAG ?= final
LAYOUT_DB ?= $(FAST_BUILD)/6_final.odb
LAYOUT_LIMIT ?= 30
LAYOUT_DIR = build/speed-layout/$(LAYOUT_TAG)

.PHONY: layout-groups layout-groups-bad

layout-groups: THREADS = 4
layout-groups:
	@mkdir -p $(LAYOUT_DIR)
	@test -f $(LAYOUT_DB) || { echo "FAIL  no database $(LAYOUT_DB)"; exit 1; }
	$(LAYOUT_ENV) SDC_FILE=$(FAST_SDC_FUNC) SDC_SHIFT_FILE=$(FAST_SDC_SHIFT) BUILD_DIR=$(LAYOUT_DIR) \
	  STAGE_DB=$(LAYOUT_DB) SPEED_DIR=$(LAYOUT_DIR) SPEED_RUN=$(LAYOUT_TAG) SETUP_LIMIT=$(LAYOUT_LIMIT) \
	  $(PNR) scripts/speed_timing.tcl > $(LAYOUT_DIR)/timing.log 2>&1 || (tail -20 $(LAYOUT_DIR)/timing.log; exit 1)
	python3 scripts/layout_groups.py --dir $(LAYOUT_DIR) --run $(LAYOUT_TAG) --sdc $(FAST_SDC_FUNC) \
	  --limit $(LAYOUT_LIMIT) --out $(LAYOUT_DIR)/groups.txt

# The same tables with the port rows cut off must fail.
layout-groups-bad:
	@test -f $(LAYOUT_DIR)/ports_$(LAYOUT_TAG).tsv || { echo "FAIL  run make layout-groups first"; exit 1; }
	@rm -rf $(LAYOUT_DIR)/bad && mkdir -p $(LAYOUT_DIR)/bad
	@for file in $(abspath $(LAYOUT_DIR))/*_$(LAYOUT_TAG).tsv; do ln -s $$file $(LAYOUT_DIR)/bad/; done
	@rm $(LAYOUT_DIR)/bad/ports_$(LAYOUT_TAG).tsv && head -1 $(LAYOUT_DIR)/ports_$(LAYOUT_TAG).tsv > $(LAYOUT_DIR)/bad/ports_$(LAYOUT_TAG).tsv
	@python3 scripts/layout_groups.py --dir $(LAYOUT_DIR)/bad --run $(LAYOUT_TAG) --sdc $(FAST_SDC_FUNC) \
	  --limit $(LAYOUT_LIMIT) > $(LAYOUT_DIR)/bad/run.log 2>&1; status=$$?; tail -1 $(LAYOUT_DIR)/bad/run.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  layout groups" $(LAYOUT_DIR)/bad/run.log; then \
	    echo "PASS  the layout groups reject tables without their port rows"; \
	  else \
	    echo "FAIL  the layout groups took tables without their port rows"; exit 1; \
	  fi
