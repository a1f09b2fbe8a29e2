set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift}} {
  error "frc_bank.sdc: unknown mode $mode"
}

# speed grade, 1060 unless the run names another
set grade 1060
if {[info exists ::env(FRC_GRADE)]} {
  set grade $::env(FRC_GRADE)
}
if {$grade ni {1060 1200}} {
  error "frc_bank.sdc: unknown grade $grade"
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
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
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

# drivers and loads
# The block's timing views must be written with no driver on clk, because the driver's delay would otherwise be counted into every arc.
if {![info exists ::env(FRC_NO_CLOCK_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 5 [all_outputs]

# port budgets
# Every port is registered at the pins, and the top takes 60 percent of the period outside the block (566 ps at 1.06 GHz, 500 ps at 1.2 GHz).
# Shift keeps the fraction (3000 ps). A scan input fed straight from a slice pin arrives at 470 ps and would have under 100 ps to reach the bank.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.6 * $period)}]

# At FF the earliest input reaches the bank later than its mean clock by
# more than this minimum delay at both grades, which keeps the difference in
# hand for the top's clock and placement to move (slice specification,
# section Bank budgets).
set min_input {lookup 15 insert 15 clear 15 bist 15 test 15 reset 15}

# lookup and response
set_input_delay {*}$outside -max $budget [get_ports {lkp_*}]
set_input_delay {*}$outside -min [dict get $min_input lookup] [get_ports {lkp_*}]
set_output_delay {*}$outside -max $budget [get_ports {rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_*}]

# insert queue
set insert_inputs [get_ports {ins_valid ins_op* ins_set* ins_way* ins_data*}]
set_input_delay {*}$outside -max $budget $insert_inputs
set_input_delay {*}$outside -min [dict get $min_input insert] $insert_inputs
set_output_delay {*}$outside -max $budget [get_ports {ins_ready ins_wait}]
set_output_delay {*}$outside -min 0 [get_ports {ins_ready ins_wait}]

# initialization walk
set_input_delay {*}$outside -max $budget [get_ports {clr_*}]
set_input_delay {*}$outside -min [dict get $min_input clear] [get_ports {clr_*}]

# bist
set bist_inputs [delete_from_list [get_ports {bist_*}] [get_ports {bist_fail*}]]
set_input_delay {*}$outside -max $budget $bist_inputs
set_input_delay {*}$outside -min [dict get $min_input bist] $bist_inputs
set_output_delay {*}$outside -max $budget [get_ports {bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {bist_fail*}]

# scan
set_input_delay {*}$outside -max $budget [get_ports {test_mode test_scan_en test_scan_in*}]
set_input_delay {*}$outside -min [dict get $min_input test] [get_ports {test_mode test_scan_en test_scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports {test_scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {test_scan_out*}]

# reset from the top's reset pipeline
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min [dict get $min_input reset] [get_ports rst_n]
