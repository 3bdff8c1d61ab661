# Own checks of the spare-cell base and of revision C

# The checks read the base as make spare left it in build/1ghz_spare, and revision C as make revc left it in
# build/1ghz_revc. Like the grade's, they name no layout file as a prerequisite, and each script fails with a FAIL
# line on a file that is missing.

SPARE_CHECKS := $(BUILD)/checks

.PHONY: check-reset-x-spare check-scan-spare check-flat-spare check-targets-spare check-floorplan-spare \
  check-cap-pins-spare check-spares checks-spare check-flat-spare-bad check-bad-inputs-spare check-missing-inputs-spare \
  check-reset-x-revc check-scan-revc check-flat-revc check-targets-revc check-cap-pins-revc checks-revc \
  check-flat-revc-bad check-bad-inputs-revc check-missing-inputs-revc

# levels of the base and of revision C in the hand-off
SPARE_HANDOFF_LEVELS := $(SPARE_LEVELS)
REVC_HANDOFF_LEVELS := cep_engine cep_top

# pictures of the base and of revision C
PICTURES += cep_engine_1ghz_spare:1ghz_spare/cep_engine cep_top_1ghz_spare:1ghz_spare/cep_top \
  cep_engine_1ghz_revc:1ghz_revc/cep_engine

# four-state reset of revision B's RTL and of each synthesized level of the base
check-reset-x-spare: $(REVB)/rtl/cep_engine.sv
	$(CHECK_ENV) scripts/check_reset_x.sh --grade 1ghz_spare

# scan shift through every chain of each routed level, the spare flops among them
check-scan-spare:
	$(CHECK_ENV) python3 scripts/check_scan_shift.py --grade 1ghz_spare --stage 9_final --threads $(SIM_THREADS)

# the routed hierarchy of the base, flat
check-flat-spare:
	@mkdir -p $(BUILD)/flat_1ghz_spare
	FLAT_GRADE=1ghz_spare $(call FLAT_TIMING,$(BUILD)/flat_1ghz_spare/check_flat.log)

# threshold share of each layout, and the IR split of the base's sign-off reports
check-targets-spare:
	@mkdir -p $(SPARE_CHECKS)
	$(CHECK_ENV) python3 scripts/check_targets.py --grade 1ghz_spare 2>&1 | tee $(SPARE_CHECKS)/targets_1ghz_spare.log

# floorplan and scan targets of each placed level, every level judged before the verdict
check-floorplan-spare:
	@mkdir -p $(SPARE_CHECKS)/floorplan_1ghz_spare
	@failed=""; for level in $(SPARE_LEVELS); do \
	  echo "check-floorplan-spare: $$level"; \
	  BUILD=$(BUILD) python3 scripts/check_floorplan.py --grade 1ghz_spare $$level $(SPARE)/$$level/5_place.def 2>&1 \
	    | tee $(SPARE_CHECKS)/floorplan_1ghz_spare/$$level.log || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-floorplan-spare: FAIL$$failed"; exit 1; fi; \
	echo "check-floorplan-spare: every level meets its floorplan and scan targets"

# the cap's bits must reach each engine's pins in the base's routed top
check-cap-pins-spare:
	@mkdir -p $(SPARE_CHECKS)
	python3 scripts/check_cap_pins.py $(SPARE)/cep_top/9_final.def 2>&1 | tee $(SPARE_CHECKS)/cap_pins_1ghz_spare.log

# spare cells of each routed level
check-spares:
	@mkdir -p $(SPARE_CHECKS)
	$(CHECK_ENV) python3 scripts/check_spares.py 2>&1 | tee $(SPARE_CHECKS)/spares_1ghz_spare.log

checks-spare: check-reset-x-spare check-scan-spare check-flat-spare check-targets-spare check-floorplan-spare \
  check-cap-pins-spare check-spares

# four-state reset of revision C's RTL and of its synthesized engine
check-reset-x-revc: $(REVC)/rtl/cep_engine.sv
	$(CHECK_ENV) scripts/check_reset_x.sh --grade 1ghz_revc

