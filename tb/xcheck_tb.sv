// Four-state run of the layout's netlist in functional mode: no control output may be unknown once reset has acted
`timescale 1ns/1ps

module xcheck_tb;
  localparam real CORE_NS = 10.0;
  localparam real FMT_NS = 25.0;
  localparam real RING_NS = 100.0;
  localparam logic [5:0] NODE_ID = 6'd5;

  logic clk_core = 1'b0;
  logic clk_fmt = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fmt_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic chan_valid = 1'b0;
  logic chan_first = 1'b0;
  logic [11:0] chan_word [6];
  logic [128:0] pt_in_data = '0;
  logic m_axis_tready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;

  wire [128:0] pt_out_data;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [11:0] scan_out;

  mollymawk dut (
    .clk_core(clk_core),
    .clk_fmt(clk_fmt),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_fmt_n(rst_fmt_n),
    .rst_ring_n(rst_ring_n),
    .chan_valid(chan_valid),
    .chan_first(chan_first),
    .chan_i_re(chan_word[0]),
    .chan_i_im(chan_word[1]),
    .chan_q_re(chan_word[2]),
    .chan_q_im(chan_word[3]),
    .chan_r_re(chan_word[4]),
    .chan_r_im(chan_word[5]),
    .pt_in_data(pt_in_data),
    .pt_out_data(pt_out_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  // The three clocks are asynchronous, so their edges are kept apart.
  initial begin
    #1.3;
    forever #(CORE_NS / 2) clk_core = ~clk_core;
  end
  initial begin
    #3.7;
    forever #(FMT_NS / 2) clk_fmt = ~clk_fmt;
  end
  initial begin
    #7.1;
    forever #(RING_NS / 2) clk_ring = ~clk_ring;
  end

  // Watched signals: the enables at every SRAM macro port and the stream's control outputs
  localparam int WATCHED = 35;
  localparam int CORE = 0;
  localparam int FMT = 1;
  localparam int RING = 2;

  wire watched [WATCHED];
  string watched_name [WATCHED];
  int watched_domain [WATCHED];
  assign watched[0] = dut.\u_const_ram.u_macro .A_MEN;
  assign watched[1] = dut.\u_const_ram.u_macro .A_WEN;
  assign watched[2] = dut.\u_const_ram.u_macro .A_REN;
  assign watched[3] = dut.\u_weight_ram.u_macro .A_MEN;
  assign watched[4] = dut.\u_weight_ram.u_macro .A_WEN;
  assign watched[5] = dut.\u_weight_ram.u_macro .A_REN;
  assign watched[6] = dut.\u_weight_ram.u_macro .B_MEN;
  assign watched[7] = dut.\u_weight_ram.u_macro .B_WEN;
  assign watched[8] = dut.\u_weight_ram.u_macro .B_REN;
  assign watched[9] = dut.\u_psum_ram.u_macro .A_MEN;
  assign watched[10] = dut.\u_psum_ram.u_macro .A_WEN;
  assign watched[11] = dut.\u_psum_ram.u_macro .A_REN;
  assign watched[12] = dut.\u_psum_ram.u_macro .B_MEN;
  assign watched[13] = dut.\u_psum_ram.u_macro .B_WEN;
  assign watched[14] = dut.\u_psum_ram.u_macro .B_REN;
  assign watched[15] = dut.\u_sqsum_ram.u_macro .A_MEN;
  assign watched[16] = dut.\u_sqsum_ram.u_macro .A_WEN;
  assign watched[17] = dut.\u_sqsum_ram.u_macro .A_REN;
  assign watched[18] = dut.\u_sqsum_ram.u_macro .B_MEN;
  assign watched[19] = dut.\u_sqsum_ram.u_macro .B_WEN;
  assign watched[20] = dut.\u_sqsum_ram.u_macro .B_REN;
  assign watched[21] = dut.\u_acc_ram.u_macro .A_MEN;
  assign watched[22] = dut.\u_acc_ram.u_macro .A_WEN;
  assign watched[23] = dut.\u_acc_ram.u_macro .A_REN;
  assign watched[24] = dut.\u_acc_ram.u_macro .B_MEN;
  assign watched[25] = dut.\u_acc_ram.u_macro .B_WEN;
  assign watched[26] = dut.\u_acc_ram.u_macro .B_REN;
  assign watched[27] = dut.\u_dump_ram.u_macro .A_MEN;
  assign watched[28] = dut.\u_dump_ram.u_macro .A_WEN;
  assign watched[29] = dut.\u_dump_ram.u_macro .A_REN;
  assign watched[30] = dut.\u_dump_ram.u_macro .B_MEN;
  assign watched[31] = dut.\u_dump_ram.u_macro .B_WEN;
  assign watched[32] = dut.\u_dump_ram.u_macro .B_REN;
  assign watched[33] = m_axis_tvalid;
  assign watched[34] = m_axis_tlast;

  initial begin
    watched_name[0] = "u_const_ram A_MEN";
    watched_domain[0] = CORE;
    watched_name[1] = "u_const_ram A_WEN";
    watched_domain[1] = CORE;
    watched_name[2] = "u_const_ram A_REN";
    watched_domain[2] = CORE;
    watched_name[3] = "u_weight_ram A_MEN";
    watched_domain[3] = CORE;
    watched_name[4] = "u_weight_ram A_WEN";
    watched_domain[4] = CORE;
    watched_name[5] = "u_weight_ram A_REN";
    watched_domain[5] = CORE;
    watched_name[6] = "u_weight_ram B_MEN";
    watched_domain[6] = CORE;
    watched_name[7] = "u_weight_ram B_WEN";
    watched_domain[7] = CORE;
    watched_name[8] = "u_weight_ram B_REN";
    watched_domain[8] = CORE;
    watched_name[9] = "u_psum_ram A_MEN";
    watched_domain[9] = CORE;
    watched_name[10] = "u_psum_ram A_WEN";
    watched_domain[10] = CORE;
    watched_name[11] = "u_psum_ram A_REN";
    watched_domain[11] = CORE;
    watched_name[12] = "u_psum_ram B_MEN";
    watched_domain[12] = CORE;
    watched_name[13] = "u_psum_ram B_WEN";
    watched_domain[13] = CORE;
    watched_name[14] = "u_psum_ram B_REN";
    watched_domain[14] = CORE;
    watched_name[15] = "u_sqsum_ram A_MEN";
    watched_domain[15] = CORE;
    watched_name[16] = "u_sqsum_ram A_WEN";
    watched_domain[16] = CORE;
    watched_name[17] = "u_sqsum_ram A_REN";
    watched_domain[17] = CORE;
    watched_name[18] = "u_sqsum_ram B_MEN";
    watched_domain[18] = CORE;
    watched_name[19] = "u_sqsum_ram B_WEN";
    watched_domain[19] = CORE;
    watched_name[20] = "u_sqsum_ram B_REN";
    watched_domain[20] = CORE;
    watched_name[21] = "u_acc_ram A_MEN";
    watched_domain[21] = CORE;
    watched_name[22] = "u_acc_ram A_WEN";
    watched_domain[22] = CORE;
    watched_name[23] = "u_acc_ram A_REN";
    watched_domain[23] = CORE;
    watched_name[24] = "u_acc_ram B_MEN";
    watched_domain[24] = CORE;
    watched_name[25] = "u_acc_ram B_WEN";
    watched_domain[25] = CORE;
    watched_name[26] = "u_acc_ram B_REN";
    watched_domain[26] = CORE;
    watched_name[27] = "u_dump_ram A_MEN";
    watched_domain[27] = CORE;
    watched_name[28] = "u_dump_ram A_WEN";
    watched_domain[28] = CORE;
    watched_name[29] = "u_dump_ram A_REN";
    watched_domain[29] = CORE;
    watched_name[30] = "u_dump_ram B_MEN";
    watched_domain[30] = FMT;
    watched_name[31] = "u_dump_ram B_WEN";
    watched_domain[31] = FMT;
    watched_name[32] = "u_dump_ram B_REN";
    watched_domain[32] = FMT;
    watched_name[33] = "m_axis_tvalid";
    watched_domain[33] = FMT;
    watched_name[34] = "m_axis_tlast";
    watched_domain[34] = FMT;
  end

  // Each domain's signals are judged from the third edge of its clock after its reset pin falls.
  bit judged [3];
  int samples [WATCHED + 9];
  int high [WATCHED + 9];
  int unknown [WATCHED + 9];
  realtime first_unknown [WATCHED + 9];

  task automatic sample(int index, logic value);
    samples[index]++;
    if (value === 1'b1) high[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  always @(negedge clk_core) begin
    for (int i = 0; i < WATCHED; i++) begin
      if (watched_domain[i] == CORE && judged[CORE]) sample(i, watched[i]);
    end
  end

  always @(negedge clk_fmt) begin
    for (int i = 0; i < WATCHED; i++) begin
      if (watched_domain[i] == FMT && judged[FMT]) sample(i, watched[i]);
    end
  end

  always @(negedge clk_ring) begin
    if (judged[RING]) begin
      sample(WATCHED, ring_out_valid);
      for (int bit_index = 0; bit_index < 8; bit_index++) sample(WATCHED + 1 + bit_index, ring_out_data[bit_index]);
    end
  end

  initial begin
    repeat (3) @(posedge clk_core);
    judged[CORE] = 1;
  end
  initial begin
    repeat (3) @(posedge clk_fmt);
    judged[FMT] = 1;
  end
  initial begin
    repeat (3) @(posedge clk_ring);
    judged[RING] = 1;
  end

  // Ring frames, one byte a clk_ring cycle
  task automatic ring_frame(logic write, logic [7:0] address, logic [7:0] data);
    logic [7:0] bytes [3] = '{{1'b0, write, NODE_ID}, address, data};
    foreach (bytes[i]) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Traffic after reset: read ID, commit N = 2, start, and two sub-integrations of M = 16 spectra
  // at the full rate, which end in a dump and touch every SRAM port. The formatter holds tready
  // low until then, so that a stream register left without reset stays unknown.
  localparam int SPECTRA = 32;
  int frame_words = 0;
  bit frame_ended = 0;

  always @(posedge clk_fmt) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      frame_words++;
      if (m_axis_tlast === 1'b1) frame_ended = 1;
    end
  end

  initial begin
    foreach (chan_word[i]) chan_word[i] = '0;
    repeat (5) @(posedge clk_ring);
    @(negedge clk_core) rst_core_n = 1'b1;
    @(negedge clk_fmt) rst_fmt_n = 1'b1;
    @(negedge clk_ring) rst_ring_n = 1'b1;
    repeat (3) @(posedge clk_ring);

    ring_frame(1'b0, 8'h00, 8'h00);
    ring_frame(1'b1, 8'h05, 8'h02);
    ring_frame(1'b1, 8'h01, 8'h04);
    repeat (8) @(posedge clk_ring);
    ring_frame(1'b1, 8'h01, 8'h01);
    repeat (4) @(posedge clk_ring);

    for (int bin = 0; bin < 512 * SPECTRA; bin++) begin
      @(negedge clk_core);
      chan_valid = 1'b1;
      chan_first = bin % 512 == 0;
      foreach (chan_word[i]) chan_word[i] = 12'($urandom);
      pt_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      @(negedge clk_core);
      chan_valid = 1'b0;
      chan_first = 1'b0;
    end

    @(negedge clk_fmt) m_axis_tready = 1'b1;
    fork
      wait (frame_ended);
      repeat (1200) @(posedge clk_fmt);
    join_any
    disable fork;
    repeat (10) @(posedge clk_fmt);
    ring_frame(1'b0, 8'h02, 8'h00);
    repeat (4) @(posedge clk_ring);
    report();
    $finish;
  end

  function automatic string signal_name(int index);
    if (index < WATCHED) return watched_name[index];
    if (index == WATCHED) return "ring_out_valid";
    return $sformatf("ring_out_data[%0d]", index - WATCHED - 1);
  endfunction

  task automatic report();
    int failed = 0;
    $display("signal               samples     high  unknown  first unknown (ns)");
    for (int i = 0; i < WATCHED + 9; i++) begin
      string name = signal_name(i);
      while (name.len() < 19) name = {name, " "};
      $display("%s  %7d  %7d  %7d  %s", name, samples[i], high[i], unknown[i],
               unknown[i] ? $sformatf("%0.1f", first_unknown[i]) : "-");
      if (unknown[i] || samples[i] == 0) failed++;
    end
    $display("dump frame: %0d words, %s", frame_words, frame_ended ? "ended by tlast" : "no tlast");
    if (failed) begin
      $error("XCHECK FAIL: %0d control signals unknown after reset or never sampled", failed);
    end else begin
      $display("XCHECK PASS: %0d control signals known from reset on, %0.1f us simulated", WATCHED + 9, $realtime / 1000.0);
    end
  endtask

  initial begin
    #1000000;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end
endmodule
