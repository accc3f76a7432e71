# Release 1.2: the metal-only change of the event requests' clear, made on
# release 1.1's routed layout. 1.1's sources and scripts stay as they are,
# and the change's RTL and bench edits are patches applied to a copy.

ECO ?= frame_report
ECO_DIR = eco/$(ECO)
ECO_BUILD ?= build/$(DESIGN)_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_RTL = $(shell cat rtl/files.f)
ECO_SOURCES = $(ECO_RTL) design.json $(shell find tb -type f | sort)
ECO_BASE ?= build/$(DESIGN)

.PHONY: eco-src eco-synth

# The change's stages rerun on a changed input, as 1.1's do.
$(ECO_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# 1.1's rules run on the change's build with its final files given to -o,
# and synthesis there reads the patched copy. A call without the final files
# would lay out the patched netlist from its floorplan, so 1.1's first layout
# stage stops in the change's build.
ifeq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
override RTL_FILES := $(addprefix $(ECO_SRC)/,$(ECO_RTL))

$(ECO_BUILD)/floorplan.sum:
	@echo "eco: 1.1's layout stages do not run in the change's build $(ECO_BUILD)"; exit 1
endif

# Patched copy of the RTL and bench
eco-src: $(ECO_SRC)/patched

$(ECO_BUILD)/src.sum: $(ECO_SOURCES) $(ECO_PATCHES)
$(ECO_SRC)/patched: $(ECO_BUILD)/src.sum
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# Synthesis of the patched RTL, with 1.1's script and constraints
eco-synth: $(ECO_SRC)/patched
	$(MAKE) BUILD=$(ECO_BUILD) synth

# Start layout
# 1.1's routed layout as make rebuilds it must be the one whose base layers the
# chip took. The GDS carries time stamps, so the routed DEF is compared with
# the digest taken from a rebuild of 1.1's commit.
ECO_START_DIGEST = $(ECO_DIR)/start_def.sha256
ECO_START_DEF ?= $(ECO_BASE)/6_final.def

.PHONY: eco-start eco-start-bad

eco-start: $(ECO_BUILD)/start.def

$(ECO_BUILD)/start.sum: $(ECO_START_DEF) $(ECO_START_DIGEST)
$(ECO_BUILD)/start.def: $(ECO_BUILD)/start.sum
	@rm -f $@
	@digest=$$(sha256sum < $(ECO_START_DEF) | cut -d' ' -f1); expected=$$(cut -d' ' -f1 $(ECO_START_DIGEST)); \
	  if [ "$$digest" != "$$expected" ]; then \
	    echo "eco: $(ECO_START_DEF) is not release 1.1's routed layout (sha256 $$digest, expected $$expected)"; exit 1; \
	  fi; \
	  echo "eco: $(ECO_START_DEF) is release 1.1's routed layout (sha256 $$digest)"
	cp $(ECO_START_DEF) $@

# A copy of the DEF with one wire moved by 54 nm must stop the ECO.
eco-start-bad: $(ECO_START_DEF)
	@mkdir -p $(ECO_BUILD)/start_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  position = text.index("+ ROUTED", text.index("\nNETS ")); match = re.compile(r"\( (\d+) (\d+) \)").search(text, position); \
	  sys.stdout.write(text[:match.start(1)] + str(int(match.group(1)) + 54) + text[match.end(1):])' \
	  $(ECO_START_DEF) > $(ECO_BUILD)/start_bad/moved_wire.def
	@if $(MAKE) --no-print-directory ECO_START_DEF=$(ECO_BUILD)/start_bad/moved_wire.def \
	      ECO_BUILD=$(ECO_BUILD)/start_bad eco-start > $(ECO_BUILD)/start_bad/run.log 2>&1; then \
	    cat $(ECO_BUILD)/start_bad/run.log; echo "FAIL  the ECO took a changed start layout"; exit 1; \
	  elif grep -q "is not release 1.1's routed layout" $(ECO_BUILD)/start_bad/run.log; then \
	    grep "^eco:" $(ECO_BUILD)/start_bad/run.log; echo "PASS  the ECO stops on a changed start layout"; \
	  else \
	    cat $(ECO_BUILD)/start_bad/run.log; echo "FAIL  the start check did not run"; exit 1; \
	  fi

# Spare cells and pins rewired on 1.1's routed layout
# scripts/eco_cone.py finds the registers whose next state changed and maps
# their new fan-in onto nets and spares of the layout. flow/eco_patch.tcl
# applies that to 1.1's database and takes the wiring off the nets it touches.
ECO_REGISTERS ?= u_regs.core_event_req[*] u_regs.core_event_more[*]
# No net wired on these may change its pins, since its wiring would be routed
# again below them.
ECO_FROZEN_LAYERS ?= M5 M6 M7 M8 M9 V4 V5 V6 V7 V8
ECO_PATCH = $(ECO_BUILD)/eco_patch
ECO_CONE = $(PYTHON_EXE) scripts/eco_cone.py --after $(ECO_BUILD)/1_synth.v --top $(DESIGN) --hold scan_en=0 --ignore-port 'scan_out[*]' \
  --liberty $(EQUIV_LIBS)

.PHONY: eco-patch eco-patch-check eco-patch-check-bad eco-spare-check-bad eco-equiv eco-equiv-bad

eco-patch: $(ECO_BUILD)/6_1_patch.odb

# The synthesis of the patched RTL, when make runs on 1.1's build
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
$(ECO_BUILD)/1_synth.v: FORCE
	@$(MAKE) --no-print-directory eco-synth
endif

$(ECO_BUILD)/cone.sum: $(ECO_BUILD)/start.def $(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def $(ECO_BUILD)/1_synth.v scripts/eco_cone.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_PATCH).txt: $(ECO_BUILD)/cone.sum
	@mkdir -p $(ECO_BUILD)/logs
	@rm -f $@
	$(ECO_CONE) --before $(ECO_BASE)/6_final.v --def $(ECO_BASE)/6_final.def $(foreach register,$(ECO_REGISTERS),--expect '$(register)') \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --frozen-layers $(ECO_FROZEN_LAYERS) \
	  --net-prefix eco_$(ECO) --out $(ECO_PATCH).json > $(ECO_BUILD)/logs/eco_cone.log 2>&1 \
	  || (tail -30 $(ECO_BUILD)/logs/eco_cone.log; exit 1)

$(ECO_PATCH).json $(ECO_PATCH).rpt: $(ECO_PATCH).txt ;

$(ECO_BUILD)/patch.sum: $(ECO_BUILD)/start.def $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.def $(ECO_PATCH).txt flow/eco_patch.tcl \
    flow/eco_spares.tcl flow/spares.tcl $(LAYOUT_COMMON) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Written to the ECO's folder whatever BUILD names
ECO_LAYOUT_ENV = $(LAYOUT_ENV) BUILD_DIR=$(ECO_BUILD) ECO_START_DEF=$(ECO_BASE)/6_final.def

$(ECO_BUILD)/6_1_patch.odb: $(ECO_BUILD)/patch.sum
	@mkdir -p $(ECO_BUILD)/logs
	@rm -f $@
	$(ECO_LAYOUT_ENV) STAGE_DB=$(ECO_BASE)/6_final.odb ECO_PATCH=$(ECO_PATCH).txt \
	  /usr/bin/time -o $(ECO_BUILD)/logs/6_1_patch.time -f "6_1_patch %e s %M kB" \
	  $(PNR) flow/eco_patch.tcl > $(ECO_BUILD)/logs/6_1_patch.log 2>&1 || (tail -30 $(ECO_BUILD)/logs/6_1_patch.log; exit 1)

$(ECO_BUILD)/6_1_patch.def $(ECO_BUILD)/6_1_patch.v $(ECO_BUILD)/6_1_patch_nets.txt: $(ECO_BUILD)/6_1_patch.odb ;

# The patched netlist simulated against the new one, register by register,
# and 1.1's netlist, which must fail on the changed registers
eco-patch-check: $(ECO_BUILD)/6_1_patch.v $(ECO_BUILD)/1_synth.v
	$(ECO_CONE) --before $(ECO_BUILD)/6_1_patch.v --check

eco-patch-check-bad: $(ECO_BUILD)/1_synth.v
	@mkdir -p $(ECO_BUILD)/tests
	@$(ECO_CONE) --before $(ECO_BASE)/6_final.v --check > $(ECO_BUILD)/tests/patch_check_bad.log 2>&1; \
	  status=$$?; grep -E "changed|FAIL" $(ECO_BUILD)/tests/patch_check_bad.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  6 registers or outputs differ" $(ECO_BUILD)/tests/patch_check_bad.log; then \
	    echo "PASS  the patch check rejects 1.1's netlist"; \
	  else \
	    echo "FAIL  the patch check took 1.1's netlist"; exit 1; \
	  fi

# The ECO's spare check on the patched database, as written and with a spare
# freed of dont_touch, used outside the patch, listed but unused, moved or
# resized
eco-spare-check-bad: $(ECO_BUILD)/6_1_patch.odb
	@mkdir -p $(ECO_BUILD)/tests
	@$(ECO_LAYOUT_ENV) STAGE_DB=$< ECO_PATCH=$(ECO_PATCH).txt $(PNR) tests/spares/eco_spare_check_bad.tcl \
	  > $(ECO_BUILD)/tests/spare_check_bad.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(ECO_BUILD)/tests/spare_check_bad.log; \
	  if [ $$status -eq 0 ] && [ $$(grep -c "^PASS  " $(ECO_BUILD)/tests/spare_check_bad.log) -eq 6 ]; then \
	    echo "PASS  the ECO's spare check passes the patch and rejects each change"; \
	  else \
	    echo "FAIL  the ECO's spare check did not reject each change"; exit 1; \
	  fi

# Equivalence of the patched netlist with the patched RTL, through the
# patched RTL's synthesis
ECO_PATCH_MADE = $(addprefix -o $(ECO_BUILD)/,6_1_patch.odb 6_1_patch.v)

eco-equiv: $(ECO_BUILD)/6_1_patch.v $(ECO_BUILD)/1_synth.v
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) $(ECO_PATCH_MADE) equiv-synth equiv-patch

