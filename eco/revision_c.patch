diff --git a/doc/interface.rst b/doc/interface.rst
index 5bd6e62..a723017 100644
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
@@ -536,7 +537,9 @@ address inside its setup window while it is read and disturb stored words.
      - The ring registers return to their reset values and ring output is
        idle. A request in progress is dropped. Core keeps its committed values
        and goes on running. Core carries out a request that it had already
-       seen, but a reset never starts or repeats one.
+       seen, but a reset never starts or repeats one. A commit that core had
+       seen and that still waits for its long integration gives way to a
+       COMMIT written after the reset (see Ring requests in core).
 
 Shared resources
 ----------------
@@ -643,12 +646,28 @@ E + 1 instead. The acknowledge rises at the edge given last.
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
+earlier one never is. A second ring reset that withdraws the new commit
+before edge E + 5 drops both, and the values in use stay. If the earlier
+commit is already being put in use at edge E + 2 (its bin 0 has been
+sampled, the datapath is still switching to it, or it is being applied while
+stopped), the new commit waits until that is done and then takes effect as
+any commit does: at the next long integration while running, and at once
+while stopped and drained.
+
 So a SNAPSHOT holds every counter and status bit from one edge: each one from
 before an event or each one from after it, never a mix. A SNAPSHOT written
 after a STOP is taken at least 25 core cycles after the STOP's edge at the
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
