# Records counter ECO, first round: the patch on release 1.2's routed tianguan_ccc
# Reads PATCH (eco/functional_patch.py's patch) and CHAINS (release 1.2's chain description) from
# the environment besides eco/common.tcl's inputs, and writes the start cells, a database after
# each step, the new chain description and the rerouted nets to the folder OUT.

source eco/common.tcl

# Start cells
set start {}
set file [open $out/start_cells.txt w]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [start_of $inst]
  puts $file [concat [list [$inst getName]] [start_of $inst]]
}
close $file
note "[dict size $start] start cells without fill"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
free_test_paths
set short_before [short_ends]
hold_test_paths
set file [open $out/short_before.txt w]
puts $file [join [dict keys $short_before] "\n"]
close $file
note "[dict size $short_before] ends under the hold margin before the patch"

global_route -start_incremental

# Patch
set patch [open $::env(PATCH)]
set cells {}
set pins {}
set clocks {}
set reconnects {}
set removals {}
foreach line [split [read $patch] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch [lindex $line 0] {
    cell {lappend cells [lrange $line 1 end]}
    pin {lappend pins [lrange $line 1 end]}
    clock {lappend clocks [lrange $line 1 end]}
    reconnect {lappend reconnects [lrange $line 1 end]}
    remove {lappend removals [lrange $line 1 end]}
    default {error "eco: unread patch line: $line"}
  }
}
close $patch

# Registers and clock gates keep the names of the patched RTL, so that they pair in the
# equivalence checks, and every other added cell and net takes the prefix eco1_.
# The database holds the netlist's names with their brackets escaped, as the parasitics and
# timing views then refer to them; a name with bare brackets reads as a bus bit there.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc new_name {name} {
  return "eco1_$name"
}

proc new_net {name} {
  set full [new_name $name]
  set net [$::block findNet $full]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $full]
  }
  return $net
}

# Start nets that the added cells read, with their drivers' setup slack before the patch
set tap_slack 150.0
set read_nets {}
foreach entry $pins {
  lassign $entry name pin kind target
  if {$kind eq "old" && $pin ni {SE CLK}} {
    dict set read_nets $target 1
  }
}
set critical_nets {}
foreach name [dict keys $read_nets] {
  set slack [driver_slack [find_net $name]]
  if {$slack ne {} && $slack < $tap_slack} {
    dict set critical_nets $name $slack
  }
}
note "[dict size $read_nets] start nets read by added cells, [dict size $critical_nets] of them with less than [format %.0f $tap_slack] ps of setup slack"

# Added cells
# The patched synthesis maps registers to plain flops, which become scan flops here as in the
# frozen flow's swap.
set added {}
set added_inst {}
set scan_flops {}
foreach entry $cells {
  lassign $entry name master
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master -> edge size threshold]} {
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$threshold] [escaped $name]]
    lappend scan_flops $inst
  } elseif {[string match ICG* $master] || [string match DFFASRHQN* $master]} {
    # clock gates, and flops with an asynchronous reset, which stay off the chains like the
    # frozen flow's synchronizers
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "eco: added register $name is a $master, which has no scan twin"
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] [new_name $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: could not add $name ($master)"
  }
  dict set added $name $inst
  dict set added_inst $inst 1
}
note "[dict size $added] cells added, [llength $scan_flops] of them scan flops"

