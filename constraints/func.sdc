# Functional mode, in ps and fF

# Clocks
set core_period 693
set reg_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# With the test controls held low the root muxes pass core_clk and reg_clk, and scan_out is gated off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.tcl

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference [at_mean_arrival reg_clk]

# Bin streams, west edge
set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] $bin_inputs
set_input_delay {*}$core_reference -min 0 $bin_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $bin_outputs
set_output_delay {*}$core_reference -min 0 $bin_outputs

# Records, east edge
set_input_delay {*}$core_reference -max [expr {0.45 * $core_period}] $rec_inputs
set_input_delay {*}$core_reference -min 0 $rec_inputs
set_output_delay {*}$core_reference -max [expr {0.45 * $core_period}] $rec_outputs
set_output_delay {*}$core_reference -min 0 $rec_outputs

# Tracks, south edge
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $trk_inputs
set_input_delay {*}$core_reference -min 0 $trk_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $trk_outputs
set_output_delay {*}$core_reference -min 0 $trk_outputs

# Register port, south edge
set_input_delay {*}$reg_reference -max [expr {0.50 * $reg_period}] $reg_inputs
set_input_delay {*}$reg_reference -min 0 $reg_inputs
set_output_delay {*}$reg_reference -max [expr {0.50 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_reference -min 0 $reg_outputs

# Scan inputs
# In functional mode scan_in reaches only the scan muxes, which scan_en holds on their functional
# input. They get the test ports' budget against core_clk so that every input is constrained.
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs

# Register port crossing
# Requests and done flags cross through two-flop synchronizers while address, data and read data
# are held by the handshake, so paths between the two clocks are bounded to one core period
# instead of timed. Hold between unrelated clocks has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Both reset pins are asserted without a clock and released through reset synchronizers, so their
# paths are bounded to one period of the clock they reset, and carry no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from $reset_inputs
