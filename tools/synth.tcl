lassign $argv top file_list sdc out_dir
set boxes [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count 8

# slow corner, LVT first so that its units and flops lead
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# scan flops are swapped in after the floorplan, so only flops with a scan twin may be used
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICGx*DC_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers stay as written, for the rtl check and for equivalence
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set files {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
foreach {box box_lib} $boxes {
  read_rtl -blackbox $box
  if {$box_lib ne "-"} {
    read_liberty $box_lib
  }
}
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $top {*}$parameters {*}$files
link_design $top
read_sdc -read_dir $::env(SDC_READ_DIR) $sdc

# the collar observe flops feed only the scan chains, which are stitched in layout
set observe [get_cells -quiet -hierarchical *.observe_*]
if {[llength $observe] > 0} {
  set_dont_touch $observe
}

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -format end > $out_dir/timing_end.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
