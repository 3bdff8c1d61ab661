# Placement stage
source flow/common.tcl
load_stage 4_gplace
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
pad_cells

# port buffers
# Every port that switches gets a buffer of its own, so that the cell behind a port is the same in every mode
# and its load outside does not reach the logic.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
if {[info exists port_buffers_kept] && $port_buffers_kept} {
  keep_port_buffers
}

# electrical repair
estimate_parasitics -placement
repair_electrical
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
