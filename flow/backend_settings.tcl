# Layout settings for wme after detailed placement, by stage

# scan stitching
set scan_flop_pattern SDFH*
set sync_first_stage {\.stage1(\\?\[\d+\\?\])?\$}
set clock_passing_cells {^(BUF|INV|HB|ICG)}
set curve_order 7
set scan_port_buffer BUFx2_ASAP7_75t_L
# each chain's clock and scan_out polarity, kept from release 1.2's layout
set scan_frozen_table flow/scan_frozen.txt
set scan_polarity_inverter INVx2_ASAP7_75t_L

# corners: SS for setup, FF for hold, each with both threshold flavours and the macros' typical views
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

# Both modes are timed in every repair: func at the scenes slow and fast, shift at shift_slow and
# shift_fast. Only the shift mode checks the clk and hclk crossings and the test ports for hold.
set sdc_shift constraints/wme_shift.sdc
set scenes {slow fast shift_slow shift_fast}

# A mode's constraints must read without a warning, as in read_constraints. The timer's note that
# a mode has several scenes is expected here.
proc read_mode_constraints {mode file} {
  utl::teeStringBegin
  read_sdc -mode $mode $file
  set text [utl::teeStringEnd]
  foreach line [split $text \n] {
    if {[regexp {\[(WARNING|ERROR) } $line] && ![string match "*STA-1556*" $line]} {
      error "the constraints $file did not read cleanly: $line"
    }
  }
}

# The port budgets take a register at the mean clock arrival as their reference when the
# constraints are read, so they are read again once the parasitics of a stage are in.
proc reread_constraints {} {
  read_mode_constraints func $::sdc_func
  read_mode_constraints shift $::sdc_shift
}

# Behind a built tree the port budgets follow the mean clock arrival, so the flag is set before the SDC.
proc load_corners {stage {tree_built 1}} {
  define_corners slow fast
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
  read_db $::build/$stage/$::design.odb

  set slow_names {}
  set fast_names {}
  foreach lib [get_libs *] {
    set name [get_name $lib]
    if {![string match *_FF_* $name]} { lappend slow_names $name }
    if {![string match *_SS_* $name]} { lappend fast_names $name }
  }
  set_mode func
  set_mode shift
  define_scene shift_slow -mode shift -liberty $slow_names
  define_scene shift_fast -mode shift -liberty $fast_names
  set_mode func

  set ::clock_tree_built $tree_built
  read_mode_constraints func $::sdc_func
  read_mode_constraints shift $::sdc_shift
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
  set_dont_use $::slvt_cells
}

# clock tree
set macro_clock_pins {clk rclk wclk}
set macro_clock_lead 2
set macro_clock_gate ICGx5_ASAP7_75t_L
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set port_patterns {par_* enc_* axr_* axw_* ahb_*}
set hclk_delay_cell BUFx4_ASAP7_75t_L
set hclk_balance_tolerance 5
set hclk_delay_stages_most 40

# routing
set global_route_adjustment 0.25

# timing repair after the tree
# Before routing, hold is repaired only where it fails. The estimates of the clock wires read the
# registers' clocks up to 20 ps later than the routed layout's extraction, so a margin there buys
# hold cells that the routed layout does not need; the margin is taken on the routed layout.
# Hold is repaired with the kit's delay cells, which give about 30 ps at FF for 1.4 times the area
# of a BUFx2 that gives 10. They stay barred from every other repair, as in the stock list.
set setup_margin 0
set hold_margin 0
set hold_delay_cells {HB*xp67_ASAP7_75t_L}

# Repair on the routed layout's extracted parasitics. The specification asks for 10 ps of hold at
# FF in sign-off, whose extraction has read hold up to 3 ps worse than the flow's, and 30 ps of
# setup at SS, where the sign-off extraction has read up to 5 ps better.
set eco_setup_margin 30
set eco_hold_margin 13.5

# Registers whose data pins a port reaches, or whose outputs reach a port, as clock pins by name.
proc port_registers {} {
  set names {}
  set inputs [get_ports $::port_patterns -filter "direction == input"]
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set name [get_full_name $pin]
    if {[string first / $name] > 0} { dict set names [string range $name 0 [string last / $name]]CLK 1 }
  }
  foreach pin [get_fanin -to [get_ports $::port_patterns -filter "direction == output"] -startpoints_only] {
    set name [get_full_name $pin]
    if {[string match */CLK $name]} { dict set names $name 1 }
  }
  return $names
}

# insertion delay at the registers and the spread of the port registers about their mean, per corner
proc report_clock_arrivals {file} {
  file mkdir [file dirname $file]
  set out [open $file w]
  set ports [port_registers]
  foreach clock {clk hclk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set worst 0.0
      set counted 0
      dict for {pin time} $pins {
        if {![dict exists $ports [get_full_name $pin]]} continue
        set worst [expr {max($worst, abs($time - $mean))}]
        incr counted
      }
      set widest [expr {max($mean - [tcl::mathfunc::min {*}$times], [tcl::mathfunc::max {*}$times] - $mean)}]
      puts $out [format "%-5s %-10s registers %6d within %5.1f of the mean %6.1f (%6.1f to %6.1f), port registers %4d within %5.1f" \
        $clock $corner [llength $times] $widest $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $counted $worst]
    }
  }
  close $out
  puts [read [set in [open $file]]][close $in]
}

# slack at both corners, the worst paths, and the SLVT share of the cells
proc report_stage_timing {file} {
  file mkdir [file dirname $file]
  set out [open $file w]
  foreach corner $::scenes {
    puts $out [format "%-10s setup WNS %8.2f TNS %10.2f   hold WNS %8.2f TNS %10.2f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match $::slvt_cells $master]} { incr slvt }
  }
  puts $out [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
  close $out
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} >> $file
  report_checks -path_delay min -corner fast -group_path_count 5 >> $file
  report_checks -path_delay min -corner shift_fast -group_path_count 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_clock_skew >> $file
  report_design_area >> $file
  puts [exec head -5 $file]
}

# GDS: the kit's cell layouts; the SRAM macros have none and stay black boxes
set cell_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_allow_empty {fake*}
set layer_map_tech $platform/KLayout/asap7.lyt

# fill after routing, in both threshold flavours: plain fillers only, since decap cells can break
# spacing to routed wires
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# hand-off netlist: cells without logic are left out
set physical_cells {^(TAPCELL|FILLER|DECAP)}

# picture of the routed layout: microns a pixel, about 700 pixels across
set picture_resolution 0.5
