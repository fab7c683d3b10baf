# Clock trees, with the SRAM clock pins on the register tree and the hclk delay chain
source flow/settings.tcl
source flow/backend_settings.tcl
load_corners detail_place 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well before the registers.
# Each macro clock pin sits behind a clock gate of its own. The gate's clock pin is taken off
# before the tree and put on a leaf of the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} continue
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend macro_clocks [list $gate_clock [[$gate_clock getNet] getName] $iterm]
    $gate_clock disconnect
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

# Each SRAM clock gate is driven from the net macro_clock_lead levels above the nearest leaf of
# the register tree, so the macro is clocked about one buffer level early. Hung straight on the
# leaf, two banks slowed its registers by 40 ps. The lead takes most of the SRAMs' 50 ps input hold
# off the hold cells, and their input paths have over 100 ps of setup slack to give. Its wires load
# the higher nets, which spreads the registers' arrivals at FF from 12 to 30 ps. The gate is two
# levels up and sized up to macro_clock_gate, because the RTL's ICGx2 on one level clocked the
# macros 50 ps later than a leaf buffer at FF and took 529 more hold cells.
proc lead_net {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {![string match BUF* [[$driver getMaster] getName]] || $input eq "NULL"} break
    set net [$input getNet]
  }
  return $net
}

foreach entry $macro_clocks {
  lassign $entry gate_clock root macro_pin
  set nearest {}
  foreach net [leaf_nets [$block findNet $root]] {
    set gap [distance $gate_clock $net]
    if {![llength $nearest] || $gap < [lindex $nearest 0]} { set nearest [list $gap $net] }
  }
  set leaf_buffer [[[lindex $nearest 1] getFirstOutput] getInst]
  set source [lead_net [[$leaf_buffer findITerm A] getNet] $macro_clock_lead]
  $gate_clock connect $source
  [$gate_clock getInst] swapMaster [[ord::get_db] findMaster $macro_clock_gate]
  puts [format "%s/%s behind %s on %s, beside %s, %.1f um away" [[$macro_pin getInst] getName] \
    [[$macro_pin getMTerm] getName] [[$gate_clock getInst] getName] [$source getName] [$leaf_buffer getName] \
    [expr {[lindex $nearest 0] / double($dbu)}]]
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
