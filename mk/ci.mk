# Continuous integration and early sign-off

SIGNOFF_JOBS ?= 8
CI_OUT := $(BUILD)/signoff

.PHONY: ci ci-model ci-function ci-revb ci-grade ci-spare ci-revc ci-functions ci-early ci-summary

# model self-test
ci-model:
	@echo "ci: model self-test"
	python3 -m unittest -v model/test_model.py

# bench, design rules, coverage and mutants of every level on the RTL
ci-function:
	@for level in $(LEVELS); do \
	  echo "ci: function checks of $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_$$level || exit 1; \
	done

# constraints and taps before routing: the engine's placed DEF, the other levels' synthesized netlists
ci-early: $(BUILD)/cep_engine/5_place.odb $(BUILD)/cep_predicate/1_synth.v $(BUILD)/cep_top/1_synth.v
	@echo "ci: early sign-off of cep_engine on its placed layout"
	signoff run signoff/cep_engine.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/cep_engine/5_place.def
	@echo "ci: early sign-off of cep_predicate on its synthesized netlist"
	signoff run signoff/cep_predicate.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/cep_predicate/1_synth.v
	@echo "ci: early sign-off of cep_top on its synthesized netlist"
	signoff run signoff/cep_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/cep_top/1_synth.v

# revision B on the patched copy: bench, design rules, coverage and mutants of both of its levels
REVB_CONFIGS := cep_engine_revb cep_top_revb
REVB_SIGNOFF_JOBS ?= 6
ci-revb: revb-sources
	@for config in $(REVB_CONFIGS); do \
	  echo "ci: function checks of $$config"; \
	  signoff run signoff/$$config.toml -j $(REVB_SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/ci_$$config 2>&1 | sed -u "s/^/$$config: /" || exit 1; \
	done

# the 1 GHz grade on the patched copy: lock, design rules and bench of each of its levels
GRADE_SIGNOFF_JOBS ?= 2
ci-grade: revb-sources
	@for config in $(GRADE_CONFIGS); do \
	  echo "ci: lock, design and bench of $$config"; \
	  signoff run signoff/$$config.toml -j $(GRADE_SIGNOFF_JOBS) --only lock,design,bench \
	    --out $(CI_OUT)/ci_$$config 2>&1 | sed -u "s/^/$$config: /" || exit 1; \
	done

# the spare-cell base and revision C on the patched copies: lock, design rules and bench of each of their levels
SPARE_SIGNOFF_JOBS ?= 2
ci-spare: revb-sources
	@for config in $(SPARE_CONFIGS); do \
	  echo "ci: lock, design and bench of $$config"; \
	  signoff run signoff/$$config.toml -j $(SPARE_SIGNOFF_JOBS) --only lock,design,bench \
	    --out $(CI_OUT)/ci_$$config 2>&1 | sed -u "s/^/$$config: /" || exit 1; \
	done

REVC_CONFIGS := cep_engine_1ghz-revc cep_top_1ghz-revc
ci-revc: revc-sources
	@for config in $(REVC_CONFIGS); do \
	  echo "ci: lock, design and bench of $$config"; \
	  signoff run signoff/$$config.toml -j $(SPARE_SIGNOFF_JOBS) --only lock,design,bench \
	    --out $(CI_OUT)/ci_$$config 2>&1 | sed -u "s/^/$$config: /" || exit 1; \
	done

# Revision B's, the 1 GHz grade's, the spare-cell base's and revision C's checks run beside revision A's, on the
# cores that those leave free, so that they add little time. Their lines carry the configuration's name, because the
# sets of checks print at once.
ci-functions:
	$(MAKE) -j 5 ci-function ci-revb ci-grade ci-spare ci-revc

CI_STEPS := ci-model ci-functions ci-flow ci-floorplan ci-early
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
