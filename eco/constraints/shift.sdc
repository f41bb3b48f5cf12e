# Shift mode of release 1.3, in ps and fF

source constraints/shift.sdc

# Core reset at the register port
# core_rst_n is budgeted against shift_clk1, the clock of the core's reset synchronizer. It also
# reaches the register port's synchronizer of the core reset, which shift_clk3 clocks half a period
# later, and no tester window of half a period ends before both edges. That synchronizer takes the
# reset asynchronously and releases it two edges later, as in functional mode, so its paths from
# the pin are bounded to one test period. Removal stays timed.
set port_reset_pins [get_pins u_reg_port.u_core_reset_sync.*/RESETN]
if {[llength $port_reset_pins] != 2} {
  error "shift.sdc: expected 2 reset pins in the register port's core reset synchronizer, found [llength $port_reset_pins]"
}
set_max_delay $test_period -ignore_clock_latency -from [get_ports core_rst_n] -to $port_reset_pins
