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
VIEWS_cep_top := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_slow.lib $(BUILD)/$(block)/$(block)_fast.lib)

# stage scripts
FLOW_COMMON := flow/common.tcl flow/report.tcl tools/layout_hooks.tcl
STAGE_SCRIPTS_2_floorplan := flow/floorplan.tcl flow/scan_swap.tcl
STAGE_SCRIPTS_3_pdn := flow/pdn.tcl $(wildcard flow/grid_*.tcl)
STAGE_SCRIPTS_4_gplace := flow/global_place.tcl flow/scan_stitch.tcl
STAGE_SCRIPTS_5_place := flow/place.tcl
STAGE_SCRIPTS_6_cts := flow/cts.tcl
STAGE_SCRIPTS_7_groute := flow/global_route.tcl
STAGE_SCRIPTS_8_route := flow/detail_route.tcl
STAGE_SCRIPTS_8_eco := flow/eco.tcl
STAGE_SCRIPTS_9_final := flow/final.tcl
STAGE_SCRIPT_2_floorplan := flow/floorplan.tcl
STAGE_SCRIPT_3_pdn := flow/pdn.tcl
STAGE_SCRIPT_4_gplace := flow/global_place.tcl
STAGE_SCRIPT_5_place := flow/place.tcl
STAGE_SCRIPT_6_cts := flow/cts.tcl
STAGE_SCRIPT_7_groute := flow/global_route.tcl
STAGE_SCRIPT_8_route := flow/detail_route.tcl
STAGE_SCRIPT_8_eco := flow/eco.tcl
STAGE_SCRIPT_9_final := flow/final.tcl
LAYOUT_STAGES := 2_floorplan 3_pdn 4_gplace 5_place 6_cts 7_groute 8_route 8_eco 9_final
PREVIOUS_2_floorplan := 1_synth.v
PREVIOUS_3_pdn := 2_floorplan.odb
PREVIOUS_4_gplace := 3_pdn.odb
PREVIOUS_5_place := 4_gplace.odb
PREVIOUS_6_cts := 5_place.odb
PREVIOUS_7_groute := 6_cts.odb
PREVIOUS_8_route := 7_groute.odb
PREVIOUS_8_eco := 8_route.odb
PREVIOUS_9_final := 8_eco.odb

# stages from the clock tree on repair and report at the slow and the fast corner together
STAGE_CORNERS_6_cts := slow fast
STAGE_CORNERS_7_groute := slow fast
STAGE_CORNERS_8_route := slow fast
STAGE_CORNERS_8_eco := slow fast
STAGE_CORNERS_9_final := slow fast

# rewrite a stamp only when the sums of its inputs change, so that a new checkout with new dates rebuilds nothing
# Each make writes its own new sums, so that two makes side by side can stamp the same inputs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$.new; if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "inputs of $@ changed"; fi
endef

.PHONY: FORCE all synth floorplan place route gds views handoff signoff ci-flow ci-floorplan clean \
  $(foreach level,$(LEVELS),$(foreach step,synth floorplan pdn gplace place cts groute route eco final gds views signoff,$(level)-$(step)))

# synthesis of one level
define synth_rules
$(BUILD)/$(1)/1_synth.sha: FORCE $(if $(BLOCKS_$(1)),| $(VIEWS_$(1)))
	$$(call stamp,$$(RTL_$(1)) sdc/$(1).sdc tools/synth.tcl $(VIEWS_$(1)))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sha
	@echo "synthesis of $(1)"
	BLACK_BOXES="$(BLOCKS_$(1))" BLOCK_LIBS="$(filter %_slow.lib,$(VIEWS_$(1)))" THREADS=$(THREADS) \
	  $$(call SYNTH,$(1),$(BUILD)/$(1),sdc/$(1).sdc,$$(RTL_$(1))) 2>&1 | tee $(BUILD)/$(1)/1_synth.log
$(1)-synth: $(BUILD)/$(1)/1_synth.v
endef

