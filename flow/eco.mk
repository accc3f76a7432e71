# Release 1.2: the metal-only change of the event requests' clear, made on
# release 1.1's routed layout. 1.1's sources and scripts stay as they are,
# and the change's RTL and bench edits are patches applied to a copy.

ECO ?= frame_report
ECO_DIR = eco/$(ECO)
ECO_BUILD ?= build/$(DESIGN)_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCES = $(RTL_FILES) design.json $(shell find tb -type f | sort)

.PHONY: eco-src eco-synth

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
	$(MAKE) BUILD=$(ECO_BUILD) RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" synth
