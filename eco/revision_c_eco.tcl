# Revision C: a commit that a ring reset withdrew while it waited gives way to a new commit, wired
# from spare cells in the metal and via layers of the respin alone
set eco_name "revision C ECO"
source [file join [file dirname [info script]] spare_cells.tcl]

global_route -start_incremental

# Nets of the frozen layout that the fix reads
set request_seen [net_of [register u_sequencer.u_cfg_request.u_sync_req.sync_q] Q]
set pending [net_of [register u_sequencer.u_cfg_request.pending_q] Q]
set acknowledge [net_of [register u_sequencer.u_cfg_request.ack_q] Q]
set withdrawn [net_of [register u_sequencer.u_cfg_request.withdrawn_q] Q]
set switching [net_of [register u_sequencer.cfg_switching_q] Q]
set load_tag [net_of [register u_chan_input.bin_tags\[6\]] Q]
set accepted [net_of [register u_chan_input.spectrum_accepted] Q]
set starting [net_of [register u_chan_input.spectrum_accepted] D]
set wait_1_next [net_of [register u_sequencer.u_cfg_request.wait_q\[1\]] D]

# The tag gate of chan_input takes load_next where the spectrum starts. Its copy of
# spectrum_starting may come through buffers.
proc buffered_from {net source} {
  for {set hops 0} {$hops < 4} {incr hops} {
    if {$net eq $source} {
      return 1
    }
    set driver [driver_of $net]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [net_of $driver A]
  }
  return 0
}
set tag_gate [tap_gate u_chan_input.bin_tags\[6\] D {inv_1 A} {a22oi_1 A1}]
if {![buffered_from [net_of $tag_gate A1] $starting] || [net_of $tag_gate B1] ne $load_tag} {
  fail "the cfg_load tag gate [$tag_gate getName] does not take spectrum_starting on A1 and the tag on B1"
}
set starting [net_of $tag_gate A1]
set load_next [net_of $tag_gate A2]

# The commit's apply while stopped, as the responder's done takes it
set apply [tap u_sequencer.u_cfg_request.pending_q D {a21oi_1 B1} {o21ai_1 B1} {a21oi_1 B1}]
if {[[[driver_of $apply] getMaster] getName] ne "sg13g2_and2_1"} {
  fail "cfg_apply [$apply getName] is not driven by an and2"
}

# The responder's capture, low while a request is taken, and the buffers and gates that it feeds
set capture_n [tap u_sequencer.u_cfg_request.wait_q\[1\] D {a21oi_1 A1}]
while {[string match sg13g2_buf_* [[[driver_of $capture_n] getMaster] getName]]} {
  set capture_n [net_of [driver_of $capture_n] A]
}
set capture_gate [driver_of $capture_n]
if {[[$capture_gate getMaster] getName] ne "sg13g2_or3_1"} {
  fail "the capture gate [$capture_gate getName] is not an or3"
}
set capture_inputs {}
foreach pin {A B C} {
  lappend capture_inputs [[net_of $capture_gate $pin] getName]
}
if {[lsearch -exact $capture_inputs [$pending getName]] < 0} {
  fail "the capture gate does not take pending_q"
}

# Replacement: request seen, pending, withdrawn, and the old commit not being put in use. It is
# blocked while bin 0 is tagged with the commit (starting and load_next), taken (tag and accepted),
# switching, or applied while stopped. The acknowledge is low whenever pending is high, but the RTL's
# capture also asks for it low, and the gate that blocks a taken commit takes it too, so that the
# next states equal the RTL's in every state.
set replace_n_gate [spare sequencer nand2_1 0]
set not_tagging [spare sequencer a21oi_1 0]
set not_taken [spare sequencer a21oi_1 1]
set not_in_use [spare sequencer nand2_1 2]
set seen_pending_n [spare sequencer nand2_1 3]
set seen_pending [spare sequencer nor2_1 0]
set withdrawn_free [spare sequencer nor2_1 1]
set withdrawn_invert [spare sequencer inv_1 0]
connect $not_tagging A1 $starting
connect $not_tagging A2 $load_next
connect $not_tagging B1 $switching
connect $not_taken A1 $load_tag
connect $not_taken A2 $accepted
connect $not_taken B1 $acknowledge
connect $not_in_use A [output $not_tagging eco_commit_not_tagging]
connect $not_in_use B [output $not_taken eco_commit_not_taken]
connect $seen_pending_n A $request_seen
connect $seen_pending_n B $pending
connect $seen_pending A [output $seen_pending_n eco_commit_seen_pending_n]
connect $seen_pending B $apply
connect $withdrawn_invert A $withdrawn
connect $withdrawn_free A [output $not_in_use eco_commit_in_use]
connect $withdrawn_free B [output $withdrawn_invert eco_commit_withdrawn_n]
connect $replace_n_gate A [output $seen_pending eco_commit_seen_pending]
connect $replace_n_gate B [output $withdrawn_free eco_commit_withdrawn_free]
set replace_n [output $replace_n_gate eco_commit_replace_n]

# The capture also goes low for a replacement. The multiplexer's A0 stays on its tie-low net.
set capture_mux [spare sequencer mux2_1 0]
set capture_loads {}
foreach iterm [$capture_n getITerms] {
  if {[$iterm isInputSignal]} {
    lappend capture_loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
connect $capture_mux A1 $capture_n
connect $capture_mux S $replace_n
set capture_n_new [output $capture_mux eco_commit_capture_n]
foreach load $capture_loads {
  connect [lindex $load 0] [lindex $load 1] $capture_n_new
}

# A replacement reloads the check count with 3. The responder's logic for wait_q[1] holds for a
# capture only while pending is low, so its bit is forced high. Withdrawn is high whenever a
# replacement is taken, so it gives the 1.
set wait_mux [spare sequencer mux2_1 1]
connect $wait_mux A0 $withdrawn
connect $wait_mux A1 $wait_1_next
connect $wait_mux S $replace_n
connect [register u_sequencer.u_cfg_request.wait_q\[1\]] D [output $wait_mux eco_commit_wait_1_next]

# Fanout limit on every net that gained a pin
foreach net [list $request_seen $pending $acknowledge $withdrawn $switching $load_tag $accepted $starting $load_next $apply \
               $capture_n_new] {
  if {[llength [$net getITerms]] - 1 > $max_fanout} {
    fail "[$net getName] drives [expr {[llength [$net getITerms]] - 1}] pins, over the limit of $max_fanout"
  }
}

finish_eco
