# Hand-off timing reports of tianguan_ccc, one mode at one corner a session

source flow/settings.tcl
set out $::env(OUT)
set mode $::env(MODE)
set corner $::env(CORNER)
file mkdir $out

switch $corner {
  SS {set libraries $liberty_files}
  TT {set libraries [string map {_SS_ _TT_} $liberty_files]}
  FF {set libraries $fast_liberty_files}
  default {
    puts "timing reports: no corner named $corner"
    exit 1
  }
}

# Clock gate arcs
# The falling arc from CLK to GCLK of every ICG carries the condition (ENA) + (!ENA * SE). With SE
# held at 1 (scan_en in shift) the timer then passes no clock edge through the gate, and every
# gated register goes untimed. We read the sequential views from a copy without that condition,
# so that those registers are timed as the sign-off times them.
set condition {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
file mkdir $out/liberty
foreach file $libraries {
  if {[string match *_SEQ_* [file tail $file]]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set gates [regsub -all $condition $text {\1} text]
    if {$gates != 10} {
      puts "timing reports: expected the condition on 10 clock gates in $file, found $gates"
      exit 1
    }
    set file $out/liberty/[file tail $file]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
  }
  read_liberty $file
}

# Layout and parasitics
foreach file $lef_files {
  read_lef $file
}
read_def $::env(DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
# SDC_DIR gives the constraints of the layout under check (release 1.3's carry their own capture file)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne "" ? $::env(SDC_DIR) : "constraints"}]
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Release 1.2's capture constraints lack the exception at the test clock muxes' selects, so
# MUX_GATING_EXCEPTION adds it here for that layout, as its sign-off timed it.
if {[info exists ::env(MUX_GATING_EXCEPTION)] && $::env(MUX_GATING_EXCEPTION) eq "1"} {
  set_disable_inferred_clock_gating [get_cells *clock_mux*]
}

# Summary
set summary [open $out/summary.txt w]
puts $summary "tianguan_ccc, mode $mode, corner $corner, in ps"
puts $summary "layout $::env(DEF)"
puts $summary "parasitics $::env(SPEF) (one extraction with the kit's single rule set, for every corner)"
puts $summary "constraints $sdc_dir/$mode.sdc, clocks propagated\n"

# Each search frees the paths of the one before, so the worst path is read before the failing
# ends are searched.
proc side_summary {side clock} {
  set selection [expr {$clock eq "" ? {} : [list -to [get_clocks $clock]]}]
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack {*}$selection] 0]
  if {$path eq ""} {
    return ""
  }
  set worst [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set failing [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 {*}$selection]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  lassign $worst slack start end
  list $slack $total [llength $failing] $start $end
}

set format "%-12s %-6s %9s %11s %8s  %s"
puts $summary [format $format clock check worst_slack total_negative failing "worst path (start -> end)"]
foreach clock [list "" {*}[lsort [lmap clock [all_clocks] {get_name $clock}]]] {
  foreach side {max min} {
    set result [side_summary $side $clock]
    if {$result eq ""} continue
    lassign $result worst total count start end
    puts $summary [format $format [expr {$clock eq "" ? "all" : $clock}] [expr {$side eq "max" ? "setup" : "hold"}] \
      [format %.1f $worst] [format %.1f $total] $count "$start -> $end"]
    if {$clock eq ""} {
      puts [format "SUMMARY %s %s %s worst %.1f total %.1f failing %d" $mode $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $count]
    }
  }
}
puts $summary "\nSlew, capacitance and fanout violations follow, if any."
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/summary.txt

# Worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $out/hold.rpt

# Clock insertion delay and skew at the registers
# The test muxes' arcs carry no condition, so each also passes its unselected input: scan_clk0
# (B1) in shift, and in capture the idle scan clock pins (A1), which are data there. Those arcs
# are cut here, after the slack reports, so that every register sees only the clock that its
# mux selects. In capture scan_en is held at 0 as well, as it is at the pulse, or its input delay
# would reach the clock pins through the selects.
# In shift the timer holds a clock gate's output at 0 wherever its enable is 0 (the memories'
# gates, whose ce_in is 0 there), and takes no account of SE, which is 1 and passes the clock.
# Such an enable is set to 1 for this part, which passes the clock as SE does, so that the
# memories keep their arrivals.
set test_muxes [get_cells {g_group_clock[*].u_test_clock_mux.u_mux u_test_clock_mux_reg.u_mux}]
if {$mode eq "shift"} {
  set_disable_timing -from B1 -to Y $test_muxes
  suppress_message STA 1521
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set test [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] eq "0" && [sta::pin_sim_logic_value $test] eq "1"} {
      set_case_analysis 1 $enable
    }
  }
} elseif {$mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
  set_disable_timing -from A1 -to Y $test_muxes
}

proc instance_of {pin} {
  sta::sta_to_db_inst [get_cells -of_objects $pin]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double([llength $sorted])}]
  list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

set clocks [open $out/clocks.txt w]
puts $clocks "tianguan_ccc, mode $mode, corner $corner, in ps"
puts $clocks "Insertion delay from the clock pin to each register clock pin, midway between early and late arrival"
puts $clocks "(5% derates), and its spread over the registers. Memory clock pins are listed apart, since their"
puts $clocks "clock is tapped ahead of the registers on purpose.\n"
set format "%-11s %-10s %-9s %7s %8s %8s %8s %8s"
puts $clocks [format $format clock pin sinks count min mean max spread]
set failed 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set latencies(registers) {}
  set latencies(memories) {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
      puts "timing reports: no arrival of $clock at [get_full_name $pin]"
      set failed 1
      continue
    }
    set kind [expr {[[[instance_of $pin] getMaster] isBlock] ? "memories" : "registers"}]
    lappend latencies($kind) [expr {($early + $late) / 2.0 - $edge}]
  }
  foreach kind {registers memories} {
    if {![llength $latencies($kind)]} continue
    lassign [spread $latencies($kind)] count low mean high width
    puts $clocks [format "%-11s %-10s %-9s %7d %8.1f %8.1f %8.1f %8.1f" $clock $source $kind $count $low $mean $high $width]
    puts [format "INSERTION %s %s %s %s %.1f %.1f" $mode $corner $clock $kind $mean $width]
  }
  if {![llength $latencies(registers)]} {
    puts "timing reports: no registers on $clock"
    set failed 1
  }
}
close $clocks
report_clock_latency -digits 1 >> $out/clocks.txt
report_clock_skew -setup -digits 1 >> $out/clocks.txt
report_clock_skew -hold -digits 1 >> $out/clocks.txt

if {$failed} {
  exit 1
}
puts "timing reports: $mode at $corner written to $out"
