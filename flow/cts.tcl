# Clock tree of tianguan_ccc
# Reads IN (placed database) and SDC from the environment and writes to the folder OUT

source flow/settings.tcl
set out $::env(OUT)
set_thread_count 8

define_corners slow fast
foreach file $liberty_files {
  read_liberty -corner slow $file
}
foreach file $fast_liberty_files {
  read_liberty -corner fast $file
}
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

proc is_macro {pin} {
  expr {[get_property [get_cells -of_objects $pin] ref_name] in $::block_masters}
}

proc load_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Root muxes
# Every root mux and its test mux go to the centre of the die, so that each tree starts from the
# same point and the scan clocks reach every mux over the same trunk.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set root_muxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_clock_mux_group0|u_(test_)?clock_mux_reg|g_group_clock.*\.u_(test_)?clock_mux)\.} $name]} continue
  $inst setLocation $centre_x $centre_y
  lappend root_muxes $inst
  if {$name eq "u_clock_mux_group0.u_mux"} {
    set group_root(0) [[$inst findITerm Y] getNet]
  } elseif {[regexp {^g_group_clock\\\[([1-3])\\\]\.u_clock_mux\.u_mux$} $name -> group]} {
    set group_root($group) [[$inst findITerm Y] getNet]
  } elseif {$name eq "u_clock_mux_reg.u_mux"} {
    set register_port_root [[$inst findITerm Y] getNet]
  }
}
set_dont_touch [lmap inst $root_muxes {get_cells [$inst getName]}]

# Port buffers
# Every port that switches must meet a buffer or an inverter, never logic or a register.
# Placement buffered most ports for load and slew, and the rest get a buffer here beside their
# pin. The net between port and buffer is kept, since timing repair would otherwise hang a
# late load straight on the port again. Clock pins are left to the tree.
set clock_pins [get_ports scan_clk*]
foreach clock [all_clocks] {
  lappend clock_pins {*}[get_property $clock sources]
}
set clock_pins [lmap pin $clock_pins {get_full_name $pin}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_pins} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set cells [lmap iterm [$net getITerms] {[$iterm getInst] getMaster}]
  } elseif {[$net getFirstOutput] ne "NULL"} {
    set cells [list [[[$net getFirstOutput] getInst] getMaster]]
  } else {
    continue
  }
  if {![llength $cells] || [llength [lsearch -all -inline -not -regexp [lmap cell $cells {$cell getName}] {^(BUF|INV)}]] == 0} continue
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name port_buffer -net_name port_buffer
  set_dont_touch [get_nets [$net getName]]
  incr port_buffers
}
puts "clock tree: $port_buffers ports buffered"

# Clock gates
# Each gate goes to the middle of the registers it clocks. Where its enable comes from a
# register through one inverter, as the RTL loads it a cycle ahead, both follow the gate.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gates $inst
  lassign [load_centre [[$inst findITerm GCLK] getNet]] x y
  $inst setLocation $x $y
  set enable [[$inst findITerm ENA] getNet]
  set driver [[$enable getFirstOutput] getInst]
  if {[llength [$enable getITerms]] != 2 || ![string match INV* [[$driver getMaster] getName]]} continue
  set register_net [[$driver findITerm A] getNet]
  set register [[$register_net getFirstOutput] getInst]
  if {[llength [$register_net getITerms]] != 2 || ![string match *DF* [[$register getMaster] getName]]} continue
  $driver setLocation $x $y
  $register setLocation $x $y
}
puts "clock tree: [llength $root_muxes] root mux cells at the centre, [llength $gates] clock gates moved to their registers"
set_dont_touch [lmap inst $gates {get_cells [$inst getName]}]
detailed_placement
check_placement

# Macro clock pins
# The tree builder would put the macros on a tree of their own, clocked far from their
# registers, so their clocks are taken off before the tree and hung on it afterwards. Where a
# clock gate of its own drives the pin, the gate's clock input is what comes off.
set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2} {
      set hang [$driver findITerm CLK]
      lappend macro_gates [get_cells [$driver getName]]
      unset_dont_touch [lindex $macro_gates end]
    } else {
      set hang $iterm
    }
    lappend macro_clocks [list $iterm $hang [$hang getNet]]
    $hang disconnect
  }
}

clock_tree_synthesis
report_cts -out_file $out/cts.txt

