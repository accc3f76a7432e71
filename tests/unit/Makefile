# Unit tests of the datapath units, in Verilator
#   make            lint and all tests
#   make lane       one target: lint, lane, feed, best, window, datapath or
#                   diagonal, and feed7, best7 or datapath7 at LANES = 7
# MODELS names the folder with the simulation models of the SRAM macro and the
# clock gate cell.

HERE   := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT   := $(abspath $(HERE)/../..)
BUILD  ?= $(ROOT)/build/unit_dp
MODELS ?= $(ROOT)/tb/models
SEED   ?= 1
$(shell mkdir -p $(BUILD))

# The testbenches use blocking assignments in clocked processes
VERILATOR_FLAGS := --binary --timing --assert -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	-Wno-UNUSEDPARAM -Wno-LATCH -Wno-BLKSEQ -Wno-PROCASSINIT \
	--timescale 1ns/1ps --x-assign unique --x-initial unique
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(SEED)

RTL := $(ROOT)/rtl/lce_pkg.sv $(ROOT)/rtl/lce_clock_gate.sv $(ROOT)/rtl/lce_sram_256x64.sv \
	$(wildcard $(MODELS)/*.v)

UNITS := lce_window lce_interp lce_lane_feed lce_intra_pred lce_cur_block lce_lane lce_best

TESTS := lane feed feed7 best best7 window datapath datapath7 diagonal

.PHONY: all lint $(TESTS)

all: lint $(TESTS)

lint:
	for unit in $(UNITS); do \
		verilator --lint-only -Wall $(HERE)lint.vlt $(RTL) $(ROOT)/rtl/$$unit.sv \
			--top-module $$unit || exit 1; \
	done
	for unit in lce_lane_feed lce_best; do \
		verilator --lint-only -Wall $(HERE)lint.vlt $(RTL) $(ROOT)/rtl/$$unit.sv \
			--top-module $$unit -GLANES=7 || exit 1; \
	done
	verilator --lint-only -Wall $(HERE)lint.vlt $(RTL) $(ROOT)/rtl/lce_lane.sv \
		--top-module lce_lane -GBIDIR=1

lane:
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/lane --top-module tb_lane \
		$(RTL) $(ROOT)/rtl/lce_lane.sv $(HERE)tb_lane.sv
	$(BUILD)/lane/Vtb_lane $(RUN_FLAGS)

feed:
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/feed --top-module tb_feed \
		$(RTL) $(ROOT)/rtl/lce_window.sv $(ROOT)/rtl/lce_interp.sv $(ROOT)/rtl/lce_lane_feed.sv \
		$(ROOT)/rtl/lce_intra_pred.sv $(ROOT)/rtl/lce_cur_block.sv $(HERE)tb_feed.sv
	$(BUILD)/feed/Vtb_feed $(RUN_FLAGS)

feed7:
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/feed7 --top-module tb_feed -GLANES=7 \
		$(RTL) $(ROOT)/rtl/lce_window.sv $(ROOT)/rtl/lce_interp.sv $(ROOT)/rtl/lce_lane_feed.sv \
		$(ROOT)/rtl/lce_intra_pred.sv $(ROOT)/rtl/lce_cur_block.sv $(HERE)tb_feed.sv
	$(BUILD)/feed7/Vtb_feed $(RUN_FLAGS)

best:
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/best --top-module tb_best \
		$(RTL) $(ROOT)/rtl/lce_best.sv $(HERE)tb_best.sv
	$(BUILD)/best/Vtb_best $(RUN_FLAGS)

best7:
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/best7 --top-module tb_best -GLANES=7 \
		$(RTL) $(ROOT)/rtl/lce_best.sv $(HERE)tb_best.sv
	$(BUILD)/best7/Vtb_best $(RUN_FLAGS)

window:
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/window --top-module tb_window \
		$(RTL) $(ROOT)/rtl/lce_window.sv $(HERE)tb_window.sv
	$(BUILD)/window/Vtb_window $(RUN_FLAGS)

datapath:
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/datapath --top-module tb_datapath \
		$(RTL) $(ROOT)/rtl/lce_window.sv $(ROOT)/rtl/lce_interp.sv $(ROOT)/rtl/lce_lane_feed.sv \
		$(ROOT)/rtl/lce_intra_pred.sv $(ROOT)/rtl/lce_cur_block.sv $(ROOT)/rtl/lce_lane.sv \
		$(ROOT)/rtl/lce_best.sv $(HERE)tb_datapath.sv
	$(BUILD)/datapath/Vtb_datapath $(RUN_FLAGS)

datapath7:
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/datapath7 --top-module tb_datapath -GLANES=7 \
		$(RTL) $(ROOT)/rtl/lce_window.sv $(ROOT)/rtl/lce_interp.sv $(ROOT)/rtl/lce_lane_feed.sv \
		$(ROOT)/rtl/lce_intra_pred.sv $(ROOT)/rtl/lce_cur_block.sv $(ROOT)/rtl/lce_lane.sv \
		$(ROOT)/rtl/lce_best.sv $(HERE)tb_datapath.sv
	$(BUILD)/datapath7/Vtb_datapath $(RUN_FLAGS)

diagonal:
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/diagonal --top-module tb_diagonal \
		$(RTL) $(ROOT)/rtl/lce_window.sv $(ROOT)/rtl/lce_interp.sv $(ROOT)/rtl/lce_lane_feed.sv \
		$(ROOT)/rtl/lce_lane.sv $(HERE)tb_diagonal.sv
	$(BUILD)/diagonal/Vtb_diagonal $(RUN_FLAGS)
