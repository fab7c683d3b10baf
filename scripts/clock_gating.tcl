# Clock gating of a placed or routed layout: registers behind a gate, gates, and the registers that
# see every edge on a stream that never stalls
# It runs in openroad from the repository root on the DEF that CHECK_DEF names, and exits 1 when a
# register that sees every edge fits no group below, a group has no register, or a gate's test
# enable is not scan_en.
source flow/settings.tcl

read_layout $::env(CHECK_DEF)
set block [ord::get_db_block]

# Registers that see every edge, by instance name, each group with its reason. A register sees
# every edge when it is on the free clock, or behind a gate whose enable is a stall register's
# output alone, which the reference workload never lowers.
set every_edge_groups {
  {synchronizers} {*_sync.stage1* *_sync.stage2* *reset.sync_n*}
    "a synchronizer must sample on every edge"
  {reset distribution} {u_clk_reset.* u_axr_reset.* u_axw_reset.*}
    "the synchronized reset is pipelined on every edge"
  {stall registers} {u_stall.*}
    "the stall registers load the re-encoder's ready on every edge, and they make the gates' enables"
  {AHB slave} {clock:hclk}
    "the AHB slave runs on hclk and must answer the bus on every edge"
  {register file handshake} {u_regs.file_state* u_regs.acknowledge* u_regs.armed* u_regs.enable* u_regs.commit_request* u_regs.commits_in_flight* u_regs.error_flags* u_regs.clk_up*}
    "the file's handshake state follows the synchronized request, and the commit count and error flags take events from the pipeline and the AXI units in any cycle"
  {parser port} {u_ingress.par_ready_q* u_ingress.hunting* u_ingress.arrive_beat* u_ingress.port_*}
    "the parser port registers answer the handshake on every edge, and they keep the port clock within 30 ps of the mean arrival"
  {re-encoder port} {u_merge.enc_*}
    "the re-encoder port registers answer the handshake on every edge and read 0 between beats, and they keep the port clock within 30 ps of the mean arrival"
  {AXI read port} {u_fetch.axr_araddr* u_fetch.axr_arlen* u_fetch.ar_valid* u_fetch.rready_q* u_fetch.beat_valid* u_fetch.beat_data* u_fetch.beat_error* u_fetch.beat_last*}
    "the AXI read pin registers and handshakes answer on every edge and keep the port clock within 30 ps of the mean arrival"
  {AXI read control} {u_fetch.intake_valid* u_fetch.intake_step* u_fetch.queue_write* u_fetch.queue_read* u_fetch.queue_launch* u_fetch.flight_write* u_fetch.flight_read* u_fetch.done_seen* u_fetch.last_linear* u_fetch.picture_active* u_fetch.base_busy* u_fetch.base_step* u_fetch.miss_state* u_fetch.miss_busy* u_fetch.miss_launched* u_fetch.tag_write* u_fetch.tag_read* u_fetch.beat_count* u_fetch.beat_write* u_fetch.beat_read* u_fetch.landed_columns* u_fetch.miss_landed* u_fetch.read_error* u_fetch.refill_limit*}
    "the read side's pointers, counters and state run whether or not the pipeline stalls, and the refill limit follows the read position on every edge"
  {AXI write port} {u_writeback.awvalid_q* u_writeback.address_pointer* u_writeback.axw_awaddr* u_writeback.wvalid_q* u_writeback.data_read_pointer* u_writeback.axw_wdata* u_writeback.axw_wlast* u_writeback.bready_q* u_writeback.response_error*}
    "the AXI write pin registers and handshakes answer on every edge and keep the port clock within 30 ps of the mean arrival"
  {AXI write control} {u_writeback.tile_ready* u_writeback.read_pending* u_writeback.response_retire* u_writeback.write_error* u_writeback.data_write_pointer*}
    "the write side's ready, one-cycle pulses and the three-flop data pointer load on every edge"
  {SRAM read flags} {u_window.bank?.read_pending* u_recon.wbuf?.read_pending* u_intra.topline.read_pending* u_ingress.delay.read_pending*}
    "each wrapper's read flag must fall in the cycle after a read, and it opens the gate of the held word"
  {ingress control} {u_ingress.occupancy* u_ingress.level_out_valid* u_ingress.level_skid_valid* u_ingress.inter_valid* u_ingress.intra_valid*}
    "valid bits and the slot counter, which downstream units clear in any cycle"
  {JND control} {u_jnd.input_valid* u_jnd.beat_count* u_jnd.compute_valid* u_jnd.strength_valid*}
    "valid bits and the beat counter"
  {mark control} {u_mark.next_valid* u_mark.issue_valid* u_mark.product_valid* u_mark.mark_valid* u_mark.commit_pulse*}
    "valid bits, and the commit pulse, which must fall one edge after the commit"
  {merge control} {u_merge.w_low_valid* u_merge.w_write* u_merge.w_read* u_merge.w_count* u_merge.change_valid* u_merge.change_skid_valid* u_merge.sum_valid* u_merge.full* u_merge.write_entry* u_merge.read_entry* u_merge.emit_beat* u_merge.header_pending* u_merge.header_ahead* u_merge.delay_free* u_merge.select_*}
    "valid bits, buffer flags, pointers, the emit counter and the slot-free pulse; the seven select flops load every cycle, and a gate of their own would draw about what it saves"
  {window control} {u_window.queue_head* u_window.queue_tail* u_window.queue_count* u_window.slot_wait* u_window.accept_pointer* u_window.output_pointer* u_window.geometry_pointer* u_window.geometry_busy* u_window.geometry_step* u_window.geometry_slot* u_window.next_valid* u_window.current_active* u_window.current_row* u_window.current_address* u_window.current_bank* u_window.access_valid* u_window.data_valid* u_window.out_valid* u_window.window_mb_done*}
    "refill queue pointers, slot pointers, the geometry sequencer, the row counters and valid bits, which take pushes, bank writes, block takes and rows from separate sources"
  {interpolator control} {u_interp.in_block* u_interp.block_write* u_interp.block_read* u_interp.stage?_valid* u_interp.out_valid* u_interp.skid_valid*}
    "valid bits and the descriptor pointers"
  {reconstruction control} {u_recon.pred_pointer* u_recon.column_pointer* u_recon.edge_valid* u_recon.tile_valid* u_recon.read_select*}
    "ring pointers that make every row gate's enable, the edge valid that must fall after the last column, the tile valid that clears on the write master's ready, and one select flop"
  {forward transform control} {u_fdct.bank_full* u_fdct.expected_seq* u_fdct.fill_bank* u_fdct.pred_valid*}
    "the prediction input's bank flags, expected sequence and valid, which the transform's own stages clear in any cycle"
  {intra control} {u_intra.next_valid* u_intra.reference_valid* u_intra.pred_valid* u_intra.read_tag* u_intra.fetch_step*}
    "valid bits that clear on another unit's ready, the read tag that returns to none every cycle, and the two-flop prefetch counter"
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
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set result [clock_source [[$inst findITerm A] getNet]]
    } elseif {[string match ICG* $master]} {
      set result gate:[$inst getName]
    }
  }
  dict set ::source_of [$net getName] $result
  return $result
}

