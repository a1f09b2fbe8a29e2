# markers that detailed routing and the routed repairs left are mended on the
# routed database, which is then checked again and written back
proc marker_count {report} {
  drt::check_drc -output_file $report
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

read_db $::env(ECO_ODB)
set before [marker_count $::env(ECO_REPORT).before]
if {$before > 0} {
  finish_route
}
set after [marker_count $::env(ECO_REPORT)]
set faults [check_wiring]
puts "route eco: $before markers before, $after after, $faults wiring faults"
if {$after != 0 || $faults != 0} {
  utl::error FLW 10 "route eco: $after markers and $faults wiring faults remain"
}
write_db $::env(ECO_ODB)
