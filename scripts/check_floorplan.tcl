# Floorplan and scan check on a DEF and the flow's settings
# Reads DEF and STAGE (floorplan or place) from the environment

source flow/settings.tcl
foreach file $lef_files {
  read_lef $file
}
read_def $::env(DEF)
set stage $::env(STAGE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc check {passed text} {
  global failures
  if {$passed} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# Die, core and aspect
# A DEF keeps no core box, and its rows are cut around the macros, so the core is the die less
# the flow's margin.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set die_aspect [expr {$die_height / $die_width}]
check [expr {abs($die_aspect - $aspect) <= 0.05}] \
  [format "die %.3f x %.3f um, aspect %.3f (target %.2f +/- 0.05, long axis north-south)" $die_width $die_height $die_aspect $aspect]

# Utilization: cells and macros over the core, taps left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set used [expr {($cell_area + $macro_area) / $core_area}]
set text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * $used}] $cell_area $macro_area $core_area]
if {$stage eq "floorplan"} {
  check [expr {abs($used - $utilization) <= 0.01}] "$text at the floorplan, target [format %.0f [expr {100.0 * $utilization}]]% +/- 1"
} else {
  puts "info: $text after placement"
}

# Banks: rows, orientation, read pins and channel keep-outs
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {![regexp {^u_bank_g([01])_p([0-8])\.} $name -> group position]} {
    check 0 "bank $name has no group and position in its path"
    continue
  }
  incr banks
  set box [$inst getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] left bottom right top
  set orientation [$inst getOrient]
  set expected [lindex [expr {$group == 0 ? {MY R0} : {R180 MX}}] [expr {$position % 2}]]
  check [expr {$orientation eq $expected}] "$name orientation $orientation (planned $expected)"
  if {$group == 0} {
    check [expr {abs($top - $core_top) < 0.1}] "$name stands in the north band"
  } else {
    check [expr {abs($bottom - $core_bottom) < 0.1}] "$name stands in the south band"
  }

  set pin [[$inst findITerm {rd_out[0]}] getBBox]
  set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set pin_y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set middle_y [expr {($bottom + $top) / 2.0}]
  set inward [expr {$group == 0 ? $pin_y < $middle_y : $pin_y > $middle_y}]
  check $inward "$name read pins toward the middle band"

  if {$pin_x < ($left + $right) / 2.0} {
    set channel [list [expr {$left - $channel_width_min}] $bottom $left $top]
  } else {
    set channel [list $right $bottom [expr {$right + $channel_width_min}] $top]
  }
  set covered 0
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    lassign $channel cx1 cy1 cx2 cy2
    if {$x1 <= $cx1 + 0.05 && $y1 <= $cy1 + 0.05 && $x2 >= $cx2 - 0.05 && $y2 >= $cy2 - 0.05} {
      set covered 1
    }
  }
  check $covered "$name channel on its pin side has a keep-out"
}
check [expr {$banks == 18}] "$banks banks of 18 found"

# Track and record memories
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeregfile_64x64 fakeregfile_128x64}} continue
  set name [$inst getName]
  check [expr {[$inst getOrient] eq "R0"}] "$name orientation [$inst getOrient] (planned R0)"
  if {$master eq "fakeregfile_128x64"} {
    set right [microns [[$inst getBBox] xMax]]
    check [expr {abs($right - $core_right) < 0.1}] "$name on the east edge"
  }
}

# Pins by edge and layer
set die_centre_y [expr {$die_height / 2.0}]
set pins 0
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  switch -glob -- $name {
    bin0_* {set planned [expr {$edge eq "west" && $y >= $die_centre_y}]; set layers $west_east_pin_layers}
    bin1_* {set planned [expr {$edge eq "west" && $y <= $die_centre_y}]; set layers $west_east_pin_layers}
    rec_* {set planned [expr {$edge eq "east"}]; set layers $west_east_pin_layers}
    core_clk - core_rst_n {
      set planned [expr {$edge eq "east" && abs($y - $die_centre_y) <= $centre_pin_gap / 2.0}]
      set layers $west_east_pin_layers
    }
    trk_* - reg_* - scan_* - test_mode {set planned [expr {$edge eq "south"}]; set layers $south_pin_layers}
    default {set planned 0; set layers {}}
  }
  if {!$planned || $layer ni $layers} {
    check 0 [format "pin %s on the %s edge at (%.2f, %.2f) on %s" $name $edge $x $y $layer]
    incr misplaced
  }
}
check [expr {$misplaced == 0}] "[expr {$pins - $misplaced}] of $pins signal pins on their planned edges and layers"

