proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "capture_timing: $name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "capture_timing: missing input $path"
  }
  return $path
}

proc capture {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

set groups {observe test_mode scan_link scan_enable}
set group_titles {
  observe     "observe flops, D"
  test_mode   "other registers on test_mode, D"
  scan_link   "scan links, SI"
  scan_enable "scan enable pins"
}

# The summary step runs in plain tclsh on the results of the sessions below,
# one session for each mode and check.
if {[info exists ::env(CAPTURE_RESULTS)]} {
  set report [open [setting CAPTURE_REPORT] w]
  proc line {text} {
    puts $::report $text
    puts $text
  }

  set modes [setting CAPTURE_MODES]
  set results {}
  set endpoints {}
  set sources {}
  foreach path [setting CAPTURE_RESULTS] {
    set file [open [input_file $path]]
    set header [gets $file]
    if {![regexp {^capture (\S+) (\S+) (setup|hold) (\S+) (\S+) (\S+)$} $header -> level mode check odb spef sdc]} {
      error "capture_timing: $path does not start with a session header"
    }
    dict set sources $level "$odb with $spef"
    set seen {}
    while {[gets $file text] >= 0} {
      if {[regexp {^level (-?[0-9.]+|untimed)$} $text -> slack]} {
        dict set whole $mode $check $slack
      } elseif {[regexp {^(\S+) (\S+) (cell|block) (-?[0-9.]+|untimed)$} $text -> group pin kind slack] && $group in $groups} {
        dict set results $mode $check $group $pin $slack
        dict set seen $group $pin 1
        dict set kinds $pin $kind
      } else {
        error "capture_timing: unread line in $path: $text"
      }
    }
    close $file
    foreach group $groups {
      set names [expr {[dict exists $seen $group] ? [lsort [dict keys [dict get $seen $group]]] : {}}]
      if {[dict exists $endpoints $group] && [dict get $endpoints $group] ne $names} {
        error "capture_timing: $path lists other $group endpoints than the sessions before it"
      }
      dict set endpoints $group $names
    }
  }
  if {[dict size $sources] != 1} {
    error "capture_timing: results of more than one level: [dict keys $sources]"
  }
  foreach mode $modes {
    foreach check {setup hold} {
      if {![dict exists $results $mode $check] || ![dict exists $whole $mode $check]} {
        error "capture_timing: no $check results in mode $mode"
      }
    }
  }

  set level [lindex [dict keys $sources] 0]
  line "capture timing of $level: setup at the slow corner, hold at the fast corner"
  line "layout [dict get $sources $level]"
  line ""
  line [format "%-34s %-6s %9s %14s %13s %14s %13s" group mode endpoints "setup untimed" "worst setup" "hold untimed" "worst hold"]
  set failures {}
  foreach group $groups {
    set names [dict get $endpoints $group]
    set title [dict get $group_titles $group]
    if {![llength $names]} {
      line [format "%-34s %-6s %9d" $title - 0]
      if {$group in {observe scan_link scan_enable}} {
        lappend failures "no $title found"
      }
      continue
    }
    set never {setup {} hold {}}
    foreach mode $modes {
      set row [list $title $mode [llength $names]]
      foreach check {setup hold} {
        set untimed 0
        set worst ""
        set worst_pin ""
        foreach pin $names {
          set slack [dict get $results $mode $check $group $pin]
          if {$slack eq "untimed"} {
            incr untimed
            dict set never $check $pin [expr {[dict exists $never $check $pin] ? [dict get $never $check $pin] + 1 : 1}]
          } else {
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
              set worst_pin $pin
            }
            if {$slack < 0} {
              lappend failures "$check in $mode misses by $slack ps at $pin"
            }
          }
        }
        lappend row $untimed [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
        dict set worst_pins $group $mode $check $worst_pin
      }
      line [format "%-34s %-6s %9d %14d %13s %14d %13s" {*}$row]
    }
    # A block's input whose view holds no check is timed inside the block, and
    # up to the pin only by flat timing.
    foreach check {setup hold} {
      set count 0
      set outside {}
      dict for {pin seen} [dict get $never $check] {
        if {$seen != [llength $modes]} {
          continue
        }
        if {[dict get $kinds $pin] eq "block"} {
          lappend outside $pin
          continue
        }
        if {$count < 3} {
          line "  $check of $pin is timed in no mode"
        }
        incr count
      }
      if {$count} {
        lappend failures "$count of the $title are timed for $check in no mode"
      }
      if {[llength $outside]} {
        line "  $check of [llength $outside] block pins is timed in no mode at this level, since their views hold no check: [lrange $outside 0 3]"
      }
    }
  }

  line ""
  line "whole level"
  foreach mode $modes {
    line [format "  %-6s worst setup %s ps, worst hold %s ps" $mode [dict get $whole $mode setup] [dict get $whole $mode hold]]
  }

  line ""
  line "worst endpoints"
  dict for {group by_mode} $worst_pins {
    dict for {mode by_check} $by_mode {
      dict for {check pin} $by_check {
        if {$pin ne ""} {
          line "  [dict get $group_titles $group], $mode $check: $pin"
        }
      }
    }
  }
  line ""
  foreach failure [lrange $failures 0 19] {
    line "FAIL $failure"
  }
  if {[llength $failures] > 20} {
    line "FAIL and [expr {[llength $failures] - 20}] more"
  }
  line "capture timing [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  close $report
  exit [expr {[llength $failures] ? 1 : 0}]
}

set level [setting CAPTURE_LEVEL]
set mode [setting SIGNOFF_MODE]
set check [setting CAPTURE_CHECK]
if {$check ni {setup hold}} {
  error "capture_timing: CAPTURE_CHECK must be setup or hold, not $check"
}
set odb [input_file [setting CAPTURE_ODB]]
set spef [input_file [setting CAPTURE_SPEF]]
set sdc [input_file [setting CAPTURE_SDC]]

foreach lib [setting CAPTURE_LIBS] {
  read_liberty [input_file $lib]
}
read_db $odb

# endpoint groups, found on the netlist before case analysis
proc instance_of {pin} {
  get_property $pin instance
}
proc pin_named {pin name} {
  expr {[get_property $pin lib_pin_name] eq $name}
}

set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}
if {![dict size $registers]} {
  error "capture_timing: no registers in $odb"
}
set members {}

