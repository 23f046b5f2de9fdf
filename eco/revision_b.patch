diff --git a/constraints/mollymawk_func.sdc b/constraints/mollymawk_func.sdc
index 14fe473..13e80e2 100644
--- a/constraints/mollymawk_func.sdc
+++ b/constraints/mollymawk_func.sdc
@@ -77,12 +77,14 @@ set_false_path -hold -from [get_ports {rst_core_n rst_fmt_n rst_ring_n}]
 
 # Crossings between clk_core, clk_fmt and clk_ring
 # Synchronizer first flops (meta_q) and qualified-data registers (*_cdc_q) of
-# one clock, by their D pins
+# one clock, by their D pins. In revision B the weight hold is captured with the
+# committed values by a spare flip-flop of the sequencer's cluster.
 proc crossing_ends {clock} {
   set ends {}
   foreach pin [all_registers -clock $clock -data_pins] {
     set name [get_full_name $pin]
-    if {[string match {*meta_q*/D} $name] || [string match {*_cdc_q*/D} $name]} {
+    if {[string match {*meta_q*/D} $name] || [string match {*_cdc_q*/D} $name]
+        || [string match {*spare_sequencer_sdfrbpq_1_0/D} $name]} {
       lappend ends $pin
     }
   }
diff --git a/constraints/mollymawk_shift.sdc b/constraints/mollymawk_shift.sdc
index d8d3679..03e390f 100644
--- a/constraints/mollymawk_shift.sdc
+++ b/constraints/mollymawk_shift.sdc
@@ -74,12 +74,14 @@ set_output_delay -clock clk_ring -min 2.0 -add_delay [get_ports scan_out*]
 
 # Crossings between clk_core, clk_fmt and clk_ring
 # Synchronizer first flops (meta_q) and qualified-data registers (*_cdc_q) of
-# one clock, by their D pins
+# one clock, by their D pins. In revision B the weight hold is captured with the
+# committed values by a spare flip-flop of the sequencer's cluster.
 proc crossing_ends {clock} {
   set ends {}
   foreach pin [all_registers -clock $clock -data_pins] {
     set name [get_full_name $pin]
-    if {[string match {*meta_q*/D} $name] || [string match {*_cdc_q*/D} $name]} {
+    if {[string match {*meta_q*/D} $name] || [string match {*_cdc_q*/D} $name]
+        || [string match {*spare_sequencer_sdfrbpq_1_0/D} $name]} {
       lappend ends $pin
     }
   }
diff --git a/design.json b/design.json
index 56445f4..c41e6db 100644
--- a/design.json
+++ b/design.json
@@ -43,16 +43,16 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=passthrough",
+      "+test=passthrough,ring",
       "+test=resets,ring_resets",
       "+test=constants",
-      "+test=ring",
       "+test=flags",
       "+test=backpressure,fmt_resets",
       "+test=ownership",
       "+test=framing",
       "+test=stopstart +ring_ns=15",
       "+test=commit,core_resets",
+      "+test=hold",
       "+test=windows +sync_late_seed=1"
     ]
   },
diff --git a/doc/interface.rst b/doc/interface.rst
index 6ca7316..5bd6e62 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -9,9 +9,8 @@ integrates the clean bins. The formatter reads each integrated spectrum as a
 science bus from west to east, and it is configured over the 8-bit controller
 ring. This document gives everything that can be seen at the ports and in the
 registers, and it is the reference for the testbench and the model. It
-describes release 1.1. Revision B adds a weight hold in ``MU`` bit 7 as a
-metal change of this release, and its own version of this document comes
-from the patch in ``eco/``.
+describes revision B, which adds the weight hold (``MU`` bit 7) to release
+1.1.
 
 Ports
 -----
@@ -165,7 +164,10 @@ Errors are counted only while running. While the block is stopped every bin
 is discarded.
 
 An incomplete spectrum abandons the sub-integration in progress: the next
-accepted spectrum is the first of a new sub-integration. If the incomplete
+accepted spectrum is the first of a new sub-integration. In the first
+sub-integration of a long integration that restarts the long integration, so
+the next accepted spectrum is its first, and a commit pending then is taken
+by it. If the incomplete
 spectrum was the last spectrum of its sub-integration, the whole long
 integration is abandoned as well, so the next accepted spectrum starts a new
 long integration, no dump is offered for the abandoned one, and
@@ -217,11 +219,29 @@ part and +1 otherwise, times conj(r)::
 
 satW clamps to the W-bit range. mu is the committed step exponent (0 to 15),
 so a full-scale reference moves a weight by 2^-mu of full scale per spectrum.
-The new weight is written back in every spectrum. In the first complete
+The new weight is written back in every spectrum unless the weights are held
+(see below). In the first complete
 spectrum after a start the old weight is taken as 0 for both z and the update,
 so no clearing pass is needed. This first-pass mode lasts until one spectrum
 has completed after the start, across any incomplete ones.
 
+The weights can be frozen with the committed weight hold, HOLD. While the
+HOLD in use is 1, each weight is read and w r is subtracted exactly as above,
+but no weight is written back, so the stored weights keep their values and
+the weight memory sees no write at all. A long integration uses one HOLD for
+every one of its sideband-bins, taken with its other committed values. The
+first spectrum after a start is in first-pass mode only if the HOLD of its
+long integration is 0. With HOLD 1 it reads the stored weights like any other
+spectrum. This serves two uses: a calibration against a known load with
+weights trained beforehand, and keeping noise from walking the weights while
+the interferer is absent. With HOLD 0 the block behaves exactly as release
+1.1 at every functional port, and ``MU`` reads back what was written, so bit 7
+reads 1 once written 1 even before a commit. In scan shift the chains are
+longer than in 1.1 (see the integration notes). (Train with HOLD 0, commit HOLD 1 while running, and from
+the next long integration on every spectrum is cancelled with the weights as
+they stood after the last write-back of the integration before. Commit HOLD 0
+later, and adaptation goes on from those weights.)
+
 Sum format
 ~~~~~~~~~~
 
@@ -284,7 +304,8 @@ Configuration
 -------------
 
 The committed values are M (spectra per sub-integration, 16 to 64), N
-(sub-integrations per dump, 1 to 65,535), mu (0 to 15) and the bounds L and H.
+(sub-integrations per dump, 1 to 65,535), mu (0 to 15), the weight hold HOLD
+and the bounds L and H.
 Core clamps M to 16..64 and takes N = 0 as 1. A commit made while the block is
 stopped and its pipeline has drained takes effect at once. A commit made while
 running takes effect at the start of the next long integration, whose first
@@ -295,8 +316,8 @@ M = 16 after 50 sub-integrations: the dump still sums 6,400 spectra, and the
 next long integration uses M = 16.) The commit completes, and
 ``BUSY.commit`` falls, only once the values are in use.
 
-After a core reset the committed values are M = 16, N = 1, mu = 8, L =
-0x0000 and H = 0xFFFF, which are also the reset values of the ring
+After a core reset the committed values are M = 16, N = 1, mu = 8, HOLD = 0,
+L = 0x0000 and H = 0xFFFF, which are also the reset values of the ring
 registers. A core reset does not restore earlier commits, so software commits
 again after it.
 
@@ -305,7 +326,7 @@ Start and stop
 
 START makes the block run and starts afresh. The next accepted spectrum is
 the first of a new long integration, in first-pass mode for the weights as
-well. A START while running restarts in the same way. STOP takes effect at
+well unless that long integration's HOLD is 1. A START while running restarts in the same way. STOP takes effect at
 once. No further bin is passed, the current long integration is abandoned
 without a dump, and the pipeline drains within 24 cycles. Bins passed before
 the stop complete, so a spectrum whose bin 511 was passed before the stop
@@ -385,7 +406,7 @@ the read-only registers. Multi-byte values are little-endian.
      - ``MU``
      - RW
      - 0x08
-     - bits 3:0, LMS step exponent
+     - bits 3:0, LMS step exponent; bit 7 HOLD, weight hold; bits 6:4 read 0
    * - 0x08, 0x09
      - ``LOW_BOUND``
      - RW
@@ -447,13 +468,19 @@ during a constant request.
 
 * START and STOP share the run request, which carries the run level. When
   both bits are written together, STOP wins.
-* COMMIT carries M, N, MU, LOW_BOUND and HIGH_BOUND.
+* COMMIT carries M, N, MU (mu and HOLD), LOW_BOUND and HIGH_BOUND.
 * CONST_WRITE writes CONST_DATA to the constant word at CONST_ADDR.
   CONST_READ reads that word into CONST_DATA. When both bits are written
   together, the write wins.
 * SNAPSHOT copies the core's status and counters into STATUS and the counter
   registers.
 
+Software tells revision B from release 1.1 by ``MU`` bit 7, since ``ID`` is
+0xB2 in both. With ``BUSY`` commit 0, it writes ``MU`` with bit 7 set, reads
+it back and writes the old value again: revision B reads bit 7 as 1 and
+release 1.1 as 0. While a commit is busy the write is ignored and the read
+says nothing, so the test waits for ``BUSY`` commit to fall.
+
 Dump stream
 -----------
 
@@ -581,6 +608,8 @@ Core timing
        cleared, except an offer of a dump, which survives
    * - ``rst_core_n`` released
      - STATUS idle rises at the edge after the core leaves reset
+   * - weight write-back of a bin sampled at edge k, HOLD 0
+     - sideband s (0 or 1) is written at edge k + 10 + s
 
 Framing has no crossing, so bin 0 in the cycle after a bin that was discarded
 has one outcome: it is discarded as well and nothing is counted, because two
@@ -665,6 +694,56 @@ second in a real part). An fmt reset that clears the acknowledge before that
 edge leaves the dump offered, so the frame is sent whole as above. No counter
 shows the drop, as with a frame cut by an fmt reset.
 
