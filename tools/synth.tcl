# Synthesis of one level
lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out

# slow-corner libraries, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
foreach view [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}] {
  read_liberty $view
}
read_liberty $lib_dir/fakeram_256x128.lib

# technology and cell shapes for wire estimates
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef

# cells barred from mapping
# Scan flops and clock gates come from the layout's scan step and the clock-gate wrapper, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# register handling for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set boxes [expr {[info exists ::env(BLACK_BOXES)] ? $::env(BLACK_BOXES) : ""}]
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
foreach parameter [expr {[info exists ::env(RTL_PARAMETERS)] ? $::env(RTL_PARAMETERS) : ""}] {
  lappend box_options -parameter $parameter
}
read_rtl -top $top {*}$box_options $sources
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# margin for the layout
# Paths between registers are built 5% longer than the SDC's derate says, which leaves room for the clock tree and
# the wires that the estimate misses.
set_layout_estimate -figures {derate 0.05}

# constraints of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc

# build
puts "synthesizing $top from [llength $sources] files"
synthesize -stages $out/stages
report_results > $out/1_synth.results.txt
report_cell_usage -flat > $out/1_synth.cells.txt
report_estimate -path_count 4 > $out/1_synth.estimate.txt
report_checks -path_count 20 > $out/1_synth.paths.txt
write_register_record $out/1_synth.registers.txt
write_netlist $out/1_synth.v
puts "wrote $out/1_synth.v"
