# Functional ECO: final database and reports
# The ECO's cells are placed and its nets routed around every other wire, so this stage reads the spliced DEF back,
# fills the gaps again as the final stage does, and reports.
source flow/common.tcl
read_def $build/8_eco.def
set ::clock_tree_built 1
read_constraints

# The DEF holds no rules for the supply pins of new cells, so they are given again before the fill is tied.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
puts "eco: [check_antennas] nets with antenna violations"

save_stage 9_final
write_verilog -remove_cells {TAPCELL* FILLER*} $build/9_final.v

# write the chain lengths with the sum of the DEF that they belong to, for the scan shift check
set file [open $build/eco_chains.txt]
set chain_lines [string trim [read $file]]
close $file
set report [open $build/eco_scan.rpt w]
puts $report $chain_lines
puts $report "scan: layout 9_final.def sha256 [lindex [exec sha256sum $build/9_final.def] 0]"
close $report

# extracted wires at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
foreach name $corners {
  read_spef {*}[corner_option $name] $build/9_final.spef
}
set stage_label eco
source flow/report.tcl
report_clock_skew -digits 3
foreach name $corners {
  report_checks -path_delay max -format slack_only -digits 3 {*}[corner_option $name]
  report_checks -path_delay min -format slack_only -digits 3 {*}[corner_option $name]
}
