# Metal-only ECO: route the changed nets around every other wire
# The router moves neighbours and rips up nets that it was not asked to touch, so this session holds every other
# net as a special net, whose wires it keeps as they are. It reads the patched DEF, because a database that was
# saved with the router's state cannot be made to hold its wires so.
source flow/common.tcl
read_def $build/8_patch.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# nets to route
set file [open $build/eco_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file

# hold every other routed net as special wires of the same shapes
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      set origin [$via getBBox]
      set x [expr {[$shape xMin] - [$origin xMin]}]
      set y [expr {[$shape yMin] - [$origin yMin]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: held $held nets as $shapes special shapes, [llength $changed] nets to route"

# route the changed nets alone
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment
set_global_routing_layer_adjustment M2 $route_adjustment_m2
file mkdir $build/reports
global_route -congestion_report_file $build/reports/eco_congestion.rpt -verbose
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1

write_def $build/8_scratch.def
puts "saved $build/8_scratch.def"
