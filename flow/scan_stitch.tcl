# Scan chains stitched by clock leaf and location, once the clock tree is built
source flow/settings.tcl
source flow/backend_settings.tcl
load_corners cts
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers of a clock, traced from its port through buffers, inverters and clock gates
proc clock_registers {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
      if {[regexp $::clock_passing_cells [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# position along a Hilbert curve on a square of 2^order cells, from (0,0) to (2^order-1,0)
proc hilbert {order x y} {
  set d 0
  set n [expr {1 << $order}]
  for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# The L is walked as two squares of side a, west then east. Each curve runs along the south
# edge from its west corner to its east corner, so the two join into one path over the die.
proc curve_point {x y} {
  set cells [expr {1 << $::curve_order}]
  set x [expr {double($x) / $::dbu}]
  set y [expr {double($y) / $::dbu}]
  set square [expr {$x >= $::side ? 1 : 0}]
  set u [expr {max(0, min($cells - 1, int(($x - $square * $::side) / $::side * $cells)))}]
  set v [expr {max(0, min($cells - 1, int($y / $::side * $cells)))}]
  expr {$square * $cells * $cells + [hilbert $::curve_order $u $v]}
}
proc curve_position {inst} { curve_point {*}[$inst getLocation] }

# Scan flops by clock, synchronizer first stages left out. A link between two leaves of the tree can
# see their whole skew at FF, and then needs a hold buffer, so each leaf's flops stay together, and
# the leaves follow the curve by the centre of their flops. Inside a leaf the flops go from the
# latest clock arrival at FF to the earliest, so that each link's capture clock comes no later than
# its launch clock.
set domains {}
set excluded {}
foreach clock {clk hclk} {
  set arrival {}
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] fast] {
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] $time
  }
  set leaves {}
  foreach inst [clock_registers $clock] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
    if {[regexp $sync_first_stage [$inst getName]]} {
      lappend excluded $inst
      continue
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre [curve_point [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set members [lmap pair [lsort -real -decreasing -index 0 [lmap inst $members {
      list [dict get $arrival [$inst getName]] $inst
    }]] { lindex $pair 1 }]
    lappend ordered [list $centre $leaf $members]
  }
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $ordered]] { lappend flops {*}[lindex $entry 2] }
  dict set domains $clock $flops
}
set total [tcl::mathop::+ {*}[lmap {clock flops} $domains { llength $flops }]]

# Every chain stays in one clock domain, so no chain needs a lock-up latch. The hclk registers
# take their share of the chains, at least one, and the rest are cut into runs of the curve.
set hclk_flops [dict get $domains hclk]
set hclk_chains [expr {max(1, round($scan_chains * [llength $hclk_flops] / double($total)))}]

# Each chain keeps the clock and the scan_out polarity of the frozen chain table, so that a test
# program written for one release shifts every later one: the chains of a clock take that clock's
# ports, and their lengths are chosen odd or even for the polarity. Each flop inverts, so an even
# length gives scan_out true. Where the count of a clock's flops leaves one chain of the wrong
# parity, an inverter ahead of its scan_out buffer sets the polarity.
set frozen {}
foreach line [split [read [set in [open $scan_frozen_table]]][close $in] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^chain (\d+) (clk|hclk) (true|inverted)$} $line -> index clock polarity]} {
    error "$scan_frozen_table: unread line '$line'"
  }
  dict set frozen $index [list $clock $polarity]
}
if {[dict size $frozen] != $scan_chains} {
  error "$scan_frozen_table lists [dict size $frozen] chains, not $scan_chains"
}

# ports of a clock in the frozen table, in order of position
proc clock_ports {clock} {
  set ports {}
  dict for {index entry} $::frozen {
    if {[lindex $entry 0] ne $clock} continue
    lappend ports [list [[[$::block findBTerm scan_in\[$index\]] getBBox] xMin] $index]
  }
  lmap port [lsort -integer -index 0 $ports] { lindex $port 1 }
}

proc mean_x {flops} {
  set sum 0.0
  foreach inst $flops { set sum [expr {$sum + [lindex [$inst getLocation] 0]}] }
  expr {$sum / [llength $flops]}
}

