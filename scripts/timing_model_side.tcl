# One side of the timing-model check, at one corner, in a timer session of its own:
#   flat   the hand-off netlist with its SPEF under the functional constraints
#   model  the block as one Liberty cell in a context of ports that carries the same clocks,
#          drivers, loads, derates and port budgets
# Each port's worst setup and hold slack and each clock's insertion go to a table that
# scripts/timing_model_compare.tcl compares.
# environment: MODEL_SIDE (flat, model), MODEL_CORNER (ss, ff), MODEL_PACKAGE (hand-off folder),
#   MODEL_LIB (the model side's Liberty view), MODEL_REFERENCE (the flat side's table, model side only),
#   MODEL_OUT (this side's table), SDC_FUNC (functional constraints), and the layout settings' PLATFORM_DIR
source flow/settings.tcl
source flow/backend_settings.tcl
set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set package $::env(MODEL_PACKAGE)
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
set clocks {clk hclk}

# ports of the block, in the netlist's order, with their widths
proc netlist_ports {netlist} {
  set ports {}
  set in [open $netlist]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction - msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    } elseif {[llength $ports] && [regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $in
  if {![llength $ports]} { error "no ports read from $netlist" }
  return $ports
}

# The earliest and latest clock arrival at a pin in ps, from the timer's report
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-\\d.e]+):(\[-\\d.e]+)" $text -> early late]} {
    error "no arrival of $clock read at [get_full_name $pin]: $text"
  }
  list $early $late
}

if {$side eq "flat"} {
  foreach lib $libs { read_liberty $lib }
  read_verilog $package/wme.v
  link_design wme
  read_spef $package/wme_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
} else {
  # the context: one instance of the block, each of its pins on a port of the same name
  set ports [netlist_ports $package/wme.v]
  set context $::env(MODEL_OUT).v
  set out [open $context w]
  puts $out "module wme_context ([join [lmap port $ports { lindex $port 1 }] {, }]);"
  foreach port $ports {
    lassign $port direction name msb lsb
    puts $out "  $direction [expr {$msb eq {} ? {} : "\[$msb:$lsb\] "}]$name;"
  }
  puts $out "  wme u_wme ([join [lmap port $ports { format .%s(%s) [lindex $port 1] [lindex $port 1] }] {, }]);"
  puts $out endmodule
  close $out

  # the Liberty view, and the kit's buffers that the constraints name as port drivers
  read_liberty $::env(MODEL_LIB)
  foreach lib $libs { if {[string match *INVBUF_RVT* $lib]} { read_liberty $lib } }
  read_verilog $context
  link_design wme_context

  # The budgets' reference is a register inside the block, at the mean clock arrival. The context has
  # none, so each budget is moved by that register's arrival from the flat side's table: late for
  # the setup budgets, early for hold, as the flat timing's path reports take them.
  set reference {}
  set in [open $::env(MODEL_REFERENCE)]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "reference"} { dict set reference [lindex $line 1] [lrange $line 3 4] }
  }
  close $in
  foreach clock $clocks {
    if {![dict exists $reference $clock]} { error "the flat table gives no reference arrival of $clock" }
  }
  set text [read [set in [open $::env(SDC_FUNC)]]][close $in]
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s} $line] || [regexp {_outside \[at_mean_arrival} $line]} continue
    if {[regexp {^\s*set_(input|output)_delay \{\*\}\$(\w+)_outside -(max|min) ([-\d.]+) (.*)$} $line -> kind clock bound budget target]} {
      lassign [dict get $reference $clock] early late
      set arrival [expr {$bound eq "max" ? $late : $early}]
      set delay [expr {$kind eq "input" ? $budget + $arrival : $budget - $arrival}]
      set line "set_${kind}_delay -clock $clock -$bound [format %.3f $delay] $target"
    } elseif {[regexp {_outside} $line]} {
      error "a port budget line the check cannot read: $line"
    }
    lappend lines $line
  }
  set sdc $::env(MODEL_OUT).sdc
  set out [open $sdc w]
  puts $out [join $lines \n]
  close $out
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Each port: the worst setup and hold slack of the paths through it, and the worst setup slack of
# the paths that end on a check rather than on a set_max_delay bound, "none" where there are no such
# paths. The flat side reads the ports' slack, which takes a few minutes where a path search for each
# port would take twenty, and reads the setup slack again with the bounded paths made false. The
# small context searches the paths, one for each path group, since a port without any reads a slack
# there.
proc port_slack {port delay} {
  set slack [get_property $port slack_$delay]
  expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : "none"}
}

