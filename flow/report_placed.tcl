foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set out $::env(REPORT_DIR)

report_worst_slack -max > $out/slack.rpt
report_tns >> $out/slack.rpt
report_worst_slack -min >> $out/slack.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $out/endpoints.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt

set_routing_layers -signal $::env(REPORT_LAYERS)
global_route -allow_congestion -congestion_report_file $out/congestion.rpt

# paths out of and into each macro master
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend masters [[$inst getMaster] getName] [$inst getName]
  }
}
set report [open $out/macros.rpt w]
dict for {master names} $masters {
  set outputs [get_pins -of_objects [get_cells $names] -filter "direction == output"]
  set inputs [get_pins -of_objects [get_cells $names] -filter "direction == input"]
  puts $report $master
  puts $report [sta::redirect_string_begin][report_checks -path_delay max -from $outputs -format end -group_path_count 3][sta::redirect_string_end]
  puts $report [sta::redirect_string_begin][report_checks -path_delay max -to $inputs -format end -group_path_count 3][sta::redirect_string_end]
}
close $report