# what drives a net through buffers and inverters: a register or cell instance, or a port
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return port:[$bterm getName] } }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { return inst:[$inst getName] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return none }
  }
  return none
}

# gates, by the source of their enable
set gates {}
set stall_gates {}
set failures 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gates $inst
  set enable [[$inst findITerm ENA] getNet]
  set source [expr {$enable eq "NULL" ? "none" : [driver_through_buffers $enable]}]
  if {[string match inst:u_stall.run_* $source]} { dict set stall_gates [$inst getName] $source }
  set test [[$inst findITerm SE] getNet]
  set test_source [expr {$test eq "NULL" ? "none" : [driver_through_buffers $test]}]
  if {$test_source ne "port:scan_en"} {
    puts "FAIL  the test enable of [$inst getName] comes from $test_source, not scan_en"
    incr failures
  }
}

set registers 0
set data_gated 0
set every_edge {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
  if {[string match ICG* [$master getName]]} continue
  incr registers
  set net [[$inst findITerm CLK] getNet]
  set source [expr {$net eq "NULL" ? "none" : [clock_source $net]}]
  if {[string match gate:* $source] && ![dict exists $stall_gates [string range $source 5 end]]} {
    incr data_gated
  } else {
    lappend every_edge [list [$inst getName] $source]
  }
}

set on_stall 0
foreach entry $every_edge { if {[string match gate:* [lindex $entry 1]]} { incr on_stall } }
puts [format "registers %d, clock gates %d (%d of them on a stall register alone)" \
  $registers [llength $gates] [dict size $stall_gates]]
puts [format "behind a gate on data %d (%.1f%%), behind a stall-only gate %d, on a free clock %d" \
  $data_gated [expr {$registers ? 100.0 * $data_gated / $registers : 0}] $on_stall \
  [expr {[llength $every_edge] - $on_stall}]]
if {!$registers || ![llength $gates]} {
  puts "FAIL  no registers or no clock gates"
  incr failures
}

# each register that sees every edge in the first group that names it
set counts {}
set unexplained {}
foreach entry $every_edge {
  lassign $entry name source
  set found ""
  foreach {group patterns reason} $every_edge_groups {
    foreach pattern $patterns {
      if {[string match clock:* $pattern]} {
        if {$source eq "port:[string range $pattern 6 end]"} { set found $group; break }
      } elseif {[string match $pattern $name]} { set found $group; break }
    }
    if {$found ne ""} break
  }
  if {$found eq ""} {
    lappend unexplained "$name ($source)"
  } else {
    dict incr counts $found
  }
}

puts [format "%-30s %9s  %s" "every edge" registers reason]
foreach {group patterns reason} $every_edge_groups {
  set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
  puts [format "%-30s %9d  %s" $group $count $reason]
  if {!$count} {
    puts "FAIL  the group $group has no register that sees every edge"
    incr failures
  }
}
if {[llength $unexplained]} {
  puts "FAIL  [llength $unexplained] registers that see every edge fit no group, such as:"
  foreach name [lrange $unexplained 0 [expr {[info exists ::env(LIST_ALL)] ? "end" : 19}]] { puts "  $name" }
  incr failures
}
if {$failures} { exit 1 }
puts "pass  every register that sees every edge has its reason, and every gate's test enable is scan_en"
