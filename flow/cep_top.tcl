# Top level layout settings

# outline
# West to east: a column of rows (3.3 um) for the event pins' buffers, the predicate column (18.8 um), a 6 um gap,
# four engines of 96.6 um with 6 um between them, and 6 um on the east for the match output's wires. Under the
# engines lies the top's own strip of 198 rows (53.5 um), and the engines (191.7 um) stand on it. 8,120 sites by 908
# rows give a 438.5 x 245.2 um core, and with 0.54 um margins a die of 439.6 x 246.2 um.
# The strip carries every horizontal wire of the top, because only M7 crosses the partitions. About 1,450 nets
# cross it under the second engine, against some 1,500 horizontal tracks in a strip of 38 um, which left global
# routing with overflow there. The strip also runs under the predicate column, 22 rows high, so that the supply
# of the west column and the M7 straps over the predicate join the rest of the grid. Both heights keep the
# partitions' lower edges on the 48 nm grid that blocks snap to.
set core_rows 908
set core_sites 8120
set core_margin 0.54
set top_layer M7
set macro_halo 1.0
set strip_height 53.46
set predicate_lift 5.94
set west_column 3.348
set partition_gap 6.0

# partitions
# The predicate stands 62 sites from the core's west edge, so that every event pin's buffer stands in the column
# of rows between the pin and the predicate's own pin, and 22 rows up, so that the strip runs under it. The engines
# stand in one row on the strip, with their ports facing south.
proc place_blocks {} {
  global strip_height partition_gap west_column predicate_lift
  set core [ord::get_core_area]
  set block [ord::get_db_block]
  set predicate [$block findInst u_predicate]
  place_macro -macro_name u_predicate \
    -location [list [expr {[lindex $core 0] + $west_column}] [expr {[lindex $core 1] + $predicate_lift}]] -orientation R0
  set x [expr {[ord::dbu_to_microns [[$predicate getBBox] xMax]] + $partition_gap}]
  set y [expr {[lindex $core 1] + $strip_height}]
  for {set engine 0} {$engine < 4} {incr engine} {
    set name u_engine_$engine
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set box [[$block findInst $name] getBBox]
    puts "placed $name at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
    set x [expr {[ord::dbu_to_microns [$box xMax]] + $partition_gap}]
  }

  # keep rows above the strip in the west column alone
  # Rows in the 6 um gaps between partitions could reach the grid only through M7 straps that the gaps may not
  # hold, and the top's cells find room in the strip.
  set top_of_strip [ord::microns_to_dbu [expr {[lindex $core 1] + $strip_height}]]
  set column_sites [expr {round($west_column / 0.054)}]
  set trimmed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $top_of_strip} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set origin [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $origin $y $orient HORIZONTAL $column_sites [$site getWidth]
    incr trimmed
  }
  puts "trimmed $trimmed rows above the strip to the west column"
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
  set_io_pin_constraint -pin_names $south -region bottom:30-430
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# scan chains and their clock ports
# The partitions hold chains 2 to 11 themselves.
set scan_chains {0 ring_clk 1 clk}

# power grid
set grid_kind top

# placement
# At a density of 0.60 the dispatch gathered under the second engine, and global routing overflowed there by
# 5,400 tracks on the strip's horizontal layers. The strip is under a third full, so the cells spread further.
set place_density 0.45

# clock trees
# clk reaches the partitions' clock pins and the strip's registers. The partitions' views carry their own insertion
# delay, so the tree delays the strip's registers by as much and they meet the partitions' registers in step.
# ring_clk gets a tree of its own near the ring pins.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 20

# repair margins
set setup_margin 15
set hold_margin 5
set routed_setup_margin 5
set routed_hold_margin 3

# global routing
# M2 carries most pin escapes between the rails, so it keeps half its tracks in hand.
set route_adjustment 0.25
set route_adjustment_m2 0.5

# noise repair
# The router's repair would buffer every net that crosses or enters a partition against noise from its neighbours,
# which no limit of the specification asks for. At global route that took 11,600 buffers, against 434 without it.
set noise_repair 0

# port buffers
# Setup repair took the buffer off match_tready, whose 530 ps outside leave the top little, so every port keeps its
# buffer through the later repairs.
set port_buffers_kept 1
