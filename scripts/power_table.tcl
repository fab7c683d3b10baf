# Power by group and by unit from the sign-off command's power check
# usage: tclsh scripts/power_table.tcl LIMITS REPORT_JSON INSTANCES_TSV ?ACTIVITY_TCL?
package require json

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

# string is double also takes NaN and Inf, and both hold an n
proc is_number {value} {
  expr {[string is double -strict $value] && ![string match -nocase *n* $value]}
}

if {[llength $argv] < 3 || [llength $argv] > 4} {
  fail "usage: power_table.tcl LIMITS REPORT_JSON INSTANCES_TSV ?ACTIVITY_TCL?"
}
lassign $argv limits_file report_file table_file activity_file
foreach file $argv {
  if {![file isfile $file] || ![file readable $file]} { fail "$file is missing" }
}

# fixed SRAM power per macro cell, mW
set macro_mw {}
set in [open $limits_file]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*(\S+)} $line -> cell value]} {
    if {![is_number $value]} { fail "$limits_file: macro_mw.$cell = $value is not a number" }
    dict set macro_mw $cell $value
  }
}
close $in
if {[dict size $macro_mw] == 0} { fail "$limits_file sets no macro_mw" }

# figures of the run
set in [open $report_file]
if {[catch {json::json2dict [read $in]} report]} { fail "$report_file is not JSON" }
close $in
set figures {}
foreach key {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
             sequential_power_mw combinational_power_mw macro_power_mw workload_ns} {
  if {![dict exists $report figures $key]} { fail "$report_file has no figure $key" }
  set value [dict get $report figures $key]
  if {![is_number $value]} { fail "$report_file: $key = $value is not a number" }
  dict set figures $key $value
}
set power_mw [dict get $figures power_mw]

# clock pin toggle rates, per second
# A gate that opens just after reset leaves its registers a few toggles short of the port over the
# whole workload, so a register within 0.1 % of a clock port's rate counts as running at full rate.
set full_tolerance 0.001
if {$activity_file ne ""} {
  set in [open $activity_file]
  while {[gets $in line] >= 0} {
    if {![string match {set "::so::activity(*} $line]} continue
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> pin rate duty]
        || ![is_number $rate]} {
      fail "$activity_file: cannot read $line"
    }
    set pin [string map {\\ {}} $pin]
    if {[string match *.CLK $pin]} {
      set clock_rate([string range $pin 0 end-4]) $rate
    } elseif {$pin in {clk hclk}} {
      set port_rate($pin) $rate
    }
  }
  close $in
  foreach port {clk hclk} {
    if {![info exists port_rate($port)]} { fail "$activity_file has no rate for the $port port" }
  }
}

# instance table, by unit or by class of top-level cell
# Fill and taps are tried first because they are most of the rows.
set class_patterns {
  "fill and taps"  {^(FILLER|TAP_|PHY_EDGE_ROW|DECAP)}
  "clock tree"     {^(clkbuf|clkload|clknet|hclk_delay)}
  "hold cells"     {^hold[0-9]+$}
  "repair cells"   {^(rebuffer|split|remap|load_slew|clone|wire|fanout|max_cap|max_length)[0-9_]}
  "port buffers"   {^(input|output|test_mode_buffer|scan_in_buffer)[0-9_]}
  "unnamed logic"  {^_[0-9]+_}
  "other"          {}
}
proc new_row {row} {
  foreach array {cells registers srams full_count} { set ::${array}($row) 0 }
  foreach array {internal_w switching_w leakage_w total_w full_w} { set ::${array}($row) 0.0 }
}
foreach row [concat [dict keys $class_patterns] all] { new_row $row }

set in [open $table_file]
gets $in header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$table_file: header is not that of the instance power table"
}
set line_number 1
while {[gets $in line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6} { fail "$table_file line $line_number: [llength $fields] fields, not 6" }
  lassign $fields name cell internal switching leakage total
  foreach value [lrange $fields 2 5] {
    if {![is_number $value]} { fail "$table_file line $line_number: $value is not a number" }
  }

  if {[regexp {^([^./]+)[./]} $name -> row]} {
    if {![info exists cells($row)]} { new_row $row }
  } else {
    foreach {row pattern} $class_patterns {
      if {[regexp $pattern $name]} break
    }
  }
  incr cells($row)
  set internal_w($row) [expr {$internal_w($row) + $internal}]
  set switching_w($row) [expr {$switching_w($row) + $switching}]
  set leakage_w($row) [expr {$leakage_w($row) + $leakage}]
  set total_w($row) [expr {$total_w($row) + $total}]

  if {[dict exists $macro_mw $cell]} {
    incr srams($row)
    incr macro_count($cell)
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    incr registers($row)
    if {$activity_file eq ""} continue
    if {![info exists clock_rate($name)]} { fail "$activity_file has no clock pin activity for $name" }
    foreach port {clk hclk} {
      if {abs($clock_rate($name) - $port_rate($port)) <= $full_tolerance * $port_rate($port)} {
        incr full_count($row)
        set full_w($row) [expr {$full_w($row) + $total}]
        break
      }
    }
  }
}
close $in

