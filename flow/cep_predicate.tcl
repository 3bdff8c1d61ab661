# Predicate partition layout settings

# outline
# Synthesis gave 2,440 um2 of cells with scan flops, which at 58% needs 4,200 um2 of core. The column stands in
# the top's core (216.0 um tall) on the 48 nm grid that blocks snap to, so 795 rows of 363 sites give a
# 19.6 x 214.7 um core, and with 0.54 um margins a die of 20.7 x 215.7 um.
set core_rows 795
set core_sites 363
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
