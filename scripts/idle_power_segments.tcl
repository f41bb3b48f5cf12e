# Idle power by clock-tree segment, sourced by check_idle_power.tcl after the design is read

# Segments in report order
set segment_labels {
  trunk    "clock trunk, ports and root muxes to the gates"
  gates    "register clock gates"
  gated    "gated subtrees, buffers and flops"
  taps     "macro taps ahead of their gates"
  tapgates "macro clock gates"
  tapped   "macro taps behind their gates"
  ungated  "ungated flops and their own tree"
  rest     "rest: logic, data buffers, scan"
}

# Clock network
# Every net is walked down from the clock ports through repeaters, root muxes and clock gates.
# Each cell of the network gets the kinds of sink below it: flops, register clock gates and
# macro clock pins. A macro's gate is one whose clock reaches macro pins only.
proc clock_network {} {
  set block [ord::get_db_block]
  set ports [get_ports scan_clk*]
  foreach clock [all_clocks] {
    lappend ports {*}[get_property $clock sources]
  }
  set frontier {}
  foreach name [lsort -unique [lmap port $ports {get_full_name $port}]] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $name has no net"
    }
    lappend frontier [$bterm getNet] ""
  }

  # Walk down, keeping the gate each net is behind
  set order {}
  set seen {}
  set gate_of {}
  set outputs {}
  set loads {}
  set others {}
  while {[llength $frontier]} {
    set next {}
    foreach {net gate} $frontier {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        set cell [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          dict lappend loads $net [list macro $name]
          continue
        }
        if {[regexp {^(DFF|SDF)} $cell]} {
          if {$pin ne "CLK"} {
            dict set others $name "$cell/$pin"
            continue
          }
          dict lappend loads $net [list flop $name]
          dict set gate_of $name $gate
          continue
        }
        if {[string match ICG* $cell]} {
          if {$pin ne "CLK"} {
            dict set others $name "$cell/$pin"
            continue
          }
          set kind gate
        } elseif {[regexp {^(BUF|INV|CKINV|HB|AO22)} $cell]} {
          set kind tree
        } else {
          dict set others $name "$cell/$pin"
          continue
        }
        dict lappend loads $net [list $kind $name]
        if {[dict exists $gate_of $name]} continue
        dict set gate_of $name $gate
        set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        dict set outputs $name [$output getNet]
        lappend order $name
        lappend next [$output getNet] [expr {$kind eq "gate" ? $name : $gate}]
      }
    }
    set frontier $next
  }

  # Sink kinds of every cell
  set kinds {}
  foreach name $order {
    sink_kinds $name $outputs $loads kinds
  }

  # Segment of each cell of the network
  set segment {}
  set gate_kind {}
  foreach name $order {
    if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} {
      dict set gate_kind $name [expr {[dict get $kinds $name] eq "macro" ? "tapgates" : "gates"}]
    }
  }
  dict for {name gate} $gate_of {
    set is_flop [expr {![dict exists $kinds $name]}]
    if {[dict exists $gate_kind $name] && $gate eq ""} {
      dict set segment $name [dict get $gate_kind $name]
    } elseif {$gate ne ""} {
      dict set segment $name [expr {[dict get $gate_kind $gate] eq "tapgates" ? "tapped" : "gated"}]
    } elseif {$is_flop || [dict get $kinds $name] eq "flop"} {
      dict set segment $name ungated
    } elseif {[dict get $kinds $name] eq "macro"} {
      dict set segment $name taps
    } else {
      dict set segment $name trunk
    }
  }
  list $segment $outputs $others $loads $kinds
}

# Kinds of sink below a cell of the clock network, kept in the dict named by kinds_name. A root
# mux is reached from both of its clocks, so this goes depth first rather than by level.
proc sink_kinds {name outputs loads kinds_name} {
  upvar 1 $kinds_name kinds
  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }
  set below {}
  if {[dict exists $outputs $name] && [dict exists $loads [dict get $outputs $name]]} {
    foreach load [dict get $loads [dict get $outputs $name]] {
      lassign $load kind load_name
      switch $kind {
        flop {lappend below flop}
        macro {lappend below macro}
        tree {lappend below {*}[sink_kinds $load_name $outputs $loads kinds]}
        gate {
          lappend below [expr {[sink_kinds $load_name $outputs $loads kinds] eq "macro" ? "macro" : "gate"}]
        }
      }
    }
  }
  dict set kinds $name [lsort -unique $below]
  return [dict get $kinds $name]
}

# Power of every instance but fill and taps, internal and switching apart from leakage, in W.
# The report holds one field a line, so it is read with a pattern, and its names carry JSON's
# escapes.
proc instance_powers {report} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  report_power -instances $cells -format json -digits 8 > $report
  set file [open $report]
  set text [read $file]
  close $file
  set powers {}
  set pattern {"name": "((?:[^"\\]|\\.)*)",\s*"internal": (\S+),\s*"switching": (\S+),\s*"leakage": (\S+),}
  foreach {- name internal switching leakage} [regexp -all -inline $pattern $text] {
    dict set powers [string map {\\\\ \\ \\\" \"} $name] [list [expr {$internal + $switching}] $switching $leakage]
  }
  if {[dict size $powers] != [llength $cells]} {
    error "power of [dict size $powers] instances read from $report, [llength $cells] in the design"
  }
  return $powers
}

# Sums by segment: dynamic power, its switching part and cell count; macros and leakage apart
proc segment_sums {segment powers macros} {
  set sums {}
  foreach key [dict keys $::segment_labels] {
    dict set sums $key {0.0 0.0 0}
  }
  set leakage 0.0
  dict for {name power} $powers {
    if {[dict exists $macros $name]} continue
    lassign $power dynamic switching leak
    set key [expr {[dict exists $segment $name] ? [dict get $segment $name] : "rest"}]
    lassign [dict get $sums $key] sum_dynamic sum_switching count
    dict set sums $key [list [expr {$sum_dynamic + $dynamic}] [expr {$sum_switching + $switching}] [incr count]]
    set leakage [expr {$leakage + $leak}]
  }
  dict set sums leakage [list $leakage 0.0 0]
  return $sums
}

# Wire and total capacitance of a net in fF, the larger where the timer gives a range
proc net_capacitance {net} {
  with_output_to_variable text {report_net -digits 2 $net}
  if {![regexp {Wire capacitance:\s*(?:[0-9.]+-)?([0-9.]+)} $text -> wire]
      || ![regexp {Total capacitance:\s*(?:[0-9.]+-)?([0-9.]+)} $text -> total]} {
    error "no capacitance for net $net: $text"
  }
  list $wire $total
}

# Flops below a cell of the clock network, counted by unit
proc flops_below {name outputs loads} {
  set counts {}
  if {![dict exists $outputs $name] || ![dict exists $loads [dict get $outputs $name]]} {
    return $counts
  }
  foreach load [dict get $loads [dict get $outputs $name]] {
    lassign $load kind load_name
    if {$kind eq "flop"} {
      dict incr counts [unit_of $load_name]
    } elseif {$kind eq "tree"} {
      dict for {unit count} [flops_below $load_name $outputs $loads] {
        dict incr counts $unit $count
      }
    }
  }
  return $counts
}

# Unit of an instance: its top-level instance, indices folded
proc unit_of {name} {
  if {[string first . $name] < 0} {
    return "(top level)"
  }
  regsub -all {\d+} [lindex [split $name .] 0] *
}
