# Revision B: the weight hold, wired from spare cells in the metal and via layers alone
set eco_name "hold ECO"
source [file join [file dirname [info script]] spare_cells.tcl]

global_route -start_incremental

# Nets of the frozen layout that the fix reads
set in_data_7 [net_of [register u_ring_node.in_data_q\[7\]] Q]
set mu_write_enable [tap u_ring_node.cfg_mu\[0\] D {inv_1 A} {a22oi_1 B2}]
set mu_address_n [tap u_ring_node.cfg_mu\[0\] D {inv_1 A} {a22oi_1 B2} {inv_1 A} {nand2_1 B} {inv_1 A}]
set register_read_n [tap u_ring_node.ring_out_data\[7\] D {o21ai_1 B1} {o21ai_1 B1} {nand3_1 A}]
set ring_out_7 [net_of [register u_ring_node.ring_out_data\[7\]] D]
set capture [tap u_sequencer.cfg_mu_cdc_q\[0\] D {inv_1 A} {a22oi_1 B2}]
set take [tap u_sequencer.m_q\[0\] D {a21o_1 A1} {buf_1 A}]
set load_next [tap u_chan_input.bin_tags\[6\] D {o21ai_1 A1} {buf_1 A} {inv_1 A}]
set load_next_n [tap u_chan_input.bin_tags\[6\] D {o21ai_1 A1} {buf_1 A}]
set weights_first_n [net_of [register u_sequencer.weights_first_q] Q]
set first_tag_gate [tap_gate u_chan_input.bin_tags\[0\] D {o21ai_1 A1}]
if {[[$first_tag_gate findITerm A1] getNet] ne $weights_first_n} {
  fail "the first-pass tag of chan_input is not taken from the sequencer's weights_first_q"
}
set mu_keep [tap u_canceller.mu_q\[0\] D {inv_1 A} {a22oi_1 B2}]
set weight_ram [$block findInst u_weight_ram.u_macro]
set weight_write [net_of $weight_ram B_WEN]
if {[net_of $weight_ram B_MEN] ne $weight_write} {
  fail "the weight memory's B_MEN and B_WEN are on different nets"
}

# Ring node: HOLD in MU bit 7 and its read-back
set ring_hold_flop [spare ring_node sdfrbpq_1 0]
set ring_hold_load [spare ring_node mux2_1 0]
set ring_read_select [spare ring_node nor2_1 0]
set ring_read_mux [spare ring_node mux2_1 1]
set ring_hold [output $ring_hold_flop eco_ring_hold]
connect $ring_hold_load A0 $ring_hold
connect $ring_hold_load A1 $in_data_7
connect $ring_hold_load S $mu_write_enable
connect $ring_hold_flop D [output $ring_hold_load eco_ring_hold_next]
connect $ring_read_select A $register_read_n
connect $ring_read_select B $mu_address_n
connect $ring_read_mux A0 $ring_out_7
connect $ring_read_mux A1 $ring_hold
connect $ring_read_mux S [output $ring_read_select eco_ring_hold_read]
connect [register u_ring_node.ring_out_data\[7\]] D [output $ring_read_mux eco_ring_out_7]

# Sequencer: HOLD captured with the commit, HOLD in use, and the first-pass tag. The HOLD of the
# next spectrum is a multiplexer of three NAND gates, whose select and its complement are both at
# hand.
set captured_flop [spare sequencer sdfrbpq_1 0]
set captured_load [spare sequencer mux2_1 0]
set in_use_flop [spare sequencer sdfrbpq_1 1]
set in_use_load [spare sequencer mux2_1 1]
set next_captured [spare sequencer nand2_1 0]
set next_in_use [spare sequencer nand2_1 1]
set next_hold [spare sequencer nand2_1 2]
set first_select [spare sequencer nor2_1 0]
set first_invert [spare sequencer inv_1 0]
set hold_driver [spare sequencer buf_2 0]
set captured [output $captured_flop eco_hold_captured]
connect $captured_load A0 $captured
connect $captured_load A1 $ring_hold
connect $captured_load S $capture
connect $captured_flop D [output $captured_load eco_hold_captured_next]
set in_use [output $in_use_flop eco_hold_in_use]
connect $in_use_load A0 $in_use
connect $in_use_load A1 $captured
connect $in_use_load S $take
connect $in_use_flop D [output $in_use_load eco_hold_in_use_next]
connect $next_captured A $captured
connect $next_captured B $load_next
connect $next_in_use A $in_use
connect $next_in_use B $load_next_n
connect $next_hold A [output $next_captured eco_hold_next_captured]
connect $next_hold B [output $next_in_use eco_hold_next_in_use]
connect $first_select A $weights_first_n
connect $first_select B [output $next_hold eco_hold_next]
connect $first_invert A [output $first_select eco_first_pass]
connect $first_tag_gate A1 [output $first_invert eco_first_pass_n]
connect $hold_driver A $captured
set hold_new [output $hold_driver eco_hold_new]