# Scan clock trunks
# In functional mode the scan clocks end at the root muxes, so the tree builder leaves their long
# nets from the south pins unbuffered. They get repeaters here as clocks of their own, which are
# then dropped again.
for {set group 0} {$group < 4} {incr group} {
  create_clock -name scan_trunk$group -period 10000 [get_ports scan_clk$group]
}
repair_clock_nets
delete_clock [get_clocks scan_trunk*]
estimate_parasitics -placement

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner: $text"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Tree nets below a root net that carry the clock upright, each with its driver's output pin.
# The top levels are left out, since a load there would delay a whole group.
proc tap_nets {root levels} {
  set found {}
  set frontier [list $root 0]
  for {set level 1} {[llength $frontier]} {incr level} {
    set next {}
    foreach {net inverted} $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master kind]} {
          set output [$inst findITerm Y]
          set flip [expr {$kind eq "BUF" ? $inverted : !$inverted}]
          if {!$flip && $level > $levels} {
            lappend found [$output getNet] [get_pins [$inst getName]/Y]
          }
          lappend next [$output getNet] $flip
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Registers behind a root net, through buffers, inverters and clock gates
proc registers_below {root} {
  set found {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
          lappend next [$output getNet]
        } else {
          lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Register tree delay
# A macro's clock pin lies at its far end, about 100 um of wire from the nearest row, behind a
# clock gate of its own. So each group's register tree starts a few buffers after the root mux,
# and the macros tap the clock ahead of those, which lets them run ahead of their registers.
for {set group 0} {$group < 4} {incr group} {
  set root $group_root($group)
  lassign [[[$root getFirstOutput] getInst] getLocation] x y
  for {set stage 0} {$stage < $register_tree_delay_stages} {incr stage} {
    set loads {}
    foreach iterm [$root getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell $register_tree_delay_cell -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name register_tree_delay -net_name register_tree_delay
  }
}
detailed_placement

# Macro clock pins on the register tree
# Each macro clock pin gets a buffer of its own at the rows nearest to it, which drives the long
# wire up the macro's side, and a feed buffer beside the net that it taps, ahead of the macro's
# clock gate where it has one, so that neither wire loads the tree. The gates of the masters in
# macro_gates_at_taps go on the tap instead, ahead of the feed buffer, so that the wire out to the
# macro rests between accesses. The tap is a branch off the root or a tree net below the top
# levels, whichever brings the pin nearest to its master's lead before the mean arrival of the
# registers that drive the macro at the slow corner. The placement estimate puts the long wire at
# about twice what extraction finds, so the lead comes out larger after routing.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set candidates {}
set macro_taps {}
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry iterm hang root
  set name [[$iterm getInst] getName]
  set inputs {}
  foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $input lib_pin_name] ni $macro_clock_pins} {
      lappend inputs $input
    }
  }
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[dict exists $register_clock_pins [get_full_name $start]] && ![is_macro $start]} {
      lappend drivers $start
    }
  }
  if {![dict exists $candidates $root]} {
    dict set candidates $root [tap_nets $root [expr {$register_tree_delay_stages + $macro_tap_skip_levels}]]
  }
  lappend macro_taps [list $iterm $hang $root $drivers]
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

foreach tap $macro_taps {
  lassign $tap iterm hang root drivers
  $hang connect $root
  lassign [$iterm getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [pin_of $iterm] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_clock -net_name macro_clock]
  if {$hang eq $iterm} {
    set hang [[$block findInst [get_full_name $buffer]] findITerm A]
  }
  lassign [[[$root getFirstOutput] getInst] getLocation] x y
  set feed [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [pin_of $hang] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_clock_feed -net_name macro_clock_feed]
  set master [[[$iterm getInst] getMaster] getName]
  set lead [dict get $macro_clock_leads $master]
  set buffer [$block findInst [get_full_name $buffer]]
  set feed [$block findInst [get_full_name $feed]]
  set gate [$hang getInst]
  if {$master in $macro_gates_at_taps && [string match ICG* [[$gate getMaster] getName]]} {
    set feed_net [[$feed findITerm Y] getNet]
    $hang disconnect
    $hang connect $root
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed_net
    $gate setLocation {*}[$feed getLocation]
    set feed $gate
  }
  lappend macro_buffers [list [pin_of $iterm] $root $drivers $buffer $feed $lead]
}

proc clock_input {inst} {
  set input [$inst findITerm A]
  expr {$input eq "NULL" ? [$inst findITerm CLK] : $input}
}

