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
diff --git a/doc/interface.rst b/doc/interface.rst
index a86fe18..8037470 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -8,7 +8,9 @@ integrates the clean bins. The formatter reads each integrated spectrum as a
 32-bit AXI4-Stream frame. The block also carries the autocorrelator's 129-bit
 science bus from west to east, and it is configured over the 8-bit controller
 ring. This document gives everything that can be seen at the ports and in the
-registers, and it is the reference for the testbench and the model.
+registers, and it is the reference for the testbench and the model. It
+describes revision B, which adds the weight hold (``MU`` bit 7) to release
+1.1.
 
 Ports
 -----
@@ -214,11 +216,29 @@ part and +1 otherwise, times conj(r)::
 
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
 
@@ -281,7 +301,8 @@ Configuration
 -------------
 
 The committed values are M (spectra per sub-integration, 16 to 64), N
-(sub-integrations per dump, 1 to 65,535), mu (0 to 15) and the bounds L and H.
+(sub-integrations per dump, 1 to 65,535), mu (0 to 15), the weight hold HOLD
+and the bounds L and H.
 Core clamps M to 16..64 and takes N = 0 as 1. A commit made while the block is
 stopped and its pipeline has drained takes effect at once. A commit made while
 running takes effect at the start of the next long integration, whose first
@@ -292,8 +313,8 @@ M = 16 after 50 sub-integrations: the dump still sums 6,400 spectra, and the
 next long integration uses M = 16.) The commit completes, and
 ``BUSY.commit`` falls, only once the values are in use.
 
-After a core reset the committed values are M = 16, N = 1, mu = 8, L =
-0x0000 and H = 0xFFFF, which are also the reset values of the ring
+After a core reset the committed values are M = 16, N = 1, mu = 8, HOLD = 0,
+L = 0x0000 and H = 0xFFFF, which are also the reset values of the ring
 registers. A core reset does not restore earlier commits, so software commits
 again after it.
 
@@ -302,7 +323,7 @@ Start and stop
 
 START makes the block run and starts afresh. The next accepted spectrum is
 the first of a new long integration, in first-pass mode for the weights as
-well. A START while running restarts in the same way. STOP takes effect at
+well unless that long integration's HOLD is 1. A START while running restarts in the same way. STOP takes effect at
 once. No further bin is passed, the current long integration is abandoned
 without a dump, and the pipeline drains within 24 cycles. Bins passed before
 the stop complete, so a spectrum whose bin 511 was passed before the stop
@@ -382,7 +403,7 @@ the read-only registers. Multi-byte values are little-endian.
      - ``MU``
      - RW
      - 0x08
-     - bits 3:0, LMS step exponent
+     - bits 3:0, LMS step exponent; bit 7 HOLD, weight hold; bits 6:4 read 0
    * - 0x08, 0x09
      - ``LOW_BOUND``
      - RW
@@ -444,13 +465,19 @@ during a constant request.
 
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
 
@@ -662,6 +689,54 @@ second in a real part). An fmt reset that clears the acknowledge before that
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
+     - ``rst_ring_n`` asserted before core edge E + 3 withdraws the request
+       before core has confirmed it, so the commit is dropped and core keeps
+       its HOLD. Asserted at or after edge E + 4, it leaves the commit to be
+       carried out with the values that core captured at E + 2, without an
+       acknowledge, so the new HOLD comes into use although ``MU`` reads 0x08
+       again on the ring. Between the two edges a synchronizer decides, and
+       either outcome is allowed.
+   * - a core reset, sampled at edge r
+     - the committed HOLD is 0 from the reset on, and the HOLD captured from
+       the ring is cleared with it. A commit that the ring had not yet seen
+       acknowledged is carried out again after the reset, with the value
+       that ``MU`` holds then. The stored weights keep their values, and the
+       next START is in first-pass mode unless a commit of HOLD 1 comes first.
+
 Core reset against other events
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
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
