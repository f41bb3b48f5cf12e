# Capture mode of release 1.3, in ps and fF

source constraints/capture.sdc

# Clock gating at the test clock muxes
# scan_en is a timed input in capture and selects each test clock mux's input, so a timer would
# infer a gating check at the select against capture_clk. The test protocol changes scan_en only
# in a test clock period without pulses (Plan, "Clocks and modes"), so the check does not apply.
# The timer's command is the one below, since it has no set_disable_clock_gating_check.
set test_clock_muxes [get_cells -hierarchical *u_test_clock_mux*.u_mux -filter "ref_name == AO22x2_ASAP7_75t_L"]
if {[llength $test_clock_muxes] != 4} {
  error "capture.sdc: expected 4 test clock muxes, found [llength $test_clock_muxes]"
}
set_disable_inferred_clock_gating $test_clock_muxes
