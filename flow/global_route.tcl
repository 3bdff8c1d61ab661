# Global route stage
source flow/common.tcl
load_stage 6_cts
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# noise repair where the level leaves it out
if {[info exists noise_repair] && !$noise_repair} {
  skip_noise_repair
}

# routing capacity
# M1 holds the cells' pins and rails and takes no global routes.
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment
set_global_routing_layer_adjustment M2 $route_adjustment_m2
file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# repair on the global routes at every corner
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

# antennas
if {[check_antennas] > 0} {
  repair_antennas
  check_antennas
}

save_stage 7_groute

# timing on the global routes
estimate_parasitics -global_routing
set stage_label groute
source flow/report.tcl
