# Scan chains of tianguan_ccc, stitched by location after the first global placement
# Sourced by flow/place.tcl on the loaded design, and writes scan_chains.txt to the folder $out

set db [ord::get_db]
set block [ord::get_db_block]
set chains_per_group 8
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]

# Root clock muxes of the scan groups
# The reg_clk domain's mux passes scan_clk3 in shift, so its flops join group 3.
foreach {name group} {
  u_clock_mux_group0.u_mux 0
  g_group_clock[1].u_clock_mux.u_mux 1
  g_group_clock[2].u_clock_mux.u_mux 2
  g_group_clock[3].u_clock_mux.u_mux 3
  u_clock_mux_reg.u_mux 3
} {
  set root [$block findInst $name]
  if {$root eq "NULL"} {
    error "scan stitch: no root clock mux $name"
  }
  set group_of_net([[[$root findITerm Y] getNet] getName]) $group
}

proc clock_group {net} {
  global group_of_net
  set name [$net getName]
  if {[info exists group_of_net($name)]} {
    return $group_of_net($name)
  }
  set group -1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set group [clock_group [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set group [clock_group [[$inst findITerm A] getNet]]
    }
  }
  set group_of_net($name) $group
  return $group
}

# Clock gate and root mux above a clock net, through buffers and inverters. A flop without a gate
# takes its root mux as its gate.
proc clock_source {net} {
  global source_of_net
  set name [$net getName]
  if {[info exists source_of_net($name)]} {
    return $source_of_net($name)
  }
  set source {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [list [$inst getName] [lindex [clock_source [[$inst findITerm CLK] getNet]] 1]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set source [clock_source [[$inst findITerm A] getNet]]
    } else {
      set source [list [$inst getName] [$inst getName]]
    }
  }
  set source_of_net($name) $source
  return $source
}

# Removes a tie or buffer whose outputs no longer reach anything, and what fed only it
proc remove_unloaded {inst} {
  if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} return
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[$net getBTermCount] > 0} return
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} return
      }
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      remove_unloaded [$driver getInst]
    }
  }
}

