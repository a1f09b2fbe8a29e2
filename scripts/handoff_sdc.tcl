set script_name handoff_sdc
source [file join [file dirname [info script]] session.tcl]

set level [setting HANDOFF_LEVEL]
set mode [setting SIGNOFF_MODE]
set project_sdc [input_file [setting HANDOFF_PROJECT_SDC]]
set output [setting HANDOFF_SDC]
set spef [input_file [setting HANDOFF_SPEF]]

# The budgets are handed off as sign-off times them, with the clock driver on clk.
unset -nocomplain ::env(FRC_NO_CLOCK_DRIVER)

# Design at one corner. Each port delay refers to the register nearest the
# mean clock arrival at that corner, which is the one that the timer picks
# from the project constraints in a session of that corner alone, so each
# corner gets a file of its own.
set corner [setting HANDOFF_CORNER]
if {$corner ni {slow typical fast}} {
  error "handoff_sdc: unknown corner $corner"
}
foreach lib [setting HANDOFF_LIBS] {
  read_liberty [input_file $lib]
}
foreach lef [setting HANDOFF_LEFS] {
  read_lef [input_file $lef]
}
set def [input_file [setting HANDOFF_DEF]]
read_def $def
if {[current_design] ne $level} {
  error "handoff_sdc: $def holds [current_design], not $level"
}
read_spef $spef

# project constraints, with the commands they use noted
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_gating_check set_timing_derate set_case_analysis
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_false_path
  set_multicycle_path set_max_delay set_min_delay set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_sense group_path
}
set used {}
set cases {}
set cell_derates {}
proc note {command arguments} {
  dict incr ::used $command
  set objects [lindex $arguments end]
  if {$command eq "set_case_analysis"} {
    foreach object $objects {
      lappend ::cases [list [lindex $arguments 0] [get_full_name $object]]
    }
  }
  if {$command eq "set_timing_derate" && ![string is double -strict $objects]} {
    set side [expr {"-early" in $arguments ? "early" : "late"}]
    foreach object $objects {
      lappend ::cell_derates [list $side [get_name $object] [lindex $arguments end-1]]
    }
  }
}
foreach command $sdc_commands {
  if {[llength [info commands ::$command]]} {
    rename ::$command ::project_$command
    proc ::$command {args} "note $command \$args; uplevel 1 \[list ::project_$command\] \$args"
  }
}
set ::clock_tree_built 1
read_sdc $project_sdc
foreach command $sdc_commands {
  if {[llength [info commands ::project_$command]]} {
    rename ::$command {}
    rename ::project_$command ::$command
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "handoff_sdc: clock [get_name $clock] is not propagated after the constraints"
  }
}

set written [file rootname $output].written.sdc
write_sdc $written
set file [open $written]
set lines [split [string trimright [read $file] \n] \n]
close $file

# The stamp gives the writing session's date, and the driving cells name the
# library of its corner, which is left to the timer.
# A line that the writer gives twice is kept once.
set kept {}
set seen {}
foreach text $lines {
  if {[regexp {^# \w{3} \w{3} +\d+ \d+:\d+:\d+ \d{4}$} $text]} {
    continue
  }
  regsub { -library \S+} $text {} text
  if {![string match "#*" $text] && [dict exists $seen $text]} {
    continue
  }
  dict set seen $text 1
  lappend kept $text
}

# The writer gives the derates on library cells in an order that changes from
# run to run, so each run of them is sorted.
set sorted {}
set group {}
foreach text [concat $kept [list {}]] {
  if {[regexp {^set_timing_derate .*\[get_lib_cells } $text]} {
    lappend group $text
    continue
  }
  lappend sorted {*}[lsort $group]
  set group {}
  lappend sorted $text
}
set kept [lrange $sorted 0 end-1]

# every command of the project's constraints must be in the file
set present {}
foreach text $kept {
  dict set present [lindex [split $text] 0] 1
}
set missing {}
dict for {command count} $used {
  if {![dict exists $present $command] && $command ne "set_case_analysis"} {
    lappend missing "$command ($count)"
  }
}
if {[llength $missing]} {
  error "handoff_sdc: the written constraints leave out [join $missing {, }]"
}

# case analysis that the writer left out is added
set written_cases {}
foreach text $kept {
  if {[regexp {^set_case_analysis (\S+) \[get_(?:ports|pins) (?:\{([^\}]*)\}|(\S+))\]$} $text -> value braced plain]} {
    foreach name "$braced$plain" {
      dict set written_cases $name $value
    }
  }
}
set added {}
foreach entry $cases {
  lassign $entry value name
  if {![dict exists $written_cases $name]} {
    set kind [expr {[llength [get_ports -quiet $name]] ? "ports" : "pins"}]
    lappend added "set_case_analysis $value \[get_$kind {$name}\]"
    dict set written_cases $name $value
  } elseif {[dict get $written_cases $name] ne $value} {
    error "handoff_sdc: case analysis on $name written as [dict get $written_cases $name], set as $value"
  }
}
if {[llength $added]} {
  lappend kept "# case analysis left out by write_sdc" {*}$added
}

# derates on library cells
set written_derates {}
foreach text $kept {
  if {[regexp {^set_timing_derate -cell_delay -(early|late) (\S+) \[get_lib_cells \{?[^/]*/([^\}\s]*)\}?\]$} $text -> side value cell]} {
    dict set written_derates "$side $cell" $value
  }
}
foreach entry $cell_derates {
  lassign $entry side cell value
  if {![dict exists $written_derates "$side $cell"] || abs([dict get $written_derates "$side $cell"] - $value) > 1e-6} {
    error "handoff_sdc: the $side derate $value on $cell is not written as such"
  }
}

# Port budgets count from the mean clock arrival, so after the tree each one
# needs its reference pin.
set delays 0
set references {}
foreach text $kept {
  if {[regexp {^set_(input|output)_delay } $text]} {
    incr delays
    if {![regexp {\-reference_pin \[get_pins (?:\{([^\}]*)\}|(\S+))\]} $text -> braced plain]} {
      error "handoff_sdc: port delay without a reference pin: $text"
    }
    dict incr references "$braced$plain"
  }
}
if {$delays == 0} {
  error "handoff_sdc: no port delay written"
}
foreach text $kept {
  if {[regexp {^set_driving_cell .*-library} $text] || [regexp {at_mean_arrival|clock_tree_built|::env} $text]} {
    error "handoff_sdc: unresolved line: $text"
  }
}

set out [open $output.tmp w]
puts $out "# written by make from the routed $level in mode $mode for corner $corner; do not edit"
puts $out [join $kept \n]
close $out
file rename -force $output.tmp $output
file delete $written

puts "handoff_sdc: $level mode $mode corner $corner: [llength $kept] lines, $delays port delays"
dict for {pin count} $references {
  puts "handoff_sdc: reference pin $pin for $count port delays"
}
foreach text $added {
  puts "handoff_sdc: added $text"
}
puts [format "handoff_sdc: mean clock arrival at %s %.2f ps" $corner [mean_clock_arrival clk]]
