# Wrapper test of lce_sram_256x64.
#   make          against the project's model of the macro (must pass)
#   make or-model against a model that ORs each write into the old word,
#                 which the test must catch

HERE  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT  := $(abspath $(HERE)/../..)
BUILD ?= $(ROOT)/build/sram
SEED  ?= 1

VERILATOR_FLAGS := --binary --timing -j 2 -Wall -Wno-DECLFILENAME \
	--timescale 1ns/1ps --x-assign unique --x-initial unique --top-module tb_sram
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(SEED)

SOURCES := $(ROOT)/rtl/lce_sram_256x64.sv $(HERE)tb_sram.sv

.PHONY: test or-model

test:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/project $(ROOT)/tb/models/fakeram_256x64.v $(SOURCES)
	$(BUILD)/project/Vtb_sram $(RUN_FLAGS)

or-model:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/or_model $(HERE)or_write_model.v $(SOURCES)
	if $(BUILD)/or_model/Vtb_sram $(RUN_FLAGS); then \
		echo "the test missed the OR-ing model"; exit 1; \
	else \
		echo "the test caught the OR-ing model"; \
	fi
