# Spare cells
# A level's settings give the cluster centres (spare_clusters) and, where a planned fix needs more gates in one
# place, a group (spare_group) with its own mix. Every cell of a cluster or of a row of the group has its inputs
# tied low through a tie cell of its own, its outputs open, and is kept from optimization. A spare flip-flop is a
# scan flop with an inverter for Q, clocked from the level's clock port before the tree is built and spliced into
# the nearest link of a scan chain on that clock, so that a fix that uses it leaves the tree and the chains alone.

# masters of the spare types
set spare_masters {
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
  tie   TIELOx1_ASAP7_75t_R
}

# mix of a small cluster
# One inverter of the three serves as the AO22's select inverter, because the kit has no multiplexer cell.
set spare_cluster_mix {nand2 nor2 inv inv buf aoi22 oai21 ao22 inv xor2 flop}

# make one spare cell at a place, inputs on the tie net
proc make_spare {name type tie_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [dict get $::spare_masters $type]]
  set inst [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$tie_net eq "NULL" || ($type eq "flop" && $pin in {CLK SE SI})} continue
    $iterm connect $tie_net
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# make a tie cell and its net
proc make_spare_tie {name x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_low]
  set tie [make_spare $name tie NULL $x $y]
  [$tie findITerm L] connect $net
  return $net
}

# clock, scan enable and Q inverter of a spare flop
proc wire_spare_flop {flop} {
  set block [ord::get_db_block]
  [$flop findITerm CLK] connect [$block findNet $::spare_clock]
  [$flop findITerm SE] connect [$block findNet scan_en]
  set output [odb::dbNet_create $block "[$flop getName]_qn"]
  [$flop findITerm QN] connect $output
  set box [$flop getBBox]
  set inverter [make_spare "[$flop getName]_q" inv NULL [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]]]
  [$inverter findITerm A] connect $output
  lappend ::spare_flops $flop
}

# lay a list of spare types out in rows of a given width from a corner, one tie cell a row
proc lay_spares {prefix types x0 y0 width} {
  set row_height 0.27
  set x $x0
  set y $y0
  set row 0
  set tie_net [make_spare_tie ${prefix}_tie_$row $x $y]
  set x [expr {$x + 0.2}]
  set counts {}
  foreach type $types {
    dict incr counts $type
    set name [format "%s_%s_%d" $prefix $type [expr {[dict get $counts $type] - 1}]]
    set inst [make_spare $name $type $tie_net $x $y]
    if {$type eq "flop"} {
      wire_spare_flop $inst
    }
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + ($type eq "flop" ? 0.2 : 0)}]
    if {$x > $x0 + $width} {
      incr row
      set x $x0
      set y [expr {$y + $row_height}]
      set tie_net [make_spare_tie ${prefix}_tie_$row $x $y]
      set x [expr {$x + 0.2}]
    }
  }
}

# splice each spare flop into the nearest link of a chain on its clock
# A link is a scan flop whose QN reaches exactly one scan input, the SI pin of a scan flop or the free input of the
# multiplexer before a flop with an asynchronous reset. The chain's last flop, which drives scan_out, is no link.
proc splice_spare_flops {} {
  set block [ord::get_db_block]
  set links {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFFASRHQN* $master]} continue
    if {[clock_port [$inst findITerm CLK]] ne $::spare_clock} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set readers {}
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "A2" && [string match *_scan_mux [[$iterm getInst] getName]])} {
        lappend readers $iterm
      }
    }
    if {[llength $readers] != 1} continue
    set box [$inst getBBox]
    lappend links [list $inst [$box xMin] [$box yMin] [lindex $readers 0]]
  }
  puts "spares: [llength $links] chain links on $::spare_clock"
  foreach flop $::spare_flops {
    set box [$flop getBBox]
    set best -1
    set distance Inf
    set index 0
    foreach link $links {
      set gap [expr {abs([lindex $link 1] - [$box xMin]) + abs([lindex $link 2] - [$box yMin])}]
      if {$gap < $distance} {
        set distance $gap
        set best $index
      }
      incr index
    }
    if {$best < 0} {
      error "spares: no chain link for [$flop getName]"
    }
    lassign [lindex $links $best] previous - - reader
    set links [lreplace $links $best $best]
    set net [[$previous findITerm QN] getNet]
    $reader disconnect
    [$flop findITerm SI] connect $net
    $reader connect [[$flop findITerm QN] getNet]
    puts [format "spares: %s spliced after %s, %.1f um away" [$flop getName] [$previous getName] \
      [ord::dbu_to_microns $distance]]
  }
}