set rows {}
set row_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks} continue
  lappend row_ports $port
  set row [list port $name [get_property $port direction]]
  if {$side eq "flat"} {
    lappend row [port_slack $port max] [port_slack $port min]
  } else {
    set worst [dict create max none min none check none]
    foreach delay {max min} {
      foreach end [find_timing_paths -through $port -path_delay $delay -group_path_count 1] {
        if {[$end is_unconstrained]} continue
        set slack [format %.2f [expr {[$end slack] * 1e12}]]
        set keys [expr {$delay eq "max" && ![$end is_path_delay] ? {max check} : $delay}]
        foreach key $keys {
          if {[dict get $worst $key] eq "none" || $slack < [dict get $worst $key]} { dict set worst $key $slack }
        }
      }
    }
    lappend row [dict get $worst max] [dict get $worst min] [dict get $worst check]
  }
  lappend rows $row
}

if {$side eq "flat"} {
  set text [read [set in [open $::env(SDC_FUNC)]]][close $in]
  set bounds 0
  foreach line [split $text \n] {
    if {![regexp {^\s*set_max_delay\s} $line]} continue
    if {![regexp {^\s*set_max_delay\s+[-\d.]+\s+(-ignore_clock_latency\s+)?(-(from|to|through)\s.*)$} $line -> - targets]} {
      error "a delay bound the check cannot read: $line"
    }
    eval set_false_path -setup $targets
    incr bounds
  }
  if {!$bounds} { error "no set_max_delay bound read from $::env(SDC_FUNC)" }
  # A port without constrained paths reads a slack again once the bounds are false paths, so it
  # keeps none, and a port whose check paths read worse than all its paths did is an error.
  set rows [lmap row $rows port $row_ports {
    set worst [lindex $row 3]
    set on_check [expr {$worst eq "none" ? "none" : [port_slack $port max]}]
    if {$on_check ne "none" && $on_check < $worst - 0.01} {
      error "[get_full_name $port] reads $on_check ps on its check paths, below its worst path's $worst ps"
    }
    linsert $row end $on_check
  }]
}

set out [open $::env(MODEL_OUT) w]
foreach row $rows { puts $out $row }

# Each clock: the budgets' reference arrival and the earliest and latest arrival at the registers'
# clock pins, with the derates and without (flat side), or the arrival and slew at the instance's
# clock pin without the derates (model side). The model's clock tree path arcs hold the insertion
# beyond that pin without the derates, against its slew.
proc clock_range {clock} {
  set earliest {}
  set latest {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lassign [clock_arrival $pin $clock] early late
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
    if {$latest eq "" || $late > $latest} { set latest $late }
  }
  list $earliest $latest
}

if {$side eq "flat"} {
  foreach clock $clocks {
    set reference [lindex [at_mean_arrival $clock] end]
    lassign [clock_arrival $reference $clock] early late
    puts $out [list reference $clock [get_full_name $reference] $early $late]
    puts $out [list insertion $clock derated {*}[clock_range $clock]]
  }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock $clocks {
  if {$side eq "flat"} {
    puts $out [list insertion $clock ideal {*}[clock_range $clock]]
  } else {
    set pin [get_pins u_wme/$clock]
    puts $out [list insertion $clock pin {*}[clock_arrival $pin $clock] \
      [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]]
  }
}
close $out
puts "wrote $::env(MODEL_OUT)"
