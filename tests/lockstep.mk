# Lockstep of release 1.4's RTL against release 1.2's, under 1.2's testbench

LP_SRC ?= build/$(DESIGN)_lp/src
REF_SRC ?= $(ECO_SRC)
NEW_SRC ?= $(LP_SRC)
LOCKSTEP_WORK ?= $(BUILD)/tests/lockstep
LOCKSTEP_BENCH ?= $(DESIGN)_tb

# $(call lockstep_run,NEW_COPY,WORK_DIR)
lockstep_run = SIMULATE="$(call four_state_sim,$(2)/files.f,$(LOCKSTEP_BENCH))" \
  SIMULATE_REFERENCE="$(call four_state_sim,$(2)/reference.f,$(LOCKSTEP_BENCH))" \
  sh tests/lockstep/run_lockstep.sh $(REF_SRC) $(1) $(2)

.PHONY: lockstep lockstep-bad

lockstep: $(if $(filter $(ECO_SRC),$(REF_SRC)),$(ECO_SRC)/patched) $(if $(filter $(LP_SRC),$(NEW_SRC)),$(LP_SRC)/patched)
	@$(call lockstep_run,$(NEW_SRC),$(LOCKSTEP_WORK)/good)

# A copy of the new RTL whose lane row registers load on even rows only. The
# lockstep must find its outputs differ.
LOCKSTEP_BAD = $(LOCKSTEP_WORK)/bad
LOCKSTEP_BAD_FILE = $(LOCKSTEP_BAD)/src/rtl/lce_lane.sv
LOCKSTEP_GOOD_ENABLE = '    .en      (in_load | ~rst_n),'
LOCKSTEP_BAD_ENABLE = '    .en      ((in_load & ~in_row[0]) | ~rst_n),'

lockstep-bad: $(if $(filter $(ECO_SRC),$(REF_SRC)),$(ECO_SRC)/patched) $(if $(filter $(LP_SRC),$(NEW_SRC)),$(LP_SRC)/patched)
	@rm -rf $(LOCKSTEP_BAD)
	@mkdir -p $(LOCKSTEP_BAD)/src
	@cp -r $(NEW_SRC)/. $(LOCKSTEP_BAD)/src && rm -rf $(LOCKSTEP_BAD)/src/.git
	@count=$$(grep -cxF $(LOCKSTEP_GOOD_ENABLE) $(LOCKSTEP_BAD_FILE)); \
	  if [ "$$count" != 1 ]; then \
	    echo "FAIL  lockstep-bad: the lane enable is found $${count:-0} times in $(NEW_SRC)/rtl/lce_lane.sv, not once"; exit 1; \
	  fi
	@sed -i 's/^    \.en      (in_load | ~rst_n),$$/    .en      ((in_load \& ~in_row[0]) | ~rst_n),/' $(LOCKSTEP_BAD_FILE)
	@if [ "$$(grep -cxF $(LOCKSTEP_BAD_ENABLE) $(LOCKSTEP_BAD_FILE))" != 1 ]; then \
	  echo "FAIL  lockstep-bad: the wrong enable is not in $(LOCKSTEP_BAD_FILE)"; exit 1; \
	fi
	@$(call lockstep_run,$(LOCKSTEP_BAD)/src,$(LOCKSTEP_BAD)/run) > $(LOCKSTEP_BAD)/run.log; \
	  status=$$?; grep -v "^      " $(LOCKSTEP_BAD)/run.log; \
	  outputs=$$(cat $(LOCKSTEP_BAD)/run/*.log 2>/dev/null | sed -n 's/^LOCKSTEP OUTPUT \([^:]*\):.*/\1/p' | sort -u | tr '\n' ' '); \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  lockstep .*: [1-9][0-9]* mismatches on" $(LOCKSTEP_BAD)/run.log; then \
	    echo "PASS  the lockstep rejects lce_lane.sv with its row registers loaded on even rows only (outputs: $${outputs% })"; \
	  else \
	    echo "FAIL  the lockstep finds no mismatch with the lane row registers loaded on even rows only"; exit 1; \
	  fi
