# Hand-off views of every level and revision

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift

# levels to hand off
# Revision A hands off every level from build/LEVEL to build/handoff/LEVEL. The ECO's include names revision B's
# levels in REVB_LEVELS, and each of them goes from build/LEVEL_revb (or the folder in REVB_DIR_LEVEL) to
# build/handoff/LEVEL-revb. The 1 GHz grade's include names its levels in GRADE_HANDOFF_LEVELS, and each of them
# goes from the grade's folder to build/handoff/LEVEL-1ghz, with the grade's constraints. The spare-cell base's
# levels in SPARE_HANDOFF_LEVELS go from build/1ghz_spare/LEVEL to build/handoff/LEVEL-1ghz-spare, and revision C's
# in REVC_HANDOFF_LEVELS from build/1ghz_revc/LEVEL to build/handoff/LEVEL-1ghz-revc, both with the base's
# constraints. Such a folder holds the flow's names: 9_final.odb, .def, .gds, .v and .spef, LEVEL.lef and
# LEVEL_CORNER.lib.
REVB_LEVELS ?=
GRADE_HANDOFF_LEVELS ?=
SPARE_HANDOFF_LEVELS ?=
REVC_HANDOFF_LEVELS ?=
HANDOFF_ENTRIES = $(LEVELS) $(addsuffix -revb,$(REVB_LEVELS)) $(addsuffix -1ghz,$(GRADE_HANDOFF_LEVELS)) \
  $(addsuffix -1ghz-spare,$(SPARE_HANDOFF_LEVELS)) $(addsuffix -1ghz-revc,$(REVC_HANDOFF_LEVELS))
handoff_design = $(patsubst %-1ghz,%,$(patsubst %-revb,%,$(patsubst %-1ghz-spare,%,$(patsubst %-1ghz-revc,%,$(1)))))
handoff_variant = $(filter %-1ghz-spare %-1ghz-revc,$(1))
handoff_source = $(if $(call handoff_variant,$(1)),$(BUILD)/1ghz_$(lastword $(subst -, ,$(1)))/$(call handoff_design,$(1)),$(if $(filter %-1ghz,$(1)),$(GRADE)/$(call handoff_design,$(1)),$(if $(filter %-revb,$(1)),$(or $(REVB_DIR_$(call handoff_design,$(1))),$(BUILD)/$(call handoff_design,$(1))_revb),$(BUILD)/$(1))))
handoff_settings = $(if $(call handoff_variant,$(1)),$(call handoff_design,$(1))_1ghz_spare,$(if $(filter %-1ghz,$(1)),$(call handoff_design,$(1))_1ghz,$(call handoff_design,$(1))))
handoff_blocks = $(if $(call handoff_variant,$(1)),$(BUILD)/1ghz_spare,$(if $(filter %-1ghz,$(1)),$(GRADE),$(BUILD)))

# views and constraints that the flow makes for an entry
# The base's constraints source the grade's, so a change to either makes the base's hand-off again.
handoff_inputs = $(addprefix $(call handoff_source,$(1))/,9_final.odb 9_final.gds $(call handoff_design,$(1)).lef \
  $(foreach corner,$(CORNERS),$(call handoff_design,$(1))_$(corner).lib)) sdc/$(call handoff_settings,$(1)).sdc \
  $(if $(call handoff_variant,$(1)),sdc/$(call handoff_design,$(1))_1ghz.sdc )flow/handoff_sdc.tcl

# files of a hand-off folder
handoff_files = $(addprefix $(call handoff_design,$(1)),.odb .def .gds .lef $(CORNERS:%=_%.lib) .v .spef $(HANDOFF_MODES:%=_%.sdc))

# The rules below take their prerequisites from the entry's name, so that revision B's levels, which an include
# read after this one adds, get the same rules.
.SECONDEXPANSION:

# hand-off folder of one entry, checked file by file
# The top's constraints name only its own ports and registers, so both revisions write them with revision A's
# partition views. The 1 GHz grade writes them with its own, and the spare-cell base and revision C with the base's.
$(HANDOFF)/%/SHA256SUMS: $$(call handoff_inputs,$$*)
	@echo "hand-off views of $* from $(call handoff_source,$*)"
	rm -rf $(@D)
	mkdir -p $(@D) $(HANDOFF)/logs
	cp $(call handoff_source,$*)/9_final.odb $(@D)/$(call handoff_design,$*).odb
	cp $(call handoff_source,$*)/9_final.def $(@D)/$(call handoff_design,$*).def
	cp $(call handoff_source,$*)/9_final.gds $(@D)/$(call handoff_design,$*).gds
	cp $(call handoff_source,$*)/9_final.v $(@D)/$(call handoff_design,$*).v
	cp $(call handoff_source,$*)/9_final.spef $(@D)/$(call handoff_design,$*).spef
	cp $(addprefix $(call handoff_source,$*)/,$(call handoff_design,$*).lef $(CORNERS:%=$(call handoff_design,$*)_%.lib)) $(@D)/
	$(foreach mode,$(HANDOFF_MODES),SETTINGS=$(call handoff_settings,$*) BLOCKS="$(BLOCKS_$(call handoff_design,$*))" \
	  BLOCK_DIR=$(call handoff_blocks,$*) CORNERS="$(CORNERS)" \
	  SIGNOFF_MODE=$(mode) HANDOFF_SDC=$(@D)/$(call handoff_design,$*)_$(mode).sdc \
	  $(call PNR,$(call handoff_source,$*),$(call handoff_design,$*),flow/handoff_sdc.tcl,$(HANDOFF)/logs/$*_sdc_$(mode).log) &&) true
	@for file in $(call handoff_files,$*); do \
	  if [ ! -s $(@D)/$$file ]; then echo "handoff: FAIL $(@D)/$$file is missing or empty"; exit 1; fi; \
	done
	cd $(@D) && sha256sum $(call handoff_files,$*) > SHA256SUMS.new
	mv $@.new $@
	@echo "handoff: $(words $(call handoff_files,$*)) files of $* in $(@D)"

# one entry by name, as cep_engine-handoff or cep_engine-revb-handoff
# Make would take the check sums for an intermediate file of this rule and delete them at the end.
%-handoff: $(HANDOFF)/%/SHA256SUMS ;
.PRECIOUS: $(HANDOFF)/%/SHA256SUMS
