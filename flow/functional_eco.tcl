# Functional ECO stage
source flow/common.tcl
read_db $::env(ECO_START)
puts "loaded $::env(ECO_START)"
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
file mkdir $build/reports

# note every instance's cell and place, and every net's pins
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# trace the scan chains of the start database
# A chain runs from its scan_in port through each flop's scan input and QN output, and through any buffers on the
# way, to its scan_out port.
proc scan_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [$inst findITerm SI]
  }
  set mux [[ord::get_db_block] findInst "[$inst getName]_scan_mux"]
  if {$mux ne "NULL"} {
    return [$mux findITerm A2]
  }
  return NULL
}
proc next_in_chain {net} {
  set pending [list $net]
  for {set step 0} {$step < 64 && [llength $pending] > 0} {incr step} {
    set next {}
    foreach current $pending {
      if {[llength [$current getBTerms]] > 0 && [[lindex [$current getBTerms] 0] getIoType] eq "OUTPUT"} {
        return [list port [lindex [$current getBTerms] 0]]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          return [list flop $inst]
        }
        if {$pin eq "A2" && [string match *_scan_mux [$inst getName]]} {
          return [list flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]]
        }
        if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set pending $next
  }
  return {}
}
proc trace_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set chains {}
  foreach chain [dict keys $scan_chains] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set next [next_in_chain $net]
      if {[llength $next] == 0} {
        error "eco: scan chain $chain breaks after [llength $flops] flops"
      }
      lassign $next kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          error "eco: scan chain $chain ends on [$object getName]"
        }
        break
      }
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    }
    dict set chains $chain $flops
  }
  return $chains
}
set chains [trace_chains]
dict for {chain flops} $chains {
  puts "eco: scan chain $chain holds [llength $flops] flops in the start database"
}

# take out the fill, which the new cells need room from, and follow the edits in the global router
remove_fillers
global_route -start_incremental

# read the logic patch
source $::env(ECO_PATCH)
proc patch_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: the patch names $name, which the start database lacks"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[$inst getId]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# add the patch's cells
set added {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend added $inst
}

# add the new registers as scan flops of the same drive and threshold
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master pins clock
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    error "eco: the new register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] [escaped $name]]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend added $inst
  lappend new_flops [list $inst $clock]
}
puts "eco: added [llength $added] cells, [llength $new_flops] of them flops"

# move the changed pins to the patch's nets
set loose {}
foreach entry $eco_reconnects {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the patch reconnects $name, which the start database lacks"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  if {$old ne "NULL"} {
    lappend loose $old
  }
}
puts "eco: moved [llength $eco_reconnects] pins to new logic"

# sweep the logic that nothing reads any more
# Only plain logic goes. Registers, clock gates, macros, port buffers and the clock tree stay.
proc unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}
set loose_names {}
foreach net $loose {
  lappend loose_names [$net getName]
}
set swept 0
while {[llength $loose_names] > 0} {
  set loose_names [lassign $loose_names name]
  set net [$block findNet $name]
  if {$net eq "NULL" || ![unread $net]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set removable [expr {[llength $drivers] > 0}]
  foreach inst $drivers {
    if {[regexp {^(DFF|SDF|ICG|TAPCELL)} [[$inst getMaster] getName]] || [$inst isBlock]} {
      set removable 0
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL"} continue
      if {[$iterm isOutputSignal] && ![unread $other]} {
        set removable 0
      }
      if {[$iterm isInputSignal] && ([llength [$other getBTerms]] > 0 || [$other getSigType] eq "CLOCK")} {
        set removable 0
      }
    }
  }
  if {!$removable} continue
  foreach inst $drivers {
    set outputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} continue
      if {[$iterm isInputSignal]} {
        lappend loose_names [$other getName]
      } elseif {$other ne $net} {
        lappend outputs $other
      }
    }
    odb::dbInst_destroy $inst
    foreach other $outputs {
      odb::dbNet_destroy $other
    }
    incr swept
  }
  odb::dbNet_destroy $net
}
puts "eco: swept $swept cells that drove nothing"

