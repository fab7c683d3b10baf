# Floorplan and scan check of a placed or routed layout
# It runs in openroad from the repository root on the DEF that CHECK_DEF names, and exits 1 on any failure.
# CHECK_SETTINGS and CHECK_SCAN_TABLE may name copies of the flow's settings and chain table.
source [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source flow/backend_settings.tcl
if {[info exists ::env(CHECK_SCAN_TABLE)]} { set scan_frozen_table $::env(CHECK_SCAN_TABLE) }

set def_file $::env(CHECK_DEF)
read_layout $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc um {value} { expr {double($value) / $::dbu} }

# strictly inside the notch, in database units
set notch_llx [expr {round($notch_x * $dbu)}]
set notch_lly [expr {round($notch_y * $dbu)}]
proc in_notch {x0 y0 x1 y1} {
  expr {$x1 > $::notch_llx && $y1 > $::notch_lly}
}

# outline
set die [$block getDieArea]
set ok [expr {[$die xMin] == 0 && [$die yMin] == 0 && abs([um [$die xMax]] - $width) < 0.001 && abs([um [$die yMax]] - $height) < 0.001}]
result outline $ok [format "die %.3f x %.3f um, a = %.3f um" [um [$die xMax]] [um [$die yMax]] $side]

# utilization over the L, taps included, fill and decap left out
set l_area [expr {1.5 * $side * $side}]
set cell_area 0.0
set macro_area 0.0
set in_notch_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend in_notch_cells [$inst getName] }
  if {[string match -nocase "*FILLER*" [$master getName]] || [string match -nocase "DECAP*" [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {($cell_area + $macro_area) / $l_area}]
result utilization [expr {$utilization >= $utilization_least && $utilization <= $utilization_most}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2; allowed %.0f%% to %.0f%%)" \
    [expr {100 * $utilization}] $cell_area $macro_area $l_area [expr {100 * $utilization_least}] [expr {100 * $utilization_most}]]

# the same over the L's core, where the rows stop the core margin short of the notch
set core [$block getCoreArea]
set core_l_area [expr {[um [$core dx]] * [um [$core dy]] - ([um [$core xMax]] - $notch_x + $core_margin) * ([um [$core yMax]] - $notch_y + $core_margin)}]
set core_utilization [expr {($cell_area + $macro_area) / $core_l_area}]
result utilization_core [expr {$core_utilization >= $utilization_least && $core_utilization <= $utilization_most}] \
  [format "%.1f%% (core of the L %.0f um2; allowed %.0f%% to %.0f%%)" \
    [expr {100 * $core_utilization}] $core_l_area [expr {100 * $utilization_least}] [expr {100 * $utilization_most}]]

# notch: cells, supply straps and signal wires
result notch_cells [expr {[llength $in_notch_cells] == 0}] "[llength $in_notch_cells] instances [lrange $in_notch_cells 0 4]"

set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[in_notch [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} { incr straps }
    }
  }
}
result notch_straps [expr {$straps == 0}] "$straps supply shapes"

# Signal wires are read from the DEF text: every point of a routed segment, and the layers used.
set text [read [open $def_file]]
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
set wire_points 0
set top_layer_seen 0
set layers_seen {}
if {$nets_start >= 0} {
  set nets_text [string range $text $nets_start $nets_end]
  foreach {all layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $nets_text] {
    dict set layers_seen $layer 1
  }
  foreach {all x y} [regexp -all -inline {\( (-?\d+) (-?\d+)(?: -?\d+)? \)} $nets_text] {
    if {$x > $notch_llx && $y > $notch_lly} { incr wire_points }
  }
}
result notch_wires [expr {$wire_points == 0}] "$wire_points signal wire points"

