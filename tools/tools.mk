# Tool command lines for the Makefile

# threads of one step, and the processors they are pinned to
THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)

# synthesis: $(call SYNTH,top,out dir,sdc,sources)
SYNTH = $(PIN) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4)

# place and route: $(call PNR,build dir,design,stage script,log)
PNR = DESIGN=$(2) BUILD_DIR=$(1) $(PIN) laypnr -no_splash -threads $(THREADS) -exit -log $(4) $(3)

# equivalence of a netlist with the RTL: $(call EQUIV,top,work dir,netlist,sources)
EQUIV = THREADS=$(THREADS) $(PIN) tools/equiv.sh $(1) $(2) $(3) $(4)

# simulator, and a four-state netlist simulation: $(SIM_RUN) top file_list threads
SIM = poppy
SIM_RUN = tools/simulate.sh

# tool versions, for the run records
TOOL_VERSIONS = { gatesyn --version; laypnr -version; poppy --version; eqcheck --version; } 2>&1

# flat timing of the hierarchy: $(call FLAT_TIMING,log), which starts one single-thread session of the router for
# each mode, corner and level, at most FLAT_JOBS at once
FLAT_JOBS ?= 4
FLAT_CPUS ?= 8-11
FLAT_SESSION := taskset -c $(FLAT_CPUS) laypnr -no_splash -threads 1 -exit
FLAT_TIMING = FLAT_SESSION="$(FLAT_SESSION)" FLAT_JOBS=$(FLAT_JOBS) BUILD=$(BUILD) $(FLAT_SESSION) -log $(1) scripts/check_flat_timing.tcl