# place each new cell at the mean of the cells that it connects to
# Nets with many pins, such as resets and enables, would pull every cell to the middle, so they are left out.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc mean {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set anchors {}
set links {}
foreach inst $added {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $new_names [$neighbour getName]]} {
        lappend moving $neighbour
      } else {
        lappend fixed [centre $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  dict set anchors $inst $fixed
  dict set links $inst $moving
}

# pull each new flop toward the flops of its clock as hard as toward its data, so that it joins their leaf and
# their scan chain without a long wire
foreach entry $new_flops {
  lassign $entry inst clock
  set siblings {}
  foreach name [dict get $eco_clocks $clock] {
    set sibling [$block findInst $name]
    if {$sibling ne "NULL"} {
      lappend siblings [centre $sibling]
    }
  }
  set fixed [dict get $anchors $inst]
  if {[llength $siblings] > 0} {
    set weight [expr {max(1, [llength $fixed] + [llength [dict get $links $inst]])}]
    dict set anchors $inst [concat $fixed [lrepeat $weight [mean $siblings]]]
  }
}
set all_fixed {}
dict for {inst fixed} $anchors {
  lappend all_fixed {*}$fixed
}
set middle [mean $all_fixed]
set position {}
foreach inst $added {
  dict set position $inst $middle
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set points [dict get $anchors $inst]
    foreach neighbour [dict get $links $inst] {
      lappend points [dict get $position $neighbour]
    }
    if {[llength $points] > 0} {
      dict set position $inst [mean $points]
    }
  }
}
foreach inst $added {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# legalize the new cells alone, a site apart, so that the router reaches their pins among the old ones
# The old cells are fixed meanwhile and get their own status back afterwards.
proc hold_old_cells {hold} {
  global new_names held_status
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $new_names [$inst getName]] || [$inst isBlock]} continue
    if {$hold} {
      dict set held_status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } elseif {[dict exists $held_status $inst]} {
      $inst setPlacementStatus [dict get $held_status $inst]
    }
  }
}
proc changed_old_cells {} {
  global before_cells
  set block [ord::get_db_block]
  set moved {}
  set resized {}
  dict for {name entry} $before_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match FILLER* [lindex $entry 0]]} continue
    if {[[$inst getMaster] getName] ne [lindex $entry 0]} {
      lappend resized $name
    }
    if {[$inst getLocation] ne [lrange $entry 1 2]} {
      lappend moved $name
    }
  }
  list $moved $resized
}
set_placement_padding -instances [get_cells eco_*] -left 1 -right 1
hold_old_cells 1
detailed_placement
hold_old_cells 0
lassign [changed_old_cells] moved resized
puts "eco: new cells legalized, [llength $moved] old cells moved"

# hang each new flop on the clock net of its nearest sibling
proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best NULL
  set distance Inf
  foreach other $candidates {
    lassign [centre $other] other_x other_y
    set gap [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best $other
    }
  }
  return $best
}
foreach entry $new_flops {
  lassign $entry inst clock
  set siblings {}
  foreach name [dict get $eco_clocks $clock] {
    set sibling [$block findInst $name]
    if {$sibling ne "NULL"} {
      lappend siblings $sibling
    }
  }
  set best [nearest $inst $siblings]
  if {$best eq "NULL"} {
    error "eco: no sibling of [$inst getName] in the start database"
  }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  puts "eco: [$inst getName] joins clock net [$leaf getName] beside [$best getName]"
}

# splice each new flop into a chain before the nearest chain flop, and take that flop's scan enable
# A flop on the same clock leaf is taken where there is one, because a shift between flops of one leaf has the least
# skew to hold against.
set chain_of {}
dict for {chain flops} $chains {
  foreach flop $flops {
    dict set chain_of $flop $chain
  }
}
set scan_flops [lmap flop [dict keys $chain_of] {expr {[string match SDFH* [[$flop getMaster] getName]] ? $flop : [continue]}}]
set inserted {}
foreach entry $new_flops {
  lassign $entry inst clock
  set leaf_flops {}
  foreach name [dict get $eco_clocks $clock] {
    set sibling [$block findInst $name]
    if {$sibling ne "NULL" && [lsearch -exact $scan_flops $sibling] >= 0} {
      lappend leaf_flops $sibling
    }
  }
  set best [nearest $inst [expr {[llength $leaf_flops] > 0 ? $leaf_flops : $scan_flops}]]
  set target [scan_input $best]
  set feed [$target getNet]
  $target disconnect
  [$inst findITerm SI] connect $feed
  $target connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  dict incr inserted [dict get $chain_of $best]
  puts "eco: [$inst getName] joins scan chain [dict get $chain_of $best] before [$best getName]"
}

# check the chains again and note their lengths
set chain_lines {}
dict for {chain flops} [trace_chains] {
  set expected [expr {[llength [dict get $chains $chain]] + ([dict exists $inserted $chain] ? [dict get $inserted $chain] : 0)}]
  if {[llength $flops] != $expected} {
    error "eco: scan chain $chain holds [llength $flops] flops, not $expected"
  }
  lappend chain_lines "scan: chain $chain on [dict get $scan_chains $chain] from scan_in\[$chain\] through [llength $flops] flops to scan_out\[$chain\]"
  puts [lindex $chain_lines end]
}

