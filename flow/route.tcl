# Routing of tianguan_ccc
# Reads IN (database after the clock tree) and SDC from the environment and writes to the folder OUT

source flow/settings.tcl
set out $::env(OUT)
set_thread_count 8

define_corners slow fast
foreach file $liberty_files {
  read_liberty -corner slow $file
}
foreach file $fast_liberty_files {
  read_liberty -corner fast $file
}
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# Without -allow_congestion the router stops on overflow, and so does the run.
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_iterations $global_route_iterations -congestion_report_file $out/congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup

# Hold repair
# This is the first hold repair, on the global routes' parasitics. It also covers the test modes,
# in which one clock reaches the core and the register port and the scan chains shift, so scan_en
# is left free and the crossings between core_clk and reg_clk keep their hold checks for it alone.
# The bin streams' data is left to the ECO, which pads it on extracted parasitics. It goes
# straight into the bin writer's edge registers, whose gated clock comes about 30 ps after the
# mean arrival that the input delays count from, and a repair here left 54 ps of hold at FF
# behind nine buffers where four would do.
set stream_data [get_ports {bin0_data* bin1_data*}]
set_false_path -hold -from $stream_data

unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
repair_timing -hold -hold_margin $route_hold_margin
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -hold -from $stream_data
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
check_placement
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Antennas
# The kit's technology LEF has no antenna rules, so the check finds nothing today. A violation
# would be bridged in metal, since the kit has no diode cell.
if {[check_antennas -report_file $out/antenna.txt] > 0} {
  repair_antennas -jumper_only
}

# Detailed route
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set file [open $out/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "route: $violations violations after detailed routing"

write_db $out/tianguan_ccc.odb
if {$violations > 0} {
  error "route: $violations violations left by the detailed router, listed in $out/drc.rpt"
}
