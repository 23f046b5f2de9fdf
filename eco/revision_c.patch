diff --git a/doc/interface.rst b/doc/interface.rst
index a6fa799..791a895 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -9,8 +9,9 @@ integrates the clean bins. The formatter reads each integrated spectrum as a
 science bus from west to east, and it is configured over the 8-bit controller
 ring. This document gives everything that can be seen at the ports and in the
 registers, and it is the reference for the testbench and the model. It
-describes revision B, which adds the weight hold (``MU`` bit 7) to release
-1.1.
+describes revision C. Revision B adds the weight hold (``MU`` bit 7) to release
+1.1, and revision C lets a commit written after a ring reset take the place of
+one that core still holds.
 
 Ports
 -----
@@ -545,7 +546,9 @@ address inside its setup window while it is read and disturb stored words.
      - The ring registers return to their reset values and ring output is
        idle. A request in progress is dropped. Core keeps its committed values
        and goes on running. Core carries out a request that it had already
-       seen, but a reset never starts or repeats one.
+       seen, but a reset never starts or repeats one. A commit that core had
+       seen and that still waits for its long integration gives way to a
+       COMMIT written after the reset (see Ring requests in core).
 
 Shared resources
 ----------------
@@ -652,12 +655,30 @@ E + 1 instead. The acknowledge rises at the edge given last.
        are applied at E + 6. Running, bin 0 of a long integration sampled at
        edge E + 5 or later takes them, and an earlier one leaves them for the
        next long integration. After a STOP they are applied at the edge after
-       idle rises. Acknowledge when applied.
+       idle rises. Acknowledge when applied. A commit that replaces a
+       withdrawn one is timed in the same way, see below.
    * - CONST_WRITE, CONST_READ
      - stopped and drained, the word is accessed from edge E + 6 and the
        acknowledge rises at E + 10. After a STOP the access starts at the
        edge after idle rises, and the acknowledge four edges later.
 
+A ring reset withdraws a commit that core had seen (see Resets). If that
+commit still waits for its long integration when core samples a new COMMIT
+at edge E, the new one takes its place at edge E + 2: a bin 0 of a long
+integration sampled at edge E + 1 or earlier takes the earlier values, one
+sampled at E + 5 or later the new ones, and one in between takes neither, so
+that long integration keeps the values in use. STATUS commit pending reads 0
+at edges E + 2 to E + 4. The new commit is then acknowledged alone, and the
+earlier one never is. A second ring reset drops both, and the values in use
+stay, if core's synchronizer takes the new commit's withdrawal at edge E + 3
+or earlier. Taken at E + 4 or later, the new commit is carried out, as for a
+ring reset in the weight hold's table. If the earlier
+commit is already being put in use at edge E + 2 (its bin 0 has been
+sampled, the datapath is still switching to it, or it is being applied while
+stopped), the new commit waits until that is done and then takes effect as
+any commit does: at the next long integration while running, and at once
+while stopped and drained.
+
 So a SNAPSHOT holds every counter and status bit from one edge: each one from
 before an event or each one from after it, never a mix. A SNAPSHOT written
 in a later frame than a STOP is taken after the drain whenever a ``clk_ring``
diff --git a/rtl/chan_input.sv b/rtl/chan_input.sv
index ba4f027..d99c0f3 100644
--- a/rtl/chan_input.sv
+++ b/rtl/chan_input.sv
@@ -33,6 +33,7 @@ module chan_input
   output logic signed [11:0]   bin_r_im,
   output logic [TAG_WIDTH-1:0] bin_tags,
 
+  output logic                 spectrum_starting,
   output logic                 spectrum_accepted,
   output logic                 spectrum_completed,
   output logic                 spectrum_cut,
@@ -114,6 +115,7 @@ module chan_input
   end
 
   assign pass_bin = start_bin | next_bin;
