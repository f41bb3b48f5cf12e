# Timing ECO on the routed tianguan_ccc
# Reads IN (routed database), SDC, SPEF_SLOW and SPEF_FAST from the environment and writes the
# rerouted database, without fill, to the folder OUT. The parasitics are the flow's own or those
# of a sign-off run, and SDC is the constraints of the mode to repair.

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
read_db $::env(IN)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The timer here infers clock gating checks at the root muxes' selects, which the sign-off does
# not time, so they are left out before any repair would delay scan_en for them.
set_disable_inferred_clock_gating [get_cells *clock_mux*]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Cells before the edits
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Margins, in ps
# The layout keeps 5 ps of hold at the sign-off in every mode and corner, and 25 ps of functional
# setup at SS on every end, well over the 9.5 ps that the sign-off asks. On the sign-off's
# parasitics this timer still reads some hold ends up to 1.1 ps better than the sign-off does
# (macro pins) and the worst setup end 1 ps better, so the repair works to 1 ps more of each.
# Paths from input ports count from the register nearest the mean clock arrival, which this
# session picks once for both corners and the sign-off at each corner, and the reset
# synchronizers' removal in shift read 3.3 ps better than at the sign-off. Ends whose worst hold
# path starts at a port therefore work to 9 ps.
# Hold repair runs in the functional round alone and mends misses only (eco_hold_margin), since
# at any margin from 0 up it also pads some 2,200 ends that meet hold. In the test rounds it
# cannot see functional setup, and there it resized cells on a path from rec_ready that then
# missed functional setup by 7.6 ps. The buffers below take every end that is left to its margin.
set hold_margin 6.0
set port_hold_margin 9.0
set setup_margin 26.0

# Edits
# Setup is repaired in functional mode alone, since the test modes run at 10 ns and what misses
# there is a matter of their constraints. In functional mode the hold repair covers the shift
# paths and the crossings between core_clk and reg_clk too, as after the clock tree.
set functional [expr {[llength [get_clocks -quiet {core_clk reg_clk}]] == 2}]
global_route -start_incremental
if {$functional} {
  repair_timing -setup -setup_margin $setup_margin
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Ends under their hold margin at either corner get buffers of their own in front of the pin, as do
# the misses that hold repair leaves behind or, in the test rounds, finds. An end that meets hold
# but has less than eco_setup_guard of functional setup slack keeps its short margin, so that no
# functional path loses the buffer's delay where it cannot spare it. The functional round reads
# that slack itself, and the test rounds take the functional round's list (TIGHT).
set tight {}
if {!$functional && [info exists ::env(TIGHT)]} {
  set file [open $::env(TIGHT)]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      dict set tight $name 1
    }
  }
  close $file
}

# The ends under their margin at either corner, each with its least hold slack
proc short_ends {} {
  global hold_margin port_hold_margin
  set short {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $port_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set margin [expr {[llength [get_ports -quiet $start]] ? $port_hold_margin : $hold_margin}]
      if {$slack < $margin && (![dict exists $short $name] || $slack < [dict get $short $name])} {
        dict set short $name $slack
      }
    }
  }
  return $short
}

# One buffer may not be enough, so the ends are taken again until none is left or kept.
set added 0
set kept {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set buffered 0
  dict for {name slack} [short_ends] {
    if {[dict exists $kept $name]} continue
    if {[llength [get_ports -quiet $name]]} {
      dict set kept $name $slack
      continue
    }
    set pin [get_pins $name]
    if {$slack >= 0} {
      if {$functional} {
        set setup [find_timing_paths -path_delay max -scenes slow -to $pin]
        set spare [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : $eco_setup_guard}]
      } else {
        set spare [expr {[dict exists $tight $name] ? 0.0 : $eco_setup_guard}]
      }
      if {$spare < $eco_setup_guard} {
        dict set kept $name $slack
        continue
      }
    }
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    incr buffered
  }
  incr added $buffered
  if {$buffered == 0} break
}
set short [short_ends]
puts "eco: $added hold buffers in front of ends under [format %.1f $hold_margin] ps (from ports [format %.1f $port_hold_margin] ps), [dict size $short] ends left"
dict for {name slack} $short {
  puts "eco: left under the hold margin: $name ([format %.2f $slack] ps)"
}
if {$functional} {
  set_case_analysis 0 [get_ports scan_en]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
}

# The functional round lists the ends whose setup slack at the slow corner is under
# eco_setup_guard, for the test rounds that follow.
if {$functional} {
  set file [open $out/setup_tight.txt w]
  set count 0
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_guard -group_path_count 100000 -endpoint_path_count 1] {
    puts $file [get_full_name [get_property $path endpoint]]
    incr count
  }
  close $file
  puts "eco: $count ends with setup slack under [format %.1f $eco_setup_guard] ps"
}

# Legalization of the new and changed cells alone
# Every cell that the edits left as it was is locked while the others find their places.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Wires of every net on a changed cell are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $net 1
    }
  }
}
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells changed or added, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set file [open $out/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco: $violations violations after detailed routing"

write_db $out/routed.odb
if {$violations > 0} {
  error "eco: $violations violations left by the detailed router, listed in $out/drc.rpt"
}