# Halves across the longer side of the box, recursively, so the parts stay compact and differ
# by one flop at most
proc split_flops {flops parts} {
  if {$parts == 1} {
    return [list $flops]
  }
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -real [lmap flop $flops {lindex $flop 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $flops]
  set low_parts [expr {$parts / 2}]
  set count [expr {int(round(double([llength $flops]) * $low_parts / $parts))}]
  return [concat \
    [split_flops [lrange $sorted 0 [expr {$count - 1}]] $low_parts] \
    [split_flops [lrange $sorted $count end] [expr {$parts - $low_parts}]]]
}

# Serpentine through strips along the longer side
# The strip count balances the runs along the strips against the zigzag inside them.
proc serpentine {flops} {
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -real [lmap flop $flops {lindex $flop 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width >= $height} {
    lassign [list 1 2 $width $height [lindex $ys 0]] along across long short start
  } else {
    lassign [list 2 1 $height $width [lindex $xs 0]] along across long short start
  }
  set strips [expr {max(1, int(round(sqrt([llength $flops] * $short / (3.0 * max($long, 1.0))))))}]
  set pitch [expr {max($short / $strips, 1e-6)}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members($strip) {}
  }
  foreach flop $flops {
    set strip [expr {min($strips - 1, int(([lindex $flop $across] - $start) / $pitch))}]
    lappend members($strip) $flop
  }
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    set order [concat $order [lsort -real $direction -index $along $members($strip)]]
  }
  return $order
}

# Flops of one clock gate run together, in the order in which the serpentine visits them, and the
# gates follow one another by the mean place of their flops along it. A link between two gates
# carries the skew between their subtrees, which the hold repair then pads.
proc gate_runs {order} {
  global gate_of
  set runs [dict create]
  set sums [dict create]
  set position 0
  foreach flop $order {
    set gate $gate_of([lindex $flop 0])
    dict lappend runs $gate $flop
    dict incr sums $gate $position
    incr position
  }
  set ranked [lmap gate [dict keys $runs] {
    list $gate [expr {double([dict get $sums $gate]) / [llength [dict get $runs $gate]]}]
  }]
  set result {}
  foreach entry [lsort -real -index 1 $ranked] {
    lappend result {*}[dict get $runs [lindex $entry 0]]
  }
  return $result
}

proc on_register_port {flop} {
  expr {$::root_of([lindex $flop 0]) eq "u_clock_mux_reg.u_mux"}
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by group, at their cell centres
for {set group 0} {$group < 4} {incr group} {
  set flops($group) {}
}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set group [clock_group [[$inst findITerm CLK] getNet]]
  if {$group < 0} {
    error "scan stitch: [$inst getName] is clocked from no scan group's root"
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] gate_of($inst) root_of($inst)
  set box [$inst getBBox]
  lappend flops($group) [list $inst \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Chain order
# A group's parts go to its chains in the order of their scan_in pins along the south edge, and
# each chain runs in the direction that shortens the wires to its two pins.
for {set group 0} {$group < 4} {incr group} {
  if {[llength $flops($group)] < $chains_per_group} {
    error "scan stitch: group $group has [llength $flops($group)] scan flops"
  }
  set ranked {}
  foreach part [split_flops $flops($group) $chains_per_group] {
    set sum 0.0
    foreach flop $part {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend ranked [list [expr {$sum / [llength $part]}] $part]
  }
  set parts [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
  set chains {}
  for {set chain [expr {$chains_per_group * $group}]} {$chain < $chains_per_group * ($group + 1)} {incr chain} {
    lappend chains [list $chain [lindex [pin_centre [$block findBTerm scan_in\[$chain\]]] 0]]
  }
  foreach entry [lsort -real -index 1 $chains] part $parts {
    set chain [lindex $entry 0]
    set order [gate_runs [serpentine $part]]
    set input [pin_centre [$block findBTerm scan_in\[$chain\]]]
    set output [pin_centre [$block findBTerm scan_out\[$chain\]]]
    set first [lrange [lindex $order 0] 1 2]
    set last [lrange [lindex $order end] 1 2]
    if {[distance $input $last] + [distance $first $output] < [distance $input $first] + [distance $last $output]} {
      set order [lreverse $order]
    }

    # A chain never starts at a register port flop. The scan inputs count from core_clk, so the
    # link from scan_in into a reg_clk flop falls under the crossing bound of one core period, and
    # a long one missed it by 208 ps.
    if {[on_register_port [lindex $order 0]]} {
      if {![on_register_port [lindex $order end]]} {
        set order [lreverse $order]
      } else {
        set lead 0
        while {[on_register_port [lindex $order $lead]]} {
          incr lead
        }
        set gate $gate_of([lindex $order $lead 0])
        set next $lead
        while {$next < [llength $order] && $gate_of([lindex $order $next 0]) eq $gate} {
          incr next
        }
        set order [concat [lrange $order $lead [expr {$next - 1}]] [lrange $order 0 [expr {$lead - 1}]] \
          [lrange $order $next end]]
      }
    }
    set chain_flops($chain) $order
    set chain_group($chain) $group
  }
}

# Stitch: SI from the previous flop's QN, the first from scan_in, and the last to scan_out
# through an AND with test_mode, which the RTL leaves tied low.
set test_mode_net [[$block findBTerm test_mode] getNet]
set untied 0
foreach chain [lsort -integer [array names chain_flops]] {
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous_gate ""
  set gate_links($chain) 0
  set wire 0.0
  set point [pin_centre [$block findBTerm scan_in\[$chain\]]]
  foreach flop $chain_flops($chain) {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    set tie_net [$scan_input getNet]
    if {$tie_net ne "NULL"} {
      $scan_input disconnect
      set tie [$tie_net getFirstOutput]
      if {$tie ne "NULL"} {
        remove_unloaded [$tie getInst]
      }
      incr untied
    }
    $scan_input connect $previous

    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[$inst getId]]
      $output connect $previous
    }
    set wire [expr {$wire + [distance $point [lrange $flop 1 2]]}]
    set point [lrange $flop 1 2]
    if {$previous_gate ne "" && $gate_of($inst) ne $previous_gate} {
      incr gate_links($chain)
    }
    set previous_gate $gate_of($inst)
  }

  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    $driver disconnect
    remove_unloaded $old
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $port_net
  set last [lindex $chain_flops($chain) end 0]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  set wire [expr {$wire + [distance $point [pin_centre [$block findBTerm scan_out\[$chain\]]]]}]
  set chain_wire($chain) $wire
}
puts "scan stitch: [array size chain_flops] chains, $untied scan inputs taken off their ties"
puts "scan stitch: [tcl::mathop::+ {*}[lmap chain [array names gate_links] {set gate_links($chain)}]] links between clock gates"

# Chain description
set file [open $out/scan_chains.txt w]
puts $file "# Scan chains of tianguan_ccc, written by flow/scan_stitch.tcl after the first global placement"
puts $file "# Position 1 takes scan_in, and the last position drives scan_out through the test_mode gate."
puts $file "# chain position instance group"
foreach chain [lsort -integer [array names chain_flops]] {
  set position 0
  foreach flop $chain_flops($chain) {
    puts $file "$chain [incr position] [string map {\\ {}} [[lindex $flop 0] getName]] $chain_group($chain)"
  }
}
puts $file "# chain, group, length, ports, and wire length in um from pin to pin as stitched"
foreach chain [lsort -integer [array names chain_flops]] {
  set length [llength $chain_flops($chain)]
  set lengths($chain) $length
  puts $file [format "chain %d group %d length %d scan_in scan_in\[%d\] scan_out scan_out\[%d\] wire %.0f" \
    $chain $chain_group($chain) $length $chain $chain $chain_wire($chain)]
}
for {set group 0} {$group < 4} {incr group} {
  set sizes($group) [llength $flops($group)]
  puts $file "group $group flops $sizes($group)"
}

# Flops by unit instance, lane halves apart, for balancing the RTL's group table
foreach group [array names flops] {
  foreach flop $flops($group) {
    regexp {^(g_lane\[[0-9]+\]\.u_lane\.u_half[01]|[^.]+)} [string map {\\ {}} [[lindex $flop 0] getName]] -> unit
    incr unit_flops([list $unit $group])
  }
}
foreach key [lsort [array names unit_flops]] {
  lassign $key unit group
  puts $file "unit $unit group $group flops $unit_flops($key)"
}
set shortest [tcl::mathfunc::min {*}[lmap chain [array names lengths] {set lengths($chain)}]]
set longest [tcl::mathfunc::max {*}[lmap chain [array names lengths] {set lengths($chain)}]]
set smallest [tcl::mathfunc::min {*}[lmap group [array names sizes] {set sizes($group)}]]
set largest [tcl::mathfunc::max {*}[lmap group [array names sizes] {set sizes($group)}]]
set summary [format "chains %d to %d flops (spread %.1f%%), groups %d to %d flops (spread %.1f%%)" \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] \
  $smallest $largest [expr {100.0 * ($largest - $smallest) / $smallest}]]
puts $file "# $summary"
close $file
puts "scan stitch: $summary"
