# Views and settings common to the stages
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# settings and constraints of the level, or of one of its speed grades
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : $design}]

# technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# timing views of each corner, the slow one unless CORNERS or CORNER name others
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners slow
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
proc corner_option {name} {
  expr {[llength $::corners] > 1 ? [list -corner $name] : {}}
}
set lib_dir $platform/lib/NLDM
foreach name $corners {
  set tag [dict get {slow SS typical TT fast FF} $name]
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}[corner_option $name] [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty {*}[corner_option $name] [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
  }
  read_liberty {*}[corner_option $name] $lib_dir/fakeram_256x128.lib
}

# hardened partitions at the top
foreach block [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}] {
  read_lef $::env(BLOCK_DIR)/$block/$block.lef
  foreach name $corners {
    read_liberty {*}[corner_option $name] $::env(BLOCK_DIR)/$block/${block}_$name.lib
  }
}

# router hooks and level settings
source tools/layout_hooks.tcl
source flow/$settings.tcl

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

# electrical repair
# Under the func mode's case analysis the timer gives scan_en and its inverse no slew, so a long scan_en_n stays
# on a small inverter, while sign-off checks the slew of every net. Levels whose settings ask for it repair with
# scan_en free.
proc repair_electrical {} {
  if {[info exists ::repair_scan_enable] && $::repair_scan_enable} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
  } else {
    repair_design
  }
}

# functional constraints and wire values
proc read_constraints {} {
  global settings platform
  set ::env(SIGNOFF_MODE) func
  read_sdc sdc/$settings.sdc
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*}
}
