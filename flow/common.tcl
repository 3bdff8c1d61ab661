# Views and settings common to the stages
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# timing views of one corner, the slow one unless CORNER names another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib.gz]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# hardened partitions at the top
foreach block [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}] {
  read_lef $::env(BLOCK_DIR)/$block/$block.lef
  read_liberty $::env(BLOCK_DIR)/$block/${block}_$corner.lib
}

# level settings
source flow/$design.tcl

# load the previous stage
proc load_stage {stage} {
  global design build
  read_db $build/$stage.odb
  puts "loaded $build/$stage.odb"
}

# save a stage as database and DEF
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  puts "saved $build/$stage.odb and .def"
}

# padding for density headroom where the settings ask for it
proc pad_cells {} {
  if {[info exists ::padded_cells]} {
    set cells [get_cells $::padded_cells]
    set_placement_padding -instances $cells -left 1 -right 1
    puts "padded [llength $cells] cells of $::padded_cells"
  }
}

# functional constraints and wire values
proc read_constraints {} {
  global design platform
  set ::env(SIGNOFF_MODE) func
  read_sdc sdc/$design.sdc
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*}
}
