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
