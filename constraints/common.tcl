# Port groups, outside drivers and loads, and derates, shared by every mode

# Bin streams, west edge
set bin_inputs [get_ports {bin0_valid bin0_data[*] bin0_last bin1_valid bin1_data[*] bin1_last}]
set bin_outputs [get_ports {bin0_ready bin1_ready}]

# Records, east edge
set rec_inputs [get_ports rec_ready]
set rec_outputs [get_ports {rec_valid rec_data[*] rec_last}]

# Tracks, south edge
set trk_inputs [get_ports {trk_valid trk_data[*] trk_last}]
set trk_outputs [get_ports trk_ready]

# Register port, south edge
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

# Resets and test controls
set reset_inputs [get_ports {core_rst_n reg_rst_n}]
set test_inputs [get_ports {test_mode scan_en}]
set scan_inputs [get_ports scan_in[*]]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are typical only, so their delays carry twice the cells' derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
