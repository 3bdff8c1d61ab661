# Top level layout settings, 1 GHz grade
# The grade keeps the released top's outline, partition places, strip and grid, and changes what the shorter
# period asks for.
source flow/cep_top.tcl
source flow/pins.tcl

# ports
# The grade drops into the released top's place on the chip, so every pin stands where the released layout has it.
proc place_ports {} {
  copy_pins $::env(PINS_FROM)
}

# reset flops at the port mouths
# Each partition takes rst_n from one flop of the top, and the partitions keep 70% of the period for the reset's
# own tree, so the top's flop for each engine joins that engine's queue region, and the predicate's flop the
# dispatch region beside the predicate's east pins.
rename place_regions place_strip_regions
proc place_regions {} {
  place_strip_regions
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_reset\.engine_reset_n\[(\d)\]} $name -> engine]} {
      set group [$block findGroup engine_$engine]
    } elseif {[regexp {^u_reset\.predicate_reset_n} $name]} {
      set group [$block findGroup dispatch]
    } else {
      continue
    }
    $group addInst $inst
    puts "regions: $name joins [$group getName]"
  }
}

# repair margins
# Flat timing of the hierarchy reads hold 4 to 6 ps worse than a partition alone, so the top's repairs pad hold
# to 10 ps on estimated wires and 8 ps on extracted ones.
set setup_margin 15
set hold_margin 10
set routed_setup_margin 5
set routed_hold_margin 8

# scan enable in the electrical repairs
# scan_en_n runs from one inverter across the strip to the muxes of the four flops with an asynchronous clear, at
# the west pins, the east pins and the ring stop, and carries 30 fF of wire. Sign-off read its slew at up to
# 436 ps against the limit of 320, where the router, which holds scan_en constant, read none, so the repairs take
# scan_en as switching.
set repair_scan_enable 1

# later clock at the predicate column
# The column's tree is long and mostly wire, so it scales less between corners than the top's deep tree, and the
# column's registers are clocked about 40 ps before the top's at the slow corner and about 47 ps after them at the
# fast one. The event inputs need the later edge at the slow corner, where their setup is thinnest, and keep about
# 28 ps of hold at the fast one, so a buffer beside the column's clock pin delays its edge. Two buffers left the
# column's evt_tready output and the event inputs' hold under 4 ps in flat timing.
set predicate_clock_buffers 1
proc adjust_clock_tree {} {
  global predicate_clock_buffers
  set block [ord::get_db_block]
  set pin [[$block findInst u_predicate] findITerm clk]
  set box [$pin getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set before [get_property [get_pins u_predicate/clk] arrival_max_rise]
  # name each buffer apart, the first as the released layout names it
  for {set count 0} {$count < $predicate_clock_buffers} {incr count} {
    set name [expr {$count == 0 ? "predicate_clock_delay" : "predicate_clock_delay_$count"}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins u_predicate/clk] -location [list [expr {$x + 2.0}] $y] \
      -buffer_name $name -net_name $name
  }
  estimate_parasitics -placement
  set after [get_property [get_pins u_predicate/clk] arrival_max_rise]
  puts [format "clock: %d buffers ahead of u_predicate/clk move its edge from %.1f to %.1f ps" \
    $predicate_clock_buffers $before $after]
}