set fixed_mw 0.0
set fixed_text {}
dict for {cell value} $macro_mw {
  set count [expr {[info exists macro_count($cell)] ? $macro_count($cell) : 0}]
  set fixed_mw [expr {$fixed_mw + $count * $value}]
  lappend fixed_text "$count $cell at $value mW"
}

# by group
proc group_line {label value} {
  puts [format "%-22s %9.3f %6.1f %%" $label $value [expr {100.0 * $value / $::power_mw}]]
}
puts [format "power over the %.1f us workload, by group (report.json)" [expr {[dict get $figures workload_ns] / 1000.0}]]
puts [format "%-22s %9s %8s" group mW share]
group_line total $power_mw
group_line "  internal" [dict get $figures internal_power_mw]
group_line "  switching" [dict get $figures switching_power_mw]
group_line "  leakage" [dict get $figures leakage_power_mw]
group_line "  fixed SRAM" $fixed_mw
group_line "  clock" [dict get $figures clock_power_mw]
group_line "  sequential" [dict get $figures sequential_power_mw]
group_line "  combinational" [dict get $figures combinational_power_mw]
group_line "  macro" [dict get $figures macro_power_mw]
group_line "    SRAM instances" [expr {[dict get $figures macro_power_mw] - $fixed_mw}]
group_line "    fixed SRAM" $fixed_mw
puts "fixed SRAM: [join $fixed_text {, }]"

# by unit
proc unit_line {label cells registers srams full_count full_mw internal switching leakage total} {
  puts [format "%-16s %7s %9s %5s %9s %8s %9s %9s %8s %9.3f %6.1f %%" $label $cells $registers $srams \
    $full_count $full_mw $internal $switching $leakage $total [expr {100.0 * $total / $::power_mw}]]
}
proc row_line {row {extra_mw 0.0}} {
  set mw [lmap array {full_w internal_w switching_w leakage_w} { format %.3f [expr {[set ::${array}($row)] * 1000}] }]
  set full [list $::full_count($row) [lindex $mw 0]]
  if {$::activity_file eq ""} { set full {- -} }
  unit_line $row $::cells($row) $::registers($row) $::srams($row) {*}$full {*}[lrange $mw 1 end] \
    [expr {$::total_w($row) * 1000 + $extra_mw}]
}
puts "\npower by unit and by class of top-level cell (instance table), mW"
puts [format "%-16s %7s %9s %5s %9s %8s %9s %9s %8s %9s %8s" unit cells registers SRAMs "full-rate" "their mW" \
  internal switching leakage total share]
set units {}
set classes {}
foreach row [array names cells] {
  if {[dict exists $class_patterns $row]} {
    lappend classes [list $row $total_w($row)]
  } elseif {$row ne "all"} {
    lappend units [list $row $total_w($row)]
  }
}
foreach row [lmap entry [concat [lsort -real -decreasing -index 1 $units] [lsort -real -decreasing -index 1 $classes]] { lindex $entry 0 }] {
  row_line $row
  foreach array {cells registers srams full_count full_w internal_w switching_w leakage_w total_w} {
    set ${array}(all) [expr {[set ${array}(all)] + [set ${array}($row)]}]
  }
}
unit_line "fixed SRAM" - - - - - - - - $fixed_mw
row_line all $fixed_mw
puts "The netlist is flat, so its combinational cells carry only a number (_N_) and stand under unnamed"
puts "logic. A unit's row holds its registers, clock gates, tie cells and SRAMs."
if {$activity_file eq ""} {
  puts "No activity file was given, so the registers at full clock rate were not counted."
} else {
  puts [format "Full-rate registers clock within %.1f %% of the clk or hclk port's rate (%.6g and %.6g toggles/s)." \
    [expr {100 * $full_tolerance}] $port_rate(clk) $port_rate(hclk)]
}

# sum check
set table_mw [expr {$total_w(all) * 1000}]
set difference [expr {$table_mw + $fixed_mw - $power_mw}]
set text [format "sum  %.3f mW in the table + %.3f mW fixed SRAM = %.3f mW against power_mw %.3f mW, off by %.3f mW (limit 0.05)" \
  $table_mw $fixed_mw [expr {$table_mw + $fixed_mw}] $power_mw $difference]
if {abs($difference) > 0.05} { fail $text }
puts "\npass  $text"
