# Flat timing of the whole hierarchy
set levels {cep_top cep_engine cep_predicate}
set partitions {cep_engine cep_predicate}
set instances {u_predicate cep_predicate u_engine_0 cep_engine u_engine_1 cep_engine u_engine_2 cep_engine u_engine_3 cep_engine}
set modes {func shift}
set corners {slow fast}
set sides {setup max hold min}
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set platform $::env(FLOW_HOME)/platforms/asap7

proc say {text} {
  puts "flat-timing: $text"
  flush stdout
}

proc fail {text} {
  puts "flat-timing: FAIL $text"
  flush stdout
  exit 1
}

proc read_file {file} {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# constraints with every file that they source from sdc/ in its place, as the spare-cell base's wrappers do
proc constraints_text {file} {
  set text ""
  foreach line [split [read_file $file] \n] {
    if {[regexp {^\s*source\s+(sdc/\S+)\s*$} $line -> sourced]} {
      append text [string trimright [constraints_text $sourced] \n] \n
    } else {
      append text $line \n
    }
  }
  return [string range $text 0 end-1]
}

# one session: the flat hierarchy, or one partition alone, in one mode at one corner
proc run_session {} {
  global levels instances platform sides
  set level $::env(FLAT_LEVEL)
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set out $::env(FLAT_OUT)
  set inputs $out/inputs
  set name ${level}_${mode}_$corner

  # libraries of the corner, as the stages load them
  set tag [dict get {slow SS fast FF} $corner]
  set lib_dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  say "$name libraries read"

  # netlists, linked at the top or at the partition
  if {$level eq "flat"} {
    foreach netlist $levels {
      read_verilog $inputs/$netlist.v
    }
    set top cep_top
  } else {
    read_verilog $inputs/$level.v
    set top $level
  }
  if {![link_design $top]} {
    fail "$name the netlists do not link"
  }
  say "$name linked [llength [get_cells -hierarchical *]] instances"

  # parasitics of the top and of each partition instance
  read_spef $inputs/$top.spef
  if {$level eq "flat"} {
    foreach {instance partition} $instances {
      read_spef -path $instance $inputs/$partition.spef
    }
  }
  say "$name parasitics read"

  # drivers without parasitics, apart from those whose net reaches no other pin
  report_parasitic_annotation -report_unannotated > $out/$name.annotation
  set drivers 0
  set loaded {}
  foreach line [split [read_file $out/$name.annotation] \n] {
    if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> pin_name]} {
      fail "$out/$name.annotation: can't parse '$line'"
    }
    incr drivers
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0)} {
      lappend loaded $pin_name
    }
  }
  set unannotated [format "unannotated %s loaded %d unloaded %d" $name [llength $loaded] [expr {$drivers - [llength $loaded]}]]
  say "$name drivers without parasitics: [llength $loaded] with loads [lrange $loaded 0 4], [expr {$drivers - [llength $loaded]}] without"

  # constraints of the mode, clocks through the built trees
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $inputs/$top.sdc
  set_propagated_clock [all_clocks]
  if {$level eq "flat"} {
    # The SRAMs sit inside the engines and have a typical view only, so they keep the engine's doubled derate.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
  }
  say "$name constraints of $top read"
  foreach clock [get_clocks *] {
    set words [at_mean_arrival [get_name $clock]]
    set reference [expr {[llength $words] > 2 ? [get_full_name [lindex $words 3]] : "none"}]
    say "$name port delays of [get_name $clock] count from $reference"
  }

  # registers that no clock reaches
  set registers [all_registers -clock_pins]
  set unclocked [llength [lmap pin $registers {expr {[sta::is_clock $pin] ? [continue] : $pin}}]]
  set clocking [format "clocked %s registers %d without_clock %d" $name [llength $registers] $unclocked]
  say "$name [llength $registers] registers, $unclocked without a clock"

  # worst paths, and every endpoint's slack
  foreach {side type} $sides {
    report_checks -path_delay $type -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 4 > $out/${name}_$side.rpt
    report_checks -path_delay $type -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 > $out/${name}_${side}_end.rpt
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set summary [open $out/$name.summary w]
  puts $summary [format "worst %s setup_ps %.4f hold_ps %.4f" $name $setup $hold]
  puts $summary $unannotated
  puts $summary $clocking
  close $summary
  say [format "%s worst setup %.4f ps hold %.4f ps" $name $setup $hold]
}