# Routing layers of the settings
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach setting {signal_layers clock_layers} {
  set highest [lindex [split [set $setting] -] end]
  check [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level}] "$setting [set $setting] stays at or below M7"
}
foreach layer [concat $west_east_pin_layers $south_pin_layers] {
  check [expr {[[$tech findLayer $layer] getRoutingLevel] <= $top_level}] "pin layer $layer stays at or below M7"
}

# Scan flops, once swapped
if {$stage eq "place"} {
  set scan_enable [[$block findBTerm scan_en] getNet]
  set plain 0
  set scan 0
  set unreached 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]Q} $master]} {
      incr plain
    } elseif {[regexp {^SDF[HL]x} $master]} {
      incr scan
      set net [[$inst findITerm SE] getNet]
      set inversions 0
      for {set depth 0} {$depth < 40 && $net ne $scan_enable} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_master [[[$driver getInst] getMaster] getName]
        if {[string match *INV* $driver_master]} {
          incr inversions
        } elseif {![string match *BUF* $driver_master]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$net ne $scan_enable || $inversions % 2} {
        incr unreached
      }
    }
  }
  check [expr {$plain == 0}] "$plain plain flops with a scan twin left, $scan scan flops"
  check [expr {$unreached == 0}] "$unreached scan flops whose SE does not reach scan_en through its buffer tree"
}

# Scan chains against their description
# Links are traced back through buffers and inverter pairs, and each flop's group through its
# clock gates and buffers to the root clock muxes.
proc source_net {net} {
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  list $net [expr {$inversions % 2}]
}

proc clock_group {net} {
  global group_of_net
  set name [$net getName]
  if {![info exists group_of_net($name)]} {
    set group_of_net($name) -1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set group_of_net($name) [clock_group [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set group_of_net($name) [clock_group [[$inst findITerm A] getNet]]
      }
    }
  }
  return $group_of_net($name)
}

