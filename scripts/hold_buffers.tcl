# Where the hold buffers of a layout sit: each chain of them by the pin that it ends on
# Reads DB from the environment.

read_db $::env(DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  regexp {^(hold\d+|eco_hold|eco_test_hold)} [$inst getName]
}

# Buffers in a chain above this one, this one included
proc chain_length {inst} {
  set length 1
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} break
    set inst [$driver getInst]
    incr length
  }
  return $length
}

set buffers 0
set ends [dict create]
set total [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr buffers
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [is_hold [$iterm getInst]]} continue
    set pin "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    regsub {_ASAP7_75t_[A-Z]+} $pin {} pin
    regsub {\[\d+\]} $pin {[]} pin
    lappend loads $pin
  }
  if {![llength $loads]} continue
  set length [chain_length $inst]
  foreach pin [lsort -unique $loads] {
    dict incr ends $pin
    dict set total $pin [expr {[dict exists $total $pin] ? [dict get $total $pin] + $length : $length}]
  }
}
if {!$buffers} {
  puts "hold buffers: fail, none found in $::env(DB)"
  exit 1
}

puts "hold buffers: $buffers in $::env(DB); chains by the pin they end on"
puts [format "%-36s %7s %8s" "ends on" "chains" "buffers"]
set rows {}
dict for {pin count} $ends {
  lappend rows [list $pin $count [dict get $total $pin]]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
  puts [format "%-36s %7d %8d" {*}$row]
}
