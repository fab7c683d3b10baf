# Functional ECO of the AHB request on release 1.1's routed layout
source flow/settings.tcl
source flow/backend_settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(ECO_START)
read_constraints
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/detail_route

# Fill goes, and the final stage fills again around the new cells.
remove_fillers

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -start_incremental

proc fail {message} { error "eco: $message" }

proc master {inst} { [$inst getMaster] getName }

# logic function of a cell, such as NOR3 or INV
proc function {inst} {
  set name [master $inst]
  if {[string match HB* $name]} { return HB }
  regexp {^([A-Z]+[0-9]*?)xp?[0-9]} $name -> name
  return $name
}

# register name of the RTL, without escapes and the suffix that synthesis adds
proc register_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+$} $name {} name
  return $name
}

# registers by RTL name
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} { dict lappend registers [register_name $inst] $inst }
}

proc register {name} {
  if {![dict exists $::registers $name]} { fail "no register $name" }
  set found [dict get $::registers $name]
  if {[llength $found] != 1} { fail "[llength $found] registers are named $name" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getInst]
}

proc input_pins {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }
}

proc load_pins {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

# net ahead of buffers and hold cells
proc before_buffers {net} {
  while {[set inst [driver $net]] ne "NULL" && [function $inst] in {BUF HB}} {
    set net [pin_net $inst A]
  }
  return $net
}

proc gate_of {net pattern what} {
  set inst [driver $net]
  if {$inst eq "NULL" || ![string match $pattern [master $inst]]} {
    fail "$what: [$net getName] is not driven by $pattern"
  }
  return $inst
}

# Logic behind a net, as text such as AND2(INV(QN(u_regs.quiet[0])),rst_n): ports by name,
# registers by pin and RTL name, buffers left out, inputs of symmetric gates sorted.
proc expression {net {depth 4}} {
  set inst [driver [before_buffers $net]]
  if {$inst eq "NULL"} {
    set ports [before_buffers $net]
    if {[llength [$ports getBTerms]]} { return [[lindex [$ports getBTerms] 0] getName] }
    return undriven
  }
  if {[[$inst getMaster] isSequential]} {
    set pin [lindex [lmap iterm [$inst getITerms] {
      if {[$iterm getNet] ne [before_buffers $net]} continue
      [$iterm getMTerm] getName
    }] 0]
    return "$pin\([register_name $inst]\)"
  }
  set name [function $inst]
  if {$depth == 0} { return "$name\(...\)" }
  set inputs {}
  foreach iterm [input_pins $inst] {
    set text [expression [$iterm getNet] [expr {$depth - 1}]]
    if {![regexp {^(AND|OR|NAND|NOR|INV)[0-9]*$} $name]} { set text "[[$iterm getMTerm] getName]=$text" }
    lappend inputs $text
  }
  if {[regexp {^(AND|OR|NAND|NOR)} $name]} { set inputs [lsort $inputs] }
  return "$name\([join $inputs ,]\)"
}

proc expect {what found wanted} {
  if {$found ne $wanted} { fail "$what is $found, not $wanted" }
}

# registers, by RTL name, in the logic ahead of a cell
proc fanin_registers {start} {
  set found {}
  set seen {}
  set cells [list $start]
  while {[llength $cells]} {
    set cells [lassign $cells inst]
    foreach iterm [input_pins $inst] {
      set net [$iterm getNet]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      set source [driver $net]
      if {$source eq "NULL"} {
        dict set found "port [$net getName]" 1
      } elseif {[[$source getMaster] isSequential]} {
        dict set found [register_name $source] 1
      } else {
        lappend cells $source
      }
    }
  }
  return [lsort [dict keys $found]]
}

# register pins, as NAME/PIN, that a net reaches through logic
proc fanout_endpoints {start} {
  set found {}
  set seen {}
  set nets [list $start]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [load_pins $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set found "[register_name $inst]/[[$iterm getMTerm] getName]" 1
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[dict exists $seen [$output getNet]]} continue
        dict set seen [$output getNet] 1
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# new cells and nets, and the nets whose pins change
set added {}
set touched {}

# A cell and a net must never share a name, which a netlist cannot hold.
proc add_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} { fail "the name $name is taken" }
  return [odb::dbNet_create $::block $name]
}

