# Cells, registers and cell area by unit, from the cell usage of a synthesis that keeps each unit's
# level, against the flat netlist's total
# usage: tclsh scripts/unit_cells.tcl UNITS_USAGE FLAT_USAGE
lassign $argv units_file flat_file

proc read_usage {file} {
  set modules {}
  set module ""
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
      set module $name
      dict set modules $module {cells 0 area 0.0 registers 0 gates 0 macros 0}
    } elseif {$module eq ""} {
      continue
    } elseif {[regexp {^\s+(\d+)\s+([0-9.]+) cells$} $line -> count area]} {
      dict set modules $module cells $count
      dict set modules $module area $area
    } elseif {[regexp {^\s+(\d+)\s+[0-9.]+\s+(\S+)$} $line -> count cell]} {
      if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} { dict set modules $module registers [expr {[dict get $modules $module registers] + $count}] }
      if {[string match ICG* $cell]} { dict set modules $module gates [expr {[dict get $modules $module gates] + $count}] }
      if {[string match fake* $cell]} { dict set modules $module macros [expr {[dict get $modules $module macros] + $count}] }
    }
  }
  close $in
  return $modules
}

set units [read_usage $units_file]
set flat [read_usage $flat_file]
if {![dict exists $units wme] || ![dict exists $flat wme] || [dict size $units] < 2} {
  puts stderr "the cell usage files hold no units or no top"
  exit 1
}

puts [format "%-16s %8s %8s %6s %6s %10s" unit cells registers gates SRAMs "area um2"]
set totals {cells 0 registers 0 gates 0 macros 0 area 0.0}
foreach module [lsort [dict keys $units]] {
  if {$module eq "design hierarchy"} continue
  set entry [dict get $units $module]
  set label [expr {$module eq "wme" ? "top level" : $module}]
  puts [format "%-16s %8d %8d %6d %6d %10.1f" $label [dict get $entry cells] [dict get $entry registers] \
    [dict get $entry gates] [dict get $entry macros] [dict get $entry area]]
  foreach key {cells registers gates macros} { dict incr totals $key [dict get $entry $key] }
  dict set totals area [expr {[dict get $totals area] + [dict get $entry area]}]
}
puts [format "%-16s %8d %8d %6d %6d %10.1f" "all units" [dict get $totals cells] [dict get $totals registers] \
  [dict get $totals gates] [dict get $totals macros] [dict get $totals area]]
set entry [dict get $flat wme]
puts [format "%-16s %8d %8d %6d %6d %10.1f" "flat netlist" [dict get $entry cells] [dict get $entry registers] \
  [dict get $entry gates] [dict get $entry macros] [dict get $entry area]]
