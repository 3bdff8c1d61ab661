# The 1 GHz speed grade of revision B, built from synthesis to GDS beside the released grade
# Each level of the grade builds in build/1ghz/LEVEL under its module's name, with the settings of
# flow/LEVEL_1ghz.tcl and the constraints of sdc/LEVEL_1ghz.sdc, and takes its pins from the released layout.

GRADE := $(BUILD)/1ghz
GRADE_LEVELS := cep_engine cep_predicate cep_top
GRADE_CONFIGS := $(GRADE_LEVELS:%=%_1ghz)

# revision B's sources of each level
GRADE_RTL_cep_engine := $(REVB_RTL_cep_engine)
GRADE_RTL_cep_predicate := $(patsubst rtl/%,$(REVB)/rtl/%,$(RTL_cep_predicate))
GRADE_RTL_cep_top := $(REVB_RTL_cep_top)

# the grade's partitions stand in its top
GRADE_VIEWS_cep_top := $(foreach block,$(PARTITIONS),$(GRADE)/$(block)/$(block).lef $(GRADE)/$(block)/$(block)_slow.lib \
  $(GRADE)/$(block)/$(block)_fast.lib)

.PHONY: grade grade-synth grade-route grade-gds grade-views grade-signoff \
  $(foreach level,$(GRADE_LEVELS),$(foreach step,synth floorplan pdn gplace place cts groute route eco final gds views signoff,$(level)_1ghz-$(step)))

# synthesis of one level of the grade
define grade_synth_rules
$(GRADE)/$(1)/1_synth.sha: FORCE | $(REVB)/rtl/cep_engine.sv $(GRADE_VIEWS_$(1))
	$$(call stamp,$$(GRADE_RTL_$(1)) sdc/$(1)_1ghz.sdc tools/synth.tcl $(GRADE_VIEWS_$(1)))
$(GRADE)/$(1)/1_synth.v: $(GRADE)/$(1)/1_synth.sha
	@echo "synthesis of $(1), 1 GHz grade"
	BLACK_BOXES="$(BLOCKS_$(1))" BLOCK_LIBS="$(filter %_slow.lib,$(GRADE_VIEWS_$(1)))" THREADS=$(THREADS) \
	  $$(call SYNTH,$(1),$(GRADE)/$(1),sdc/$(1)_1ghz.sdc,$$(GRADE_RTL_$(1))) 2>&1 | tee $(GRADE)/$(1)/1_synth.log
$(1)_1ghz-synth: $(GRADE)/$(1)/1_synth.v
endef

# one layout stage of one level of the grade
# The floorplan copies the pins of the released layout, which is revision A's routed level. The final stage writes
# its DEF beside the database, so the database stands for it.
GRADE_INPUTS_2_floorplan = $(BUILD)/$(1)/9_final.def
GRADE_NEEDS_2_floorplan = $(BUILD)/$(1)/9_final.odb
define grade_stage_rules
$(GRADE)/$(1)/$(2).sha: FORCE | $(GRADE)/$(1)/$(PREVIOUS_$(2)) $(call GRADE_NEEDS_$(2),$(1))
	$$(call stamp,$(GRADE)/$(1)/$(PREVIOUS_$(2)) $(STAGE_SCRIPTS_$(2)) $(FLOW_COMMON) flow/$(1).tcl flow/$(1)_1ghz.tcl \
	  flow/pins.tcl sdc/$(1)_1ghz.sdc $(GRADE_VIEWS_$(1)) $(call GRADE_INPUTS_$(2),$(1)))
$(GRADE)/$(1)/$(2).odb: $(GRADE)/$(1)/$(2).sha
	@echo "$(2) of $(1), 1 GHz grade"
	SETTINGS=$(1)_1ghz PINS_FROM=$(BUILD)/$(1)/9_final.def BLOCKS="$(BLOCKS_$(1))" BLOCK_DIR=$(GRADE) \
	  CORNERS="$(STAGE_CORNERS_$(2))" $$(call PNR,$(GRADE)/$(1),$(1),$(STAGE_SCRIPT_$(2)),$(GRADE)/$(1)/$(2).log)
$(1)_1ghz-$(word 2,$(subst _, ,$(2))): $(GRADE)/$(1)/$(2).odb
endef

$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_synth_rules,$(level))))
$(foreach level,$(GRADE_LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call grade_stage_rules,$(level),$(stage)))))

# GDS of a routed level of the grade, with the grade's partitions inside the top
define grade_gds_rules
$(GRADE)/$(1)/9_final.gds: $(GRADE)/$(1)/9_final.odb flow/gds_merge.py $(foreach block,$(BLOCKS_$(1)),$(GRADE)/$(block)/9_final.gds)
	@echo "GDS of $(1), 1 GHz grade"
	$(PIN) klayout -zz -r flow/gds_merge.py -rd design=$(1) -rd def_file=$(GRADE)/$(1)/9_final.def -rd out_file=$$@ \
	  -rd lefs="$(KIT_LEFS) $(foreach block,$(BLOCKS_$(1)),$(GRADE)/$(block)/$(block).lef)" \
	  -rd gds="$(KIT_GDS) $(foreach block,$(BLOCKS_$(1)),$(GRADE)/$(block)/9_final.gds)" 2>&1 | tee $(GRADE)/$(1)/gds.log
$(1)_1ghz-gds: $(GRADE)/$(1)/9_final.gds
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_gds_rules,$(level))))

# timing and abstract views of a routed level of the grade, one corner a session
define grade_view_rules
$(GRADE)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(GRADE)/$(1)/$(1)_$(corner).lib) &: $(GRADE)/$(1)/9_final.odb flow/views.tcl \
  sdc/$(1)_1ghz.sdc
	$$(foreach corner,$(CORNERS),SETTINGS=$(1)_1ghz BLOCKS="$(BLOCKS_$(1))" BLOCK_DIR=$(GRADE) CORNER=$$(corner) \
	  $$(call PNR,$(GRADE)/$(1),$(1),flow/views.tcl,$(GRADE)/$(1)/views_$$(corner).log) &&) true
$(1)_1ghz-views: $(GRADE)/$(1)/$(1).lef
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_view_rules,$(level))))

# sign-off of a level of the grade, the partitions before the top
define grade_signoff_rules
$(1)_1ghz-signoff: $(GRADE)/$(1)/9_final.gds $(if $(filter $(1),$(PARTITIONS)),,$(foreach block,$(PARTITIONS),$(block)_1ghz-signoff))
	signoff run signoff/$(1)_1ghz.toml -j $(THREADS) $(SIGNOFF_FLAGS)
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_signoff_rules,$(level))))

grade-synth: $(foreach level,$(GRADE_LEVELS),$(level)_1ghz-synth)
grade-route: $(foreach level,$(GRADE_LEVELS),$(level)_1ghz-final)
grade-gds: $(foreach level,$(GRADE_LEVELS),$(level)_1ghz-gds)
grade-views: $(foreach level,$(GRADE_LEVELS),$(GRADE)/$(level)/$(level).lef)
grade: grade-gds grade-views
grade-signoff: $(foreach level,$(GRADE_LEVELS),$(level)_1ghz-signoff)

# the grade in the hand-off, in make all and in make signoff
GRADE_HANDOFF_LEVELS := $(GRADE_LEVELS)
all: grade
signoff: grade-signoff
