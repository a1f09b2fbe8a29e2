# pins by interface: header west and verdict and release east at the mouths
# of the channels, core ports north and test ports south over the spine
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($units)}]
set height [expr {[$die yMax] / double($units)}]

set bank_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getWidth] / double($units) > $bank_width} {
    set bank_width [expr {[$master getWidth] / double($units)}]
    set bank_height [expr {[$master getHeight] / double($units)}]
  }
}
set north [expr {floor(($height - $bank_height) / 0.192) * 0.192}]
set channel [format "%.3f-%.3f" $bank_height $north]
# pins over the spine keep 1 um from the banks, whose edge obstructions their
# vias would otherwise crowd
set spine [format "%.3f-%.3f" [expr {$bank_width + 1.0}] [expr {$width - $bank_width - 1.0}]]

set_io_pin_constraint -pin_names [get_ports {hdr_*}] -region left:$channel
set_io_pin_constraint -pin_names [get_ports {vrd_* rel_*}] -region right:$channel
set_io_pin_constraint -pin_names [get_ports {mis_* res_*}] -region top:$spine
set_io_pin_constraint -pin_names [get_ports {test_* clk rst_n}] -region bottom:$spine

if {[info exists ::env(SLICE_PINS_LEF)]} {
  source [file join [file dirname [info script]] pins_from_lef.tcl]
}
