# Idle power against full load at the typical corner, standard cells only, and its breakdown by
# clock-tree segment
# Reads DB, FULL_SAIF, FULL_SCOPE, IDLE_SAIF, IDLE_SCOPE, STAGE and OUT from the environment,
# and SPEF where the database has extracted parasitics

source flow/settings.tcl
source scripts/idle_power_segments.tcl
set out $::env(OUT)
set limit_pct 15.0
set clock_tree_fanout_max 64

foreach file [string map {_SS_ _TT_} $liberty_files] {
  read_liberty $file
}
if {![file exists $::env(DB)]} {
  puts "idle power: fail, no database at $::env(DB)"
  exit 1
}
read_db $::env(DB)
read_sdc constraints/func.sdc

# Clocks behind a tree
# Once the tree is built the clocks are propagated, as in the timing scripts. Ideal clocks leave
# the tree's wires out of the placement estimates and give the clock pins ideal edges, which
# read the clock-tree stage 2 points low. The tree counts as built where no clock net drives
# more than 64 sinks.
lassign [clock_network] segment outputs others loads kinds
set widest 0
dict for {net sinks} $loads {
  set widest [expr {max($widest, [llength $sinks])}]
}
set clock_tree [expr {$widest <= $clock_tree_fanout_max}]
if {$clock_tree} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
}

source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "idle power: read $::env(DB) with $parasitics, clocks [expr {$clock_tree ? "propagated" : "ideal, no tree"}] (widest clock net $widest sinks)"

# Both files name the same pins, since they come from the same netlist, so the second
# activity replaces the first everywhere.
proc standard_cell_power {saif scope report} {
  with_output_to_variable text {read_saif -scope $scope $saif}
  if {![regexp {Annotated (\d+) pin activities} $text -> pins] || $pins == 0} {
    error "no pin activity read from $saif: $text"
  }
  report_power -digits 4 > $report
  set groups {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  close $file
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      error "no $group line in $report"
    }
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  puts [format "idle power: %s, %d pins annotated: sequential %.3f, combinational %.3f, clock %.3f, standard cells %.3f mW (macros %.3f mW apart)" \
    [file tail $saif] $pins [expr {1e3 * [dict get $groups Sequential]}] [expr {1e3 * [dict get $groups Combinational]}] \
    [expr {1e3 * [dict get $groups Clock]}] [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Macro]}]]
  return $cells
}

set full [standard_cell_power $::env(FULL_SAIF) $::env(FULL_SCOPE) $out/full_load_power.txt]
set full_powers [instance_powers $out/full_load_instances.json]
set idle [standard_cell_power $::env(IDLE_SAIF) $::env(IDLE_SCOPE) $out/idle_power.txt]
set idle_powers [instance_powers $out/idle_instances.json]
if {$full <= 0.0} {
  puts "idle power: fail, no full-load power"
  exit 1
}

# Breakdown by clock-tree segment
# Each cell's dynamic power (internal and switching, the latter that of the net it drives) goes
# to its segment, and the leakage of every standard cell to a line of its own.
set block [ord::get_db_block]
if {[dict size $others]} {
  puts "idle power: fail, the clock reaches [dict size $others] pins of no known kind, such as [lrange $others 0 1]"
  exit 1
}
set macros {}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 1
  }
}
dict for {name -} $segment {
  if {![dict exists $idle_powers $name]} {
    puts "idle power: fail, no power reported for clock cell $name"
    exit 1
  }
}
set full_sums [segment_sums $segment $full_powers $macros]
set idle_sums [segment_sums $segment $idle_powers $macros]

set summed 0.0
dict for {key sum} $idle_sums {
  set summed [expr {$summed + [lindex $sum 0]}]
}
if {abs($summed - $idle) > 1e-3 * $idle} {
  puts [format "idle power: fail, the segments add up to %.4f mW against %.4f mW of standard cells" [expr {1e3 * $summed}] [expr {1e3 * $idle}]]
  exit 1
}

set flop_counts {}
dict for {name key} $segment {
  if {[dict exists $flops $name]} {
    dict incr flop_counts $key
  }
}
set clock_flops [tcl::mathop::+ 0 {*}[dict values $flop_counts]]
if {$clock_flops != [dict size $flops]} {
  puts "idle power: fail, the clock walk reached $clock_flops of [dict size $flops] flops"
  exit 1
}

set report [open $out/idle_breakdown.txt w]
puts $report "Standard-cell power by clock-tree segment, $::env(STAGE) layout, $parasitics"
puts $report [format "Shares are of the full-load total, %.3f mW. Dynamic power per segment, leakage apart.\n" [expr {1e3 * $full}]]
puts $report [format "%-48s %6s %6s %9s %7s %9s %7s" segment cells flops "idle mW" "% full" "full mW" "% full"]
set table_keys [concat [dict keys $segment_labels] leakage]
set labels [dict merge $segment_labels {leakage "leakage of every standard cell"}]
foreach key $table_keys {
  lassign [dict get $idle_sums $key] idle_dynamic - count
  set full_dynamic [lindex [dict get $full_sums $key] 0]
  set count [expr {$key in {rest leakage} ? "" : $count}]
  set flop_count [expr {[dict exists $flop_counts $key] ? [dict get $flop_counts $key] : ""}]
  puts $report [format "%-48s %6s %6s %9.3f %7.2f %9.3f %7.2f" [dict get $labels $key] $count $flop_count \
    [expr {1e3 * $idle_dynamic}] [expr {100.0 * $idle_dynamic / $full}] [expr {1e3 * $full_dynamic}] [expr {100.0 * $full_dynamic / $full}]]
  puts [format "FIGURE idle_%s_mw_%s %.3f" $key $::env(STAGE) [expr {1e3 * $idle_dynamic}]]
}
puts $report [format "%-48s %6s %6s %9.3f %7.2f %9.3f %7.2f" "standard cells" "" [dict size $flops] \
  [expr {1e3 * $idle}] [expr {100.0 * $idle / $full}] [expr {1e3 * $full}] 100.0]

