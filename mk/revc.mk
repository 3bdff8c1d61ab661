# Revision C, the drop peak register, built from a patch on a copy of revision B's sources

REVC := $(BUILD)/revc
REVC_RTL_PATCH := eco/cep_engine_revc.patch
REVC_RTL_cep_engine := $(patsubst rtl/%,$(REVC)/rtl/%,$(RTL_cep_engine))
REVC_RTL_cep_top := $(patsubst rtl/%,$(REVC)/rtl/%,$(wildcard rtl/*.sv))

.PHONY: revc-sources

# copy revision B's sources and apply the patch, again only when a source or a patch changes
$(REVC)/sources.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv) $(REVB_RTL_PATCH) $(REVC_RTL_PATCH))
$(REVC)/rtl/cep_engine.sv: $(REVC)/sources.sha $(REVB)/rtl/cep_engine.sv
	@echo "revision C: patching a copy of $(REVB)/rtl in $(REVC)"
	rm -rf $(REVC)/rtl
	cp -r $(REVB)/rtl $(REVC)/rtl
	patch -p1 -d $(REVC) --no-backup-if-mismatch < $(REVC_RTL_PATCH)
	@touch $@
revc-sources: $(REVC)/rtl/cep_engine.sv
