read_db $::env(NETLIST_ODB)

# the rtl ties the scan outputs low
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "test_scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(NETLIST_VERILOG)
