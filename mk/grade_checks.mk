# Own checks of the 1 GHz grade

# The checks read the grade as make grade left it in build/1ghz. They name no layout file as a prerequisite, so that
# a check never starts a layout run, and each script fails with a FAIL line on a file that is missing.

GRADE_CHECKS := $(BUILD)/checks

.PHONY: check-reset-x-1ghz check-scan-1ghz check-flat-1ghz check-targets-1ghz check-floorplan-1ghz \
  check-cap-pins-1ghz checks-1ghz check-bad-inputs-1ghz check-flat-1ghz-bad check-missing-inputs-1ghz

# four-state reset of revision B's RTL and of each synthesized level of the grade
check-reset-x-1ghz: $(REVB)/rtl/cep_engine.sv
	$(CHECK_ENV) scripts/check_reset_x.sh --grade 1ghz

# scan shift through every chain of each routed level
check-scan-1ghz:
	$(CHECK_ENV) python3 scripts/check_scan_shift.py --grade 1ghz --stage 9_final --threads $(SIM_THREADS)

# the routed hierarchy, flat, with the grade's constraints
check-flat-1ghz:
	@mkdir -p $(BUILD)/flat_1ghz
	FLAT_GRADE=1ghz $(call FLAT_TIMING,$(BUILD)/flat_1ghz/check_flat.log)

# threshold share of each layout, and the IR split of the grade's sign-off reports
check-targets-1ghz:
	@mkdir -p $(GRADE_CHECKS)
	$(CHECK_ENV) python3 scripts/check_targets.py --grade 1ghz 2>&1 | tee $(GRADE_CHECKS)/targets_1ghz.log

# floorplan and scan targets of each placed level, every level judged before the verdict
check-floorplan-1ghz:
	@mkdir -p $(GRADE_CHECKS)/floorplan_1ghz
	@failed=""; for level in $(GRADE_LEVELS); do \
	  echo "check-floorplan-1ghz: $$level"; \
	  BUILD=$(BUILD) python3 scripts/check_floorplan.py --grade 1ghz $$level $(GRADE)/$$level/5_place.def 2>&1 \
	    | tee $(GRADE_CHECKS)/floorplan_1ghz/$$level.log || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-floorplan-1ghz: FAIL$$failed"; exit 1; fi; \
	echo "check-floorplan-1ghz: every level meets its floorplan and scan targets"

# the cap's bits must reach each engine's pins in the grade's routed top
check-cap-pins-1ghz:
	@mkdir -p $(GRADE_CHECKS)
	python3 scripts/check_cap_pins.py $(GRADE)/cep_top/9_final.def 2>&1 | tee $(GRADE_CHECKS)/cap_pins_1ghz.log

# every check of the grade
checks-1ghz: check-reset-x-1ghz check-scan-1ghz check-flat-1ghz check-targets-1ghz check-floorplan-1ghz check-cap-pins-1ghz

# the flat check on a copy of the grade's top constraints with the core period cut, where it must fail on setup
check-flat-1ghz-bad:
	@mkdir -p $(BUILD)/flat_1ghz/bad
	@echo "check-flat-1ghz: run on its bad input, which must fail"
	@if FLAT_GRADE=1ghz CHECK_ARGS=--bad-input $(call FLAT_TIMING,$(BUILD)/flat_1ghz/bad/check_flat.log) 2>&1 \
	  | tee $(BUILD)/flat_1ghz/bad/run.log; then \
	  echo "check-flat-1ghz: FAIL the check passed its bad input"; exit 1; fi
	@grep -q 'flat-timing: FAIL negative slack in flat_func_' $(BUILD)/flat_1ghz/bad/run.log || \
	  { echo "check-flat-1ghz: FAIL the check failed without a negative func slack"; exit 1; }
	@echo "check-flat-1ghz: the bad input failed as it must"

# each grade check once on a bad input, where it must fail for the reason that the input was made with
check-bad-inputs-1ghz: $(REVB)/rtl/cep_engine.sv check-flat-1ghz-bad check-missing-inputs-1ghz
	$(call expect_failure,scripts/check_reset_x.sh --grade 1ghz,reset_x_1ghz,RESET-X FAIL)
	$(call expect_failure,python3 scripts/check_scan_shift.py --grade 1ghz --stage 9_final,scan_1ghz,SCAN-SHIFT FAIL)
	$(call expect_failure,python3 scripts/check_targets.py --grade 1ghz,targets_1ghz,add to 3.080%)
	$(call expect_failure,python3 scripts/check_cap_pins.py $(GRADE)/cep_top/9_final.def,cap_pins_1ghz,cap-pins: FAIL)
	@echo "checks: every grade check failed on its bad input"

# each grade check on an empty build folder, where it must fail and say so
# BUILD names the empty folder in this recipe, after CHECK_ENV, which holds the released folder, so the scripts
# find neither layouts, netlists, RTL nor reports.
MISSING_LOG := $(BUILD)/checks/bad/missing_1ghz
MISSING_BUILD := $(MISSING_LOG)/build
define expect_missing
	@echo "checks: $(1) without its inputs, which must fail"
	@if $(2) > $(MISSING_LOG)/$(1).log 2>&1; then \
	  cat $(MISSING_LOG)/$(1).log; echo "checks: FAIL $(1) passed without its inputs"; exit 1; fi
	@grep '$(3)' $(MISSING_LOG)/$(1).log || { echo "checks: FAIL $(1) failed without '$(3)'"; exit 1; }
endef
check-missing-inputs-1ghz: BUILD := $(MISSING_BUILD)
check-missing-inputs-1ghz: GRADE := $(MISSING_BUILD)/1ghz
check-missing-inputs-1ghz:
	rm -rf $(MISSING_BUILD)
	mkdir -p $(MISSING_BUILD)
	$(call expect_missing,reset_x,$(CHECK_ENV) BUILD=$(BUILD) scripts/check_reset_x.sh --grade 1ghz,reset-x: FAIL)
	$(call expect_missing,scan,$(CHECK_ENV) BUILD=$(BUILD) python3 scripts/check_scan_shift.py --grade 1ghz --stage 9_final,scan-shift: FAIL)
	$(call expect_missing,flat,FLAT_GRADE=1ghz $(call FLAT_TIMING,$(MISSING_LOG)/flat_session.log),flat-timing: FAIL)
	$(call expect_missing,targets,$(CHECK_ENV) BUILD=$(BUILD) python3 scripts/check_targets.py --grade 1ghz,^FAIL)
	$(call expect_missing,floorplan,BUILD=$(BUILD) python3 scripts/check_floorplan.py --grade 1ghz cep_top $(GRADE)/cep_top/5_place.def,^FAIL)
	$(call expect_missing,cap_pins,python3 scripts/check_cap_pins.py $(GRADE)/cep_top/9_final.def,cap-pins: FAIL)
	@echo "checks: every grade check failed without its inputs"

# the grade's checks in make checks, make check-flat and make check-bad-inputs
checks: checks-1ghz
check-flat: check-flat-1ghz
check-bad-inputs: check-bad-inputs-1ghz
