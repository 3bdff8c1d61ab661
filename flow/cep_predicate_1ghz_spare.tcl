# Predicate partition layout settings, 1 GHz spare-cell base
source flow/cep_predicate_1ghz.tcl
source flow/spares.tcl

# spare clusters
# Two columns by eight rows give 16 clusters about 30 um apart along the column, one for each predicate unit's
# reach of the ingress registers.
set spare_clock clk
proc spare_clusters {} {
  spare_grid [ord::get_core_area] 2 8
}
