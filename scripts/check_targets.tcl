# SLVT share and clock arrivals at the port registers of a placed or routed layout
# It runs in openroad from the repository root on the DEF that CHECK_DEF names, and exits 1 on any failure.
source flow/settings.tcl
source flow/backend_settings.tcl

set slvt_share_most 0.28
set port_skew_most 30.0
set tree_fanout_most 64

set def_file $::env(CHECK_DEF)
foreach lib $slow_libs { read_liberty $lib }
read_layout $def_file

set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# SLVT share of the logic cells, macros and physical cells left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match $slvt_cells [$master getName]]} { incr slvt }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
result slvt_share [expr {$cells > 0 && $share <= $slvt_share_most}] \
  [format "%.1f%% (%d of %d cells; at most %.0f%%)" [expr {100 * $share}] $slvt $cells [expr {100 * $slvt_share_most}]]

# Without a tree the clock port drives every register itself, so a wide port net means there is
# nothing to measure, and the clock results fail rather than pass on ideal arrivals.
set tree_built 1
foreach clock {clk hclk} {
  set sinks [llength [[[$block findBTerm $clock] getNet] getITerms]]
  if {$sinks > $tree_fanout_most} {
    result ${clock}_tree 0 "the $clock port drives $sinks pins: no clock tree to measure"
    set tree_built 0
  }
}

# arrivals at SS, from extracted wires once routed, else from placement
if {$tree_built} {
  set ::clock_tree_built 1
  read_constraints
  source $platform/setRC.tcl
  set routed [expr {[[[$block findBTerm clk] getNet] getWire] ne "NULL"}]
  # The extractor keeps its result in the database, so it reaches the timer only through a SPEF file.
  if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    close [file tempfile spef_file /tmp/wme_targets.spef]
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
    set parasitics "extracted"
  } else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  set ports [port_registers]
  puts "note  parasitics             $parasitics"

  # Latencies are midway between early and late, as the constraints' port budgets take them.
  foreach clock {clk hclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
      result ${clock}_arrival 0 "no propagated arrival at the $clock registers"
      continue
    }
    set times {}
    set port_times {}
    dict for {pin corners} $pins {
      set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
      lappend times $time
      if {[dict exists $ports [get_full_name $pin]]} { lappend port_times [list $time [get_full_name $pin]] }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "note  %-22s %d registers, mean %.1f ps, min %.1f ps, max %.1f ps" ${clock}_insertion \
      [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

    set worst {0.0 none}
    set over {}
    foreach pair $port_times {
      lassign $pair time name
      if {abs($time - $mean) > $port_skew_most} { lappend over [format "%s %+.1f" $name [expr {$time - $mean}]] }
      if {abs($time - $mean) > [lindex $worst 0]} { set worst [list [expr {abs($time - $mean)}] $name] }
    }
    lassign $worst distance farthest
    result ${clock}_port_skew [expr {[llength $port_times] > 0 && $distance <= $port_skew_most}] \
      [format "%d port registers within %.1f ps of the mean (at most %.0f ps, %d over), farthest %s" \
        [llength $port_times] $distance $port_skew_most [llength $over] $farthest]
    foreach line [lrange $over 0 9] { puts "note  ${clock}_over             $line" }
  }
}

puts "$failures failed"
exit [expr {$failures > 0}]
