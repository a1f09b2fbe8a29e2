# raise every input's -max budget by the amount given in ps
lassign $argv amount source target

set file [open $source]
set lines [split [read $file] \n]
close $file

set raised 0
set out [open $target w]
foreach text $lines {
  if {[regexp {^set_input_delay (\S+) (.* -max .*)$} $text -> value rest]} {
    set text "set_input_delay [format %.4f [expr {$value + $amount}]] $rest"
    incr raised
  }
  puts $out $text
}
close $out

if {$raised == 0} {
  puts stderr "no input budget found in $source"
  exit 1
}
puts "raised $raised input budgets by $amount ps"
