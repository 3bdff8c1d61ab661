# Top level constraints, 1 GHz grade
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
# Shift runs the scan chains at 10 ns.
set core_period 1000
set period [expr {$mode eq "shift" ? 10000 : $core_period}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring_clk
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# ring to core crossing
# The ring stop and the configuration master hand each access over by a four-phase request and acknowledge, each
# through a two-flop synchronizer, and hold the word and the answer steady until the other side has taken them.
# So every path between the two clocks is bounded to one core period, without latency, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# scan enable by mode
# scan_en is 0 in func and 1 in shift, which also opens every clock gate.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port electrical
set_load 10 [all_outputs]
if {![info exists ::env(SDC_BLOCK_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk rst_n ring_rst_n evt_tvalid evt_tdata* match_tready ring_in_* scan_in*}]
}
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# event ingress, 65% of the core period outside
set ingress [expr {$period * 0.65}]
set_input_delay {*}$core -max $ingress [get_ports {evt_tvalid evt_tdata*}]
set_input_delay {*}$core -min 0 [get_ports {evt_tvalid evt_tdata*}]
set_output_delay {*}$core -max $ingress [get_ports evt_tready]
set_output_delay {*}$core -min 0 [get_ports evt_tready]

# match output, 45% of the core period outside
set match [expr {$period * 0.45}]
set_input_delay {*}$core -max $match [get_ports match_tready]
set_input_delay {*}$core -min 0 [get_ports match_tready]
set_output_delay {*}$core -max $match [get_ports {match_tvalid match_tdata*}]
set_output_delay {*}$core -min 0 [get_ports {match_tvalid match_tdata*}]

# register ring, 40% of the ring period outside
# ring_rst_n is released synchronously to ring_clk, so it is timed like the ring data, for recovery and removal at
# the ring input register and at ring_out_valid.
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# core reset
# rst_n is released synchronously to clk and clears evt_tready and match_tvalid at once, so it is timed like data
# for recovery and removal at those flops, with 40% of the period outside.
set reset [expr {$period * 0.4}]
set_input_delay {*}$core -max $reset [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan chains
# Chain 0 runs on ring_clk and the others on clk, with 40% of each period outside.
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[0]}]
set scan_core_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set scan_core_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core -max $reset $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max $reset $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
