# Session and steps shared by the ECO's rounds on tianguan_ccc
# Reads IN (database), SPEF_SLOW, SPEF_FAST, SDC and START (the start cells, which the first round
# writes) from the environment, and writes to the folder OUT.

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
remove_fillers
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_disable_inferred_clock_gating [get_cells *clock_mux*]

set db [ord::get_db]
set block [ord::get_db_block]

proc note {text} {
  puts "eco: $text"
  puts $::log $text
}
set log [open $out/eco.log w]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

# Names as the netlists write them, without the database's escapes
proc plain {object} {
  string map {\\ {}} [$object getName]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

# Start cells: release 1.2's cells with their masters, places and orientations, fill aside
proc read_start {file} {
  set start {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
      dict set start [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $handle
  return $start
}

proc start_of {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# Margins, in ps: 6 of hold and 9 from ports, as in release 1.2's layout (flow/eco.tcl gives the
# reasons), and 30 of functional setup. Release 1.2's layout worked to 26 and kept 25.9 at the
# sign-off; the patch's read select lost 1 ps more between this timer before routing and the
# extracted layout, so its paths work to 4 ps more. Before the patch this timer read 26.1 and 6.0
# at worst.
set setup_margin 30.0
set eco_max_fanout 16
set hold_margin 6.0
set port_hold_margin 9.0

proc short_ends {} {
  global hold_margin port_hold_margin
  set short {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $port_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set start_point [get_full_name [get_property $path startpoint]]
      set margin [expr {[llength [get_ports -quiet $start_point]] ? $port_hold_margin : $hold_margin}]
      if {$slack < $margin && (![dict exists $short $name] || $slack < [dict get $short $name])} {
        dict set short $name $slack
      }
    }
  }
  return $short
}

proc free_test_paths {} {
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
}

proc hold_test_paths {} {
  set_case_analysis 0 [get_ports scan_en]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
}

# Setup slack of a net's driver, in ps, at the slow corner
proc driver_slack {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set name "[string map {\\ {} [ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: no timing pin for $name"
  }
  return [get_property $pin slack_max]
}

# Start cells stay locked while a round places and repairs, and dont_touch while it repairs, so
# that only added cells move or change.
set protected {}

proc hold_start {} {
  set ::locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}

proc release_start {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  foreach object $::protected {
    $object setDoNotTouch 0
  }
  set ::protected {}
}

# Repair
# Setup to its margin, then hold: the ends under their margin that were not under it before the
# patch each get a buffer in front of the pin, as in release 1.2's ECO stage, with the shift paths
# and the crossings between core_clk and reg_clk timed too (scan_en free).
proc repair_patch {} {
  global setup_margin eco_hold_buffer short_before eco_max_fanout
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::protected $inst
    }
  }
  # Nets that no added cell touches stay as they are too, so that the repair works on the patch's
  # paths alone, even with a margin above what some start paths have.
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set touched 0
    foreach iterm [$net getITerms] {
      if {![dict exists $::start [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
    if {!$touched && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::protected $net
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # The copied read select has nets of 40 and more loads (the address decode), whose slew the
  # estimates before routing read well under what extraction finds; a fanout bound has them
  # buffered. Only the patch's nets are free, so the bound reaches no start net.
  set_max_fanout $eco_max_fanout [current_design]
  repair_design
  # The added cells stand in fill sites spread over the block, and the area they take counts for
  # little, so ECO_REPAIR_SETTINGS may price area lower for the setup repair than the flow does.
  if {[info exists ::env(ECO_REPAIR_SETTINGS)] && $::env(ECO_REPAIR_SETTINGS) ne ""} {
    source $::env(ECO_REPAIR_SETTINGS)
  }
  repair_timing -setup -setup_margin $setup_margin
  report_worst_slack -max -digits 1

  free_test_paths
  set added 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set buffered 0
    dict for {name slack} [short_ends] {
      if {[dict exists $short_before $name] || [llength [get_ports -quiet $name]]} continue
      # a start cell's pin takes the buffer, while the cell itself stays as it is
      set pin [get_pins $name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      set protected [list [$inst isDoNotTouch] [$net isDoNotTouch]]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin -buffer_name eco1_hold -net_name eco1_hold
      $inst setDoNotTouch [lindex $protected 0]
      $net setDoNotTouch [lindex $protected 1]
      note "hold buffer in front of $name ([format %.2f $slack] ps)"
      incr buffered
    }
    incr added $buffered
    if {$buffered == 0} break
  }
  set left {}
  dict for {name slack} [short_ends] {
    if {![dict exists $short_before $name]} {
      dict set left $name $slack
    }
  }
  hold_test_paths
  note "$added hold buffers, [dict size $left] new ends left under the hold margin"
  dict for {name slack} $left {
    note "left under the hold margin: $name ([format %.2f $slack] ps)"
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Legal places for the added cells, and the start cells as they were: none may differ but by a
# threshold swap of the same footprint
proc legalize {} {
  detailed_placement
  check_placement
  release_start
  set swapped 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start $name]} continue
    lassign [dict get $::start $name] master location orient
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      if {[regsub {_ASAP7_75t_(L|SL)$} $now {} base_now] && [regsub {_ASAP7_75t_(L|SL)$} $master {} base_start] \
        && $base_now eq $base_start} {
        incr swapped
      } else {
        error "eco: start cell $name changed from $master to $now"
      }
    }
    if {[list [$inst getLocation] [$inst getOrient]] ne [list $location $orient]} {
      error "eco: start cell $name moved"
    }
  }
  note "$swapped start cells swapped threshold, none moved"
}

# Routing
# Wires of the given nets are routed again, with the global routes of this round.
proc reroute {nets} {
  global out signal_layers
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set file [open $out/rerouted_nets.txt w]
  puts $file [join [lsort [lmap net $nets {$net getName}]] "\n"]
  close $file
  note "[llength $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $out/congestion.rpt

  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  set file [open $out/drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  note "$violations violations after detailed routing"
  write_db $out/routed.odb
  close $::log
  if {$violations > 0} {
    error "eco: $violations violations left by the detailed router, listed in $out/drc.rpt"
  }
}

# Signal nets on the cells that are not in the reference, or not as they were there
proc nets_of_changed {reference} {
  set nets {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name] && [dict get $reference $name] eq [start_of $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
