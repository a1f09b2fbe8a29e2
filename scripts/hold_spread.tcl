set script_name hold_spread
source [file join [file dirname [info script]] session.tcl]

foreach lib [setting SPREAD_LIBS] {
  read_liberty [input_file $lib]
}
read_db [input_file [setting SPREAD_ODB]]
set ::clock_tree_built 1
read_sdc [input_file [setting SPREAD_SDC]]
if {[setting SIGNOFF_MODE] eq "shift"} {
  unset_case_analysis [get_ports test_scan_en]
}
set_propagated_clock [all_clocks]
read_spef [input_file [setting SPREAD_SPEF]]

# hold slack of every register, SRAM and bank input that is timed
set out [open [setting SPREAD_REPORT] w]
set count 0
set macro_pins [concat [get_pins -quiet -hierarchical -filter "direction == input" */u_macro/*] \
  [get_pins -quiet -filter "direction == input" u_bank*/*]]
set seen {}
foreach pin [concat [all_registers -data_pins] $macro_pins] {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    puts $out "$name [format %.2f $slack]"
    incr count
  }
}
close $out
if {$count == 0} {
  error "hold_spread: no timed end"
}
puts "hold_spread: $count ends"
