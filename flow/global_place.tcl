# Global placement stage
source flow/common.tcl
load_stage 3_pdn
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
pad_cells

# first placement
global_placement -timing_driven -density $place_density -random_seed 1

# scan chains by position
source flow/scan_stitch.tcl

# place again with the chains
global_placement -incremental -timing_driven -density $place_density

save_stage 4_gplace
