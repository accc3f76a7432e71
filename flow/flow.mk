# Layout flow of yecla_lce; tools/tools.mk gives the tool commands

DESIGN ?= yecla_lce
BUILD ?= build/$(DESIGN)
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f),$(sort $(wildcard rtl/*.sv)))
SDC_FUNC ?= constraints/$(DESIGN)_func.sdc
SDC_SHIFT ?= constraints/$(DESIGN)_shift.sdc
OPENROAD ?= openroad

LAYOUT_ENV = DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) SDC_FILE=$(SDC_FUNC) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)
LAYOUT_COMMON = flow/setup.tcl flow/$(DESIGN).cfg.tcl $(SDC_FUNC)

.PHONY: synth floorplan place check-floorplan check-floorplan-bad FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place.png

# A stage runs again when the content of one of its inputs changes. Its sum
# file is rewritten only then, so that the file's date moves only then.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define layout_stage
	@mkdir -p $(BUILD)/logs
	@rm -f $@
	$(LAYOUT_ENV) $(PNR) flow/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 || (tail -30 $(BUILD)/logs/$(2).log; exit 1)
endef

$(BUILD)/floorplan.sum: $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl $(LAYOUT_COMMON)
$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.sum
	$(call layout_stage,floorplan,2_1_floorplan)

$(BUILD)/pdn.sum: $(BUILD)/2_1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON)
$(BUILD)/2_2_pdn.odb: $(BUILD)/pdn.sum
	$(call layout_stage,pdn,2_2_pdn)

$(BUILD)/place.sum: $(BUILD)/2_2_pdn.odb flow/place.tcl flow/scan.tcl $(LAYOUT_COMMON)
$(BUILD)/3_place.odb: $(BUILD)/place.sum
	$(call layout_stage,place,3_place)

$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/3_place.def PICTURE=$@ \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/logs/3_place_picture.log 2>&1

check-floorplan: $(BUILD)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --build $(BUILD) --settings flow/$(DESIGN).cfg.tcl

check-floorplan-bad: $(BUILD)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) sh tests/floorplan/moved_macro.sh $(BUILD)
