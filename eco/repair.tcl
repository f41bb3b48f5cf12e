# Records counter ECO, later rounds: timing repair on the routed and extracted ECO layout
# Reads START and SHORT_BEFORE (the first round's start cells and the ends that were under the hold
# margin before the patch) from the environment besides eco/common.tcl's inputs, and writes the
# repaired and rerouted database and the rerouted nets to the folder OUT.

source eco/common.tcl

set start [read_start $::env(START)]
set short_before {}
set file [open $::env(SHORT_BEFORE)]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    dict set short_before $name 1
  }
}
close $file

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [start_of $inst]
}

hold_start
global_route -start_incremental
repair_patch
legalize
write_db $out/repaired.odb
write_def $out/repaired.def
reroute [dict values [nets_of_changed $before]]
