# Routed design check for CI
# Reads PART from the environment. PART layout reads DB (routed database) and DRC (the router's
# report); PART timing reads DB or DEF, MODE, CORNER, SPEF and PENDING (the sign-off's list of open
# items), and TIMING_CHECKS.
# The slack runs in OpenROAD's timer on the DEF, one corner a session: the router's timer reads the
# AO22 clock muxes and some complex gates a few ps apart from the sign-off's, and the port budgets
# count from the register nearest the mean clock arrival, which those few ps can change. In capture
# at FF that moved an output's hold by 31 ps (rec_data[113]).

source flow/settings.tcl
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

proc input_file {label path} {
  if {![file readable $path]} {
    error "check_route: cannot read the $label $path"
  }
  puts "read: $label $path ([file size $path] bytes)"
  return $path
}

proc first {items} {
  if {[llength $items] > 5} {
    return "[join [lrange $items 0 4] {, }] and [expr {[llength $items] - 5}] more"
  }
  join $items {, }
}

set part $::env(PART)
if {$part ni {layout timing}} {
  error "check_route: PART is layout or timing, not $part"
}

# The timing part times one corner (CORNER, SS or FF) in a session of its own, as the sign-off
# does: with both corners loaded, the port budgets count from one register picked for both, and
# paths from and to ports moved by up to 17 ps against the sign-off's.
if {$part eq "timing"} {
  set corners [list $::env(CORNER)]
} else {
  set corners {SS}
}
if {[lindex $corners 0] ni {SS FF}} {
  error "check_route: CORNER is SS or FF, not [lindex $corners 0]"
}
define_corners {*}$corners
set corner_files [dict create SS $liberty_files FF $fast_liberty_files]