+  assign spectrum_starting = start_bin;
   assign cut = open_q & (error_bin | !running);
 
   always_ff @(posedge clk or negedge core_rst_n) begin
diff --git a/rtl/mollymawk.sv b/rtl/mollymawk.sv
index 858ef28..2f8baa0 100644
--- a/rtl/mollymawk.sv
+++ b/rtl/mollymawk.sv
@@ -86,6 +86,7 @@ module mollymawk
   logic signed [11:0]   bin_r_re;
   logic signed [11:0]   bin_r_im;
   logic [TAG_WIDTH-1:0] bin_tags;
+  logic                 spectrum_starting;
   logic                 spectrum_accepted;
   logic                 spectrum_completed;
   logic                 spectrum_cut;
@@ -113,6 +114,7 @@ module mollymawk
     .bin_r_re(bin_r_re),
     .bin_r_im(bin_r_im),
     .bin_tags(bin_tags),
+    .spectrum_starting(spectrum_starting),
     .spectrum_accepted(spectrum_accepted),
     .spectrum_completed(spectrum_completed),
     .spectrum_cut(spectrum_cut),
@@ -449,6 +451,7 @@ module mollymawk
   sequencer u_sequencer (
     .clk(clk_core),
     .core_rst_n(core_rst_n),
+    .spectrum_starting(spectrum_starting),
     .spectrum_accepted(spectrum_accepted),
     .spectrum_completed(spectrum_completed),
     .spectrum_cut(spectrum_cut),
diff --git a/rtl/request_responder.sv b/rtl/request_responder.sv
index 53e830a..46deb1f 100644
--- a/rtl/request_responder.sv
+++ b/rtl/request_responder.sv
@@ -4,7 +4,9 @@
 // CONFIRM_CYCLES more cycles before the work starts, so data cleared by a ring
 // reset is never used. The acknowledge rises when the work is done and falls
 // after the request, and work whose request was withdrawn after that check is
-// finished without an acknowledge.
+// finished without an acknowledge. Where replace is high, a new request that
+// comes while such withdrawn work still waits takes its place, with its own
+// data and a new check.
 
 module request_responder #(
   parameter int CONFIRM_CYCLES = 3
@@ -12,6 +14,7 @@ module request_responder #(
   input  logic clk,
   input  logic rst_n,
   input  logic req,
+  input  logic replace,
   input  logic done,
   output logic capture,
   output logic active,
@@ -33,7 +36,7 @@ module request_responder #(
     .q(req_sync)
   );
 