foreach cell [get_cells -hierarchical *observe_*] {
  if {[dict exists $registers [get_full_name $cell]]} {
    dict set members observe [get_full_name $cell]/D 1
  }
}

# Registers on test_mode: those whose D cone reaches it, and those behind a
# clock gate whose enable does.
set test_mode_endpoints [get_fanout -from [get_ports test_mode] -endpoints_only -flat -trace_arcs all]
set gated {}
foreach pin $test_mode_endpoints {
  set cell [instance_of $pin]
  set name [get_full_name $cell]
  if {[dict exists $registers $name] && [pin_named $pin D]} {
    dict set gated $name 1
  } elseif {[string match ICG* [get_property $cell ref_name]]} {
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      foreach load [get_fanout -from $output -flat -trace_arcs all] {
        set load_cell [get_full_name [instance_of $load]]
        if {[dict exists $registers $load_cell] && [get_property $load is_clock]} {
          dict set gated $load_cell 1
        }
      }
    }
  }
}
foreach name [dict keys $gated] {
  if {![dict exists $members observe $name/D]} {
    dict set members test_mode $name/D 1
  }
}

foreach pin [get_pins -hierarchical -filter "lib_pin_name == SI" *] {
  if {[dict exists $registers [get_full_name [instance_of $pin]]]} {
    dict set members scan_link [get_full_name $pin] 1
  }
}
set blocks {}
foreach cell [get_cells -hierarchical -filter "is_macro == 1" *] {
  dict set blocks [get_full_name $cell] 1
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[string match test_scan_in* [get_property $pin lib_pin_name]]} {
      dict set members scan_link [get_full_name $pin] 1
    }
  }
}

foreach pin [get_fanout -from [get_ports test_scan_en] -endpoints_only -flat -trace_arcs all] {
  dict set members scan_enable [get_full_name $pin] 1
}

# timing
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The constraints' loads are set after the parasitics were read, and are timed
# right only once the parasitics are read again.
read_spef $spef

set delay [dict get {setup max hold min} $check]
set property [dict get {setup slack_max hold slack_min} $check]
set out [open [setting CAPTURE_RESULT].tmp w]
puts $out "capture $level $mode $check $odb $spef $sdc"
set worst [sta::worst_slack_cmd $delay]
puts $out "level [expr {abs($worst) < 1e-3 ? [format %.1f [sta::time_sta_ui $worst]] : "untimed"}]"
set missed {}
foreach group $groups {
  if {![dict exists $members $group]} {
    continue
  }
  foreach name [lsort [dict keys [dict get $members $group]]] {
    set pin [get_pins $name]
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set value [format %.1f $slack]
      if {$slack < 0} {
        lappend missed [list $value $pin]
      }
    } elseif {$slack in {INF -INF} || ([string is double -strict $slack] && abs($slack) >= 1e6)} {
      set value untimed
    } else {
      error "capture_timing: slack of $name reads $slack"
    }
    set kind [expr {[dict exists $blocks [get_full_name [instance_of $pin]]] ? "block" : "cell"}]
    puts $out "$group $name $kind $value"
  }
}
close $out

# paths of the worst misses, for the repair
set paths [open [file rootname [setting CAPTURE_RESULT]].paths w]
puts $paths "$level $mode $check: [llength $missed] endpoints of the groups miss"
foreach item [lrange [lsort -real -index 0 $missed] 0 9] {
  puts $paths [capture report_checks -to [lindex $item 1] -path_delay $delay -fields {slew cap fanout} -digits 1]
}
close $paths

file rename -force [setting CAPTURE_RESULT].tmp [setting CAPTURE_RESULT]
puts "capture $level $mode $check: [llength $missed] endpoints of the groups miss"
