# Utilization, clock insertion delay and skew of a database with its clock tree, per clock and
# per scan group
# Reads DB, CORNER (slow, typical or fast), STAGE and MODE (func, shift or capture; func if unset) from the
# environment, and SPEF where the database has extracted parasitics

source flow/settings.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
set mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
  set mode $::env(MODE)
}
if {$mode ni {func shift capture}} {
  puts "clocks: fail, no mode named $mode"
  exit 1
}
set_thread_count 4

if {$corner eq "slow"} {
  set files $liberty_files
} elseif {$corner eq "typical"} {
  set files [string map {_SS_ _TT_} $liberty_files]
} elseif {$corner eq "fast"} {
  set files $fast_liberty_files
} else {
  puts "clocks: fail, no corner named $corner"
  exit 1
}
foreach file $files {
  read_liberty $file
}
if {![file exists $::env(DB)]} {
  puts "clocks: fail, no database at $::env(DB)"
  exit 1
}
read_db $::env(DB)
set ::clock_tree_built 1
# SDC_DIR gives other constraints, for the check's own bad case
set constraints constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
  set constraints $::env(SDC_DIR)
}
read_sdc $constraints/$mode.sdc

# In capture, scan_en is a timed input that reaches the clock muxes' selects, so the clock pins
# would also carry its data arrival. The capture pulse comes while scan_en is low, so it is held
# at 0 here and the pins show the capture clock alone.
if {$mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "clocks: read $::env(DB) in $mode mode at the $corner corner with $parasitics"

set block [ord::get_db_block]
set failed 0

# Utilization: cells, taps and macros over the core, fill and decap left out
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -glob -- [$master getType] {
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    CORE_SPACER -
    CORE_ANTENNACELL { }
    BLOCK* { set macro_area [expr {$macro_area + $area}] }
    default {
      if {![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0.0} {
  puts "clocks: fail, no core area in $::env(DB)"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "clocks: utilization %.2f%% (cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f um2)" \
  $utilization $cell_area $tap_area $macro_area $core_area]
puts [format "FIGURE utilization_pct_%s %.2f" $stage $utilization]

# Scan group of a clock net: up through buffers, inverters and clock gates to a root mux
set root_mux(u_clock_mux_group0.u_mux) 0
for {set group 1} {$group < 4} {incr group} {
  set root_mux(g_group_clock\\\[$group\\\].u_clock_mux.u_mux) $group
}
set root_mux(u_clock_mux_reg.u_mux) register_port
set net_group [dict create]

proc group_of {net} {
  global root_mux net_group
  set seen {}
  while {![dict exists $net_group [$net getName]]} {
    lappend seen [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set group none
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists root_mux($name)]} {
      set group $root_mux($name)
      break
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set group "$master $name"
      break
    }
    if {$net eq "NULL" || [$net getName] in $seen} {
      set group none
      break
    }
  }
  if {![info exists group]} {
    set group [dict get $net_group [$net getName]]
  }
  foreach name $seen {
    dict set net_group $name $group
  }
  return $group
}

# The macros' clock pins are tapped ahead of their registers on purpose, so they are left out,
# found by their LEF class since their timing views do not mark them as macros.
proc instance_of {pin} {
  [ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]
}

proc is_macro_pin {pin} {
  [[instance_of $pin] getMaster] isBlock
}

# Registers on port paths
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  if {[is_macro_pin $pin]} continue
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_register_clock] && ![is_macro_pin $pin]} {
    dict set port_registers [get_full_name $pin] 1
  }
}

proc summary {latencies} {
  set sorted [lsort -real $latencies]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double([llength $sorted])}]
  list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# Insertion delay of each register clock pin, midway between its early and late arrival, counted
