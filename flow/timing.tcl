# Timing of a finished tianguan_ccc at SS and FF
# Reads DB (database), SPEF (its parasitics) and SDC from the environment and writes timing.txt
# and electrical.txt to the folder OUT

source flow/settings.tcl
set out $::env(OUT)
set_thread_count 4

define_corners slow fast
foreach file $liberty_files {
  read_liberty -corner slow $file
}
foreach file $fast_liberty_files {
  read_liberty -corner fast $file
}
read_db $::env(DB)

# The kit has one set of extraction rules, so both corners read the same file, each with its own
# read_spef so that the fast corner is annotated too.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# Constraints, behind the clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Summary and worst paths
set report [open $out/timing.txt w]
puts $report "Functional mode on extracted parasitics, in ps\n"
foreach corner {slow fast} {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]
    puts $report [format "%-4s %-5s worst slack %7.1f  total negative slack %9.1f  failing endpoints %d" \
      $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total [llength $paths]]
  }
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout capacitance slew} -digits 1 >> $out/timing.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $out/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area