# Where LIBERTY_COPIES names a folder, the sequential views are read from copies without the
# condition on the clock gates' falling CLK to GCLK arc. With SE held at 1 (scan_en in shift)
# OpenROAD's timer passes no edge through that arc and leaves every gated register untimed, while
# the sign-off times them.
set condition {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
foreach corner $corners {
  foreach file [dict get $corner_files $corner] {
    if {[info exists ::env(LIBERTY_COPIES)] && [string match *_SEQ_* [file tail $file]]} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      set gates [regsub -all $condition $text {\1} text]
      if {$gates != 10} {
        error "check_route: expected the condition on 10 clock gates in $file, found $gates"
      }
      file mkdir $::env(LIBERTY_COPIES)
      set file $::env(LIBERTY_COPIES)/[file tail $file]
      set channel [open $file w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty -corner $corner $file
  }
}
if {[info exists ::env(DEF)]} {
  foreach file $lef_files {
    read_lef $file
  }
  read_def [input_file layout $::env(DEF)]
} else {
  read_db [input_file database $::env(DB)]
}
# TIMING_CHECKS picks the timing part's checks: constraints (queries and unconstrained
# endpoints), slack or both. OpenROAD's check_setup calls every D pin that scan_en's case analysis cuts off in shift
# unconstrained, so the constraint checks run in the router's timer and the slack in OpenROAD's.
set checks [expr {[info exists ::env(TIMING_CHECKS)] ? $::env(TIMING_CHECKS) : "constraints slack"}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "read: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

if {$part eq "layout"} {
  # Macros inside the die, on the grid, placed and apart
  set die [$block getDieArea]
  set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  for {set index 0} {$index < [llength $macros]} {incr index} {
    set inst [lindex $macros $index]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "[$inst getName] leaves the die"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "[$inst getName] is off the manufacturing grid"
    }
    foreach other [lrange $macros [expr {$index + 1}] end] {
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  check [expr {[llength $macros] > 0 && ![llength $faults]}] "[llength $macros] macros placed inside the die, on the grid, without overlap[expr {[llength $faults] ? ": [first $faults]" : ""}]"
  set failed [catch {check_placement} message]
  check [expr {!$failed}] "standard cells legally placed[expr {$failed ? ": $message" : ""}]"

  # Supplies
  set open {}
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  check [expr {$supply_pins > 0 && ![llength $open]}] "$supply_pins supply pins on a net of their kind[expr {[llength $open] ? ", [llength $open] not: [first $open]" : ""}]"
  foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} message]
    check [expr {!$failed}] "grid of $net connected[expr {$failed ? ": $message" : ""}]"
  }

  # Routes
  set unrouted {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  check [expr {$routed > 0 && ![llength $unrouted]}] "$routed signal nets routed[expr {[llength $unrouted] ? ", [llength $unrouted] without wires: [first $unrouted]" : ""}]"

  # Router's own check
  # Each marker is a line naming its rule, one with its sources and one with its box.
  set file [open [input_file "router report" $::env(DRC)]]
  set markers 0
  set unread {}
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type:} $line]} {
      incr markers
    } elseif {![regexp {^\s*(srcs:|bbox =)} $line] && [string trim $line] ne ""} {
      lappend unread $line
    }
  }
  close $file
  check [expr {![llength $unread]}] "every line of the router's report read[expr {[llength $unread] ? ", [llength $unread] not: [first $unread]" : ""}]"
  check [expr {$markers == 0}] "$markers violations in the router's report"
} else {
  set mode $::env(MODE)

  # Open items of the sign-off
  set listed {}
  if {[info exists ::env(PENDING)] && [file exists $::env(PENDING)]} {
    set file [open [input_file "list of open items" $::env(PENDING)]]
    foreach line [split [read $file] \n] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
        error "check_route: cannot read this line of $::env(PENDING): $line"
      }
      lappend listed $key
    }
    close $file
    puts "read: [llength $listed] open items"
  } else {
    puts "read: no list of open items, so every miss counts"
  }

  # Constraints, with every query that finds nothing noted
  set ::unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
      if {![llength $found]} {
        lappend ::unmatched "COMMAND $args"
      }
      return $found
    }]
  }
  read_spef -corner [lindex $corners 0] [input_file parasitics $::env(SPEF)]
  set ::clock_tree_built 1
  set sdc_dir [expr {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne "" ? $::env(SDC_DIR) : "constraints"}]
  read_sdc [input_file constraints $sdc_dir/$mode.sdc]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command {}
    rename ::checked_$command ::$command
  }
  set_propagated_clock [all_clocks]
  puts "read: [llength [all_clocks]] clocks in mode $mode"
  # Release 1.2's capture constraints lack the exception at the test clock muxes' selects, so
  # MUX_GATING_EXCEPTION adds it here for that layout, as its sign-off timed it.
  if {[info exists ::env(MUX_GATING_EXCEPTION)] && $::env(MUX_GATING_EXCEPTION) eq "1"} {
    set_disable_inferred_clock_gating [get_cells *clock_mux*]
  }
  if {"constraints" in $checks} {
    check [expr {![llength $::unmatched]}] "every object query of the $mode constraints finds something[expr {[llength $::unmatched] ? ": [first $::unmatched]" : ""}]"
    # Unconstrained endpoints count as a miss unless each is an input bit that reads nothing (the
    # interface's reserved bits, which the sign-off configuration lists as unread inputs) or the
    # open items list them. The timer calls an input port that drives nothing an endpoint.
    sta::redirect_string_begin
    set constrained [check_setup -verbose -unconstrained_endpoints]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set unread {}
    set others {}
    if {!$constrained} {
      foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning:*" $name]} continue
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && \
            ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
          lappend unread $name
        } else {
          lappend others $name
        }
      }
      if {![llength $unread] && ![llength $others]} {
        check 0 "check_setup in mode $mode failed, and its list of unconstrained endpoints could not be read"
      }
    }
    if {[llength $unread]} {
      puts "note: [llength $unread] input bits read nothing and time nothing in mode $mode: [first $unread]"
    }
    set item tianguan_ccc:constrained:unconstrained/$mode
    set covered 0
    foreach key $listed {
      if {[string match $key $item]} {
        set covered 1
      }
    }
    if {[llength $others] && $covered} {
      puts "open: [llength $others] unconstrained endpoints in mode $mode ([first $others]), listed as $item"
    } else {
      check [expr {![llength $others]}] "no unconstrained endpoint in mode $mode[expr {[llength $others] ? ": [first $others]" : ""}]"
    }

  }

  # Slack against the open items
  if {"slack" ni $checks} {
    set corners {}
  }
  foreach corner $corners {
    foreach side {max min} kind {setup hold} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
      if {$path eq ""} {
        check 0 "$kind in mode $mode at $corner has no timed path"
        continue
      }
      set slack [get_property $path slack]
      set item tianguan_ccc:slack:$kind/$mode/$corner
      set reason [format "%s slack %.1f ps in mode %s at %s, at %s" $kind $slack $mode $corner [get_full_name [get_property $path endpoint]]]
      set covered 0
      foreach key $listed {
        if {[string match $key $item] || [string match $key:* $item]} {
          set covered 1
        }
      }
      if {$slack >= 0} {
        check 1 $reason
      } elseif {$covered} {
        puts "open: $reason, listed as $item"
      } else {
        check 0 "$reason, not listed"
      }
    }
  }
}

if {$failures} {
  error "check_route: $failures checks failed"
}
puts "check_route: $part checks passed"