# Trunk cells by what they feed, for gates placed nearer the root: only the cells that feed
# register gates alone would go quiet in idle.
set feeds {}
dict for {name member} $segment {
  if {$member ne "trunk"} continue
  set key [join [dict get $kinds $name] ", "]
  lassign [expr {[dict exists $feeds $key] ? [dict get $feeds $key] : {0 0.0}}] count sum
  dict set feeds $key [list [incr count] [expr {$sum + [lindex [dict get $idle_powers $name] 0]}]]
}
puts $report "\nTrunk cells by the sinks below them (gate: register clock gate, flop: ungated flop, macro: macro tap)"
dict for {key entry} $feeds {
  lassign $entry count sum
  puts $report [format "  %-24s %6d cells %9.3f mW idle" $key $count [expr {1e3 * $sum}]]
}

# Largest cells of the three costliest clock segments
set ranked [lsort -real -decreasing -index 1 [lmap key [dict keys $segment_labels] {
  expr {$key eq "rest" ? [continue] : [list $key [lindex [dict get $idle_sums $key] 0]]}
}]]
set top_cells 8
foreach entry [lrange $ranked 0 2] {
  set key [lindex $entry 0]
  set members {}
  dict for {name member} $segment {
    if {$member eq $key} {
      lappend members [list $name {*}[dict get $idle_powers $name]]
    }
  }
  puts $report "\nLargest idle cells: [dict get $labels $key]"
  puts $report [format "  %-52s %-22s %8s %8s %8s %5s %8s %8s" cell master "idle uW" "switch" "full uW" fanout "wire fF" "net fF"]
  foreach member [lrange [lsort -real -decreasing -index 1 $members] 0 [expr {$top_cells - 1}]] {
    lassign $member name dynamic switching
    set inst [$block findInst $name]
    set fanout ""
    set wire ""
    set total ""
    if {[dict exists $outputs $name]} {
      set net [dict get $outputs $name]
      set fanout [expr {[llength [$net getITerms]] - 1}]
      lassign [net_capacitance [$net getName]] wire total
    }
    puts $report [format "  %-52s %-22s %8.2f %8.2f %8.2f %5s %8s %8s" $name [[$inst getMaster] getName] \
      [expr {1e6 * $dynamic}] [expr {1e6 * $switching}] [expr {1e6 * [lindex [dict get $full_powers $name] 0]}] $fanout $wire $total]
  }
}

# Ungated flops by unit, each tree cell of theirs shared out by the flops below it
set units {}
dict for {name member} $segment {
  if {$member ne "ungated"} continue
  lassign [dict get $idle_powers $name] dynamic
  if {[dict exists $flops $name]} {
    set unit [unit_of $name]
    lassign [expr {[dict exists $units $unit] ? [dict get $units $unit] : {0 0.0 0.0}}] count own tree
    dict set units $unit [list [incr count] [expr {$own + $dynamic}] $tree]
    continue
  }
  set below [flops_below $name $outputs $loads]
  set total [tcl::mathop::+ 0 {*}[dict values $below]]
  dict for {unit count} $below {
    lassign [expr {[dict exists $units $unit] ? [dict get $units $unit] : {0 0.0 0.0}}] flop_count own tree
    dict set units $unit [list $flop_count $own [expr {$tree + $dynamic * $count / $total}]]
  }
}
puts $report "\nUngated flops by unit, idle, with their own tree shared out by flop count"
puts $report [format "  %-24s %6s %9s %9s %9s" unit flops "flops mW" "tree mW" "mW"]
set rows [lmap {unit entry} $units {list $unit {*}$entry [expr {[lindex $entry 1] + [lindex $entry 2]}]}]
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row unit count own tree sum
  puts $report [format "  %-24s %6d %9.3f %9.3f %9.3f" $unit $count [expr {1e3 * $own}] [expr {1e3 * $tree}] [expr {1e3 * $sum}]]
}
close $report
set file [open $out/idle_breakdown.txt]
puts -nonewline [read $file]
close $file

set share [expr {100.0 * $idle / $full}]
puts [format "idle power: idle %.3f mW is %.2f%% of full load %.3f mW, limit %.0f%%" \
  [expr {1e3 * $idle}] $share [expr {1e3 * $full}] $limit_pct]
puts [format "FIGURE full_load_cell_power_mw_%s %.3f" $::env(STAGE) [expr {1e3 * $full}]]
puts [format "FIGURE idle_cell_power_mw_%s %.3f" $::env(STAGE) [expr {1e3 * $idle}]]
puts [format "FIGURE idle_power_pct_%s %.2f" $::env(STAGE) $share]
if {$share > $limit_pct} {
  puts "idle power: fail"
  exit 1
}
puts "idle power: pass"
