# Static IR drop of each rail in one mode, at 1.25 times that mode's power
# Reads MODE (func, shift or capture), DB, SAIF, SCOPE, SOURCES, LIMITS, STAGE and OUT from the
# environment, and SPEF where the database has extracted parasitics

source flow/settings.tcl
set mode $::env(MODE)
set out $::env(OUT)
set stage $::env(STAGE)
set power_scale 1.25
set limit_pct 3.0
set supply(VDD) 0.7
set supply(VSS) 0.0
set_thread_count 4
file mkdir $out

proc fail {message} {
  puts "ir $::mode: fail, $message"
  exit 1
}

# Capture pulses every group from scan_clk0 at once, where shift staggers the four groups by a
# quarter of the test clock period. Every group is clocked once per period in both modes, so
# capture spends a whole shift period's switching in one quarter: every cell's switching and
# internal power of the shift activity times four, leakage unchanged.
switch $mode {
  func {
    set sdc constraints/func.sdc
    set dynamic_scale 1.0
  }
  shift {
    set sdc constraints/shift.sdc
    set dynamic_scale 1.0
  }
  capture {
    set sdc [expr {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne "" ? $::env(SDC_DIR) : "constraints"}]/capture.sdc
    set dynamic_scale 4.0
  }
  default {
    fail "unknown mode"
  }
}

foreach file [string map {_SS_ _TT_} $liberty_files] {
  read_liberty $file
}
if {![file exists $::env(DB)]} {
  fail "no database at $::env(DB)"
}
read_db $::env(DB)
read_sdc $sdc
source $platform/setRC.tcl

# The kit's RC script stops at M7, and the grid analysis stops on a layer without resistance
# (PSM-0021). At the minimum width of 0.04 um, 0.01 kOhm/um on M8 and M9 is the 0.4 Ohm a square
# that the sign-off takes for them.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "ir $mode: read $::env(DB) with $parasitics, constraints $sdc"

with_output_to_variable text {read_saif -scope $::env(SCOPE) $::env(SAIF)}
if {![regexp {Annotated (\d+) pin activities} $text -> pins] || $pins == 0} {
  fail "no pin activity read from $::env(SAIF)"
}
puts "ir $mode: $pins pins annotated from $::env(SAIF)"

# Macro estimates
# The macros' Liberty gives only part of their power, so each takes the estimate of the limits
# file on top of it, as the sign-off does.
set macro_mw {}
set file [open $::env(LIMITS)]
foreach line [split [read $file] \n] {
  if {[regexp {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $file

# Instance powers
set total(cells) 0.0
set total(macros) 0.0
set total(estimates) 0.0
set macros {}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  lassign [sta::instance_power $inst [sta::cmd_corner]] internal switching leakage
  set watts [expr {$dynamic_scale * ($internal + $switching) + $leakage}]
  set master [$db_inst getMaster]
  if {[$master isBlock]} {
    if {![dict exists $macro_mw [$master getName]]} {
      fail "no power estimate for macro [$master getName] in $::env(LIMITS)"
    }
    set estimate [expr {1e-3 * [dict get $macro_mw [$master getName]]}]
    set total(macros) [expr {$total(macros) + $watts}]
    set total(estimates) [expr {$total(estimates) + $estimate}]
    set watts [expr {$watts + $estimate}]
    dict set macros [$db_inst getName] [list [$master getName] [$db_inst getBBox] $watts]
  } else {
    set total(cells) [expr {$total(cells) + $watts}]
  }
  set_pdnsim_inst_power -inst [$db_inst getName] -power $watts
}
set total(all) [expr {$total(cells) + $total(macros) + $total(estimates)}]
puts [format "ir %s: %.2f mW of cells, %.2f mW of macros from Liberty, %.2f mW of macro estimates, %.2f mW in all" \
  $mode [expr {1e3 * $total(cells)}] [expr {1e3 * $total(macros)}] [expr {1e3 * $total(estimates)}] [expr {1e3 * $total(all)}]]

# Outline and macros for the map
set block [ord::get_db_block]
set die [$block getDieArea]
set file [open $out/macros.csv w]
puts $file "name,master,x0,y0,x1,y1"
puts $file [format "die,die,%.3f,%.3f,%.3f,%.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]]
dict for {name value} $macros {
  lassign $value master box
  puts $file [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $name $master {*}[lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $corner}]]
}
close $file

# Feed points
# Each bump feeds its M9 straps at the points that the power grid step wrote, over a square as
# wide as the strap.
set strap_width [lindex $strap(M9) 0]
set file [open $::env(SOURCES)]
set text [read $file]
close $file
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = (\[^\n\]+)" $text -> points]} {
    fail "no sources.$net in $::env(SOURCES)"
  }
  set count 0
  set vsrc [open $out/$net.vsrc w]
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    puts $vsrc "$x, $y, $strap_width, $supply($net)"
    incr count
  }
  close $vsrc
  if {$count == 0} {
    fail "no feed points for $net in $::env(SOURCES)"
  }
  puts "ir $mode: $count feed points for $net"
}

# Macro supply pins
# The fake macros have no internal grid, so how a macro's current enters its M4 supply pins is not
# known, and both ways are judged. The first solve spreads it evenly along the pins, as our solver
# does by itself, so each pin also carries current along its own length to the nearest via. For
# the second, each macro's supply pins are tied at its centre by an M3 strip of almost no
# resistance, in memory only, which is how the sign-off's solver joins them in one node. The grid
# has no M3 straps, and making V3 and the M3 patches of its via stacks ideal as well moved the
# average drop by 0.02 mV on the signed-off layout.
set tech [ord::get_db_tech]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M3" && [$box getWireShapeType] ne "DRCFILL"} {
        fail "$net has grid shapes on M3, which the macro ties take"
      }
    }
  }
}
set tie_via ""
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "M3" && [[$via getTopLayer] getName] eq "M4"} {
    set tie_via $via
    break
  }
}
if {$tie_via eq ""} {
  fail "no M3 to M4 via in the technology for the macro ties"
}

