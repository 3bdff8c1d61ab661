# Global placement stage
source flow/common.tcl
load_stage 3_pdn
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
pad_cells

# regions of the level's cell groups
if {[llength [info procs place_regions]] > 0} {
  place_regions
}

# first placement
global_placement -timing_driven -density $place_density -random_seed 1

# scan chains by position
source flow/scan_stitch.tcl

# place again with the chains
global_placement -incremental -timing_driven -density $place_density

# release the regions
# The regions hold their groups during global placement only, because the legalizer keeps every cell of no group
# out of a region, also the buffers that the later repairs add beside a group's registers.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# spare cells where the level plans them
if {[llength [info procs place_spares]] > 0} {
  place_spares
}

save_stage 4_gplace
