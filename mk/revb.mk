# Revision B, the repeat cap, built from patches on a copy of the sources

REVB := $(BUILD)/revb
REVB_RTL_PATCH := eco/cep_engine_revb.patch
REVB_RTL_cep_engine := $(patsubst rtl/%,$(REVB)/rtl/%,$(RTL_cep_engine))
REVB_RTL_cep_top := $(patsubst rtl/%,$(REVB)/rtl/%,$(wildcard rtl/*.sv))

.PHONY: revb-sources revb-synth revb-clean

# copy the RTL and apply the patch, again only when a source or the patch changes
$(REVB)/sources.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv) $(REVB_RTL_PATCH))
$(REVB)/rtl/cep_engine.sv: $(REVB)/sources.sha
	@echo "revision B: patching a copy of rtl/ in $(REVB)"
	rm -rf $(REVB)/rtl
	cp -r rtl $(REVB)/rtl
	patch -p1 -d $(REVB) --no-backup-if-mismatch < $(REVB_RTL_PATCH)
	@touch $@
revb-sources: $(REVB)/rtl/cep_engine.sv

# synthesis of the patched engine
$(BUILD)/cep_engine_revb/1_synth.sha: FORCE | $(REVB)/rtl/cep_engine.sv
	$(call stamp,$(REVB_RTL_cep_engine) sdc/cep_engine.sdc tools/synth.tcl)
$(BUILD)/cep_engine_revb/1_synth.v: $(BUILD)/cep_engine_revb/1_synth.sha
	@echo "synthesis of cep_engine, revision B"
	THREADS=$(THREADS) $(call SYNTH,cep_engine,$(BUILD)/cep_engine_revb,sdc/cep_engine.sdc,$(REVB_RTL_cep_engine)) \
	  2>&1 | tee $(BUILD)/cep_engine_revb/1_synth.log
revb-synth: $(BUILD)/cep_engine_revb/1_synth.v

revb-clean:
	rm -rf $(REVB) $(BUILD)/cep_engine_revb