-  assign capture = req_sync & ~pending_q & ~ack_q;
+  assign capture = req_sync & ~ack_q & (~pending_q | (withdrawn_q & replace));
   assign active = pending_q & (wait_q == '0);
 
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 83e41f7..5d5f7c4 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -12,6 +12,7 @@ module sequencer
   input  logic                 core_rst_n,
 
   // chan_input
+  input  logic                 spectrum_starting,
   input  logic                 spectrum_accepted,
   input  logic                 spectrum_completed,
   input  logic                 spectrum_cut,
@@ -84,12 +85,14 @@ module sequencer
   logic const_active;
   logic const_done;
   logic snap_capture;
+  logic cfg_replace;
   logic snap_active;
 
   request_responder #(.CONFIRM_CYCLES(3)) u_run_request (
     .clk(clk),
     .rst_n(core_rst_n),
     .req(run_req),
+    .replace(1'b0),
     .done(run_done),
     .capture(run_capture),
     .active(run_active),
@@ -100,6 +103,7 @@ module sequencer
     .clk(clk),
     .rst_n(core_rst_n),
     .req(cfg_req),
+    .replace(cfg_replace),
     .done(cfg_done),
     .capture(cfg_capture),
     .active(cfg_active),
@@ -110,6 +114,7 @@ module sequencer
     .clk(clk),
     .rst_n(core_rst_n),
     .req(const_req),
+    .replace(1'b0),
     .done(const_done),
     .capture(const_capture),
     .active(const_active),
@@ -121,6 +126,7 @@ module sequencer
     .clk(clk),
     .rst_n(core_rst_n),
     .req(snap_req),
+    .replace(1'b0),
     .done(snap_active),
     .capture(snap_capture),
     .active(snap_active),
@@ -383,6 +389,12 @@ module sequencer
   assign next_tags[TAG_DUMP_WRITE] = dump_next & last_next & ~dump_busy;
   assign next_tags[TAG_CFG_LOAD] = load_next;
 
+  // A commit that a ring reset withdrew while it waited for a long integration
+  // gives way to a new commit. It may not while it is being put in use, from
+  // the edge that tags bin 0 with it until the datapath has switched, or in
+  // the cycle that applies it while stopped, so no unit sees a mix.
+  assign cfg_replace = ~(spectrum_starting & load_next) & ~cfg_taken & ~cfg_switching_q & ~cfg_apply;
+
   // Dump buffer hand-off
   logic dump_ack_sync;
   logic fmt_active;
diff --git a/tb/mollymawk_model.sv b/tb/mollymawk_model.sv
index 774a932..f5a8019 100644
--- a/tb/mollymawk_model.sv
+++ b/tb/mollymawk_model.sv
@@ -295,6 +295,12 @@ package mollymawk_model_pkg;
     settings_t waiting_settings;
     bit commit_waiting;
     longint commit_visible;
+    longint commit_applied;
+
+    // A ring reset leaves the commit that core holds without a request, and
+    // a COMMIT sampled while that one waits takes its place at sample + 2
+    bit commit_withdrawn;
+    bit commit_replacing;
 
     // Constant request that waits for a stop
     bit constant_waiting;
@@ -438,6 +444,9 @@ package mollymawk_model_pkg;
       offer_edge = NEVER;
       release_edge = NEVER;
       commit_waiting = 0;
+      commit_applied = NEVER;
+      commit_withdrawn = 0;
+      commit_replacing = 0;
       constant_waiting = 0;
       hazards = 0;
       errors = 0;
@@ -631,6 +640,10 @@ package mollymawk_model_pkg;
       requests[kind].sample = sample;
       requests[kind].ack = NEVER;
       requests[kind].ack_fall = NEVER;
+      if (kind == BUSY_COMMIT) begin
+        commit_replacing = commit_withdrawn && commit_waiting;
+        commit_withdrawn = 0;
+      end
       exact[kind] = 0;
       ring_ack_extra[kind] = 0;
       withdraw_extra[kind] = 0;
@@ -648,6 +661,8 @@ package mollymawk_model_pkg;
       now = at;
       if (in_reset)
         return;
+      if (commit_replacing && at >= requests[BUSY_COMMIT].sample + 2)
+        replace_commit(requests[BUSY_COMMIT].sample + 2);
       for (int r = 0; r < 4; r++) begin
         longint sample;
         if (!requests[r].waiting || requests[r].executed || deferred[r])
@@ -674,7 +689,9 @@ package mollymawk_model_pkg;
       longint due;
       if (running || in_reset)
         return;
-      if (commit_waiting && (deferred[1] || requests[1].executed && requests[1].ack == NEVER)) begin
+      // A withdrawn commit is applied here even while the COMMIT that would
+      // replace it has not been carried out yet
+      if (commit_waiting && requests[1].ack == NEVER) begin
         due = ((idle_from > commit_visible) ? idle_from : commit_visible) + 1;
         if (at >= due) begin
           apply_commit(due);
@@ -727,9 +744,30 @@ package mollymawk_model_pkg;
     function void apply_commit(longint at);
       active = waiting_settings;
       commit_waiting = 0;
+      commit_applied = at;
+      set_status(FIELD_COMMIT, 0, at);
+    endfunction
+
+    // The withdrawn commit is dropped unless it is already being applied
+    // while stopped. One that a bin 0 took is no longer waiting.
+    function void replace_commit(longint at);
+      commit_replacing = 0;
+      if (!commit_waiting)
+        return;
+      if (!running && !in_reset && ((idle_from > commit_visible) ? idle_from : commit_visible) + 1 <= at)
+        return;
+      commit_waiting = 0;
       set_status(FIELD_COMMIT, 0, at);
     endfunction
 
+    // Ring reset taken at this edge. A COMMIT that core never sampled
+    // replaces nothing.
+    function void withdraw_commit(longint low_edge);
+      commit_withdrawn = 1;
+      if (commit_replacing && low_edge + withdraw_extra[BUSY_COMMIT] <= requests[BUSY_COMMIT].sample)
+        commit_replacing = 0;
+    endfunction
+
     function void run_constant(longint at);
       if (constant_is_write) begin
         constants[constant_address] = constant_data;
@@ -750,7 +788,8 @@ package mollymawk_model_pkg;
       waiting_settings.high = values.high;
       commit_waiting = 1;
       commit_visible = at;
-      set_status(FIELD_COMMIT, 1, at);
+      // Behind a commit that is still switching, pending stays high through its completion
+      set_status(FIELD_COMMIT, 1, (at > commit_applied) ? at : commit_applied);
       if (!running && !in_reset && at >= idle_from) begin
         apply_commit(at + 1);
         requests[1].ack = at + 1;
@@ -1141,6 +1180,7 @@ package mollymawk_model_pkg;
             core.requests[r].waiting = 0;
         end
       end
+      core.withdraw_commit(low_edge);
       reset();
     endfunction
 
diff --git a/tb/mollymawk_tb_runs.svh b/tb/mollymawk_tb_runs.svh
index f06ef97..30d52c4 100644
--- a/tb/mollymawk_tb_runs.svh
+++ b/tb/mollymawk_tb_runs.svh
@@ -829,7 +829,10 @@
     spectra(21, 40);
     wait_traffic();
     drain_dumps();
-    frames_expected = 9;
+
+    // A COMMIT after a ring reset takes the place of a withdrawn one
+    commit_replacement();
+    frames_expected = 24;
   endtask
 
   // Weight hold
@@ -1712,6 +1715,215 @@
     end
   endtask
 
+  // Commit replacement after a ring reset. The three settings differ in M,
+  // mu and the bounds, so every dump shows which one its long integration
+  // used.
+  localparam int REPLACE_M [3] = '{16, 17, 18};
+  localparam int REPLACE_MU [3] = '{7, 5, 9};
+  localparam int REPLACE_LOW [3] = '{16'h1400, 16'h1300, 16'h1500};
+  localparam int REPLACE_HIGH [3] = '{16'h3800, 16'h3900, 16'h3700};
+  int replace_old;
+  int replace_new;
+
+  task automatic replace_registers(int index);
+    set_registers(REPLACE_M[index], 1, REPLACE_MU[index], REPLACE_LOW[index], REPLACE_HIGH[index]);
+  endtask
+
+  // Running with no long integration open: a COMMIT of another setting
+  // waits, a ring reset withdraws it, and the registers are then loaded
+  // with the third setting for the COMMIT that replaces it
+  task automatic withdrawn_commit();
+    int in_use;
+    in_use = -1;
+    for (int i = 0; i < 3; i++)
+      if (model.active.m == REPLACE_M[i])
+        in_use = i;
+    replace_old = (in_use + 1) % 3;
+    replace_new = (in_use + 2) % 3;
+    replace_registers(replace_old);
+    command(1 << CMD_COMMIT);
+    wait_us(2.0);
+    assert_ring_reset();
+    repeat (2)
+      edges.ring();
+    release_ring_reset(1, REG_MU);
+    replace_registers(replace_new);
+    if (!model.commit_waiting || model.integration_open)
+      fail("commit replacement: the earlier commit does not wait for a long integration");
+  endtask
+
+  function automatic string replace_outcome(mollymawk_model outcome);
+    if (outcome.active.m == REPLACE_M[replace_old])
+      return "earlier values";
+    if (outcome.active.m == REPLACE_M[replace_new])
+      return "new values";
+    return "values in use";
+  endfunction
+
+  // Holds the followed outcome to the plan, so that a slip in the stimulus
+  // can't leave the dumps with nothing to tell apart
+  function automatic void expect_replace(string planned, string what);
+    if (hypotheses[0].outcome != planned)
+      fail($sformatf("commit replacement: %s took the %s, planned the %s", what, hypotheses[0].outcome, planned));
+  endfunction
+
+  function automatic string edge_name(longint offset);
+    return (offset < 0) ? $sformatf("E - %0d", -offset) : $sformatf("E + %0d", offset);
+  endfunction
+
+  // Sends spectra until no outcome has a long integration open. Outcomes
+  // with a different M part at the first dump offered, which the wait lets
+  // the stream show.
+  task automatic finish_integration();
+    bit open;
+    forever begin
+      wait_traffic();
+      wait_us(2.0);
+      open = 0;
+      foreach (hypotheses[h]) begin
+        open |= hypotheses[h].model.integration_open;
+        hypotheses[h].outcome = replace_outcome(hypotheses[h].model);
+      end
+      if (!open)
+        break;
+      queue_spectrum(spectrum_entry());
+    end
+  endtask
+
+  // Bin 0 of the next long integration at E - 10 and at E - 1 to E + 6 of
+  // the replacing COMMIT, whose byte also carries a SNAPSHOT captured at
+  // E + 1. At E + 1 or earlier the bin takes the earlier values, and the new
+  // ones wait (through the next long integration after E + 1, and applied
+  // by a STOP otherwise). E + 2 to E + 4 keep the values in use, and from
+  // E + 5 on the bin takes the new values.
+  task automatic replace_against_bin0();
+    int offsets [9] = '{-10, -1, 0, 1, 2, 3, 4, 5, 6};
+    logic [7:0] seen [5];
+    longint slot;
+    longint sample;
+    int offset;
+    foreach (offsets[i]) begin
+      withdrawn_commit();
+      slot = ring_slot + 8;
+      sample = request_sample(slot);
+      spectrum_at(last_sent_cycle, sample + offsets[i] - 1);
+
+      // Every setting has M of 16 or more
+      spectra(15);
+      arm_late("commit_replace", "commit");
+      write_at(REG_COMMAND, (1 << CMD_COMMIT) | (1 << CMD_SNAPSHOT), slot);
+      read_status(seen);
+      finish_integration();
+      offset = offsets[i] - ((hypotheses[0].taken_edge == "second") ? 1 : 0);
+      expect_replace((offset <= 1) ? "earlier values" : (offset <= 4) ? "values in use" : "new values",
+                     $sformatf("bin 0 at %s", edge_name(offset)));
+
+      if (model.commit_waiting && offsets[i] == 1) begin
+        spectra(16);
+        finish_integration();
+        expect_replace("new values", "the long integration after it");
+        hypotheses[0].outcome = "earlier values, then the new ones";
+      end else if (model.commit_waiting) begin
+        stop_block();
+        wait_done(1 << BUSY_COMMIT);
+        start_block();
+      end
+      wait_done(1 << BUSY_COMMIT);
+      note_trial("commit_replace", offsets[i], $sformatf("%s, commit pending %0d at capture", hypotheses[0].outcome,
+                                                         seen[0][FIELD_COMMIT]));
+    end
+  endtask
+
+  // STOP and the replacing COMMIT in one byte. The earlier commit still
+  // waits at E + 2, so it is dropped, and the new one is applied at the
+  // edge after idle rises.
+  task automatic replace_in_stop();
+    longint slot;
+    withdrawn_commit();
+    slot = ring_slot + 8;
+    arm_late("commit_replace_stop", "commit");
+    write_at(REG_COMMAND, (1 << CMD_STOP) | (1 << CMD_COMMIT), slot);
+    wait_done((1 << BUSY_RUN) | (1 << BUSY_COMMIT));
+    foreach (hypotheses[h])
+      hypotheses[h].outcome = replace_outcome(hypotheses[h].model);
+    expect_replace("new values", "the stop");
+    note_trial("commit_replace_stop", 0, hypotheses[0].outcome);
+    start_block();
+  endtask
+
+  // STOP one frame before the replacing COMMIT: the earlier commit is
+  // applied while stopped about twenty edges before E, and a second ring
+  // reset at E + 2 drops only the new one
+  task automatic replace_after_stop();
+    longint slot;
+    longint sample;
+    withdrawn_commit();
+    slot = ring_slot + 8;
+    arm_late("commit_replace_stop", "commit");
+    commands_at(1 << CMD_STOP, 1 << CMD_COMMIT, slot);
+    sample = model.requests[BUSY_COMMIT].sample;
+    goto_core_slot(sample + 1, 0.5);
+    fork_withdrawal(BUSY_COMMIT);
+    ring_reset_now();
+    repeat (2)
+      edges.ring();
+    release_ring_reset(1, REG_MU);
+    start_block();
+    spectra(16, 40);
+    finish_integration();
+    expect_replace("earlier values", "the long integration after the STOP");
+    note_trial("commit_replace_stop", -30, hypotheses[0].outcome);
+  endtask
+
+  // A second ring reset, its pin first sampled low at E + j of the
+  // replacing COMMIT. Core drops both commits when it takes the withdrawal
+  // at E + 1 to E + 3, and carries out the new one from E + 4 on.
+  task automatic replace_against_ring_reset();
+    int offsets [4] = '{1, 3, 4, 6};
+    longint sample;
+    longint taken;
+    int tag;
+    bit late;
+    foreach (offsets[i]) begin
+      withdrawn_commit();
+      arm_late("commit_replace_reset", "commit");
+      tag = controller.tags++;
+      ring_push(1, WRITE_HEADER);
+      ring_push(1, REG_COMMAND);
+      ring_push(1, 8'(1 << CMD_COMMIT), tag);
+      while (controller.last_tag != tag)
+        edges.ring();
+      sample = model.requests[BUSY_COMMIT].sample;
+      goto_core_slot(sample + offsets[i] - 1, 0.5);
+      fork_withdrawal(BUSY_COMMIT);
+      ring_reset_now();
+      repeat (2)
+        edges.ring();
+      release_ring_reset(1, REG_MU);
+      spectra(16, 40);
+      finish_integration();
+      taken = sample + offsets[i] + model.withdraw_extra[BUSY_COMMIT] - model.requests[BUSY_COMMIT].sample;
+      expect_replace((taken <= 0) ? "earlier values" : (taken <= 3) ? "values in use" : "new values",
+                     $sformatf("withdrawal at %s", edge_name(taken)));
+      late = 1;
+      foreach (hypotheses[h])
+        late &= (hypotheses[h].model.withdraw_extra[BUSY_COMMIT] != 0);
+      if (late)
+        hypotheses[0].outcome = {hypotheses[0].outcome, ", withdrawal taken late"};
+      note_trial("commit_replace_reset", offsets[i], hypotheses[0].outcome);
+    end
+  endtask
+
+  task automatic commit_replacement();
+    stop_block();
+    start_block();
+    replace_against_bin0();
+    replace_in_stop();
+    replace_against_ring_reset();
+    replace_after_stop();
+    drain_dumps();
+  endtask
+
   // With +window_rounds=N the windows are swept N times, and with
   // +late_required every window at a synchronizer must have ended on its
   // second edge at least once