# routing layers: the flow's limit and what the wires use
set top_level [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]
set above {}
foreach layer [dict keys $layers_seen] {
  if {[[[$block getTech] findLayer $layer] getRoutingLevel] > $top_level} { lappend above $layer }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above "[$bterm getName]:[[$box getTechLayer] getName]" }
    }
  }
}
result routing_layers [expr {$max_routing_layer eq "M7" && [llength $above] == 0}] \
  "flow limit $max_routing_layer, wires on [lsort [dict keys $layers_seen]], above it: [lrange $above 0 4]"

# macros: R0 or MY only
set wrong {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set macros [$inst getName] [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} { lappend wrong "[$inst getName]:[$inst getOrient]" }
}
result macro_orientation [expr {[llength $wrong] == 0 && [dict size $macros] == 8}] "[dict size $macros] macros, wrong: $wrong"

# the x span between two macros' facing edges
proc channel {left right} {
  list [um [[dict get $::macros $left] xMax]] [um [[dict get $::macros $right] xMin]]
}

# pins: the edge each interface must sit on
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set misplaced {}
set reach 0.0
lassign [channel u_window.bank0.u_macro u_window.bank1.u_macro] read_a0 read_a1
lassign [channel u_window.bank2.u_macro u_window.bank3.u_macro] read_b0 read_b1
lassign [channel u_recon.wbuf0.u_macro u_recon.wbuf1.u_macro] write0 write1
set ahb_end [um [[dict get $macros u_recon.wbuf0.u_macro] xMin]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_box $name] x0 y0 x1 y1
  set south [expr {$y0 < 0.001}]
  switch -glob $name {
    par_* { set ok [expr {$x0 < 0.001 && $y0 >= $notch_y}] }
    enc_* {
      set on_vertical [expr {abs($x1 - $notch_x) < 0.001 && $y0 >= $notch_y}]
      set on_horizontal [expr {abs($y1 - $notch_y) < 0.001 && $x0 >= $notch_x}]
      set distance [expr {max($x0 - $notch_x, $y0 - $notch_y, 0)}]
      set reach [expr {max($reach, $distance)}]
      set ok [expr {($on_vertical || $on_horizontal) && $distance <= $enc_reach}]
    }
    axr_* { set ok [expr {$south && (($x0 >= $read_a0 && $x1 <= $read_a1) || ($x0 >= $read_b0 && $x1 <= $read_b1))}] }
    axw_* { set ok [expr {$south && $x0 >= $write0 && $x1 <= $write1}] }
    ahb_* - hclk - hresetn { set ok [expr {$south && $x1 <= $ahb_end}] }
    clk { set ok [expr {$south && abs(($x0 + $x1) / 2 - $notch_x) <= 5}] }
    default { set ok $south }
  }
  if {!$ok} { lappend misplaced $name }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  [format "%d misplaced %s; re-encoder pins reach %.1f um from the inner corner" [llength $misplaced] [lrange $misplaced 0 5] $reach]

# scan: every flop but the reset synchronizer's is a scan flop; chains once stitched
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQ* $master]} { lappend plain [$inst getName] }
  if {[string match SDFH* $master]} { lappend scan_flops $inst }
}
result scan_flops [expr {[llength $plain] == 0}] "[llength $scan_flops] scan flops, [llength $plain] plain: [lrange $plain 0 3]"

# clock domain of every scan flop, traced from each clock port through buffers, inverters and gates
set domain_of {}
foreach clock {clk hclk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
      if {[regexp $clock_passing_cells [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend domain_of [$inst getName] $clock
      }
    }
  }
}

# Scan settings: the target is 16 chains, each within one clock domain. The flow's chain count and
# its frozen table of each chain's clock must give every chain index once with one clock, and give
# each clock the share of chains that stitching takes from the placed flops.
set chain_target 16
set problems {}
if {$scan_chains != $chain_target} { lappend problems "the flow sets $scan_chains chains" }
set table_clock {}
if {[catch {open $scan_frozen_table} in]} {
  lappend problems "no chain table $scan_frozen_table"
} else {
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^chain (\d+) (clk|hclk) (true|inverted)$} $line -> index clock polarity]} {
      lappend problems "unread table line '$line'"
    } elseif {[dict exists $table_clock $index]} {
      lappend problems "chain $index listed twice"
    } else {
      dict set table_clock $index $clock
    }
  }
  close $in
}
for {set i 0} {$i < $chain_target} {incr i} {
  if {![dict exists $table_clock $i]} { lappend problems "chain $i not in the table" }
}
if {[dict size $table_clock] != $chain_target} { lappend problems "[dict size $table_clock] chains in the table" }

