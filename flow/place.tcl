# Placement stage
source flow/common.tcl
load_stage 4_gplace
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
pad_cells

# electrical repair
estimate_parasitics -placement
repair_design
report_worst_slack -max -digits 3

# setup repair on estimated wires
repair_timing -setup -setup_margin 0
report_worst_slack -max -digits 3

# legal rows
detailed_placement
check_placement -verbose
optimize_mirroring

save_stage 5_place

# timing at the slow corner
estimate_parasitics -placement
source flow/report.tcl