# worst path of a full report: {slack startpoint endpoint}, the slack in the report's unit (ps)
proc worst_path {file type} {
  set paths {}
  set start ""
  set end ""
  foreach line [split [read_file $file] \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set end ""
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> end]} {
      continue
    }
    if {[regexp {^Path Type: (\S+)} $line -> found] && $found ne $type} {
      fail "$file: a path of type $found where $type is expected"
    }
    if {[string match "*slack (*" $line]} {
      if {![regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack state]} {
        fail "$file: can't parse '$line'"
      }
      if {$start eq "" || $end eq ""} {
        fail "$file: a slack without its start or end point"
      }
      if {($state eq "VIOLATED" && $slack > 0) || ($state eq "MET" && $slack < 0)} {
        fail "$file: '$line' contradicts itself"
      }
      lappend paths [list $slack $start $end]
      set start ""
      set end ""
    }
  }
  if {![llength $paths]} {
    fail "$file holds no path"
  }
  lindex [lsort -real -index 0 $paths] 0
}

# worst slack of each part of the hierarchy in an endpoint report: {part {slack endpoint}}
proc worst_by_part {file level type} {
  set worst {}
  set count 0
  set group [expr {$type eq "max" ? "max_delay/setup" : "min_delay/hold"}]
  foreach line [split [read_file $file] \n] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp "^$group group \\S.*\$" $line]
        || [regexp {^\s+Required\s+Actual$} $line] || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack state]} {
      fail "$file: can't parse '$line'"
    }
    incr count
    if {$level ne "flat"} {
      set part $level
    } elseif {![regexp {^(u_engine_\d|u_predicate)/} $endpoint -> part]} {
      set part top
    }
    if {![dict exists $worst $part] || $slack < [lindex [dict get $worst $part] 0]} {
      dict set worst $part [list $slack $endpoint]
    }
  }
  if {!$count} {
    fail "$file holds no endpoint"
  }
  return $worst
}

# every endpoint's slack in an endpoint report, already checked by worst_by_part: {endpoint slack}
proc endpoint_slacks {file} {
  set slacks {}
  foreach line [split [read_file $file] \n] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
        dict set slacks $endpoint $slack
      }
    }
  }
  return $slacks
}

# one session's figures: {side {worst part...}}, where worst is {slack start end} and each part {slack endpoint}
proc judge_session {out name level} {
  set file $out/$name.summary
  set lines [split [string trim [read_file $file]] \n]
  if {[llength $lines] != 3} {
    fail "$file: three lines expected, found [llength $lines]"
  }
  lassign $lines first second third
  if {![regexp "^worst $name setup_ps (\\S+) hold_ps (\\S+)\$" $first -> setup hold] || ![string is double -strict $setup] || ![string is double -strict $hold]} {
    fail "$file: can't parse '$first'"
  }

  # every loaded net carries parasitics
  if {![regexp "^unannotated $name loaded (\\d+) unloaded (\\d+)\$" $second -> loaded unloaded]} {
    fail "$file: can't parse '$second'"
  }
  if {$loaded > 0} {
    fail "$name has $loaded loaded drivers without parasitics (see $out/$name.annotation)"
  }

  # every register clocked
  if {![regexp "^clocked $name registers (\\d+) without_clock (\\d+)\$" $third -> registers unclocked]} {
    fail "$file: can't parse '$third'"
  }
  if {$registers == 0 || $unclocked > 0} {
    fail "$name has $unclocked of $registers registers without a clock"
  }

  # the worst path of each side, the same in both reports and in the summary
  set figures {}
  foreach {side type} $::sides {
    set worst [expr {$side eq "setup" ? $setup : $hold}]
    set path [worst_path $out/${name}_$side.rpt $type]
    set parts [worst_by_part $out/${name}_${side}_end.rpt $level $type]
    set least [tcl::mathfunc::min {*}[lmap {part item} $parts {lindex $item 0}]]
    if {abs([lindex $path 0] - $worst) > 0.01 || abs($least - $worst) > 0.01} {
      fail "$name $side: the worst path ([lindex $path 0] ps) or endpoint ($least ps) is not the worst slack ($worst ps)"
    }
    dict set figures $side [list $path $parts]
  }
  return $figures
}

# start every session, at most the given number at once, and follow their progress
proc run_sessions {out sessions} {
  set ::running 0
  set ::finished {}
  set limit [expr {[info exists ::env(FLAT_JOBS)] ? $::env(FLAT_JOBS) : 4}]
  set waiting $sessions
  while {[llength $waiting] || $::running} {
    while {[llength $waiting] && $::running < $limit} {
      set waiting [lassign $waiting session]
      lassign $session ::env(FLAT_LEVEL) ::env(FLAT_MODE) ::env(FLAT_CORNER)
      set name [join $session _]
      set log [open $out/$name.log w]
      set pipe [open "|$::env(FLAT_SESSION) [info script] 2>@1" r]
      fconfigure $pipe -blocking 0
      fileevent $pipe readable [list follow_session $pipe $log $name]
      incr ::running
      say "$name started"
    }
    vwait ::running
  }
  return $::finished
}

