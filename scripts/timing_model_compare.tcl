# The block's Liberty models against its flat timing: each port's worst setup slack at SS and hold
# slack at FF, and each clock's insertion, from the tables of scripts/timing_model_side.tcl
# usage: tclsh scripts/timing_model_compare.tcl FOLDER SS_LIB FF_LIB; exits 1 on any failure
lassign $argv folder ss_lib ff_lib
set tolerance 2.0

set failures 0
proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}
proc read_file {path} { set in [open $path]; set text [read $in]; close $in; return $text }

proc read_table {path} {
  if {![file exists $path]} { error "no table $path" }
  set table {}
  foreach line [split [read_file $path] \n] {
    if {$line eq ""} continue
    switch -- [lindex $line 0] {
      port {
        if {[llength $line] != 6} { error "unread line in $path: $line" }
        lassign $line - name direction setup hold check
        dict set table port $name [list $direction $setup $hold $check]
      }
      reference { dict set table reference [lindex $line 1] [lrange $line 2 end] }
      insertion { dict set table insertion [lindex $line 1] [lindex $line 2] [lrange $line 3 end] }
      default { error "unread line in $path: $line" }
    }
  }
  if {![dict exists $table port]} { error "no ports in $path" }
  return $table
}

# A clock pin's clock tree path arcs in a Liberty model: {min|max {index values}} of the rising edge
proc clock_tree_paths {lib_file clock} {
  set text [read_file $lib_file]
  set templates {}
  foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} { error "no pin $clock in $lib_file" }
  set paths {}
  foreach {- bound template values} [regexp -all -inline \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
      [string range $text $start [string first "pin(" $text $start+5]]] {
    dict set paths $bound [list [dict get $templates $template] [split $values ,]]
  }
  if {[dict size $paths] != 2} { error "no clock tree path arcs for $clock in $lib_file" }
  return $paths
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

set flat [dict create ss [read_table $folder/flat_ss.tsv] ff [read_table $folder/flat_ff.tsv]]
set model [dict create ss [read_table $folder/model_ss.tsv] ff [read_table $folder/model_ff.tsv]]
set libs [dict create ss $ss_lib ff $ff_lib]

# Ports: setup at SS, hold at FF. A set_max_delay -ignore_clock_latency bound leaves the block's
# clock insertion out, but a Liberty check arc holds it, so the model cannot show the bounded paths as
# the constraints bound them. Setup is therefore compared on the paths that end on a check, and a
# port whose worst setup path on either side ends on a bound is listed with both sides' worst slack.
set bounded {}
foreach {corner check column} {ss setup 1 ff hold 2} {
  set flat_ports [dict get $flat $corner port]
  set model_ports [dict get $model $corner port]
  set compared 0
  set differences {}
  dict for {name row} $flat_ports {
    if {![dict exists $model_ports $name]} { fail "$name is missing from the model's context"; continue }
    set model_row [dict get $model_ports $name]
    if {$check eq "setup"} {
      set on_bound 0
      foreach side_row [list $row $model_row] {
        lassign $side_row - worst - on_check
        if {$worst ne "none" && ($on_check eq "none" || $worst < $on_check)} { set on_bound 1 }
      }
      if {$on_bound} {
        set flat_worst [lindex $row 1]
        set model_worst [lindex $model_row 1]
        lappend bounded [format "%-16s %8s %8s %8s" $name $flat_worst $model_worst \
          [expr {$flat_worst eq "none" || $model_worst eq "none" ? "-" : [format %.2f [expr {$model_worst - $flat_worst}]]}]]
      }
      set column 3
    }
    set flat_slack [lindex $row $column]
    set model_slack [lindex $model_row $column]
    if {$flat_slack eq "none" && $model_slack eq "none"} continue
    if {$flat_slack eq "none" || $model_slack eq "none"} {
      fail [format "%-16s %s at %s: flat %s, model %s" $name $check $corner $flat_slack $model_slack]
      continue
    }
    incr compared
    set difference [expr {$model_slack - $flat_slack}]
    lappend differences [expr {abs($difference)}]
    if {abs($difference) > $tolerance} {
      fail [format "%-16s %s at %s: flat %.2f, model %.2f, %+.2f ps" $name $check $corner $flat_slack $model_slack $difference]
    }
  }
  set differences [lsort -real $differences]
  puts [format "%-5s at %s  ports %3d  median %.2f ps  largest %.2f ps  within %.1f ps %d" $check [string toupper $corner] \
    $compared [lindex $differences [expr {[llength $differences] / 2}]] [lindex $differences end] $tolerance \
    [llength [lmap d $differences { if {$d > $tolerance} continue; set d }]]]
}
puts "\nsetup at SS of the ports whose worst path ends on a set_max_delay -ignore_clock_latency bound,"
puts "listed and not compared, since the model's arcs hold the clock insertion that these bounds leave out"
puts [format "%-16s %8s %8s %8s" port flat model model-flat]
foreach line $bounded { puts $line }

# clock insertion without the derates: the arrival at the model's clock pin and its clock tree path
# at that pin's slew, against the earliest and latest register in flat timing
puts "\nclock insertion without the derates (ps)"
puts [format "%-5s %-6s %9s %9s %9s %9s" clock corner "flat min" "model min" "flat max" "model max"]
foreach corner {ss ff} {
  dict for {clock values} [dict get $flat $corner insertion] {
    lassign [dict get $values ideal] flat_min flat_max
    lassign [dict get $model $corner insertion $clock pin] early late slew_min slew_max
    set paths [clock_tree_paths [dict get $libs $corner] $clock]
    set model_min [expr {$early + [interpolate [dict get $paths min] $slew_min]}]
    set model_max [expr {$late + [interpolate [dict get $paths max] $slew_max]}]
    puts [format "%-5s %-6s %9.2f %9.2f %9.2f %9.2f" $clock [string toupper $corner] $flat_min $model_min $flat_max $model_max]
    foreach bound {min max} {
      set difference [expr "\$model_$bound - \$flat_$bound"]
      if {abs($difference) > $tolerance} { fail [format "%s insertion %s at %s: %+.2f ps" $clock $bound $corner $difference] }
    }
  }
}
foreach corner {ss ff} {
  dict for {clock values} [dict get $flat $corner insertion] {
    puts [format "%-5s %-6s with the derates, flat timing reads %.2f to %.2f" $clock [string toupper $corner] {*}[dict get $values derated]]
  }
}

if {$failures} {
  puts "\n$failures differences beyond $tolerance ps"
  exit 1
}
puts "\nthe models agree with flat timing within $tolerance ps"