# 1.1's netlist in place of the patched one must fail it.
eco-equiv-bad: $(ECO_BUILD)/1_synth.v
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) $(ECO_PATCH_MADE) EQUIV_BAD_NETLIST=$(ECO_BASE)/6_final.v equiv-patch-bad

# Routing of the patch nets
# The patch nets are routed in a session of their own from the patched DEF,
# with every other net held, and their wiring is spliced back into that DEF.
ECO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
ECO_SPLICE_INPUTS = --start $(ECO_BUILD)/start.def --patched $(ECO_BUILD)/6_1_patch.def \
  --routed $(ECO_BUILD)/6_2_patch_scratch.def --nets $(ECO_BUILD)/6_1_patch_nets.txt \
  --drc $(ECO_BUILD)/reports/6_2_patch_route_drc.rpt --lef $(ECO_LEFS)

.PHONY: eco-route eco-final eco-splice-bad

# A layout stage of the change, with its log and time in the change's build
define eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	@rm -f $@
	$(LAYOUT_ENV) BUILD_DIR=$(ECO_BUILD) ECO_LEFS="$(ECO_LEFS)" $(2) /usr/bin/time -o $(ECO_BUILD)/logs/$(1).time \
	  -f "$(1) %e s %M kB" $(PNR) flow/$(1).tcl > $(ECO_BUILD)/logs/$(1).log 2>&1 || (tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1)
