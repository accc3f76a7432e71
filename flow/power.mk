# Power breakdown of a sign-off run

POWER_RUN ?= build/signoff/yecla_lce_eco
POWER_SYNTH ?= build/yecla_lce/1_synth.v
POWER_OUT ?= $(BUILD)/power
POWER_LIMITS ?= signoff/yecla_lce.limits.toml
POWER_ARGS = --platform $(PLATFORM_DIR) --limits $(POWER_LIMITS)

.PHONY: power-breakdown power-breakdown-bad

# Cell tables at TT and SS
$(POWER_OUT)/instances_%.tsv: $(POWER_RUN)/report.json scripts/power_corner.tcl
	@mkdir -p $(@D)
	POWER_RUN=$(POWER_RUN) POWER_CORNER=$* POWER_TABLE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) scripts/power_corner.tcl > $(POWER_OUT)/corner_$*.log 2>&1 || (tail -20 $(POWER_OUT)/corner_$*.log; exit 1)
	@tail -1 $(POWER_OUT)/corner_$*.log

power-breakdown: $(POWER_OUT)/instances_TT.tsv $(POWER_OUT)/instances_SS.tsv
	@python3 scripts/power_breakdown.py $(POWER_RUN) $(POWER_SYNTH) $(POWER_ARGS) \
	  --corner TT=$(POWER_OUT)/instances_TT.tsv --corner SS=$(POWER_OUT)/instances_SS.tsv \
	  --json $(POWER_OUT)/breakdown.json > $(POWER_OUT)/breakdown.txt; \
	  status=$$?; cat $(POWER_OUT)/breakdown.txt; exit $$status

# Two damaged copies of the run's cell table must fail: one without its scan
# flops' rows, and one whose scan flops have half their internal power.
POWER_BAD = $(POWER_OUT)/bad

power-breakdown-bad:
	@mkdir -p $(POWER_BAD)
	@awk -F'\t' 'NR == 1 || $$2 !~ /^SDFH/' $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/dropped.tsv
	@awk -F'\t' -v OFS='\t' 'NR > 1 && $$2 ~ /^SDFH/ { $$6 -= $$3 / 2; $$3 /= 2 } 1' \
	  $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/halved.tsv
	@for case in dropped halved; do \
	  case $$case in dropped) expected="have no row" ;; halved) expected="sequential_power_mw: .* apart" ;; esac; \
	  python3 scripts/power_breakdown.py $(POWER_RUN) $(POWER_SYNTH) $(POWER_ARGS) \
	    --table $(POWER_BAD)/$$case.tsv > $(POWER_BAD)/$$case.txt 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  power breakdown: .*$$expected" $(POWER_BAD)/$$case.txt; then \
	    grep "^FAIL" $(POWER_BAD)/$$case.txt; \
	    echo "PASS  power breakdown rejects the $$case cell table"; \
	  else \
	    echo "FAIL  power breakdown did not reject the $$case cell table (exit $$status)"; exit 1; \
	  fi; \
	done

# Registers on ungated clocks in release 1.3's sign-off run, by group, with
# the estimated saving of each gate in the gate table. GATING_RUN must be the
# power run of release 1.3 (signoff/yecla_lce_lp.toml at its commit).
GATING_RUN ?= build/signoff/yecla_lce_lp
GATING_TABLE ?= eco/clock_gates/gates.tsv
GATING_RUN_NAME ?= signoff-9

.PHONY: gating-record gating-record-bad

gating-record:
	python3 scripts/gating_record.py $(GATING_RUN) --gates $(GATING_TABLE) --name $(GATING_RUN_NAME) \
	  --rst runs/gating-1-tables.rst

# A gate table that names a register the run does not have must fail.
gating-record-bad:
	@mkdir -p $(BUILD)/gating_bad
	sed '2s/\tg_lane\[\]\.u_lane\.cur_q\[\]/\tg_lane[].u_lane.cur_x[]/' $(GATING_TABLE) > $(BUILD)/gating_bad/gates.tsv
	@python3 scripts/gating_record.py $(GATING_RUN) --gates $(BUILD)/gating_bad/gates.tsv > $(BUILD)/gating_bad/run.log; \
	  status=$$?; tail -1 $(BUILD)/gating_bad/run.log; \
	  if [ $$status -ne 0 ] && grep -q "no ungated register g_lane\[\]\.u_lane\.cur_x\[\]" $(BUILD)/gating_bad/run.log; then \
	    echo "PASS  the gating record rejects a register that the run does not have"; \
	  else \
	    echo "FAIL  the gating record took a register that the run does not have"; exit 1; \
	  fi
