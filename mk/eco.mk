# Revision B of the engine, a functional ECO on revision A's routed database

ECO := $(BUILD)/cep_engine_revb
ECO_START := $(BUILD)/cep_engine/9_final.odb
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
ECO_VIEWS := $(ECO)/cep_engine.lef $(foreach corner,$(CORNERS),$(ECO)/cep_engine_$(corner).lib)

.PHONY: cep_engine_revb-patch cep_engine_revb-eco cep_engine_revb-gds cep_engine_revb-views cep_engine_revb-equiv \
  cep_engine_revb-signoff cep_top_revb-gds cep_top_revb-views cep_top_revb-signoff revb-signoff check-cap-pins check-cap-pins-bad check-scan-revb check-flat-revb

# logic patch: the registers whose inputs the patched RTL changes, and the logic behind them
$(ECO)/eco_patch.sha: FORCE | $(ECO_START) $(ECO)/1_synth.v
	$(call stamp,$(ECO_START:.odb=.v) $(ECO)/1_synth.v flow/eco_cones.py)
$(ECO)/eco_patch.tcl: $(ECO)/eco_patch.sha
	@echo "logic patch of cep_engine, revision B"
	$(PIN) python3 flow/eco_cones.py $(ECO_START:.odb=.v) $(ECO)/1_synth.v $@ --liberty $(ECO_LIBERTY) \
	  2>&1 | tee $(ECO)/eco_cones.log
cep_engine_revb-patch: $(ECO)/eco_patch.tcl

# the patch placed on a copy of the routed database, its nets routed around every other wire and spliced back into
# the patched layout, which is then filled, extracted and reported
$(ECO)/9_final.sha: FORCE | $(ECO)/eco_patch.tcl
	$(call stamp,$(ECO_START) $(ECO)/eco_patch.tcl flow/functional_eco.tcl flow/eco_route.tcl flow/splice_routes.py \
	  flow/functional_eco_final.tcl $(FLOW_COMMON) flow/cep_engine.tcl sdc/cep_engine.sdc)
$(ECO)/9_final.odb: $(ECO)/9_final.sha
	@echo "functional ECO of cep_engine, revision B"
	ECO_START=$(ECO_START) ECO_PATCH=$(ECO)/eco_patch.tcl CORNERS="slow fast" \
	  $(call PNR,$(ECO),cep_engine,flow/functional_eco.tcl,$(ECO)/eco.log)
	ECO_YIELD=pins $(call PNR,$(ECO),cep_engine,flow/eco_route.tcl,$(ECO)/8_route.log)
	$(PIN) python3 flow/splice_routes.py $(ECO)/8_patch.def $(ECO)/8_scratch.def $(ECO)/eco_routed.txt $(ECO)/8_eco.def
	CORNERS="slow fast" $(call PNR,$(ECO),cep_engine,flow/functional_eco_final.tcl,$(ECO)/9_final.log)
cep_engine_revb-eco: $(ECO)/9_final.odb

# GDS, with the same merge as revision A
$(ECO)/9_final.gds: $(ECO)/9_final.odb flow/gds_merge.py
	@echo "GDS of cep_engine, revision B"
	$(PIN) klayout -zz -r flow/gds_merge.py -rd design=cep_engine -rd def_file=$(ECO)/9_final.def -rd out_file=$@ \
	  -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" 2>&1 | tee $(ECO)/gds.log
cep_engine_revb-gds: $(ECO)/9_final.gds

# timing and abstract views, one corner a session
$(ECO_VIEWS) &: $(ECO)/9_final.odb flow/views.tcl sdc/cep_engine.sdc
	$(foreach corner,$(CORNERS),CORNER=$(corner) \
	  $(call PNR,$(ECO),cep_engine,flow/views.tcl,$(ECO)/views_$(corner).log) &&) true
cep_engine_revb-views: $(ECO)/cep_engine.lef

# equivalence of the ECO netlist with the patched RTL
$(ECO)/equiv.log: $(ECO)/9_final.odb $(REVB)/rtl/cep_engine.sv tools/equiv.sh
	$(call EQUIV,cep_engine,$(ECO)/equiv,$(ECO)/9_final.v,$(REVB_RTL_cep_engine)) 2>&1 | tee $@.new
	mv $@.new $@
cep_engine_revb-equiv: $(ECO)/equiv.log

# the top with revision B's engine: revision A's layout, merged with the new engine's GDS
TOP_REVB := $(BUILD)/cep_top_revb
$(TOP_REVB)/9_final.gds: $(BUILD)/cep_top/9_final.odb flow/gds_merge.py $(ECO)/9_final.gds $(ECO)/cep_engine.lef \
  $(BUILD)/cep_predicate/9_final.gds
	@echo "GDS of cep_top, revision B"
	@mkdir -p $(@D)
	$(PIN) klayout -zz -r flow/gds_merge.py -rd design=cep_top -rd def_file=$(BUILD)/cep_top/9_final.def -rd out_file=$@ \
	  -rd lefs="$(KIT_LEFS) $(ECO)/cep_engine.lef $(BUILD)/cep_predicate/cep_predicate.lef" \
	  -rd gds="$(KIT_GDS) $(ECO)/9_final.gds $(BUILD)/cep_predicate/9_final.gds" 2>&1 | tee $(TOP_REVB)/gds.log
