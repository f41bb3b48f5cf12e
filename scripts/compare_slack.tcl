# Slack of every timed end of one mode, as the ECO rounds time it
# Reads DB (routed database), SDC, SPEF and OUT from the environment. OUT gets one line per end
# and corner: corner, max or min, check, slack in ns, end, start.

source flow/settings.tcl
set_thread_count 4

foreach name {DB SDC SPEF OUT} {
  if {![info exists ::env($name)]} {
    error "compare_slack: $name is not set"
  }
}
foreach name {DB SDC SPEF} {
  if {![file readable $::env($name)]} {
    error "compare_slack: cannot read $name $::env($name)"
  }
}

define_corners slow fast
foreach file $liberty_files {
  read_liberty -corner slow $file
}
foreach file $fast_liberty_files {
  read_liberty -corner fast $file
}
read_db $::env(DB)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Release 1.2's capture constraints lack the exception at the test clock muxes' selects, so
# MUX_GATING_EXCEPTION adds it here for that layout, as its sign-off timed it.
if {[info exists ::env(MUX_GATING_EXCEPTION)] && $::env(MUX_GATING_EXCEPTION) eq "1"} {
  set_disable_inferred_clock_gating [get_cells *clock_mux*]
}

# Every end of each group, once
set file [open $::env(OUT).new w]
set count 0
foreach corner {slow fast} {
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
      set start [get_property $end startpoint]
      puts $file [join [list $corner $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
        [get_full_name [$end pin]] [get_full_name $start]] \t]
      incr count
    }
  }
}
close $file
if {$count == 0} {
  error "compare_slack: no timed ends in $::env(SDC)"
}
file rename -force $::env(OUT).new $::env(OUT)
puts "compare_slack: $count ends written to $::env(OUT)"
