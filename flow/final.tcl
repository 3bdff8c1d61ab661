# Final stage
source flow/common.tcl
load_stage 8_eco
set ::clock_tree_built 1
read_constraints

# fill every gap in the rows
# Each threshold needs its own fillers. Decap cells are left out, because their metal can break spacing to the
# wires already routed.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# save before extraction, which drops the router's patches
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
