# Clock tree stage
source flow/common.tcl
load_stage 5_place
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# clock wires
# The tree is estimated and routed on M4 and up, so its wires take M5's values instead of the platform's
# 51 ohm/um, which would build a deeper tree than the routes need.
set_wire_rc -clock -layer M5

# take the SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well before the registers. They are
# hung on the register tree once it stands.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}
puts "clock: took [llength $sram_clocks] SRAM clock pins off the tree"

# build the tree
set_cts_config -apply_ndr root_only
build_clock_tree $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# hang the SRAM clock pins on the register tree
# Each macro takes the net that drives the nearest leaf buffer of the ungated tree, one buffer above the registers.
# The earlier edge gives the read path from the macros some time, and covers part of the hold that their inputs
# need.
proc ungated {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] isCore] && [ungated $inst]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}
set leaves [leaf_buffers]
puts "clock: [llength $leaves] leaf buffers on the ungated tree"
foreach pin $sram_clocks {
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set distance Inf
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best $leaf
    }
  }
  set net [[$best findITerm A] getNet]
  $pin connect $net
  puts "clock: [[$pin getInst] getName]/clk on [$net getName], above [$best getName], [format %.1f [ord::dbu_to_microns $distance]] um away"
}

# skew that the level's settings add to the tree
if {[llength [info procs adjust_clock_tree]] > 0} {
  adjust_clock_tree
}

# port budgets against the tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 3

# repair on estimated wires at every corner
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 6_cts

# timing after the tree
estimate_parasitics -placement
set stage_label cts
source flow/report.tcl
