# Predicate partition constraints, 1 GHz grade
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

# port electrical
set ingress_inputs [get_ports {evt_tvalid evt_tdata*}]
set ingress_outputs [get_ports evt_tready]
set reset [get_ports rst_n]
set event_reset [get_ports evt_rst_n]
set scan_inputs [get_ports scan_in*]
set inputs [get_ports {pv_credit cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set outputs [get_ports {pv_valid pv_key* pv_time* pv_vector* cfg_rvalid cfg_rdata* cfg_rerror scan_out*}]
set_load 10 [all_outputs]
# Timing views are written without a driver, so that the top does not count it twice.
if {![info exists ::env(SDC_BLOCK_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat [get_ports clk] $ingress_inputs $reset $event_reset $scan_inputs $inputs]
}

# event ingress
# These ports join the top's west pins over a few microns of wire, so they keep the top's 65% and add 20 ps for
# that wire and the top's pin buffer. The wire does not shrink with the period, so its allowance stays in ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ingress [expr {$period * 0.65 + 20}]
set_input_delay {*}$outside -max $ingress $ingress_inputs
# The top's tree clocks this column later than the engines, which set the mean arrival, and flat timing of the
# hierarchy read the hold of these paths about 11 ps worse than the column alone, while the top has no rows beside
# the west pins for a hold buffer. So the ingress inputs keep 24 ps of hold in hand here, 4 ps more than in the
# released grade. Each picosecond more costs the top's ingress paths about two of setup at the slow corner.
set pin_hold 24
set_input_delay {*}$outside -min [expr {-$pin_hold}] $ingress_inputs
set_output_delay {*}$outside -max $ingress $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# partition ports
# Each other port meets a flop of the top across the top's strip and a gap of at most 12 um, and a flop of its
# own here, so half the period stands on each side.
set half [expr {$period * 0.5}]
set_input_delay {*}$outside -max $half $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $half $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan inputs
# Chains 2 and 3 come straight from the top's scan_in pins through one buffer, like the event inputs, so they keep
# the same hold in hand.
set_input_delay {*}$outside -max $half $scan_inputs
set_input_delay {*}$outside -min [expr {-$pin_hold}] $scan_inputs

# core reset
# The top drives rst_n from one flop at this column's port mouth, while here it fans out to every register, so 30%
# of the period stands outside.
set_input_delay {*}$outside -max [expr {$period * 0.3}] $reset
set_input_delay {*}$outside -min 0 $reset

# event reset
# evt_rst_n is the top's rst_n pin, with 40% of the period outside the top, and then runs about 210 ps through the
# top's buffers from the south edge to this column. That wire does not shrink with the period, so it keeps 230 ps.
set_input_delay {*}$outside -max [expr {$period * 0.4 + 230}] $event_reset
set_input_delay {*}$outside -min 0 $event_reset
