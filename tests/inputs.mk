# Inputs of the stages of releases 1.1 and 1.2, held to their digests

INPUTS_BAD = $(BUILD)/tests/inputs_bad
INPUTS_BAD_FILES ?= flow/place.tcl flow/eco_route.tcl

.PHONY: check-inputs check-inputs-bad

check-inputs:
	python3 scripts/stage_inputs.py --check

# Copies of the tracked tree, each with one comment line added to a listed
# file, 1.1's placement and 1.2's ECO routing. Each must fail on that file alone.
check-inputs-bad:
	@status=0; for file in $(INPUTS_BAD_FILES); do \
	  copy=$(INPUTS_BAD)/$$(echo $$file | tr / _); \
	  rm -rf $$copy && mkdir -p $$copy; \
	  git ls-files -z | tar --null -T - -cf - | tar -xf - -C $$copy; \
	  (cd $$copy && git init -q && git add -A); \
	  echo "# spare line" >> $$copy/$$file; \
	  python3 $$copy/scripts/stage_inputs.py --check > $$copy/run.log 2>&1; \
	  result=$$?; grep "^FAIL" $$copy/run.log; \
	  if [ $$result -eq 1 ] && [ $$(grep -c "^FAIL" $$copy/run.log) -eq 1 ] \
	     && grep -q "^FAIL  $$file: changed" $$copy/run.log; then \
	    echo "PASS  the input check rejects a changed $$file"; \
	  else \
	    echo "FAIL  the input check took a changed $$file"; status=1; \
	  fi; \
	done; exit $$status
