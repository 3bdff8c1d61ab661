# Engine partition layout settings

# outline
# Synthesis gave 3,386 um2 of cells, 3,853 um2 with scan flops, and the four macros take 5,618 um2. At 52% that
# needs 18,214 um2 of core, which at no more than 2:1 is 1,768 sites by 706 rows (95.5 x 190.6 um), and with
# 0.54 um margins a die of 96.6 x 191.7 um.
set core_rows 706
set core_sites 1768
set core_margin 0.54
set top_layer M6

# macro columns
# Bank 0 stands in the left column mirrored (MY), so its pins face east, and bank 1 in the right column as drawn,
# with its pins facing west. Both columns hang from the top of the core, which leaves a strip under them for rows.
# The lower macro of a column stands 0.96 um below the upper one, because each has a pin within 50 nm of its edge
# (clk at the top, rd_out[0] at the bottom), and abutted the router could not reach them without a spacing fault.
set macro_halo 2.0
set macro_gap 0.96
proc place_blocks {} {
  set core [ord::get_core_area]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend macros [$inst getName]
    }
  }
  if {[llength $macros] != 4} {
    error "expected 4 fakeram_256x128 instances, found [llength $macros]: $macros"
  }
  set master [[[ord::get_db_block] findInst [lindex $macros 0]] getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]
  set width [ord::dbu_to_microns [$master getWidth]]
  set top [lindex $core 3]
  foreach name [lsort $macros] {
    if {![regexp {bank_?(\d)} $name -> bank]} {
      error "no bank number in $name"
    }
    # the placer snaps macros to a 48 nm grid, so round down to it to stay inside the core
    set upper [regexp {high} $name]
    set y [expr {floor(($top - $height) / 0.048) * 0.048 - ($upper ? 0 : $height + $::macro_gap)}]
    if {$bank == 0} {
      set x [lindex $core 0]
      set orientation MY
    } else {
      set x [expr {[lindex $core 2] - $width}]
      set orientation R0
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [[ord::get_db_block] findInst $name]
    puts "placed $name at [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]] $orientation"
  }
}

# ports
# All ports lie on the south edge at the mouth of the channel between the macro columns.
proc place_ports {} {
  global macro_halo
  set core [ord::get_core_area]
  set first [expr {[lindex $core 0] + $macro_halo}]
  set last [expr {[lindex $core 2] - $macro_halo}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[ord::dbu_to_microns [$box xMin]] < [lindex $core 0] + 1} {
        set first [expr {max($first, [ord::dbu_to_microns [$box xMax]] + $macro_halo)}]
      } else {
        set last [expr {min($last, [ord::dbu_to_microns [$box xMin]] - $macro_halo)}]
      }
    }
  }
  set_io_pin_constraint -pin_names [get_ports *] -region bottom:$first-$last
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# scan chains and their clock ports
set scan_chains {0 clk 1 clk}

# power grid
set grid_kind partition

# placement
set place_density 0.55

# density headroom
# The fork and merge logic of the advance and merge stages gets a site of room on each side, so that the repeat
# cap of the next revision finds space beside it.
set padded_cells {u_advance.* u_merge.*}

# clock tree
# LVT buffers keep the insertion delay, and with it the derated part of the tree, short. The skew bound leaves the
# port registers well within the sign-off limit around their mean arrival.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 20

# repair margins
# The fakeram inputs need about 50 ps of hold at every corner, which the repair pads with buffers.
set setup_margin 15
set hold_margin 5

# global routing
# M2 carries most pin escapes between the rails, so it keeps half its tracks in hand.
set route_adjustment 0.25
set route_adjustment_m2 0.5

# routed repair margins
set routed_setup_margin 5
set routed_hold_margin 3
