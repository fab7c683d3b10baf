# Pin placement
source flow/settings.tcl
load_stage macros

proc ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  return $names
}

# bits of a bus, least significant first
proc bits {bus} {
  lsort -command {apply {{a b} {
    regexp {\[(\d+)\]} $a -> i
    regexp {\[(\d+)\]} $b -> j
    expr {$i - $j}
  }}} [ports $bus\[*\]]
}

# x extent of a macro channel: the gap between two instances' facing edges
proc channel {left right} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left [[[ord::get_db_block] findInst $left] getBBox]
  set right [[[ord::get_db_block] findInst $right] getBBox]
  list [expr {double([$left xMax]) / $dbu}] [expr {double([$right xMin]) / $dbu}]
}

# re-encoder pin order, starting at the inner corner: enc_level on the vertical inner edge going north
# (bit 0 first), then handshake and sideband on the horizontal inner edge going east
set enc_vertical [bits enc_level]
set enc_horizontal [concat enc_valid enc_ready enc_header enc_first enc_intra \
  [bits enc_qp] [bits enc_mode] [bits enc_avail] [bits enc_mvx] [bits enc_mvy] [bits enc_mean]]

# tracks: M4 rows and M5 columns start at 12 nm and repeat every 48 nm
set corner_gap 2.0
set step [expr {($enc_reach - $corner_gap) / [llength $enc_vertical]}]
set pitch_m4 0.048
set step [expr {floor($step / $pitch_m4) * $pitch_m4}]
set y [expr {$notch_y + $corner_gap}]
foreach name $enc_vertical {
  set track [expr {0.012 + round(($y - 0.012) / $pitch_m4) * $pitch_m4}]
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$notch_x - 0.12}] $track] -pin_size {0.24 0.024}
  set y [expr {$y + $step}]
}

set step [expr {($enc_reach - $corner_gap) / [llength $enc_horizontal]}]
set pitch_m5 0.048
set step [expr {floor($step / $pitch_m5) * $pitch_m5}]
set x [expr {$notch_x + $corner_gap}]
foreach name $enc_horizontal {
  set track [expr {0.012 + round(($x - 0.012) / $pitch_m5) * $pitch_m5}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $track [expr {$notch_y - 0.12}]] -pin_size {0.024 0.24}
  set x [expr {$x + $step}]
}

# clk enters on the south edge below the inner corner
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $notch_x 0.12] -pin_size {0.024 0.24} -force_to_die_boundary

# parser: west edge of the northwest quadrant, beside the ingress
set_io_pin_constraint -pin_names [ports par_*] -region left:[expr {$notch_y + 2}]-[expr {$height - 2}]

# AXI read under the window banks' channels, split between the two
lassign [channel u_window.bank0.u_macro u_window.bank1.u_macro] x0 x1
set axr_first [concat [ports {axr_arvalid axr_arready axr_araddr* axr_arlen* axr_rvalid axr_rready axr_rresp* axr_rlast}] \
  [lrange [bits axr_rdata] 0 63]]
set_io_pin_constraint -pin_names $axr_first -region bottom:[expr {$x0 + 1}]-[expr {$x1 - 1}]
lassign [channel u_window.bank2.u_macro u_window.bank3.u_macro] x0 x1
set_io_pin_constraint -pin_names [lrange [bits axr_rdata] 64 127] -region bottom:[expr {$x0 + 1}]-[expr {$x1 - 1}]

# AXI write under the write-back buffers' channel
lassign [channel u_recon.wbuf0.u_macro u_recon.wbuf1.u_macro] x0 x1
set_io_pin_constraint -pin_names [ports axw_*] -region bottom:[expr {$x0 + 1}]-[expr {$x1 - 1}]

# AHB and its clock and reset at the west end of the south edge, beside the registers
set wbuf_x [lindex [channel u_recon.wbuf0.u_macro u_recon.wbuf0.u_macro] 1]
set_io_pin_constraint -pin_names [concat [ports ahb_*] hclk hresetn] -region bottom:[expr {$core_margin + 2}]-[expr {$wbuf_x - 2}]

# reset and test pins between the buffers and the inner corner
set test_x [lindex [channel u_recon.wbuf1.u_macro u_recon.wbuf1.u_macro] 0]
set_io_pin_constraint -pin_names [concat rst_n scan_en test_mode [ports scan_in*] [ports scan_out*]] \
  -region bottom:[expr {$test_x + 2}]-[expr {$notch_x - 4}]

# the notch's outer edges take no pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 \
  -exclude top:$notch_x-$width -exclude right:$notch_y-$height

# frozen pins
# The rules above placed the pins of release 1.0, whose abstract went to the chip. The placer's
# choice inside a region follows the netlist, so every pin is then moved to where the table of
# that layout has it, and a port missing from the table, or a table row without a port, stops
# the stage.
set frozen {}
set in [open $::env(PINS_TABLE)]
while {[gets $in line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line name layer x y pin_width pin_height
  dict set frozen $name [list $layer $x $y $pin_width $pin_height]
}
close $in
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
foreach name $ports {
  if {![dict exists $frozen $name]} { error "port $name is not in $::env(PINS_TABLE)" }
  lassign [dict get $frozen $name] layer x y pin_width pin_height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
}
foreach name [dict keys $frozen] {
  if {$name ni $ports} { error "$::env(PINS_TABLE) names $name, which is no port" }
}

save_stage pins
