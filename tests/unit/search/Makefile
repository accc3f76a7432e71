# Core-level tests of the search control, input stream and line store

HERE   := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT   := $(abspath $(HERE)/../../..)
BUILD  ?= $(ROOT)/build/unit_search
MODELS ?= $(ROOT)/tb/models
LANES  ?= 8
SEED   ?= 1
CASE   ?= tiny
ARGS   ?=
$(shell mkdir -p $(BUILD))
CASES  := tiny narrow small static halfpel clamp workload

# Stop on an unconnected pin, because an open input takes a random value that changes with the seed.
VERILATOR_FLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
	-Wwarn-PINMISSING -Werror-PINMISSING \
	--timescale 1ns/1ps --x-assign unique --x-initial unique --assert
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(SEED)

RTL := $(ROOT)/rtl/lce_pkg.sv $(ROOT)/rtl/lce_clock_gate.sv $(ROOT)/rtl/lce_sram_256x64.sv \
	$(wildcard $(MODELS)/*.v) \
	$(addprefix $(ROOT)/rtl/, lce_in_stream.sv lce_search.sv lce_line_store.sv lce_window.sv \
	lce_interp.sv lce_lane_feed.sv lce_intra_pred.sv lce_cur_block.sv lce_lane.sv lce_best.sv \
	lce_out_stream.sv)

SIM := $(BUILD)/core$(LANES)/Vtb_core

.PHONY: all lint run

# Every case; ARGS="+gaps +backpressure" for a ragged stream, LANES=7 for seven lanes
all: lint $(SIM)
	cd $(ROOT) && for c in $(CASES); do \
		$(SIM) $(RUN_FLAGS) +case=$$c $(ARGS) > $(BUILD)/core$(LANES)/$$c.log; \
		grep -E "^(cycles|turnarounds|PASS|FAIL|TIMEOUT|MISMATCH)" $(BUILD)/core$(LANES)/$$c.log; \
		grep -q "^PASS" $(BUILD)/core$(LANES)/$$c.log || exit 1; \
	done

# The clock gate's cell model is a plain module and is not linted with -Wall.
GATE := lce_clock_gate.sv -v $(MODELS)/ICGx1_ASAP7_75t_R.v

lint:
	cd $(ROOT)/rtl && for lanes in 8 7; do \
		verilator --lint-only -Wall -Wno-UNUSEDPARAM -GLANES=$$lanes lce_pkg.sv lce_search.sv $(GATE) \
			--top-module lce_search || exit 1; \
	done
	cd $(ROOT)/rtl && verilator --lint-only -Wall lce_in_stream.sv $(GATE) --top-module lce_in_stream
	cd $(ROOT)/rtl && verilator --lint-only -Wall lce_sram_256x64.sv lce_line_store.sv $(GATE) \
		$(MODELS)/fakeram_256x64.v --top-module lce_line_store -Wno-DECLFILENAME

$(SIM): $(RTL) $(HERE)tb_core.sv
	verilator $(VERILATOR_FLAGS) -GLANES=$(LANES) -Mdir $(BUILD)/core$(LANES) --top-module tb_core \
		$(RTL) $(HERE)tb_core.sv

# One case, such as make run CASE=halfpel
run: $(SIM)
	cd $(ROOT) && $(SIM) $(RUN_FLAGS) +case=$(CASE) $(ARGS)
