# Engine partition layout settings, 1 GHz grade
# The grade keeps the released engine's outline, macro columns, grid and clock tree plan, and changes what the
# shorter period asks for.
source flow/cep_engine.tcl
source flow/pins.tcl

# ports
# The grade drops into the released engine's place at the top, so every pin stands where the released layout has it.
proc place_ports {} {
  copy_pins $::env(PINS_FROM)
}

# repair margins
# Flat timing of the hierarchy reads hold inside a partition 4 to 6 ps worse than the partition alone, so the
# repairs pad hold to 10 ps on estimated wires and 8 ps on extracted ones.
set setup_margin 15
set hold_margin 10
set routed_setup_margin 5
set routed_hold_margin 8

# clock tree buffers that the tree builder leaves driving slow edges
# The builder can leave a small buffer on a long branch, whose registers then take their clock late against the
# port budgets (a BUFx6f at 183 ps of estimated slew put the record sender's output registers 69 ps after the mean
# of the port registers). Each tree buffer whose estimated output slew exceeds the bound takes the next larger
# buffer of the tree's list, until none does.
set clock_buffer_slew_ps 100
proc adjust_clock_tree {} {
  global clock_buffers clock_root_buffer clock_buffer_slew_ps
  set sizes [concat $clock_buffers [list $clock_root_buffer]]
  set_wire_rc -clock -layer M5
  for {set round 0} {$round < [llength $sizes]} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![string match clkbuf_* $name]} continue
      set slew [get_property [get_pins $name/Y] slew_max_rise]
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$slew <= $clock_buffer_slew_ps || $size < 0 || $size == [llength $sizes] - 1} continue
      set larger [lindex $sizes [expr {$size + 1}]]
      replace_cell $name $larger
      puts [format "clock: %s drives a %.0f ps edge and takes %s" $name $slew $larger]
      incr resized
    }
    if {$resized == 0} break
  }
}
