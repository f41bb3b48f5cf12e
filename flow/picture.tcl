# Picture of a layout
# Reads NETLIST and DEF from the environment and writes the picture to IMAGE

source flow/settings.tcl

foreach file $lef_files {
  read_lef $file
}

# The viewer shows only a design that was linked in this session, so the netlist is linked
# first and the DEF then gives the floorplan and the placement.
read_verilog $::env(NETLIST)
link_design tianguan_ccc
read_def -floorplan_initialize $::env(DEF)
read_def -incremental $::env(DEF)

# The top supply mesh would hide everything under it
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1000 $::env(IMAGE)