proc add_cell {name cell connections} {
  if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} { fail "the name $name is taken" }
  set master [$::db findMaster $cell]
  if {$master eq "NULL"} { fail "no cell $cell in the kit" }
  set inst [odb::dbInst_create $::block $master $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] 1
  }
  lappend ::added $inst
  puts "eco: added $cell $name ([join [lmap {pin net} $connections { string cat $pin = [$net getName] }]])"
  return $inst
}

proc move_pin {iterm net} {
  dict set ::touched [[$iterm getNet] getName] 1
  dict set ::touched [$net getName] 1
  set from [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
  puts "eco: moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $from to [$net getName]"
}

# raise of release 1.1
# The data registers load through an AO32 that picks the new word when raise is high, and the
# gate of raise is the one behind it whose inputs come from exactly these registers.
set raise_registers [lsort {
  u_regs.quiet[0] u_regs.quiet[1] u_regs.u_acknowledge_sync.stage2 u_regs.clk_down
  u_regs.front_state[0] u_regs.front_state[1] u_regs.front_state[2]}]
set data_register [register {u_regs.request_data[0]}]
set data_select [gate_of [before_buffers [pin_net $data_register D]] AO32* "D of u_regs.request_data\[0\]"]
set found {}
foreach iterm [input_pins $data_select] {
  set net [$iterm getNet]
  while {[set inst [driver $net]] ne "NULL" && [function $inst] in {BUF HB INV}} {
    set net [pin_net $inst A]
  }
  if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
  if {[fanin_registers $inst] eq $raise_registers} { dict set found $inst 1 }
}
if {[dict size $found] != 1} {
  fail "[dict size $found] gates behind [$data_select getName] come from exactly $raise_registers"
}
set raise_gate [lindex [dict keys $found] 0]
expect "raise gate [$raise_gate getName]" [function $raise_gate] AND5
expect "inputs of [$raise_gate getName]" [lsort [lmap iterm [input_pins $raise_gate] { expression [$iterm getNet] }]] [lsort [list \
  {AND2(NOR2(INV(QN(u_regs.front_state[2])),QN(u_regs.front_state[1])),QN(u_regs.front_state[0]))} \
  {INV(QN(u_regs.quiet[0]))} {INV(QN(u_regs.quiet[1]))} \
  {QN(u_regs.clk_down)} {QN(u_regs.u_acknowledge_sync.stage2)}]]
set raise_old [pin_net $raise_gate Y]
set raise_loads [load_pins $raise_old]
puts "eco: raise is [$raise_gate getName] ([master $raise_gate]), net [$raise_old getName], [llength $raise_loads] loads"

# The request and every request field must load behind raise.
set reached [fanout_endpoints $raise_old]
set request_registers [lsort [lmap name [dict keys $registers] {
  if {![regexp {^u_regs\.request(_address\[\d+\]|_write|_data\[\d+\])?$} $name]} continue
  set name
}]]
foreach name $request_registers {
  if {![dict exists $reached $name/D]} { fail "raise does not reach the D pin of $name" }
}
puts "eco: raise reaches the D pins of [llength $request_registers] request registers"

# clk reset synchronizer output, inverted
# clk_down loads through an AO221 whose first two terms give !(test_mode ? rst_n : sync_n[1]).
set clk_down [register u_regs.clk_down]
set down_gate [gate_of [before_buffers [pin_net $clk_down D]] AO221* "D of u_regs.clk_down"]
expect "A1 and B1 of [$down_gate getName]" [[pin_net $down_gate B1] getName] [[pin_net $down_gate A1] getName]
expect "A1 of [$down_gate getName]" [expression [pin_net $down_gate A1]] {OR2(INV(rst_n),INV(test_mode))}
expect "A2 of [$down_gate getName]" [expression [pin_net $down_gate A2]] test_mode
expect "B2 of [$down_gate getName]" [expression [pin_net $down_gate B2]] {QN(u_regs.u_hclk_reset.sync_n[1])}
puts "eco: clk_down loads through [$down_gate getName] ([master $down_gate])"

set reset_low [add_net eco_clk_reset_low]
add_cell eco_clk_reset_low_ao22 AO22x1_ASAP7_75t_L [list \
  A1 [pin_net $down_gate A1] A2 [pin_net $down_gate A2] B1 [pin_net $down_gate B1] B2 [pin_net $down_gate B2] \
  Y $reset_low]

# request_pending
# The register takes the name that synthesis of the changed RTL gives it.
set netlist [read [set in [open $::env(ECO_NETLIST)]]][close $in]
set names [regexp -all -inline -line {^\s*\w+\s+\\(u_regs\.request_pending\$\S*)\s} $netlist]
unset netlist
if {[llength $names] != 2} { fail "[expr {[llength $names] / 2}] registers u_regs.request_pending in $::env(ECO_NETLIST)" }
set pending_name [lindex $names 1]
if {[dict exists $registers u_regs.request_pending]} { fail "u_regs.request_pending is already in the layout" }

set request [register u_regs.request]
set access_inputs {}
foreach port {ahb_hsel {ahb_htrans[1]} ahb_hready} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { fail "no port $port" }
  set loads [load_pins [$bterm getNet]]
  if {[llength $loads] != 1 || [function [[lindex $loads 0] getInst]] ne "BUF"} {
    fail "port $port has no buffer of its own"
  }
  lappend access_inputs [pin_net [[lindex $loads 0] getInst] Y]
}
set next_state [lmap bit {0 1 2} { pin_net [register u_regs.front_state\[$bit\]] D }]