# route the new nets globally, so that repair sees their wires
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair the new logic, with every old cell left as it is
# Each old cell that is moved or resized counts against the specification's limit for the ECO, so repair starts on
# new cells and new buffers alone, and never moves a cell or touches the clock tree.
proc touch_old_cells {allowed} {
  global new_names own_touch
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $new_names $name]} continue
    if {![dict exists $own_touch $name]} {
      dict set own_touch $name [$inst isDoNotTouch]
    }
    if {$allowed eq "all"} {
      $inst setDoNotTouch [dict get $own_touch $name]
    } else {
      $inst setDoNotTouch [expr {[dict get $own_touch $name] || ![dict exists $allowed $name]}]
    }
  }
}
set own_touch {}
set eco_setup_margin 25
set repair_options {-skip_cell_moves -skip_placing_again -skip_last_gasp}
global_route -start_incremental
touch_old_cells {}
hold_old_cells 1
repair_design
repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_options
report_worst_slack -max -digits 3

# resize old logic ahead of the new cells where they alone could not repair setup
# Only plain logic within a few levels before a new cell may change, never a register or a clock buffer.
set eco_fan_in_levels 8
if {[sta::worst_slack_cmd max] < $eco_setup_margin * 1e-12} {
  set allowed {}
  set visited $new_names
  set frontier {}
  foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend frontier $inst
    }
  }
  for {set level 0} {$level < $eco_fan_in_levels} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set name [$source getName]
          if {[dict exists $visited $name] || [regexp {^(DFF|SDF|ICG|TIE|fakeram)} [[$source getMaster] getName]]} continue
          dict set visited $name 1
          lappend next $source
          if {[dict exists $before_cells $name]} {
            dict set allowed $name 1
          }
        }
      }
    }
    set frontier $next
  }
  puts "eco: [dict size $allowed] old cells within $eco_fan_in_levels levels before new cells may be resized"
  touch_old_cells $allowed
  dict for {name flag} $allowed {
    set inst [$block findInst $name]
    $inst setPlacementStatus [dict get $held_status $inst]
  }
  repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap} {*}$repair_options
  foreach name [dict keys $allowed] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
  touch_old_cells {}
  report_worst_slack -max -digits 3
}

# repair hold of the new paths with more in hand than the level's margin, with every old net left as it is
# The new flops take cfg_wdata straight from the ports, whose paths the router's extraction reads a few ps more
# hopefully than sign-off. Old paths keep the margin that revision A's sign-off passed with.
set eco_hold_margin 10
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $before_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_hold $eco_hold_margin
foreach net $held_nets {
  $net setDoNotTouch 0
}
touch_old_cells all
hold_old_cells 0

# legalize the repair's buffers
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    dict set new_names [$inst getName] 1
  }
}
hold_old_cells 1
detailed_placement
hold_old_cells 0
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# take the wires off every net whose pins changed or whose cells moved
lassign [changed_old_cells] moved resized
set changed_cells {}
foreach name [concat $moved $resized] {
  dict set changed_cells $name 1
}
set route_names {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend route_names $name
  }
}
set rerouted [llength $route_names]
set removed_nets {}
foreach name [dict keys $before_nets] {
  if {[$block findNet $name] eq "NULL"} {
    lappend removed_nets $name
  }
}
puts "eco: [llength $moved] old cells moved, [llength $resized] resized, $rerouted nets to route again,\
  [llength $removed_nets] nets removed"
foreach name [lrange [concat $moved $resized] 0 19] {
  puts "eco: changed old cell $name"
}

# count what the ECO changed
set added_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added_cells
  }
}
set removed_cells 0
dict for {name entry} $before_cells {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $entry 0]]} {
    incr removed_cells
  }
}
puts "summary eco added $added_cells removed $removed_cells moved [llength $moved] resized [llength $resized] rerouted $rerouted"

# hand the nets to route, the new flops and the chains to the routing and final sessions
# The routing session routes the listed nets around every other wire, which stays as the start database has it.
set file [open $build/eco_nets.txt w]
puts $file [join [lsort $route_names] \n]
close $file
set file [open $build/eco_new_flops.txt w]
puts $file [join [lsort [lmap entry $new_flops {[lindex $entry 0] getName}]] \n]
close $file
set file [open $build/eco_chains.txt w]
puts $file [join $chain_lines \n]
close $file
write_def $build/8_patch.def
puts "saved $build/8_patch.def"
