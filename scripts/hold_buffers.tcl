# Hold buffers of a layout by the kind of path they sit on, with their area and, where a sign-off
# power table is given, their power
# It runs in openroad from the repository root on the DEF that CHECK_DEF names. POWER_TSV may name the
# instance table of a sign-off power run on the same layout. It exits 1 when a buffer fits no class.
source flow/settings.tcl

set def_file $::env(CHECK_DEF)
read_layout $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_pattern {^hold[0-9]+$}
set clock_cells {^(BUF|INV|HB)}
set search_depth 8

# power of each instance from the sign-off table, in watts
set power {}
if {[info exists ::env(POWER_TSV)] && $::env(POWER_TSV) ne ""} {
  set in [open $::env(POWER_TSV)]
  gets $in header
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    error "$::env(POWER_TSV) is not an instance power table"
  }
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [lindex $fields end]
  }
  close $in
}

proc is_hold {inst} { regexp $::hold_pattern [$inst getName] }
proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}
proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# clock of a register: its leaf net, the nearest clock gate above it, and the clock port
set clock_of {}
proc clock_source {net} {
  if {[dict exists $::clock_of $net]} { return [dict get $::clock_of $net] }
  set result [list none none]
  foreach bterm [$net getBTerms] { set result [list none [$bterm getName]] }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::clock_cells $master]} {
      set result [clock_source [[$inst findITerm A] getNet]]
    } elseif {[is_gate $inst]} {
      set result [list [$inst getName] [lindex [clock_source [[$inst findITerm CLK] getNet]] 1]]
    }
  }
  dict set ::clock_of $net $result
  return $result
}
proc register_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return [list none none none] }
  list [$net getName] {*}[clock_source $net]
}

# endpoints reached from a net through hold buffers and logic, at most search_depth cells deep
proc endpoints {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend found [list macro [$inst getName]/$pin]
    } elseif {[is_gate $inst]} {
      lappend found [list gate [$inst getName]/$pin]
    } elseif {[is_register $inst]} {
      lappend found [list register $inst $pin]
    } elseif {[is_hold $inst] || $depth < $::search_depth} {
      set next [expr {[is_hold $inst] ? $depth : $depth + 1}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[endpoints [$output getNet] $next]
        }
      }
    }
  }
  return $found
}

# start points behind a net: registers and input ports, through hold buffers and logic
proc startpoints {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend found [list port [$bterm getName]] }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return $found }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend found [list macro [$inst getName]]
  } elseif {[is_register $inst]} {
    lappend found [list register $inst]
  } elseif {[is_hold $inst] || $depth < $::search_depth} {
    set next [expr {[is_hold $inst] ? $depth : $depth + 1}]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[startpoints [$input getNet] $next]
      }
    }
  }
  return $found
}

# class of one hold buffer, from the first buffer of its chain
proc classify {inst} {
  set head $inst
  while {1} {
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} break
    set head [$driver getInst]
  }
  set input [[$head findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} { return "no endpoint" }
  if {$input eq "NULL"} { return "no start point" }
  set starts [startpoints $input 0]
  set ends [endpoints $output 0]
  if {![llength $ends]} { return "no endpoint" }

  foreach end $ends {
    if {[lindex $end 0] eq "register" && [lindex $end 2] eq "SI"} {
      set start [lsearch -inline -index 0 $starts register]
      if {$start eq ""} { return "scan input port to first flop" }
      lassign [register_clock [lindex $start 1]] launch_leaf launch_gate
      lassign [register_clock [lindex $end 1]] capture_leaf capture_gate
      if {$launch_leaf eq $capture_leaf} { return "scan link, same leaf" }
      if {$launch_gate eq $capture_gate} { return "scan link, same gate, other leaf" }
      return "scan link, other gate"
    }
  }
  set kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
  if {"macro" in $kinds} { return "SRAM input" }
  if {"port" in $kinds} {
    if {[lsearch -exact [lmap end $ends { lindex $end 1 }] scan_out] >= 0} { return "scan output port" }
    return "output port"
  }
  if {"gate" in $kinds} { return "clock-gate enable" }
  if {[lsearch -index 0 $starts port] >= 0} { return "input port" }
  if {[lsearch -index 0 $starts macro] >= 0} { return "SRAM output" }

  set launch_clocks [lsort -unique [lmap start [lsearch -all -inline -index 0 $starts register] { lindex [register_clock [lindex $start 1]] 2 }]]
  set capture_clocks [lsort -unique [lmap end $ends { lindex [register_clock [lindex $end 1]] 2 }]]
  if {[llength [lsort -unique [concat $launch_clocks $capture_clocks]]] > 1} { return "clk and hclk crossing" }
  if {![llength $launch_clocks]} { return "no start point" }

  set launch_gates [lsort -unique [lmap start [lsearch -all -inline -index 0 $starts register] { lindex [register_clock [lindex $start 1]] 1 }]]
  set capture_gates [lsort -unique [lmap end $ends { lindex [register_clock [lindex $end 1]] 1 }]]
  if {$launch_gates eq $capture_gates && [llength $launch_gates] == 1} { return "register to register, same gate" }
  return "register to register, other gate"
}

# count, area and power by class
set classes {}
set unclassified 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set class [classify $inst]
  if {$class in {"no endpoint" "no start point"}} { incr unclassified }
  set master [$inst getMaster]
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set watts [expr {[dict exists $power [$inst getName]] ? [dict get $power [$inst getName]] : 0.0}]
  if {[dict size $power] && ![dict exists $power [$inst getName]]} {
    error "[$inst getName] is missing from the power table"
  }
  if {![dict exists $classes $class]} { dict set classes $class {count 0 area 0.0 power 0.0} }
  set entry [dict get $classes $class]
  dict incr entry count
  dict set entry area [expr {[dict get $entry area] + $inst_area}]
  dict set entry power [expr {[dict get $entry power] + $watts}]
  dict set classes $class $entry
}

set with_power [expr {[dict size $power] > 0}]
puts [format "%-36s %7s %10s %10s" class buffers "area um2" [expr {$with_power ? "power uW" : ""}]]
set total_count 0
set total_area 0.0
set total_power 0.0
foreach class [lsort [dict keys $classes]] {
  set entry [dict get $classes $class]
  puts [format "%-36s %7d %10.1f %10s" $class [dict get $entry count] [dict get $entry area] \
    [expr {$with_power ? [format %.1f [expr {1e6 * [dict get $entry power]}]] : ""}]]
  incr total_count [dict get $entry count]
  set total_area [expr {$total_area + [dict get $entry area]}]
  set total_power [expr {$total_power + [dict get $entry power]}]
}
puts [format "%-36s %7d %10.1f %10s" total $total_count $total_area \
  [expr {$with_power ? [format %.1f [expr {1e6 * $total_power}]] : ""}]]
if {$unclassified} {
  puts "FAIL  $unclassified hold buffers reach no endpoint or start point"
  exit 1
}
