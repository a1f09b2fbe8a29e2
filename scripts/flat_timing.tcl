set script_name flat_timing
source [file join [file dirname [info script]] session.tcl]

set started [clock milliseconds]

set out [open [setting FLAT_REPORT].tmp w]
proc line {text} {
  puts $::out $text
  puts $text
}

proc in_ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc bank_of {name} {
  if {[regexp {^u_bank(\d+)/} $name -> bank]} {
    return bank$bank
  }
  return top
}

set mode [setting SIGNOFF_MODE]
set corner [setting FLAT_CORNER]
set check [setting FLAT_CHECK]
set clocking [setting FLAT_CLOCK]
if {$check ni {setup hold}} {
  error "flat_timing: FLAT_CHECK must be setup or hold, not $check"
}
if {$clocking ni {propagated ideal}} {
  error "flat_timing: FLAT_CLOCK must be propagated or ideal, not $clocking"
}
set delay [dict get {setup max hold min} $check]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# inputs
set libs [lmap lib [setting FLAT_LIBS] { input_file $lib }]
set bank_netlist [input_file [setting FLAT_BANK_NETLIST]]
set bank_spefs [setting FLAT_BANK_SPEFS]
if {[llength $bank_spefs] != [llength $banks]} {
  error "flat_timing: FLAT_BANK_SPEFS names [llength $bank_spefs] files for [llength $banks] banks"
}
set bank_spefs [lmap spef $bank_spefs { input_file $spef }]
set slice_netlist [input_file [setting FLAT_SLICE_NETLIST]]
set slice_spef [input_file [setting FLAT_SLICE_SPEF]]
set sdc [input_file [setting FLAT_SDC]]

line "flat timing of frc_slice: mode $mode, corner $corner, $check, clock $clocking"
line "slice $slice_netlist with $slice_spef"
foreach bank $banks spef $bank_spefs {
  line "$bank $bank_netlist with $spef"
}
line "constraints $sdc"

# link
foreach lib $libs {
  read_liberty $lib
}
if {[llength [get_lib_cells -quiet */frc_bank]]} {
  error "flat_timing: a library defines frc_bank, so the banks would be timed by their view"
}
read_verilog $bank_netlist
read_verilog $slice_netlist
link_design frc_slice

