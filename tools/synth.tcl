# gatesyn script: tianguan_ccc at the slow corner
# Its words are the output folder, the constraints file, then the sources in reading order.

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]

set_thread_count 8

# Libraries and cells of the kit, as the layout reads them
# LVT is the base and SLVT serves late paths.
source flow/settings.tcl
read_liberty {*}$liberty_files
foreach file $lef_files {
  read_lef $file
}

# Scan flops come in later by swap, so synthesis maps only to their plain twins.
set_dont_use [concat $dont_use_cells SDF*]

# Registers stay as written, in their own polarity, for the RTL check at sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top tianguan_ccc {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay, even where their enable is constant
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Placement read the deepest paths (bank totals, the rec_ready path) 50 to 90 ps slower than this
# estimate did, so synthesis aims at 93% of the period.
set_layout_estimate -figures {aim 0.93}

# The inner stages guide the equivalence checker from the RTL to the netlist, and the word
# reference names its flip-flops as the netlist does, so that the checker pairs registers. Neither
# changes the netlist. The reference keeps x where the RTL leaves a value open, since
# read_rtl -undefined fixed could change the netlist.
synthesize -effort high -stages $out/stages -words $out/word_reference.v

report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/tianguan_ccc.v
