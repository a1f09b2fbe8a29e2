proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "handoff_compare: $name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "handoff_compare: missing input $path"
  }
  return $path
}

proc in_ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

proc worst_through {delay args} {
  set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return -
  }
  format %.2f [get_property [lindex $ends 0] slack]
}

proc session {} {
  set level [setting COMPARE_LEVEL]
  set corner [setting COMPARE_CORNER]
  set constraints [setting COMPARE_CONSTRAINTS]
  set mode [setting COMPARE_MODE]
  set check [dict get {slow setup fast hold} $corner]
  set delay [dict get {setup max hold min} $check]
  if {$constraints ni {project handoff}} {
    error "handoff_compare: COMPARE_CONSTRAINTS must be project or handoff, not $constraints"
  }
  set sdc [input_file [setting COMPARE_SDC]]
  set out [open [setting COMPARE_REPORT].tmp w]

  foreach lef [setting COMPARE_LEFS] {
    read_lef [input_file $lef]
  }
  foreach lib [setting COMPARE_LIBS] {
    read_liberty [input_file $lib]
  }
  read_verilog [input_file [setting COMPARE_NETLIST]]
  link_design $level
  read_spef [input_file [setting COMPARE_SPEF]]

  # The project's constraints take the mode from the environment and the
  # budgets from the helper, and the hand-off file must need neither.
  if {$constraints eq "project"} {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
  } else {
    unset -nocomplain ::env(SIGNOFF_MODE)
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*source\s} $text] || [string match {*::env*} $text]} {
      error "handoff_compare: $sdc sources a file or reads the environment"
    }
  }
  read_sdc $sdc

  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      error "handoff_compare: clock [get_name $clock] is ideal with the $constraints constraints"
    }
  }

  set worst [sta::worst_slack_cmd $delay]
  set total [sta::total_negative_slack_cmd $delay]
  set failing [sta::endpoint_violation_count $delay]
  if {![string is double -strict $worst] || abs($worst) > 1 || ![string is integer -strict $failing]} {
    error "handoff_compare: slack figures unreadable: worst $worst, failing $failing"
  }
  set inputs [worst_through $delay -from [all_inputs -no_clocks]]
  set outputs [worst_through $delay -to [all_outputs]]

  # Case analysis changes which register inputs are timed at all.
  set timed 0
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_$delay]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      incr timed
    }
  }

  set figures [list level $level mode $mode corner $corner check $check constraints $constraints \
    wns [in_ps $worst] tns [in_ps $total] failing $failing inputs $inputs outputs $outputs timed $timed propagated 1]
  puts $out "timing of $level with the $constraints constraints [file tail $sdc]"
  puts $out "figures $figures"
  close $out
  file rename -force [setting COMPARE_REPORT].tmp [setting COMPARE_REPORT]
  puts "figures $figures"
}

proc read_figures {report} {
  if {![file isfile $report]} {
    return {}
  }
  set file [open $report]
  set figures {}
  foreach text [split [read $file] \n] {
    if {[string match "figures *" $text]} {
      set figures [lrange $text 1 end]
    }
  }
  close $file
  return $figures
}

proc difference {first second} {
  if {$first eq "-" && $second eq "-"} {
    return 0.0
  }
  if {![string is double -strict $first] || ![string is double -strict $second]} {
    return inf
  }
  expr {abs($first - $second)}
}

proc table {summary reports} {
  set rows {}
  foreach report $reports {
    set name [file rootname [file tail $report]]
    if {![regexp {^(frc_[a-z]+)_([a-z]+)_([a-z]+)_(project|handoff)$} $name -> level mode corner constraints]} {
      error "handoff_compare: report name $name is not LEVEL_MODE_CORNER_CONSTRAINTS"
    }
    dict set rows [list $level $mode $corner] $constraints [read_figures $report]
  }

  set format "%-9s %-5s %-6s %-5s %11s %12s %6s %15s %16s %10s %13s  %s"
  set lines [list [format $format level mode corner check "WNS project" "WNS hand-off" diff \
    "failing project" "failing hand-off" "ports diff" "timed inputs" result]]
  set result PASS
  dict for {key sessions} $rows {
    lassign $key level mode corner
    set check [dict get {slow setup fast hold} $corner]
    set project {}
    set handoff {}
    if {[dict exists $sessions project]} { set project [dict get $sessions project] }
    if {[dict exists $sessions handoff]} { set handoff [dict get $sessions handoff] }
    set missing {}
    foreach {constraints figures} [list project $project handoff $handoff] {
      foreach field {wns failing inputs outputs timed propagated} {
        if {![dict exists $figures $field]} {
          lappend missing $constraints
          break
        }
      }
    }
    if {[llength $missing]} {
      lappend lines [format $format $level $mode $corner $check - - - - - - - "FAIL ([join $missing { and }] session did not run)"]
      set result FAIL
      continue
    }
    set wns_difference [difference [dict get $project wns] [dict get $handoff wns]]
    set port_difference [expr {max([difference [dict get $project inputs] [dict get $handoff inputs]],
      [difference [dict get $project outputs] [dict get $handoff outputs]])}]
    set reasons {}
    if {$wns_difference > 1.0} {
      lappend reasons "WNS differs"
    }
    if {[dict get $project failing] != [dict get $handoff failing]} {
      lappend reasons "failing endpoints differ"
    }
    if {$port_difference > 1.0} {
      lappend reasons "port paths differ"
    }
    if {[dict get $project timed] != [dict get $handoff timed]} {
      lappend reasons "timed register inputs differ"
    }
    set verdict PASS
    if {[llength $reasons]} {
      set verdict "FAIL ([join $reasons {, }])"
      set result FAIL
    }
    set ports -
    if {$port_difference != Inf} {
      set ports [format %.2f $port_difference]
    }
    set timed [dict get $project timed]
    if {[dict get $handoff timed] != $timed} {
      append timed /[dict get $handoff timed]
    }
    lappend lines [format $format $level $mode $corner $check [dict get $project wns] [dict get $handoff wns] \
      [format %.2f $wns_difference] [dict get $project failing] [dict get $handoff failing] $ports $timed $verdict]
  }
  lappend lines "" "WNS and differences in ps. The ports difference is the larger one of the worst input path and the" \
    "worst output path. Timed inputs counts the register and SRAM inputs with a slack, of the project's session" \
    "(and of the hand-off session where they differ)." "" "result $result"

  set out [open $summary w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  return [expr {$result eq "PASS" ? 0 : 1}]
}

# one session inside the timer, the table under tclsh
if {[llength [info commands read_spef]]} {
  session
} else {
  exit [table [lindex $argv 0] [lrange $argv 1 end]]
}
