// Runs of the top-level testbench, included in mollymawk_tb

  localparam int SAMPLE_BINS [8] = '{0, 1, 127, 255, 256, 300, 510, 511};

  // Pushes single spectra until the next accepted spectrum is the given one
  // of its long integration
  task automatic run_until(int sub, int position);
    while (!(model.integration_open ? (model.sub_in_integration == sub && model.spectrum_in_sub == position)
                                    : (sub == 0 && position == 0))) begin
      queue_spectrum(spectrum_entry());
      wait_traffic();
    end
  endtask

  // Checks that both bounds flagged bins in the last sub-integration
  task automatic expect_flags();
    if (model.flags_high == 0 || model.flags_low == 0) begin
      fail($sformatf("stimulus flagged %0d bins above and %0d below the bounds, and both sides are needed", model.flags_high, model.flags_low));
      flags_seen = 0;
    end
  endtask

  task automatic read_constants(int first, int count);
    for (int b = first; b < first + count; b++)
      controller.post_constant_read(b);
    controller.wait_answers();
  endtask

  task automatic read_constant_sample();
    foreach (SAMPLE_BINS[i])
      read_constant(SAMPLE_BINS[i]);
  endtask

  // Checks that the model holds a FIXED bin exactly on both bounds, with
  // power, so that only the strict comparisons keep it unflagged
  task automatic expect_on_bounds(int b);
    wide_t left;
    wide_t square;
    for (int a = 2 * b; a < 2 * b + 2; a++) begin
      left = wide_t'(model.active.m) * sum_value(model.square_sum[a]) * 4096;
      square = sum_value(model.power_sum[a]) * sum_value(model.power_sum[a]);
      if (square == 0 || left != wide_t'(model.active.high) * square || left != wide_t'(model.active.low) * square) begin
        fail($sformatf("stimulus left sideband-bin %0d off the bounds", a));
        flags_seen = 0;
      end
    end
  endtask

  // SNAPSHOT written with a run command must copy status and counters from
  // one moment, before or after the run change
  task automatic snapshot_with_run(int run_bits);
    logic [7:0] seen [5];
    int changed;
    command(run_bits | (1 << CMD_SNAPSHOT));
    wait_done((1 << BUSY_RUN) | (1 << BUSY_SNAPSHOT));
    changed = 0;
    for (int i = 0; i < 5; i++) begin
      controller.read(8'(REG_STATUS + i), seen[i]);
      if (ring.snapshot_after[i] != ring.snapshot_values[i])
        changed++;
    end
    if (!ring.snapshot_paired || changed < 2)
      fail($sformatf("stimulus changed %0d snapshot registers across the run change, and two are needed", changed));
    else if (!ring.snapshot_whole(seen))
      fail($sformatf("snapshot %p is neither the status before the run change nor the one after it", seen));
  endtask

  // A COMMIT frame, then a ring reset the given number of ring periods
  // after the edge that samples its data byte
  task automatic commit_then_ring_reset(real delay);
    int tag;
    tag = controller.tags++;
    ring_push(1, WRITE_HEADER);
    ring_push(1, REG_COMMAND);
    ring_push(1, 8'(1 << CMD_COMMIT), tag);
    while (controller.last_tag != tag)
      edges.ring();
    #(delay * ring_period);
    ring_reset_now();
    repeat (2)
      edges.ring();
    release_ring_reset(1, REG_M);
  endtask

  // Sustained spectra at the real periods, with a steady interferer in bins 0
  // and 511 only across every sub-integration boundary
  task automatic run_workload();
    realtime start_time;
    realtime end_time;
    longint cycles;
    scene(STEADY, 0, 1);
    scene(STEADY, 511, 1);
    scene(TONE, 40, 4);
    scene(BURST, 80, 4);
    scene(LOUD, 300, 8);
    load_constants(0);
    configure(16, 2, 6, 16'h1400, 16'h3800);
    start_block();

    spectra(96, 40);
    wait_bin(0, 0);
    start_time = $realtime;
    wait_traffic();
    end_time = $realtime;
    drain_dumps();
    wait_us(2.0);
    snapshot();

    frames_expected = 3;
    if (model.spectra_accepted != 96 || frames_compared != 3)
      fail($sformatf("%0d spectra accepted and %0d dumps compared, expected 96 and 3", model.spectra_accepted, frames_compared));
    cycles = (model.last_accepted_cycle - model.first_accepted_cycle + (model.spectra_accepted - 1) / 2) / (model.spectra_accepted - 1);
    $display("FIGURE cycles_per_spectrum %0d", cycles);
    $display("FIGURE workload_start_ns %0d", longint'(start_time));
    $display("FIGURE workload_end_ns %0d", longint'(end_time));
  endtask

  // Pass-through with random data every cycle, walking ones and fmt resets
  task automatic run_passthrough();
    wait_us(20.0);
    pt_mode = 1;
    wait_us(129 * fmt_period / 1000.0);
    pt_mode = 2;
    wait_us(129 * fmt_period / 1000.0);
    pt_mode = 0;
    wait_us(5.0);
    assert_fmt_reset();
    repeat (4)
      edges.fmt();
    release_fmt_reset();
    wait_us(5.0);

    // Shortest pulse: released in the slot after it was asserted
    assert_fmt_reset();
    release_fmt_reset();
    wait_us(5.0);
    pt_mode = 1;
    assert_fmt_reset();
    repeat (2)
      edges.fmt();
    release_fmt_reset();
    wait_us(129 * fmt_period / 1000.0);
    pt_mode = 0;
    wait_us(5.0);
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic run_resets();
    longint first_slot;
    scene(BURST, 20, 4);
    scene(TONE, 200, 4);
    load_constants(0);
    configure(16, 1, 5, 16'h1400, 16'h3800);
    start_block();
    spectra(39, 40);

    // Ring reset: registers return to reset values, core keeps mu = 5 and the bounds
    wait_bin(3, 200);
    assert_ring_reset();
    repeat (3)
      edges.ring();
    release_ring_reset(1, REG_MU);
    for (int a = REG_M; a <= REG_HIGH + 1; a++)
      read_check(8'(a));

    // Fmt reset while the first dump is being sent: that frame is lost and the next one whole
    while (!(frame_started && word_index >= 500))
      edges.fmt();
    assert_fmt_reset();
    repeat (4)
      edges.fmt();
    release_fmt_reset();

    // Core reset in mid-spectrum at an arbitrary phase, with a SNAPSHOT held
    // across it and a bin 0 in the first sampled slot
    wait_bin(36, 250);
    assert_core_reset(real'($urandom_range(99)) / 100.0);
    plan.delete();
    wait_us(0.5);
    command(1 << CMD_SNAPSHOT);
    read_check(REG_BUSY);
    wait_traffic();
    edges.core();
    #(0.5 * core_period);
    rst_core_n = 1'b1;
    queue_spectrum(spectrum_entry(int'(core_cycle + 2 - last_sent_cycle)));
    first_slot = core_cycle + 2;
    goto_core_slot(first_slot, 0.1);
    release_models(core_cycle);
    wait_traffic();
    if (first_sent_cycle != first_slot)
      fail("bin 0 was not sent in the first slot after the core reset");
    wait_done(1 << BUSY_SNAPSHOT);
    for (int a = REG_STATUS; a <= REG_DUMPS_OFFERED; a++)
      read_check(8'(a));
    read_constant_sample();

    // Software commits again after a core reset
    configure(16, 1, 5, 16'h1400, 16'h3800);
    start_block();
    spectra(17, 40);
    wait_traffic();
    drain_dumps();

    // A START written while core is in reset starts the block after it
    stop_block();
    wait_us(2.0);
    assert_core_reset(0.3);
    wait_us(0.2);
    command(1 << CMD_START);
    read_check(REG_BUSY);
    wait_us(0.5);
    release_core_reset(first_slot);
    wait_done(1 << BUSY_RUN);
    spectra(17, 40);
    wait_traffic();
    drain_dumps();
    wait_us(2.0);
    snapshot();
    frames_expected = 3;
  endtask

  // Constant load and readback, with every bit random in a sample of words,
  // both bits together, requests while running (R5), and every word read back
  // after a core reset while running. The ring clock is 30 ns, because the
  // run checks what is loaded and read, and the windows run holds the
  // requests' timing at 100 ns.
  task automatic run_constants();
    logic [63:0] word;
    int address;
    longint first_slot;
    load_constants(0);
    foreach (SAMPLE_BINS[i])
      write_constant(SAMPLE_BINS[i], {$urandom, $urandom});
    for (int k = 0; k < 56; k++)
      write_constant(int'($urandom_range(BINS - 1)), {$urandom, $urandom});
    read_constant_sample();
    for (int k = 0; k < 24; k++)
      read_constant(int'($urandom_range(BINS - 1)));

    // CONST_WRITE and CONST_READ together: the write wins
    word = {$urandom, $urandom};
    set_constant_address(77);
    for (int i = 0; i < 8; i++)
      write_if_changed(8'(REG_CONST_DATA + i), word[8 * i +: 8]);
    command((1 << CMD_CONST_WRITE) | (1 << CMD_CONST_READ));
    wait_done(1 << BUSY_CONST);
    for (int i = 0; i < 8; i++)
      read_check(8'(REG_CONST_DATA + i));
    write_constant(76, {$urandom, $urandom});
    read_constant(77);

    // A write requested while running waits for the stop, and its registers hold
    configure(16, 1, 8, 16'h0000, 16'hFFFF);
    start_block();
    address = 5;
    word = {$urandom, $urandom};
    set_constant_address(address);
    for (int i = 0; i < 8; i++)
      write_if_changed(8'(REG_CONST_DATA + i), word[8 * i +: 8]);
    command(1 << CMD_CONST_WRITE);
    wait_us(3.0);
    for (int k = 0; k < 4; k++) begin
      read_check(REG_BUSY);
      wait_us(2.0);
    end
    ring_write(REG_CONST_ADDR, 8'd6);
    ring_write(REG_CONST_DATA, ~word[7:0]);
    read_check(REG_CONST_ADDR);
    read_check(REG_CONST_DATA);
    command(1 << CMD_CONST_WRITE);
    stop_block();
    wait_done(1 << BUSY_CONST);
    read_constant(address);
    read_constant(6);

    // A read requested while running waits too
    start_block();
    set_constant_address(300);
    command(1 << CMD_CONST_READ);
    wait_us(3.0);
    read_check(REG_BUSY);
    stop_block();
    wait_done(1 << BUSY_CONST);
    for (int i = 0; i < 8; i++)
      read_check(8'(REG_CONST_DATA + i));

    // Core reset at an arbitrary time while running, then every word
    scene(BURST, 30, 4);
    start_block();
    spectra(6, 40);
    wait_bin(3, int'($urandom_range(BINS - 1)));
    repeat (int'($urandom_range(7)))
      edges.core();
    assert_core_reset(real'($urandom_range(99)) / 100.0);
    repeat (12)
      edges.core();
    release_core_reset(first_slot);
    wait_traffic();
    read_constants(0, BINS);
  endtask

  // Ring node: forwarding, responses, cut frames, unmapped and read-only registers
  task automatic run_ring();
    logic [7:0] value;
    int address;
    bit addressed;
    bit write;
    int length;
    int node;
    logic [7:0] fixed [10] = '{REG_ID, REG_BUSY, 8'h03, 8'h0E, 8'h18, REG_STATUS, REG_FRAME_ERRORS, REG_DUMPS_OFFERED, 8'h25, 8'hFF};
    for (int a = 0; a < 8'h30; a++)
      read_check(8'(a));
    read_check(8'h80);
    read_check(8'hFF);

    // Read-only and unmapped registers ignore writes
    foreach (fixed[i])
      ring_write(fixed[i], 8'hA5);
    for (int a = 0; a < 8'h30; a++)
      read_check(8'(a));

    // Read-write registers, values within their fields
    ring_write(REG_M, 8'h3F);
    ring_write(REG_N, 8'h34);
    ring_write(REG_N + 1, 8'h12);
    ring_write(REG_MU, 8'h0C);
    ring_write(REG_LOW, 8'h78);
    ring_write(REG_LOW + 1, 8'h56);
    ring_write(REG_HIGH, 8'hBC);
    ring_write(REG_HIGH + 1, 8'h9A);
    ring_write(REG_CONST_ADDR, 8'hFE);
    ring_write(REG_CONST_ADDR + 1, 8'h01);
    for (int i = 0; i < 8; i++)
      ring_write(8'(REG_CONST_DATA + i), 8'(8'h11 * (i + 1)));
    for (int a = 0; a < 8'h30; a++)
      read_check(8'(a));

    // Frames for other nodes, and responses, pass unchanged
    ring_frame(8'h44, REG_M, 8'h21, value);
    ring_frame(8'h7F, REG_MU, 8'h01, value);
    ring_frame(8'h04, REG_ID, 8'h00, value);
    ring_frame(8'hC5, REG_M, 8'h22, value);
    ring_frame(8'h85, REG_ID, 8'h33, value);
    read_check(REG_M);
    read_check(REG_MU);

    // Cut frames write nothing, and the next valid byte is a header
    ring_push(1, WRITE_HEADER);
    ring_push(0, 8'h00);
    ring_push(1, WRITE_HEADER);
    ring_push(1, REG_M);
    ring_push(0, 8'h00);
    ring_push(1, READ_HEADER);
    ring_push(1, REG_M);
    ring_push(0, 8'h00);
    read_check(REG_M);
    ring_push(1, WRITE_HEADER);
    ring_push(1, REG_M);
    read_check(REG_M);

    // Random traffic with gaps, in which node 5 gets reads and register writes but no commands
    for (int k = 0; k < 300; k++) begin
      addressed = $urandom_range(2) != 0;
      write = $urandom_range(1);
      length = ($urandom_range(9) == 0) ? int'($urandom_range(1, 2)) : 3;
      address = int'($urandom_range(8'h2F));
      if (addressed && write && !(address >= REG_N && address <= REG_N + 1 || address >= REG_LOW && address <= REG_HIGH + 1 ||
                                  address >= REG_CONST_DATA && address <= REG_CONST_DATA + 7 || address == REG_CONST_ADDR))
        write = 0;
      node = addressed ? NODE_ID : int'($urandom_range(63));
      if (!addressed && node == NODE_ID)
        node = NODE_ID + 1;
      ring_push(1, {($urandom_range(7) == 0), write, 6'(node)});
      if (length > 1)
        ring_push(1, 8'(address));
      if (length > 2)
        ring_push(1, 8'($urandom));
      repeat (int'($urandom_range(2)))
        ring_push(0, 8'($urandom));
    end
    while (controller.queue.size() > 0)
      edges.ring();
    for (int a = 0; a < 8'h30; a++)
      read_check(8'(a));
  endtask

  // Flagging at both bounds with M = 16 and M = 64, and bins that sit
  // exactly on the bounds. The ring clock is 30 ns, because only the
  // constant load and register writes use it.
  task automatic run_flags();
    noise_rms = 100;
    scene(BURST, 10, 8);
    scene(TONE, 100, 8);
    scene(LOUD, 200, 8);
    scene(STEADY, 300, 4);
    load_constants(0);
    configure(16, 1, 8, 16'h1400, 16'h3800);
    start_block();
    spectra(16, 40);
    wait_traffic();
    expect_flags();
    drain_dumps();

    stop_block();
    burst_period = 64;
    burst_on = 4;
    configure(64, 1, 8, 16'h1880, 16'h2D00);
    start_block();
    spectra(64, 40);
    wait_traffic();
    expect_flags();
    drain_dumps();
    wait_us(2.0);
    snapshot();

    // Bins of constant power with no noise give M S2 / S1^2 = 1 exactly, and
    // the comparisons are strict, so L = H = 1.0 leaves them clean while
    // every noisy bin is flagged. M = 100 must be taken as 64, and the
    // channelizer sends each bin 2 to 4 cycles after the one before.
    stop_block();
    fixed_bin(0, 1, 0, 0, 0);
    fixed_bin(21, 3, 0, 0, 0);
    fixed_bin(150, 3, -4, 0, 0);
    fixed_bin(257, 1024, 0, 0, 0);
    fixed_bin(400, 0, -512, 0, 0);
    fixed_bin(511, -2048, 0, 0, 0);
    configure(100, 1, 8, 16'h1000, 16'h1000);
    start_block();
    fixed_from = spectra_sent;
    queue_spectrum(spectrum_entry(40, BINS, 1, -1, -1, 2));
    for (int k = 1; k < 64; k++)
      queue_spectrum(spectrum_entry(2, BINS, 1, -1, -1, 2));
    wait_traffic();
    foreach (fixed_inputs[b])
      expect_on_bounds(b);
    drain_dumps();
    wait_us(2.0);
    snapshot();
    frames_expected = 3;
  endtask

  // Random back-pressure, then a dump overrun. The ring clock is 30 ns,
  // because only the constant load and register writes use it.
  task automatic run_backpressure();
    scene(BURST, 50, 4);
    load_constants(0);
    configure(16, 1, 8, 16'h1400, 16'h3800);
    start_block();
    tready_percent = 50;
    spectra(48, 40);
    wait_traffic();

    // Hold the fourth frame after 100 words until the fifth dump has been dropped
    while (model.buffer_busy)
      wait_us(1.0);
    tready_percent = 70;
    tready_stop_word = 100;
    spectra(48);
    wait_bin(82, 0);
    tready_stop_word = -1;
    wait_traffic();
    drain_dumps();
    wait_us(2.0);
    snapshot();
    frames_expected = 5;
  endtask

  // Dump buffer ownership: fmt held in reset across a dump and released at
  // several points of the next write (R9), and a core reset while the
  // formatter is part way through a frame. The ring clock is 30 ns, because
  // only the constant load and register writes use it.
  task automatic run_ownership();
    int release_bin [3] = '{10, 256, 500};
    longint first_slot;
    scene(TONE, 60, 4);
    load_constants(0);
    configure(16, 1, 8, 16'h1400, 16'h3800);
    start_block();
    spectra(112, 40);
    for (int i = 0; i < 3; i++) begin
      wait_bin(16 * (1 + 2 * i) + 8, 0);
      if (model.buffer_busy)
        fail("dump buffer still busy before the fmt reset");
      assert_fmt_reset();
      wait_bin(16 * (2 + 2 * i) + 15, release_bin[i]);
      release_fmt_reset();
    end
    wait_traffic();
    drain_dumps();
    wait_us(2.0);
    snapshot();

    // Core reset while the formatter holds the frame after 400 words
    tready_stop_word = 400;
    spectra(20);
    while (!(frame_started && word_index == 400))
      edges.fmt();
    wait_us(1.0);
    wait_bin(sent_spectrum + 1, 100);
    assert_core_reset(0.7);
    repeat (20)
      edges.core();
    release_core_reset(first_slot);
    wait_traffic();
    wait_us(2.0);
    snapshot();
    configure(16, 1, 8, 16'h1400, 16'h3800);
    start_block();
    spectra(19, 40);
    wait_traffic();
    wait_us(2.0);
    snapshot();
    tready_stop_word = -1;
    spectra(16);
    wait_traffic();
    drain_dumps();
    frames_expected = 6;
  endtask

  // Framing errors. The ring clock is 30 ns, because only the constant load
  // and register writes use it.
  task automatic run_framing();
    int cut_after [3] = '{1, 3, 255};
    configure(16, 1, 8, 16'h0000, 16'hFFFF);
    load_constants(0);
    start_block();

    // chan_first high on the first 40 bins
    queue_spectrum(spectrum_entry(40, BINS, 40));
    spectra(2);
    wait_traffic();
    wait_us(2.0);
    snapshot();

    // Spectra cut after 1, 3 and 255 bins
    foreach (cut_after[i]) begin
      queue_spectrum(spectrum_entry(2, cut_after[i]));
      spectra(3);
    end
    wait_traffic();
    wait_us(2.0);
    snapshot();

    // A 513th bin at the end of a sub-integration
    run_until(0, 15);
    queue_spectrum(spectrum_entry(2, BINS + 1));
    queue_spectrum(spectrum_entry(30));
    spectra(1);

    // A 513th bin, and a bin 0 one cycle after bin 511, in the middle of a
    // sub-integration: the sub-integration starts again
    run_until(0, 3);
    queue_spectrum(spectrum_entry(2, BINS + 1));
    queue_spectrum(spectrum_entry(30));
    spectra(1);
    run_until(0, 5);
    queue_spectrum(spectrum_entry(1));
    queue_spectrum(spectrum_entry(30));
    spectra(1);

    // Two bins one cycle apart, in a spectrum and at bin 0
    queue_spectrum(spectrum_entry(2, BINS, 1, 100));
    spectra(1);
    queue_spectrum(spectrum_entry(1));
    spectra(2);

    // chan_first D - 1 and D cycles after the last bin of an incomplete spectrum,
    // behind the bin 0 that cut it
    queue_spectrum(spectrum_entry(2, 100));
    queue_spectrum(spectrum_entry(2, 1));
    queue_spectrum(spectrum_entry(RESTART_GAP - 3));
    spectra(1);
    queue_spectrum(spectrum_entry(2, 100));
    queue_spectrum(spectrum_entry(2, 1));
    queue_spectrum(spectrum_entry(RESTART_GAP - 2));
    spectra(1);
    wait_traffic();
    run_until(0, 0);
    wait_us(2.0);
    snapshot();
    drain_dumps();

    // Cut in the last spectrum of each sub-integration with N = 2: the long
    // integration is abandoned each time and the next dump is whole
    stop_block();
    configure(16, 2, 8, 16'h1400, 16'h3800);
    start_block();
    run_until(0, 15);
    queue_spectrum(spectrum_entry(2, 300));
    spectra(1);
    wait_traffic();
    run_until(1, 15);
    queue_spectrum(spectrum_entry(2, 300));
    spectra(1);
    wait_traffic();
    run_until(0, 0);
    wait_us(2.0);
    snapshot();
    drain_dumps();

    // A 256-bin first spectrum at M = 64
    stop_block();
    configure(64, 1, 8, 16'h1880, 16'h2D00);
    start_block();
    queue_spectrum(spectrum_entry(40, 256));
    spectra(66);
    wait_traffic();
    drain_dumps();
    wait_us(2.0);
    snapshot();

    // SNAPSHOT and START together, with a frame error and a dump counted
    snapshot_with_run(1 << CMD_START);
    wait_us(2.0);
    snapshot();
    frames_expected = 3;
  endtask

  // Stop and start in mid-spectrum, then full-scale inputs after a start
  task automatic run_stopstart();
    scene(STEADY, 150, 2);
    load_constants(0);
    configure(16, 1, 8, 16'h1400, 16'h3800);
    start_block();

    // Stop at bin 300 with the channelizer held there
    spectra(5, 40);
    queue_spectrum(spectrum_entry(2, BINS, 1, -1, 300));
    spectra(3);
    while (!traffic_paused)
      edges.core();
    stop_block();
    wait_us(2.0);
    snapshot();
    resume_traffic();
    wait_traffic();
    read_constant_sample();

    // First-pass weights after the start
    start_block();
    spectra(17, 40);
    wait_traffic();
    drain_dumps();

    // Stop and start with the channelizer running
    spectra(40, 40);
    wait_bin(sent_spectrum + 2, 300);
    stop_block();
    wait_bin(sent_spectrum + 2, 100);
    start_block();
    wait_bin(sent_spectrum + 3, 200);
    start_block();
    wait_traffic();
    drain_dumps();

    // Stop right after the last bin of a long integration: its dump is still offered
    spectra(40, 40);
    while (!(model.integration_open && model.tag_last_of_integration && model.framer == mollymawk_model::IN_SPECTRUM))
      edges.core();
    wait_bin(sent_spectrum, BINS - 1);
    stop_block();
    plan.delete();
    wait_traffic();
    drain_dumps();
    wait_us(2.0);
    snapshot();

    // Full-scale inputs after a start, with mu = 0 so that one update can
    // move a weight across its range: z saturates high and low in each part,
    // weights clamp, and sums round up into the next exponent
    full_scale_spectra();

    // STATUS idle at the edge of its rise after a STOP
    check_idle_rise();
    check_idle_at_stop();
    frames_expected = 6;
  endtask

  // Bins 400 to 405 replay set inputs from the first-pass spectrum on, so
  // their weights and z are known. Bins 420 to 435 carry loud noise.
  task automatic full_scale_spectra();
    logic [63:0] full_negative;
    full_negative = 64'h8000_8000_8000_8000;

    // c = 1.5 and R = 0 give y = 2 I + 3 Q. The first two spectra give
    // P = 67108786 and F(67108941) = 67108940, which sum exactly to
    // 2^27 - 2, a mantissa of all ones. The tie p = 1 then rounds up to
    // {2, 2^25}.
    write_constant(400, {16'd0, 16'd24576, 16'd0, 16'd24576});
    fixed_bin(400, 2046, 2047, 1161, -325);
    fixed_bin(400, 2046, 2046, 1293, -734);
    fixed_bin(400, -1, 0, 1, 0);
    fixed_bin(400, 0, 0, 0, 0);

    // c = -2 - 2j. The first spectrum sets w = 2000 + 2000j, and then
    // z = 22997 + 2830j, whose p = 2^29 - 3 rounds up to {4, 2^25}.
    write_constant(401, full_negative);
    fixed_bin(401, 1000, 1000, 0, 0, 1000, 0);
    fixed_bin(401, 2047, 1413, -2048, 2047, -1292, 1292);
    fixed_bin(401, 0, 0, 0, 0);

    // c = -2 - 2j. Two spectra drive w to 8188 + 8188j and the third asks
    // for z_re = 36846. The other three bins are the same inputs turned by
    // -1, j and -j.
    for (int b = 402; b <= 405; b++)
      write_constant(b, full_negative);
    fixed_bin(402, 1000, 1000, 0, 0, 2047, 0);
    fixed_bin(402, 2047, 2047, -2048, 0, 2047, 0);
    fixed_bin(402, 2047, 0, -2048, 2047, -2048, 2047);
    fixed_bin(402, 0, 0, 0, 0);
    fixed_bin(403, -1000, -1000, 0, 0, -2047, 0);
    fixed_bin(403, -2047, -2047, 2047, 0, -2047, 0);
    fixed_bin(403, -2047, 0, 2047, -2047, 2047, -2047);
    fixed_bin(403, 0, 0, 0, 0);
    fixed_bin(404, -1000, 1000, 0, 0, 0, 2047);
    fixed_bin(404, -2047, 2047, 0, -2048, 0, 2047);
    fixed_bin(404, 0, 2047, -2047, -2048, -2047, -2048);
    fixed_bin(404, 0, 0, 0, 0);
    fixed_bin(405, 1000, -1000, 0, 0, 0, -2047);
    fixed_bin(405, 2047, -2047, 0, 2047, 0, -2047);
    fixed_bin(405, 0, -2047, 2047, 2047, 2047, 2047);
    fixed_bin(405, 0, 0, 0, 0);

    loud_rms = 3000;
    scene(LOUD, 420, 16);
    configure(16, 1, 0, 16'h0000, 16'hFFFF);
    start_block();
    fixed_from = spectra_sent;
    spectra(16, 40);
    wait_traffic();
    drain_dumps();
    wait_us(2.0);
    snapshot();
  endtask

  // Commits while running take effect at the next long integration (R8),
  // ring resets after commits (R4), a pending commit with no input, and ring
  // resets as a commit reaches core
  task automatic run_commit();
    scene(BURST, 64, 8);
    scene(TONE, 400, 8);
    load_constants(0);
    configure(64, 1, 7, 16'h1880, 16'h2D00);
    start_block();
    spectra(96, 40);

    // M from 64 to 16 at spectrum 20: pending, its registers hold
    wait_bin(20, 200);
    configure(16, 1, 7, 16'h1400, 16'h3800, 0);
    wait_us(3.0);
    read_check(REG_BUSY);
    snapshot();
    ring_write(REG_M, 8'h20);
    read_check(REG_M);
    command(1 << CMD_COMMIT);
    wait_done(1 << BUSY_COMMIT, 700.0);

    // New bounds in the middle of the last spectrum of a long integration
    wait_bin(79, 256);
    configure(16, 1, 7, 16'h1000, 16'h3000, 0);
    wait_done(1 << BUSY_COMMIT, 300.0);
    wait_traffic();
    drain_dumps();

    // New M and N in the middle of a long integration
    stop_block();
    configure(16, 2, 6, 16'h1400, 16'h3800);
    start_block();
    spectra(53, 40);
    wait_bin(sent_spectrum + 20, 100);
    configure(20, 1, 6, 16'h1400, 16'h3800, 0);
    wait_done(1 << BUSY_COMMIT, 400.0);
    wait_traffic();
    drain_dumps();

    // One commit, then two, each followed by a ring reset in mid-spectrum
    for (int commits = 1; commits <= 2; commits++) begin
      stop_block();
      for (int k = 0; k < commits; k++)
        configure(16, 1, 5 - k, 16'h1300 + k, 16'h3900 - k);
      start_block();
      spectra(17, 40);
      wait_bin(sent_spectrum + 5, 250);
      assert_ring_reset();
      repeat (2)
        edges.ring();
      release_ring_reset(1, REG_MU);
      wait_traffic();
      drain_dumps();
    end

    // A commit that core has seen, then a ring reset: core still carries it out
    spectra(33, 40);
    wait_bin(sent_spectrum + 5, 100);
    configure(16, 1, 3, 16'h1500, 16'h3600, 0);
    wait_us(3.0);
    assert_ring_reset();
    release_ring_reset();
    wait_traffic();
    drain_dumps();
    stop_block();
    read_constant_sample();

    // A pending commit with no input doesn't hold up STOP, and constants load after it
    start_block();
    configure(16, 1, 8, 16'h1400, 16'h3800, 0);
    wait_us(3.0);
    stop_block();
    wait_done(1 << BUSY_COMMIT);
    write_constant(9, {$urandom, $urandom});
    read_constant(9);
    wait_us(2.0);
    snapshot();

    // Ring resets at every core edge in the two ring cycles after a commit
    // of the values in use (20 at the nominal clocks). Core may take the
    // commit or drop it, and either way keeps these values, but it must
    // never take the cleared registers. Only the values in use at the end
    // show in a dump, so the latest reset comes first and the last commit
    // that core carries out is the one nearest the edge from which it must.
    configure(20, 1, 6, 16'h1300, 16'h3900);
    for (int k = int'($ceil(2.0 * ring_period / core_period)) - 1; k >= 0; k--) begin
      set_registers(20, 1, 6, 16'h1300, 16'h3900);
      commit_then_ring_reset((0.5 + k) * core_period / ring_period);
    end
    read_check(REG_BUSY);
    start_block();
    spectra(21, 40);
    wait_traffic();
    drain_dumps();
    frames_expected = 9;
  endtask

  // Requests that meet: each event placed at several core edges across its
  // window, from before the first edge that can change the outcome to after
  // the last

  localparam int M_WINDOWS = 16;
  int window_trials = 0;

  // The first core edge that samples a ring request whose data byte is driven in this slot
  function automatic longint request_sample(longint slot);
    return model.clocks.core_after(model.clocks.ring_time(slot + 2));
  endfunction

  function automatic longint ring_slot_after(longint cycle);
    return model.clocks.ring_after(model.clocks.core_time(cycle));
  endfunction

  // The first core edge after the ring edge that samples an acknowledge raised at this edge
  function automatic longint ack_seen_edge(longint ack);
    return model.clocks.core_after(model.clocks.ring_time(ring_slot_after(ack)));
  endfunction

  // A ring write whose data byte is driven in the given slot
  task automatic write_at(logic [7:0] address, logic [7:0] value, longint slot);
    logic [7:0] answer;
    if (slot - 2 <= ring_slot)
      fail($sformatf("ring slot %0d has passed", slot));
    ring_frame(WRITE_HEADER, address, value, answer, slot - 2);
    if (controller.tag_slot != slot)
      fail($sformatf("write meant for ring slot %0d went in slot %0d", slot, controller.tag_slot));
  endtask

  // Bins in the given core slots, the bus idle between them
  task automatic bins_at(longint slots [$], bit firsts [$]);
    if (plan.size() > 0 || traffic_busy || slots[0] <= core_cycle)
      fail($sformatf("bins for slot %0d can't be placed", slots[0]));
    foreach (slots[i]) begin
      while (core_cycle < slots[i]) begin
        edges.core();
        #(0.2 * core_period);
        if (core_cycle < slots[i])
          idle_bus();
      end
      send_bin(spectra_sent, firsts[i] ? 0 : 1, firsts[i]);
    end
    edges.core();
    #(0.2 * core_period);
    idle_bus();
  endtask

  task automatic read_status(output logic [7:0] seen [5]);
    wait_done(1 << BUSY_SNAPSHOT);
    for (int i = 0; i < 5; i++)
      controller.read(8'(REG_STATUS + i), seen[i]);
  endtask

  // Outcomes seen at each window and offset, and the windows whose
  // synchronizer took its second edge in some trial
  int outcome_count [string];
  int second_edges [string];

  // After a trial only the outcome that the bench follows is kept. Outcomes
  // that were never told apart gave the same result.
  task automatic note_trial(string window, int offset, string outcome);
    string taken;
    string key;
    window_trials++;
    taken = {hypotheses[0].taken_edge, " edge"};
    foreach (hypotheses[h])
      if (hypotheses[h].taken_edge != hypotheses[0].taken_edge)
        taken = "either edge";
    $display("WINDOW %s offset %0d: %s (%s)", window, offset, outcome, taken);
    key = $sformatf("%s offset %0d: %s (%s)", window, offset, outcome, taken);
    if (outcome_count.exists(key))
      outcome_count[key]++;
    else
      outcome_count[key] = 1;
    if (second_edges.exists(window) && taken == "second edge")
      second_edges[window]++;
    hypotheses = '{hypotheses[0]};
    hypotheses[0].taken_edge = "first";
    late_fork = "";
  endtask

  // The trial that follows may end on the synchronizer's second edge at the
  // given crossing
  function automatic void arm_late(string window, string crossing);
    if (!second_edges.exists(window))
      second_edges[window] = 0;
    late_fork = crossing;
  endfunction

  // Sends count spectra from a long integration's start and returns the
  // slot of the last one's bin 511
  task automatic lead_spectra(int count, output longint last_bin);
    longint queued;
    wait_traffic();
    if (model.integration_open)
      fail("lead spectra do not start a long integration");
    queued = core_cycle;
    spectra(count, 40);
    while (first_sent_cycle <= queued)
      edges.core();
    last_bin = first_sent_cycle + (count - 1) * 1024 + 1022;
  endtask

  // The next spectrum, with bin 0 in the given slot
  task automatic spectrum_at(longint lead_end, longint first_slot);
    if (first_slot - lead_end < 2)
      fail($sformatf("bin 0 at %0d is too close to the lead's end at %0d", first_slot, lead_end));
    queue_spectrum(spectrum_entry(int'(first_slot - lead_end)));
  endtask

  // Bin 0 the cycle after a discarded bin is discarded too, and not counted
  task automatic window_discarded_bin();
    logic [7:0] seen [5];
    longint c;
    c = core_cycle + 20;
    bins_at('{c, c + 1, c + 3, c + 5}, '{0, 1, 1, 1});
    snapshot();
    read_status(seen);
    note_trial("bin0_after_discarded", 1, $sformatf("frame errors %0d", seen[1]));
  endtask

  // SNAPSHOT against a framing error counted on the edges around its capture
  task automatic window_snapshot_count();
    logic [7:0] seen [5];
    longint slot;
    longint capture;
    longint c;
    for (int d = -2; d <= 2; d++) begin
      slot = ring_slot + 8;
      capture = request_sample(slot) + CAPTURE_CYCLES;
      c = capture - COUNT_CYCLES + d;
      arm_late("snapshot_count", "snapshot");
      fork
        write_at(REG_COMMAND, 1 << CMD_SNAPSHOT, slot);
        bins_at('{c - 2, c}, '{1, 1});
      join
      read_status(seen);
      note_trial("snapshot_count", d, $sformatf("frame errors %0d", seen[1]));
    end
  endtask

  // START against bin 0: a bin 0 sampled from the start's edge on begins a
  // spectrum, and a second bin 0 two cycles later then counts an error
  task automatic window_start_bin();
    logic [7:0] seen [5];
    longint slot;
    longint change;
    for (int d = -1; d <= 1; d++) begin
      stop_block();
      slot = ring_slot + 8;
      change = request_sample(slot) + RUN_CYCLES;
      arm_late("start_bin0", "run");
      fork
        write_at(REG_COMMAND, 1 << CMD_START, slot);
        bins_at('{change + d, change + d + 2}, '{1, 1});
      join
      wait_done(1 << BUSY_RUN);
      snapshot();
      read_status(seen);
      note_trial("start_bin0", d, $sformatf("frame errors %0d", seen[1]));
    end
  endtask

  // Core reset around a SNAPSHOT's capture and acknowledge, and on the
  // edges around the first one after the ring samples the acknowledge
  // (E + 10 at the nominal clocks), held for 60 core cycles
  task automatic window_reset_snapshot();
    longint offsets [6];
    logic [7:0] seen [5];
    longint slot;
    longint sample;
    longint seen_at;
    longint first_slot;
    for (int i = 0; i < 6; i++) begin
      bins_at('{core_cycle + 10, core_cycle + 12}, '{1, 1});
      slot = ring_slot + 8;
      sample = request_sample(slot);
      seen_at = ack_seen_edge(sample + SNAPSHOT_ACK_CYCLES) - sample;
      offsets = '{2, 3, 4, seen_at - 1, seen_at, seen_at + 1};
      arm_late("reset_snapshot", "snapshot_reset");
      fork
        write_at(REG_COMMAND, 1 << CMD_SNAPSHOT, slot);
        begin
          goto_core_slot(sample + offsets[i] - RESET_CYCLES, 0.5);
          rst_core_n = 1'b0;
          reset_models(core_cycle);
        end
      join
      goto_core_slot(core_cycle + 60, 0.2);
      release_core_reset(first_slot);
      read_status(seen);
      note_trial("reset_snapshot", int'(offsets[i]), $sformatf("frame errors %0d", seen[1]));
      start_block();
    end
  endtask

  // BUSY, STATUS and CONST_DATA read in every ring slot while a request completes
  task automatic window_busy_reads();
    logic [7:0] seen [5];
    for (int k = 0; k < 3; k++) begin
      command(1 << CMD_SNAPSHOT);
      repeat (k)
        edges.ring();
      for (int n = 0; n < 6; n++) begin
        read_check(REG_BUSY);
        read_check(REG_STATUS + 1);
      end
      read_status(seen);
      note_trial("busy_snapshot", k, "read through");
    end
    stop_block();
    for (int k = 0; k < 3; k++) begin
      set_constant_address(100 + k);
      command(1 << CMD_CONST_READ);
      repeat (k)
        edges.ring();
      for (int n = 0; n < 6; n++) begin
        read_check(REG_BUSY);
        read_check(REG_CONST_DATA + k);
      end
      wait_done(1 << BUSY_CONST);
      note_trial("busy_const", k, "read through");
    end
    start_block();
  endtask

  task automatic goto_fmt_slot(longint target);
    if (target <= fmt_slot)
      fail($sformatf("fmt slot %0d has passed", target));
    do begin
      edges.fmt();
      #(0.1 * fmt_period);
    end while (fmt_slot < target);
  endtask

  // SNAPSHOT against a dump offer on the edges around its capture
  task automatic window_snapshot_offer();
    logic [7:0] seen [5];
    longint lead_end;
    longint slot;
    longint capture;
    for (int d = 0; d <= 2; d++) begin
      lead_spectra(M_WINDOWS - 1, lead_end);
      slot = ring_slot_after(lead_end + 1100);
      capture = request_sample(slot) + CAPTURE_CYCLES;
      spectrum_at(lead_end, capture + d - OFFER_CYCLES - 1022);
      arm_late("snapshot_offer", "snapshot");
      write_at(REG_COMMAND, 1 << CMD_SNAPSHOT, slot);
      read_status(seen);
      note_trial("snapshot_offer", d, $sformatf("dumps offered %0d, buffer busy %0d", seen[4], seen[0][2]));
      wait_traffic();
      drain_dumps();
    end
  endtask

  // The buffer is free from the second core edge after F + 1, where the
  // formatter takes the last word at F, the edge after the release slot
  function automatic longint free_edge_after(longint release_slot);
    return model.clocks.core_after(model.clocks.fmt_time(release_slot + 2)) + 1;
  endfunction

  // The last spectrum's bin 0 against the free_edge of the frame before,
  // whose last word the formatter holds until then, and a SNAPSHOT whose
  // copy falls on the edges around free_edge
  task automatic window_release_last();
    int offsets [3] = '{1, 0, -1};
    logic [7:0] seen [5];
    logic [7:0] copy_seen [5];
    longint lead_end;
    longint slot;
    longint capture;
    longint release_slot;
    longint free_edge;
    int copy_offset;
    bit expected;
    tready_stop_word = ADDRESSES - 1;
    lead_spectra(M_WINDOWS, lead_end);
    foreach (offsets[i]) begin
      // The trial before may have dropped its dump on the second edge
      if (i > 0 && !model.buffer_busy)
        lead_spectra(M_WINDOWS, lead_end);
      lead_spectra(M_WINDOWS - 1, lead_end);

      // The first release slot whose free_edge is at or after capture + 1 - i
      slot = ring_slot_after(lead_end + 200);
      capture = request_sample(slot) + CAPTURE_CYCLES;
      release_slot = model.clocks.fmt_after(model.clocks.core_time(capture - 12));
      while (free_edge_after(release_slot) < capture + 1 - i)
        release_slot++;
      free_edge = free_edge_after(release_slot);
      copy_offset = int'(capture - free_edge);
      spectrum_at(lead_end, free_edge - 1 + offsets[i]);

      fork
        write_at(REG_COMMAND, 1 << CMD_SNAPSHOT, slot);
        begin
          goto_fmt_slot(release_slot);
          if (!(frame_started && word_index == ADDRESSES - 1))
            fail("the frame is not held at its last word");
          arm_late("release_last", "release");
          tready_stop_word = -1;
          while (model.buffer_busy)
            edges.fmt();
          if (model.release_edge != free_edge && !(hypotheses.size() > 1 && hypotheses[1].model.release_edge == free_edge + 1))
            fail($sformatf("buffer released at core edge %0d, planned %0d", model.release_edge, free_edge));
          tready_stop_word = ADDRESSES - 1;
        end
      join

      // STATUS buffer busy reads 0 from free_edge. Either value is allowed
      // where the SNAPSHOT's synchronizer or the acknowledge's takes its
      // second edge.
      read_status(copy_seen);
      expected = copy_offset < 0;
      if (copy_seen[0][FIELD_BUFFER] !== expected && !(late_edges && (copy_offset == -1 || copy_offset == 0)))
        fail($sformatf("STATUS buffer busy %0d with the copy after %s, expected %0d", copy_seen[0][FIELD_BUFFER],
                       offset_name("free_edge", copy_offset), expected));

      wait_traffic();
      snapshot();
      read_status(seen);
      note_trial("release_last", offsets[i], $sformatf("dumps dropped %0d, busy %0d with the copy after %s", seen[2],
                                                       copy_seen[0][FIELD_BUFFER], offset_name("free_edge", copy_offset)));
    end
    drain_dumps();
  endtask

  // Fmt reset in the fmt slots around the dump reader's start on an offer
  task automatic window_fmt_reset();
    longint lead_end;
    longint start;
    int cut;
    int taken [$];
    for (int j = 0; j <= 3; j++) begin
      arm_late("fmt_reset_offer", "reader");
      lead_spectra(M_WINDOWS, lead_end);
      wait_traffic();
      start = model.reader_start();
      goto_fmt_slot(start - 3 + j);
      cut = frames_cut;
      taken.delete();
      foreach (hypotheses[h])
        taken.push_back(hypotheses[h].frames_cut);
      assert_fmt_reset();
      foreach (hypotheses[h])
        hypotheses[h].outcome = (frames_cut > cut || hypotheses[h].frames_cut > taken[h]) ? "frame lost" : "frame sent whole";
      repeat (4)
        edges.fmt();
      release_fmt_reset();
      wait_traffic();
      drain_dumps();
      note_trial("fmt_reset_offer", j - 2, hypotheses[0].outcome);
    end
  endtask

  // COMMIT against the first bin 0 of a long integration
  task automatic window_commit();
    int offsets [3] = '{1, 0, -1};
    longint lead_end;
    longint slot;
    longint visible;
    bit waiting;
    foreach (offsets[i]) begin
      set_registers(M_WINDOWS, 1, 6 + i, 16'h1300 + 16'(i), 16'h3900 - 16'(i));
      lead_spectra(M_WINDOWS, lead_end);
      slot = ring_slot_after(lead_end + 100);
      visible = request_sample(slot) + PENDING_CYCLES;
      spectrum_at(lead_end, visible - 1 + offsets[i]);
      spectra(M_WINDOWS - 1);
      arm_late("commit_first_bin", "commit");
      write_at(REG_COMMAND, 1 << CMD_COMMIT, slot);
      wait_traffic();
      waiting = 0;
      foreach (hypotheses[h]) begin
        hypotheses[h].outcome = hypotheses[h].model.commit_waiting ? "next integration" : "this integration";
        waiting |= hypotheses[h].model.commit_waiting;
      end
      if (waiting)
        lead_spectra(M_WINDOWS, lead_end);
      wait_done(1 << BUSY_COMMIT);
      drain_dumps();
      note_trial("commit_first_bin", offsets[i], hypotheses[0].outcome);
    end
  endtask

  // STOP against bin 511 of a long integration's last spectrum, with a
  // SNAPSHOT written with the STOP or right after it
  task automatic window_stop_last();
    logic [7:0] seen [5];
    longint lead_end;
    longint slot;
    longint change;
    for (int d = 0; d <= 2; d++) begin
      lead_spectra(M_WINDOWS - 1, lead_end);
      slot = ring_slot_after(lead_end + 1100);
      change = request_sample(slot) + RUN_CYCLES;
      spectrum_at(lead_end, change - 2 + d - 1022);
      arm_late("stop_last_bin", "run");
      if (d == 1) begin
        write_at(REG_COMMAND, (1 << CMD_STOP) | (1 << CMD_SNAPSHOT), slot);
      end else begin
        write_at(REG_COMMAND, 1 << CMD_STOP, slot);
        command(1 << CMD_SNAPSHOT);
      end
      read_status(seen);
      wait_traffic();
      drain_dumps();
      note_trial("stop_last_bin", d, $sformatf("dumps offered %0d, status %h", seen[4], seen[0]));
      start_block();
    end
  endtask

  // Core reset on the edges around a dump offer, and at the last bin
  task automatic window_reset_offer();
    int offsets [4] = '{-2, -1, 0, -OFFER_CYCLES};
    longint lead_end;
    longint first_slot;
    int offered;
    foreach (offsets[i]) begin
      lead_spectra(M_WINDOWS, lead_end);
      offered = model.frames_offered_total;
      goto_core_slot(lead_end + OFFER_CYCLES + offsets[i] - RESET_CYCLES + ((i == 3) ? 1 : 0), 0.5);
      rst_core_n = 1'b0;
      reset_models(core_cycle);
      plan.delete();
      goto_core_slot(core_cycle + 60, 0.2);
      wait_traffic();
      release_core_reset(first_slot);
      note_trial("reset_offer", offsets[i], (model.frames_offered_total > offered) ? "offered" : "not offered");
      drain_dumps();
      start_block();
    end
  endtask

  // STATUS idle after a STOP, read by a SNAPSHOT captured at the edge before
  // its rise and at the rise itself, for a last passed bin that drains in 18
  // edges, one that writes the dump buffer (21) and bin 511 of a written dump
  // (22). The SNAPSHOT's frame follows the STOP's, with idle ring slots
  // between the two that put its capture 13 edges or a little more after
  // the run change. Each drain crosses the STOP when the capture comes at
  // most 16 edges after it, so the ring period must be shorter than four
  // core periods.
  task automatic check_idle_rise();
    int drains [3] = '{18, 21, 22};
    logic [7:0] seen [5];
    longint lead_end;
    longint slot;
    longint stop_edge;
    longint capture;
    longint last_bin;
    int tag;
    int gap;
    stop_block();
    configure(M_WINDOWS, 1, 8, 16'h1400, 16'h3800);
    foreach (drains[i]) begin
      for (int d = -1; d <= 0; d++) begin
        start_block();
        slot = ring_slot + 8;
        if (drains[i] > 18) begin
          lead_spectra(M_WINDOWS - 1, lead_end);
          if (drains[i] == 21)
            wait_traffic();
          slot = (drains[i] == 21) ? ring_slot + 8 : ring_slot_after(lead_end + 1100);
        end
        stop_edge = request_sample(slot) + RUN_CYCLES;
        gap = 3;
        while (request_sample(slot + gap) + CAPTURE_CYCLES - stop_edge < 13)
          gap++;
        capture = request_sample(slot + gap) + CAPTURE_CYCLES;
        last_bin = capture - d - drains[i] - 1;
        if (last_bin + 1 > stop_edge - 1 || last_bin + 1 + drains[i] <= stop_edge)
          fail($sformatf("idle check: bin at slot %0d does not drain across the STOP at edge %0d", last_bin, stop_edge));
        late_fork = "snapshot";
        tag = controller.tags;
        controller.tags += 2;
        ring_push(1, WRITE_HEADER, -1, slot - 2);
        ring_push(1, REG_COMMAND);
        ring_push(1, 8'(1 << CMD_STOP), tag);
        repeat (gap - 3)
          ring_push(0, 8'($urandom));
        ring_push(1, WRITE_HEADER);
        ring_push(1, REG_COMMAND);
        ring_push(1, 8'(1 << CMD_SNAPSHOT), tag + 1);
        if (drains[i] == 22)
          spectrum_at(lead_end, last_bin - 1022);
        else
          bins_at('{last_bin - 2, last_bin}, '{1, 0});
        while (controller.last_tag != tag + 1)
          edges.ring();
        if (controller.tag_slot != slot + gap)
          fail($sformatf("idle check: SNAPSHOT went in ring slot %0d, planned %0d", controller.tag_slot, slot + gap));
        if (model.idle_from != capture - d)
          fail($sformatf("idle check: model drains at edge %0d, planned %0d", model.idle_from, capture - d));
        read_status(seen);
        if (hypotheses.size() == 1 && hypotheses[0].taken_edge == "first" && seen[0][FIELD_IDLE] !== (d >= 0))
          fail($sformatf("STATUS idle %0d at edge %0d, expected to rise at edge %0d (%0d edges after the last bin)",
                         seen[0][FIELD_IDLE], capture, capture - d, drains[i]));
        note_trial($sformatf("idle_after_%0d", drains[i]), d, $sformatf("idle %0d", seen[0][FIELD_IDLE]));
        wait_traffic();
        drain_dumps();
      end
    end
  endtask

  // With +window_rounds=N the windows are swept N times, and with
  // +late_required every window at a synchronizer must have ended on its
  // second edge at least once
  task automatic run_windows();
    int rounds;
    if (!$value$plusargs("window_rounds=%d", rounds))
      rounds = 1;
    load_constants(0);
    for (int round = 0; round < rounds; round++) begin
      if (round > 0)
        stop_block();
      configure(M_WINDOWS, 1, 8, 16'h1400, 16'h3800);
      start_block();
      window_discarded_bin();
      window_snapshot_count();
      window_start_bin();
      window_busy_reads();
      window_reset_snapshot();
      stop_block();
      configure(M_WINDOWS, 1, 8, 16'h1400, 16'h3800);
      start_block();
      window_snapshot_offer();
      window_release_last();
      window_fmt_reset();
      window_commit();
      window_stop_last();
      window_reset_offer();
    end
    frames_expected = 12 * rounds;

    foreach (outcome_count[key])
      $display("WINDOW COUNT %0d x %s", outcome_count[key], key);
    foreach (second_edges[window]) begin
      $display("WINDOW SECOND EDGE %s: %0d trials", window, second_edges[window]);
      if (second_edges[window] == 0 && $test$plusargs("late_required"))
        fail($sformatf("window %s never ended on the synchronizer's second edge", window));
    end
  endtask

  // A run may name several tests, separated by commas, which run in turn
  string tests [$];

  function automatic void split_tests();
    int from;
    from = 0;
    tests.delete();
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        tests.push_back(test.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // Runs that are not about the ring or its timing take a faster ring clock
  // unless +ring_ns gives one, because at 100 ns the constant load is a
  // third of their time. The model follows the clock, and the load's frames
  // and requests are the same. The workload keeps 100 ns, because its
  // activity gives the block's power.
  function automatic real run_ring_period();
    split_tests();
    foreach (tests[t]) begin
      case (tests[t])
        "constants", "flags", "backpressure", "ownership", "framing", "fmt_resets": ;
        default: return 100.0;
      endcase
    end
    return 30.0;
  endfunction

  task automatic run_test();
    split_tests();
    foreach (tests[t]) begin
      case (tests[t])
        "core_resets": run_core_resets();
        "workload": run_workload();
        "passthrough": run_passthrough();
        "resets": run_resets();
        "constants": run_constants();
        "ring": run_ring();
        "flags": run_flags();
        "backpressure": run_backpressure();
        "fmt_resets": run_fmt_resets();
        "ownership": run_ownership();
        "framing": run_framing();
        "stopstart": run_stopstart();
        "commit": run_commit();
        "long": run_long();
        "windows": run_windows();
        "ring_resets": run_ring_resets();
        default: fail($sformatf("no run named %s", tests[t]));
      endcase
    end
  endtask

  // Each run must have compared what it is about
  function automatic bit required_checks();
    bit good;
    good = frames_compared >= frames_expected && flags_seen && stale_told == stale_trials;
    foreach (tests[t]) begin
      case (tests[t])
        "core_resets": good &= words_compared > 0 && core_trials >= 300 && core_dumps >= 7 && core_told_apart > 0;
        "passthrough": good &= passthrough_compared > 2000 && low_compared > 0;
        "resets": good &= low_compared > 0 && ring_compared > 0;
        "fmt_resets": good &= words_compared > 0 && fmt_reset_trials >= 5 && fmt_reset_checks >= 27;
        "constants", "ring": good &= controller.reads > 100;
        "windows": good &= words_compared > 0 && window_trials >= 30;
        "ring_resets": good &= words_compared > 0 && reset_trials >= 400 && stale_told > 0 && record_trials > 0;
        default: good &= words_compared > 0;
      endcase
    end
    if (!good)
      $display("ERROR: run %s compared too little (%0d frames of %0d expected)", test, frames_compared, frames_expected);
    return good;
  endfunction

  // Dump words of the long run, as fmt takes them
  real long_expected [ADDRESSES];
  int long_words = 0;
  int long_over_32_bits = 0;
  int long_max_exponent = 0;
  logic [31:0] long_max_word = '0;
  real long_ratio_sum = 0.0;
  real long_ratio_low = 1.0e9;
  real long_ratio_high = 0.0;

  task automatic watch_long_words();
    logic [31:0] word;
    real value;
    real ratio;
    forever begin
      edges.fmt();
      #(0.9 * fmt_period);
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        word = m_axis_tdata;
        if (word[31:26] == 6'h3F || word == 32'hFFFF_FFFF)
          fail($sformatf("dump word %0d at the top of the format: %h", long_words % ADDRESSES, word));
        if (word > long_max_word)
          long_max_word = word;
        if (int'(word[31:26]) > long_max_exponent)
          long_max_exponent = int'(word[31:26]);
        if (word[31:26] > 6'd6)
          long_over_32_bits++;
        value = real'(word[25:0]);
        for (int e = 0; e < int'(word[31:26]); e++)
          value *= 2.0;
        ratio = value / long_expected[long_words % ADDRESSES];
        long_ratio_sum += ratio;
        if (ratio < long_ratio_low)
          long_ratio_low = ratio;
        if (ratio > long_ratio_high)
          long_ratio_high = ratio;
        long_words++;
      end
    end
  endtask

  // Long integrations at M = 64 and N = 16 with noise at -12 dBFS on every
  // input (R2). The bounds are open, so each dump word sums all 1,024
  // spectra and can be held to the input power as well as to the model.
  // About half the words pass 2^32, which a fixed 32-bit accumulator would
  // have clipped. Too long for the sign-off runs, so make long-run runs it.
  task automatic run_long();
    int dumps;
    real variance;
    real mean;
    if (!$value$plusargs("long_dumps=%d", dumps))
      dumps = 2;
    noise_rms = 514;
    load_constants(0);
    configure(64, 16, 8, 16'h0000, 16'hFFFF);

    // Mean of p for each sideband-bin is 8 sigma^2 (1 + |c|^2), with y in
    // half input LSBs. The canceller adds well under 1% with mu = 8.
    variance = 4.0 * (4096.0 * 4096.0 - 1.0) / 12.0 * real'(noise_rms * noise_rms) / (2365.0 * 2365.0);
    for (int a = 0; a < ADDRESSES; a++) begin
      logic [63:0] constant;
      real c_re;
      real c_im;
      constant = model.constants[a / 2];
      c_re = real'($signed(constant[32 * (a % 2) +: 16])) / 16384.0;
      c_im = real'($signed(constant[32 * (a % 2) + 16 +: 16])) / 16384.0;
      long_expected[a] = 64.0 * 16.0 * 8.0 * variance * (1.0 + c_re * c_re + c_im * c_im);
    end

    fork
      watch_long_words();
    join_none
    start_block();
    spectra(1024 * dumps, 40);
    wait_traffic();
    drain_dumps();
    wait_us(2.0);
    snapshot();
    frames_expected = dumps;

    // Each word sums 1,024 powers, so it spreads by about 3% around its
    // expected value, and the band mean by far less
    mean = (long_words > 0) ? long_ratio_sum / long_words : 0.0;
    if (long_words != ADDRESSES * dumps || model.spectra_accepted != 1024 * dumps)
      fail($sformatf("%0d words of %0d spectra, expected %0d of %0d", long_words, model.spectra_accepted, ADDRESSES * dumps, 1024 * dumps));
    else if (long_ratio_low < 0.8 || long_ratio_high > 1.2 || mean < 0.98 || mean > 1.02)
      fail($sformatf("dump words against the input power: %0.4f to %0.4f, mean %0.4f", long_ratio_low, long_ratio_high, mean));
    if (model.flags_high + model.flags_low != 0)
      fail($sformatf("%0d sideband-bins flagged with open bounds", model.flags_high + model.flags_low));
    if (long_over_32_bits == 0)
      fail("no dump word passed 2^32, so the run did not reach the case");
    $display("long run: %0d frames, %0d words, %0d spectra, words over their expected value %0.4f to %0.4f, mean %0.4f",
             frames_compared, long_words, model.spectra_accepted, long_ratio_low, long_ratio_high, mean);
    $display("FIGURE long_max_exponent %0d", long_max_exponent);
    $display("FIGURE long_max_word %h", long_max_word);
    $display("FIGURE long_words_over_32_bits %0d", long_over_32_bits);
  endtask