# The earliest tap is a branch buffer on the root, since the mux that drives the root is too
# weak for the feed buffers.
dict for {root nets} $candidates {
  set feeds {}
  foreach tap $macro_buffers {
    if {[lindex $tap 1] eq $root} {
      lappend feeds [pin_of [clock_input [lindex $tap 4]]]
    }
  }
  lassign [[[$root getFirstOutput] getInst] getLocation] x y
  set branch [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $feeds \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_clock_branch -net_name macro_clock_branch]
  set branch [$block findInst [get_full_name $branch]]
  dict set candidates $root [concat [list [[$branch findITerm Y] getNet] [get_pins [$branch getName]/Y]] $nets]
}
detailed_placement

proc driver_arrival {drivers corner} {
  mean [lmap pin $drivers {clock_arrival $pin $corner}]
}

proc move_feed {feed net} {
  set input [clock_input $feed]
  $input disconnect
  $input connect $net
  $feed setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
}

# Each pass moves a feed buffer's input by the error at its pin, from the arrival of the net it
# is on to the net that comes nearest, and the next pass counts the wires of the new place. The
# taps interact, so each feed buffer ends on the tap that gave its pin the least error.
set closest {}
for {set pass 0} {$pass <= $macro_tap_passes} {incr pass} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {root nets} $candidates {
    foreach {net driver} $nets {
      dict set arrivals $net [clock_arrival $driver slow]
    }
  }
  set moves {}
  foreach tap $macro_buffers {
    lassign $tap pin root drivers buffer feed lead
    set current [[clock_input $feed] getNet]
    set error [expr {[clock_arrival $pin slow] - [driver_arrival $drivers slow] + $lead}]
    if {![dict exists $closest $feed] || abs($error) < [lindex [dict get $closest $feed] 0]} {
      dict set closest $feed [list [expr {abs($error)}] $current]
    }
    set want [expr {[dict get $arrivals $current] - $error}]
    lassign [$buffer getLocation] buffer_x buffer_y
    set best ""
    foreach {net driver} [dict get $candidates $root] {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      if {[ord::dbu_to_microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]] > $macro_tap_reach} continue
      if {$best eq "" || abs([dict get $arrivals $net] - $want) < abs([dict get $arrivals $best] - $want)} {
        set best $net
      }
    }
    lappend moves $feed $best
  }
  if {$pass < $macro_tap_passes} {
    foreach {feed net} $moves {
      move_feed $feed $net
    }
    detailed_placement
  }
}
dict for {feed entry} $closest {
  move_feed $feed [lindex $entry 1]
}
detailed_placement
if {[llength $macro_gates]} {
  set_dont_touch $macro_gates
}
estimate_parasitics -placement

# Test clock balance
# In capture one clock, from scan_clk0, reaches every group and the register port, and their
# registers exchange data as they do in functional mode. So the capture clock is made to reach
# each of them as the functional clocks do, later by one offset common to all: every capture path
# between groups then sees the clock skew of its functional twin, whose hold the repair below
# meets. Capture means made equal instead leave the paths from group 2 into group 1, whose
# functional clocks are 13 ps apart at FF, short of hold. The register port's registers first
# take stages below their root mux, on reg_clk and the capture clock alike, until reg_clk meets
# core_clk's mean. Then each branch takes delay stages in front of its test clock input, where
# the functional clocks don't pass, each stage chosen among a few buffers for the least error at
# the worse corner.
set_propagated_clock [get_clocks {core_clk reg_clk}]
estimate_parasitics -placement

proc branch_mean {registers corner} {
  mean [lmap pin $registers {clock_arrival $pin $corner}]
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}
}

