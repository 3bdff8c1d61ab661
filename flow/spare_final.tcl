# Metal-only ECO: final database and reports
# The cells, fill and supply are the base's, so this stage only reads the spliced DEF back and reports it.
source flow/common.tcl
read_def $build/8_eco.def
set ::clock_tree_built 1
read_constraints
check_placement -verbose

save_stage 9_final
write_verilog -remove_cells {TAPCELL* FILLER*} $build/9_final.v

# extracted wires at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
foreach name $corners {
  read_spef {*}[corner_option $name] $build/9_final.spef
}
set stage_label final
source flow/report.tcl
report_clock_skew -digits 3
foreach name $corners {
  report_checks -path_delay max -format slack_only -digits 3 {*}[corner_option $name]
  report_checks -path_delay min -format slack_only -digits 3 {*}[corner_option $name]
}