# Canceller: HOLD taken with mu at stage 3, carried to stage 4, and the weight write enable
set stage_3_flop [spare canceller sdfrbpq_1 0]
set stage_4_flop [spare canceller sdfrbpq_1 1]
set stage_3_load [spare canceller mux2_1 0]
set write_invert [spare canceller inv_1 0]
set write_gate [spare canceller nor2_1 0]
set write_driver [spare canceller buf_2 0]
set stage_3_hold [output $stage_3_flop eco_hold_stage_3]
connect $stage_3_load A0 $hold_new
connect $stage_3_load A1 $stage_3_hold
connect $stage_3_load S $mu_keep
connect $stage_3_flop D [output $stage_3_load eco_hold_stage_3_next]
connect $stage_4_flop D $stage_3_hold
set stage_4_hold [output $stage_4_flop eco_hold_stage_4]
connect $write_invert A $weight_write
connect $write_gate A [output $write_invert eco_weight_write_n]
connect $write_gate B $stage_4_hold
connect $write_driver A [output $write_gate eco_weight_write_gated]
set gated_write [output $write_driver eco_weight_write]
connect $weight_ram B_WEN $gated_write
connect $weight_ram B_MEN $gated_write

# Resets: each flip-flop takes the reset net of the nearest register of its unit that has one
proc reset_net {flop unit} {
  set best ""
  foreach inst [$::block getInsts] {
    if {[string first "${unit}." [$inst getName]] != 0 || ![string match {*$_DFF*_PN0*} [$inst getName]]} continue
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL" || [string match *tiehi* [[[driver_of $net] getMaster] getName]] || ![has_room $net]} continue
    if {$best eq "" || [distance $inst $flop] < [distance $best $flop]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    fail "no register of $unit has a reset"
  }
  return [net_of $best RESET_B]
}

connect $ring_hold_flop RESET_B [reset_net $ring_hold_flop u_ring_node]
connect $captured_flop RESET_B [reset_net $captured_flop u_sequencer]
connect $in_use_flop RESET_B [reset_net $in_use_flop u_sequencer]
connect $stage_3_flop RESET_B [reset_net $stage_3_flop u_canceller]
connect $stage_4_flop RESET_B [reset_net $stage_4_flop u_canceller]

# Scan: each flip-flop goes into a chain just ahead of the nearest scan flip-flop on its own
# clock net, whose scan data it takes over. Synchronizer stages keep their links. The scan enable
# comes from the nearest scan flip-flop whose enable net has room.
set successors {}
proc stitch {flop} {
  set clock [net_of $flop CLK]
  set best ""
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || [string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    if {[string match *u_sync* [$inst getName]]} continue
    if {[lsearch -exact $::successors [$inst getName]] >= 0} continue
    set scan_net [[$inst findITerm SCD] getNet]
    if {$scan_net eq "NULL" || [[driver_of $scan_net] findITerm Q] eq "NULL"} continue
    if {$best eq "" || [distance $inst $flop] < [distance $best $flop]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    fail "no scan flip-flop shares [$clock getName] with [$flop getName]"
  }
  lappend ::successors [$best getName]
  set scan_data [net_of $best SCD]
  set scan_enable ""
  set nearest ""
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![has_room $net]} continue
    if {[string match *tie* [[[driver_of $net] getMaster] getName]]} continue
    if {$nearest eq "" || [distance $inst $flop] < [distance $nearest $flop]} {
      set nearest $inst
      set scan_enable $net
    }
  }
  if {$scan_enable eq ""} {
    fail "no scan enable net has room for [$flop getName]"
  }
  connect $flop SCD $scan_data
  connect $flop SCE $scan_enable
  connect $best SCD [net_of $flop Q]
  puts "Scan: [$flop getName] between [[driver_of $scan_data] getName] and [$best getName]"
}

foreach flop [list $ring_hold_flop $captured_flop $in_use_flop $stage_3_flop $stage_4_flop] {
  stitch $flop
}

# Chain report of the revised layout: each chain is walked back from a stitched flip-flop to its
# first one, as the flow's report names it, and gets one flip-flop more.
set file [open $::env(BASE_SCAN_REPORT)]
set chain_report [split [string trimright [read $file]] \n]
close $file
proc chain_head {flop} {
  set head $flop
  set net [[$flop findITerm SCD] getNet]
  for {set hops 0} {$hops < 100000} {incr hops} {
    set previous ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set previous [$iterm getInst]
      }
    }
    if {$previous eq ""} {
      return $head
    }
    if {[$previous findITerm SCD] ne "NULL"} {
      set head $previous
      set net [[$previous findITerm SCD] getNet]
    } elseif {[string match scan_lockup_* [$previous getName]]} {
      set net [[$previous findITerm D] getNet]
    } elseif {[$previous findITerm A] ne "NULL" && [llength [$previous getITerms]] <= 4} {
      set net [[$previous findITerm A] getNet]
    } else {
      return $head
    }
  }
  fail "no chain head behind [$flop getName]"
}
foreach flop [list $ring_hold_flop $captured_flop $in_use_flop $stage_3_flop $stage_4_flop] {
  set head [chain_head $flop]
  set found 0
  for {set index 0} {$index < [llength $chain_report]} {incr index} {
    set line [lindex $chain_report $index]
    if {[regexp {^chain (\d+): (\d+) flops, from (\S+) to (\S+)$} $line -> chain count first last]
        && $first eq [$head getName]} {
      lset chain_report $index "chain $chain: [expr {$count + 1}] flops, from $first to $last"
      incr found
    }
  }
  if {$found != 1} {
    fail "the chain of [$flop getName] begins at [$head getName], which the chain report does not name once"
  }
}
set file [open $work/scan_chains.rpt w]
puts $file [join $chain_report \n]
close $file

finish_eco
