# Inputs of the stages of releases 1.1 and 1.2, held to their digests

INPUTS_BAD = $(BUILD)/tests/inputs_bad
INPUTS_BAD_FILE ?= flow/place.tcl

.PHONY: check-inputs check-inputs-bad

check-inputs:
	python3 scripts/stage_inputs.py --check

# A copy of the tracked tree with one comment line added to a listed file
# must fail on that file alone.
check-inputs-bad:
	@rm -rf $(INPUTS_BAD) && mkdir -p $(INPUTS_BAD)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(INPUTS_BAD)
	cd $(INPUTS_BAD) && git init -q && git add -A
	echo "# spare line" >> $(INPUTS_BAD)/$(INPUTS_BAD_FILE)
	@python3 $(INPUTS_BAD)/scripts/stage_inputs.py --check > $(INPUTS_BAD)/run.log 2>&1; \
	  status=$$?; grep "^FAIL" $(INPUTS_BAD)/run.log; \
	  if [ $$status -eq 1 ] && [ $$(grep -c "^FAIL" $(INPUTS_BAD)/run.log) -eq 1 ] \
	     && grep -q "^FAIL  $(INPUTS_BAD_FILE): changed" $(INPUTS_BAD)/run.log; then \
	    echo "PASS  the input check rejects a changed $(INPUTS_BAD_FILE)"; \
	  else \
	    echo "FAIL  the input check took a changed $(INPUTS_BAD_FILE)"; exit 1; \
	  fi
