# Clock gating of a placed or routed layout: registers behind a gate, gates, and the ungated groups
# It runs in openroad from the repository root on the DEF that CHECK_DEF names, and exits 1 when an
# ungated register fits no group below or a group has no register.
source flow/settings.tcl

read_layout $::env(CHECK_DEF)
set block [ord::get_db_block]

# registers that run on the free clock, by instance name, each group with its reason
set ungated_groups {
  {synchronizers} {*.u_sync.* *.u_*_sync.* *reset.sync_n* *.stage1* *.stage2*}
    "a synchronizer must sample on every edge"
  {reset distribution} {u_clk_reset.* u_axr_reset.* u_axw_reset.*}
    "the synchronized reset is pipelined on every edge"
  {stall registers} {u_stall.*}
    "the stall registers load the re-encoder's ready on every edge, and they make the gates' enables"
  {port registers} {u_ingress.par_ready_q* u_ingress.port_* u_merge.enc_*}
    "the port handshakes must answer on every edge, including while the pipeline stalls"
  {AXI read side} {u_fetch.*}
    "the AXI read side runs free, since read data arrive whether or not the pipeline stalls"
  {AXI write side} {u_writeback.*}
    "the AXI write side runs free, since the fabric's ready and responses arrive whether or not the pipeline stalls"
  {SRAM wrappers} {u_window.bank?.* u_recon.wbuf?.* u_intra.topline.* u_ingress.delay.*}
    "the wrapper loads the last read word in the cycle after a read, when the macro's own clock gate may already be shut, and its enable carries the stall"
  {AHB slave and registers} {u_regs.*}
    "the AHB slave runs on hclk, and the register file takes writes whether or not the pipeline stalls"
}

# clock of a register: the nearest clock gate above it, or the clock port
set source_of {}
proc clock_source {net} {
  if {[dict exists $::source_of [$net getName]]} { return [dict get $::source_of [$net getName]] }
  set result none
  foreach bterm [$net getBTerms] { set result port:[$bterm getName] }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set result [clock_source [[$inst findITerm A] getNet]]
    } elseif {[string match ICG* $master]} {
      set result gate:[$inst getName]
    }
  }
  dict set ::source_of [$net getName] $result
  return $result
}

set registers 0
set gated 0
set gates {}
set ungated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
    continue
  }
  incr registers
  set net [[$inst findITerm CLK] getNet]
  set source [expr {$net eq "NULL" ? "none" : [clock_source $net]}]
  if {[string match gate:* $source]} {
    incr gated
  } else {
    lappend ungated [list [$inst getName] $source]
  }
}

set failures 0
puts [format "registers %d, behind a clock gate %d (%.1f%%), clock gates %d" \
  $registers $gated [expr {$registers ? 100.0 * $gated / $registers : 0}] [llength $gates]]
if {!$registers || ![llength $gates]} {
  puts "FAIL  no registers or no clock gates"
  incr failures
}

# each ungated register in the first group that names it
set counts {}
set unexplained {}
foreach entry $ungated {
  lassign $entry name source
  set found ""
  foreach {group patterns reason} $ungated_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set found $group; break }
    }
    if {$found ne ""} break
  }
  if {$found eq ""} {
    lappend unexplained "$name ($source)"
  } else {
    dict incr counts $found
  }
}

puts [format "%-26s %9s  %s" group registers reason]
foreach {group patterns reason} $ungated_groups {
  set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
  puts [format "%-26s %9d  %s" $group $count $reason]
  if {!$count} {
    puts "FAIL  the group $group has no ungated register"
    incr failures
  }
}
if {[llength $unexplained]} {
  puts "FAIL  [llength $unexplained] ungated registers fit no group, such as:"
  foreach name [lrange $unexplained 0 [expr {[info exists ::env(LIST_ALL)] ? "end" : 19}]] { puts "  $name" }
  incr failures
}
if {$failures} { exit 1 }
puts "pass  every ungated register has its reason"
