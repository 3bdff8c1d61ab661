# Revision C, a metal-only ECO on the spare-cell base
# The engine's fix connects spare cells of the routed base and routes only the nets that it changes, and the top is
# the base's routed top with revision C's engine inside.

REVC_ENGINE := $(BUILD)/1ghz_revc/cep_engine
REVC_TOP := $(BUILD)/1ghz_revc/cep_top
REVC_START := $(SPARE)/cep_engine/9_final.odb
REVC_GATES := flow/cep_engine_revc.tcl
REVC_ENV := SETTINGS=cep_engine_1ghz_spare ECO_START=$(REVC_START) ECO_GATES=$(REVC_GATES)
REVC_VIEWS := $(REVC_ENGINE)/cep_engine.lef $(foreach corner,$(CORNERS),$(REVC_ENGINE)/cep_engine_$(corner).lib)

.PHONY: cep_engine_1ghz_revc-synth cep_engine_1ghz_revc-eco cep_engine_1ghz_revc-gds cep_engine_1ghz_revc-views \
  cep_engine_1ghz_revc-equiv cep_engine_1ghz_revc-signoff cep_top_1ghz_revc-gds cep_top_1ghz_revc-views \
  cep_top_1ghz_revc-signoff revc revc-signoff

# synthesis of the patched engine, the reference of the equivalence check and of sign-off
$(REVC_ENGINE)/1_synth.sha: FORCE | $(REVC)/rtl/cep_engine.sv
	$(call stamp,$(REVC_RTL_cep_engine) sdc/cep_engine_1ghz.sdc tools/synth.tcl)
$(REVC_ENGINE)/1_synth.v: $(REVC_ENGINE)/1_synth.sha
	@echo "synthesis of cep_engine, revision C"
	THREADS=$(THREADS) $(call SYNTH,cep_engine,$(REVC_ENGINE),sdc/cep_engine_1ghz.sdc,$(REVC_RTL_cep_engine)) \
	  2>&1 | tee $(REVC_ENGINE)/1_synth.log
cep_engine_1ghz_revc-synth: $(REVC_ENGINE)/1_synth.v

# the spares connected on a copy of the routed base, the changed nets routed around every other wire, and the
# routes spliced back into the patched layout
$(REVC_ENGINE)/eco.sha: FORCE | $(REVC_START)
	$(call stamp,$(REVC_START) $(REVC_GATES) flow/spare_eco.tcl flow/eco_route.tcl flow/splice_routes.py \
	  flow/spare_final.tcl $(FLOW_COMMON) flow/cep_engine.tcl flow/cep_engine_1ghz.tcl flow/cep_engine_1ghz_spare.tcl \
	  flow/spares.tcl sdc/cep_engine_1ghz.sdc sdc/cep_engine_1ghz_spare.sdc)
$(REVC_ENGINE)/9_final.odb: $(REVC_ENGINE)/eco.sha
	@echo "metal-only ECO of cep_engine, revision C"
	$(REVC_ENV) $(call PNR,$(REVC_ENGINE),cep_engine,flow/spare_eco.tcl,$(REVC_ENGINE)/8_patch.log)
	$(REVC_ENV) ECO_YIELD=pins $(call PNR,$(REVC_ENGINE),cep_engine,flow/eco_route.tcl,$(REVC_ENGINE)/8_route.log)
	$(PIN) python3 flow/splice_routes.py $(REVC_ENGINE)/8_patch.def $(REVC_ENGINE)/8_scratch.def \
	  $(REVC_ENGINE)/eco_routed.txt $(REVC_ENGINE)/8_eco.def
	$(REVC_ENV) CORNERS="slow fast" $(call PNR,$(REVC_ENGINE),cep_engine,flow/spare_final.tcl,$(REVC_ENGINE)/9_final.log)
cep_engine_1ghz_revc-eco: $(REVC_ENGINE)/9_final.odb

# GDS, with the base's merge
$(REVC_ENGINE)/9_final.gds: $(REVC_ENGINE)/9_final.odb flow/gds_merge.py
	@echo "GDS of cep_engine, revision C"
	$(PIN) klayout -zz -r flow/gds_merge.py -rd design=cep_engine -rd def_file=$(REVC_ENGINE)/9_final.def -rd out_file=$@ \
	  -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" 2>&1 | tee $(REVC_ENGINE)/gds.log
cep_engine_1ghz_revc-gds: $(REVC_ENGINE)/9_final.gds

# timing and abstract views, one corner a session
$(REVC_VIEWS) &: $(REVC_ENGINE)/9_final.odb flow/views.tcl sdc/cep_engine_1ghz.sdc sdc/cep_engine_1ghz_spare.sdc
	$(foreach corner,$(CORNERS),SETTINGS=cep_engine_1ghz_spare CORNER=$(corner) \
	  $(call PNR,$(REVC_ENGINE),cep_engine,flow/views.tcl,$(REVC_ENGINE)/views_$(corner).log) &&) true
cep_engine_1ghz_revc-views: $(REVC_ENGINE)/cep_engine.lef

