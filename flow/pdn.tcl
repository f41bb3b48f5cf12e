# Power grid of tianguan_ccc
# Reads IN (database) from the environment and writes to the folder OUT

source flow/settings.tcl
set out $::env(OUT)

read_db $::env(IN)
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps on a VDD and VSS checkerboard, centred on the die
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

# Core grid
# Each strap set is a VDD and VSS pair. On M8 and M9 the pair pitch divides the bump pitch, and
# the offset puts one pair's midpoint under every bump column and row, so each bump covers
# straps of its own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
foreach layer {M5 M6 M7 M8 M9} {
  lassign $strap($layer) width spacing pitch
  set offset [expr {$pitch / 2.0}]
  if {$layer eq "M8"} {
    set offset [expr {fmod(fmod($first_y - ($width + $spacing) / 2.0 - $core_bottom, $pitch) + $pitch, $pitch)}]
  } elseif {$layer eq "M9"} {
    set offset [expr {fmod(fmod($first_x - ($width + $spacing) / 2.0 - $core_left, $pitch) + $pitch, $pitch)}]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays on the upper layers break the kit's cut spacing, so the cuts get a pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros take the core's M5 straps on their M4 supply pins
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

# Register files
# A register file is 8.36 um wide, so it gets a single M5 pair of the core's, and its whole
# current goes through one strap (18 vias on the track memory). Their own grids put pairs at a
# third of the core's pitch over them, the first 1.5 um from the west edge, where the signal pins
# are. Without a halo, the core's straps beside them keep their vias down to the rails.
lassign $strap(M5) width spacing pitch
foreach {grid cell} {track_memory fakeregfile_64x64 record_memories fakeregfile_128x64} {
  define_pdn_grid -name $grid -macro -cells $cell -voltage_domains CORE -halo 0
  add_pdn_stripe -grid $grid -layer M5 -width $width -spacing $spacing -pitch [expr {$pitch / 3.0}] -offset 1.5
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

# Record memories
# On the core's M6 pitch the south 10 um of u_record_mem0 hung from the next M6 strap on its thin
# M5 straps alone. Their grid therefore has M6 pairs of its own at half the core's pitch, the
# first 0.3 um inside the south edge, joined to the core's M7 above. These replace the core's M6
# over the memory, so each record memory must lie under an M7 pair of the core, or the grid check
# below finds its straps unconnected.
lassign $strap(M6) width spacing pitch
add_pdn_stripe -grid record_memories -layer M6 -width $width -spacing $spacing -pitch [expr {$pitch / 2.0}] \
  -offset 0.3
add_pdn_connect -grid record_memories -layers {M6 M7} -cut_pitch 0.078

pdngen

# Feed points for sign-off: each bump feeds the M9 straps of its net that lie under its pad
lassign $strap(M9) width spacing pitch
set feeds(VDD) {}
set feeds(VSS) {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    if {($column + $row) % 2 == 0} {
      set net VDD
      set strap_x [expr {$x - ($width + $spacing) / 2.0}]
    } else {
      set net VSS
      set strap_x [expr {$x + ($width + $spacing) / 2.0}]
    }
    for {set k -2} {$k <= 2} {incr k} {
      set centre [expr {$strap_x + $k * $pitch}]
      if {abs($centre - $x) > $bump_pad / 2.0} continue
      foreach step {-0.375 -0.125 0.125 0.375} {
        lappend feeds($net) [format {["M9", %.3f, %.3f]} $centre [expr {$y + $step * $bump_pad}]]
      }
    }
  }
}
set file [open $out/power_sources.toml w]
puts $file "# Bump feed points on M9, written by the power grid step for a die of [format %.3f $die_width] x [format %.3f $die_height] um"
puts $file "\[power\]"
puts $file "sources.VDD = \[[join $feeds(VDD) {, }]\]"
puts $file "sources.VSS = \[[join $feeds(VSS) {, }]\]"
close $file

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/pdn.odb