# scan shift through every chain of the ECO's engine and of the top with it, on the base's chains
check-scan-revc:
	$(CHECK_ENV) python3 scripts/check_scan_shift.py --grade 1ghz_revc --stage 9_final --threads $(SIM_THREADS)

# the base's routed hierarchy with revision C's engine inside, flat
check-flat-revc:
	@mkdir -p $(BUILD)/flat_1ghz_revc
	FLAT_GRADE=1ghz_revc $(call FLAT_TIMING,$(BUILD)/flat_1ghz_revc/check_flat.log)

# threshold share of the ECO's engine, and the IR split of revision C's sign-off reports
check-targets-revc:
	@mkdir -p $(SPARE_CHECKS)
	$(CHECK_ENV) python3 scripts/check_targets.py --grade 1ghz_revc 2>&1 | tee $(SPARE_CHECKS)/targets_1ghz_revc.log

# the cap's bits in revision C's top, read with the ECO's engine view
REVC_LEFS = $(KIT_LEFS) $(BUILD)/1ghz_revc/cep_engine/cep_engine.lef $(BUILD)/1ghz_spare/cep_predicate/cep_predicate.lef
check-cap-pins-revc:
	@mkdir -p $(SPARE_CHECKS)
	python3 scripts/check_cap_pins.py $(REVC_TOP)/9_final.def --lef $(REVC_LEFS) 2>&1 \
	  | tee $(SPARE_CHECKS)/cap_pins_1ghz_revc.log

checks-revc: check-reset-x-revc check-scan-revc check-flat-revc check-targets-revc check-cap-pins-revc

# the flat checks on a copy of the top's constraints with the core period cut, where they must fail on setup
define flat_bad_rules
check-flat-$(1)-bad:
	@mkdir -p $(BUILD)/flat_1ghz_$(1)/bad
	@echo "check-flat-$(1): run on its bad input, which must fail"
	@if FLAT_GRADE=1ghz_$(1) CHECK_ARGS=--bad-input $$(call FLAT_TIMING,$(BUILD)/flat_1ghz_$(1)/bad/check_flat.log) 2>&1 \
	  | tee $(BUILD)/flat_1ghz_$(1)/bad/run.log; then \
	  echo "check-flat-$(1): FAIL the check passed its bad input"; exit 1; fi
	@grep -q 'flat-timing: FAIL negative slack in flat_func_' $(BUILD)/flat_1ghz_$(1)/bad/run.log || \
	  { echo "check-flat-$(1): FAIL the check failed without a negative func slack"; exit 1; }
	@echo "check-flat-$(1): the bad input failed as it must"
endef
$(foreach variant,spare revc,$(eval $(call flat_bad_rules,$(variant))))

# each check of the base once on a bad input, where it must fail for the reason that the input was made with
check-bad-inputs-spare: $(REVB)/rtl/cep_engine.sv check-flat-spare-bad check-missing-inputs-spare
	$(call expect_failure,scripts/check_reset_x.sh --grade 1ghz_spare,reset_x_1ghz_spare,RESET-X FAIL)
	$(call expect_failure,python3 scripts/check_scan_shift.py --grade 1ghz_spare --stage 9_final,scan_1ghz_spare,SCAN-SHIFT FAIL)
	$(call expect_failure,python3 scripts/check_targets.py --grade 1ghz_spare,targets_1ghz_spare,add to 3.080%)
	$(call expect_failure,python3 scripts/check_floorplan.py --grade 1ghz_spare cep_engine $(SPARE)/cep_engine/5_place.def,floorplan_1ghz_spare,^FAIL  block .* is oriented S)
	$(call expect_failure,python3 scripts/check_cap_pins.py $(SPARE)/cep_top/9_final.def,cap_pins_1ghz_spare,cap-pins: FAIL)
	$(call expect_failure,python3 scripts/check_spares.py,spares_1ghz_spare,spares: FAIL)
	@echo "checks: every check of the spare-cell base failed on its bad input"