+Weight hold against other events
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+HOLD travels with the commit, so a HOLD commit meets other events exactly as
+the COMMIT row above says, with edge E taken from the COMMIT. The table gives
+what that means for the weights. A long integration takes its HOLD when its
+bin 0 takes the commit, and that HOLD decides for every sideband-bin of it:
+whether the first spectrum after a start is in first-pass mode, and whether
+each weight is written back. Bins of an earlier long integration still in the
+pipeline finish with the HOLD that they started with.
+
+.. list-table::
+   :header-rows: 1
+
+   * - HOLD commit, edge E, close to
+     - outcome
+   * - the first bin of a long integration, bin 0 sampled at edge b
+     - b >= E + 5: that long integration and every later one use the new
+       HOLD. b < E + 5: that long integration keeps the old HOLD throughout,
+       and the commit waits for the next one.
+   * - a START, edge S (the START's own E)
+     - stopped and drained, the commit is applied at E + 6. If that is at or
+       before S + 6, the first long integration after the START uses the new
+       HOLD, first-pass mode included. Otherwise the commit is pending when
+       the block runs, and the first row applies to bin 0 of the first long
+       integration, sampled at S + 7 or later. So a COMMIT written in the
+       same byte as START is always in use from the first long integration,
+       whichever synchronizer takes the extra edge.
+   * - a STOP
+     - bins passed before the STOP finish with their long integration's
+       HOLD, so held weights stay unwritten during the drain. A commit still
+       pending is applied at the edge after idle rises and is used from the
+       next START on.
+   * - a ring reset
+     - the commit is dropped, and core keeps its HOLD, if core's
+       synchronizer takes the withdrawn request at edge E + 3 or earlier,
+       since core confirms the request over edges E + 3 to E + 5. Taken at
+       E + 4 or later, the commit is carried out with the values that core
+       captured at E + 2, without an acknowledge, so the new HOLD comes into
+       use although ``MU`` reads 0x08 again on the ring. So ``rst_ring_n``
+       asserted before edge E + 2 drops the commit, asserted at or after
+       E + 3 leaves it to be carried out, and between the two either outcome
+       is allowed, as the synchronizer may take the withdrawal one edge late.
+   * - a core reset, sampled at edge r
+     - the committed HOLD is 0 from the reset on, and the HOLD captured from
+       the ring is cleared with it. A commit that the ring had not yet seen
+       acknowledged is carried out again after the reset, with the value
+       that ``MU`` holds then. The stored weights keep their values, and the
+       next START is in first-pass mode unless a commit of HOLD 1 comes first.
+
 Core reset against other events
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -691,4 +770,7 @@ Core reset against other events
        notes require.
    * - bins and spectra
      - bins sampled at edge r or later are not passed, and the spectrum in
-       progress is lost with the pipeline
+       progress is lost with the pipeline. Weight write-backs due at edge
+       r + 1 or earlier are made, and later ones are lost, so the stored
+       weights that a START with HOLD 1 then reads are those of the last
+       write-back made.
diff --git a/rtl/canceller.sv b/rtl/canceller.sv
index 24aefb1..e59663b 100644
--- a/rtl/canceller.sv
+++ b/rtl/canceller.sv
@@ -1,8 +1,8 @@
 // Interference canceller. Each sideband-bin reads its weight from
 // u_weight_ram, subtracts w r from y and writes back the sign-error LMS
-// update w + 2^-mu csgn(z) conj(r), saturated, one cycle after z. The first
-// spectrum after a start takes the stored weight as 0, so no clearing pass
-// is needed.
+// update w + 2^-mu csgn(z) conj(r), saturated, one cycle after z, unless the
+// weights are held. The first spectrum after a start takes the stored weight
+// as 0, so no clearing pass is needed.
 
 module canceller
   import mollymawk_pkg::*;
@@ -21,6 +21,7 @@ module canceller
   input  logic signed [11:0]   sb_r_im,
 
   input  logic [3:0]           cfg_mu_new,
+  input  logic                 cfg_hold_new,
   input  logic                 cfg_apply_now,
 
   output logic                 weight_read_enable,
@@ -75,6 +76,8 @@ module canceller
   logic signed [W-1:0]  w_re_4_q;
   logic signed [W-1:0]  w_im_4_q;
   logic [3:0]           mu_q;
+  logic                 hold_3_q;
+  logic                 hold_4_q;
 
   logic signed [W-1:0]             w_re;
   logic signed [W-1:0]             w_im;
@@ -216,7 +219,22 @@ module canceller
     w_im_4_q <= new_w_im;
   end
 
-  assign weight_write_enable = valid_4_q;
+  // Weight hold, taken with mu and carried along to stage 4, where it gates
+  // the write-back. A hold applied while idle reaches stage 4 at the first
+  // edge of the next run, long before its first bin.
+  always_ff @(posedge clk_gated or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      hold_3_q <= 1'b0;
+      hold_4_q <= 1'b0;
+    end else begin
+      if (cfg_apply_now || (valid_2_q && tags_2_q[TAG_CFG_LOAD])) begin
+        hold_3_q <= cfg_hold_new;
+      end
+      hold_4_q <= hold_3_q;
+    end
+  end
+
+  assign weight_write_enable = valid_4_q & ~hold_4_q;
   assign weight_write_addr = addr_4_q;
   assign weight_write_data = 32'({w_im_4_q, w_re_4_q});
 
diff --git a/rtl/mollymawk.sv b/rtl/mollymawk.sv
index 12befee..858ef28 100644
--- a/rtl/mollymawk.sv
+++ b/rtl/mollymawk.sv
@@ -201,6 +201,7 @@ module mollymawk
 
   // Canceller and weights
   logic [3:0]  cfg_mu_new;
+  logic        cfg_hold_new;
   logic [6:0]  cfg_m_new;
   logic [15:0] cfg_low_new;
   logic [15:0] cfg_high_new;
@@ -230,6 +231,7 @@ module mollymawk
     .sb_r_re(sb_r_re),
     .sb_r_im(sb_r_im),
     .cfg_mu_new(cfg_mu_new),
+    .cfg_hold_new(cfg_hold_new),
     .cfg_apply_now(cfg_apply_now),
     .weight_read_enable(weight_read_enable),
     .weight_read_addr(weight_read_addr),
@@ -426,6 +428,7 @@ module mollymawk
   logic [6:0]  cfg_m;
   logic [15:0] cfg_n;
   logic [3:0]  cfg_mu;
+  logic        cfg_hold;
   logic [15:0] cfg_low;
   logic [15:0] cfg_high;
   logic        cfg_ack;
@@ -458,6 +461,7 @@ module mollymawk
     .dump_written(dump_written),
     .cfg_m_new(cfg_m_new),
     .cfg_mu_new(cfg_mu_new),
+    .cfg_hold_new(cfg_hold_new),
     .cfg_low_new(cfg_low_new),
     .cfg_high_new(cfg_high_new),
     .cfg_apply_now(cfg_apply_now),
@@ -477,6 +481,7 @@ module mollymawk
     .cfg_m(cfg_m),
     .cfg_n(cfg_n),
     .cfg_mu(cfg_mu),
+    .cfg_hold(cfg_hold),
     .cfg_low(cfg_low),
     .cfg_high(cfg_high),
     .cfg_ack(cfg_ack),
@@ -509,6 +514,7 @@ module mollymawk
     .cfg_m(cfg_m),
     .cfg_n(cfg_n),
     .cfg_mu(cfg_mu),
+    .cfg_hold(cfg_hold),
     .cfg_low(cfg_low),
     .cfg_high(cfg_high),
     .cfg_ack(cfg_ack),
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index d07fdbf..2fc097d 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -24,6 +24,7 @@ module ring_node #(
   output logic [6:0]  cfg_m,
   output logic [15:0] cfg_n,
   output logic [3:0]  cfg_mu,
+  output logic        cfg_hold,
   output logic [15:0] cfg_low,
   output logic [15:0] cfg_high,
   input  logic        cfg_ack,
@@ -230,6 +231,7 @@ module ring_node #(
       cfg_m <= 7'd16;
       cfg_n <= 16'd1;
       cfg_mu <= 4'd8;
+      cfg_hold <= 1'b0;
       cfg_low <= 16'h0000;
       cfg_high <= 16'hFFFF;
     end else if (config_write) begin
@@ -237,7 +239,10 @@ module ring_node #(
         ADDR_M: cfg_m <= in_data_q[6:0];
         ADDR_N_LOW: cfg_n[7:0] <= in_data_q;
         ADDR_N_HIGH: cfg_n[15:8] <= in_data_q;
-        ADDR_MU: cfg_mu <= in_data_q[3:0];
+        ADDR_MU: begin
+          cfg_mu <= in_data_q[3:0];
+          cfg_hold <= in_data_q[7];
+        end
         ADDR_LOW_BOUND_LOW: cfg_low[7:0] <= in_data_q;
         ADDR_LOW_BOUND_HIGH: cfg_low[15:8] <= in_data_q;
         ADDR_HIGH_BOUND_LOW: cfg_high[7:0] <= in_data_q;
@@ -325,7 +330,7 @@ module ring_node #(
         ADDR_M: read_value = {1'b0, cfg_m};
         ADDR_N_LOW: read_value = cfg_n[7:0];
         ADDR_N_HIGH: read_value = cfg_n[15:8];
-        ADDR_MU: read_value = {4'd0, cfg_mu};
+        ADDR_MU: read_value = {cfg_hold, 3'd0, cfg_mu};
         ADDR_LOW_BOUND_LOW: read_value = cfg_low[7:0];
         ADDR_LOW_BOUND_HIGH: read_value = cfg_low[15:8];
         ADDR_HIGH_BOUND_LOW: read_value = cfg_high[7:0];
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index b7b5c1f..83e41f7 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -26,6 +26,7 @@ module sequencer
   input  logic                 dump_written,
   output logic [6:0]           cfg_m_new,
   output logic [3:0]           cfg_mu_new,
+  output logic                 cfg_hold_new,
   output logic [15:0]          cfg_low_new,
   output logic [15:0]          cfg_high_new,
   output logic                 cfg_apply_now,
@@ -49,6 +50,7 @@ module sequencer
   input  logic [6:0]           cfg_m,
   input  logic [15:0]          cfg_n,
   input  logic [3:0]           cfg_mu,
+  input  logic                 cfg_hold,
   input  logic [15:0]          cfg_low,
   input  logic [15:0]          cfg_high,
   output logic                 cfg_ack,
@@ -154,6 +156,18 @@ module sequencer
     end
   end
 
+  // The weight hold has a reset, unlike the other held values, so that it
+  // never reaches the datapath unknown.
+  logic cfg_hold_cdc_q;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      cfg_hold_cdc_q <= 1'b0;
+    end else if (cfg_capture) begin
+      cfg_hold_cdc_q <= cfg_hold;
+    end
+  end
+
   // Committed values as the datapath takes them
   logic [15:0] cfg_n_new;
 
@@ -169,6 +183,7 @@ module sequencer
 
   assign cfg_n_new = (cfg_n_cdc_q == 16'd0) ? 16'd1 : cfg_n_cdc_q;
   assign cfg_mu_new = cfg_mu_cdc_q;
+  assign cfg_hold_new = cfg_hold_cdc_q;
   assign cfg_low_new = cfg_low_cdc_q;
   assign cfg_high_new = cfg_high_cdc_q;
 
@@ -281,6 +296,7 @@ module sequencer
   logic [5:0]  spectrum_q;
   logic [15:0] subint_q;
   logic        weights_first_q;
+  logic        hold_q;
   logic        open_q;
   logic        open_last_q;
   logic        restart;
@@ -296,12 +312,14 @@ module sequencer
       spectrum_q <= 6'd0;
       subint_q <= 16'd0;
       weights_first_q <= 1'b1;
+      hold_q <= 1'b0;
       open_q <= 1'b0;
       open_last_q <= 1'b0;
     end else begin
       if (cfg_taken || cfg_apply) begin
         m_q <= cfg_m_new;
         n_q <= cfg_n_new;
+        hold_q <= cfg_hold_new;
       end
 
       if (restart) begin
@@ -343,6 +361,7 @@ module sequencer
   // may start two cycles after the previous one completed, and its w_first
   // must already reflect that completion.
   logic        load_next;
+  logic        hold_next;
   logic [6:0]  m_next;
   logic [15:0] n_next;
   logic        last_next;
@@ -351,10 +370,12 @@ module sequencer
   assign load_next = cfg_pending & (spectrum_q == 6'd0) & (subint_q == 16'd0);
   assign m_next = load_next ? cfg_m_new : m_q;
   assign n_next = load_next ? cfg_n_new : n_q;
+  assign hold_next = load_next ? cfg_hold_new : hold_q;
   assign last_next = ({1'b0, spectrum_q} + 7'd1 == m_next);
   assign dump_next = ({1'b0, subint_q} + 17'd1 == {1'b0, n_next});
 
-  assign next_tags[TAG_W_FIRST] = weights_first_q;
+  // With the weights held, the first spectrum after a start reads them too
+  assign next_tags[TAG_W_FIRST] = weights_first_q & ~hold_next;
   assign next_tags[TAG_FIRST] = (spectrum_q == 6'd0);
   assign next_tags[TAG_LAST] = last_next;
   assign next_tags[TAG_A_FIRST] = (subint_q == 16'd0);
diff --git a/tb/mollymawk_model.sv b/tb/mollymawk_model.sv
index 513ceb1..5d99df8 100644
--- a/tb/mollymawk_model.sv
+++ b/tb/mollymawk_model.sv
@@ -28,6 +28,9 @@ package mollymawk_model_pkg;
   localparam int DRAIN_CYCLES = 19;
   localparam int DRAIN_LAST_CYCLES = 22;
 
+  // Weight write-back of sideband 0, and sideband 1 one edge later
+  localparam int WEIGHT_WRITE_CYCLES = 11;
+
   // Core edges from the first edge that samples a ring request
   localparam int CAPTURE_CYCLES = 1;
   localparam int SNAPSHOT_ACK_CYCLES = 3;
@@ -55,6 +58,9 @@ package mollymawk_model_pkg;
   localparam byte unsigned REG_ABANDONED = 8'h23;
   localparam byte unsigned REG_DUMPS_OFFERED = 8'h24;
 
+  // MU register: step exponent in bits 3:0, weight hold in bit 7
+  localparam byte unsigned MU_HOLD = 8'h80;
+
   // COMMAND and BUSY bits
   localparam int CMD_START = 0;
   localparam int CMD_STOP = 1;
@@ -73,6 +79,7 @@ package mollymawk_model_pkg;
     int m;
     int n;
     int mu;
+    bit hold;
     int low;
     int high;
   } settings_t;
@@ -82,6 +89,7 @@ package mollymawk_model_pkg;
     s.m = 16;
     s.n = 1;
     s.mu = 8;
+    s.hold = 0;
     s.low = 0;
     s.high = 16'hFFFF;
     return s;
@@ -291,10 +299,12 @@ package mollymawk_model_pkg;
 
     // Edges that a copy of the model takes late: a request sampled at the
     // edge of its one outcome only, its acknowledge seen one ring edge
-    // later, the buffer freed, the dump taken by the reader and the reader's
+    // later, its withdrawal at a ring reset taken one core edge later, the
+    // buffer freed, the dump taken by the reader and the reader's
     // acknowledge seen by core one edge later
     bit exact [4];
     int ring_ack_extra [4];
+    int withdraw_extra [4];
     int release_extra;
     int reader_extra;
     int ack_extra;
@@ -333,6 +343,22 @@ package mollymawk_model_pkg;
     bit tag_last_of_integration;
     bit tag_dump_write;
     bit tag_weights_first;
+    bit tag_weights_held;
+
+    // Weight updates left unwritten under HOLD, and those of them that
+    // would have changed the stored weight
+    int weights_held;
+    int weights_held_changed;
+
+    // Recent weight writes, which a core reset takes back if they fall after it
+    typedef struct {
+      longint at;
+      int address;
+      int old_re;
+      int old_im;
+    } weight_write_t;
+    weight_write_t weight_writes [$];
+    longint bin_cycle;
 
     // Dump buffer: free for a last spectrum whose bin 0 is sampled at or after release_edge
     bit buffer_busy;
@@ -396,6 +422,8 @@ package mollymawk_model_pkg;
       errors = 0;
       frames_offered_total = 0;
       spectra_accepted = 0;
+      weights_held = 0;
+      weights_held_changed = 0;
       first_accepted_cycle = NEVER;
       last_accepted_cycle = NEVER;
       last_bin_cycle = NEVER;
@@ -515,6 +543,13 @@ package mollymawk_model_pkg;
       reset_pin_slot = cycle;
       running = 0;
       idle_from = LATER;
+      for (int i = weight_writes.size() - 1; i >= 0; i--) begin
+        if (weight_writes[i].at > at) begin
+          weight_re[weight_writes[i].address] = weight_writes[i].old_re;
+          weight_im[weight_writes[i].address] = weight_writes[i].old_im;
+        end
+      end
+      weight_writes.delete();
       if (buffer_busy && offer_edge > at) begin
         buffer_busy = 0;
         frames_offered_total--;
@@ -568,6 +603,7 @@ package mollymawk_model_pkg;
       requests[kind].ack_fall = NEVER;
       exact[kind] = 0;
       ring_ack_extra[kind] = 0;
+      withdraw_extra[kind] = 0;
     endfunction
 
     // Whether a ring edge sampled the acknowledge before a core reset at this edge cleared it
@@ -679,6 +715,7 @@ package mollymawk_model_pkg;
       waiting_settings.m = int'(clamp(values.m, 16, 64));
       waiting_settings.n = (values.n == 0) ? 1 : values.n;
       waiting_settings.mu = values.mu;
+      waiting_settings.hold = values.hold;
       waiting_settings.low = values.low;
       waiting_settings.high = values.high;
       commit_waiting = 1;
@@ -820,6 +857,8 @@ package mollymawk_model_pkg;
       framer = WAITING;
     endfunction
 
+    // A cut in the first sub-integration restarts the long integration, so
+    // the next accepted spectrum takes a commit that is pending by then
     function void spectrum_cut(longint cycle);
       if (tag_last_spectrum) begin
         integration_open = 0;
@@ -827,6 +866,8 @@ package mollymawk_model_pkg;
         integrations_abandoned = bump(integrations_abandoned);
         set_status(FIELD_ABANDONED, integrations_abandoned, cycle + COUNT_CYCLES);
       end
+      if (sub_in_integration == 0)
+        integration_open = 0;
       spectrum_in_sub = 0;
     endfunction
 
@@ -844,7 +885,8 @@ package mollymawk_model_pkg;
       tag_last_spectrum = (spectrum_in_sub == active.m - 1);
       tag_first_sub = (sub_in_integration == 0);
       tag_last_of_integration = tag_last_spectrum && (sub_in_integration == active.n - 1);
-      tag_weights_first = weights_first_pass;
+      tag_weights_held = active.hold;
+      tag_weights_first = weights_first_pass && !active.hold;
       tag_dump_write = 0;
       if (tag_last_of_integration) begin
         tag_dump_write = !buffer_busy && cycle + 1 >= release_edge;
@@ -865,6 +907,9 @@ package mollymawk_model_pkg;
       int b;
       logic [63:0] word;
       b = bins_passed;
+      bin_cycle = cycle;
+      while (weight_writes.size() > 0 && weight_writes[0].at < cycle)
+        void'(weight_writes.pop_front());
       word = constants[b];
       if (!constant_loaded[b])
         complain($sformatf("constant word %0d was never loaded", b));
@@ -906,8 +951,15 @@ package mollymawk_model_pkg;
       w_re = tag_weights_first ? 0 : weight_re[a];
       w_im = tag_weights_first ? 0 : weight_im[a];
       cancel(y_re, y_im, r_re, r_im, w_re, w_im, active.mu, weight_width, z_re, z_im, new_re, new_im);
-      weight_re[a] = new_re;
-      weight_im[a] = new_im;
+      if (tag_weights_held) begin
+        weights_held++;
+        if (new_re != weight_re[a] || new_im != weight_im[a])
+          weights_held_changed++;
+      end else begin
+        weight_writes.push_back('{at: bin_cycle + WEIGHT_WRITE_CYCLES + a % 2, address: a, old_re: weight_re[a], old_im: weight_im[a]});
+        weight_re[a] = new_re;
+        weight_im[a] = new_im;
+      end
 
       powers(z_re, z_im, power, square);
       if (tag_first_spectrum) begin
@@ -1050,7 +1102,7 @@ package mollymawk_model_pkg;
       low_edge = core.clocks.core_after(now);
       for (int r = 0; r < 4; r++) begin
         if (busy[r] && core.requests[r].waiting && !core.requests[r].executed) begin
-          if (low_edge <= core.requests[r].sample + ((r == BUSY_SNAPSHOT) ? 0 : 3))
+          if (low_edge + core.withdraw_extra[r] <= core.requests[r].sample + ((r == BUSY_SNAPSHOT) ? 0 : 3))
             core.requests[r].waiting = 0;
         end
       end
@@ -1085,7 +1137,7 @@ package mollymawk_model_pkg;
     function logic [7:0] field_mask(logic [7:0] a);
       case (a)
         REG_M: return 8'h7F;
-        REG_MU: return 8'h0F;
+        REG_MU: return MU_HOLD | 8'h0F;
         REG_CONST_ADDR + 1: return 8'h01;
         default: return 8'hFF;
       endcase
@@ -1095,7 +1147,8 @@ package mollymawk_model_pkg;
       settings_t s;
       s.m = registers[REG_M];
       s.n = {registers[REG_N + 1], registers[REG_N]};
-      s.mu = registers[REG_MU];
+      s.mu = registers[REG_MU] & 8'h0F;
+      s.hold = registers[REG_MU][7];
       s.low = {registers[REG_LOW + 1], registers[REG_LOW]};
       s.high = {registers[REG_HIGH + 1], registers[REG_HIGH]};
       return s;
diff --git a/tb/mollymawk_tb.sv b/tb/mollymawk_tb.sv
index 7a7a484..ff2ba9e 100644
--- a/tb/mollymawk_tb.sv
+++ b/tb/mollymawk_tb.sv
@@ -558,21 +558,21 @@ module mollymawk_tb;
   endfunction
 
   // A request that the armed window waits for is sampled one edge late in a
-  // copy, and for a SNAPSHOT against a core reset its acknowledge is seen
-  // one ring edge late in another
+  // copy, and for a SNAPSHOT or COMMIT against a core reset its acknowledge
+  // is seen one ring edge late in another
   function automatic void fork_request();
     int kind;
     hypothesis copy;
     case (late_fork)
       "run": kind = BUSY_RUN;
-      "commit": kind = BUSY_COMMIT;
+      "commit", "commit_reset": kind = BUSY_COMMIT;
       "snapshot", "snapshot_reset": kind = BUSY_SNAPSHOT;
       default: return;
     endcase
     if (!hypotheses[0].ring.sent[kind] || hypotheses.size() > 1)
       return;
     model.exact[kind] = 1;
-    for (int late = 1; late_edges && late <= ((late_fork == "snapshot_reset") ? 3 : 1); late++) begin
+    for (int late = 1; late_edges && late <= ((late_fork == "snapshot_reset" || late_fork == "commit_reset") ? 3 : 1); late++) begin
       copy = fork_hypothesis(hypotheses[0]);
       copy.model.requests[kind].sample += late % 2;
       copy.model.ring_ack_extra[kind] = late / 2;
@@ -581,6 +581,23 @@ module mollymawk_tb;
     late_fork = "";
   endfunction
 
+  // At a ring reset, a copy of each outcome in which core's synchronizer
+  // takes the withdrawn request one edge late. The copy keeps the edge on
+  // which its request was sampled, so the trial's label still names that.
+  function automatic void fork_withdrawal(int kind);
+    int count;
+    hypothesis copy;
+    if (!late_edges)
+      return;
+    count = hypotheses.size();
+    for (int h = 0; h < count; h++) begin
+      copy = fork_hypothesis(hypotheses[h]);
+      copy.taken_edge = hypotheses[h].taken_edge;
+      copy.model.withdraw_extra[kind] = 1;
+      hypotheses.push_back(copy);
+    end
+  endfunction
+
   // The controller side of the ring: frames, register access and the
   // request sequences that software would use
   class ring_controller;
diff --git a/tb/mollymawk_tb_runs.svh b/tb/mollymawk_tb_runs.svh
index d4beb25..51b5c12 100644
--- a/tb/mollymawk_tb_runs.svh
+++ b/tb/mollymawk_tb_runs.svh
@@ -829,6 +829,182 @@
     frames_expected = 9;
   endtask
 
+  // Weight hold
+
+  int saved_re [ADDRESSES];
+  int saved_im [ADDRESSES];
+  int hold_checks = 0;
+
+  function automatic void save_weights();
+    foreach (saved_re[a]) begin
+      saved_re[a] = model.weight_re[a];
+      saved_im[a] = model.weight_im[a];
+    end
+  endfunction
+
+  // Sideband-bins whose weight in the model differs from the saved one
+  function automatic int weights_moved();
+    int moved;
+    moved = 0;
+    foreach (saved_re[a])
+      if (model.weight_re[a] != saved_re[a] || model.weight_im[a] != saved_im[a])
+        moved++;
+    return moved;
+  endfunction
+
+  // The model is held to the bench's plan of a hold test, so a slip in the
+  // stimulus can't leave the output comparisons with nothing to see
+  function automatic void expect_hold(bit condition, string what);
+    hold_checks++;
+    if (!condition)
+      fail($sformatf("hold test: %s", what));
+  endfunction
+
+  task automatic expect_mu(logic [7:0] written, logic [7:0] expected);
+    logic [7:0] value;
+    ring_write(REG_MU, written);
+    controller.read(REG_MU, value);
+    if (value !== expected)
+      fail($sformatf("MU read %h after %h was written, expected %h", value, written, expected));
+  endtask
+
+  // A commit written in spectrum 1 of a long integration is still pending
+  // when spectrum 4 is cut after 100 bins by an early chan_first. The cut
+  // restarts the long integration, so the next accepted spectrum takes the
+  // commit, and the dump after it covers m spectra with the new values.
+  task automatic commit_across_cut(int m, logic [7:0] mu);
+    longint first;
+    int accepted;
+    int frames;
+    run_until(0, 0);
+    first = spectra_sent;
+    accepted = model.spectra_accepted;
+    frames = model.frames_offered_total;
+    spectra(4, 40);
+    queue_spectrum(spectrum_entry(2, 100));
+    queue_spectrum(spectrum_entry(2, 1));
+    spectra(m, 40);
+
+    wait_bin(first + 1, 100);
+    configure(m, 1, mu, 16'h0000, 16'hFFFF, 0);
+    wait_bin(first + 4, 50);
+    expect_hold(model.commit_waiting && model.integration_open, "commit not pending in the spectrum before the cut");
+    wait_bin(first + 6, 0);
+    expect_hold(!model.commit_waiting && model.active.m == m && model.active.hold == mu[7] && model.tag_first_spectrum
+                && model.spectra_accepted == accepted + 6, "commit not taken by the first spectrum after the cut");
+
+    save_weights();
+    wait_done(1 << BUSY_COMMIT, 300.0);
+    wait_traffic();
+    drain_dumps();
+    expect_hold(model.frames_offered_total == frames + 1, "no single dump after the cut");
+    if (mu[7])
+      expect_hold(weights_moved() == 0, "weights written after the cut with HOLD 1 taken");
+    else
+      expect_hold(weights_moved() > ADDRESSES / 2, "weights did not adapt after the cut");
+  endtask
+
+  // Weights trained with HOLD 0 and then held from the next long integration
+  // on while running, a ring reset that leaves core's HOLD in use, STOP and
+  // START with HOLD in use, HOLD 0 again, a core reset in mid-spectrum with
+  // HOLD in use, and an M and then a HOLD commit taken after a cut in the
+  // first sub-integration. Every dump is compared, and a weight written
+  // under HOLD, or a first spectrum in the wrong mode, changes the powers of
+  // the following spectra.
+  task automatic run_hold();
+    logic [7:0] value;
+    int trained;
+    longint first_slot;
+
+    // MU bit 7 reads back, bits 6:4 read 0
+    expect_mu(8'hFF, 8'h8F);
+    expect_mu(8'h70, 8'h00);
+    expect_mu(MU_HOLD | 8'h05, 8'h85);
+    controller.read(REG_ID, value);
+    if (value !== 8'hB2)
+      fail($sformatf("ID read %h, expected b2", value));
+
+    scene(STEADY, 96, 8);
+    scene(TONE, 300, 4);
+    load_constants(0);
+    configure(16, 1, 4, 16'h0000, 16'hFFFF);
+    start_block();
+
+    // HOLD committed in the second long integration is used from the third
+    spectra(48, 40);
+    wait_bin(20, 100);
+    configure(16, 1, MU_HOLD | 4, 16'h0000, 16'hFFFF, 0);
+    wait_done(1 << BUSY_COMMIT, 300.0);
+    expect_hold(model.active.hold && model.spectra_accepted == 33, "HOLD not taken by the third long integration");
+    save_weights();
+    trained = 0;
+    foreach (saved_re[a])
+      if (saved_re[a] != 0 || saved_im[a] != 0)
+        trained++;
+    expect_hold(trained > ADDRESSES / 2, $sformatf("only %0d weights trained", trained));
+
+    // A ring reset clears MU, and core goes on with HOLD
+    wait_bin(40, 200);
+    assert_ring_reset();
+    repeat (2)
+      edges.ring();
+    release_ring_reset(1, REG_MU);
+    controller.read(REG_MU, value);
+    if (value !== 8'h08)
+      fail($sformatf("MU read %h after a ring reset, expected 08", value));
+    wait_traffic();
+    expect_hold(weights_moved() == 0 && model.weights_held_changed > 0, "held updates would not have moved a weight");
+
+    // STOP and START with the channelizer running: the first spectrum reads the held weights
+    spectra(22, 40);
+    wait_bin(sent_spectrum + 2, 300);
+    stop_block();
+    wait_bin(sent_spectrum + 2, 100);
+    start_block();
+    wait_bin(sent_spectrum + 1, 0);
+    expect_hold(model.active.hold && model.weights_first_pass && !model.tag_weights_first,
+                "first spectrum after the START not read with the stored weights");
+    wait_traffic();
+    expect_hold(weights_moved() == 0, "model wrote weights under HOLD");
+
+    // HOLD 0 again: adaptation goes on from the held weights
+    configure(16, 1, 4, 16'h0000, 16'hFFFF, 0);
+    run_until(0, 0);
+    spectra(16, 40);
+    wait_done(1 << BUSY_COMMIT, 300.0);
+    wait_traffic();
+    expect_hold(!model.active.hold && weights_moved() > ADDRESSES / 2, "weights did not adapt after HOLD 0");
+
+    // Core reset in mid-spectrum with HOLD in use: core restarts with HOLD 0,
+    // keeps the weights, and the next START is in first-pass mode
+    configure(16, 1, MU_HOLD | 4, 16'h0000, 16'hFFFF, 0);
+    spectra(20, 40);
+    wait_done(1 << BUSY_COMMIT, 300.0);
+    wait_bin(sent_spectrum + 3, 250);
+    save_weights();
+    assert_core_reset(real'($urandom_range(99)) / 100.0);
+    plan.delete();
+    wait_traffic();
+    repeat (20)
+      edges.core();
+    release_core_reset(first_slot);
+    expect_hold(!model.active.hold && weights_moved() == 0, "HOLD or the weights not as a core reset leaves them");
+    read_check(REG_MU);
+    start_block();
+    spectra(17, 40);
+    wait_bin(sent_spectrum + 1, 0);
+    expect_hold(model.tag_weights_first, "first spectrum after the core reset not in first-pass mode");
+    wait_traffic();
+    drain_dumps();
+
+    // Commits pending at a cut in the first sub-integration: M alone, then HOLD alone
+    commit_across_cut(20, 8);
+    commit_across_cut(20, MU_HOLD | 8);
+    wait_us(2.0);
+    snapshot();
+    frames_expected = 10;
+  endtask
+
   // Requests that meet: each event placed at several core edges across its
   // window, from before the first edge that can change the outcome to after
   // the last
@@ -1138,15 +1314,17 @@
     end
   endtask
 
-  // COMMIT against the first bin 0 of a long integration
+  // COMMIT against the first bin 0 of a long integration, with HOLD set,
+  // cleared and set again, so that each trial changes the weight write-back
   task automatic window_commit();
     int offsets [3] = '{1, 0, -1};
+    bit holds [3] = '{1, 0, 1};
     longint lead_end;
     longint slot;
     longint visible;
     bit waiting;
     foreach (offsets[i]) begin
-      set_registers(M_WINDOWS, 1, 6 + i, 16'h1300 + 16'(i), 16'h3900 - 16'(i));
+      set_registers(M_WINDOWS, 1, (holds[i] ? MU_HOLD : 8'h00) | (6 + i), 16'h1300 + 16'(i), 16'h3900 - 16'(i));
       lead_spectra(M_WINDOWS, lead_end);
       slot = ring_slot_after(lead_end + 100);
       visible = request_sample(slot) + PENDING_CYCLES;
@@ -1217,6 +1395,202 @@
     end
   endtask
 
+  // Two COMMAND writes in consecutive frames, the first data byte driven in the given slot
+  task automatic commands_at(int first_bits, int second_bits, longint slot);
+    int tag;
+    if (slot - 2 <= ring_slot)
+      fail($sformatf("ring slot %0d has passed", slot));
+    tag = controller.tags;
+    controller.tags += 2;
+    ring_push(1, WRITE_HEADER, -1, slot - 2);
+    ring_push(1, REG_COMMAND);
+    ring_push(1, 8'(first_bits), tag);
+    ring_push(1, WRITE_HEADER);
+    ring_push(1, REG_COMMAND);
+    ring_push(1, 8'(second_bits), tag + 1);
+    while (controller.last_tag != tag + 1)
+      edges.ring();
+    if (controller.tag_slot != slot + 3)
+      fail($sformatf("second command meant for ring slot %0d went in slot %0d", slot + 3, controller.tag_slot));
+  endtask
+
+  // Stopped and drained with HOLD 0 in use, and MU holding the next commit's value
+  task automatic hold_window_setup(logic [7:0] mu_in_use, logic [7:0] mu_next);
+    stop_block();
+    configure(M_WINDOWS, 1, mu_in_use, 16'h1400, 16'h3800);
+    set_registers(M_WINDOWS, 1, mu_next, 16'h1400, 16'h3800);
+    wait_traffic();
+  endtask
+
+  // One long integration from a START, and its dump
+  task automatic hold_window_observe();
+    longint lead_end;
+    lead_spectra(M_WINDOWS, lead_end);
+    wait_traffic();
+    drain_dumps();
+  endtask
+
+  // HOLD commit against START: COMMIT in the START's byte, then COMMIT one
+  // frame after START with the first bin 0 sampled at the commit's E + 5
+  // and E + 4. The first long integration is in first-pass mode and written
+  // back unless it takes HOLD 1.
+  task automatic window_hold_start();
+    int offsets [3] = '{0, 0, -1};
+    longint slot;
+    longint visible;
+    bit waiting;
+    foreach (offsets[i]) begin
+      hold_window_setup(5, MU_HOLD | 5);
+      slot = ring_slot + 8;
+
+      // In one byte the outcome is the same on either edge, so this trial
+      // follows the second edge without asking for it
+      if (i == 0)
+        late_fork = "commit";
+      else
+        arm_late("hold_start", "commit");
+      // When only the commit's synchronizer takes its second edge, the
+      // commit is applied after the START's edge and waits for the first bin
+      // 0, so only the run request is awaited before the spectra
+      if (i == 0) begin
+        write_at(REG_COMMAND, (1 << CMD_START) | (1 << CMD_COMMIT), slot);
+        wait_done(1 << BUSY_RUN);
+        hold_window_observe();
+      end else begin
+        visible = request_sample(slot + 3) + PENDING_CYCLES;
+        spectrum_at(last_sent_cycle, visible - 1 + offsets[i]);
+        spectra(M_WINDOWS - 1);
+        commands_at(1 << CMD_START, 1 << CMD_COMMIT, slot);
+        wait_traffic();
+        drain_dumps();
+      end
+      waiting = 0;
+      foreach (hypotheses[h]) begin
+        hypotheses[h].outcome = hypotheses[h].model.commit_waiting ? "first-pass, HOLD from the next integration" : "HOLD from the first integration";
+        waiting |= hypotheses[h].model.commit_waiting;
+      end
+      if (waiting)
+        stop_block();
+      wait_done(1 << BUSY_COMMIT);
+      note_trial((i == 0) ? "hold_start_byte" : "hold_start", offsets[i], hypotheses[0].outcome);
+    end
+  endtask
+
+  // HOLD commit pending against STOP, in a long integration with HOLD 1 and
+  // then HOLD 0 in use: bin 300 is sampled at the STOP's E + 5, then E + 6.
+  // The bins passed before the STOP keep their integration's HOLD through
+  // the drain, and the integration after the next START reads every weight
+  // with HOLD 1.
+  task automatic window_hold_stop();
+    bit holds [3] = '{1, 0, 0};
+    int offsets [3] = '{0, 0, 1};
+    longint slot;
+    longint change;
+    longint first;
+    foreach (offsets[i]) begin
+      hold_window_setup((holds[i] ? MU_HOLD : 8'h00) | 5, MU_HOLD | 6);
+      start_block();
+      slot = ring_slot + 90;
+      change = request_sample(slot) + RUN_CYCLES;
+      first = change - 2 + offsets[i] - 2 * 300;
+      spectrum_at(last_sent_cycle, first);
+      write_at(REG_COMMAND, 1 << CMD_COMMIT, ring_slot_after(first + 20) + 1);
+      arm_late("hold_stop", "run");
+      write_at(REG_COMMAND, 1 << CMD_STOP, slot);
+      wait_done(1 << BUSY_RUN);
+      foreach (hypotheses[h])
+        hypotheses[h].outcome = $sformatf("%0d bins passed with HOLD %0d", hypotheses[h].model.bins_passed, holds[i]);
+      wait_traffic();
+      wait_done(1 << BUSY_COMMIT);
+      start_block();
+      hold_window_observe();
+      note_trial("hold_stop", offsets[i], hypotheses[0].outcome);
+    end
+  endtask
+
+  // Ring reset as a HOLD commit reaches core, the pin first sampled low at
+  // the request's sample + 3 (dropped, or carried out if core takes the
+  // withdrawal one edge late) and + 4 (carried out with HOLD 1 although MU
+  // reads 08)
+  task automatic window_hold_ring_reset();
+    int offsets [2] = '{3, 4};
+    longint sample;
+    int tag;
+    bit withdrawn_late;
+    if (!second_edges.exists("hold_ring_withdrawal"))
+      second_edges["hold_ring_withdrawal"] = 0;
+    foreach (offsets[i]) begin
+      hold_window_setup(5, MU_HOLD | 5);
+      arm_late("hold_ring_reset", "commit");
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
+      foreach (hypotheses[h])
+        hypotheses[h].outcome = hypotheses[h].model.requests[BUSY_COMMIT].waiting ? "carried out, HOLD 1" : "dropped, HOLD 0";
+      repeat (2)
+        edges.ring();
+      release_ring_reset(1, REG_MU);
+      wait_us(2.0);
+      start_block();
+      hold_window_observe();
+
+      // Late withdrawal, when only the copies that took it agree
+      withdrawn_late = 1;
+      foreach (hypotheses[h])
+        withdrawn_late &= (hypotheses[h].model.withdraw_extra[BUSY_COMMIT] != 0);
+      if (withdrawn_late) begin
+        second_edges["hold_ring_withdrawal"]++;
+        hypotheses[0].outcome = {hypotheses[0].outcome, ", withdrawal taken late"};
+      end
+      note_trial("hold_ring_reset", offsets[i], hypotheses[0].outcome);
+    end
+  endtask
+
+  // Core reset against a HOLD commit applied while stopped: before the
+  // commit, on the last edge before the ring samples its acknowledge (the
+  // commit is carried out again after the reset) and on the first edge
+  // after it (complete, and the reset leaves HOLD 0). The START that
+  // follows has no commit before it.
+  task automatic window_hold_core_reset();
+    longint slot;
+    longint sample;
+    longint seen;
+    longint reset_at [3];
+    longint first_slot;
+    for (int i = 0; i < 3; i++) begin
+      hold_window_setup(5, MU_HOLD | 5);
+      slot = ring_slot + 8;
+      sample = request_sample(slot);
+      seen = model.clocks.core_after(model.clocks.ring_time(ring_slot_after(sample + PENDING_CYCLES + 1)));
+      reset_at = '{sample + 2, seen - 1, seen};
+      arm_late("hold_core_reset", "commit_reset");
+      fork
+        write_at(REG_COMMAND, 1 << CMD_COMMIT, slot);
+        begin
+          goto_core_slot(reset_at[i] - RESET_CYCLES, 0.5);
+          rst_core_n = 1'b0;
+          reset_models(core_cycle);
+        end
+      join
+      goto_core_slot(core_cycle + 60, 0.2);
+      release_core_reset(first_slot);
+      wait_done(1 << BUSY_COMMIT);
+      foreach (hypotheses[h])
+        hypotheses[h].outcome = hypotheses[h].model.active.hold ? "carried out again, HOLD 1" : "complete, HOLD 0 after the reset";
+      read_check(REG_MU);
+      start_block();
+      hold_window_observe();
+      note_trial("hold_core_reset", int'(reset_at[i] - seen), hypotheses[0].outcome);
+    end
+  endtask
+
   // STATUS idle after a STOP, read by a SNAPSHOT captured at the edge before
   // its rise and at the rise itself, for a last passed bin that drains in 18
   // edges, one that writes the dump buffer (21) and bin 511 of a written dump
@@ -1313,8 +1687,16 @@
       window_commit();
       window_stop_last();
       window_reset_offer();
+
+      // Weight hold against other events, with an interferer that trains the weights
+      scene(STEADY, 96, 8);
+      window_hold_start();
+      window_hold_stop();
+      window_hold_ring_reset();
+      window_hold_core_reset();
+      scene(NOISE, 96, 8);
     end
-    frames_expected = 12 * rounds;
+    frames_expected = 23 * rounds;
 
     foreach (outcome_count[key])
       $display("WINDOW COUNT %0d x %s", outcome_count[key], key);
@@ -1349,7 +1731,7 @@
     split_tests();
     foreach (tests[t]) begin
       case (tests[t])
-        "constants", "flags", "backpressure", "ownership", "framing", "fmt_resets": ;
+        "constants", "flags", "backpressure", "ownership", "framing", "fmt_resets", "hold": ;
         default: return 100.0;
       endcase
     end
@@ -1373,6 +1755,7 @@
         "framing": run_framing();
         "stopstart": run_stopstart();
         "commit": run_commit();
+        "hold": run_hold();
         "long": run_long();
         "windows": run_windows();
         "ring_resets": run_ring_resets();
@@ -1394,6 +1777,7 @@
         "constants", "ring": good &= controller.reads > 100;
         "windows": good &= words_compared > 0 && window_trials >= 30;
         "ring_resets": good &= words_compared > 0 && reset_trials >= 400 && stale_told > 0;
+        "hold": good &= words_compared > 0 && hold_checks >= 6;
         default: good &= words_compared > 0;
       endcase
     end
