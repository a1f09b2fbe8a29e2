foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
write_verilog -remove_cells {TAPCELL*} $::env(PLACED_NETLIST)
