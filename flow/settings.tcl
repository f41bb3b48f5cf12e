# Flow settings by stage, in um unless named

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L

# Cells kept out
# The RVT library only gives the outside driver of the constraints. DFFHQx4 and DFFLQx4 have no
# scan twin, and the xp sizes crowd pin access, as in the kit's own flow.
set dont_use_cells {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeregfile_64x64.lef \
  $platform/lef/fakeregfile_128x64.lef]

# Views at the slow corner, the macros' last, since the first library sets the units
set nldm $platform/lib/NLDM
set liberty_files {}
foreach vt {LVT SLVT} {
  lappend liberty_files \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
lappend liberty_files $nldm/fakeram_256x128.lib $nldm/fakeregfile_64x64.lib $nldm/fakeregfile_128x64.lib

# Floorplan
# The outline is frozen: 3,931 sites by 1,267 rows give a core of 212.274 x 342.090 um and, with
# the margin, a die of 216.594 x 346.410 um. They were sized for 56% utilization at an aspect of
# 1.6 from the netlist of the first full sign-off run.
# The floorplan check holds the planned utilization and aspect.
set core_sites 3931
set core_rows 1267
set utilization 0.56
set aspect 1.6
set core_margin 2.16
set channel_width_min 8.0
set macro_halo 2.0
set row_min_width 14.0
set tap_distance 25.0
set centre_pin_gap 4.0

# Pins
set west_east_pin_layers {M4 M6}
set south_pin_layers {M5 M7}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid: width, spacing inside a pair and pitch of the pairs
set rail_width 0.018
set strap(M5) {0.12 0.072 5.4}
set strap(M6) {0.288 0.096 10.8}
set strap(M7) {0.544 0.128 10.8}
# M8 and M9 are 2 um wide, the most that the kit allows on M8, and straps over 1 um wide need 1 um
# to the next. Width and spacing add up to half the pitch, so the feed points stay where they were.
set strap(M8) {2.0 1.125 6.25}
set strap(M9) {2.0 1.125 6.25}
set bump_pitch 50.0
set bump_pad 16.0

# Placement
set place_density 0.70

# Clock tree, in ps and um
# Hold is repaired at the fast corner too, so its views are read beside the slow ones. The
# macros have typical views only, which serve both corners.
set fast_liberty_files [string map {_SS_ _FF_} $liberty_files]
set clock_wire_layer M5
set port_buffer_cell BUFx4_ASAP7_75t_L
set register_tree_delay_stages 2
set register_tree_delay_cell BUFx12f_ASAP7_75t_L
set port_register_window 30.0

# Macro clock taps
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
# Only the bin-store SRAMs run ahead of their registers. The register files' write data comes
# from the record writer's copy-out logic and the track store's input filter, which a lead
# would shorten.
set macro_clock_leads {fakeram_256x128 60.0 fakeregfile_64x64 0.0 fakeregfile_128x64 0.0}
set macro_tap_skip_levels 2
set macro_tap_reach 250.0
set macro_tap_passes 6
# Every macro's gates sit on its taps, ahead of the feed buffer and the long wire, which then
# rest between accesses. The register files' enables come from registered state alone.
set macro_gates_at_taps {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}

# Test clock balance
# The register port's stages below its root mux, against the core's mean
set register_port_delay_cell BUFx4_ASAP7_75t_L
set test_clock_tolerance 6.0
set test_clock_stages_max 16
# Stages in front of the test clock inputs, in steps of a few ps at either corner; a stage goes in
# only where it brings its branch this much nearer to the target.
set test_clock_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set test_clock_gain 1.0

# Global and detailed routing
# The kit's own flow takes a quarter of every layer's tracks off for global routing.
set global_route_adjustment 0.25
set global_route_iterations 100
set route_hold_margin 5.0

# Fill and stream
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set gds_allow_empty {fake(ram|regfile)_.*}

# ECO
# A hold margin just under zero keeps the repair from padding ends that already meet hold.
set eco_hold_margin -0.1
# An end that meets hold but is short of its hold margin keeps that short margin where its
# functional setup slack is under this guard, so that no buffer takes delay it cannot spare
# (flow/eco.tcl).
set eco_setup_guard 30.0
set eco_hold_buffer BUFx2_ASAP7_75t_L
