# opens and shorts left by the ECO's routing, on the database it wrote
read_db $::env(ECO_ODB)
set faults [check_wiring]
puts "eco wiring: $faults faults"
if {$faults != 0} {
  exit 1
}
