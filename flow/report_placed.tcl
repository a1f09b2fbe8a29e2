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
global_route -allow_congestion -congestion_report_file $out/congestion.rpt > $out/global_route.log
