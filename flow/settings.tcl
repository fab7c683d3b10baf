# Layout settings for wme, by stage

set design wme
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

# kit views
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef]
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# RVT is loaded for the constraints' port drivers only
lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
lappend slow_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib
set sdc_func $::env(SDC_FUNC)

# cells kept out of every step: RVT, the stock congestion list, and DFFHQx4, which has no scan twin.
# SLVT stays barred until repair, which may use it up to the specification's share.
set dont_use_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L SDF* ICG*}
set slvt_cells {*_ASAP7_75t_SL}

# floorplan: a 2a by a rectangle less its northeast quarter. The side a comes from the first
# synthesis at the starting utilization (flow/outline.tcl), rounded up to 8 rows.
set start_utilization 0.53
set side_grid 2.16
set side 172.80
set width [expr {2 * $side}]
set height $side
set notch_x $side
set notch_y [expr {$side / 2}]
set core_margin 1.08
set notch_gap 0.144
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# macros
# A channel of 16.2 um leaves row pieces of 14 um between the halos, the least that gets taps.
set macro_channel 16.2
set macro_row_halo 1.08
set macro_track_pitch 0.048

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set enc_reach 40.0
set port_buffer BUFx2_ASAP7_75t_L

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set supply_pin_layer M9

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# placement
set place_density 0.62

# floorplan check
set utilization_least 0.50
set utilization_most 0.62
set scan_chains 16

# Any warning while the constraints are read (a pattern that matches nothing, say)
# stops the stage, because the timer would otherwise drop that constraint and go on.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_func
  if {[regexp {\[(WARNING|ERROR) } [utl::teeStringEnd]]} {
    error "the constraints $::sdc_func did not read cleanly"
  }
}

# read the libraries and a stage's database, with the functional constraints
proc load_stage {stage} {
  foreach lib $::slow_libs { read_liberty $lib }
  read_db $::build/$stage/$::design.odb
  read_constraints
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
  set_dont_use $::slvt_cells
}

# a layout from its DEF, for the checks that run in openroad
proc read_layout {def_file} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  read_def $def_file
}

# write a stage's database, and DEF for the open tools and the early sign-off
proc save_stage {stage} {
  file mkdir $::build/$stage
  write_db $::build/$stage/$::design.odb
  write_def $::build/$stage/$::design.def
}