foreach entry $pins {
  lassign $entry name pin kind target
  set iterm [[dict get $added $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {$kind eq "new"} {
    $iterm connect [new_net $target]
  } else {
    $iterm connect [find_net $target]
  }
}

# Taps
# A start net with little setup slack feeds the added cells through a buffer of its own beside
# its driver, so that their pins and wires don't slow the paths it already carries. The threshold
# registers, for example, feed both the read select and the bank slices' compares, which have
# 34 to 60 ps to spare.
set tap_master [$db findMaster BUFx2_ASAP7_75t_L]
set taps {}
dict for {name slack} $critical_nets {
  set net [find_net $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [dict exists $added_inst [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  set index [dict size $taps]
  set tap [odb::dbInst_create $block $tap_master eco1_tap_$index]
  set tap_net [odb::dbNet_create $block eco1_tap_net_$index]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  $tap setLocation {*}[centre [[$net getFirstOutput] getInst]]
  $tap setPlacementStatus PLACED
  dict set taps $name $tap
}
note "[dict size $taps] taps on start nets"

# Clocks
# Each clock pin takes the net that the patched netlist gives it: an added gate's output, or the
# net on the same pin of a register or gate of the same unit that shares the patched netlist's
# clock. That net is traced up to its root mux, which must be the patched netlist's, with no
# clock gate on the way. The nearest leaf would almost always be gated.
set root_group {
  u_clock_mux_group0.u_mux 0
  g_group_clock[1].u_clock_mux.u_mux 1
  g_group_clock[2].u_clock_mux.u_mux 2
  g_group_clock[3].u_clock_mux.u_mux 3
  u_clock_mux_reg.u_mux 3
}

proc trace_root {net} {
  set path {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path "[plain $inst] ($master)"
    if {[dict exists $::root_group [plain $inst]]} {
      return [list [plain $inst] $path]
    }
    if {[string match ICG* $master]} {
      return [list "" $path]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      error "eco: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
}

foreach entry $clocks {
  lassign $entry name pin kind target label root
  set inst [dict get $added $name]
  if {$kind eq "new"} {
    [$inst findITerm $pin] connect [new_net $target]
    continue
  }
  set sibling [find_inst $target]
  set net [[$sibling findITerm $pin] getNet]
  lassign [trace_root $net] found path
  if {$found ne $root} {
    error "eco: the clock of $target ([$net getName]) reaches [lindex $path end], not $root"
  }
  [$inst findITerm $pin] connect $net
  if {[$inst findITerm SE] ne "NULL" && [[$inst getMaster] getName] ne "" && [string match ICG* [[$inst getMaster] getName]]} {
    # the clock gate's test enable joins its sibling's branch of the scan enable tree
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect [[$sibling findITerm SE] getNet]
  }
  note "clock of $name: [$net getName], as $target's, from root $found (scan group [dict get $root_group $found]) through [llength $path] stages"
}

# Scan groups of the added flops, from the root above their clock
proc flop_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    set source [$driver getInst]
    if {[dict exists $::root_group [plain $source]]} {
      return [dict get $::root_group [plain $source]]
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      set net [[$source findITerm A] getNet]
    }
  }
}

# Changed end points
set reconnected {}
foreach entry $reconnects {
  lassign $entry name pin kind target
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  # the clock tree stage keeps its gates dont_touch, which holds their enables too
  set was_dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$kind eq "new"} {
    $iterm connect [new_net $target]
  } else {
    $iterm connect [find_net $target]
  }
  $inst setDoNotTouch $was_dont_touch
  lappend reconnected [list $name $pin [$old getName]]
}
note "[llength $reconnected] start pins moved to the patch's nets"

# Replaced cells
# Each must drive nothing but other replaced cells by now.
set removed_names [lmap entry $removals {lindex $entry 0}]
set removing {}
foreach name $removed_names {
  dict set removing $name 1
}
set emptied {}
foreach name $removed_names {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[$net getBTermCount] > 0} {
        error "eco: $name drives a port"
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        if {![dict exists $removing [[$load getInst] getName]]} {
          error "eco: $name still drives [[$load getInst] getName]"
        }
      }
    }
    dict set emptied [$net getName] $net
  }
}
foreach name $removed_names {
  odb::dbInst_destroy [find_inst $name]
}
set nets_removed 0
dict for {name net} $emptied {
  if {[llength [$net getITerms]] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    dict unset emptied $name
    incr nets_removed
  }
}
note "[llength $removed_names] start cells replaced and removed, with $nets_removed nets"

# Places
# Each added cell starts at the mean of the cells it connects to, placed ones first, and the
# detailed placer then moves only the added cells into free sites.
proc connected_centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getITermCount] > 40} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
      lassign [centre $cell] cx cy
      incr x $cx
      incr y $cy
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $added_inst $inst] && [$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
set waiting [dict values $added]
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
  set next {}
  foreach inst $waiting {
    set point [connected_centre $inst $placed]
    if {$point eq {}} {
      lappend next $inst
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $next
}
if {[llength $waiting]} {
  error "eco: [llength $waiting] added cells connect to nothing placed"
}

proc split_run {flops parts} {
  if {$parts == 1} {
    return [list $flops]
  }
  set xs [lsort -integer [lmap flop $flops {lindex [centre $flop] 0}]]
  set ys [lsort -integer [lmap flop $flops {lindex [centre $flop] 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -command [list compare_axis $axis] $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_run [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
    [split_run [lrange $sorted $half end] [expr {$parts - $parts / 2}]]]
}

proc compare_axis {axis a b} {
  expr {[lindex [centre $a] $axis] - [lindex [centre $b] $axis]}
}

# Clock leaves
# The tree gives each counter's gate a leaf buffer for its 16 flops (a BUFx6f), and an added gate
# that drives more clock pins than that gets leaf buffers of the same cell, one for each 16 flops
# nearest together, placed among them. Driven straight from the gate, the 32 counter flops' clock
# pins read 100 ps of slew at TT against the 60 ps limit.
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
set leaf_sinks 16
set leaves 0
foreach inst [dict values $added] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] <= $leaf_sinks} continue
  set parts [expr {([llength $sinks] + $leaf_sinks - 1) / $leaf_sinks}]
  foreach group [split_run $sinks $parts] {
    set leaf [odb::dbInst_create $block $leaf_master eco1_clkbuf_$leaves]
    set leaf_net [odb::dbNet_create $block eco1_clknet_$leaves]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $gated
    [$leaf findITerm Y] connect $leaf_net
    set x 0
    set y 0
    foreach sink $group {
      set clock_pin [$sink findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      lassign [centre $sink] cx cy
      incr x $cx
      incr y $cy
    }
    $leaf setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $leaf setPlacementStatus PLACED
    dict set added_inst $leaf 1
    incr leaves
  }
}
note "$leaves clock leaf buffers below added gates"

hold_start
detailed_placement
check_placement

# Scan stitch
# The added flops of each group go into chains of that group alone, in runs of at most 16, so that
# no chain grows by more than 16 flops (chains of 734 to 746 flops, 5% apart at most). Each run is
# put between the two neighbouring flops of a chain link nearest to it, both rising-edge scan
# flops of the same group, so no lock-up latch is needed. A run takes over the link's scan net and
# hands the next flop its last flop's output.
set chain_file [open $::env(CHAINS)]
set chain_lines [split [read $chain_file] "\n"]
close $chain_file
foreach line $chain_lines {
  if {[regexp {^(\d+) (\d+) (\S+) (\d+)$} $line -> chain position name group]} {
    lappend chain_members($chain) $name
    set chain_group($chain) $group
  }
}

set by_group {}
foreach inst $scan_flops {
  dict lappend by_group [flop_group $inst] $inst
}

set inserted {}
set used_chains {}
set chain_runs_max 16
dict for {group flops} $by_group {
  set parts [expr {([llength $flops] + $chain_runs_max - 1) / $chain_runs_max}]
  foreach run [split_run $flops $parts] {
    set mean_x 0
    set mean_y 0
    foreach flop $run {
      lassign [centre $flop] x y
      incr mean_x $x
      incr mean_y $y
    }
    set point [list [expr {$mean_x / [llength $run]}] [expr {$mean_y / [llength $run]}]]

    set best {}
    foreach chain [array names chain_members] {
      if {$chain_group($chain) != $group || $chain in $used_chains} continue
      set members $chain_members($chain)
      for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set before [find_inst [lindex $members $index]]
        set after [find_inst [lindex $members [expr {$index + 1}]]]
        if {![string match SDFH* [[$before getMaster] getName]] || ![string match SDFH* [[$after getMaster] getName]]} continue
        set cost [expr {[distance [centre $before] $point] + [distance $point [centre $after]] - [distance [centre $before] [centre $after]]}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $chain $index]
        }
      }
    }
    if {$best eq {}} {
      error "eco: no chain link of group $group for [llength $run] added flops"
    }
    lassign $best cost chain index
    lappend used_chains $chain
    set before [find_inst [lindex $chain_members($chain) $index]]
    set after [find_inst [lindex $chain_members($chain) [expr {$index + 1}]]]

    # run order: along the link, from its first flop towards its second
    set from [centre $before]
    set to [centre $after]
    set ordered [lsort -real -index 1 [lmap flop $run {
      list $flop [expr {[distance $from [centre $flop]] - [distance $to [centre $flop]]}]
    }]]
    set ordered [lmap entry $ordered {lindex $entry 0}]

    set link [[$after findITerm SI] getNet]
    set test_enable [[$after findITerm SE] getNet]
    [$after findITerm SI] disconnect
    set previous $link
    foreach flop $ordered {
      [$flop findITerm SI] connect $previous
      [$flop findITerm SE] connect $test_enable
      set previous [[$flop findITerm QN] getNet]
    }
    [$after findITerm SI] connect $previous
    set names [lmap flop $ordered {plain $flop}]
    set chain_members($chain) [concat [lrange $chain_members($chain) 0 $index] $names \
      [lrange $chain_members($chain) [expr {$index + 1}] end]]
    note "chain $chain (group $group): [llength $names] added flops between [$before getName] and [$after getName]"
    dict set inserted $chain [list [$before getName] [$after getName] $names]
  }
}

# Chain description
# The frozen flow's description with the added flops in their places, the positions counted again
# and the chain, group and unit lines recounted
set file [open $out/scan_chains.txt w]
puts $file "# Scan chains of tianguan_ccc, release 1.3: written by eco/eco.tcl from release 1.2's description, with the ECO's flops"
puts $file "# Position 1 takes scan_in, and the last position drives scan_out through the test_mode gate."
puts $file "# chain position instance group"
foreach chain [lsort -integer [array names chain_members]] {
  set position 0
  foreach name $chain_members($chain) {
    puts $file "$chain [incr position] $name $chain_group($chain)"
  }
}
puts $file "# chain, group, length, ports, and wire length in um from pin to pin as stitched"
foreach line $chain_lines {
  if {[regexp {^chain (\d+) group (\d+) length \d+ (.*) wire (\d+)$} $line -> chain group ports wire]} {
    set length [llength $chain_members($chain)]
    set lengths($chain) $length
    if {[dict exists $inserted $chain]} {
      lassign [dict get $inserted $chain] before after names
      set points [concat [list $before] $names [list $after]]
      set added_wire [expr {-[distance [centre [find_inst $before]] [centre [find_inst $after]]]}]
      for {set index 0} {$index < [llength $points] - 1} {incr index} {
        set added_wire [expr {$added_wire + [distance [centre [find_inst [lindex $points $index]]] \
          [centre [find_inst [lindex $points [expr {$index + 1}]]]]]}]
      }
      set wire [expr {round($wire + [ord::dbu_to_microns $added_wire])}]
    }
    puts $file "chain $chain group $group length $length $ports wire $wire"
  }
}
foreach chain [array names chain_members] {
  incr group_size($chain_group($chain)) [llength $chain_members($chain)]
}
for {set group 0} {$group < 4} {incr group} {
  puts $file "group $group flops $group_size($group)"
}
set added_units {}
foreach inst $scan_flops {
  regexp {^([^.]+)} [$inst getName] -> unit
  dict incr added_units [list $unit [flop_group $inst]]
}
foreach line $chain_lines {
  if {[regexp {^unit (\S+) group (\d+) flops (\d+)$} $line -> unit group count]} {
    if {[dict exists $added_units [list $unit $group]]} {
      incr count [dict get $added_units [list $unit $group]]
      dict unset added_units [list $unit $group]
    }
    puts $file "unit $unit group $group flops $count"
  }
}
if {[dict size $added_units]} {
  error "eco: added flops of units that the description does not list: [dict keys $added_units]"
}
set shortest [tcl::mathfunc::min {*}[lmap chain [array names lengths] {set lengths($chain)}]]
set longest [tcl::mathfunc::max {*}[lmap chain [array names lengths] {set lengths($chain)}]]
set smallest [tcl::mathfunc::min {*}[lmap group [array names group_size] {set group_size($group)}]]
set largest [tcl::mathfunc::max {*}[lmap group [array names group_size] {set group_size($group)}]]
set summary [format "chains %d to %d flops (spread %.1f%%), groups %d to %d flops (spread %.1f%%)" \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] \
  $smallest $largest [expr {100.0 * ($largest - $smallest) / $smallest}]]
puts $file "# $summary"
close $file
note "scan: $summary"

write_db $out/patched.odb


# Timing repair
# Release 1.2's ECO stage resizes, removes and moves start cells, so the ECO repairs with steps of
# its own on the start cells held above.
repair_patch
legalize
write_db $out/repaired.odb
write_def $out/repaired.def

# Routing: the nets of added cells, of moved start pins and of replaced cells' pins
set nets [nets_of_changed $start]
foreach entry $reconnected {
  lassign $entry name pin old
  set net [$block findNet $old]
  if {$net ne "NULL"} {
    dict set nets $old $net
  }
}
dict for {name net} $emptied {
  if {[$block findNet $name] ne "NULL"} {
    dict set nets $name $net
  }
}
reroute [dict values $nets]
