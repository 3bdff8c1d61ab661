# Engine partition layout settings, 1 GHz spare-cell base
# The base is the 1 GHz grade laid out again with spare cells, so that a later fix can be made in metal alone.
source flow/cep_engine_1ghz.tcl
source flow/spares.tcl

# spare clusters
# Five columns by eight rows over the core, less the points over the macro columns, leave 26 clusters about 19 um
# apart across the channel and along the strip under the macros, so that every cell has spares within about 12 um.
set spare_clock clk
proc spare_clusters {} {
  spare_grid [ord::get_core_area] 5 8
}

# spare group beside the registers
# Revision C maps onto 50 gates and 4 flip-flops between the access registers, the read answer and the counters'
# increments, with up to five more inverters where the base ends a register's data on another gate. The group
# holds two such fixes, centred on those registers, so that its wires stay short.
set spare_group_mix {nand2 24 nor2 28 inv 36 buf 8 aoi22 8 oai21 4 ao22 10 xor2 8 flop 8}
proc spare_group {} {
  set centre [spare_centre {u_registers.access_* u_registers.cfg_r* u_registers.dropped_increment*}]
  return [list {*}$centre 8.0]
}
