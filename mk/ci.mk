# Continuous integration and early sign-off

SIGNOFF_JOBS ?= 8
CI_OUT := $(BUILD)/signoff

.PHONY: ci ci-model ci-function ci-early ci-summary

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

CI_STEPS := ci-model ci-function ci-flow ci-floorplan ci-early
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
