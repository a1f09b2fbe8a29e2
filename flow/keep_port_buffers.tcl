# Ports are buffered here, ahead of timing-driven placement, and the nets
# between the ports and their buffers are kept. Placement's own repair
# otherwise took out the buffer of rel_ready at 1.2 GHz and left the port on
# logic, which sign-off fails. A port that case analysis holds gets no buffer
# here, and its net stays free.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] eq "clk"} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] != 1} {
    continue
  }
  set master [[[lindex $pins 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    $net setDoNotTouch true
    incr kept
  }
}
puts "port buffers: $kept port nets kept"