set pending_n [add_net eco_request_pending_n]
set pending_d [add_net eco_pending_d]
set access_n [add_net eco_access_n]
set next_low [add_net eco_next_bits_0_2_low]
set next_request_n [add_net eco_next_request_n]
add_cell eco_access_n_nand3 NAND3x1_ASAP7_75t_L [list A [lindex $access_inputs 0] B [lindex $access_inputs 1] \
  C [lindex $access_inputs 2] Y $access_n]
add_cell eco_next_bits_0_2_low_nor2 NOR2x1_ASAP7_75t_L [list A [lindex $next_state 0] B [lindex $next_state 2] Y $next_low]
add_cell eco_next_request_n_nand2 NAND2x1_ASAP7_75t_L [list A $next_low B [lindex $next_state 1] Y $next_request_n]
# clk_down clears request_pending at the top of its logic, as in the changed RTL, so that the
# register is known as soon as clk_down is in a four-state simulation from an unknown state.
set clk_down_high [add_net eco_clk_down]
add_cell eco_clk_down_inv INVx1_ASAP7_75t_L [list A [pin_net $clk_down QN] Y $clk_down_high]
add_cell eco_pending_d_aoi211 AOI211xp5_ASAP7_75t_L [list A1 $access_n A2 $pending_n B $next_request_n \
  C $clk_down_high Y $pending_d]
set pending [add_cell $pending_name SDFHx1_ASAP7_75t_L [list \
  CLK [pin_net $request CLK] SE [pin_net $request SE] D $pending_d QN $pending_n]]

# new raise
set raise_old_n [add_net eco_raise_old_n]
set raise_new [add_net eco_raise]
add_cell eco_raise_old_n_inv INVx1_ASAP7_75t_L [list A $raise_old Y $raise_old_n]
add_cell eco_raise_nor3 NOR3x1_ASAP7_75t_L [list A $raise_old_n B $pending_n C $reset_low Y $raise_new]
foreach iterm $raise_loads { move_pin $iterm $raise_new }

# clk_down clears the request
set request_d [add_net eco_request_d]
set request_input [pin_net $request D]
move_pin [$request findITerm D] $request_d
add_cell eco_request_d_and2 AND2x2_ASAP7_75t_L [list A $request_input B [pin_net $clk_down QN] Y $request_d]

# scan: request_pending follows u_regs.request on the hclk chain
# The chain list names each flop as the layout does.
set clocks {}
set members {}
set chain ""
set in [open $::env(ECO_CHAINS)]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
    dict set clocks $chain $clock
    dict set members $chain {}
  } elseif {$chain ne "" && $line ne "" && ![string match #* $line]} {
    dict lappend members $chain $line
  }
}
close $in
set request_chain ""
dict for {index flops} $members {
  if {[lsearch -exact $flops [$request getName]] >= 0} { set request_chain $index }
}
if {$request_chain eq ""} { fail "u_regs.request is on no scan chain" }
expect "clock of chain $request_chain" [dict get $clocks $request_chain] hclk
set flops [dict get $members $request_chain]
set position [lsearch -exact $flops [$request getName]]
if {$position == [llength $flops] - 1} { fail "u_regs.request ends chain $request_chain" }
set next_flop [$block findInst [lindex $flops $position+1]]
if {$next_flop eq "NULL"} { fail "no flop [lindex $flops $position+1]" }
set scan_net [pin_net $next_flop SI]
expect "scan input of [$next_flop getName]" [expression $scan_net] {QN(u_regs.request)}