# equivalence of the ECO netlist with the patched RTL
# The ECO's cells are the base's, so the hints come from the base's synthesis. DROP_PEAK's bits are spare flops,
# which power up in any state and take their clear from the core reset, so the proof starts from a reset.
$(REVC_ENGINE)/equiv.log: $(REVC_ENGINE)/9_final.odb $(REVC_ENGINE)/1_synth.v tools/equiv.sh
	EQUIV_STAGES=$(SPARE)/cep_engine/stages EQUIV_RESET="rst_n: 0" \
	  $(call EQUIV,cep_engine,$(REVC_ENGINE)/equiv,$(REVC_ENGINE)/9_final.v,$(REVC_RTL_cep_engine)) 2>&1 | tee $@.new
	mv $@.new $@
cep_engine_1ghz_revc-equiv: $(REVC_ENGINE)/equiv.log

# the top with revision C's engine: the base's routed top, merged with the new engine's GDS
$(addprefix $(REVC_TOP)/9_final.,odb def v spef) &: $(SPARE)/cep_top/9_final.odb
	@mkdir -p $(REVC_TOP)
	cp $(addprefix $(SPARE)/cep_top/9_final.,odb def v spef) $(REVC_TOP)/
$(REVC_TOP)/9_final.gds: $(REVC_TOP)/9_final.odb flow/gds_merge.py $(REVC_ENGINE)/9_final.gds $(REVC_ENGINE)/cep_engine.lef \
  $(SPARE)/cep_predicate/9_final.gds
	@echo "GDS of cep_top, revision C"
	$(PIN) klayout -zz -r flow/gds_merge.py -rd design=cep_top -rd def_file=$(REVC_TOP)/9_final.def -rd out_file=$@ \
	  -rd lefs="$(KIT_LEFS) $(REVC_ENGINE)/cep_engine.lef $(SPARE)/cep_predicate/cep_predicate.lef" \
	  -rd gds="$(KIT_GDS) $(REVC_ENGINE)/9_final.gds $(SPARE)/cep_predicate/9_final.gds" 2>&1 | tee $(REVC_TOP)/gds.log
cep_top_1ghz_revc-gds: $(REVC_TOP)/9_final.gds

# the top's views with revision C's engine inside, from a folder of links to the partitions
REVC_TOP_VIEWS := $(REVC_TOP)/cep_top.lef $(foreach corner,$(CORNERS),$(REVC_TOP)/cep_top_$(corner).lib)
$(REVC_TOP_VIEWS) &: $(REVC_TOP)/9_final.odb $(REVC_VIEWS) flow/views.tcl sdc/cep_top_1ghz.sdc sdc/cep_top_1ghz_spare.sdc
	mkdir -p $(REVC_TOP)/blocks
	ln -sfn ../../cep_engine $(REVC_TOP)/blocks/cep_engine
	ln -sfn ../../../1ghz_spare/cep_predicate $(REVC_TOP)/blocks/cep_predicate
	$(foreach corner,$(CORNERS),SETTINGS=cep_top_1ghz_spare BLOCKS="$(PARTITIONS)" BLOCK_DIR=$(REVC_TOP)/blocks CORNER=$(corner) \
	  $(call PNR,$(REVC_TOP),cep_top,flow/views.tcl,$(REVC_TOP)/views_$(corner).log) &&) true
cep_top_1ghz_revc-views: $(REVC_TOP)/cep_top.lef

revc: $(REVC_ENGINE)/9_final.gds $(REVC_VIEWS) $(REVC_TOP)/9_final.gds $(REVC_TOP_VIEWS)

# sign-off of revision C after the base's
cep_engine_1ghz_revc-signoff: $(REVC_ENGINE)/9_final.gds $(REVC_ENGINE)/cep_engine.lef $(REVC_ENGINE)/1_synth.v \
  $(REVC_ENGINE)/equiv.log check-revc-except | cep_engine_1ghz_spare-signoff
	signoff run signoff/cep_engine_1ghz-revc.toml -j $(THREADS) $(SIGNOFF_FLAGS)
cep_top_1ghz_revc-signoff: $(REVC_TOP)/9_final.gds $(REVC_TOP_VIEWS) cep_engine_1ghz_revc-signoff cep_predicate_1ghz_spare-signoff
	signoff run signoff/cep_top_1ghz-revc.toml -j $(THREADS) $(SIGNOFF_FLAGS)
revc-signoff: cep_engine_1ghz_revc-signoff cep_top_1ghz_revc-signoff

all: revc
signoff: revc-signoff

# revision C's sign-off excepts from its frozen layers only the nets whose wiring the ECO changed, which
# scripts/eco_except.py finds by comparing the start and final layouts (make revc-except writes them)
REVC_EXCEPT := signoff/cep_engine_1ghz-revc.except.toml
REVC_EXCEPT_ARGS = $(REVC_START:.odb=.def) $(REVC_ENGINE)/9_final.def C
.PHONY: revc-except check-revc-except check-revc-except-bad
revc-except: $(REVC_ENGINE)/9_final.odb
	python3 scripts/eco_except.py $(REVC_EXCEPT_ARGS) --out $(REVC_EXCEPT)
check-revc-except: $(REVC_ENGINE)/9_final.odb
	python3 scripts/eco_except.py $(REVC_EXCEPT_ARGS) --check $(REVC_EXCEPT)
check-revc-except-bad: $(REVC_ENGINE)/9_final.odb
	$(call expect_failure,python3 scripts/eco_except.py $(REVC_EXCEPT_ARGS) --check $(REVC_EXCEPT),revc_except,eco-except: FAIL)
check-bad-inputs-revc: check-revc-except-bad