# flops cut into runs of the given lengths, in curve order
proc cut {flops lengths} {
  set start 0
  lmap length $lengths {
    set run [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set run
  }
}

# Lengths that add up to total with each length's parity as asked (1 odd, 0 even), as equal as
# that allows. Returns the lengths and the indices of the runs whose parity could not be met.
proc parity_lengths {total parities} {
  set count [llength $parities]
  set base [expr {$total / $count}]
  set lengths [lmap parity $parities { expr {$base % 2 == $parity ? $base : $base + 1} }]
  set left [expr {$total - [tcl::mathop::+ {*}$lengths]}]
  for {set i 0} {abs($left) >= 2} {set i [expr {($i + 1) % $count}]} {
    set step [expr {$left > 0 ? 2 : -2}]
    lset lengths $i [expr {[lindex $lengths $i] + $step}]
    incr left [expr {-$step}]
  }
  set missed {}
  if {$left} {
    lset lengths end [expr {[lindex $lengths end] + $left}]
    lappend missed [expr {$count - 1}]
  }
  list $lengths $missed
}

# Runs of a clock's flops with their ports: equal runs first, then lengths for the polarity of the
# ports that the runs take by mean x, until each port stays with its run. Each chain is returned as
# its port, clock, flops and whether it needs the polarity inverter.
proc assign_chains {clock flops} {
  set ports [clock_ports $clock]
  set count [llength $ports]
  set total [llength $flops]
  set lengths {}
  for {set i 0} {$i < $count} {incr i} {
    lappend lengths [expr {($i + 1) * $total / $count - $i * $total / $count}]
  }
  set taken {}
  set inverted {}
  for {set round 0} {$round < 4} {incr round} {
    set runs [cut $flops $lengths]
    set order [lsort -real -indices [lmap run $runs { mean_x $run }]]
    set by_run {}
    foreach run_index $order port $ports { dict set by_run $run_index $port }
    set assigned {}
    for {set i 0} {$i < $count} {incr i} { lappend assigned [dict get $by_run $i] }
    if {$assigned eq $taken} {
      return [lmap run $runs port $assigned { list $port $clock $run [expr {$port in $inverted}] }]
    }
    set taken $assigned
    set parities [lmap port $assigned { expr {[lindex [dict get $::frozen $port] 1] eq "inverted"} }]
    lassign [parity_lengths $total $parities] lengths missed
    set inverted [lmap i $missed { lindex $assigned $i }]
  }
  error "the $clock chains change ports with their lengths"
}

set chains {}
foreach {clock flops} $domains {
  set expected [expr {$clock eq "hclk" ? $hclk_chains : $scan_chains - $hclk_chains}]
  if {[llength [clock_ports $clock]] != $expected} {
    error "$scan_frozen_table gives $clock [llength [clock_ports $clock]] chains, and its flops take $expected"
  }
  lappend chains {*}[assign_chains $clock $flops]
}

# net on a flop's QN, made where the output had no load
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# stitch: scan_in, SI to QN along the chain, the last QN to the buffer of scan_out, through the
# polarity inverter where the chain has one
set stitched {}
foreach chain $chains {
  lassign $chain index clock flops inverter
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # the output port's buffer is kept and driven from the chain in place of the tie
  set out_net [[$block findBTerm scan_out\[$index\]] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$index\] has no buffer to take the chain"
  }
  set buffer_input [[$driver getInst] findITerm A]
  $buffer_input disconnect
  if {$inverter} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $scan_polarity_inverter] scan_polarity_$index]
    $cell setLocation {*}[[$driver getInst] getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block scan_polarity_net_$index]
    [$cell findITerm Y] connect $previous
  }
  $buffer_input connect $previous

  insert_buffer -net scan_in\[$index\] -buffer_cell $scan_port_buffer \
    -buffer_name scan_in_buffer_$index -net_name scan_in_net_$index
  lappend stitched [list $index $clock $flops $inverter]
}

# The synchronizer first stages take their own D as scan input, so they behave alike with scan_en
# at either value and never sample a neighbour's scan data across the crossing.
foreach inst $excluded {
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm D] getNet]
}

# ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}] }
  }
  if {$loads} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { odb::dbNet_destroy [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
}

# scan_en tree and the long scan wires
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Each chain is traced back from its scan_out pin through buffers and inverter pairs.
proc source_of {net} {
  set inversions 0
  while 1 {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list none $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list [$inst getName] $inversions]
    }
  }
}

set faults 0
foreach chain $stitched {
  lassign $chain index clock flops inverter
  set expected [lreverse [concat [list scan_in\[$index\]] [lmap inst $flops { $inst getName }]]]
  set net [[$block findBTerm scan_out\[$index\]] getNet]
  # scan_out to the last flop passes the polarity inverter where there is one; each link between
  # flops, and scan_in to the first flop, passes an even count of inverters
  set parity $inverter
  foreach name $expected {
    lassign [source_of $net] found inversions
    if {$found ne $name || $inversions % 2 != $parity} {
      puts "chain $index: expected $name, found $found after $inversions inversions"
      incr faults
      break
    }
    if {$found eq "scan_in\[$index\]"} break
    set parity 0
    set net [[[$block findInst $found] findITerm SI] getNet]
  }
}

# scan_en tree: repeaters, depth and the widest fanout
set level [list [[$block findBTerm scan_en] getNet]]
set repeaters 0
set depth 0
set widest 0
while {[llength $level]} {
  set next {}
  foreach net $level {
    set widest [expr {max($widest, [llength [$net getITerms]] - ($net ne [[$block findBTerm scan_en] getNet]))}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      incr repeaters
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $next]} { incr depth }
  set level $next
}
puts "scan_en tree: $repeaters repeaters in $depth levels, fanout at most $widest"

puts [format "scan chains: %d stitched, %d flops, %d synchronizer first stages left out, %d faults" \
  [llength $stitched] [tcl::mathop::+ {*}[lmap chain $stitched { llength [lindex $chain 2] }]] [llength $excluded] $faults]
if {$faults} { error "scan chains do not trace from scan_out to scan_in" }

# Chain list for the shift simulation. Every SDFH samples SI and drives only QN, so each flop
# inverts: the QN of flop k (from 1 at scan_in) shows the bit shifted in k cycles earlier,
# inverted k times, and scan_out gives it after length cycles, inverted length times.
file mkdir $build/scan_stitch
set out [open $build/scan_stitch/chains.txt w]
puts $out "# scan chains of $design, written by flow/scan_stitch.tcl"
puts $out "# chain INDEX CLOCK LENGTH, then the flops from scan_in to scan_out; each flop inverts,"
puts $out "# and a chain that has a polarity inverter ahead of its scan_out buffer says so"
foreach chain [lsort -integer -index 0 $stitched] {
  lassign $chain index clock flops inverter
  if {$inverter} { puts $out "# chain $index: polarity inverter scan_polarity_$index" }
  puts $out "chain $index $clock [llength $flops]"
  foreach inst $flops { puts $out [$inst getName] }
}
close $out

report_design_area
save_stage scan_stitch
