# worst setup and hold slack through the nets whose pins the ECO changed, in
# every mode over the three corners, on the start and on the ECO's layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_TIMED) $::env(ECO_TIMED_SDC)
read_spef $::env(ECO_TIMED_SPEF)
set block [ord::get_db_block]

set names {}
set file [open $::env(ECO_CHANGES)]
foreach line [split [read $file] "\n"] {
  if {[string match "net: *" $line]} {
    lappend names [string range $line 5 end]
  }
}
close $file
if {[llength $names] == 0} {
  utl::error FLW 40 "eco timing: no changed net in $::env(ECO_CHANGES)"
}

set out [open $::env(ECO_TIMING_REPORT) w]
set ::clock_tree_built 1
foreach mode {func bist shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(CONSTRAINTS_SDC)
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_scan_en]
  }
  set_propagated_clock [all_clocks]
  set setup inf
  set hold inf
  set setup_pin -
  set hold_pin -
  set found 0
  foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
      continue
    }
    incr found
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
      set late [get_property $pin slack_max]
      set early [get_property $pin slack_min]
      if {[string is double -strict $late] && $late < $setup} {
        set setup $late
        set setup_pin [get_full_name $pin]
      }
      if {[string is double -strict $early] && $early < $hold} {
        set hold $early
        set hold_pin [get_full_name $pin]
      }
    }
  }
  puts $out "$mode nets $found setup [format %.1f $setup] $setup_pin hold [format %.1f $hold] $hold_pin"
  puts "eco timing: $mode, $found nets, setup [format %.1f $setup] ps at $setup_pin, hold [format %.1f $hold] ps at $hold_pin"
}
close $out
