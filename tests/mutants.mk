# Mutant proofs on release 1.4's gated copy

LP_SRC ?= build/$(DESIGN)_lp/src
LP_PROVE_WORK ?= $(BUILD)/tests/prove_lp
LP_PROVE_SOURCES = $(if $(filter $(LP_BUILD)/src,$(LP_SRC)),$(LP_SRC)/patched)

# Survivors of 1.4's draw that change no output
LP_PROVED_MUTANTS = gate_rec_next_open line_read_14 bidir_done_reset_14 lane_bits_length

# Survivors whose proof does not finish with the units cut as they are (none since
# mutant 13 is proved under its bound). Their target fails until a test or a proof
# answers them.
LP_OPEN_MUTANTS =

# A clock gate shut after reset and a length change within the bound on diff_y,
# which change results and must be refused
LP_BAD_MUTANTS = bad_rec_next_shut bad_lane_bits_one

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

# Mutant 13 alone: the bound on the lane feed's diff_y over the vector loop, then the
# mutant on the lane feed under that bound. The bad inputs are the bound with the
# half-pel row above the window issued, and a length change at |diff_y| = 1.
.PHONY: lp-prove-mutant-13 lp-prove-mutant-13-bad

lp-prove-mutant-13: $(LP_PROVE_SOURCES)
	python3 tests/mutants/prove.py lane_bits_length $(LP_PROVE_WORK) --src $(LP_SRC)

lp-prove-mutant-13-bad: $(LP_PROVE_SOURCES)
	@status=0; \
	if python3 tests/mutants/bound.py lane_bits_length $(LP_PROVE_WORK) --src $(LP_SRC) --change half_row_open; then \
	  echo "FAIL  the bound on diff_y holds with the half-pel row above the window issued"; status=1; \
	else \
	  echo "PASS  the bound on diff_y is refused with the half-pel row above the window issued"; \
	fi; \
	if python3 tests/mutants/prove.py bad_lane_bits_one $(LP_PROVE_WORK) --src $(LP_SRC); then \
	  echo "FAIL  the mutant proof passed bad_lane_bits_one, which changes results"; status=1; \
	else \
	  echo "PASS  the mutant proof refuses bad_lane_bits_one, which changes results"; \
	fi; \
	exit $$status
