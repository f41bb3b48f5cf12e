# Capture clock balance on the routed tianguan_ccc
# Reads IN (routed database) and SPEF from the environment and writes the rerouted database,
# without fill, to the folder OUT.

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

# The kit has one set of extraction rules, so both corners read the same file.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/capture.sdc
# scan_en reaches the clock muxes' selects as timed data, and the capture pulse comes while it is
# low, so it is held at 0 as in the clock check.
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  return $open
}
set open_before [open_nets]

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "balance: no rising clock arrival at $pin at $corner"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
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
        if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
              lappend next [$term getNet]
            }
          }
        } else {
          lappend found [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Branches
# Each scan group and the register port has a root mux. Group 0 takes the capture clock at its root
# mux's A1, the others at their test mux's B1. The functional clocks enter elsewhere, so nothing
# ahead of these pins is on their paths.
set branches {group0 group1 group2 group3 register_port}
set root_name(group0) u_clock_mux_group0.u_mux
set input_name(group0) u_clock_mux_group0.u_mux/A1
for {set group 1} {$group < 4} {incr group} {
  set root_name(group$group) "g_group_clock\\\[$group\\\].u_clock_mux.u_mux"
  set input_name(group$group) "g_group_clock\\\[$group\\\].u_test_clock_mux.u_mux/B1"
}
set root_name(register_port) u_clock_mux_reg.u_mux
set input_name(register_port) u_test_clock_mux_reg.u_mux/B1

foreach branch $branches {
  set root [$block findInst $root_name($branch)]
  set registers($branch) [get_pins [registers_below [[$root findITerm Y] getNet]]]
}

proc root_arrivals {} {
  set arrivals {}
  foreach branch $::branches {
    foreach corner {slow fast} {
      dict set arrivals $branch $corner [clock_arrival $::root_name($branch)/Y $corner]
    }
  }
  return $arrivals
}

proc register_means {} {
  set means {}
  foreach branch $::branches {
    foreach corner {slow fast} {
      dict set means $branch $corner [mean [lmap pin $::registers($branch) {clock_arrival $pin $corner}]]
    }
  }
  return $means
}

proc report_means {label means} {
  foreach corner {slow fast} {
    set values {}
    foreach branch $::branches {
      lappend values [dict get $means $branch $corner]
    }
    set apart [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "balance: %-6s %-4s %s  apart %.1f" $label $corner \
      [join [lmap branch $::branches value $values {format "%s %.1f" $branch $value}] "  "] $apart]
  }
}

set means_before [register_means]
report_means before $means_before
set roots_before [root_arrivals]

# Causes
# The root mux output against the latest group's, and the tree below it against its mean
foreach corner {slow fast} {
  set latest [tcl::mathfunc::max {*}[lmap branch $branches {dict get $means_before $branch $corner}]]
  foreach branch $branches {
    set root [dict get $roots_before $branch $corner]
    set mean [dict get $means_before $branch $corner]
    puts [format "balance: %-13s %-4s test input %6.1f  root mux %6.1f  tree %6.1f  from the latest %+6.1f" \
      $branch $corner [clock_arrival $input_name($branch) $corner] $root [expr {$mean - $root}] [expr {$mean - $latest}]]
  }
}

# Trial edits
# A branch may take one small buffer right at its test clock input, and a branch whose input is
# driven by a delay stage of its own may also take that stage in its other threshold. The small
# buffers differ by a few ps at each corner, where one stage of the tree builder's adds 15 to 35.
# Each trial is timed at every root mux and taken back.
# The router drops the wires of every net whose pins change inside an incremental session, and
# rerouting the long scan_clk0 nets from the port buffer to the muxes moved them by 2 to 6 ps in
# either direction. A threshold swap keeps the footprint and pins, so it is made outside the
# session and keeps its wires; a buffer in front of a stage's input touches only the short net
# between stage and mux.
set trial_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL}

proc input_iterm {branch} {
  lassign [split $::input_name($branch) /] inst pin
  [[ord::get_db_block] findInst $inst] findITerm $pin
}

proc own_stage {branch} {
  set net [[input_iterm $branch] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  set inst [$driver getInst]
  if {![regexp {^test_clock_(delay|trim)} [$inst getName]]} {
    return ""
  }
  return $inst
}

proc other_threshold {master} {
  if {[regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L twin]} {
    return $twin
  }
  regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin
  return $twin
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

set touched {}
proc touch {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] 1
    }
  }
}

proc insert_at_input {branch cell} {
  set iterm [input_iterm $branch]
  set load [$iterm getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  set box [$load getBBox]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $::input_name($branch)] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name test_clock_trim -net_name test_clock_trim]
  $load setDoNotTouch $kept
  set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
  touch $buffer
  return $buffer
}

proc shifts {} {
  set now [root_arrivals]
  set moved {}
  foreach branch $::branches {
    foreach corner {slow fast} {
      dict set moved $branch $corner [expr {[dict get $now $branch $corner] - [dict get $::roots_before $branch $corner]}]
    }
  }
  return $moved
}

proc report_trial {branch label moved} {
  set others [lmap other $::branches {
    expr {$other eq $branch ? [continue] : max(abs([dict get $moved $other slow]), abs([dict get $moved $other fast]))}
  }]
  puts [format "balance: trial %-13s %-32s %+6.1f %+6.1f ps, others at most %.1f" $branch $label \
    [dict get $moved $branch slow] [dict get $moved $branch fast] [tcl::mathfunc::max {*}$others]]
}

proc check_taken_back {} {
  set left [shifts]
  foreach branch $::branches {
    foreach corner {slow fast} {
      if {abs([dict get $left $branch $corner]) > 0.05} {
        error "balance: $branch still moved [format %.2f [dict get $left $branch $corner]] ps at $corner after the trials"
      }
    }
  }
}

