# Idle power against full load at the typical corner, standard cells only
# Reads DB, FULL_SAIF, FULL_SCOPE, IDLE_SAIF, IDLE_SCOPE, STAGE and OUT from the environment,
# and SPEF where the database has extracted parasitics

source flow/settings.tcl
set out $::env(OUT)
set limit_pct 15.0

foreach file [string map {_SS_ _TT_} $liberty_files] {
  read_liberty $file
}
if {![file exists $::env(DB)]} {
  puts "idle power: fail, no database at $::env(DB)"
  exit 1
}
read_db $::env(DB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "idle power: read $::env(DB) with $parasitics"

# Both files name the same pins, since they come from the same netlist, so the second
# activity replaces the first everywhere.
proc standard_cell_power {saif scope report} {
  with_output_to_variable text {read_saif -scope $scope $saif}
  if {![regexp {Annotated (\d+) pin activities} $text -> pins] || $pins == 0} {
    error "no pin activity read from $saif: $text"
  }
  report_power -digits 4 > $report
  set groups {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  close $file
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      error "no $group line in $report"
    }
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  puts [format "idle power: %s, %d pins annotated: sequential %.3f, combinational %.3f, clock %.3f, standard cells %.3f mW (macros %.3f mW apart)" \
    [file tail $saif] $pins [expr {1e3 * [dict get $groups Sequential]}] [expr {1e3 * [dict get $groups Combinational]}] \
    [expr {1e3 * [dict get $groups Clock]}] [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Macro]}]]
  return $cells
}

set full [standard_cell_power $::env(FULL_SAIF) $::env(FULL_SCOPE) $out/full_load_power.txt]
set idle [standard_cell_power $::env(IDLE_SAIF) $::env(IDLE_SCOPE) $out/idle_power.txt]
if {$full <= 0.0} {
  puts "idle power: fail, no full-load power"
  exit 1
}

set share [expr {100.0 * $idle / $full}]
puts [format "idle power: idle %.3f mW is %.2f%% of full load %.3f mW, limit %.0f%%" \
  [expr {1e3 * $idle}] $share [expr {1e3 * $full}] $limit_pct]
puts [format "FIGURE full_load_cell_power_mw_%s %.3f" $::env(STAGE) [expr {1e3 * $full}]]
puts [format "FIGURE idle_cell_power_mw_%s %.3f" $::env(STAGE) [expr {1e3 * $idle}]]
puts [format "FIGURE idle_power_pct_%s %.2f" $::env(STAGE) $share]
if {$share > $limit_pct} {
  puts "idle power: fail"
  exit 1
}
puts "idle power: pass"