# The banks must be hierarchical instances of the netlist, each with the same leaf cells.
set leaf_counts {}
foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    error "flat_timing: $bank is not a hierarchical instance"
  }
  lappend leaf_counts [llength [get_cells $bank/*]]
}
if {[llength [lsort -unique $leaf_counts]] != 1 || [lindex $leaf_counts 0] == 0} {
  error "flat_timing: banks hold different numbers of leaf cells: $leaf_counts"
}
set all_leaves [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
line "leaf cells: $all_leaves, of which [lindex $leaf_counts 0] in each bank"

# parasitics
utl::teeStringBegin
read_spef $slice_spef
foreach bank $banks spef $bank_spefs {
  read_spef -path $bank $spef
}

# A driver without parasitics passes only when nothing loads it or it is a tie cell. A partly annotated driver never passes.
set annotation [capture report_parasitic_annotation -report_unannotated]
set counts {}
set listed {}
set section ""
foreach entry [split $annotation \n] {
  set name [string trim $entry]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $name -> count section]} {
    dict set counts $section $count
    dict set listed $section {}
  } elseif {$name ne ""} {
    if {$section eq ""} {
      error "flat_timing: unread line in report_parasitic_annotation: $name"
    }
    dict lappend listed $section $name
  }
}
foreach section {unannotated {partially unannotated}} {
  if {![dict exists $counts $section]} {
    error "flat_timing: no count of $section drivers in report_parasitic_annotation"
  }
  if {[dict get $counts $section] != [llength [dict get $listed $section]]} {
    error "flat_timing: report_parasitic_annotation counted [dict get $counts $section] $section drivers and listed [llength [dict get $listed $section]]"
  }
}

set missing [dict get $listed {partially unannotated}]
set excused 0
foreach name [dict get $listed unannotated] {
  set tie 0
  set own $name
  set pin [get_ports -quiet $name]
  if {![llength $pin]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "flat_timing: unannotated driver $name not found"
    }
    set instance [get_property $pin instance]
    set own [get_full_name $instance]/
    set tie [expr {![llength [get_lib_pins -quiet -of_objects [get_property $instance liberty_cell] -filter "direction == input"]]}]
  }
  set loads {}
  foreach load [get_fanout -from $pin -pin_levels 1] {
    set load [get_full_name $load]
    if {$load ne $name && [string first $own $load] != 0} {
      lappend loads $load
    }
  }
  if {![llength $loads] || $tie} {
    incr excused
  } else {
    lappend missing $name
  }
}
line "parasitics: [dict get $counts unannotated] drivers unannotated, $excused of them tie cells or without loads,\
  [dict get $counts {partially unannotated}] partly annotated"
if {[llength $missing]} {
  set by_region {}
  foreach name $missing {
    dict lappend by_region [bank_of $name] $name
  }
  dict for {region names} $by_region {
    line "  no or partial parasitics in $region: [llength $names] drivers, first [lindex $names 0]"
  }
  error "flat_timing: [llength $missing] loaded drivers have no or partial parasitics"
}

# constraints
# The slice's budgets count from the mean clock arrival at its own registers,
# which the slice's timing reads with the banks as views. A flat session
# would take the banks' registers into that mean too, so a copy of the
# constraints takes the reference register from the top's registers alone,
# by the same rule: the one nearest their mean, midway between early and
# late arrival.
proc top_mean_arrival {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match u_bank* [get_full_name $pin]] || [get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set times {}
    foreach kind {min max} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $kind]
      if {$path ne "NULL" && $path ne ""} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    if {[llength $times] == 2} {
      lappend arrivals [list [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}] $pin]
    }
  }
  if {![llength $arrivals]} {
    error "flat_timing: no clocked top register for the port reference"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 0 [lmap item $arrivals {list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]}]] 0 1]
  list -clock $clock -reference_pin $nearest
}
if {$clocking eq "propagated"} {
  set ::clock_tree_built 1
}
# the project's own files that a constraints file sources are copied too
proc top_reference_copy {path copy} {
  set file [open $path]
  set text [read $file]
  close $file
  set uses [regsub -all {\[at_mean_arrival (\w+)\]} $text {[top_mean_arrival \1]} text]
  set index 0
  set lines {}
  foreach entry [split $text \n] {
    if {[regexp {^(\s*)source\s+(\S+)\s*$} $entry -> indent sourced] && [file pathtype $sourced] eq "relative"} {
      set inner [file rootname $copy]_[incr index].sdc
      incr uses [top_reference_copy $sourced $inner]
      set entry "${indent}source $inner"
    }
    lappend lines $entry
  }
  set file [open $copy w]
  puts -nonewline $file [join $lines \n]
  close $file
  return $uses
}
set top_sdc [file rootname [setting FLAT_REPORT]]_top.sdc
set uses [top_reference_copy $sdc $top_sdc]
if {$uses == 0} {
  error "flat_timing: $sdc takes no port reference from at_mean_arrival"
}
line "port reference: $uses uses of the mean clock arrival in $sdc taken over the top's registers ($top_sdc)"
read_sdc $top_sdc
if {$clocking eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The slice constraints name their SRAMs by master. Each SRAM master in the flat netlist must get a cell derate of its own, wider than the design's, or its typical view is timed as if it were a corner view.
set written [file rootname [setting FLAT_REPORT]].sdc
write_sdc $written
set derates {}
set reader [interp create -safe]
$reader eval {
  proc unknown {args} {}
  proc get_lib_cells {names} { list lib_cell $names }
  proc get_cells {names} { list cell $names }
  proc get_pins {names} { list pin $names }
}
proc note_derate {args} {
  set objects {}
  set kinds {}
  set side ""
  foreach word $args {
    switch -- $word {
      -early - -late { set side [string range $word 1 end] }
      -cell_delay - -net_delay - -cell_check { lappend kinds [string range $word 1 end] }
      default {
        if {[string is double -strict $word]} {
          set value $word
        } elseif {[llength $word] == 2 && [lindex $word 0] in {lib_cell cell}} {
          set objects $word
        } else {
          error "flat_timing: unread derate word $word in the written constraints"
        }
      }
    }
  }
  if {$side eq "" || ![info exists value]} {
    error "flat_timing: unread derate line: set_timing_derate $args"
  }
  if {![llength $kinds]} {
    set kinds {cell_delay net_delay}
  }
  foreach kind $kinds {
    if {$kind ne "cell_delay"} {
      continue
    }
    if {![llength $objects]} {
      dict set ::derates design $side $value
    } else {
      foreach name [lindex $objects 1] {
        dict set ::derates [lindex $objects 0] [lindex [split $name /] end] $side $value
      }
    }
  }
}
set references {}
proc note_reference {args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    foreach name [lindex $args $at+1 1] {
      dict incr ::references $name
    }
  }
}
$reader alias set_timing_derate note_derate
$reader alias set_input_delay note_reference
$reader alias set_output_delay note_reference
set file [open $written]
$reader eval [read $file]
close $file
interp delete $reader

if {![dict exists $derates design early] || ![dict exists $derates design late]} {
  error "flat_timing: the constraints set no design cell derate"
}
set design_early [dict get $derates design early]
set design_late [dict get $derates design late]
set derate_faults 0
foreach master [get_lib_cells -filter "is_memory == 1" */*] {
  set name [get_name $master]
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $name" *]
  if {![llength $instances]} {
    continue
  }
  set early ""
  set late ""
  if {[dict exists $derates lib_cell $name]} {
    set own [dict get $derates lib_cell $name]
    if {[dict exists $own early]} { set early [dict get $own early] }
    if {[dict exists $own late]} { set late [dict get $own late] }
  }
  if {$early ne "" && $late ne "" && $early < $design_early && $late > $design_late} {
    line "sram derate: $name, [llength $instances] instances, early $early, late $late"
  } else {
    line "sram derate: $name, [llength $instances] instances, FAIL no derate beyond the design's $design_early and $design_late"
    incr derate_faults
  }
}

# In a flat session the constraints take the mean clock arrival over the banks' registers too.
if {[dict size $references]} {
  dict for {name count} $references {
    line "port delays count from the clock at $name ([bank_of $name]), $count delays"
  }
} else {
  line "port delays count from the clock edge itself"
}

# warnings of the timer's first update
sta::worst_slack_cmd $delay
set messages [utl::teeStringEnd]
foreach message [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR)} $message]} {
    line "timer: $message"
  }
}

