# Pattern matcher build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all

LEVELS := cep_engine cep_predicate cep_top
PARTITIONS := cep_engine cep_predicate
BUILD := build
include tools/tools.mk

# sources of each level, from the design descriptions where they exist
design_files = $(if $(wildcard designs/$(1).json),$(wildcard $(shell jq -r '.files[]' designs/$(1).json)),$(2))
RTL_cep_engine := $(call design_files,cep_engine,$(wildcard rtl/cep_engine*.sv) rtl/cep_sram.sv rtl/cep_clock_gate.sv)
RTL_cep_predicate := $(call design_files,cep_predicate,$(wildcard rtl/cep_predicate*.sv) rtl/cep_clock_gate.sv)
RTL_cep_top := $(call design_files,cep_top,$(wildcard rtl/*.sv))

# partitions stand as black boxes with their placed views in the top
BLOCKS_cep_top := $(PARTITIONS)
VIEWS_cep_top := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_slow.lib)

# stage scripts
FLOW_COMMON := flow/common.tcl flow/report.tcl
STAGE_SCRIPTS_2_floorplan := flow/floorplan.tcl flow/scan_swap.tcl
STAGE_SCRIPTS_3_pdn := flow/pdn.tcl $(wildcard flow/grid_*.tcl)
STAGE_SCRIPTS_4_gplace := flow/global_place.tcl flow/scan_stitch.tcl
STAGE_SCRIPTS_5_place := flow/place.tcl
STAGE_SCRIPT_2_floorplan := flow/floorplan.tcl
STAGE_SCRIPT_3_pdn := flow/pdn.tcl
STAGE_SCRIPT_4_gplace := flow/global_place.tcl
STAGE_SCRIPT_5_place := flow/place.tcl
LAYOUT_STAGES := 2_floorplan 3_pdn 4_gplace 5_place
PREVIOUS_2_floorplan := 1_synth.v
PREVIOUS_3_pdn := 2_floorplan.odb
PREVIOUS_4_gplace := 3_pdn.odb
PREVIOUS_5_place := 4_gplace.odb

# rewrite a stamp only when the sums of its inputs change, so that a new checkout with new dates rebuilds nothing
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

.PHONY: FORCE all synth floorplan place views ci-flow ci-floorplan clean $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-pdn $(level)-gplace $(level)-place)

# synthesis of one level
define synth_rules
$(BUILD)/$(1)/1_synth.sha: FORCE $(if $(BLOCKS_$(1)),| $(VIEWS_$(1)))
	$$(call stamp,$$(RTL_$(1)) sdc/$(1).sdc tools/synth.tcl $(VIEWS_$(1)))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sha
	@echo "synthesis of $(1)"
	BLACK_BOXES="$(BLOCKS_$(1))" BLOCK_LIBS="$(filter %.lib,$(VIEWS_$(1)))" THREADS=$(THREADS) \
	  $$(call SYNTH,$(1),$(BUILD)/$(1),sdc/$(1).sdc,$$(RTL_$(1))) 2>&1 | tee $(BUILD)/$(1)/1_synth.log
$(1)-synth: $(BUILD)/$(1)/1_synth.v
endef

# one layout stage of one level, restarting from the saved stage before it
define stage_rules
$(BUILD)/$(1)/$(2).sha: FORCE | $(BUILD)/$(1)/$(PREVIOUS_$(2))
	$$(call stamp,$(BUILD)/$(1)/$(PREVIOUS_$(2)) $(STAGE_SCRIPTS_$(2)) $(FLOW_COMMON) flow/$(1).tcl sdc/$(1).sdc $(VIEWS_$(1)))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	@echo "$(2) of $(1)"
	BLOCKS="$(BLOCKS_$(1))" BLOCK_DIR=$(BUILD) $$(call PNR,$(BUILD)/$(1),$(1),$(STAGE_SCRIPT_$(2)),$(BUILD)/$(1)/$(2).log)
$(1)-$(word 2,$(subst _, ,$(2))): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# timing and abstract views of a placed partition, one corner a session
CORNERS := slow typical fast
define view_rules
$(BUILD)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) &: $(BUILD)/$(1)/5_place.odb flow/views.tcl sdc/$(1).sdc
	$$(foreach corner,$(CORNERS),CORNER=$$(corner) $$(call PNR,$(BUILD)/$(1),$(1),flow/views.tcl,$(BUILD)/$(1)/views_$$(corner).log) &&) true
$(1)-views: $(BUILD)/$(1)/$(1).lef
endef
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

synth: $(foreach level,$(LEVELS),$(level)-synth)
views: $(foreach level,$(PARTITIONS),$(level)-views)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)
all: place

# floorplan and scan targets of a placed level
check-%: $(BUILD)/%/5_place.odb
	python3 scripts/check_floorplan.py $* $(BUILD)/$*/5_place.def

# continuous integration: the engine through global placement and its checks, then equivalence with the RTL
ci-flow: $(BUILD)/cep_engine/4_gplace.odb
	$(call PNR,$(BUILD)/cep_engine,cep_engine,flow/ci_checks.tcl,$(BUILD)/cep_engine/ci_checks.log)
	@if grep -E 'STA-(0363|0364|0365|0366|0367|0368|0473)|not found' $(BUILD)/cep_engine/ci_checks.log; then \
	  echo "ci: FAIL a constraint matches nothing"; exit 1; fi
	$(call EQUIV,cep_engine,$(BUILD)/cep_engine/equiv,$(BUILD)/cep_engine/4_gplace.v,$(RTL_cep_engine))

# continuous integration: the placed engine against the floorplan and scan targets
ci-floorplan: $(BUILD)/cep_engine/5_place.odb
	python3 scripts/check_floorplan.py cep_engine $(BUILD)/cep_engine/5_place.def

clean:
	rm -rf $(BUILD)/cep_engine $(BUILD)/cep_predicate $(BUILD)/cep_top

include mk/ci.mk
