# Standard-cell power by unit and kind, the timer's part
# PART=network writes the clock network and the netlist's connectivity, PART=readings the power of
# every instance under each activity in READINGS. Reads DB, STAGE and OUT from the environment,
# SPEF where the database has extracted parasitics, and for each reading NAME in READINGS the
# variables NAME_SAIF and NAME_SCOPE; its files are named after it in lower case.

source flow/settings.tcl
source scripts/idle_power_segments.tcl
set out $::env(OUT)
file mkdir $out
if {$::env(PART) ni {network readings}} {
  puts "power breakdown: fail, no part $::env(PART)"
  exit 1
}

foreach file [string map {_SS_ _TT_} $liberty_files] {
  read_liberty $file
}
if {![file exists $::env(DB)]} {
  puts "power breakdown: fail, no database at $::env(DB)"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]

# Clocks behind the tree, as in the idle power check
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

if {$::env(PART) eq "network"} {

  # Clock network
  lassign [clock_network] segment outputs others loads kinds
  if {[dict size $others]} {
    puts "power breakdown: fail, the clock reaches [dict size $others] pins of no known kind, such as [lrange $others 0 1]"
    exit 1
  }
  set file [open $out/clock_cells.tsv w]
  dict for {name member} $segment {
    puts $file "$name\t$member"
  }
  close $file

  # Every pin on a clock net, from the ports down
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      dict set clock_nets [[$bterm getNet] getName] 1
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_clk* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict set clock_nets [[$bterm getNet] getName] 1
    }
  }
  dict for {name net} $outputs {
    dict set clock_nets [$net getName] 1
  }
  set file [open $out/clock_pins.txt w]
  set pin_count 0
  dict for {name -} $clock_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      puts $file "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      incr pin_count
    }
  }
  close $file

  # Connectivity: each signal net with its drivers and loads, ports marked as such
  set file [open $out/nets.tsv w]
  set net_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        lappend drivers $name
      } else {
        lappend sinks $name
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers "port:[$bterm getName]"
      } else {
        lappend sinks "port:[$bterm getName]"
      }
    }
    puts $file "[$net getName]\t[join $drivers " "]\t[join $sinks " "]"
    incr net_count
  }
  close $file

  # Masters of every instance but fill and taps
  set file [open $out/masters.tsv w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    puts $file "[$inst getName]\t[$master getName]\t[expr {[$master isBlock] ? "macro" : "cell"}]"
  }
  close $file

  puts "power breakdown: [dict size $segment] clock cells, [dict size $clock_nets] clock nets with $pin_count pins, $net_count signal nets"
  exit 0
}

# Power readings
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "power breakdown: $::env(STAGE) layout, $parasitics"

# Every reading names the same pins, so each one replaces the activity of the last everywhere.
foreach reading $::env(READINGS) {
  set saif $::env(${reading}_SAIF)
  if {![file exists $saif]} {
    puts "power breakdown: fail, no activity at $saif"
    exit 1
  }
  with_output_to_variable text {read_saif -scope $::env(${reading}_SCOPE) $saif}
  if {![regexp {Annotated (\d+) pin activities} $text -> pins] || $pins == 0} {
    puts "power breakdown: fail, no pin activity read from $saif: $text"
    exit 1
  }
  set name [string tolower $reading]
  report_power -digits 6 > $out/${name}_power.txt
  instance_powers $out/${name}_instances.json
  puts "power breakdown: reading $reading, $pins pins annotated from $saif"
}
