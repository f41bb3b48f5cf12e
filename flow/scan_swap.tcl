# Scan flop swap
# Reads IN (database) from the environment and writes to the folder OUT

source flow/settings.tcl
set out $::env(OUT)

foreach file $liberty_files {
  read_liberty $file
}
read_db $::env(IN)
set db [ord::get_db]
set block [ord::get_db_block]

# Scan inputs are tied low until the chains are stitched after a first global placement.
set scan_enable [$block findNet scan_en]
set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low]
set scan_tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $scan_tie_net

# Swap
# DFFHQN and DFFLQN map to SDFH and SDFL of the same size and threshold, with QN kept as the only
# output. Flops with an asynchronous reset (DFFASRHQN, the synchronizers) have no scan twin and
# stay plain. The new flop keeps the old one's name, so registers still pair by name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master_name -> edge size threshold]} continue
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$threshold] $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_tie_net
  incr swapped
}
puts "scan swap: $swapped flops"

repair_tie_fanout $tie_low_cell/L
global_connect

write_db $out/tianguan_ccc.odb
