# Clock trees, with the SRAM clock pins on the register tree and the hclk delay chain
source flow/settings.tcl
source flow/backend_settings.tcl
load_corners detail_place 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well before the registers.
# Their clock pins are taken off before the tree and put on a leaf of the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# trees
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# leaf nets of a clock net: those driving register clock pins, reached through buffers alone
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

proc distance {iterm net} {
  lassign [[$net getFirstOutput] getAvgXY] ok x0 y0
  lassign [$iterm getAvgXY] ok x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Each SRAM clock pin gets a buffer of its own, a copy of the nearest leaf buffer placed at the pin
# and driven from the net macro_clock_lead levels above that leaf. Hung straight on the leaf, two
# banks slowed its registers by 40 ps. The lead takes most of the SRAMs' 50 ps input hold off the
# hold cells, and their input paths have over 100 ps of setup slack to give. Its wires load the
# higher nets, which spreads the registers' arrivals at FF from 12 to 30 ps, and that cost no
# hold cells on the routed layout.
proc lead_net {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {![string match BUF* [[$driver getMaster] getName]] || $input eq "NULL"} break
    set net [$input getNet]
  }
  return $net
}

foreach pair $macro_clocks {
  lassign $pair iterm root
  set nearest {}
  foreach net [leaf_nets [$block findNet $root]] {
    set gap [distance $iterm $net]
    if {![llength $nearest] || $gap < [lindex $nearest 0]} { set nearest [list $gap $net] }
  }
  set leaf_buffer [[[lindex $nearest 1] getFirstOutput] getInst]
  set source [lead_net [[$leaf_buffer findITerm A] getNet] $macro_clock_lead]
  set name [string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_$name]
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block clknet_$name]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on its own %s from %s, beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[$leaf_buffer getMaster] getName] [$source getName] [$leaf_buffer getName] [expr {[lindex $nearest 0] / double($dbu)}]]
}

# hclk latency
# In shift mode the tester drives both clock pins from one source, so the AHB crossings and the
# hclk chain's scan_out are held against clk there. A delay chain at the hclk root brings the hclk
# registers up to the mean arrival of the clk registers, which the functional mode does not mind.
set ::clock_tree_built 1
estimate_parasitics -placement
set clk_mean [mean_clock_arrival clk slow]
set hclk_pin [[$block findBTerm hclk] getBBox]
set delay_stages 0
while {[mean_clock_arrival hclk slow] < $clk_mean - $hclk_balance_tolerance} {
  if {[incr delay_stages] > $hclk_delay_stages_most} { error "hclk needs over $hclk_delay_stages_most delay stages" }
  insert_buffer -net [[$block findBTerm hclk] getNet] -buffer_cell $hclk_delay_cell \
    -location [list [expr {[$hclk_pin xCenter] / double($dbu)}] [expr {$row_height * 4}]] \
    -buffer_name hclk_delay -net_name hclk_delay
  estimate_parasitics -placement
}
puts [format "hclk: %d delay stages, mean arrival %.1f ps against %.1f ps for clk" \
  $delay_stages [mean_clock_arrival hclk slow] $clk_mean]

# Port budgets count from the mean arrival at the registers, which the tree has just set.
reread_constraints
estimate_parasitics -placement
report_clock_arrivals $build/cts/clock.txt

report_stage_timing $build/cts/timing.txt
save_stage cts