endef

eco-route: $(ECO_BUILD)/6_2_patch_route.def

$(ECO_BUILD)/eco_route.sum: $(ECO_BUILD)/start.def $(ECO_BUILD)/6_1_patch.def $(ECO_BUILD)/6_1_patch_nets.txt \
  flow/eco_route.tcl flow/report.tcl scripts/eco_splice.py
$(ECO_BUILD)/6_2_patch_route.def: $(ECO_BUILD)/eco_route.sum
	$(call eco_stage,eco_route)
	@python3 scripts/eco_splice.py $(ECO_SPLICE_INPUTS) --out $@ > $(ECO_BUILD)/logs/eco_splice.log 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/logs/eco_splice.log; exit $$status

# Each check of the splice, seen failing on a changed input
eco-splice-bad: $(ECO_BUILD)/6_2_patch_route.def
	python3 tests/eco/splice_bad.py $(ECO_SPLICE_INPUTS) --work $(ECO_BUILD)/splice_bad

# Final stage
# Database, DEF, netlist and abstract come from the routed DEF. The GDS,
# views and hand-off then follow 1.1's rules on the change's build, with
# 6_final.odb taken as made, so that make doesn't rebuild it through 1.1's
# stages. The views and hand-off are removed with each new final database,
# since make won't remake them on account of a file given to -o.
# The change's spare check (ECO_SPARE_SCRIPT) gives eco_spare_check, called
# with the stage, the start DEF and the spares that the patch lists.
ECO_SPARE_SCRIPT ?= flow/eco_spares.tcl
ECO_FINAL_ENV = ECO_SPARE_SCRIPT=$(ECO_SPARE_SCRIPT) ECO_START_DEF=$(ECO_BUILD)/start.def \
  ECO_PATCH=$(ECO_BUILD)/eco_patch.txt

