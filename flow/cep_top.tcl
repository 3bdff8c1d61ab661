# Top level layout settings

# outline
# West to east: a column of rows (3.3 um) for the event pins' buffers, the predicate column (18.8 um), a 6 um gap,
# four engines of 96.6 um with 6 um between them, and 6 um on the east for the match output's wires. Under the
# engines lies the top's own strip of 198 rows (53.5 um), and the engines (191.7 um) stand on it. 8,120 sites by 908
# rows give a 438.5 x 245.2 um core, and with 0.54 um margins a die of 439.6 x 246.2 um.
# The strip carries every horizontal wire of the top, because only M7 crosses the partitions. With each queue held
# at its engine's port mouth, 410 to 600 nets cross it under the second to fourth engine (run r22). The strip also
# runs under the predicate column, 22 rows high, so that the supply of the west column and the M7 straps over the
# predicate join the rest of the grid. Both heights keep the partitions' lower edges on the 48 nm grid that blocks
# snap to. The die must hold the predicate column (238.4 um) and the rows under it, so a lower strip gains at most
# 2.2 um (190 rows with 14 under the predicate), and at that height global routing still ended 2 to 64 tracks over.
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

# cell groups of the strip
# Global placement holds each group in a region of the strip, from the data flow. Each engine's request queue and
# record queue stand under its port mouth (the span of its request and record ports), the hash and dispatch FIFO
# between the predicate column and the first mouth, and the match output between the last mouth and the match
# pins. The placer keeps every other cell out of the regions, so a group takes its registers and the logic that
# feeds them alone, and the rest of the strip holds the other cells.
proc place_regions {} {
  global strip_height macro_halo
  set block [ord::get_db_block]
  set core [ord::get_core_area]
  set bottom [lindex $core 1]
  set top [expr {$bottom + $strip_height - $macro_halo}]

  # hold the queues under each port mouth
  set mouths {}
  for {set engine 0} {$engine < 4} {incr engine} {
    set left {}
    set right {}
    foreach iterm [[$block findInst u_engine_$engine] getITerms] {
      if {![string match {re[qc]_*} [[$iterm getMTerm] getName]]} continue
      set box [$iterm getBBox]
      lappend left [ord::dbu_to_microns [$box xMin]]
      lappend right [ord::dbu_to_microns [$box xMax]]
    }
    set left [tcl::mathfunc::min {*}$left]
    set right [tcl::mathfunc::max {*}$right]
    lappend mouths [list $left $right]
    set queues [list [format {^u_dispatch\.g_queue\[%d\]\.} $engine] [format {^u_record_merge\.g_queue\[%d\]\.} $engine]]
    hold_group engine_$engine $queues $left $bottom $right $top
  }

  # hold the dispatch and match output at the ends
  set predicate [ord::dbu_to_microns [[[$block findInst u_predicate] getBBox] xMax]]
  hold_group dispatch {{^u_dispatch\.(?!g_queue)}} [expr {$predicate + $macro_halo}] $bottom [lindex $mouths 0 0] $top
  hold_group match_output {{^u_record_merge\.u_match_output\.}} [lindex $mouths end 1] $bottom [lindex $core 2] $top

  # add the logic of each group
  join_logic
}

# hold the registers whose names match the patterns in one region
proc hold_group {name patterns left bottom right top} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] [ord::microns_to_dbu $right] \
    [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region $name]

  # find the group's registers
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "regions: %d registers of %s in (%.2f %.2f) (%.2f %.2f)" $count $name $left $bottom $right $top]
}

# add each cell whose outputs reach the data pins of one group's registers alone to that group
proc join_logic {} {
  set block [ord::get_db_block]
  set joined 0

  # join cone by cone until nothing changes
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isBlock] || [[$inst getMaster] isSequential]} continue
      set owners {}
      set shared 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]] > 0} {
          set shared 1
        }
        foreach input [$net getITerms] {
          if {![$input isInputSignal]} continue
          set group [[$input getInst] getGroup]
          if {$group eq "NULL" || [[$input getMTerm] getName] in {CLK SI SE}} {
            set shared 1
          } else {
            lappend owners $group
          }
        }
      }
      set owners [lsort -unique $owners]
      if {!$shared && [llength $owners] == 1} {
        [lindex $owners 0] addInst $inst
        incr joined
        set changed 1
      }
    }
  }

  # report the groups
  foreach group [$block getGroups] {
    puts "regions: [llength [$group getInsts]] cells in [$group getName]"
  }
  puts "regions: $joined cells of logic joined their groups"
}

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
