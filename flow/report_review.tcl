foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# paths that the design review asked to be timed
set report [open $::env(REPORT_DIR)/review_paths.rpt w]
proc review {report label args} {
  puts $report "== $label"
  puts $report [sta::redirect_string_begin][report_checks -path_delay max -format end -group_path_count 3 {*}$args][sta::redirect_string_end]
}

if {[llength [get_cells -quiet u_bank0]] > 0} {
  review $report "hash to bank pins" -to [get_pins u_bank*/lkp_*]
  review $report "header pins to the spine" -from [get_ports hdr_data*]
} else {
  review $report "tag check, corrected compare" -to [get_cells {s6_match* s6_hit_way*}]
  review $report "pseudo-LRU touch" -to [get_cells u_lru.state*]
}
close $report