proc follow_session {pipe log name} {
  while {[gets $pipe line] >= 0} {
    puts $log $line
    if {[string match "flat-timing: *" $line]} {
      puts $line
      flush stdout
    }
  }
  if {![eof $pipe]} {
    return
  }
  close $log
  fconfigure $pipe -blocking 1
  if {[catch {close $pipe}]} {
    say "$name ended with an error (see its log)"
    lappend ::finished [list $name error]
  } else {
    lappend ::finished [list $name done]
  }
  incr ::running -1
}

if {[info exists ::env(FLAT_ROLE)] && $::env(FLAT_ROLE) eq "session"} {
  run_session
  exit 0
}

# options, from the make target
set bad_input [expr {[info exists ::env(CHECK_ARGS)] && "--bad-input" in $::env(CHECK_ARGS)}]
set out [expr {$bad_input ? "$build/flat/bad" : "$build/flat"}]

# Revision B takes the engine from its ECO, with the other levels of revision A.
set folders {}
set constraints {}
foreach level $levels {
  dict set folders $level $level
  dict set constraints $level sdc/$level.sdc
}
if {[info exists ::env(FLAT_REVISION)] && $::env(FLAT_REVISION) eq "b"} {
  dict set folders cep_engine cep_engine_revb
  set out [expr {$bad_input ? "$build/flat_revb/bad" : "$build/flat_revb"}]
}

# A speed grade takes every level from its own folder, each with the grade's constraints. Revision C is the
# spare-cell base with the ECO's engine inside, under the base's constraints.
set grade [expr {[info exists ::env(FLAT_GRADE)] ? $::env(FLAT_GRADE) : ""}]
if {$grade ne ""} {
  if {$grade ni {1ghz 1ghz_spare 1ghz_revc}} {
    fail "unknown grade $grade (1ghz, 1ghz_spare or 1ghz_revc)"
  }
  if {[info exists ::env(FLAT_REVISION)] && $::env(FLAT_REVISION) ne ""} {
    fail "a grade has its own levels, so FLAT_GRADE and FLAT_REVISION don't go together"
  }
  set base [expr {$grade eq "1ghz_revc" ? "1ghz_spare" : $grade}]
  foreach level $levels {
    dict set folders $level $base/$level
    dict set constraints $level sdc/${level}_$base.sdc
  }
  if {$grade eq "1ghz_revc"} {
    dict set folders cep_engine 1ghz_revc/cep_engine
  }
  set out [expr {$bad_input ? "$build/flat_$grade/bad" : "$build/flat_$grade"}]
  if {$grade eq "1ghz_revc"} {
    say "revision C, cep_engine from $build/1ghz_revc and the other levels from $build/$base, with the constraints sdc/LEVEL_$base.sdc"
  } else {
    say "$grade grade, levels from $build/$grade with the constraints sdc/LEVEL_$grade.sdc"
  }
}
if {![info exists ::env(FLAT_SESSION)] || $::env(FLAT_SESSION) eq ""} {
  fail "no session command is given (FLAT_SESSION)"
}
set started [clock seconds]
say "results in $out"

# copy the routed netlists and parasitics of each level, which the flow may still rewrite
file delete -force $out/inputs
file mkdir $out/inputs
foreach level $levels {
  foreach {kind name} {v 9_final.v spef 9_final.spef} {
    set source $build/[dict get $folders $level]/$name
    if {![file exists $source] || [file size $source] == 0} {
      fail "input $source is missing"
    }
    file copy $source $out/inputs/$level.$kind
  }
  set sdc [dict get $constraints $level]
  if {![file exists $sdc]} {
    fail "input $sdc is missing"
  }
  set channel [open $out/inputs/$level.sdc w]
  puts -nonewline $channel [constraints_text $sdc]
  close $channel
  set folder $build/[dict get $folders $level]
  say "copied $level from $folder, netlist of [clock format [file mtime $folder/9_final.v] -format %H:%M], parasitics of [clock format [file mtime $folder/9_final.spef] -format %H:%M]"
}

# bad input: the core clock's period cut from 1176 to 700 ps, or from 1000 to 600 ps in the grade
if {$bad_input} {
  set text [read_file $out/inputs/cep_top.sdc]
  set before "? 10000 : 1176\}"
  set after "? 10000 : 700\}"
  set cut 700
  if {$grade ne ""} {
    set before "set core_period 1000\n"
    set after "set core_period 600\n"
    set cut 600
  }
  set at [string first $before $text]
  if {$at < 0 || $at != [string last $before $text]} {
    fail "the core clock's period is not where the bad input expects it"
  }
  set text [string map [list $before $after] $text]
  set channel [open $out/inputs/cep_top.sdc w]
  puts -nonewline $channel $text
  close $channel
  say "bad input: core clock period cut to $cut ps in $out/inputs/cep_top.sdc"
}