# endpoints timed in each part
set timed {}
set untimed {}
foreach region [concat top [lmap bank $banks { string map {u_bank bank} $bank }]] {
  dict set timed $region 0
  dict set untimed $region 0
}
foreach pin [all_registers -data_pins] {
  set region [bank_of [get_full_name $pin]]
  set slack [get_property $pin slack_$delay]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    dict incr timed $region
  } else {
    dict incr untimed $region
  }
}
dict for {region count} $timed {
  line "register inputs timed in $region: $count, untimed [dict get $untimed $region]"
  if {$count == 0} {
    error "flat_timing: no register input of $region is timed"
  }
}

# slack
set worst [sta::worst_slack_cmd $delay]
set total [sta::total_negative_slack_cmd $delay]
set failing [sta::endpoint_violation_count $delay]
if {![string is double -strict $worst] || abs($worst) > 1 || ![string is double -strict $total]
    || ![string is integer -strict $failing]} {
  error "flat_timing: slack figures unreadable: worst $worst, total $total, failing $failing"
}
line "wns [in_ps $worst] ps"
line "tns [in_ps $total] ps"
line "failing endpoints $failing"

proc one_line {path_end} {
  format "%9.1f  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

line "worst paths (slack ps, startpoint -> endpoint):"
set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  error "flat_timing: no timed path"
}
foreach path_end [lrange $ends 0 4] {
  line [one_line $path_end]
}

# the three worst paths in full, for the run records
set paths [open [file rootname [setting FLAT_REPORT]].paths w]
foreach path_end [lrange $ends 0 2] {
  puts $paths [capture report_checks -path_delay $delay -from [get_property $path_end startpoint] \
    -to [get_property $path_end endpoint] -format full_clock -digits 1]
}
close $paths