# each check of revision C once on a bad input
check-bad-inputs-revc: $(REVC)/rtl/cep_engine.sv check-flat-revc-bad check-missing-inputs-revc
	$(call expect_failure,scripts/check_reset_x.sh --grade 1ghz_revc,reset_x_1ghz_revc,RESET-X FAIL)
	$(call expect_failure,python3 scripts/check_scan_shift.py --grade 1ghz_revc --stage 9_final,scan_1ghz_revc,SCAN-SHIFT FAIL)
	$(call expect_failure,python3 scripts/check_targets.py --grade 1ghz_revc,targets_1ghz_revc,add to 3.080%)
	$(call expect_failure,python3 scripts/check_cap_pins.py $(REVC_TOP)/9_final.def --lef $(REVC_LEFS),cap_pins_1ghz_revc,cap-pins: FAIL)
	@echo "checks: every check of revision C failed on its bad input"

# each check on an empty build folder, where it must fail and say so
# BUILD names the empty folder in these recipes, after CHECK_ENV, which holds the real one.
SPARE_MISSING_LOG := $(BUILD)/checks/bad/missing_1ghz_spare
REVC_MISSING_LOG := $(BUILD)/checks/bad/missing_1ghz_revc
check-missing-inputs-spare: BUILD := $(SPARE_MISSING_LOG)/build
check-missing-inputs-spare: MISSING_LOG := $(SPARE_MISSING_LOG)
check-missing-inputs-spare:
	rm -rf $(BUILD)
	mkdir -p $(BUILD)
	$(call expect_missing,reset_x,$(CHECK_ENV) BUILD=$(BUILD) scripts/check_reset_x.sh --grade 1ghz_spare,reset-x: FAIL)
	$(call expect_missing,scan,$(CHECK_ENV) BUILD=$(BUILD) python3 scripts/check_scan_shift.py --grade 1ghz_spare --stage 9_final,scan-shift: FAIL)
	$(call expect_missing,flat,FLAT_GRADE=1ghz_spare $(call FLAT_TIMING,$(MISSING_LOG)/flat_session.log),flat-timing: FAIL)
	$(call expect_missing,targets,$(CHECK_ENV) BUILD=$(BUILD) python3 scripts/check_targets.py --grade 1ghz_spare,^FAIL)
	$(call expect_missing,floorplan,BUILD=$(BUILD) python3 scripts/check_floorplan.py --grade 1ghz_spare cep_top $(BUILD)/1ghz_spare/cep_top/5_place.def,^FAIL)
	$(call expect_missing,cap_pins,python3 scripts/check_cap_pins.py $(BUILD)/1ghz_spare/cep_top/9_final.def,cap-pins: FAIL)
	$(call expect_missing,spares,$(CHECK_ENV) BUILD=$(BUILD) python3 scripts/check_spares.py,spares: FAIL)
	@echo "checks: every check of the spare-cell base failed without its inputs"

check-missing-inputs-revc: BUILD := $(REVC_MISSING_LOG)/build
check-missing-inputs-revc: MISSING_LOG := $(REVC_MISSING_LOG)
check-missing-inputs-revc:
	rm -rf $(BUILD)
	mkdir -p $(BUILD)
	$(call expect_missing,reset_x,$(CHECK_ENV) BUILD=$(BUILD) scripts/check_reset_x.sh --grade 1ghz_revc,reset-x: FAIL)
	$(call expect_missing,scan,$(CHECK_ENV) BUILD=$(BUILD) python3 scripts/check_scan_shift.py --grade 1ghz_revc --stage 9_final,scan-shift: FAIL)
	$(call expect_missing,flat,FLAT_GRADE=1ghz_revc $(call FLAT_TIMING,$(MISSING_LOG)/flat_session.log),flat-timing: FAIL)
	$(call expect_missing,targets,$(CHECK_ENV) BUILD=$(BUILD) python3 scripts/check_targets.py --grade 1ghz_revc,^FAIL)
	$(call expect_missing,cap_pins,python3 scripts/check_cap_pins.py $(BUILD)/1ghz_revc/cep_top/9_final.def --lef $(REVC_LEFS),cap-pins: FAIL)
	@echo "checks: every check of revision C failed without its inputs"

# the base's and revision C's checks in make checks, make check-flat and make check-bad-inputs
checks: checks-spare checks-revc
check-flat: check-flat-spare check-flat-revc
check-bad-inputs: check-bad-inputs-spare check-bad-inputs-revc
