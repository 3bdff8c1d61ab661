# Top level layout settings, 1 GHz spare-cell base
source flow/cep_top_1ghz.tcl
source flow/spares.tcl

# spare clusters
# The strip under the engines carries every horizontal wire of the top and ended global routing over capacity, so
# it is kept clear. Twelve clusters stand in the west column of rows beside the event pins' buffers and the
# dispatch, and eight at the strip's east end between the last engine's port mouth and the match output's pins.
set spare_clock clk
proc spare_clusters {} {
  global strip_height west_column
  set block [ord::get_db_block]
  lassign [ord::get_core_area] left bottom right top
  set column [spare_grid [list $left [expr {$bottom + $strip_height}] [expr {$left + $west_column}] $top] 1 12 0.5]
  set mouth 0
  foreach iterm [[$block findInst u_engine_3] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set mouth [expr {max($mouth, [ord::dbu_to_microns [[$iterm getBBox] xMax]])}]
  }
  set east [spare_grid [list [expr {$mouth + 2.0}] $bottom $right [expr {$bottom + $strip_height}]] 2 4 0.5]
  return [concat $column $east]
}