# from the clock's edge at its source pin
puts "clocks: insertion delay at register clock pins, midway between early and late arrival (ps)"
set shift_arrival [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set edge [get_property $source arrival_max_rise]
  if {$edge eq "" || abs($edge) > 1e6} {
    puts "clocks: fail, no edge of $name at its source"
    exit 1
  }
  set latencies {}
  set by_group [dict create]
  set pins {}
  set macro_pins 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [instance_of $pin]
    if {[[$inst getMaster] isBlock]} {
      incr macro_pins
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
      puts "clocks: fail, no clock arrival at [get_full_name $pin]"
      exit 1
    }
    set latency [expr {($early + $late) / 2.0 - $edge}]
    lappend latencies $latency
    lappend pins [get_full_name $pin] $latency
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    dict lappend by_group [group_of $net] $latency
  }
  if {![llength $latencies]} {
    puts "clocks: fail, no registers on $name"
    exit 1
  }
  lassign [summary $latencies] count low mean high skew

  # The port register window is the functional clock's; in the test modes the ports have half a
  # test period.
  set offsets {}
  set outside {}
  foreach {pin latency} $pins {
    if {$mode eq "func" && [dict exists $port_registers $pin]} {
      set offset [expr {$latency - $mean}]
      lappend offsets $offset
      if {abs($offset) > $port_register_window} {
        lappend outside [list $offset $pin]
      }
    }
  }
  puts [format "%-9s %-5s registers %6d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f  (%d macro clock pins left out)" \
    $name $corner $count $low $mean $high $skew $macro_pins]
  puts [format "FIGURE insertion_%s_%s_%s_ps %.1f" $name $corner $stage $mean]
  puts [format "FIGURE skew_%s_%s_%s_ps %.1f" $name $corner $stage $skew]

  # Functional group figures keep their old names; the test clocks' carry the clock's name.
  set prefix [expr {$mode eq "func" ? "" : "${name}_"}]
  set group_means {}
  foreach group [lsort [dict keys $by_group]] {
    lassign [summary [dict get $by_group $group]] count low group_mean high spread
    lappend group_means $group_mean
    puts [format "  group %-13s registers %6d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f" $group $count $low $group_mean $high $spread]
    if {[string is integer $group]} {
      puts [format "FIGURE insertion_%sgroup%d_%s_%s_ps %.1f" $prefix $group $corner $stage $group_mean]
      puts [format "FIGURE skew_%sgroup%d_%s_%s_ps %.1f" $prefix $group $corner $stage $spread]
    } elseif {$group ne "register_port"} {
      puts "clocks: fail, $count registers of $name reach no root mux ($group)"
      set failed 1
    }
  }

  # In shift each scan clock must reach its own group alone (the register port takes
  # shift_clk3), or the timer is judging paths on a clock that the mux does not pass.
  if {$mode eq "shift"} {
    regexp {([0-3])$} $name -> own
    set allowed [expr {$own == 3 ? [list 3 register_port] : [list $own]}]
    foreach group [dict keys $by_group] {
      if {$group ni $allowed} {
        puts "clocks: fail, $name reaches [llength [dict get $by_group $group]] registers of group $group"
        set failed 1
      }
    }
    if {[dict exists $by_group $own]} {
      lassign [summary [dict get $by_group $own]] count low group_mean
      dict set shift_arrival $own [expr {$edge + $group_mean}]
    }
  }

  if {[llength $group_means] > 1} {
    set apart [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]
    puts [format "  group means %.1f ps apart" $apart]
    puts [format "FIGURE group_insertion_spread_%s_%s_%s_ps %.1f" $name $corner $stage $apart]
  }

  if {[llength $offsets]} {
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    puts [format "  port registers %d, %+.1f to %+.1f ps from the mean, limit %.0f" [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $port_register_window]
    puts [format "FIGURE port_register_offset_%s_%s_%s_ps %.1f" $name $corner $stage $worst]
    if {$worst > $port_register_window} {
      set failed 1
      puts "  [llength $outside] port registers outside the window, the farthest:"
      foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $outside {list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0 4] {
        puts [format "    %+6.1f  %s" [lindex $entry 1] [lindex $entry 2]]
      }
    }
  }
}

# Stagger between the shift groups as their registers see it: the tester's quarter period plus
# the difference of the groups' insertion delays
if {$mode eq "shift"} {
  if {[dict size $shift_arrival] != 4} {
    puts "clocks: fail, shift arrivals found for [dict size $shift_arrival] of 4 groups"
    exit 1
  }
  for {set group 1} {$group < 4} {incr group} {
    set stagger [expr {[dict get $shift_arrival $group] - [dict get $shift_arrival [expr {$group - 1}]]}]
    puts [format "  stagger group %d to %d at the registers %.1f ps (tester %.1f ps)" [expr {$group - 1}] $group $stagger 2500.0]
    puts [format "FIGURE shift_stagger_group%d_%s_%s_ps %.1f" $group $corner $stage $stagger]
  }
}

if {$failed} {
  puts "clocks: fail"
  exit 1
}
puts "clocks: pass"
