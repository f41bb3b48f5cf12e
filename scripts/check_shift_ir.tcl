# Static IR drop of each rail in shift mode, at 1.25 times the shift power
# Reads DB, SAIF, SCOPE, SOURCES (the power grid's feed points), LIMITS, STAGE and OUT from the
# environment, and SPEF where the database has extracted parasitics

source flow/settings.tcl
set out $::env(OUT)
set stage $::env(STAGE)
set power_scale 1.25
set limit_pct 3.0
set supply(VDD) 0.7
set supply(VSS) 0.0
set_thread_count 4

foreach file [string map {_SS_ _TT_} $liberty_files] {
  read_liberty $file
}
if {![file exists $::env(DB)]} {
  puts "shift ir: fail, no database at $::env(DB)"
  exit 1
}
read_db $::env(DB)
read_sdc constraints/shift.sdc
source $platform/setRC.tcl

# The kit's RC script stops at M7, and the grid analysis stops on a layer without resistance
# (PSM-0021), so M8 and M9 take the value that the sign-off takes for them.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "shift ir: read $::env(DB) with $parasitics"

with_output_to_variable text {read_saif -scope $::env(SCOPE) $::env(SAIF)}
if {![regexp {Annotated (\d+) pin activities} $text -> pins] || $pins == 0} {
  puts "shift ir: fail, no pin activity read from $::env(SAIF)"
  exit 1
}
puts "shift ir: $pins pins annotated from $::env(SAIF)"
report_power

# Macro power estimates
# The macros' views give no usable power, so each takes the estimate of the limits file.
set macro_mw {}
set file [open $::env(LIMITS)]
foreach line [split [read $file] \n] {
  if {[regexp {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $file
set macro_total 0.0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  dict set macros [$inst getName] 1
  if {![dict exists $macro_mw $master]} {
    puts "shift ir: fail, no power estimate for macro $master in $::env(LIMITS)"
    exit 1
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $macro_mw $master]}]
  set macro_total [expr {$macro_total + [dict get $macro_mw $master]}]
}
puts [format "shift ir: macros at their estimates, %.1f mW in all" $macro_total]

# Feed points
# Each bump feeds its M9 straps at the points that the power grid step wrote, over a square as
# wide as the strap.
set strap_width [lindex $strap(M9) 0]
set file [open $::env(SOURCES)]
set text [read $file]
close $file
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = (\[^\n\]+)" $text -> points]} {
    puts "shift ir: fail, no sources.$net in $::env(SOURCES)"
    exit 1
  }
  set count 0
  set vsrc [open $out/$net.vsrc w]
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    puts $vsrc "$x, $y, $strap_width, $supply($net)"
    incr count
  }
  close $vsrc
  if {$count == 0} {
    puts "shift ir: fail, no feed points for $net in $::env(SOURCES)"
    exit 1
  }
  puts "shift ir: $count feed points for $net"
}

# Drop per rail
# Static drop grows in proportion to the current, so the drop at 1.25 times the power is 1.25
# times the drop at the simulated power.
set failed {}
foreach net {VDD VSS} {
  with_output_to_variable report {
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
  }
  puts $report
  if {![regexp {Worstcase IR drop: (\S+) V} $report -> drop] || ![regexp {Total power\s*: (\S+) W} $report -> total]} {
    puts "shift ir: fail, no drop for $net in the grid analysis"
    exit 1
  }

  set worst {0.0 none 0 0}
  set worst_cell {0.0 none 0 0}
  set file [open $out/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set away [expr {abs($volts - $supply($net))}]
    if {$away > [lindex $worst 0]} {
      set worst [list $away $inst $x $y]
    }
    if {$away > [lindex $worst_cell 0] && ![dict exists $macros $inst]} {
      set worst_cell [list $away $inst $x $y]
    }
  }
  close $file

  set scaled_pct [expr {100.0 * $power_scale * $drop / $supply(VDD)}]
  puts [format "shift ir: %s drops %.2f mV at %.2f mW, %.2f mV at %.2f times that, %.2f%% of %.2f V, limit %.0f%%; worst at %s (%s, %s)" \
    $net [expr {1e3 * $drop}] [expr {1e3 * $total}] [expr {1e3 * $power_scale * $drop}] $power_scale $scaled_pct \
    $supply(VDD) $limit_pct [lindex $worst 1] [lindex $worst 2] [lindex $worst 3]]
  puts [format "shift ir: %s at standard cells at most %.2f mV, %.2f mV at %.2f times the power, at %s (%s, %s)" \
    $net [expr {1e3 * [lindex $worst_cell 0]}] [expr {1e3 * $power_scale * [lindex $worst_cell 0]}] $power_scale \
    [lindex $worst_cell 1] [lindex $worst_cell 2] [lindex $worst_cell 3]]
  puts [format "FIGURE shift_ir_drop_pct_%s_%s %.2f" $net $stage $scaled_pct]
  if {$scaled_pct > $limit_pct} {
    lappend failed $net
  }
}

if {[llength $failed]} {
  puts "shift ir: fail on $failed"
  exit 1
}
puts "shift ir: pass"