set domain_count {clk 0 hclk 0}
set unclocked {}
foreach inst $scan_flops {
  if {[regexp $sync_first_stage [$inst getName]]} continue
  set clocks [expr {[dict exists $domain_of [$inst getName]] ? [lsort -unique [dict get $domain_of [$inst getName]]] : {}}]
  if {[llength $clocks] != 1} {
    lappend unclocked [$inst getName]
  } else {
    dict incr domain_count [lindex $clocks 0]
  }
}
if {[llength $unclocked]} { lappend problems "[llength $unclocked] scan flops not on exactly one clock: [lrange $unclocked 0 2]" }
set total_flops [expr {[dict get $domain_count clk] + [dict get $domain_count hclk]}]
set share [expr {$total_flops ? max(1, round($chain_target * [dict get $domain_count hclk] / double($total_flops))) : 0}]
set table_share [llength [lsearch -all [dict values $table_clock] hclk]]
if {$table_share != $share} { lappend problems "the table gives hclk $table_share chains, its [dict get $domain_count hclk] flops take $share" }
result scan_settings [expr {[llength $problems] == 0}] \
  [string trimright "$scan_chains chains, hclk chains $table_share of $chain_target for [dict get $domain_count hclk] of $total_flops flops; [join [lrange $problems 0 3] {; }]" "; "]

# Each chain runs from scan_in[i] through scan flops (SI fed by the previous QN, through any
# buffers and inverters that repair added) to scan_out[i]. The first stages of the two-flop
# synchronizers stay off the chains. The layout itself tells whether it is stitched yet.
proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# the next chain element behind a net: a scan flop's SI, a scan output, or nothing
proc chain_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 40 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
        if {[repeater $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return {}
}

set chain_flops [lmap inst $scan_flops { expr {[regexp {\.stage1(\\?\[\d+\\?\])?\$} [$inst getName]] ? [continue] : $inst} }]
set first_net [[$block findBTerm "scan_in\[0\]"] getNet]
set stitched [expr {$first_net ne "NULL" && [llength [chain_next $first_net]] > 0 && [lindex [chain_next $first_net] 0] eq "flop"}]
if {$stitched} {
  set chained 0
  set broken {}
  set mixed {}
  for {set i 0} {$i < $scan_chains} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set seen 0
    set end ""
    set chain_clocks {}
    while {$net ne "NULL" && $seen <= [llength $chain_flops]} {
      set next [chain_next $net]
      if {[lindex $next 0] ne "flop"} {
        set end [lindex $next 1]
        break
      }
      incr seen
      set name [[lindex $next 1] getName]
      if {[dict exists $domain_of $name]} { lappend chain_clocks {*}[dict get $domain_of $name] }
      set net [[[lindex $next 1] findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$i\]" || $seen == 0} { lappend broken "$i after $seen flops" }
    set chain_clocks [lsort -unique $chain_clocks]
    if {[dict exists $table_clock $i] && $chain_clocks ne [dict get $table_clock $i]} {
      lappend mixed "$i on [join $chain_clocks +]"
    }
    incr chained $seen
  }
  result scan_chains [expr {[llength $broken] == 0 && [llength $mixed] == 0 && $chained == [llength $chain_flops]}] \
    "$scan_chains chains, $chained of [llength $chain_flops] flops chained, broken: $broken, off their table clock: $mixed"
} else {
  puts [format "%-5s %-22s %s" note scan_chains "not stitched yet, so not checked"]
}

puts "$failures failed"
exit [expr {$failures > 0}]
