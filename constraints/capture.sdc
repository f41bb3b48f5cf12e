# Capture mode, in ps and fF

# Clocks
# Every root mux takes the capture pulse from scan_clk0 while scan_en is low, so one clock on that
# pin reaches all four scan groups and the register port.
set test_period 10000
create_clock -name capture_clk -period $test_period [get_ports scan_clk0]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode selects the test clocks at the root muxes, while scan_en stays a timed input.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.tcl

# Tester budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set test_reference [at_mean_arrival capture_clk]

# The other scan clock pins are data here, and reach the root muxes while scan_en is timed
set idle_scan_clocks [get_ports {scan_clk1 scan_clk2 scan_clk3}]
set tester_inputs [concat $bin_inputs $rec_inputs $trk_inputs $reg_inputs $reset_inputs $test_inputs $scan_inputs $idle_scan_clocks]
set tester_outputs [all_outputs]
set_input_delay {*}$test_reference -max [expr {0.50 * $test_period}] $tester_inputs
set_input_delay {*}$test_reference -min 0 $tester_inputs
set_output_delay {*}$test_reference -max [expr {0.50 * $test_period}] $tester_outputs
set_output_delay {*}$test_reference -min 0 $tester_outputs