# cluster centres on a grid over a box, less those within a margin of a macro or partition
proc spare_grid {box columns rows {margin 2.0}} {
  lassign $box left bottom right top
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    lappend blocks [list [expr {[ord::dbu_to_microns [$bbox xMin]] - $margin}] \
      [expr {[ord::dbu_to_microns [$bbox yMin]] - $margin}] [expr {[ord::dbu_to_microns [$bbox xMax]] + $margin}] \
      [expr {[ord::dbu_to_microns [$bbox yMax]] + $margin}]]
  }
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $rows}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + ($column + 0.5) * ($right - $left) / $columns}]
      set free 1
      foreach blocked $blocks {
        lassign $blocked x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set free 0
        }
      }
      if {$free} {
        lappend centres [list $x $y]
      }
    }
  }
  return $centres
}

# mean place of the registers whose names match a pattern
proc spare_centre {patterns} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no register matches $patterns"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts [format "spares: %d registers of %s centre on %.1f %.1f" [llength $xs] $patterns $x $y]
  return [list $x $y]
}

# the scan input that a chain net reaches, or its end, through the buffers and inverters that timing-driven
# placement may put on it
proc next_scan_flop {net end} {
  set block [ord::get_db_block]
  set pending [list $net]
  set seen {}
  set found {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[$current getName] in $seen} continue
    lappend seen [$current getName]
    if {$current eq $end} {
      return end
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {$pin eq "A2" && [string match *_scan_mux [$inst getName]]} {
        lappend found [$block findInst [string range [$inst getName] 0 end-9]]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# report each chain's length as the stitch does, now with the spares in it
proc report_chains {} {
  set block [ord::get_db_block]
  foreach {chain clock} $::scan_chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {1} {
      set flops [next_scan_flop $net $end]
      if {$flops eq "end"} break
      if {[llength $flops] != 1} {
        error "spares: chain $chain reaches [llength $flops] scan inputs from [$net getName]"
      }
      set net [[[lindex $flops 0] findITerm QN] getNet]
      incr length
      if {$length > [llength [$block getInsts]]} {
        error "spares: chain $chain does not end"
      }
    }
    puts "scan: chain $chain on $clock from scan_in\[$chain\] through $length flops to scan_out\[$chain\]"
  }
}

# place the clusters and the group, then splice the flops
proc place_spares {} {
  set ::spare_flops {}
  set before [llength [[ord::get_db_block] getInsts]]
  set number 0
  foreach centre [spare_clusters] {
    lassign $centre x y
    lay_spares [format spare_c%02d $number] $::spare_cluster_mix [expr {$x - 1.5}] $y 3.0
    incr number
  }
  if {[llength [info procs spare_group]] > 0} {
    lassign [spare_group] x y width
    set types {}
    foreach {type count} $::spare_group_mix {
      lappend types {*}[lrepeat $count $type]
    }
    lay_spares spare_group $types [expr {$x - $width / 2}] $y $width
    puts [format "spares: group of %d cells at %.1f %.1f" [llength $types] $x $y]
  }
  splice_spare_flops
  report_chains

  # keep the gates and their ties from optimization
  # The flip-flops stay free, because the tree builder stops on a sink that is kept.
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
    if {[string match *_tie* [$inst getName]]} {
      [[$inst findITerm L] getNet] setDoNotTouch 1
    }
  }
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
  puts "spares: $number clusters and [llength $::spare_flops] flip-flops, $added cells in all"
}
