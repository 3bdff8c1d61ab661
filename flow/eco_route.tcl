# ECO: route the changed nets around every other wire
# The router moves neighbours and rips up nets that it was not asked to touch, so this session holds every other
# net as a special net, whose wires it keeps as they are. It reads the patched DEF, because a database that was
# saved with the router's state cannot be made to hold its wires so. Where the held wires shut a pin of a changed
# net in, the signal nets whose wires pass over that pin are let go and routed anew with the changed nets, and so are
# the held signal nets in a violation that a route leaves; a clock net is never let go. The nets routed here are
# written to eco_routed.txt.
source flow/common.tcl
read_def $build/8_patch.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# nets to route
set file [open $build/eco_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file

# signal nets whose wires or vias on M1 and M2 pass over a cell with a changed pin may give way
# They stay as they are, and the router moves them only where it needs their room. A clock net never gives way.
set is_changed {}
foreach name $changed {
  dict set is_changed $name 1
}
proc overlaps {grid bin x0 y0 x1 y1} {
  for {set gx [expr {$x0 / $bin}]} {$gx <= $x1 / $bin} {incr gx} {
    for {set gy [expr {$y0 / $bin}]} {$gy <= $y1 / $bin} {incr gy} {
      if {![dict exists $grid "$gx,$gy"]} continue
      foreach box [dict get $grid "$gx,$gy"] {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
          return 1
        }
      }
    }
  }
  return 0
}
set yield_mode [expr {[info exists ::env(ECO_YIELD)] ? $::env(ECO_YIELD) : "none"}]
if {$yield_mode ni {none cells pins}} {
  error "eco: ECO_YIELD is $yield_mode, not none, cells or pins"
}
set bin 2000
set grid {}
foreach name [expr {$yield_mode eq "none" ? {} : $changed}] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {$yield_mode eq "cells"} {
      set box [$inst getBBox]
      set boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    } else {
      set boxes {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set box [odb::Rect]
          $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          [$inst getTransform] apply $box
          lappend boxes [list [expr {[$box xMin] - 54}] [expr {[$box yMin] - 54}] [expr {[$box xMax] + 54}] \
            [expr {[$box yMax] + 54}]]
        }
      }
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      for {set gx [expr {$x0 / $bin}]} {$gx <= $x1 / $bin} {incr gx} {
        for {set gy [expr {$y0 / $bin}]} {$gy <= $y1 / $bin} {incr gy} {
          dict lappend grid "$gx,$gy" $box
        }
      }
    }
  }
}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set yielding {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $is_changed [$net getName]] || [$net getSigType] eq "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [$via getName] ni {VIA12 VIA23}} continue
    } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
      continue
    }
    if {[overlaps $grid $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend yielding [$net getName]
      dict set is_changed [$net getName] 1
      break
    }
  }
}
puts "eco: [llength $yielding] signal nets may give way"

# hold every other routed net as special wires of the same shapes
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $is_changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      set origin [$via getBBox]
      set x [expr {[$shape xMin] - [$origin xMin]}]
      set y [expr {[$shape yMin] - [$origin yMin]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: held $held nets as $shapes special shapes, [llength $changed] nets to route"

# route the changed nets alone, and let go of the held signal nets over each pin that has no way in
# A wire or via on M1 to M3 within a track and a half of the pin's shapes counts as over the pin.
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set box [odb::Rect]
      $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $box
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
set halo 54
set access_layers {M1 M2 M3 V1 V2}
set released {}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment
set_global_routing_layer_adjustment M2 $route_adjustment_m2
file mkdir $build/reports
for {set round 0} {$round < 50} {incr round} {
  # the router checks every pin's way in before it routes anything, and stops if one has none; held nets are let
  # go around each pin that has no way in, and then in each violation that a route leaves
  utl::teeStringBegin
  set failed [catch {
    global_route -congestion_report_file $build/reports/eco_congestion.rpt -verbose
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
      -droute_end_iter 64 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  set freed {}
  if {!$failed} {
    # held signal nets in a violation that the route left give way too
    set file [open $build/reports/eco_drc.rpt]
    set report [read $file]
    close $file
    set violations [regexp -all {violation type:} $report]
    puts "eco: round $round left $violations violations"
    if {$violations == 0} break
    foreach {line name} [regexp -all -inline {net:(\S+)} $report] {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND} || [lsearch -exact $freed $net] >= 0} continue
      if {[$net getSigType] eq "CLOCK"} {
        error "eco: a violation involves the held clock net $name"
      }
      lappend freed $net
      puts "eco: $name lies in a violation that the route left, and is routed anew"
    }
    if {[llength $freed] == 0} {
      error "eco: $violations violations remain among the routed nets alone"
    }
  }
  set shut [expr {$failed ? [regexp -all -inline {No access point for (\S+)/(\S+) } $output] : {}}]
  if {$failed && ($message ne "DRT-0073" || [llength $shut] == 0)} {
    error "eco: routing failed: $message"
  }
  foreach {line inst_name pin_name} $shut {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: the router names $inst_name, which the layout lacks"
    }
    set boxes [pin_boxes [$inst findITerm $pin_name]]
    set found 0
    foreach net [$block getNets] {
      if {![$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $released} continue
      set over 0
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set layer [[$via getBottomLayer] getName]
            set layer [expr {$layer eq "M1" ? "V1" : $layer eq "M2" ? "V2" : "V3"}]
          } else {
            set layer [[$sbox getTechLayer] getName]
          }
          if {$layer ni $access_layers} continue
          foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$sbox xMax] > $x0 - $halo && [$sbox xMin] < $x1 + $halo && [$sbox yMax] > $y0 - $halo
                && [$sbox yMin] < $y1 + $halo} {
              set over 1
            }
          }
        }
      }
      if {!$over} continue
      if {[$net getSigType] eq "CLOCK"} {
        error "eco: $inst_name/$pin_name has no way in past the clock net [$net getName]"
      }
      if {[lsearch -exact $freed $net] < 0} {
        lappend freed $net
      }
      incr found
      puts "eco: [$net getName] lies over $inst_name/$pin_name, which has no way in, and is routed anew"
    }
    if {$found == 0} {
      error "eco: $inst_name/$pin_name has no way in, and no held signal net lies over it"
    }
  }
  foreach net $freed {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    lappend released [$net getName]
    lappend changed [$net getName]
  }
}
if {$round == 50} {
  error "eco: the route does not close after 50 rounds"
}
puts "eco: [llength $released] held nets let go, [llength $changed] nets routed, [llength $yielding] may have given way"
set file [open $build/eco_routed.txt w]
puts $file [join [lsort [concat $changed $yielding]] \n]
close $file

write_def $build/8_scratch.def
puts "saved $build/8_scratch.def"
