# Repair on the routed layout's extracted parasitics: hold, then setup, in both modes at SS and FF.
# Only new and resized cells move, and only their nets are routed again.
source flow/settings.tcl
source flow/backend_settings.tcl
load_corners detail_route

set block [ord::get_db_block]
file mkdir $build/eco

# The extractor keeps its result in the database, so it reaches the timer only through a SPEF file.
# The kit has one set of wire rules, so every corner reads the same file.
# The constraints are read again on the extracted wires, and the file once more after them.
proc extracted_parasitics {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/eco/$::design.spef
  read_spef $::build/eco/$::design.spef
  reread_constraints
  read_spef $::build/eco/$::design.spef
}
extracted_parasitics
report_stage_timing $build/eco/timing_before.txt

# cells and their nets before the repair
set before {}
set nets_before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set nets_before [$inst getName] [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
  }]
}

# repair
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -start_incremental
unset_dont_use $slvt_cells
# A hold pass can leave a few ends short of the margin, so a second one takes them. The router's
# own options, kept with the tools, leave alone the ends that already meet the margin. Without
# them the passes also padded those ends against coupling and variation, which no limit asks for,
# and that was 4,980 of 8,833 hold cells (run record "SRAM clock gates").
source $::env(HOLD_REPAIR_SETTINGS)
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
set_dont_use $hold_delay_cells
repair_timing -setup -setup_margin $eco_setup_margin

# Unchanged cells are locked while the new ones are legalized, so no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# nets of new, resized or removed cells lose their wires and are routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
set removed 0
dict for {name nets} $nets_before {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach net $nets { if {$net ne ""} { dict set touched $net 1 } }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: $changed new or changed cells, $removed removed, $rewired nets to route again"

global_route -end_incremental -congestion_report_file $build/eco/congestion.rpt
detailed_route -output_drc $build/eco/drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# The routed layout had no router violation, and the repair must leave none.
set text [read [set in [open $build/eco/drc.rpt]]][close $in]
set violations [regexp -all -line {^violation type} $text]
if {$violations} { error "the routing after the repair has $violations router violations" }

extracted_parasitics
report_clock_arrivals $build/eco/clock.txt
report_stage_timing $build/eco/timing.txt
save_stage eco