# Threshold swaps, outside the session
set swaps {}
foreach branch $branches {
  set stage [own_stage $branch]
  if {$stage eq ""} continue
  set original [[$stage getMaster] getName]
  set twin [other_threshold $original]
  replace_cell [$stage getName] $twin
  set moved [shifts]
  replace_cell [$stage getName] $original
  dict set swaps $branch [list [$stage getName] $twin $moved]
  report_trial $branch "stage [$stage getName] to $twin" $moved
}
check_taken_back

# Buffers, inside the session
global_route -start_incremental
set inserts {}
foreach branch $branches {
  foreach cell $trial_cells {
    set buffer [insert_at_input $branch $cell]
    set moved [shifts]
    take_back $buffer
    dict lappend inserts $branch [list $cell $moved]
    report_trial $branch "buffer $cell" $moved
  }
}
check_taken_back

# Choice
# The group means differ by unequal shares of cell and wire delay, so no one edit meets the target
# at both corners. Each arrival that some branch can reach is tried as the target; every branch
# takes the option nearest to it at the worse corner, and the target whose choices leave the least
# spread at the worse corner wins, counting what each edit moves the other branches by on the nets
# they share. An edit goes in only where it gains more than 1 ps over leaving the branch alone.
# An option is {swap buffer moved}: a threshold swap of the stage (0 or 1), a buffer cell or none,
# and the shifts it gives, a swap's and a buffer's added.
proc combine {first second} {
  set sum {}
  foreach branch $::branches {
    foreach corner {slow fast} {
      dict set sum $branch $corner [expr {[dict get $first $branch $corner] + [dict get $second $branch $corner]}]
    }
  }
  return $sum
}

set still {}
foreach branch $branches {
  foreach corner {slow fast} {
    dict set still $branch $corner 0.0
  }
}
set options {}
foreach branch $branches {
  set choices [list [list 0 "" $still]]
  if {[dict exists $swaps $branch]} {
    lappend choices [list 1 "" [lindex [dict get $swaps $branch] 2]]
  }
  foreach insert [dict get $inserts $branch] {
    lassign $insert cell moved
    lappend choices [list 0 $cell $moved]
    if {[dict exists $swaps $branch]} {
      lappend choices [list 1 $cell [combine $moved [lindex [dict get $swaps $branch] 2]]]
    }
  }
  dict set options $branch $choices
}

proc reach {branch option corner} {
  expr {[dict get $::means_before $branch $corner] + [dict get [lindex $option 2] $branch $corner]}
}

proc miss {branch option target_slow target_fast} {
  expr {max(abs([reach $branch $option slow] - $target_slow), abs([reach $branch $option fast] - $target_fast))}
}

proc expected {chosen branch corner} {
  set arrival [dict get $::means_before $branch $corner]
  dict for {other option} $chosen {
    set arrival [expr {$arrival + [dict get [lindex $option 2] $branch $corner]}]
  }
  return $arrival
}

set best_spread ""
dict for {branch choices} $options {
  foreach option $choices {
    set target_slow [reach $branch $option slow]
    set target_fast [reach $branch $option fast]
    set chosen {}
    foreach other $branches {
      set keep [lindex [dict get $options $other] 0]
      set pick $keep
      foreach candidate [dict get $options $other] {
        if {[miss $other $candidate $target_slow $target_fast] < [miss $other $pick $target_slow $target_fast]} {
          set pick $candidate
        }
      }
      if {[miss $other $keep $target_slow $target_fast] - [miss $other $pick $target_slow $target_fast] <= 1.0} {
        set pick $keep
      }
      dict set chosen $other $pick
    }
    set spread 0.0
    foreach corner {slow fast} {
      set values [lmap other $branches {expected $chosen $other $corner}]
      set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    }
    if {$best_spread eq "" || $spread < $best_spread} {
      set best_spread $spread
      set best $chosen
    }
  }
}
puts [format "balance: expected spread %.1f ps at the worse corner" $best_spread]
set spread_before 0.0
foreach corner {slow fast} {
  set values [lmap branch $branches {dict get $means_before $branch $corner}]
  set spread_before [expr {max($spread_before, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
}
if {$best_spread > $spread_before - 1.0} {
  puts [format "balance: no edits, since none gains 1 ps on the spread of %.1f ps; nothing written" $spread_before]
  exit
}

# Buffers
foreach branch $branches {
  lassign [dict get $best $branch] swap cell
  if {$cell ne ""} {
    set buffer [insert_at_input $branch $cell]
    puts "balance: $branch takes a $cell in front of its test clock input ([$buffer getName])"
  } elseif {!$swap} {
    puts "balance: $branch left as it is"
  }
}

# Legalization of the new cells alone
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

# Routing of every net that a buffer or its trial touched
foreach inst $changed {
  touch $inst
}
set nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr nets
}
puts "balance: [llength $changed] cells added, $nets nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Threshold swaps, after the session
foreach branch $branches {
  lassign [dict get $best $branch] swap cell
  if {$swap} {
    lassign [dict get $swaps $branch] stage twin
    replace_cell $stage $twin
    puts "balance: $branch takes its stage $stage as $twin"
  }
}
set means_after [register_means]
report_means edited $means_after

detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set file [open $out/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "balance: $violations violations after detailed routing"

# Nets left without wires
set open {}
foreach name [open_nets] {
  if {$name ni $open_before} {
    lappend open $name
  }
}
puts "balance: [llength $open] nets with pins and no wires, [llength $open_before] before the edits"

write_db $out/routed.odb
if {$violations > 0} {
  error "balance: $violations violations left by the detailed router, listed in $out/drc.rpt"
}
if {[llength $open]} {
  error "balance: nets with no wires, such as [lindex $open 0]"
}
