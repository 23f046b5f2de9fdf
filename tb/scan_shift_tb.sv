// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 12;
  localparam real PERIOD_NS = 40.0;
  localparam int WARMUP_CYCLES = 8;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs rest at 0, and the tester holds every reset pin inactive.
  mollymawk dut (
    .clk_core(clock),
    .clk_fmt(clock),
    .clk_ring(clock),
    .rst_core_n(1'b1),
    .rst_fmt_n(1'b1),
    .rst_ring_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .chan_valid(1'b0),
    .chan_first(1'b0),
    .chan_i_re(12'd0),
    .chan_i_im(12'd0),
    .chan_q_re(12'd0),
    .chan_q_im(12'd0),
    .chan_r_re(12'd0),
    .chan_r_im(12'd0),
    .pt_in_data(129'd0),
    .pt_out_data(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tready(1'b0),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(),
    .ring_out_valid()
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  int length [CHAINS];
  int longest;
  int cycles;
  logic pattern [CHAINS][];
  logic observed [CHAINS][];

  // Expected lengths come from the stitcher's report, named by +scan_report=FILE, in which each
  // line gives a chain's length or a lockup latch.
  task automatic read_lengths();
    string path;
    string line;
    string latch;
    int file;
    int chain;
    int count;
    foreach (length[i]) length[i] = 0;
    if (!$value$plusargs("scan_report=%s", path)) begin
      $fatal(1, "no +scan_report given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "chain %d: %d flops", chain, count) == 2 && chain >= 0 && chain < CHAINS && length[chain] == 0) begin
        length[chain] = count;
      end else if ($sscanf(line, "chain %d: lockup latch %s", chain, latch) != 2) begin
        $fatal(1, "unexpected line in %s: %s", path, line);
      end
    end
    $fclose(file);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] <= 0) begin
        $fatal(1, "%s gives no length for chain %0d", path, i);
      end
      longest = length[i] > longest ? length[i] : longest;
    end
    cycles = 3 * longest + 16;
  endtask

  // Every chain gets its own pseudo-random sequence, so that a chain one flop short or long
  // or two chains swapped cannot match.
  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  logic [15:0] lfsr [CHAINS];

  initial begin
    read_lengths();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        lfsr[chain] = lfsr_next(lfsr[chain]);
        pattern[chain][cycle] = lfsr[chain][0];
      end
    end

    // Warm-up: the reset synchronizers leave X behind them for two edges.
    repeat (WARMUP_CYCLES) @(negedge clock);

    // Bit n goes in before rising edge n + 1, and scan_out is read at the falling edge after it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clock);
    end
    report();
    $finish;
  end

  // Delay at which a chain's output repeats its input over the checked window, or -1
  function automatic int measured_length(int chain);
    for (int delay = 1; delay < 2 * longest; delay++) begin
      bit same = 1;
      for (int cycle = 2 * longest; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== pattern[chain][cycle - delay]) begin
          same = 0;
          break;
        end
      end
      if (same) return delay;
    end
    return -1;
  endfunction

  task automatic report();
    int failed = 0;
    $display("chain  expected  measured  checked  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches = 0;
      int checked = 0;
      int measured;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        checked++;
        if (observed[chain][cycle] !== pattern[chain][cycle - length[chain]]) mismatches++;
      end
      measured = mismatches ? measured_length(chain) : length[chain];
      $display("%5d  %8d  %8s  %7d  %10d", chain, length[chain],
               measured < 0 ? "none" : $sformatf("%0d", measured), checked, mismatches);
      if (mismatches) failed++;
    end
    if (failed) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains do not shift their pattern through", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles at %0.0f ns", CHAINS, cycles, PERIOD_NS);
    end
  endtask

  initial begin
    #(PERIOD_NS * 5000);
    $error("SCAN SHIFT FAIL: watchdog");
    $finish;
  end
endmodule
