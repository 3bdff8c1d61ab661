# Detailed route stage
source flow/common.tcl
load_stage 7_groute
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_extraction_rules_file $platform/rcx_patterns.rules

# route
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1

# repair on extracted wires at every corner
repair_routed $routed_setup_margin $routed_hold_margin $platform/rcx_patterns.rules $build/reports/route_drc.rpt

save_stage 8_route
