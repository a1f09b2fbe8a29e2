foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]

set parasitics $::env(REPORT_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  read_guides $::env(REPORT_GUIDES)
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

set out [open $::env(REPORT_FILE) w]
proc line {text} {
  global out
  puts $out $text
  puts $text
}
proc capture {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  return [sta::redirect_string_end]
}

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
line "mode $mode, corner $::env(REPORT_CORNER), parasitics [file tail $parasitics]"

# slack
line "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
line "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
foreach kind {max min} {
  set text [capture report_checks -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max -0.001]
  set count [regexp -all -line {\(VIOLATED\)$} $text]
  line "$kind endpoints failing: $count"
}

# clock arrival at the registers, rising edge
set latencies {}
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    continue
  }
  set arrival [sta::time_sta_ui [$path arrival]]
  if {abs($arrival) < 1e6} {
    dict set latencies [get_full_name $pin] $arrival
  }
}
set values [lsort -real [dict values $latencies]]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
line [format "latency %d registers: %.1f to %.1f ps, mean %.1f ps" [llength $values] [lindex $values 0] [lindex $values end] $mean]

# registers on port paths against the mean
set port_pins {}
foreach pin [get_fanout -from [delete_from_list [all_inputs] [get_ports clk]] -endpoints_only -flat] {
  set inst [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"] {
    lappend port_pins [get_full_name $clock_pin]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    lappend port_pins [get_full_name $pin]
  }
}
set worst 0.0
set worst_pin ""
set counted 0
foreach name [lsort -unique $port_pins] {
  if {![dict exists $latencies $name]} {
    continue
  }
  incr counted
  set offset [expr {[dict get $latencies $name] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_pin $name
  }
}
line [format "port registers %d: farthest from the mean %+.1f ps (%s)" $counted $worst $worst_pin]

# clock slew at the registers
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set value [get_property $pin slew_max]
  if {[string is double -strict $value] && $value > $slew && $value < 1e6} {
    set slew $value
  }
}
line [format "largest clock slew at a register: %.1f ps" $slew]

line [capture report_clock_skew -setup -digits 1]
line [capture report_clock_skew -hold -digits 1]
line [capture report_check_types -max_slew -max_capacitance -max_fanout -violators]
line [capture report_checks -path_delay max -group_path_count 5 -format end]
line [capture report_checks -path_delay min -group_path_count 5 -format end]
line [capture report_checks -path_delay max -fields {slew cap} -digits 1]
line [capture report_checks -path_delay min -digits 1]
close $out