eco-final: $(ECO_BUILD)/6_final.odb
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb final views

ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
handoff: eco-handoff

$(ECO_BUILD)/eco_final.sum: $(ECO_BUILD)/6_2_patch_route.def $(ECO_BUILD)/start.def $(ECO_BUILD)/eco_patch.txt \
  flow/eco_final.tcl flow/report.tcl flow/spares.tcl $(ECO_SPARE_SCRIPT) $(LAYOUT_COMMON)
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/eco_final.sum
	rm -rf $(ECO_BUILD)/views $(ECO_BUILD)/handoff
	$(call eco_stage,eco_final,$(ECO_FINAL_ENV))
endif

# Hand-off
# The change keeps 1.1's abstract. The abstract written from the change's
# layout must hold the same pins, shapes and obstructions, and 1.1's file is
# then handed off as it is, since the database read from DEF lists the supply
# pins in another order.
ECO_HANDOFF = $(ECO_BUILD)/handoff

.PHONY: eco-handoff eco-abstract eco-abstract-bad

eco-handoff: eco-final $(HANDOFF)/$(DESIGN).lef
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb handoff
	$(MAKE) --no-print-directory eco-abstract
	cp $(HANDOFF)/$(DESIGN).lef $(ECO_HANDOFF)/$(DESIGN).lef
	python3 scripts/handoff_manifest.py --design $(DESIGN) --build $(ECO_BUILD) --handoff $(ECO_HANDOFF) \
	  --title "release 1.2: the change $(ECO) on release 1.1's routed layout" \
	  --lef-from "release 1.1's hand-off, equal in pins, shapes and obstructions to this layout's (scripts/lef_same.py)" \
	  > $(ECO_HANDOFF)/MANIFEST
	@cat $(ECO_HANDOFF)/MANIFEST

eco-abstract: $(ECO_BUILD)/views/$(DESIGN)_completed.lef
	python3 scripts/lef_same.py $(HANDOFF)/$(DESIGN).lef $(ECO_BUILD)/views/$(DESIGN)_completed.lef

$(ECO_BUILD)/views/$(DESIGN)_completed.lef: $(ECO_BUILD)/6_final.odb scripts/abstract_lef.py
	python3 scripts/abstract_lef.py $(ECO_BUILD)/views/$(DESIGN).lef --def $(ECO_BUILD)/6_final.def \
	  --layers $(OBSTRUCTED_LAYERS) --strap-pins $(STRAP_PIN_LAYERS) $(addprefix --clock ,$(CLOCK_PORTS)) --out $@

# One pin shape moved by 54 nm in a copy of the change's abstract must fail.
eco-abstract-bad: $(ECO_BUILD)/views/$(DESIGN)_completed.lef
	@mkdir -p $(ECO_BUILD)/tests/abstract_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); match = re.search(r"RECT  0 (\d+\.\d+)", text); \
	  sys.stdout.write(text[:match.start(1)] + f"{float(match.group(1)) + 0.054:.3f}" + text[match.end(1):])' \
	  $< > $(ECO_BUILD)/tests/abstract_bad/$(DESIGN).lef
	@python3 scripts/lef_same.py $(HANDOFF)/$(DESIGN).lef $(ECO_BUILD)/tests/abstract_bad/$(DESIGN).lef \
	  > $(ECO_BUILD)/tests/abstract_bad/run.log; \
	  status=$$?; cat $(ECO_BUILD)/tests/abstract_bad/run.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  abstract differs: PIN " $(ECO_BUILD)/tests/abstract_bad/run.log; then \
	    echo "PASS  the abstract comparison rejects a moved pin shape"; \
	  else \
	    echo "FAIL  the abstract comparison took a moved pin shape"; exit 1; \
	  fi

# Paths through the changed logic, at SS setup and FF hold, on the change's
# views' parasitics, one session a corner
.PHONY: eco-paths

eco-paths: $(foreach corner,ss ff,$(ECO_BUILD)/reports/eco_paths_$(corner).rpt)

$(ECO_BUILD)/reports/eco_paths_%.rpt: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/views/$(DESIGN)_%.lib flow/eco_paths.tcl
	@mkdir -p $(@D) $(ECO_BUILD)/logs
	$(LAYOUT_ENV) BUILD_DIR=$(ECO_BUILD) VIEW_CORNER=$* $(PNR) flow/eco_paths.tcl > $(ECO_BUILD)/logs/eco_paths_$*.log 2>&1 \
	  || (tail -30 $(ECO_BUILD)/logs/eco_paths_$*.log; exit 1)
	@grep -A8 "^Endpoint" $@

