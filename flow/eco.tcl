# Hold ECO stage
source flow/common.tcl
load_stage 8_route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# pad the ends that sign-off finds short of hold
# Levels that set eco_hold_margin get hold buffers on their extracted routes, up to a margin that covers what the
# router's extraction reads more hopefully than sign-off's. The others pass through unchanged.
if {[info exists eco_hold_margin]} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # repair and legalize
  global_route -start_incremental
  repair_hold $eco_hold_margin
  detailed_placement

  # take the wires off every net that a new buffer touches
  set touched {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $touched} {
        lappend touched [$net getName]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells on [llength $touched] nets"

  # route the touched nets
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
}

save_stage 8_eco
