# Mutant proofs on release 1.4's gated copy

LP_SRC ?= build/$(DESIGN)_lp/src
LP_PROVE_WORK ?= $(BUILD)/tests/prove_lp
LP_PROVE_SOURCES = $(if $(filter $(LP_BUILD)/src,$(LP_SRC)),$(LP_SRC)/patched)

# Survivors of 1.4's draw that change no output
LP_PROVED_MUTANTS = gate_rec_next_open line_read_14 bidir_done_reset_14

# Survivors whose proof does not finish with the units cut as they are. Their
# target fails until a test or a proof answers them.
LP_OPEN_MUTANTS = lane_bits_length

# A clock gate shut after reset, which changes results and must be refused
LP_BAD_MUTANTS = bad_rec_next_shut

.PHONY: lp-prove-mutants lp-prove-mutants-open lp-prove-mutants-bad

lp-prove-mutants: $(LP_PROVE_SOURCES)
	@status=0; for mutant in $(LP_PROVED_MUTANTS); do \
	  python3 tests/mutants/prove.py $$mutant $(LP_PROVE_WORK) --src $(LP_SRC) || status=1; \
	done; exit $$status

lp-prove-mutants-open: $(LP_PROVE_SOURCES)
	@status=0; for mutant in $(LP_OPEN_MUTANTS); do \
	  python3 tests/mutants/prove.py $$mutant $(LP_PROVE_WORK) --src $(LP_SRC) || status=1; \
	done; exit $$status

lp-prove-mutants-bad: $(LP_PROVE_SOURCES)
	@status=0; for mutant in $(LP_BAD_MUTANTS); do \
	  if python3 tests/mutants/prove.py $$mutant $(LP_PROVE_WORK) --src $(LP_SRC); then \
	    echo "FAIL  the mutant proof passed $$mutant, which changes results"; status=1; \
	  else \
	    echo "PASS  the mutant proof refuses $$mutant, which changes results"; \
	  fi; \
	done; exit $$status
