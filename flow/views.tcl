# Hand-off views of tianguan_ccc
# Reads IN (final database), SPEF and VIEW from the environment and writes to the folder OUT.
# VIEW is abstract (LEF and netlist), a corner (SS, TT or FF: its Liberty) or a mode (func, shift
# or capture: its constraints). Each runs in a session of its own, since with several corners
# loaded every timing view takes the slow corner's clock-to-output.

source flow/settings.tcl
set out $::env(OUT)
set view $::env(VIEW)
set_thread_count 8

switch $view {
  SS {set libraries $liberty_files}
  TT {set libraries [string map {_SS_ _TT_} $liberty_files]}
  FF {set libraries $fast_liberty_files}
  default {set libraries $liberty_files}
}
foreach file $libraries {
  read_liberty $file
}
read_db $::env(IN)

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/tianguan_ccc.lef
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/tianguan_ccc.v
  exit
}

read_spef $::env(SPEF)
set ::clock_tree_built 1

# Timing model of one corner
# The model is written from the functional constraints without their outside drivers, whose
# delay would otherwise be counted into every arc from a port.
if {$view in {SS TT FF}} {
  set constraints [file join $out constraints_without_drivers]
  file mkdir $constraints
  set file [open constraints/common.tcl]
  set common [regsub -all -line {^set_driving_cell .*$} [read $file] {}]
  close $file
  set file [open $constraints/common.tcl w]
  puts -nonewline $file $common
  close $file
  set file [open constraints/func.sdc]
  set functional [string map [list {source constraints/common.tcl} "source $constraints/common.tcl"] [read $file]]
  close $file
  set file [open $constraints/func.sdc w]
  puts -nonewline $file $functional
  close $file

  read_sdc $constraints/func.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name tianguan_ccc_$view -cell_name tianguan_ccc $out/tianguan_ccc_$view.lib
  exit
}

# Constraints of one mode, with the port budgets counted from this layout's clock arrival
# SDC_DIR gives the constraints of the layout under check (release 1.3's carry their own capture file)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne "" ? $::env(SDC_DIR) : "constraints"}]
read_sdc $sdc_dir/$view.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/tianguan_ccc_$view.sdc
