# The spare-cell base of the 1 GHz grade, built from synthesis to GDS beside the released grades
# Each level builds in build/1ghz_spare/LEVEL under its module's name, with the settings of flow/LEVEL_1ghz_spare.tcl
# and the grade's constraints, and takes its pins from the released layout as the grade does.

SPARE := $(BUILD)/1ghz_spare
SPARE_LEVELS := cep_engine cep_predicate cep_top
SPARE_CONFIGS := $(SPARE_LEVELS:%=%_1ghz-spare)

# the base's partitions stand in its top
SPARE_VIEWS_cep_top := $(foreach block,$(PARTITIONS),$(SPARE)/$(block)/$(block).lef $(SPARE)/$(block)/$(block)_slow.lib \
  $(SPARE)/$(block)/$(block)_fast.lib)

.PHONY: spare spare-route spare-gds spare-views spare-signoff \
  $(foreach level,$(SPARE_LEVELS),$(foreach step,synth floorplan pdn gplace place cts groute route eco final gds views signoff,$(level)_1ghz_spare-$(step)))

# synthesis of one level of the base, from the grade's RTL and constraints
define spare_synth_rules
$(SPARE)/$(1)/1_synth.sha: FORCE | $(REVB)/rtl/cep_engine.sv $(SPARE_VIEWS_$(1))
	$$(call stamp,$$(GRADE_RTL_$(1)) sdc/$(1)_1ghz.sdc tools/synth.tcl $(SPARE_VIEWS_$(1)))
$(SPARE)/$(1)/1_synth.v: $(SPARE)/$(1)/1_synth.sha
	@echo "synthesis of $(1), spare-cell base"
	BLACK_BOXES="$(BLOCKS_$(1))" BLOCK_LIBS="$(filter %_slow.lib,$(SPARE_VIEWS_$(1)))" THREADS=$(THREADS) \
	  $$(call SYNTH,$(1),$(SPARE)/$(1),sdc/$(1)_1ghz.sdc,$$(GRADE_RTL_$(1))) 2>&1 | tee $(SPARE)/$(1)/1_synth.log
$(1)_1ghz_spare-synth: $(SPARE)/$(1)/1_synth.v
endef

# one layout stage of one level of the base
# The floorplan copies the pins of the released layout, as the grade's does.
SPARE_SCRIPTS := flow/spares.tcl flow/pins.tcl
define spare_stage_rules
$(SPARE)/$(1)/$(2).sha: FORCE | $(SPARE)/$(1)/$(PREVIOUS_$(2)) $(call GRADE_NEEDS_$(2),$(1))
	$$(call stamp,$(SPARE)/$(1)/$(PREVIOUS_$(2)) $(STAGE_SCRIPTS_$(2)) $(FLOW_COMMON) flow/$(1).tcl flow/$(1)_1ghz.tcl \
	  flow/$(1)_1ghz_spare.tcl $(SPARE_SCRIPTS) sdc/$(1)_1ghz.sdc sdc/$(1)_1ghz_spare.sdc $(SPARE_VIEWS_$(1)) $(call GRADE_INPUTS_$(2),$(1)))
$(SPARE)/$(1)/$(2).odb: $(SPARE)/$(1)/$(2).sha
	@echo "$(2) of $(1), spare-cell base"
	SETTINGS=$(1)_1ghz_spare PINS_FROM=$(BUILD)/$(1)/9_final.def BLOCKS="$(BLOCKS_$(1))" BLOCK_DIR=$(SPARE) \
	  CORNERS="$(STAGE_CORNERS_$(2))" $$(call PNR,$(SPARE)/$(1),$(1),$(STAGE_SCRIPT_$(2)),$(SPARE)/$(1)/$(2).log)
$(1)_1ghz_spare-$(word 2,$(subst _, ,$(2))): $(SPARE)/$(1)/$(2).odb
endef

$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_synth_rules,$(level))))
$(foreach level,$(SPARE_LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call spare_stage_rules,$(level),$(stage)))))

# GDS of a routed level of the base, with the base's partitions inside the top
define spare_gds_rules
$(SPARE)/$(1)/9_final.gds: $(SPARE)/$(1)/9_final.odb flow/gds_merge.py $(foreach block,$(BLOCKS_$(1)),$(SPARE)/$(block)/9_final.gds)
	@echo "GDS of $(1), spare-cell base"
	$(PIN) klayout -zz -r flow/gds_merge.py -rd design=$(1) -rd def_file=$(SPARE)/$(1)/9_final.def -rd out_file=$$@ \
	  -rd lefs="$(KIT_LEFS) $(foreach block,$(BLOCKS_$(1)),$(SPARE)/$(block)/$(block).lef)" \
	  -rd gds="$(KIT_GDS) $(foreach block,$(BLOCKS_$(1)),$(SPARE)/$(block)/9_final.gds)" 2>&1 | tee $(SPARE)/$(1)/gds.log
$(1)_1ghz_spare-gds: $(SPARE)/$(1)/9_final.gds
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_gds_rules,$(level))))

# timing and abstract views of a routed level of the base, one corner a session
define spare_view_rules
$(SPARE)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(SPARE)/$(1)/$(1)_$(corner).lib) &: $(SPARE)/$(1)/9_final.odb flow/views.tcl sdc/$(1)_1ghz_spare.sdc \
  sdc/$(1)_1ghz.sdc
	$$(foreach corner,$(CORNERS),SETTINGS=$(1)_1ghz_spare BLOCKS="$(BLOCKS_$(1))" BLOCK_DIR=$(SPARE) CORNER=$$(corner) \
	  $$(call PNR,$(SPARE)/$(1),$(1),flow/views.tcl,$(SPARE)/$(1)/views_$$(corner).log) &&) true
$(1)_1ghz_spare-views: $(SPARE)/$(1)/$(1).lef
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_view_rules,$(level))))

# sign-off of a level of the base, the partitions before the top
define spare_signoff_rules
$(1)_1ghz_spare-signoff: $(SPARE)/$(1)/9_final.gds $(if $(filter $(1),$(PARTITIONS)),,$(foreach block,$(PARTITIONS),$(block)_1ghz_spare-signoff))
	signoff run signoff/$(1)_1ghz-spare.toml -j $(THREADS) $(SIGNOFF_FLAGS)
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_signoff_rules,$(level))))

spare-route: $(foreach level,$(SPARE_LEVELS),$(level)_1ghz_spare-final)
spare-gds: $(foreach level,$(SPARE_LEVELS),$(level)_1ghz_spare-gds)
spare-views: $(foreach level,$(SPARE_LEVELS),$(SPARE)/$(level)/$(level).lef)
spare: spare-gds spare-views
spare-signoff: $(foreach level,$(SPARE_LEVELS),$(level)_1ghz_spare-signoff)

all: spare
signoff: spare-signoff
