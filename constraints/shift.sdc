# Shift mode, in ps and fF

# Clocks
# The tester staggers the four groups' shift edges by a quarter period. The groups are timed
# against each other at these edges, so no clock groups are set between them.
set test_period 10000
create_clock -name shift_clk0 -period $test_period -waveform {0 5000} [get_ports scan_clk0]
create_clock -name shift_clk1 -period $test_period -waveform {2500 7500} [get_ports scan_clk1]
create_clock -name shift_clk2 -period $test_period -waveform {5000 10000} [get_ports scan_clk2]
create_clock -name shift_clk3 -period $test_period -waveform {7500 12500} [get_ports scan_clk3]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode with scan_en high: each root mux passes its own group's scan clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.tcl

# The AO22 in each clock mux has no select condition on its arcs, so the timer would pass
# shift_clk0 through the test clock muxes of groups 1 to 3 and of the register port as well as
# their own scan clock. With scan_en high each of them selects input A1, so the unselected
# scan_clk0 input (B1) is cut. The root muxes need nothing: their other input is core_clk or
# reg_clk, which carry no clock in shift.
set test_clock_muxes [get_cells -hierarchical *u_test_clock_mux*.u_mux -filter "ref_name == AO22x2_ASAP7_75t_L"]
if {[llength $test_clock_muxes] != 4} {
  error "shift.sdc: expected 4 test clock muxes, found [llength $test_clock_muxes]"
}
set_disable_timing -from B1 -to Y $test_clock_muxes

# Tester budgets, each port against the shift clock of the group that its registers belong to
source /opt/signoff/sdc.tcl
set group_inputs(0) [concat $test_inputs $bin_inputs]
set group_outputs(0) $bin_outputs
set group_inputs(1) [concat $trk_inputs $rec_inputs [get_ports core_rst_n]]
set group_outputs(1) [concat $trk_outputs $rec_outputs]
set group_inputs(2) {}
set group_outputs(2) {}

# The register port's root mux passes scan_clk3 in shift
set group_inputs(3) [concat $reg_inputs [get_ports reg_rst_n]]
set group_outputs(3) $reg_outputs

# Chain c belongs to scan group c / 8
for {set group 0} {$group < 4} {incr group} {
  set reference [at_mean_arrival shift_clk$group]
  for {set chain [expr {8 * $group}]} {$chain < 8 * $group + 8} {incr chain} {
    lappend group_inputs($group) [get_ports scan_in[$chain]]
    lappend group_outputs($group) [get_ports scan_out[$chain]]
  }
  set_input_delay {*}$reference -max [expr {0.50 * $test_period}] $group_inputs($group)
  set_input_delay {*}$reference -min 0 $group_inputs($group)
  set_output_delay {*}$reference -max [expr {0.50 * $test_period}] $group_outputs($group)
  set_output_delay {*}$reference -min 0 $group_outputs($group)
}

# Functional inputs in shift
# With scan_en high every scan flop loads its scan input, so no functional input is captured in
# shift mode. rec_ready is budgeted against its record writer's group (shift_clk1) and also reaches
# the scheduler's group-3 flops, whose edge comes a quarter period after shift_clk1's; those paths
# end at functional D pins that shift never selects. The own shift simulation drives every
# functional input with a new random value on every shift cycle and checks each chain intact.
set_false_path -setup -from [get_ports rec_ready] -to [get_clocks shift_clk3]
