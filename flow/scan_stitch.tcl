# Scan chain stitch
# Each chain takes the scan flops of one clock port. The flops of a clock are cut by position into as many columns
# as it has chains, and each chain runs along its column and back, so that both ends lie near each other.
set block [ord::get_db_block]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# scan flops by clock port, with their place and scan input
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set scan_input [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master]} {
    set scan_input [[$block findInst "[$inst getName]_scan_mux"] findITerm A2]
  } else {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops [clock_port [$inst findITerm CLK]] [list [$inst getName] $x $y $scan_input]
}
dict for {clock members} $flops {
  puts "scan: [llength $members] flops on clock '$clock'"
}

# attach a net to an output pin that has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# remove the buffers and tie cells that drove a net which nothing reads any more
proc remove_unread_cone {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]] > 0} continue
    set drivers {}
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers > 0} continue
    foreach inst $drivers {
      if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
        return
      }
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $pending} {
          lappend pending [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# chains of each clock
foreach clock [lsort -unique [dict values $scan_chains]] {
  set chains {}
  dict for {chain chain_clock} $scan_chains {
    if {$chain_clock eq $clock} {
      lappend chains $chain
    }
  }
  if {![dict exists $flops $clock]} {
    error "scan: no flops on clock $clock for chains $chains"
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set per_chain [expr {([llength $members] + [llength $chains] - 1) / [llength $chains]}]
  foreach chain $chains {
    set column [lrange $members 0 [expr {$per_chain - 1}]]
    set members [lrange $members $per_chain end]

    # order along the column's long side and back
    # A tall column runs up its west half and down its east half, near the ports on the south edge. A column
    # wider than tall, such as the top's strip, runs east along its south half and back west along its north half,
    # so that each link stays short in x and a vertical cut meets the chain about twice.
    set half [expr {[llength $column] / 2}]
    set xs [lsort -integer [lmap entry $column {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $column {lindex $entry 2}]]
    if {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0]} {
      set by_height [lsort -integer -index 2 $column]
      set out [lsort -integer -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
      set back [lsort -integer -decreasing -index 1 [lrange $by_height $half end]]
    } else {
      set out [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
      set back [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    }
    set order [concat $out $back]

    # No chain ends on a synchronizer's first stage, whose output must feed the second stage alone.
    if {[string match *first_stage* [lindex $order end 0]] && [llength $order] > 1} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    # scan_in to the first flop
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $net
    }

    # each flop to the next
    foreach entry $order {
      [lindex $entry 3] connect $net
      set net [output_net [$block findInst [lindex $entry 0]] QN]
    }

    # last flop to scan_out, in place of the constant that the netlist gave it
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} {
      remove_unread_cone $old
    }
    $output connect $net
    puts "scan: chain $chain on $clock from scan_in\[$chain\] through [llength $order] flops to scan_out\[$chain\]"
  }
}