# bank boundary
set bank_inputs {}
set bank_outputs {}
foreach bank $banks {
  lappend bank_inputs {*}[get_pins -of_objects [get_cells $bank] -filter "direction == input"]
  lappend bank_outputs {*}[get_pins -of_objects [get_cells $bank] -filter "direction == output"]
}
set bank_inputs [lsearch -all -inline -not -glob [lmap pin $bank_inputs { get_full_name $pin }] */clk]
set bank_outputs [lmap pin $bank_outputs { get_full_name $pin }]
set crossings {}
foreach {direction pins} [list "top to bank" $bank_inputs "bank to top" $bank_outputs] {
  set path_end [find_timing_paths -path_delay $delay -through [get_pins $pins] -group_path_count 1]
  if {![llength $path_end]} {
    error "flat_timing: no timed path $direction"
  }
  line "worst $direction:"
  line [one_line $path_end]
  lappend crossings $direction [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  line [capture report_checks -path_delay $delay -through [get_pins $pins] -from $start -to $end \
    -format full_clock -fields {slew cap} -digits 1]
}

# Bank input budgets: in hold sessions the earliest arrival of each input
# group at the banks' pins, counted from the mean clock arrival at each
# bank's registers as the bank's constraints count it, must not come before
# the bank's minimum input delay.
set budget_faults 0
if {$check eq "hold"} {
  set bank_sdc [input_file [setting FLAT_BANK_SDC]]
  set file [open $bank_sdc]
  set budgets ""
  foreach entry [split [read $file] \n] {
    if {[regexp {^set min_input \{([^\}]*)\}} $entry -> budgets]} {
      break
    }
  }
  close $file
  if {$budgets eq "" || [llength $budgets] % 2} {
    error "flat_timing: no minimum input budgets in $bank_sdc"
  }
  set groups {
    lookup {lkp_*}
    insert {ins_valid ins_op* ins_set* ins_way* ins_data*}
    clear {clr_*}
    bist {bist_ce bist_we bist_addr* bist_pattern* bist_check bist_expect* bist_clear bist_en}
    test {test_mode test_scan_en test_scan_in*}
    reset {rst_n}
  }
  if {[lsort [dict keys $budgets]] ne [lsort [dict keys $groups]]} {
    error "flat_timing: budget groups [dict keys $budgets] differ from [dict keys $groups]"
  }
  line "bank input budgets (earliest arrival after the bank's mean register clock, ps):"
  set earliest_paths {}
  foreach bank $banks {
    set clocks {}
    foreach pin [all_registers -clock_pins] {
      set name [get_full_name $pin]
      if {[string first $bank/ $name] == 0} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
        if {$path ne "NULL" && $path ne ""} {
          lappend clocks [sta::time_sta_ui [$path arrival]]
        }
      }
    }
    if {![llength $clocks]} {
      error "flat_timing: no clocked register in $bank"
    }
    set mean [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]
    dict for {group patterns} $groups {
      set earliest ""
      set first ""
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $bank/$pattern] {
          if {[get_property $pin direction] ne "input"} {
            continue
          }
          foreach load [get_fanout -from $pin -pin_levels 1 -flat] {
            if {[get_property $load direction] ne "input" || [get_property $load is_hierarchical]} {
              continue
            }
            foreach edge {rise fall} {
              set path [sta::vertex_worst_arrival_path_rf [lindex [$load vertices] 0] $edge min]
              if {$path eq "NULL" || $path eq ""} {
                continue
              }
              set arrival [expr {[sta::time_sta_ui [$path arrival]] - $mean}]
              if {abs($arrival) < 1e6 && ($earliest eq "" || $arrival < $earliest)} {
                set earliest $arrival
                set first [get_full_name $load]
              }
            }
          }
        }
      }
      set budget [dict get $budgets $group]
      if {$earliest eq ""} {
        line [format "  %s %-7s untimed in mode %s, budget %s" $bank $group $mode $budget]
        continue
      }
      set result [expr {$earliest >= $budget ? "ok" : "FAIL"}]
      if {$result eq "FAIL"} {
        incr budget_faults
      }
      line [format "  %s %-7s earliest %6.1f at %s, budget %s, %s" $bank $group $earliest $first $budget $result]
      if {![dict exists $earliest_paths $group] || $earliest < [lindex [dict get $earliest_paths $group] 0]} {
        dict set earliest_paths $group [list $earliest $first]
      }
    }
  }
  dict for {group item} $earliest_paths {
    line "earliest $group path:"
    line [capture report_checks -path_delay min -through [get_pins [lindex $item 1]] -format full_clock -digits 1]
  }
}

set verdict [expr {$worst < 0 || $derate_faults || $budget_faults ? "FAIL" : "PASS"}]
set seconds [expr {round(([clock milliseconds] - $started) / 1000.0)}]
line [format "figures mode %s corner %s check %s wns %s tns %s failing %d derate_faults %d budget_faults %d top_to_bank %.1f bank_to_top %.1f seconds %d result %s" \
  $mode $corner $check [in_ps $worst] [in_ps $total] $failing $derate_faults $budget_faults \
  [lindex $crossings 1] [lindex $crossings 3] $seconds $verdict]
close $out
file rename -force [setting FLAT_REPORT].tmp [setting FLAT_REPORT]
