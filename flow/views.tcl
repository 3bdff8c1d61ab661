# Abstract and timing view of a routed level, one corner a session
source flow/common.tcl
load_stage 9_final
set ::clock_tree_built 1

# constraints without the port driver, which the top's own cells replace
set ::env(SDC_BLOCK_VIEW) 1
read_constraints
read_spef $build/9_final.spef

# views
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
puts "wrote the $corner views of $design"
