# Floorplan of tianguan_ccc
# Reads NETLIST and SDC from the environment and writes to the folder OUT

source flow/settings.tcl
set out $::env(OUT)
set_thread_count 8

foreach file $lef_files {
  read_lef $file
}
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design tianguan_ccc
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Frozen outline
# The core was sized once at the planned utilization and aspect, long axis north-south, and is now
# fixed in rows and sites (settings), so that a change of the netlist no longer moves the die, the
# macros or the bumps. The utilization that results is printed below.
set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * $core_sites}]
set core_height [expr {$row_height * $core_rows}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_centre_y [expr {$die_height / 2.0}]

# Macros by master and instance path
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {^u_bank_g([01])_p([0-8])\.} $name -> group position]} {
    set bank($group,$position) $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {(^|\.)u_track_mem\.} $name]} {
    set track_memory $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {(^|\.)u_record_mem([01])\.} $name -> _ half]} {
    set record_memory($half) $inst
  }
}
if {[array size bank] != 18 || ![info exists track_memory] || [array size record_memory] != 2} {
  error "floorplan: expected 18 banks, a track memory and two record memories"
}

# Bank rows
# Group 0 stands along the north edge and group 1, mirrored about the x axis, along the south
# edge, both flush with the west edge. The kit's SRAM has every pin on its west side, read data
# at the bottom, so a mirrored copy (MY) beside an upright one (R0) faces it across a channel,
# with read pins toward the middle band. The ninth bank faces a channel of its own.
set bank_master [$bank(0,0) getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# The five channels share the core's width beyond the nine banks, at no less than their least
# width and on the 0.048 um track of M4 and M5, so the row spans the core and leaves no far
# strip of rows for logic to drift into.
set channel_width [expr {max($channel_width_min, floor(($core_width - 9.0 * $bank_width) / 5.0 / 0.048) * 0.048)}]
puts [format "floorplan: channels %.3f um wide" $channel_width]
set channels {}
foreach group {0 1} {
  if {$group == 0} {
    set y [expr {$core_top - $bank_height}]
    set orientations {MY R0}
  } else {
    set y $core_bottom
    set orientations {R180 MX}
  }
  for {set position 0} {$position < 9} {incr position} {
    set pair [expr {$position / 2}]
    set second [expr {$position % 2}]
    set x [expr {$core_left + $pair * (2.0 * $bank_width + $channel_width) + $second * ($bank_width + $channel_width)}]
    set orientation [lindex $orientations $second]
    place_macro -macro_name [$bank($group,$position) getName] -location [list $x $y] -orientation $orientation
    if {$second == 0} {
      set channel_left [expr {$x + $bank_width}]
    } else {
      set channel_left [expr {$x - $channel_width}]
    }
    lappend channels [list $channel_left $y [expr {$channel_left + $channel_width}] [expr {$y + $bank_height}]]
  }
}

# Channel keep-outs, one for each channel although two banks face it
foreach box [lsort -unique $channels] {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# Track memory beside the south pins, at the middle of the die
set track_master [$track_memory getMaster]
set track_width [expr {double([$track_master getWidth]) / $dbu}]
set track_x [expr {$core_left + ($core_width - $track_width) / 2.0}]
set track_y [expr {$core_bottom + $bank_height + 2.0 * $macro_halo}]
place_macro -macro_name [$track_memory getName] -location [list $track_x $track_y] -orientation R0

# Record memories on the east edge, one each side of the clock and reset pins
set record_master [$record_memory(0) getMaster]
set record_width [expr {double([$record_master getWidth]) / $dbu}]
set record_height [expr {double([$record_master getHeight]) / $dbu}]
# Their pins are reached from the vertical tracks of M5 (0.048 um pitch from 0.012 um), which meet
# the pins when the memories' west edge stands at 0.036 um on that pitch; the edge is snapped there,
# as far east as the core allows. Off that grid the router left 625 violations at their pins.
set record_x [expr {0.048 * floor(($core_right - $record_width + 0.012) / 0.048) - 0.012}]
place_macro -macro_name [$record_memory(0) getName] -orientation R0 \
  -location [list $record_x [expr {$die_centre_y - $centre_pin_gap / 2.0 - $record_height}]]
place_macro -macro_name [$record_memory(1) getName] -orientation R0 \
  -location [list $record_x [expr {$die_centre_y + $centre_pin_gap / 2.0}]]

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Pins
# Stream pins keep to the middle band, since the banks block M4 in front of the north and
# south bands.
set middle_bottom [expr {$core_bottom + $bank_height + $macro_halo}]
set middle_top [expr {$core_top - $bank_height - $macro_halo}]
proc port_names {pattern} {
  lmap port [get_ports $pattern] {get_name $port}
}
set_io_pin_constraint -pin_names [port_names bin0_*] -region left:$die_centre_y-$middle_top
set_io_pin_constraint -pin_names [port_names bin1_*] -region left:$middle_bottom-$die_centre_y

set centre_low [expr {$die_centre_y - $centre_pin_gap / 2.0}]
set centre_high [expr {$die_centre_y + $centre_pin_gap / 2.0}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region right:$centre_low-$centre_high
set record_low [expr {$die_centre_y - $centre_pin_gap / 2.0 - $record_height - 10.0}]
set record_high [expr {$die_centre_y + $centre_pin_gap / 2.0 + $record_height + 10.0}]
set_io_pin_constraint -pin_names [port_names rec_*] -region right:$record_low-$record_high

set die_centre_x [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [port_names trk_*] \
  -region bottom:[expr {$die_centre_x - 20.0}]-[expr {$die_centre_x + 20.0}]
set_io_pin_constraint -pin_names [port_names reg_*] \
  -region bottom:[expr {$die_centre_x + 20.0}]-[expr {$die_centre_x + 60.0}]
set_io_pin_constraint -pin_names [concat [port_names scan_*] test_mode] -region bottom:*
place_pins -hor_layers $west_east_pin_layers -ver_layers $south_pin_layers

write_db $out/floorplan.odb
write_def $out/floorplan.def
