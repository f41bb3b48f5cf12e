# Fill, connections and final views of tianguan_ccc
# Reads IN (routed database) from the environment and writes to the folder OUT. Parasitics and
# timing follow in flow/extract.tcl and flow/timing.tcl.

source flow/settings.tcl
set out $::env(OUT)
set_thread_count 4

read_db $::env(IN)

# Fill and supplies
filler_placement $fill_cells
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Views
write_db $out/tianguan_ccc.odb
write_def $out/tianguan_ccc.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/tianguan_ccc.v