# Masks that the change needs: the GDS of 1.1 and of the change compared
# layer by layer. Only M1 to M4 and V1 to V3 may differ.
ECO_MASKS_ALLOWED = M1 M2 M3 M4 V1 V2 V3
eco_layer_diff = $(PYTHON_EXE) scripts/gds_layer_diff.py $(ECO_BASE)/6_final.gds $(ECO_BUILD)/6_final.gds --top $(DESIGN) \
  --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(THREADS)

.PHONY: eco-masks eco-masks-bad

eco-masks: $(ECO_BUILD)/reports/eco_masks.txt

$(ECO_BUILD)/reports/eco_masks.txt: $(ECO_BASE)/6_final.gds $(ECO_BUILD)/6_final.gds scripts/gds_layer_diff.py
	@mkdir -p $(@D)
	@$(eco_layer_diff) --allowed $(ECO_MASKS_ALLOWED) > $@.new; status=$$?; tail -2 $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# V1 compared, where M2 alone may differ, must fail.
eco-masks-bad: $(ECO_BUILD)/reports/eco_masks.txt
	@mkdir -p $(ECO_BUILD)/tests
	@$(eco_layer_diff) --layers V1 --allowed M2 > $(ECO_BUILD)/tests/masks_bad.log; status=$$?; tail -1 $(ECO_BUILD)/tests/masks_bad.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  layers outside M2 differ: V1 drawing" $(ECO_BUILD)/tests/masks_bad.log; then \
	    echo "PASS  the mask comparison rejects the change where M2 alone may differ"; \
	  else \
	    echo "FAIL  the mask comparison took the change where M2 alone may differ"; exit 1; \
	  fi

# Liberty tables and pin loads that moved between 1.1's views and the change's
.PHONY: liberty-arcs

liberty-arcs: eco-handoff
	@for corner in ss ff; do echo "$$corner:"; \
	  python3 scripts/liberty_arcs.py $(HANDOFF)/$(DESIGN)_$$corner.lib $(ECO_HANDOFF)/$(DESIGN)_$$corner.lib || exit 1; \
	done

# Picture of the patch: its nets' wiring on M2 to M4, the spares it uses and
# the changed registers, in the change's routed DEF
ECO_PICTURE = $(PYTHON_EXE) scripts/eco_picture.py $(ECO_BUILD)/6_final.def --patch $(ECO_PATCH).txt \
  $(foreach register,$(ECO_REGISTERS),--register '$(register)') --lef $(ECO_LEFS)

.PHONY: eco-picture eco-picture-bad

eco-picture: $(ECO_BUILD)/6_final_patch.png

ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
$(ECO_BUILD)/6_final.def: $(ECO_BUILD)/6_final.odb ;
endif

$(ECO_BUILD)/6_final_patch.png: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_1_patch_nets.txt $(ECO_PATCH).txt \
  scripts/eco_picture.py scripts/unit_picture.py
	@rm -f $@
	$(ECO_PICTURE) --nets $(ECO_BUILD)/6_1_patch_nets.txt --out $@

# A patch net that the DEF lacks must stop the picture.
eco-picture-bad: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_1_patch_nets.txt $(ECO_PATCH).txt
	@mkdir -p $(ECO_BUILD)/tests/picture_bad
	@rm -f $(ECO_BUILD)/tests/picture_bad/patch.png
	@{ cat $(ECO_BUILD)/6_1_patch_nets.txt; echo eco_$(ECO)_9; } > $(ECO_BUILD)/tests/picture_bad/6_1_patch_nets.txt
	@$(ECO_PICTURE) --nets $(ECO_BUILD)/tests/picture_bad/6_1_patch_nets.txt --out $(ECO_BUILD)/tests/picture_bad/patch.png \
	  > $(ECO_BUILD)/tests/picture_bad/run.log 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/tests/picture_bad/run.log; \
	  if [ $$status -eq 1 ] && grep -q "^eco picture: FAIL, .* not in .*: net eco_$(ECO)_9$$" $(ECO_BUILD)/tests/picture_bad/run.log \
	      && [ ! -e $(ECO_BUILD)/tests/picture_bad/patch.png ]; then \
	    echo "PASS  the patch picture stops on a net that the DEF lacks"; \
	  else \
	    echo "FAIL  the patch picture took a net that the DEF lacks"; exit 1; \
	  fi