if {$stage eq "place"} {
  set chain_count 32
  set chains_per_group 8
  set length_spread_limit 0.05
  set group_spread_limit 0.02

  foreach {name group} {
    u_clock_mux_group0.u_mux 0
    g_group_clock[1].u_clock_mux.u_mux 1
    g_group_clock[2].u_clock_mux.u_mux 2
    g_group_clock[3].u_clock_mux.u_mux 3
    u_clock_mux_reg.u_mux 3
  } {
    set root [$block findInst $name]
    check [expr {$root ne "NULL"}] "root clock mux $name present"
    if {$root ne "NULL"} {
      set group_of_net([[[$root findITerm Y] getNet] getName]) $group
    }
  }

  # Description
  set file [open $::env(CHAINS)]
  set unparsed 0
  set units {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^(\d+) (\d+) (\S+) (\d)$} $line -> chain position name group]} {
      lappend members($chain) [list $position $name $group]
    } elseif {[regexp {^chain (\d+) group (\d) length (\d+) } $line -> chain group length]} {
      set listed_group($chain) $group
      set listed_length($chain) $length
    } elseif {[regexp {^group (\d) flops (\d+)$} $line -> group flops]} {
      set group_size($group) $flops
    } elseif {[regexp {^unit (\S+) group (\d) flops (\d+)$} $line -> unit group flops]} {
      lappend units [list $group $unit $flops]
    } else {
      incr unparsed
      if {$unparsed <= 3} {
        puts "info: unparsed line in $::env(CHAINS): $line"
      }
    }
  }
  close $file
  check [expr {$unparsed == 0}] "$unparsed unparsed lines in the chain description"
  check [expr {[array size listed_length] == $chain_count && [array size members] == $chain_count}] \
    "[array size listed_length] chains described, [array size members] listed by flop, of $chain_count"

  # Links, groups and the test_mode gate, chain by chain
  set test_mode_net [[$block findBTerm test_mode] getNet]
  set chained 0
  set broken 0
  set misgrouped 0
  set lengths {}
  foreach chain [lsort -integer [array names listed_length]] {
    set flops [lsort -integer -index 0 [expr {[info exists members($chain)] ? $members($chain) : {}}]]
    set length [llength $flops]
    lappend lengths $length
    check [expr {$length == $listed_length($chain) && $listed_group($chain) == $chain / $chains_per_group}] \
      "chain $chain: $length flops listed, length $listed_length($chain), group $listed_group($chain)"

    set expected [[$block findBTerm scan_in\[$chain\]] getNet]
    set position 0
    foreach entry $flops {
      lassign $entry listed_position name group
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || $listed_position != [incr position]} {
        incr broken
        if {$broken <= 5} {
          puts "info: chain $chain position $listed_position: $name is no scan flop in the layout or out of order"
        }
        set expected NULL
        continue
      }
      incr chained
      set seen($name) 1
      lassign [source_net [[$inst findITerm SI] getNet]] net inverted
      if {$net ne $expected || $inverted} {
        incr broken
        if {$broken <= 5} {
          puts "info: chain $chain position $position: SI of $name does not come from the link before it"
        }
      }
      if {[clock_group [[$inst findITerm CLK] getNet]] != $group || $group != $chain / $chains_per_group} {
        incr misgrouped
      }
      set expected [[$inst findITerm QN] getNet]
    }

    # the routed layout has a port buffer between the gate and scan_out
    set gate_ok 0
    lassign [source_net [[$block findBTerm scan_out\[$chain\]] getNet]] out_net out_inverted
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && !$out_inverted && [string match AND2x* [[[$driver getInst] getMaster] getName]]} {
      set sources {}
      foreach pin {A B} {
        lassign [source_net [[[$driver getInst] findITerm $pin] getNet]] net inverted
        lappend sources [expr {$inverted ? "inverted" : $net}]
      }
      set gate_ok [expr {[lsort $sources] eq [lsort [list $expected $test_mode_net]]}]
    }
    if {!$gate_ok} {
      incr broken
      puts "info: chain $chain: scan_out is not the AND of the last flop and test_mode"
    }
  }
  check [expr {$broken == 0}] "$broken broken links or scan_out gates in the chains"
  check [expr {$misgrouped == 0}] "$misgrouped chained flops clocked from another group than their chain's"

  set unchained 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![info exists seen([string map {\\ {}} [$inst getName]])]} {
      incr unchained
    }
  }
  check [expr {$unchained == 0}] "$chained scan flops chained, $unchained left out"

  # Chain lengths and group sizes
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check [expr {$longest - $shortest <= $length_spread_limit * $shortest}] \
    [format "chain lengths %d to %d flops, spread %.1f%% (limit %.0f%%)" $shortest $longest \
      [expr {100.0 * ($longest - $shortest) / $shortest}] [expr {100.0 * $length_spread_limit}]]

  set sizes {}
  for {set group 0} {$group < $chain_count / $chains_per_group} {incr group} {
    set size 0
    foreach chain [array names listed_group] {
      if {$listed_group($chain) == $group} {
        incr size $listed_length($chain)
      }
    }
    check [expr {[info exists group_size($group)] && $group_size($group) == $size}] "group $group: $size flops in its chains"
    lappend sizes $size
  }
  set smallest [tcl::mathfunc::min {*}$sizes]
  set largest [tcl::mathfunc::max {*}$sizes]
  set balanced [expr {$largest - $smallest <= $group_spread_limit * $smallest}]
  check $balanced [format "group sizes %s flops, spread %.1f%% (limit %.0f%%)" [join $sizes " / "] \
    [expr {100.0 * ($largest - $smallest) / $smallest}] [expr {100.0 * $group_spread_limit}]]
  if {!$balanced} {
    foreach entry [lsort -index 0 -integer $units] {
      lassign $entry group unit flops
      puts "info: group $group: $unit $flops flops"
    }
  }
}

if {$failures} {
  error "check_floorplan: $failures checks failed on $::env(DEF)"
}
puts "check_floorplan: all checks passed on $::env(DEF)"
