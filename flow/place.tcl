# Placement of tianguan_ccc
# Reads IN (database) and SDC from the environment and writes to the folder OUT

source flow/settings.tcl
set out $::env(OUT)

foreach file $liberty_files {
  read_liberty $file
}
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_thread_count 8
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Root clock muxes keep the cells that the RTL chose
set_dont_touch [get_cells *clock_mux*]

global_placement -timing_driven -density $place_density

# Scan chains by location, then placement again from where the cells stand
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

# Timing at the slow corner on placement parasitics
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $out/timing.txt
report_tns -digits 1 >> $out/timing.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end >> $out/timing.txt
report_checks -path_delay max -path_group core_clk -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area

write_db $out/tianguan_ccc.odb
write_def $out/tianguan_ccc.def
write_verilog $out/tianguan_ccc.v

# Congestion of the placement, by a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
