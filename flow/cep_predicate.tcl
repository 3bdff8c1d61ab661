# Predicate partition layout settings

# outline
# Synthesis gave 2,438 um2 of cells with scan flops, which at 58% needs 4,204 um2 of core. The column stands in
# the top's core (238.7 um tall) with a row to spare for the 48 nm grid that blocks snap to, so 879 rows of 328
# sites give a 17.7 x 237.3 um core, and with 0.54 um margins a die of 18.8 x 238.4 um.
set core_rows 879
set core_sites 328
set core_margin 0.54
set top_layer M6
set macro_halo 2.0

# no macros
proc place_blocks {} {
}

# ports
# The event pins lie on the west edge, ordered by bit across the eight 32-bit fields, so that the field select
# of each bit stays local. The other ports face the top's strip from the lower part of the east edge.
proc place_ports {} {
  set ingress [list evt_tvalid evt_tready]
  for {set bit 0} {$bit < 32} {incr bit} {
    for {set field 0} {$field < 8} {incr field} {
      lappend ingress "evt_tdata\[[expr {32 * $field + $bit}]\]"
    }
  }
  set_io_pin_constraint -pin_names $ingress -group -order
  set_io_pin_constraint -pin_names $ingress -region left:*
  set others {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![string match evt_t* $name]} {
      lappend others $name
    }
  }
  set_io_pin_constraint -pin_names $others -region right:1-100
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# scan chains and their clock ports
set scan_chains {0 clk 1 clk}

# power grid
set grid_kind partition

# placement
set place_density 0.62

# clock tree
# LVT buffers keep the insertion delay, and with it the derated part of the tree, short. The skew bound leaves the
# port registers well within the sign-off limit around their mean arrival.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 20

# repair margins
set setup_margin 15
set hold_margin 5

# global routing
# M2 carries most pin escapes between the rails, so it keeps half its tracks in hand.
set route_adjustment 0.25
set route_adjustment_m2 0.5

# routed repair margins
set routed_setup_margin 5
set routed_hold_margin 3

# hold ECO
# Sign-off's extraction gave the shortest scan paths (a flop to the next flop's SI) 6 ps less hold slack than the
# router's, and missed hold there by 2.3 ps at the fast corner, so the routed column is padded up to 15 ps.
set eco_hold_margin 15