proc odb_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A buffer in front of the given loads, with any of them that is kept from the repair released
# for the insertion
proc insert_stage {loads cell name} {
  set box [[[lindex $loads 0] getInst] getBBox]
  set kept {}
  foreach iterm $loads {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend kept [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  set stage [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads {odb_pin $iterm}] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name $name -net_name $name]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  [ord::get_db_block] findInst [get_full_name $stage]
}

proc take_back {stage} {
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $kept
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}

set branches {group0 group1 group2 group3 register_port}
for {set group 0} {$group < 4} {incr group} {
  set branch_root(group$group) $group_root($group)
}
set branch_root(register_port) $register_port_root
foreach branch $branches {
  set branch_registers($branch) [registers_below $branch_root($branch)]
}
set core_registers [concat $branch_registers(group0) $branch_registers(group1) $branch_registers(group2) \
  $branch_registers(group3)]

# Register port against the core, in functional mode at the slow corner
set target [branch_mean $core_registers slow]
set gap [expr {$target - [branch_mean $branch_registers(register_port) slow]}]
set stages 0
while {$gap > $test_clock_tolerance} {
  if {[incr stages] > $test_clock_stages_max} {
    error "clock tree: the register port still [format %.1f $gap] ps ahead of the core after $test_clock_stages_max stages"
  }
  set stage [insert_stage [loads_of $register_port_root] $register_port_delay_cell register_port_delay]
  estimate_parasitics -placement
  set after [expr {$target - [branch_mean $branch_registers(register_port) slow]}]
  if {abs($after) > abs($gap)} {
    take_back $stage
    estimate_parasitics -placement
    incr stages -1
    break
  }
  set gap $after
}
detailed_placement
estimate_parasitics -placement
puts [format "clock tree: register port delayed by %d stages, reg_clk %+.1f ps from core_clk's mean" $stages [expr {-$gap}]]

# Functional arrivals, the shape that the capture clock follows
foreach corner {slow fast} {
  foreach branch $branches {
    dict set functional $branch $corner [branch_mean $branch_registers($branch) $corner]
  }
}

create_clock -name capture_probe -period 10000 [get_ports scan_clk0]
set_propagated_clock [get_clocks capture_probe]
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement

# Test clock inputs: group 0's root mux at A1, the test muxes of the others at B1
foreach branch $branches {
  set root_mux [[$branch_root($branch) getFirstOutput] getInst]
  set root_pin($branch) [odb_pin [$root_mux findITerm Y]]
  if {$branch eq "group0"} {
    set test_input($branch) [$root_mux findITerm A1]
    continue
  }
  set test_mux [[[$root_mux findITerm A1] getNet] getFirstOutput]
  if {$test_mux eq "NULL" || ![string match AO22* [[[$test_mux getInst] getMaster] getName]]} {
    error "clock tree: the root mux of $branch is not fed by a test clock mux"
  }
  set test_input($branch) [[$test_mux getInst] findITerm B1]
}

# Each branch's registers lie a fixed tree delay below its root mux, so the stages are judged at
# the root mux output against the arrival that puts the registers on target.
proc capture_means {} {
  set means {}
  foreach branch $::branches {
    foreach corner {slow fast} {
      dict set means $branch $corner [branch_mean $::branch_registers($branch) $corner]
    }
  }
  return $means
}

proc report_capture {label means} {
  foreach corner {slow fast} {
    set offsets [lmap branch $::branches {expr {[dict get $means $branch $corner] - [dict get $::functional $branch $corner]}}]
    set group_means [lmap branch [lrange $::branches 0 3] {dict get $means $branch $corner}]
    puts [format "clock tree: capture %-6s %-4s minus functional: %s  spread %.1f; group means %.1f apart" $label $corner \
      [join [lmap branch $::branches offset $offsets {format "%s %+.1f" $branch $offset}] "  "] \
      [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}] \
      [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]]
  }
}

set capture_before [capture_means]
report_capture before $capture_before
foreach corner {slow fast} {
  set offset($corner) [tcl::mathfunc::max {*}[lmap branch $branches {
    expr {[dict get $capture_before $branch $corner] - [dict get $functional $branch $corner]}
  }]]
  foreach branch $branches {
    set tree [expr {[dict get $capture_before $branch $corner] - [clock_arrival $root_pin($branch) $corner]}]
    set root_target($branch,$corner) [expr {[dict get $functional $branch $corner] + $offset($corner) - $tree}]
  }
}

proc root_miss {branch} {
  expr {max(abs($::root_target($branch,slow) - [clock_arrival $::root_pin($branch) slow]),
            abs($::root_target($branch,fast) - [clock_arrival $::root_pin($branch) fast]))}
}

