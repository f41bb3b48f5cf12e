# Records counter ECO, test mode rounds: hold and removal of the patch in shift or capture
# Reads START (the first round's start cells) and CHANGED (the functional patch's expressions for
# changed end points) besides eco/common.tcl's inputs, with SDC one test mode's constraints, and
# writes the database, routed again where the round added buffers, to the folder OUT.

source eco/common.tcl

set start [read_start $::env(START)]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [start_of $inst]
}

# Margins, in ps
# This timer read the capture hold of the register port's read data at FF 0.9 ps better than the
# sign-off (5.9 against 5.0), so the patch's ends work to 7 here. The session picks the register
# that port budgets count from once for both corners, and the sign-off picks one at each corner.
# Paths from ports moved by up to 17 ps between the two, so ends whose worst hold path starts at a
# port work to 20.
set hold_margin 7.0
set port_hold_margin 20.0

# Cells clocked through a clock gate that the patch added, such as the register port's read data
# register, count as the patch's too: their clock arrival changed with it.
set patch_clocked {}
proc mark_clocked {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          mark_clocked [$output getNet]
        }
      }
    } else {
      dict set ::patch_clocked [$inst getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    mark_clocked $gated
  }
}
note "[dict size $patch_clocked] cells clocked through the patch's clock gates"

# So do the cells that the patch's changed end points name (CHANGED, the functional patch's
# expressions), which keep their places where their structure stayed, such as the register port's
# read data register.
set changed_patterns [expr {[info exists ::env(CHANGED)] ? [split [string trim $::env(CHANGED)]] : {}}]

proc patch_cell {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} {
    return 0
  }
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {![dict exists $::start $name] || [dict exists $::patch_clocked $name]} {
    return 1
  }
  foreach pattern $::changed_patterns {
    if {[regexp -- "^$pattern" [plain $inst]]} {
      return 1
    }
  }
  return 0
}

# Ends under their margin at either corner, with their least slack: those that an added cell ends
# or starts are the patch's, and the others are release 1.2's, which this round leaves alone.
proc test_short_ends {} {
  global hold_margin port_hold_margin
  set patch {}
  set others {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $port_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      set name [get_full_name $end]
      set slack [get_property $path slack]
      set start_point [get_property $path startpoint]
      set from_port [llength [get_ports -quiet [get_full_name $start_point]]]
      set margin [expr {$from_port ? $port_hold_margin : $hold_margin}]
      if {$slack >= $margin || [llength [get_ports -quiet $name]]} continue
      if {[patch_cell $end] || (!$from_port && [patch_cell $start_point])} {
        set kind patch
      } else {
        set kind others
      }
      if {![dict exists [set $kind] $name] || $slack < [dict get [set $kind] $name]} {
        dict set $kind $name $slack
      }
    }
  }
  list $patch $others
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
hold_start
global_route -start_incremental

# Each pass puts one more buffer in front of the patch ends still under their margin, one buffer
# for the ends of each net.
set added 0
for {set pass 1} {$pass <= 12} {incr pass} {
  lassign [test_short_ends] patch others
  if {![dict size $patch]} break
  set by_net {}
  dict for {name slack} $patch {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    dict lappend by_net [$net getName] $pin
    note "pass $pass: $name at [format %.2f $slack] ps"
  }
  dict for {net pins} $by_net {
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pins -buffer_name eco1_test_hold -net_name eco1_test_hold
    incr added
  }
}
lassign [test_short_ends] patch others
note "$added hold buffers, [dict size $patch] patch ends left under the margin"
dict for {name slack} $patch {
  note "left under the margin: $name ([format %.2f $slack] ps)"
}
dict for {name slack} $others {
  note "release 1.2's end under the margin, not changed: $name ([format %.2f $slack] ps)"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[dict size $patch]} {
  error "eco: [dict size $patch] patch ends left under the hold margin"
}

# With nothing added the database goes on as it came.
if {$added == 0} {
  release_start
  write_db $out/routed.odb
  close $log
  exit
}
legalize
write_db $out/repaired.odb
write_def $out/repaired.def
reroute [dict values [nets_of_changed $before]]
