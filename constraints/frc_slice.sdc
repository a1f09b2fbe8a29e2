set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift}} {
  error "frc_slice.sdc: unknown mode $mode"
}

# speed grade, 1060 unless the run names another
set grade 1060
if {[info exists ::env(FRC_GRADE)]} {
  set grade $::env(FRC_GRADE)
}
if {$grade ni {1060 1200}} {
  error "frc_slice.sdc: unknown grade $grade"
}

# clock
set period [dict get {1060 {func 943 bist 943 shift 5000} 1200 {func 833 bist 833 shift 5000}} $grade $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays get twice the cell derate to cover the slow and fast corners.
# The banks' result SRAMs are seen only where the banks are timed flat.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# test mode
# Test mode is high in shift and low in functional and BIST modes.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports test_mode]

# Shift leaves the scan enable free, so that shift, capture and the switch between them are all timed at the shift period.
# Held high, it would leave the scan enable's own pins timed in no mode.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports test_scan_en] ;# no scan in functional and BIST operation
}

if {$mode ne "shift"} {
  # BIST paths are timed in their own mode. Shift leaves test_bist_en free, because the controller's flops shift like any other.
  set_case_analysis [expr {$mode eq "bist" ? 1 : 0}] [get_ports test_bist_en] ;# low in func, high in bist
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The parser and the egress sit beside the slice and run from the same
# clock, so their share scales with the period. The cores add 130 ps of
# crossing the die, which does not. Reset and test control come from
# controllers outside the grade.
set budget [dict get {
  1060 {parser_in 380 parser_out 420 core 510 test 470}
  1200 {parser_in 336 parser_out 372 core 466 test 470}
} $grade]

# header, next to the parser
set_input_delay {*}$outside -max [dict get $budget parser_in] [get_ports {hdr_valid hdr_data*}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid hdr_data*}]
set_output_delay {*}$outside -max [dict get $budget parser_out] [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# verdict
set_output_delay {*}$outside -max [dict get $budget parser_out] [get_ports {vrd_*}]
set_output_delay {*}$outside -min 0 [get_ports {vrd_*}]

# release, next to the egress
set_input_delay {*}$outside -max [dict get $budget parser_in] [get_ports rel_ready]
set_input_delay {*}$outside -min 0 [get_ports rel_ready]
set_output_delay {*}$outside -max [dict get $budget parser_out] [get_ports {rel_valid rel_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rel_valid rel_data*}]

# misses to the cores
set_input_delay {*}$outside -max [dict get $budget core] [get_ports mis_ready]
set_input_delay {*}$outside -min 0 [get_ports mis_ready]
set_output_delay {*}$outside -max [dict get $budget core] [get_ports {mis_valid mis_data*}]
set_output_delay {*}$outside -min 0 [get_ports {mis_valid mis_data*}]

# results from the cores
set_input_delay {*}$outside -max [dict get $budget core] [get_ports {res_valid res_data*}]
set_input_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -max [dict get $budget core] [get_ports res_ready]
set_output_delay {*}$outside -min 0 [get_ports res_ready]

# test control
set test_inputs [get_ports {test_mode test_scan_en test_bist_en}]
set test_outputs [get_ports {test_bist_done test_bist_fail}]
set_input_delay {*}$outside -max [dict get $budget test] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [dict get $budget test] $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# scan data
# The tester samples scan data only in shift. At 1.2 GHz the functional and
# BIST modes give the scan ports a nominal 10% of the period outside, which
# keeps their paths bounded without an exception and spends no SLVT cell on
# a budget that no receiver needs at speed.
set scan_budget [dict get $budget test]
if {$grade ne "1060" && $mode ne "shift"} {
  set scan_budget [expr {round(0.1 * $period)}]
}
set scan_inputs [get_ports test_scan_in*]
set scan_outputs [get_ports test_scan_out*]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# reset is synchronous and timed like data
set_input_delay {*}$outside -max [dict get $budget test] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
