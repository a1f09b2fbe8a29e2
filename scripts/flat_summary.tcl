lassign $argv summary title
set sessions [lrange $argv 2 end]

set rows {}
set result PASS
foreach report $sessions {
  set name [file rootname [file tail $report]]
  set figures ""
  if {[file isfile $report]} {
    set file [open $report]
    foreach text [split [read $file] \n] {
      if {[string match "figures *" $text]} {
        set figures [lrange $text 1 end]
      }
    }
    close $file
  }
  if {$figures eq ""} {
    lassign [split $name _] mode check
    lappend rows [list $mode - $check - - - - "did not run"]
    set result FAIL
    continue
  }
  foreach key {mode corner check wns tns failing derate_faults budget_faults seconds result} {
    if {![dict exists $figures $key]} {
      error "flat_summary: $report gives no $key"
    }
  }
  foreach key {wns tns} {
    if {![string is double -strict [dict get $figures $key]]} {
      error "flat_summary: $report gives $key as [dict get $figures $key]"
    }
  }
  set reasons {}
  if {[dict get $figures wns] < 0} {
    lappend reasons "[dict get $figures check] slack"
  }
  if {[dict get $figures derate_faults] > 0} {
    lappend reasons "SRAM derate missing"
  }
  if {[dict get $figures budget_faults] > 0} {
    lappend reasons "bank input budget missed"
  }
  set verdict [dict get $figures result]
  if {[llength $reasons]} {
    append verdict " ([join $reasons {, }])"
  }
  if {[dict get $figures result] ne "PASS"} {
    set result FAIL
  }
  lappend rows [list [dict get $figures mode] [dict get $figures corner] [dict get $figures check] \
    [dict get $figures wns] [dict get $figures tns] [dict get $figures failing] [dict get $figures seconds] $verdict]
}

set out [open $summary w]
puts $out "flat timing of frc_slice, $title"
puts $out ""
set format "%-6s %-7s %-6s %9s %11s %8s %6s  %s"
puts $out [format $format mode corner check "WNS ps" "TNS ps" failing "run s" result]
foreach row $rows {
  puts $out [format $format {*}$row]
}
puts $out ""
puts $out "result $result"
close $out

exit [expr {$result eq "PASS" ? 0 : 1}]
