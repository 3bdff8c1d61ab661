# Top level layout settings

# outline
# West to east: the predicate column (20.7 um), a 6 um gap, four engines of 99.0 um with 6 um between them, and
# 6 um on the east for the match output's wires. Under the engines lies the top's own strip of 70 rows (18.9 um),
# and the engines (197.1 um) stand on it. 8,276 sites by 800 rows give a 446.9 x 216.0 um core, and with 0.54 um
# margins a die of 448.0 x 217.1 um.
set core_rows 800
set core_sites 8276
set core_margin 0.54
set top_layer M7
set macro_halo 1.0
set strip_height 18.9
set partition_gap 6.0

# partitions
# The predicate stands against the west edge of the core, as tall as the core. The engines stand in one row on the
# strip, with their ports facing south.
proc place_blocks {} {
  global strip_height partition_gap
  set core [ord::get_core_area]
  set block [ord::get_db_block]
  set predicate [$block findInst u_predicate]
  place_macro -macro_name u_predicate -location [list [lindex $core 0] [lindex $core 1]] -orientation R0
  set x [expr {[ord::dbu_to_microns [[$predicate getBBox] xMax]] + $partition_gap}]
  set y [expr {[lindex $core 1] + $strip_height}]
  for {set engine 0} {$engine < 4} {incr engine} {
    set name u_engine_$engine
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set box [[$block findInst $name] getBBox]
    puts "placed $name at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
    set x [expr {[ord::dbu_to_microns [$box xMax]] + $partition_gap}]
  }
}

# ports
# Each event pin stands on the west edge level with its pin on the predicate, so the wire runs straight across the
# margin. The match output lies on the east edge near the strip, and the ring, clocks, resets and scan on the south.
proc place_ports {} {
  set block [ord::get_db_block]
  set predicate [$block findInst u_predicate]
  set origin [ord::dbu_to_microns [[$predicate getBBox] yMin]]
  set master [$predicate getMaster]
  foreach port [get_ports evt_t*] {
    set name [get_full_name $port]
    set pin_box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
    set y [expr {$origin + [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  }
  set_io_pin_constraint -pin_names [get_ports {match_*}] -region right:1-60
  set south {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![string match evt_t* $name] && ![string match match_* $name]} {
      lappend south $name
    }
  }
  set_io_pin_constraint -pin_names $south -region bottom:30-440
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# scan chains and their clock ports
# The partitions hold chains 2 to 11 themselves.
set scan_chains {0 ring_clk 1 clk}

# power grid
set grid_kind top

# placement
set place_density 0.60