foreach branch $branches {
  set miss [root_miss $branch]
  set stages {}
  while {[llength $stages] < $test_clock_stages_max} {
    set best ""
    foreach cell $test_clock_delay_cells {
      set stage [insert_stage [list $test_input($branch)] $cell test_clock_delay]
      estimate_parasitics -placement
      set trial [root_miss $branch]
      take_back $stage
      if {$best eq "" || $trial < $best_miss} {
        set best $cell
        set best_miss $trial
      }
    }
    estimate_parasitics -placement
    if {$best_miss > $miss - $test_clock_gain} break
    insert_stage [list $test_input($branch)] $best test_clock_delay
    estimate_parasitics -placement
    set miss [root_miss $branch]
    lappend stages $best
  }
  puts [format "clock tree: %s's test clock delayed by %d stages (%s), %.1f ps from its target at the worse corner" \
    $branch [llength $stages] [join $stages " "] $miss]
}
detailed_placement
estimate_parasitics -placement
report_capture after [capture_means]

# The stages and every buffer and net from the scan_clk0 pin to the test clock inputs are kept
# from the repair.
set kept_cells {}
set kept_nets {}
set frontier [list [[$block findBTerm scan_clk0] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    lappend kept_nets [get_nets [$net getName]]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend kept_cells [get_cells [$inst getName]]
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}
set_dont_touch $kept_cells
set_dont_touch $kept_nets
puts "clock tree: [llength $kept_cells] buffers and [llength $kept_nets] nets of the capture clock kept from the repair"
delete_clock [get_clocks capture_probe]
set_case_analysis 0 [get_ports test_mode]

# Timing after the tree
# The port budgets count from the mean clock arrival at the registers, which the constraints
# find only once the tree is built, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Setup repair
# Hold waits for the global routes. Placement estimates put the macros' long clock wires at about
# twice their routed delay, and a hold repair here padded the bank SRAMs' inputs for a skew that
# routing then took away.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect
write_db $out/tianguan_ccc.odb

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set report [open $out/timing.txt w]
foreach corner {slow fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts $report [format "%-4s %-5s worst slack %7.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack]]
  }
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -format end >> $out/timing.txt
report_checks -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 -format end >> $out/timing.txt
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $out/paths.txt

proc registers_of {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![is_macro $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}


proc summary {label pins corner} {
  set latencies [lmap pin $pins {clock_arrival $pin $corner}]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  format "%-22s %-5s %6d  %6.1f  %6.1f  %6.1f  %6.1f" $label $corner [llength $pins] $low [mean $latencies] $high [expr {$high - $low}]
}

# Registers on port paths
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  if {[is_macro $pin]} continue
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_register_clock] && ![is_macro $pin]} {
    dict set port_registers [get_full_name $pin] 1
  }
}

set report [open $out/skew.txt w]
puts $report "Clock latency at register clock pins after repair, midway between early and late, in ps\n"
puts $report [format "%-22s %-5s %6s  %6s  %6s  %6s  %6s" clock corner pins min mean max spread]
foreach clock [all_clocks] {
  set registers [registers_of $clock]
  foreach corner {slow fast} {
    puts $report [summary [get_name $clock] $registers $corner]
  }
}
puts $report ""
for {set group 0} {$group < 4} {incr group} {
  set registers [registers_below $group_root($group)]
  foreach corner {slow fast} {
    puts $report [summary "scan group $group" $registers $corner]
  }
}

puts $report "\nPort registers against the mean of their clock (window $port_register_window ps)"
foreach clock [all_clocks] {
  set registers [registers_of $clock]
  foreach corner {slow fast} {
    set latencies [lmap pin $registers {clock_arrival $pin $corner}]
    set average [mean $latencies]
    set off {}
    foreach pin $registers latency $latencies {
      if {[dict exists $port_registers [get_full_name $pin]]} {
        lappend off [expr {$latency - $average}]
      }
    }
    set outside [llength [lmap value $off {expr {abs($value) > $port_register_window ? $value : [continue]}}]]
    puts $report [format "%-8s %-5s %5d port registers, %+6.1f to %+6.1f ps from the mean %.1f, %d outside" \
      [get_name $clock] $corner [llength $off] [tcl::mathfunc::min {*}$off] [tcl::mathfunc::max {*}$off] $average $outside]
  }
}

puts $report "\nMacro clock pins against the mean of the registers that drive them"
foreach tap $macro_buffers {
  lassign $tap pin root drivers
  foreach corner {slow fast} {
    set registers [mean [lmap driver $drivers {clock_arrival $driver $corner}]]
    set arrival [clock_arrival $pin $corner]
    puts $report [format "%-45s %-5s registers %6.1f  pin %6.1f  lead %5.1f" [get_full_name $pin] $corner $registers $arrival [expr {$registers - $arrival}]]
  }
}
close $report
