# Setup at SS from the stall and broadcast registers to every load, and into every clock gate's
# enable, on a routed layout
# It runs in openroad from the repository root on the DEF that CHECK_DEF names, with the SPEF that
# CHECK_SPEF names or else the layout's own extraction, and exits 1 when a path fails, is not
# timed in one clk cycle, or a register or load class is missing.
source flow/settings.tcl
source flow/backend_settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_layout $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile spef_file /tmp/wme_stall.spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
}

set period [get_property [get_clocks clk] period]
set failures 0
set stall_classes {}
proc result {name ok detail} {
  puts [format "%-5s %-26s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# register groups by instance name
set groups {
  enc_ready_q    {u_stall.enc_ready_q*}
  run_parser     {u_stall.run_parser*}
  run_nw         {u_stall.run_nw*}
  run_se         {u_stall.run_se*}
  run_sw         {u_stall.run_sw*}
  strength       {u_mark.issue_strength*}
  quantizer_scale {u_quant.lookup_scale* u_quant.lookup_shift*}
  block_seed     {u_mark.issue_state*}
}

proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} { return "output port" }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  set name [[sta::sta_to_db_pin $pin] getMTerm]
  set pin_name [$name getName]
  if {[$master isBlock]} {
    if {$pin_name in {ce_in we_in ren_in wen_in}} { return "SRAM enable" }
    return "SRAM data or address"
  }
  if {[string match ICG* [$master getName]]} { return "clock-gate enable" }
  return "register"
}

proc location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Each path must be required at the next clk edge: the required time, less the capture clock's delay,
# plus the setup time and the 28 ps uncertainty, is one period up to the pessimism removal. A
# multicycle path would add periods, and a delay bound would be a path delay. The pessimism removal
# grows with the clock path that launch and capture share: a register that feeds itself behind a
# data gate shares about 365 ps at SS and got 51.7 ps back, so a quarter period is allowed for it.
set setup_uncertainty 28.0
proc one_cycle {path_end} {
  set required [sta::time_sta_ui [$path_end data_required_time]]
  set clock_delay [sta::time_sta_ui [$path_end target_clk_delay]]
  set margin [sta::time_sta_ui [$path_end margin]]
  set edge [expr {$required - $clock_delay + $margin + $::setup_uncertainty}]
  expr {([$path_end is_check] || [$path_end is_gated_clock] || [$path_end is_output_delay]) && ![$path_end is_path_delay]
    && $edge >= $::period - 1.0 && $edge < 1.25 * $::period}
}

foreach {group patterns} $groups {
  set starts [get_cells $patterns]
  if {![llength $starts]} {
    result $group 0 "no register matches $patterns"
    continue
  }
  set clock_pins [get_pins -of_objects $starts -filter "direction == input && name == CLK"]
  set ends [get_fanout -from [get_pins -of_objects $starts -filter "direction == output"] -endpoints_only]
  set worst {}
  set faults 0
  set far {}
  set reached {}
  foreach path_end [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    dict set reached [get_full_name $pin] 1
    if {![one_cycle $path_end]} { incr faults; puts "  not a one-cycle path: [get_full_name $pin]"; continue }
    set slack [sta::time_sta_ui [$path_end slack]]
    set class [endpoint_class $pin]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name $pin]]
    }
    lassign [location $pin] x y
    foreach {side key} [list west [expr {-$x}] east [expr {$x - $y}]] {
      if {![dict exists $far $side] || $key > [lindex [dict get $far $side] 0]} {
        dict set far $side [list $key $slack [get_full_name $pin] $x $y]
      }
    }
  }
  foreach pin $ends {
    if {![dict exists $reached [get_full_name $pin]]} { incr faults; puts "  no timed path to [get_full_name $pin]" }
  }
  set count [llength $ends]
  result $group [expr {$count > 0 && $faults == 0}] "[llength $starts] registers, $count endpoints, $faults not timed in one cycle"
  if {$group in {run_parser run_nw run_se run_sw}} { lappend stall_classes {*}[dict keys $worst] }
  dict for {class entry} $worst {
    lassign $entry slack name
    result "  $class" [expr {$slack >= 0}] [format "worst setup slack %7.1f ps at %s" $slack $name]
  }
  if {$group ni {enc_ready_q run_parser run_nw run_se run_sw}} continue
  dict for {side entry} $far {
    lassign $entry key slack name x y
    puts [format "      far %-4s endpoint at (%5.1f, %5.1f) um, slack %7.1f ps: %s" $side $x $y $slack $name]
  }
}

# every clock gate's enable, from any start, in one clk cycle
set gate_cells [get_cells -filter "ref_name =~ ICG*" *]
set gate_enables [get_pins -of_objects $gate_cells -filter "name == ENA"]
set gate_faults 0
set gate_worst {}
set gate_reached {}
foreach path_end [find_timing_paths -to $gate_enables -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  dict set gate_reached [get_full_name $pin] 1
  if {![one_cycle $path_end]} { incr gate_faults; puts "  not a one-cycle path: [get_full_name $pin]"; continue }
  set slack [sta::time_sta_ui [$path_end slack]]
  if {$gate_worst eq "" || $slack < [lindex $gate_worst 0]} { set gate_worst [list $slack [get_full_name $pin]] }
}
foreach pin $gate_enables {
  if {![dict exists $gate_reached [get_full_name $pin]]} { incr gate_faults; puts "  no timed path to [get_full_name $pin]" }
}
result "gate enables" [expr {[llength $gate_enables] > 0 && $gate_faults == 0}] \
  "[llength $gate_enables] clock gates, $gate_faults not timed in one cycle"
if {$gate_worst ne ""} {
  lassign $gate_worst slack name
  result "  clock-gate enable" [expr {$slack >= 0}] [format "worst setup slack %7.1f ps at %s" $slack $name]
}

# the stall must reach both kinds of enable
foreach class {"clock-gate enable" "SRAM enable"} {
  result "stall to $class" [expr {$class in $stall_classes}] "[expr {$class in $stall_classes ? {reached} : {not reached}}] by the four stall registers"
}

if {$failures} {
  puts "$failures failed"
  exit 1
}
