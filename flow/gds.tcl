# Stream of a layout, merged with the standard cells' GDS
# Reads DEF and OUT (the GDS to write) from the environment and runs the merge in KLayout

source flow/settings.tcl

# The kit draws the standard cells of each threshold in a GDS of its own, named as its LEF.
set gds_files {}
foreach file $lef_files {
  if {[regexp {^(asap7sc7p5t_28_[A-Z]+)_1x_(\d+a)\.lef$} [file tail $file] -> library date]} {
    lappend gds_files $platform/gds/${library}_${date}.gds
  }
}

exec klayout -zz -r flow/gds.py -rd technology_file=$platform/KLayout/asap7.lyt -rd def_file=$::env(DEF) \
  -rd lef_files=[join $lef_files ,] -rd gds_files=[join $gds_files ,] -rd allow_empty=$gds_allow_empty \
  -rd top_name=tianguan_ccc -rd out_file=$::env(OUT) >@ stdout 2>@ stderr