cep_top_revb-gds: $(TOP_REVB)/9_final.gds

# the top's routed layout in the flow's names, and its views with revision B's engine inside
# The views session reads the partitions from a folder of links, in which cep_engine is revision B's.
TOP_REVB_VIEWS := $(TOP_REVB)/cep_top.lef $(foreach corner,$(CORNERS),$(TOP_REVB)/cep_top_$(corner).lib)
# The final stage writes the DEF, netlist and parasitics beside the database, so the database stands for all four.
$(addprefix $(TOP_REVB)/9_final.,odb def v spef) &: $(BUILD)/cep_top/9_final.odb
	@mkdir -p $(TOP_REVB)
	cp $(addprefix $(BUILD)/cep_top/9_final.,odb def v spef) $(TOP_REVB)/
$(TOP_REVB_VIEWS) &: $(TOP_REVB)/9_final.odb $(ECO_VIEWS) flow/views.tcl sdc/cep_top.sdc
	mkdir -p $(TOP_REVB)/blocks
	ln -sfn ../../cep_engine_revb $(TOP_REVB)/blocks/cep_engine
	ln -sfn ../../cep_predicate $(TOP_REVB)/blocks/cep_predicate
	$(foreach corner,$(CORNERS),BLOCKS="$(PARTITIONS)" BLOCK_DIR=$(TOP_REVB)/blocks CORNER=$(corner) \
	  $(call PNR,$(TOP_REVB),cep_top,flow/views.tcl,$(TOP_REVB)/views_$(corner).log) &&) true
cep_top_revb-views: $(TOP_REVB)/cep_top.lef

# revision B's levels in the hand-off
REVB_LEVELS := cep_engine cep_top
REVB_DIR_cep_top := $(TOP_REVB)

# the cap's bits must reach each engine's pins in the routed top
check-cap-pins: $(BUILD)/cep_top/9_final.odb
	python3 scripts/check_cap_pins.py $(BUILD)/cep_top/9_final.def

# scan shift through every chain of the ECO, also the spliced one, and of the top with it
check-scan-revb: $(ECO)/9_final.odb $(BUILD)/cep_top/9_final.odb $(BUILD)/cep_predicate/9_final.odb
	$(CHECK_ENV) python3 scripts/check_scan_shift.py --revision b --stage 9_final --threads $(SIM_THREADS)
check-scan: check-scan-revb

# flat timing of the hierarchy with revision B's engine
check-flat-revb: $(FLAT_INPUTS) $(ECO)/9_final.odb
	@mkdir -p $(BUILD)/flat_revb
	FLAT_REVISION=b $(call FLAT_TIMING,$(BUILD)/flat_revb/check_flat.log)
check-flat: check-flat-revb

# sign-off of revision B in make signoff
# The ECO's engine follows revision A's engine sign-off, and revision B's top needs the engines and the predicate
# column signed off, not revision A's top, so with make -j the two tops are signed off side by side.
cep_engine_revb-signoff: $(ECO)/9_final.gds $(ECO)/cep_engine.lef $(ECO)/equiv.log check-revb-except | cep_engine-signoff
	signoff run signoff/cep_engine_revb.toml -j $(THREADS) $(SIGNOFF_FLAGS)
cep_top_revb-signoff: $(BUILD)/cep_top/9_final.odb $(TOP_REVB)/9_final.gds $(TOP_REVB_VIEWS) check-cap-pins cep_engine_revb-signoff cep_predicate-signoff
	signoff run signoff/cep_top_revb.toml -j $(THREADS) $(SIGNOFF_FLAGS)
revb-signoff: cep_engine_revb-signoff cep_top_revb-signoff
signoff: revb-signoff
all: $(ECO)/9_final.gds $(ECO_VIEWS) $(TOP_REVB)/9_final.gds $(TOP_REVB_VIEWS)

# the cap-pin check once on a cut pin, where it must fail
check-cap-pins-bad: $(BUILD)/cep_top/9_final.odb
	$(call expect_failure,python3 scripts/check_cap_pins.py $(BUILD)/cep_top/9_final.def,cap_pins,cap-pins: FAIL)
check-bad-inputs: check-cap-pins-bad

# revision B's sign-off excepts from its frozen layers only the nets whose wiring the ECO changed or took out, and
# from its frozen clock tree only the cap flops, which scripts/eco_except.py finds by comparing the start and final
# layouts (make revb-except writes them) and checks before sign-off
REVB_EXCEPT := signoff/cep_engine_revb.except.toml
REVB_EXCEPT_ARGS = $(ECO_START:.odb=.def) $(ECO)/9_final.def B --sinks $(ECO)/eco_new_flops.txt
.PHONY: revb-except check-revb-except check-revb-except-bad
revb-except: $(ECO)/9_final.odb
	python3 scripts/eco_except.py $(REVB_EXCEPT_ARGS) --out $(REVB_EXCEPT)
check-revb-except: $(ECO)/9_final.odb
	python3 scripts/eco_except.py $(REVB_EXCEPT_ARGS) --check $(REVB_EXCEPT)
check-revb-except-bad: $(ECO)/9_final.odb
	$(call expect_failure,python3 scripts/eco_except.py $(REVB_EXCEPT_ARGS) --check $(REVB_EXCEPT),revb_except,eco-except: FAIL)
check-bad-inputs: check-revb-except-bad