# the flat hierarchy in each mode at each corner, then each partition alone for comparison
set ::env(FLAT_ROLE) session
set ::env(FLAT_OUT) $out
set sessions {}
foreach level [concat flat [expr {$bad_input ? "" : $partitions}]] {
  foreach mode $modes {
    foreach corner $corners {
      lappend sessions [list $level $mode $corner]
    }
  }
}
set finished [run_sessions $out $sessions]
say "sessions ended after [expr {[clock seconds] - $started}] s"
foreach item $finished {
  lassign $item name state
  if {$state ne "done"} {
    fail "session $name did not finish (see $out/$name.log)"
  }
}
if {[llength $finished] != [llength $sessions]} {
  fail "[llength $sessions] sessions started, [llength $finished] ended"
}

# figures of each session, and the worst of each part
set negative {}
set all_figures {}
set report [open $out/figures.txt w]
foreach session $sessions {
  lassign $session level mode corner
  set name [join $session _]
  set figures [judge_session $out $name $level]
  dict set all_figures $name $figures
  foreach {side type} $sides {
    lassign [dict get $figures $side] path parts
    lassign $path slack start end
    set verdict [expr {$slack < 0 ? "NEGATIVE" : "met"}]
    say [format "%s %s %s %s worst %+.4f ns %s, from %s to %s" $level $mode $corner $side [expr {$slack / 1000.0}] $verdict $start $end]
    puts $report [format "worst %s %s %s %s %+.4f %s %s" $level $mode $corner $side [expr {$slack / 1000.0}] $start $end]
    dict for {part item} $parts {
      puts $report [format "part %s %s %s %s %s %+.4f %s" $level $mode $corner $side $part [expr {[lindex $item 0] / 1000.0}] [lindex $item 1]]
    }
    if {$slack < 0} {
      lappend negative "$name $side"
    }
  }
}

# each partition alone against its instances in the flat hierarchy
foreach mode $modes {
  foreach corner $corners {
    foreach {side type} $sides {
      foreach {level pattern} {cep_predicate u_predicate cep_engine {u_engine_\d}} {
        if {$bad_input} {
          continue
        }
        set alone [lindex [dict get [lindex [dict get $all_figures ${level}_${mode}_$corner $side] 1] $level] 0]
        set flat {}
        foreach {part item} [lindex [dict get $all_figures flat_${mode}_$corner $side] 1] {
          if {[regexp "^($pattern)\$" $part]} {
            lappend flat [lindex $item 0]
          }
        }
        if {![llength $flat]} {
          fail "no endpoint of $pattern in the flat $mode $corner $side report"
        }
        set worst [tcl::mathfunc::min {*}$flat]

        # the same endpoints, one by one, in each instance
        set alone_slacks [endpoint_slacks $out/${level}_${mode}_${corner}_${side}_end.rpt]
        set flat_slacks [endpoint_slacks $out/flat_${mode}_${corner}_${side}_end.rpt]
        set compared 0
        set loss {0 none 0 0}
        foreach {endpoint slack} $flat_slacks {
          if {![regexp "^($pattern)/(.*)\$" $endpoint -> instance inner] || ![dict exists $alone_slacks $inner]} {
            continue
          }
          incr compared
          set change [expr {$slack - [dict get $alone_slacks $inner]}]
          if {$change < [lindex $loss 0]} {
            set loss [list $change $endpoint [dict get $alone_slacks $inner] $slack]
          }
        }
        if {!$compared} {
          fail "no endpoint of $pattern is in both the flat and the alone $mode $corner $side reports"
        }
        lassign $loss change endpoint before after
        say [format "%s %s %s %s %d endpoints inside, the largest loss flat %.1f ps at %s (%+.4f to %+.4f ns)" $level $mode $corner $side $compared $change $endpoint [expr {$before / 1000.0}] [expr {$after / 1000.0}]]
        puts $report [format "loss %s %s %s %s %d %.1f %s" $level $mode $corner $side $compared $change $endpoint]
        say [format "%s %s %s %s alone %+.4f ns, flat %+.4f ns (%+.1f ps)" $level $mode $corner $side [expr {$alone / 1000.0}] [expr {$worst / 1000.0}] [expr {$worst - $alone}]]
        puts $report [format "compare %s %s %s %s alone %+.4f flat %+.4f" $level $mode $corner $side [expr {$alone / 1000.0}] [expr {$worst / 1000.0}]]
      }
    }
  }
}
close $report

if {[llength $negative]} {
  fail "negative slack in [join $negative {, }]"
}
say "PASS every mode and corner meets setup and hold, flat and alone, in [expr {[clock seconds] - $started}] s"
exit 0
