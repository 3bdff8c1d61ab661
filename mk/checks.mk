# Own checks of the levels

# threads of one simulation
SIM_THREADS ?= 2
CHECK_ENV := SIM=$(SIM_RUN) BUILD=$(BUILD) SIM_THREADS=$(SIM_THREADS)

.PHONY: check-reset-x check-scan check-targets check-bad-inputs checks

# four-state reset of the RTL and of each synthesized level
check-reset-x: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)
	$(CHECK_ENV) scripts/check_reset_x.sh

# scan shift through every chain of each placed level, or of each routed one with SCAN_STAGE=9_final
SCAN_STAGE ?= 5_place
check-scan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(SCAN_STAGE).odb)
	$(CHECK_ENV) python3 scripts/check_scan_shift.py --stage $(SCAN_STAGE) --threads $(SIM_THREADS)

# threshold share of each layout, and the IR split of the sign-off reports
check-targets: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_place.odb)
	$(CHECK_ENV) python3 scripts/check_targets.py

# each check once on a bad input, where it must fail for the reason that the input was made with
BAD_INPUT_LOG := $(BUILD)/checks/bad
define expect_failure
	@mkdir -p $(BAD_INPUT_LOG)
	@echo "checks: $(1) on its bad input, which must fail"
	@if $(CHECK_ENV) $(1) --bad-input 2>&1 | tee $(BAD_INPUT_LOG)/$(2).log; then \
	  echo "checks: FAIL $(1) passed its bad input"; exit 1; fi
	@grep -q '$(3)' $(BAD_INPUT_LOG)/$(2).log || { echo "checks: FAIL $(1) failed without '$(3)'"; exit 1; }
endef
check-bad-inputs:
	$(call expect_failure,scripts/check_reset_x.sh,reset_x,RESET-X FAIL)
	$(call expect_failure,python3 scripts/check_scan_shift.py,scan,SCAN-SHIFT FAIL)
	$(call expect_failure,python3 scripts/check_targets.py,targets,add to 3.080%)
	@echo "checks: every check failed on its bad input"

checks: check-reset-x check-scan check-targets
