# Layout flow of yecla_lce; tools/tools.mk gives the tool commands

DESIGN ?= yecla_lce
BUILD ?= build/$(DESIGN)
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f),$(sort $(wildcard rtl/*.sv)))
SDC_FUNC ?= constraints/$(DESIGN)_func.sdc
SDC_SHIFT ?= constraints/$(DESIGN)_shift.sdc
OPENROAD ?= openroad
PYTHON_EXE ?= python3
UTILIZATION_LIMIT ?= 70

LAYOUT_ENV = DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) SDC_FILE=$(SDC_FUNC) SDC_SHIFT_FILE=$(SDC_SHIFT) THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR)
LAYOUT_COMMON = flow/setup.tcl flow/$(DESIGN).cfg.tcl $(SDC_FUNC) $(SDC_SHIFT)

.PHONY: synth floorplan place cts route eco final views check-floorplan check-floorplan-bad \
  check-floorplan-routed check-floorplan-routed-bad FORCE
.PHONY: clock-report vt-report utilization flow-checks signoff-flow spare-check-bad handoff view-timing views-report
.PHONY: flow-checks-bad clock-report-bad vt-report-bad utilization-bad
.PHONY: handoff-figures handoff-figures-bad abstract-report abstract-report-bad picture-units picture-units-bad
.PHONY: clock-gating-report clock-gating-synth clock-gating-report-bad pin-table sensor-supply sensor-supply-bad

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place.png
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.gds $(BUILD)/6_final.png
views: $(foreach corner,ss ff,$(BUILD)/views/$(DESIGN)_$(corner).lib) $(BUILD)/views/$(DESIGN).lef

# A stage runs again when the content of one of its inputs changes. Its sum
# file is rewritten only then, so that the file's date moves only then.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage's wall time and peak memory go to logs/STAGE.time.
define layout_stage
	@mkdir -p $(BUILD)/logs
	@rm -f $@
	$(LAYOUT_ENV) $(3) /usr/bin/time -o $(BUILD)/logs/$(2).time -f "$(2) %e s %M kB" \
	  $(PNR) flow/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 || (tail -30 $(BUILD)/logs/$(2).log; exit 1)
endef

$(BUILD)/floorplan.sum: $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl $(LAYOUT_COMMON)
$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.sum
	$(call layout_stage,floorplan,2_1_floorplan)

$(BUILD)/pdn.sum: $(BUILD)/2_1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON)
$(BUILD)/2_2_pdn.odb: $(BUILD)/pdn.sum
	$(call layout_stage,pdn,2_2_pdn)

$(BUILD)/place.sum: $(BUILD)/2_2_pdn.odb flow/place.tcl flow/scan.tcl flow/spares.tcl $(LAYOUT_COMMON)
$(BUILD)/3_place.odb: $(BUILD)/place.sum
	$(call layout_stage,place,3_place)

$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/3_place.def PICTURE=$@ \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/logs/3_place_picture.log 2>&1

$(BUILD)/cts.sum: $(BUILD)/3_place.odb flow/cts.tcl flow/report.tcl flow/spares.tcl $(LAYOUT_COMMON)
$(BUILD)/4_cts.odb: $(BUILD)/cts.sum
	$(call layout_stage,cts,4_cts)

$(BUILD)/route.sum: $(BUILD)/4_cts.odb flow/route.tcl flow/report.tcl flow/spares.tcl $(LAYOUT_COMMON)
$(BUILD)/5_route.odb: $(BUILD)/route.sum
	$(call layout_stage,route,5_route)

$(BUILD)/eco.sum: $(BUILD)/5_route.odb flow/eco.tcl flow/report.tcl flow/spares.tcl $(LAYOUT_COMMON)
$(BUILD)/5_eco.odb: $(BUILD)/eco.sum
	$(call layout_stage,eco,5_eco)

$(BUILD)/final.sum: $(BUILD)/5_eco.odb flow/final.tcl flow/report.tcl flow/spares.tcl $(LAYOUT_COMMON)
$(BUILD)/6_final.odb: $(BUILD)/final.sum
	$(call layout_stage,final,6_final)

$(BUILD)/3_place.def: $(BUILD)/3_place.odb ;
$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/views/$(DESIGN).lef: $(BUILD)/6_final.odb ;

# GDS: the DEF streamed with the kit's cell layouts
$(BUILD)/gds.sum: $(BUILD)/6_final.def scripts/merge_gds.py
$(BUILD)/6_final.gds: $(BUILD)/gds.sum
	@rm -f $@
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/6_final.def --platform $(PLATFORM_DIR) \
	  --out $@ > $(BUILD)/logs/6_final_gds.log 2>&1 || (tail -30 $(BUILD)/logs/6_final_gds.log; exit 1)

$(BUILD)/6_final.png: $(BUILD)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/6_final.def PICTURE=$@ \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/logs/6_final_picture.log 2>&1

# Timing views and parasitics, one session a corner
# The views are written from an SDC without set_driving_cell, whose cell
# would otherwise be counted into every arc of the clock port.
$(BUILD)/views/$(DESIGN)_view.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(BUILD)/views/$(DESIGN)_%.lib: $(BUILD)/6_final.odb flow/views.tcl $(BUILD)/views/$(DESIGN)_view.sdc
	$(call layout_stage,views,6_views_$*,SDC_FILE=$(BUILD)/views/$(DESIGN)_view.sdc VIEW_CORNER=$*)

$(BUILD)/views/$(DESIGN)_%.spef $(BUILD)/views/$(DESIGN)_%.arrival: $(BUILD)/views/$(DESIGN)_%.lib ;

# Hand-off
# The views and the layout as the chip takes them, with a manifest of where
# each came from
HANDOFF = $(BUILD)/handoff
CLOCK_PORTS = $(shell sed -n 's/^create_clock .*\[get_ports \([a-z_]*\)\]$$/\1/p' $(SDC_FUNC))
# Signals stay on M1 to M7, so the abstract closes all of them.
OBSTRUCTED_LAYERS = M1 M2 M3 M4 M5 M6 M7
# The sensor takes its supply from the straps that cross the keep-out.
STRAP_PIN_LAYERS = M5 M6
HANDOFF_FILES = $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc) \
  $(HANDOFF)/vt_breakdown.txt

handoff: $(HANDOFF_FILES)
	python3 scripts/handoff_manifest.py --design $(DESIGN) --build $(BUILD) --handoff $(HANDOFF) > $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/MANIFEST

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/views/$(DESIGN)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/views/$(DESIGN)_%.lib
	@mkdir -p $(@D)
	cp $(BUILD)/views/$(DESIGN)_$*.spef $@

$(HANDOFF)/$(DESIGN).lef: $(BUILD)/views/$(DESIGN).lef $(BUILD)/6_final.def scripts/abstract_lef.py
	@mkdir -p $(@D)
	python3 scripts/abstract_lef.py $< --def $(BUILD)/6_final.def --layers $(OBSTRUCTED_LAYERS) \
	  --strap-pins $(STRAP_PIN_LAYERS) $(addprefix --clock ,$(CLOCK_PORTS)) --out $@

# Both modes' constraints as this layout resolves them. The port budgets'
# reference registers are chosen at the slow corner.
$(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc &: $(BUILD)/6_final.odb flow/handoff.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	$(call layout_stage,handoff,6_handoff,VIEW_CORNER=ss HANDOFF_DIR=$(HANDOFF))

$(HANDOFF)/vt_breakdown.txt: $(BUILD)/6_final.def scripts/vt_breakdown.py
	@mkdir -p $(@D)
	python3 scripts/vt_breakdown.py $< > $@.new
	mv $@.new $@

# The pins that moved since release 1.0, for the chip team, from that
# release's abstract (PINS_BEFORE) and the hand-off's
PIN_TABLE ?= doc/pin_moves.rst

pin-table: $(HANDOFF)/$(DESIGN).lef scripts/pin_table.py
	$(if $(PINS_BEFORE),,$(error PINS_BEFORE must name the LEF abstract of release 1.0))
	python3 scripts/pin_table.py $(PINS_BEFORE) $(HANDOFF)/$(DESIGN).lef --since "release 1.0" --out $(PIN_TABLE)

# The views timed as a cell of a wrapper, one session a corner, against the
# port budgets of the functional SDC, beside the sign-off's own timing
VIEW_TIMING = $(BUILD)/view_timing
SIGNOFF_TIMING ?= $(BUILD)/signoff-slack/timing/func

$(VIEW_TIMING)/$(DESIGN)_wrapper.v: $(HANDOFF)/$(DESIGN).v scripts/view_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/view_wrapper.py $< --module $(DESIGN) --out $@

# The view is timed without the SDC's derates, which would act on its
# clock-to-output arcs alone, and its budgets count from the arrival that
# view_timing.tcl gives to the clocks.
$(VIEW_TIMING)/$(DESIGN)_func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v -e '^source /opt/signoff/' -e '^set_timing_derate' $< > $@

$(VIEW_TIMING)/ports_%.tsv: $(VIEW_TIMING)/$(DESIGN)_wrapper.v $(VIEW_TIMING)/$(DESIGN)_func.sdc \
    $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN).lef $(BUILD)/views/$(DESIGN)_%.arrival flow/view_timing.tcl
	$(call layout_stage,view_timing,view_timing_$*,VIEW_CORNER=$* HANDOFF_DIR=$(HANDOFF) VIEW_TIMING_DIR=$(VIEW_TIMING) \
	  VIEW_ARRIVAL=$(BUILD)/views/$(DESIGN)_$*.arrival)

view-timing: $(VIEW_TIMING)/ports_ss.tsv $(VIEW_TIMING)/ports_ff.tsv

# The sign-off's slack check alone, unless SIGNOFF_TIMING names the timing
# folder of a whole run
$(BUILD)/signoff-slack/timing/func/SS/sta.tsv:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-slack

views-report: view-timing $(SIGNOFF_TIMING)/SS/sta.tsv
	@python3 scripts/views_report.py --views $(VIEW_TIMING) --signoff $(SIGNOFF_TIMING) --sdc $(SDC_FUNC) \
	  --netlist $(HANDOFF)/$(DESIGN).v --module $(DESIGN) --manifest $(HANDOFF)/MANIFEST

# The project's own checks of the layout
clock-report: $(BUILD)/6_final.odb
	$(LAYOUT_ENV) STAGE_DB=$(BUILD)/6_final.odb $(PNR) scripts/clock_report.tcl > $(BUILD)/logs/clock_report.log 2>&1; \
	  status=$$?; grep -A8 '^clock ' $(BUILD)/logs/clock_report.log || tail -20 $(BUILD)/logs/clock_report.log; \
	  exit $$status

vt-report: $(BUILD)/6_final.def
	python3 scripts/vt_breakdown.py $(BUILD)/6_final.def

utilization: $(BUILD)/6_final.def
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/utilization.py $(BUILD)/6_final.def --max-pct $(UTILIZATION_LIMIT)

# Clock gating by unit, and the ungated load-enabled banks against the
# specification's list
CLOCK_GATING_NETLIST ?= $(BUILD)/6_final.v

clock-gating-report: $(CLOCK_GATING_NETLIST)
	python3 scripts/clock_gating.py $(CLOCK_GATING_NETLIST) --spec doc/specification.rst

clock-gating-synth:
	$(MAKE) --no-print-directory clock-gating-report CLOCK_GATING_NETLIST=$(BUILD)/1_synth.v

# One gate of the synthesized netlist taken out and its enable put back on
# hold muxes, which the report must find on the bank behind it
CLOCK_GATING_BAD_GATE ?= u_search.g_chain[0].u_start_gate.u_icg
CLOCK_GATING_BAD_BANK ?= u_search.g_chain[0].seeds

clock-gating-report-bad: $(BUILD)/1_synth.v
	@mkdir -p $(BUILD)/tests
	python3 tests/clock_gating/ungate.py $< $(BUILD)/tests/clock_gating_bad.v --gate "$(CLOCK_GATING_BAD_GATE)"
	@python3 scripts/clock_gating.py $(BUILD)/tests/clock_gating_bad.v --spec doc/specification.rst \
	  > $(BUILD)/tests/clock_gating_bad.log; \
	  status=$$?; grep "^FAIL" $(BUILD)/tests/clock_gating_bad.log; \
	  if [ $$status -eq 1 ] && grep -qF "FAIL  ungated bank $(CLOCK_GATING_BAD_BANK):" $(BUILD)/tests/clock_gating_bad.log; then \
	    echo "PASS  the clock gating report rejects the netlist without $(CLOCK_GATING_BAD_GATE)"; \
	  else \
	    echo "FAIL  the clock gating report passed the netlist without $(CLOCK_GATING_BAD_GATE)"; exit 1; \
	  fi

flow-checks:
	@status=0; for check in clock-report vt-report utilization clock-gating-report; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Bad inputs of the checks above and of the flow's spare check
flow-checks-bad:
	@status=0; for check in clock-report-bad vt-report-bad utilization-bad spare-check-bad; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# A spare flop of the tree stage moved behind a clock gate must fail the tree
# report.
clock-report-bad: $(BUILD)/4_cts.odb
	@mkdir -p $(BUILD)/tests/clock_report_bad
	$(LAYOUT_ENV) STAGE_DB=$< BAD_DB=$(BUILD)/tests/clock_report_bad/gated_spare.odb $(PNR) \
	  tests/spares/gated_spare.tcl > $(BUILD)/tests/clock_report_bad/move.log 2>&1 \
	  || (tail -20 $(BUILD)/tests/clock_report_bad/move.log; exit 1)
	@$(LAYOUT_ENV) STAGE_DB=$(BUILD)/tests/clock_report_bad/gated_spare.odb $(PNR) scripts/clock_report.tcl \
	  > $(BUILD)/tests/clock_report_bad/run.log 2>&1; \
	  status=$$?; grep -E "spare|clock report" $(BUILD)/tests/clock_report_bad/run.log; \
	  if [ $$status -eq 1 ] && grep -q "^clk_core: 1 spare flops behind a clock gate" $(BUILD)/tests/clock_report_bad/run.log; then \
	    echo "PASS  the tree report rejects a spare flop behind a clock gate"; \
	  else \
	    echo "FAIL  the tree report took a spare flop behind a clock gate"; exit 1; \
	  fi

# One spare cell of the final DEF swapped to LVT must fail the Vt report.
vt-report-bad: $(BUILD)/6_final.def
	@mkdir -p $(BUILD)/tests/vt_bad
	sed -E '0,/^( *- spare_\S+ INVx1_ASAP7_75t)_R /s//\1_L /' $< > $(BUILD)/tests/vt_bad/lvt_spare.def
	@python3 scripts/vt_breakdown.py $(BUILD)/tests/vt_bad/lvt_spare.def > $(BUILD)/tests/vt_bad/run.log; \
	  status=$$?; tail -2 $(BUILD)/tests/vt_bad/run.log; \
	  if [ $$status -eq 1 ] && grep -q "^spare cells not RVT: INVx1_ASAP7_75t_L" $(BUILD)/tests/vt_bad/run.log; then \
	    echo "PASS  the Vt report rejects an LVT spare cell"; \
	  else \
	    echo "FAIL  the Vt report took an LVT spare cell"; exit 1; \
	  fi

# The limit holds the spares too: set between the utilization with and
# without them, it must fail.
utilization-bad: $(BUILD)/6_final.def
	@mkdir -p $(BUILD)/tests/utilization_bad
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/utilization.py $< --max-pct 100 > $(BUILD)/tests/utilization_bad/good.log; \
	  limit=$$(sed -n 's/^utilization \([0-9.]*\)% .*, \([0-9.]*\)% without the spare cells$$/\1 \2/p' \
	    $(BUILD)/tests/utilization_bad/good.log | awk '{ printf "%.2f", ($$1 + $$2) / 2 }'); \
	  PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/utilization.py $< --max-pct "$$limit" \
	    > $(BUILD)/tests/utilization_bad/run.log; \
	  status=$$?; tail -2 $(BUILD)/tests/utilization_bad/run.log; \
	  if [ -n "$$limit" ] && [ $$status -eq 1 ] && grep -q "^utilization: FAIL" $(BUILD)/tests/utilization_bad/run.log; then \
	    echo "PASS  the utilization limit of $$limit% counts the spare cells"; \
	  else \
	    echo "FAIL  the utilization limit of $$limit% passed without the spare cells"; exit 1; \
	  fi

# The flow's spare check on the placed database, as placed and with one spare
# removed, resized, freed of dont_touch or moved onto an SRAM's halo
spare-check-bad: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/tests/spare_check_bad
	@$(LAYOUT_ENV) BUILD_DIR=$(BUILD)/tests/spare_check_bad STAGE_DB=$< $(PNR) tests/spares/spare_check_bad.tcl \
	  > $(BUILD)/tests/spare_check_bad/run.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(BUILD)/tests/spare_check_bad/run.log; \
	  if [ $$status -eq 0 ] && [ $$(grep -c "^PASS  " $(BUILD)/tests/spare_check_bad/run.log) -eq 5 ]; then \
	    echo "PASS  the spare check passes the placed spares and rejects each change"; \
	  else \
	    echo "FAIL  the spare check did not reject each change"; exit 1; \
	  fi

# Synthesis to GDS and the hand-off views, then the checks above
signoff-flow: final views
	$(MAKE) --no-print-directory flow-checks

# Figures for the integration notes: clock insertion and leakage, one corner
# a session
handoff-figures: $(foreach corner,ss tt ff,$(BUILD)/reports/handoff_$(corner).txt)
	@cat $^

$(BUILD)/reports/handoff_%.txt: $(BUILD)/6_final.odb scripts/handoff_figures.tcl
	@mkdir -p $(BUILD)/logs
	$(LAYOUT_ENV) VIEW_CORNER=$* STAGE_DB=$(BUILD)/6_final.odb $(PNR) scripts/handoff_figures.tcl \
	  > $(BUILD)/logs/handoff_$*.log 2>&1 || (tail -20 $(BUILD)/logs/handoff_$*.log; exit 1)

# The placed database has no clock tree, so its unbuffered clock nets give
# arrivals far over the tree limit and the figures must fail.
handoff-figures-bad: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/handoff_bad
	@$(LAYOUT_ENV) BUILD_DIR=$(BUILD)/handoff_bad VIEW_CORNER=ss STAGE_DB=$(BUILD)/3_place.odb \
	  $(PNR) scripts/handoff_figures.tcl > $(BUILD)/handoff_bad/run.log 2>&1; \
	  status=$$?; grep -E "over the tree limit|FAIL" $(BUILD)/handoff_bad/run.log; \
	  if [ $$status -ne 0 ] && grep -q "over the tree limit" $(BUILD)/handoff_bad/run.log; then \
	    echo "PASS  the handoff figures reject a database without a clock tree"; \
	  else \
	    echo "FAIL  the handoff figures took a database without a clock tree"; exit 1; \
	  fi

# Pins, supply stripes and keep-out of the abstract, with the layout's own
# shapes in the keep-out
abstract-report: $(HANDOFF)/$(DESIGN).lef $(BUILD)/6_final.def
	$(PYTHON_EXE) scripts/abstract_report.py $(HANDOFF)/$(DESIGN).lef --keepout-def $(BUILD)/6_final.def \
	  --platform $(PLATFORM_DIR)

# One cell of the placed DEF moved into the keep-out must fail the report.
KEEPOUT_BAD_CELL ?= u_regs.cfg_rresp\\\[0\\\]
abstract-report-bad: $(HANDOFF)/$(DESIGN).lef $(BUILD)/3_place.def
	@mkdir -p $(BUILD)/keepout_bad
	sed -E '/^ *- $(KEEPOUT_BAD_CELL)\S* /s/\( [0-9]+ [0-9]+ \)/( 105000 58320 )/' $(BUILD)/3_place.def \
	  > $(BUILD)/keepout_bad/moved.def
	@$(PYTHON_EXE) scripts/abstract_report.py $(HANDOFF)/$(DESIGN).lef --keepout-def $(BUILD)/keepout_bad/moved.def \
	  --platform $(PLATFORM_DIR) > $(BUILD)/keepout_bad/run.log 2>&1; \
	  status=$$?; tail -1 $(BUILD)/keepout_bad/run.log; \
	  if [ $$status -eq 1 ] && grep -q "draws on M1" $(BUILD)/keepout_bad/run.log; then \
	    echo "PASS  the abstract report rejects a cell inside the keep-out"; \
	  else \
	    echo "FAIL  the abstract report took a cell inside the keep-out"; exit 1; \
	  fi

# Supply of the sensor: the drop at the keep-out's straps from a sign-off
# run's ir folder, their resistance from probe currents on this layout, and
# the current that the IR drop limit leaves for the sensor
SENSOR_IR ?= build/signoff/$(DESIGN)/ir
SENSOR_DIR = $(BUILD)/sensor
SUPPLY_VOLTS ?= 0.7
SENSOR_PROBE_AMPS ?= 0.001
SENSOR_ARGS = --report $(SENSOR_IR)/../report.json --def $(SENSOR_IR)/../layout/final.def --probe $(SENSOR_DIR) \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --limits signoff/$(DESIGN).limits.toml --volts $(SUPPLY_VOLTS)
SENSOR_PROBE = $(SENSOR_DIR)/resistance.tsv $(foreach net,VDD VSS,$(SENSOR_DIR)/$(net).taps.tsv $(SENSOR_DIR)/$(net).transfer.tsv)

sensor-supply: $(SENSOR_PROBE)
	python3 scripts/sensor_supply.py --ir $(SENSOR_IR) $(SENSOR_ARGS)

$(SENSOR_PROBE) &: $(BUILD)/6_final.odb scripts/sensor_probe.tcl $(LAYOUT_COMMON)
	@mkdir -p $(BUILD)/logs
	@rm -rf $(SENSOR_DIR)
	$(LAYOUT_ENV) STAGE_DB=$(BUILD)/6_final.odb SENSOR_DIR=$(SENSOR_DIR) SUPPLY_VOLTS=$(SUPPLY_VOLTS) \
	  PROBE_AMPS=$(SENSOR_PROBE_AMPS) $(PNR) scripts/sensor_probe.tcl > $(BUILD)/logs/sensor_probe.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/sensor_probe.log; exit 1)

# The run's VDD voltage file cut off in the middle of a line must fail the
# figures.
SENSOR_BAD = $(BUILD)/sensor_bad
sensor-supply-bad: $(SENSOR_PROBE)
	@rm -rf $(SENSOR_BAD) && mkdir -p $(SENSOR_BAD)/ir
	head -c 4000000 $(SENSOR_IR)/VDD.voltage.csv > $(SENSOR_BAD)/ir/VDD.voltage.csv
	for file in VDD.current.csv VSS.voltage.csv VSS.current.csv; do ln -s $(abspath $(SENSOR_IR))/$$file $(SENSOR_BAD)/ir/; done
	@python3 scripts/sensor_supply.py --ir $(SENSOR_BAD)/ir $(SENSOR_ARGS) > $(SENSOR_BAD)/run.log 2>&1; \
	  status=$$?; grep "^FAIL" $(SENSOR_BAD)/run.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  .*VDD.voltage.csv" $(SENSOR_BAD)/run.log; then \
	    echo "PASS  the sensor supply figures reject a cut-off voltage file"; \
	  else \
	    echo "FAIL  the sensor supply figures took a cut-off voltage file"; exit 1; \
	  fi

# Placement with each top-level unit in its own colour
UNITS_DEF ?= $(BUILD)/3_place.def
picture-units: $(BUILD)/3_place_units.png

$(BUILD)/3_place_units.png: $(BUILD)/3_place.odb $(UNITS_DEF) scripts/unit_picture.py
	$(PYTHON_EXE) scripts/unit_picture.py $(UNITS_DEF) --platform $(PLATFORM_DIR) --out $@

# Without its nets, most cells of the DEF belong to no unit and the picture
# must fail.
picture-units-bad: $(BUILD)/3_place.def
	@mkdir -p $(BUILD)/units_bad
	sed '/^NETS/,/^END NETS/{/^NETS\|^END NETS/!d}' $(BUILD)/3_place.def > $(BUILD)/units_bad/no_nets.def
	@$(PYTHON_EXE) scripts/unit_picture.py $(BUILD)/units_bad/no_nets.def --platform $(PLATFORM_DIR) \
	  --out $(BUILD)/units_bad/no_nets.png > $(BUILD)/units_bad/run.log 2>&1; \
	  status=$$?; tail -1 $(BUILD)/units_bad/run.log; \
	  if [ $$status -eq 1 ] && grep -q "are in no unit" $(BUILD)/units_bad/run.log; then \
	    echo "PASS  the unit picture rejects a DEF without nets"; \
	  else \
	    echo "FAIL  the unit picture took a DEF without nets"; exit 1; \
	  fi

check-floorplan: $(BUILD)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --build $(BUILD) --settings flow/$(DESIGN).cfg.tcl

check-floorplan-bad: $(BUILD)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) sh tests/floorplan/moved_macro.sh $(BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) sh tests/floorplan/shuffled_pins.sh $(BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) sh tests/floorplan/corridor_bad.sh placed $(BUILD)

# The same on the routed layout, whose wires must keep off the corridor
check-floorplan-routed: $(BUILD)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --build $(BUILD) --settings flow/$(DESIGN).cfg.tcl \
	  --routed $(BUILD)/6_final.def

check-floorplan-routed-bad: $(BUILD)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) sh tests/floorplan/corridor_bad.sh routed $(BUILD)
