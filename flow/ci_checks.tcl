# Checks of a placed level for continuous integration
source flow/common.tcl
load_stage 4_gplace
set failures 0

# constraints
# A name that matches nothing shows as an STA warning while the file is read; the Makefile fails on those lines.
puts "ci: reading sdc/$settings.sdc"
read_constraints
puts "ci: constraints read"

# unconstrained endpoints, unclocked registers and loops
file mkdir $build/reports
check_setup -verbose > $build/reports/ci_check_setup.rpt
set report [open $build/reports/ci_check_setup.rpt]
set lines [string trim [read $report]]
close $report
if {$lines ne ""} {
  puts "ci: FAIL check_setup\n$lines"
  incr failures
} else {
  puts "ci: check_setup is clean"
}

# macros
set core [ord::get_core_area]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bounds [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "ci: FAIL macro [$inst getName] is not fixed"
    incr failures
  }
  if {[lindex $bounds 0] < [lindex $core 0] || [lindex $bounds 1] < [lindex $core 1] ||
      [lindex $bounds 2] > [lindex $core 2] || [lindex $bounds 3] > [lindex $core 3]} {
    puts "ci: FAIL macro [$inst getName] at $bounds lies outside the core $core"
    incr failures
  }
  foreach other $macros {
    lassign $other name lx ly ux uy
    if {[lindex $bounds 0] < $ux && $lx < [lindex $bounds 2] && [lindex $bounds 1] < $uy && $ly < [lindex $bounds 3]} {
      puts "ci: FAIL macros [$inst getName] and $name overlap"
      incr failures
    }
  }
  lappend macros [list [$inst getName] {*}$bounds]
}
puts "ci: checked [llength $macros] macros"

# supplies
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "ci: FAIL $unconnected supply pins on no net"
  incr failures
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    puts "ci: FAIL grid of $net"
    incr failures
  }
}
puts "ci: checked supplies"

# netlist for the equivalence check
write_verilog -remove_cells {TAPCELL*} $build/4_gplace.v

if {$failures > 0} {
  puts "ci: $failures checks failed"
  exit 1
}
puts "ci: all checks passed"