# one layout stage of one level, restarting from the saved stage before it
define stage_rules
$(BUILD)/$(1)/$(2).sha: FORCE | $(BUILD)/$(1)/$(PREVIOUS_$(2))
	$$(call stamp,$(BUILD)/$(1)/$(PREVIOUS_$(2)) $(STAGE_SCRIPTS_$(2)) $(FLOW_COMMON) flow/$(1).tcl sdc/$(1).sdc $(VIEWS_$(1)))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	@echo "$(2) of $(1)"
	BLOCKS="$(BLOCKS_$(1))" BLOCK_DIR=$(BUILD) CORNERS="$(STAGE_CORNERS_$(2))" \
	  $$(call PNR,$(BUILD)/$(1),$(1),$(STAGE_SCRIPT_$(2)),$(BUILD)/$(1)/$(2).log)
$(1)-$(word 2,$(subst _, ,$(2))): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# GDS of a routed level, with the drawn cells of the kit and of the partitions inside it
KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
define gds_rules
$(BUILD)/$(1)/9_final.gds: $(BUILD)/$(1)/9_final.odb flow/gds_merge.py $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/9_final.gds)
	@echo "GDS of $(1)"
	$(PIN) klayout -zz -r flow/gds_merge.py -rd design=$(1) -rd def_file=$(BUILD)/$(1)/9_final.def -rd out_file=$$@ \
	  -rd lefs="$(KIT_LEFS) $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block).lef)" \
	  -rd gds="$(KIT_GDS) $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/9_final.gds)" 2>&1 | tee $(BUILD)/$(1)/gds.log
$(1)-gds: $(BUILD)/$(1)/9_final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# timing and abstract views of a routed level, one corner a session
CORNERS := slow typical fast
define view_rules
$(BUILD)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) &: $(BUILD)/$(1)/9_final.odb flow/views.tcl sdc/$(1).sdc
	$$(foreach corner,$(CORNERS),BLOCKS="$(BLOCKS_$(1))" BLOCK_DIR=$(BUILD) CORNER=$$(corner) \
	  $$(call PNR,$(BUILD)/$(1),$(1),flow/views.tcl,$(BUILD)/$(1)/views_$$(corner).log) &&) true
$(1)-views: $(BUILD)/$(1)/$(1).lef
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# hand-off views of every level and revision
include mk/handoff.mk

# sign-off of a level, the partitions before the top
# The whole run writes its figures to runs/signoff.csv, which later runs are held to.
SIGNOFF_FLAGS ?= --record
define signoff_rules
$(1)-signoff: $(BUILD)/$(1)/9_final.gds $(if $(filter $(1),$(PARTITIONS)),,$(foreach block,$(PARTITIONS),$(block)-signoff))
	signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_FLAGS)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

synth: $(foreach level,$(LEVELS),$(level)-synth)
views: $(foreach level,$(LEVELS),$(level)-views)
route: $(foreach level,$(LEVELS),$(level)-final)
gds: $(foreach level,$(LEVELS),$(level)-gds)
handoff: $$(addsuffix -handoff,$$(HANDOFF_ENTRIES))
# every level to GDS and its sign-off, then the hand-off views and the own checks on the routed levels
signoff: $(foreach level,$(LEVELS),$(level)-signoff)
	$(MAKE) handoff checks check-flat SCAN_STAGE=9_final
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)
all: gds views

# pictures of the routed layouts for the run records (runs/NAME.png from the build's GDS)
PICTURES := cep_engine:cep_engine cep_predicate:cep_predicate cep_top:cep_top cep_engine_revb:cep_engine_revb \
  cep_engine_1ghz:1ghz/cep_engine cep_top_1ghz:1ghz/cep_top
PICTURE_HEIGHT_cep_predicate := 1260
.PHONY: pictures
pictures:
	@$(foreach entry,$(PICTURES),$(PIN) klayout -zz -r scripts/layout_picture.py \
	  -rd gds=$(BUILD)/$(word 2,$(subst :, ,$(entry)))/9_final.gds -rd out=runs/$(word 1,$(subst :, ,$(entry))).png \
	  -rd height=$(or $(PICTURE_HEIGHT_$(word 1,$(subst :, ,$(entry)))),600) &&) true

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
	rm -rf $(BUILD)/cep_engine $(BUILD)/cep_predicate $(BUILD)/cep_top $(HANDOFF)

include mk/ci.mk
include mk/checks.mk
include mk/flat.mk
include mk/revb.mk
include mk/eco.mk
include mk/grade.mk
include mk/grade_checks.mk
include mk/spare.mk
include mk/revc.mk
include mk/revc_eco.mk
include mk/spare_checks.mk
