# Metal-only ECO: connect spare cells
source flow/common.tcl
read_db $::env(ECO_START)
puts "loaded $::env(ECO_START)"
source $::env(ECO_GATES)
set block [ord::get_db_block]

# find a register by its name in the RTL
# Synthesis appends the kind of flop to each register's name, as in access_valid$_SDFF_PP0_.
proc find_register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {$inst_name eq $name || [string equal -length [expr {[string length $name] + 1}] $inst_name "$name\$"]} {
      return $inst
    }
  }
  error "eco: no register $name"
}
proc place_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

# note every net whose connections change
set changed {}
proc mark_changed {net} {
  if {$net ne "NULL" && [$net getName] ni $::changed} {
    lappend ::changed [$net getName]
  }
}

# signals of the base
set signals {}
foreach {signal register} $eco_register_outputs {
  set net [[[find_register $register] findITerm QN] getNet]
  dict set signals $signal $net
  puts "eco: $signal is [$net getName], QN of $register"
}

# free spare cells by type, with their places
set free {}
set group_xs {}
set group_ys {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+|group)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster type index]} continue
  lassign [place_of $inst] x y
  dict lappend free $type [list $inst $x $y]
  if {$cluster eq "group"} {
    lappend group_xs $x
    lappend group_ys $y
  }
}
set group_x [expr {[tcl::mathop::+ {*}$group_xs] / [llength $group_xs]}]
set group_y [expr {[tcl::mathop::+ {*}$group_ys] / [llength $group_ys]}]
puts [format "eco: spare group centred on %.1f %.1f" [ord::dbu_to_microns $group_x] [ord::dbu_to_microns $group_y]]

# take the free spare of a type nearest a place, by default the group's centre
proc take_spare {type {anchor {}}} {
  if {$anchor eq {}} {
    set anchor [list $::group_x $::group_y]
  }
  lassign $anchor x y
  set cells [dict get $::free $type]
  if {[llength $cells] == 0} {
    error "eco: no spare $type left"
  }
  set best 0
  set distance Inf
  set index 0
  foreach cell $cells {
    set gap [expr {abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best $index
    }
    incr index
  }
  dict set ::free $type [lreplace $cells $best $best]
  set inst [lindex $cells $best 0]
  $inst setDoNotTouch 0
  lappend ::used $inst
  return $inst
}
set used {}

# the core reset where it comes nearest the group
# The reset reaches the registers through buffers alone, so any net of that tree carries rst_n itself.
set pending [list [[$block findBTerm rst_n] getNet]]
set reset_net NULL
set distance Inf
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    lappend pending $output
    lassign [place_of $inst] x y
    set gap [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$gap < $distance} {
      set distance $gap
      set reset_net $output
    }
  }
}
if {$reset_net eq "NULL"} {
  error "eco: no buffered rst_n net"
}
dict set signals reset_n $reset_net
puts [format "eco: reset_n is %s, driven %.1f um from the group" [$reset_net getName] [ord::dbu_to_microns $distance]]

# new signals of the patch
proc signal_net {signal} {
  if {![dict exists $::signals $signal]} {
    dict set ::signals $signal [odb::dbNet_create [ord::get_db_block] eco_$signal]
  }
  return [dict get $::signals $signal]
}

# move one input of a spare from its tie to a signal
proc connect_input {inst pin signal} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  mark_changed $tie
  if {$tie ne "NULL"} {
    $tie setDoNotTouch 0
  }
  $iterm disconnect
  set net [signal_net $signal]
  $iterm connect $net
  mark_changed $net
}

# drive a signal from a spare's output
proc connect_output {inst pin signal} {
  set net [signal_net $signal]
  [$inst findITerm $pin] connect $net
  mark_changed $net
}

# gates that stand beside a register
set anchors {}
if {[info exists eco_anchors]} {
  foreach {signal register} $eco_anchors {
    dict set anchors $signal [place_of [find_register $register]]
  }
}

# the complement of each taken-over register input
# Where an inverter drives the register's data, its input is the complement and the inverter is left without a
# load, so the path gains no stage. Elsewhere a spare inverter beside the register makes it.
foreach {complement register output} $eco_register_inputs {
  set flop [find_register $register]
  set data [[$flop findITerm D] getNet]
  mark_changed $data
  dict set anchors $output [place_of $flop]
  set driver NULL
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match INV* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    dict set signals $complement $net
    mark_changed $net
    puts "eco: $complement is [$net getName], the input of [$driver getName] that drives $register"
  } else {
    set inverter [take_spare inv [place_of $flop]]
    dict set signals old_$complement $data
    connect_input $inverter A old_$complement
    connect_output $inverter Y $complement
    puts "eco: $complement comes from [$inverter getName] on [$data getName], the data of $register"
  }
}

# the register bits on spare flops
foreach {name next q} $eco_flops {
  set flop [take_spare flop]
  set inverter [$block findInst "[$flop getName]_q"]
  $inverter setDoNotTouch 0
  lappend used $inverter
  connect_input $flop D $next
  connect_output $inverter Y $q
  puts "eco: $name on [$flop getName], Q from [$inverter getName]"
}

# the gates, each one that drives a register's data nearest that register
foreach {type pins output} $eco_gates {
  set inst [take_spare $type [expr {[dict exists $anchors $output] ? [dict get $anchors $output] : {}}]]
  foreach {pin signal} $pins {
    connect_input $inst $pin $signal
  }
  connect_output $inst Y $output
}

# hand each taken-over register input to its new gate
foreach {complement register output} $eco_register_inputs {
  set iterm [[find_register $register] findITerm D]
  $iterm disconnect
  $iterm connect [signal_net $output]
  puts "eco: $register takes its data from [[signal_net $output] getName]"
}

# keep the used cells and the ties as they were kept in the base
foreach inst $used {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# take the wires off every changed net
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $build/eco_nets.txt w]
puts $file [join [lsort $changed] \n]
close $file
set flops [llength [lsearch -all -inline -regexp [lmap inst $used {$inst getName}] {_flop_\d+$}]]
puts "eco: [llength $used] spare cells connected ($flops flip-flops), [llength $changed] nets to route"

write_def $build/8_patch.def
puts "saved $build/8_patch.def"
