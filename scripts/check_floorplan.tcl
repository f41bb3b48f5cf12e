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

if {$failures} {
  error "check_floorplan: $failures checks failed on $::env(DEF)"
}
puts "check_floorplan: all checks passed on $::env(DEF)"