proc solve {net label} {
  global out supply macros
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.$label.csv
  }
  puts $text
  if {![regexp {Average IR drop\s*: (\S+) V} $text -> average]} {
    fail "no drop for $net in the grid analysis"
  }
  set worst {0.0 none 0 0}
  set worst_cell {0.0 none 0 0}
  set macro_drop {}
  set file [open $out/$net.$label.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set away [expr {abs($volts - $supply($net))}]
    if {$away > [lindex $worst 0]} {
      set worst [list $away $inst $x $y]
    }
    if {[dict exists $macros $inst]} {
      dict set macro_drop $inst $away
    } elseif {$away > [lindex $worst_cell 0]} {
      set worst_cell [list $away $inst $x $y]
    }
  }
  close $file
  if {[lindex $worst 1] eq "none"} {
    fail "no pin voltages for $net in $out/$net.$label.csv"
  }
  return [list $worst $worst_cell $average $macro_drop]
}

proc percent {volts} {
  expr {100.0 * $::power_scale * $volts / $::supply(VDD)}
}

# Even spread
foreach net {VDD VSS} {
  set result(spread,$net) [solve $net spread]
}

# Joined pins
set m3 [$tech findLayer M3]
set ties 0
dict for {name value} $macros {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    set wire [odb::dbSWire_create $net ROUTED]
    set bottom {}
    set top {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "M4" || [$rect xMin] > $centre || [$rect xMax] < $centre} continue
      set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
      odb::dbSBox_create $wire $tie_via $centre $y STRIPE
      incr ties
      if {$bottom eq "" || $y < $bottom} { set bottom $y }
      if {$top eq "" || $y > $top} { set top $y }
    }
    if {$bottom ne "" && $top > $bottom} {
      odb::dbSBox_create $wire $m3 [expr {$centre - 250}] [expr {$bottom - 100}] [expr {$centre + 250}] [expr {$top + 100}] STRIPE
    }
  }
}
set_layer_rc -layer M3 -resistance 1e-9
set_layer_rc -via V3 -resistance 1e-9
puts "ir $mode: [dict size $macros] macros with their supply pins tied, $ties ties"

foreach net {VDD VSS} {
  set result(joined,$net) [solve $net voltage]
}

# Drop per rail
# Static drop grows in proportion to the current, so the drop at 1.25 times the power is 1.25
# times the drop at the mode's power.
set report [open $out/report.txt w]
puts $report "Static IR drop, mode $mode, layout $stage ($::env(DB))"
puts $report [format "Power %.2f mW: cells %.2f, macros from Liberty %.2f, macro estimates %.2f" \
  [expr {1e3 * $total(all)}] [expr {1e3 * $total(cells)}] [expr {1e3 * $total(macros)}] [expr {1e3 * $total(estimates)}]]
puts $report "Activity $::env(SAIF), parasitics $parasitics"
if {$dynamic_scale != 1.0} {
  puts $report "Switching and internal power of the activity times $dynamic_scale"
}
puts $report [format "Limit %.1f%% of %.2f V at %.2f times the power, with each macro's supply pins joined and with its current spread evenly along them" \
  $limit_pct $supply(VDD) $power_scale]
set failed {}
foreach net {VDD VSS} {
  set lines {}
  foreach model {joined spread} {
    lassign $result($model,$net) worst worst_cell average macro_drop($model)
    set scaled_pct [percent [lindex $worst 0]]
    set verdict [expr {$scaled_pct > $limit_pct ? "fail" : "pass"}]
    if {$verdict eq "fail" && $net ni $failed} {
      lappend failed $net
    }
    lappend lines [format "%s %s: worst %.2f mV, %.2f%% at %.2f times the power, %s; at %s (%.3f, %.3f)" \
      $net $model [expr {1e3 * [lindex $worst 0]}] $scaled_pct $power_scale $verdict {*}[lrange $worst 1 3]]
    puts [format "FIGURE ir_drop_%spct_%s_%s_%s %.2f" [expr {$model eq "joined" ? "" : "spread_"}] $mode $net $stage $scaled_pct]
  }
  lassign $result(joined,$net) worst worst_cell average
  lappend lines [format "%s: standard cells at most %.2f mV (%.2f%%) at %s (%.3f, %.3f); average %.2f mV" \
    $net [expr {1e3 * [lindex $worst_cell 0]}] [percent [lindex $worst_cell 0]] {*}[lrange $worst_cell 1 3] \
    [expr {1e3 * $average}]]
  foreach line $lines {
    puts "ir $mode: $line"
    puts $report $line
  }
  puts $report "$net: macros, worst spread first (power mW; joined mV, %; spread mV, % at $power_scale times)"
  foreach {inst away} [lsort -stride 2 -index 1 -real -decreasing $macro_drop(spread)] {
    lassign [dict get $macros $inst] master box watts
    set joined [dict get $macro_drop(joined) $inst]
    puts $report [format "  %-40s %-20s %5.2f %6.2f %5.2f %6.2f %5.2f" $inst $master [expr {1e3 * $watts}] \
      [expr {1e3 * $joined}] [percent $joined] [expr {1e3 * $away}] [percent $away]]
  }
}
if {[llength $failed]} {
  puts $report "Verdict: fail on $failed"
} else {
  puts $report "Verdict: pass"
}
close $report

if {[llength $failed]} {
  puts "ir $mode: fail on $failed"
  exit 1
}
puts "ir $mode: pass"