set scan_pending [add_net eco_scan_pending]
[$pending findITerm SI] connect $scan_net
dict set touched [$scan_net getName] 1
move_pin [$next_flop findITerm SI] $scan_pending
add_cell eco_scan_pending_inv INVx1_ASAP7_75t_L [list A $pending_n Y $scan_pending]
dict set members $request_chain [linsert $flops $position+1 [$pending getName]]
puts "eco: [$pending getName] follows [$request getName] on chain $request_chain, ahead of [$next_flop getName]"

global_connect

# placement
# Each new cell starts at the centre of its loads, new cells taken where they already have a
# place, and is legalized with every other cell locked.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loads_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [load_pins [$iterm getNet]] {
      if {[$load getInst] ne $inst} { lappend found [$load getInst] }
    }
  }
  return $found
}

set targets {}
for {set pass 0} {$pass < [llength $added] + 4} {incr pass} {
  foreach inst $added {
    set points {}
    foreach load [loads_of $inst] {
      if {[lsearch -exact $added $load] < 0} {
        lappend points [centre $load]
      } elseif {[dict exists $targets $load]} {
        lappend points [dict get $targets $load]
      }
    }
    if {![llength $points]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict set targets $inst [list $x $y]
  }
}
foreach inst $added {
  if {![dict exists $targets $inst]} { fail "[$inst getName] has no load with a place" }
  lassign [dict get $targets $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $added $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

foreach inst $added {
  lassign [centre $inst] x y
  set distances [lmap load [loads_of $inst] {
    lassign [centre $load] load_x load_y
    expr {(abs($x - $load_x) + abs($y - $load_y)) / double($dbu)}
  }]
  puts [format "eco: placed %-36s at (%7.2f, %7.2f) um, %d loads %.2f to %.2f um away" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $distances] \
    [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
}

# routing
proc unwire {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}
puts "eco: [llength $added] cells added, [dict size $touched] nets touched, [unwire [dict keys $touched]] of them unwired"
puts "eco: nets touched: [lsort [dict keys $touched]]"

global_route -end_incremental -congestion_report_file $build/detail_route/congestion.rpt

# The router can stop on a pin that it finds no way into (DRT-1231), on a net that the ECO did
# not touch. Those nets are unwired as well and the route is run once more.
proc route_detail {} {
  detailed_route -output_drc $::build/detail_route/drc.rpt \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
}
if {[catch route_detail message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  set blocked {}
  foreach word [regexp -all -inline {[^\s'\"(),;]+} $message] {
    if {[set net [$block findNet $word]] ne "NULL"} { dict set blocked $word 1 }
    if {[regexp {^(.+)/([^/]+)$} $word -> name pin] && [set inst [$block findInst $name]] ne "NULL" &&
        [set iterm [$inst findITerm $pin]] ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set blocked [[$iterm getNet] getName] 1
    }
  }
  if {![dict size $blocked]} { error $message }
  puts "eco: DRT-1231, unwiring [lsort [dict keys $blocked]] and routing again"
  global_route -start_incremental
  unwire [dict keys $blocked]
  global_route -end_incremental -congestion_report_file $build/detail_route/congestion.rpt
  route_detail
}

set text [read [set in [open $build/detail_route/drc.rpt]]][close $in]
set violations [regexp -all -line {^violation type} $text]
puts "eco: router violations $violations"
if {$violations} { error "the routing of the ECO has $violations router violations" }

save_stage detail_route

# chain list with the new flop
file mkdir $build/scan_stitch
set out [open $build/scan_stitch/chains.txt w]
puts $out "# scan chains of $design after the ECO, written by eco/patch.tcl"
puts $out "# chain INDEX CLOCK LENGTH, then the flops from scan_in to scan_out; each flop inverts"
foreach index [lsort -integer [dict keys $members]] {
  set flops [dict get $members $index]
  puts $out "chain $index [dict get $clocks $index] [llength $flops]"
  foreach name $flops { puts $out $name }
}
close $out
