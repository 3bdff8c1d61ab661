# Timing and size report of a stage
set reports $build/reports
file mkdir $reports
set stage_name [expr {[info exists stage_label] ? $stage_label : "place"}]

# summary figures
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "summary %s wns_ns %.3f tns_ns %.3f hold_ns %.3f" $stage_name [expr {$wns / 1e-9}] [expr {$tns / 1e-9}] [expr {$hold / 1e-9}]]
report_design_area

# cell counts by threshold
set counts {cells 0 R 0 L 0 SL 0 sequential 0 scan 0 macros 0 taps 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  if {[string match FILLER* $name]} {
    continue
  }
  dict incr counts cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts sequential
  }
  if {[string match SDF* $name]} {
    dict incr counts scan
  }
}
puts "summary cells [dict get $counts cells] rvt [dict get $counts R] lvt [dict get $counts L] slvt [dict get $counts SL] flops [dict get $counts sequential] scan [dict get $counts scan] macros [dict get $counts macros] taps [dict get $counts taps]"
puts [format "summary slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]

# worst paths
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $reports/${stage_name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/${stage_name}_hold.rpt
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage_name}_electrical.rpt
