# Flat timing of the whole hierarchy

FLAT_OUT := $(BUILD)/flat
FLAT_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/9_final.v $(BUILD)/$(level)/9_final.spef sdc/$(level).sdc)

.PHONY: check-flat check-flat-bad

# every level's routed netlist and parasitics, linked at the top, in each mode at the slow and the fast corner
check-flat: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_OUT)
	$(call FLAT_TIMING,$(FLAT_OUT)/check_flat.log)

# the same check on a copy of the top's constraints with the core period cut, where it must fail on setup
check-flat-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_OUT)/bad
	@echo "check-flat: run on its bad input, which must fail"
	@if CHECK_ARGS=--bad-input $(call FLAT_TIMING,$(FLAT_OUT)/bad/check_flat.log) 2>&1 | tee $(FLAT_OUT)/bad/run.log; then \
	  echo "check-flat: FAIL the check passed its bad input"; exit 1; fi
	@grep -q 'flat-timing: FAIL negative slack in flat_func_' $(FLAT_OUT)/bad/run.log || \
	  { echo "check-flat: FAIL the check failed without a negative func slack"; exit 1; }
	@echo "check-flat: the bad input failed as it must"
