# The tree builder would put the SRAMs on the banks' macro tree, which clocks
# them well ahead of their own capture flops. Their clock pins are taken off
# the clock here and hung on the register tree once it is built.
set ::detached_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getHeight] > 100 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend ::detached_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts: [llength $::detached_sram_clocks] SRAM clock pins detached"
