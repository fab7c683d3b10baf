# The hand-off abstract against the routed layout and the netlist: the same ports with the same
# direction, edge and layer, an L-shaped outline, and obstructions over the L that leave the notch free
# usage: tclsh scripts/check_abstract.tcl LEF DEF NETLIST; exits 1 on any failure
lassign $argv lef_file def_file netlist_file

# outline, from the layout settings
set side 172.80
set width [expr {2 * $side}]
set notch_x $side
set notch_y [expr {$side / 2}]
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set tolerance 0.01

set failures 0
proc result {name ok detail} {
  puts [format "%-5s %-20s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}
proc read_file {path} { set in [open $path]; set text [read $in]; close $in; return $text }

# edge of a pin by the centre of its shape
proc edge {x y} {
  set t $::tolerance
  if {abs($x) < 0.5} { return west }
  if {abs($y) < 0.5} { return south }
  if {abs($x - $::notch_x) < 0.5 && $y > $::notch_y - $t} { return "notch west" }
  if {abs($y - $::notch_y) < 0.5 && $x > $::notch_x - $t} { return "notch south" }
  if {abs($y - $::side) < 0.5} { return north }
  if {abs($x - $::width) < 0.5} { return east }
  return inside
}

# LEF: pins with direction, layer and centre, the size, and the obstruction rectangles by layer
set lef {}
set lef_supplies {}
set obstructions {}
set size {}
set pin ""
set section ""
set layer ""
foreach line [split [read_file $lef_file] \n] {
  set line [string trim $line]
  if {[regexp {^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> w h]} { set size [list $w $h] }
  if {[regexp {^PIN\s+(\S+)} $line -> pin]} { set section pin; dict set lef $pin {direction {} layer {} x {} y {}} }
  if {$section eq "pin" && [regexp {^DIRECTION\s+(\w+)} $line -> direction]} { dict set lef $pin direction [string tolower $direction] }
  if {$section eq "pin" && [regexp {^USE\s+(POWER|GROUND)} $line]} { lappend lef_supplies $pin }
  if {$line eq "OBS"} { set section obs }
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    if {$section eq "pin"} { dict set lef $pin layer $layer }
  }
  if {[regexp {^RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
    if {$section eq "pin" && [dict get $lef $pin x] eq ""} {
      dict set lef $pin x [expr {($x0 + $x1) / 2.0}]
      dict set lef $pin y [expr {($y0 + $y1) / 2.0}]
    } elseif {$section eq "obs"} {
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    }
  }
  if {$section eq "pin" && $line eq "END $pin"} { set section "" }
}

# DEF: pins with direction, layer and placed centre, read line by line from the PINS section
set def {}
set def_supplies {}
set in [open $def_file]
set in_pins 0
set block ""
while {[gets $in line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
  if {[regexp {^PINS \d+} $line]} { set in_pins 1; continue }
  if {!$in_pins} continue
  if {[regexp {^END PINS} $line]} break
  append block $line " "
  if {![string match "*;" [string trim $line]] || ![regexp {(FIXED|PLACED)} $block]} continue
  regexp {^\s*- (\S+)} $block -> name
  if {[regexp {USE (POWER|GROUND)} $block]} {
    lappend def_supplies $name
    set block ""
    continue
  }
  regexp {DIRECTION (\w+)} $block -> direction
  regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $block -> layer ax0 ay0 ax1 ay1
  regexp {(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $block -> px py
  set x [expr {double($px + ($ax0 + $ax1) / 2.0) / $dbu}]
  set y [expr {double($py + ($ay0 + $ay1) / 2.0) / $dbu}]
  dict set def $name [list direction [string tolower $direction] layer $layer x $x y $y]
  set block ""
}
close $in

# netlist: the top module's ports, bit by bit, from its declarations one a line
set netlist {}
set in [open $netlist_file]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7_75t_\w+|fakeram\w*|fakeregfile\w*)\s} $line]} break
  if {![regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);} $line -> direction range names]} continue
  foreach name [split [string map {" " ""} $names] ,] {
    set name [string trimleft $name \\]
    if {$range eq ""} {
      dict set netlist $name $direction
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set i [expr {min($high, $low)}]} {$i <= max($high, $low)} {incr i} { dict set netlist "$name\[$i\]" $direction }
    }
  }
}
close $in

# supplies: the same in the LEF and the DEF, and none in the netlist
set lef_supplies [lsort -unique $lef_supplies]
set def_supplies [lsort -unique $def_supplies]
result supplies [expr {[llength $lef_supplies] == 2 && $lef_supplies eq $def_supplies}] "LEF [join $lef_supplies { }], DEF [join $def_supplies { }]"
foreach name $lef_supplies { dict unset lef $name }

# the same signal ports in all three
set lef_names [lsort [dict keys $lef]]
set def_names [lsort [dict keys $def]]
set net_names [lsort [dict keys $netlist]]
result ports [expr {[llength $lef_names] > 0 && $lef_names eq $def_names && $lef_names eq $net_names}] \
  "[llength $lef_names] in the LEF, [llength $def_names] in the DEF, [llength $net_names] in the netlist"

# direction, layer and edge of each
set wrong {}
foreach name $lef_names {
  if {![dict exists $def $name] || ![dict exists $netlist $name]} { lappend wrong "$name missing"; continue }
  set l [dict get $lef $name]
  set d [dict get $def $name]
  if {[dict get $l direction] ne [dict get $d direction] || [dict get $l direction] ne [dict get $netlist $name]} {
    lappend wrong "$name direction"
  }
  if {[dict get $l layer] ne [dict get $d layer]} { lappend wrong "$name layer [dict get $l layer] against [dict get $d layer]" }
  set lef_edge [edge [dict get $l x] [dict get $l y]]
  set def_edge [edge [dict get $d x] [dict get $d y]]
  if {$lef_edge ne $def_edge || $lef_edge eq "inside"} { lappend wrong "$name edge $lef_edge against $def_edge" }
}
result pins [expr {![llength $wrong]}] "[llength $wrong] differ[expr {[llength $wrong] ? {: } : {}}][join [lrange $wrong 0 4] {, }]"

# outline: the box of the L
lassign $size w h
result outline [expr {$size ne "" && abs($w - $width) < $tolerance && abs($h - $side) < $tolerance}] "SIZE $w BY $h"

# obstructions: every routing layer covered over both arms of the L, nothing in the notch
set arms [list [list 0 0 $notch_x $side] [list $notch_x 0 $width $notch_y]]
proc covers {rects box} {
  lassign $box bx0 by0 bx1 by1
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x0 <= $bx0 + $::tolerance && $y0 <= $by0 + $::tolerance && $x1 >= $bx1 - $::tolerance && $y1 >= $by1 - $::tolerance} { return 1 }
  }
  return 0
}
set uncovered {}
set in_notch {}
foreach layer $routing_layers {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  foreach arm $arms { if {![covers $rects $arm]} { lappend uncovered $layer } }
}
dict for {layer rects} $obstructions {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x1 > $notch_x + $tolerance && $y1 > $notch_y + $tolerance} { lappend in_notch $layer }
  }
}
result obstructions [expr {![llength $uncovered]}] "layers not covered over the L: [lsort -unique $uncovered]"
result notch_free [expr {![llength $in_notch]}] "layers with an obstruction in the notch: [lsort -unique $in_notch]"

puts "$failures failed"
exit [expr {$failures > 0}]
