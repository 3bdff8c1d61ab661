# Engine partition constraints, 1 GHz grade
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
# Shift runs the scan chains at 10 ns.
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan enable by mode
# scan_en is 0 in func and 1 in shift, which also opens every clock gate.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port electrical
set reset [get_ports rst_n]
set inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in* req_valid req_key* req_time* req_vector* req_slot* rec_credit}]
set outputs [get_ports {cfg_rvalid cfg_rdata* cfg_rerror scan_out* req_credit rec_valid rec_key* rec_time* rec_state* rec_start* rec_count*}]
set_load 10 $outputs
# Timing views are written without a driver, so that the top does not count it twice.
if {![info exists ::env(SDC_BLOCK_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat [get_ports clk] $reset $inputs]
}

# partition ports
# Each port meets a flop of the top across the top's strip and a gap of at most 12 um, and a flop of its own here,
# so half the period stands on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {$period * 0.5}]
set_input_delay {*}$outside -max $half $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $half $outputs
set_output_delay {*}$outside -min 0 $outputs

# core reset
# The top drives rst_n from one flop at this partition's port mouth, while here it fans out to every register, so
# 30% of the period stands outside.
set_input_delay {*}$outside -max [expr {$period * 0.3}] $reset
set_input_delay {*}$outside -min 0 $reset
