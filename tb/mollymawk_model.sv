// Bit-exact reference model of Mollymawk-2SB, the scoreboard of the testbench
//
// The model takes each bin as the channelizer sends it and works it through
// at once, with no pipeline, keeping only the state that the ports and
// registers can show. Times are clk_core cycle numbers from the bench. Where
// the block may act a few cycles later than the model (crossings and the
// pipeline tail), an event that falls inside that window is reported as a
// stimulus hazard, because its outcome is not defined by the specification.
`timescale 1ns/1ps

package mollymawk_model_pkg;

  localparam int BINS = 512;
  localparam int ADDRESSES = 1024;
  localparam int RESTART_GAP = 5;
  localparam int DRAIN_CYCLES = 24;
  localparam int WEIGHT_WIDTH = 14;
  localparam int NODE_ID = 5;
  localparam int HAZARD_CYCLES = 150;
  localparam longint NEVER = -64'sd1000000000;

  // Register addresses
  localparam byte unsigned REG_ID = 8'h00;
  localparam byte unsigned REG_COMMAND = 8'h01;
  localparam byte unsigned REG_BUSY = 8'h02;
  localparam byte unsigned REG_M = 8'h04;
  localparam byte unsigned REG_N = 8'h05;
  localparam byte unsigned REG_MU = 8'h07;
  localparam byte unsigned REG_LOW = 8'h08;
  localparam byte unsigned REG_HIGH = 8'h0A;
  localparam byte unsigned REG_CONST_ADDR = 8'h0C;
  localparam byte unsigned REG_CONST_DATA = 8'h10;
  localparam byte unsigned REG_STATUS = 8'h20;
  localparam byte unsigned REG_FRAME_ERRORS = 8'h21;
  localparam byte unsigned REG_DUMPS_DROPPED = 8'h22;
  localparam byte unsigned REG_ABANDONED = 8'h23;
  localparam byte unsigned REG_DUMPS_OFFERED = 8'h24;

  // COMMAND and BUSY bits
  localparam int CMD_START = 0;
  localparam int CMD_STOP = 1;
  localparam int CMD_COMMIT = 2;
  localparam int CMD_CONST_WRITE = 3;
  localparam int CMD_CONST_READ = 4;
  localparam int CMD_SNAPSHOT = 5;
  localparam int BUSY_RUN = 0;
  localparam int BUSY_COMMIT = 1;
  localparam int BUSY_CONST = 2;
  localparam int BUSY_SNAPSHOT = 3;

  typedef logic [127:0] wide_t;

  typedef struct {
    int m;
    int n;
    int mu;
    int low;
    int high;
  } settings_t;

  function automatic settings_t reset_settings();
    settings_t s;
    s.m = 16;
    s.n = 1;
    s.mu = 8;
    s.low = 0;
    s.high = 16'hFFFF;
    return s;
  endfunction

  function automatic longint clamp(longint x, longint low, longint high);
    if (x < low)
      return low;
    if (x > high)
      return high;
    return x;
  endfunction

  // Sum format {e[5:0], m[25:0]}, value m * 2^e
  function automatic wide_t sum_value(logic [31:0] word);
    wide_t mantissa;
    mantissa = wide_t'(word[25:0]);
    return mantissa << word[31:26];
  endfunction

  function automatic logic [31:0] sum_word(wide_t x);
    int top;
    int e;
    wide_t m;
    wide_t rest;
    wide_t half;
    if (x < (wide_t'(1) << 26))
      return {6'd0, x[25:0]};
    top = 127;
    while (!x[top])
      top--;
    e = top - 25;
    m = x >> e;
    rest = x & ((wide_t'(1) << e) - 1);
    half = wide_t'(1) << (e - 1);
    if (rest > half || (rest == half && m[0]))
      m = m + 1;
    if (m == (wide_t'(1) << 26)) begin
      m = wide_t'(1) << 25;
      e = e + 1;
    end
    return {e[5:0], m[25:0]};
  endfunction

  function automatic logic [31:0] sum_add(logic [31:0] a, logic [31:0] b);
    return sum_word(sum_value(a) + sum_value(b));
  endfunction

  // Separator, y in units of half an input LSB
  function automatic void separate(input int i_re, input int i_im, input int q_re, input int q_im,
                                   input int c_re, input int c_im, output int y_re, output int y_im);
    longint re;
    longint im;
    re = longint'(i_re) * 16384 + longint'(c_re) * q_re - longint'(c_im) * q_im + 4096;
    im = longint'(i_im) * 16384 + longint'(c_re) * q_im + longint'(c_im) * q_re + 4096;
    y_re = int'(re >>> 13);
    y_im = int'(im >>> 13);
  endfunction

  // Canceller and its sign-error LMS update, weights of width bits
  function automatic void cancel(input int y_re, input int y_im, input int r_re, input int r_im,
                                 input int w_re, input int w_im, input int mu, input int width,
                                 output int z_re, output int z_im, output int new_re, output int new_im);
    int shift;
    longint product_re;
    longint product_im;
    longint s_re;
    longint s_im;
    longint d_re;
    longint d_im;
    longint limit;
    shift = width - 3;
    product_re = (longint'(w_re) * r_re - longint'(w_im) * r_im + (64'sd1 << (shift - 1))) >>> shift;
    product_im = (longint'(w_re) * r_im + longint'(w_im) * r_re + (64'sd1 << (shift - 1))) >>> shift;
    z_re = int'(clamp(y_re - product_re, -32768, 32767));
    z_im = int'(clamp(y_im - product_im, -32768, 32767));
    s_re = (z_re < 0) ? -1 : 1;
    s_im = (z_im < 0) ? -1 : 1;
    d_re = s_re * r_re + s_im * r_im;
    d_im = s_im * r_re - s_re * r_im;
    limit = 64'sd1 << (width - 1);
    new_re = int'(clamp(w_re + ((d_re * (64'sd1 << (width - 13))) >>> mu), -limit, limit - 1));
    new_im = int'(clamp(w_im + ((d_im * (64'sd1 << (width - 13))) >>> mu), -limit, limit - 1));
  endfunction

  // Power and squared power of one sideband-bin, both in the sum format
  function automatic void powers(input int z_re, input int z_im, output logic [31:0] power, output logic [31:0] square);
    wide_t p;
    wide_t pv;
    p = wide_t'(longint'(z_re) * z_re + longint'(z_im) * z_im);
    power = sum_word(p);
    pv = sum_value(power);
    square = sum_word(pv * pv);
  endfunction

  // Returns 1 above the high bound, -1 below the low bound and 0 inside
  function automatic int estimator_side(int m, logic [31:0] s1, logic [31:0] s2, int low, int high);
    wide_t left;
    wide_t square;
    left = wide_t'(m) * sum_value(s2) * 4096;
    square = sum_value(s1) * sum_value(s1);
    if (left > wide_t'(high) * square)
      return 1;
    if (left < wide_t'(low) * square)
      return -1;
    return 0;
  endfunction

  class mollymawk_model;

    int weight_width;

    // Memories
    logic [63:0] constants [BINS];
    bit constant_loaded [BINS];
    int weight_re [ADDRESSES];
    int weight_im [ADDRESSES];
    logic [31:0] power_sum [ADDRESSES];
    logic [31:0] square_sum [ADDRESSES];
    logic [31:0] accumulator [ADDRESSES];
    logic [31:0] dump_buffer [ADDRESSES];
    logic [31:0] offered_frame [ADDRESSES];

    // Settings in use, and a commit that waits for its boundary
    settings_t active;
    settings_t waiting_settings;
    bit commit_waiting;
    longint commit_cycle;

    // Constant request that waits for a stop
    bit constant_waiting;
    bit constant_is_write;
    int constant_address;
    logic [63:0] constant_data;
    logic [63:0] constant_result;

    bit running;
    bit in_reset;
    longint run_change_cycle;
    longint run_settled_cycle;
    longint drain_cycle;

    // Framing
    typedef enum {WAITING, IN_SPECTRUM, COMPLETE} framer_t;
    framer_t framer;
    int bins_passed;
    longint last_bin_cycle;
    longint last_passed_cycle;

    // Integration state
    bit weights_first_pass;
    bit integration_open;
    int spectrum_in_sub;
    int sub_in_integration;

    // Tags of the spectrum in progress
    bit tag_first_spectrum;
    bit tag_last_spectrum;
    bit tag_first_sub;
    bit tag_last_of_integration;
    bit tag_dump_write;
    bit tag_weights_first;

    // Dump buffer
    bit buffer_busy;
    longint offer_cycle;
    longint release_cycle;

    // Counters and what the model can't decide about them
    int frame_errors;
    int dumps_dropped;
    int integrations_abandoned;
    int dumps_offered;
    bit abandoned_unsure;
    bit dropped_unsure;
    longint status_change_cycle;
    longint last_snapshot_cycle;

    // Figures for the bench
    int spectra_accepted;
    int frames_offered_total;
    int flags_high;
    int flags_low;
    longint first_accepted_cycle;
    longint last_accepted_cycle;
    int hazards;
    int errors;

    function new(int width = WEIGHT_WIDTH);
      weight_width = width;
      for (int a = 0; a < ADDRESSES; a++) begin
        weight_re[a] = 0;
        weight_im[a] = 0;
        power_sum[a] = '0;
        square_sum[a] = '0;
        accumulator[a] = '0;
        dump_buffer[a] = '0;
        offered_frame[a] = '0;
      end
      for (int b = 0; b < BINS; b++) begin
        constants[b] = '0;
        constant_loaded[b] = 0;
      end
      last_snapshot_cycle = NEVER;
      status_change_cycle = NEVER;
      buffer_busy = 0;
      offer_cycle = NEVER;
      release_cycle = NEVER;
      commit_waiting = 0;
      constant_waiting = 0;
      hazards = 0;
      errors = 0;
      frames_offered_total = 0;
      spectra_accepted = 0;
      first_accepted_cycle = NEVER;
      last_accepted_cycle = NEVER;
      last_bin_cycle = NEVER;
      last_passed_cycle = NEVER;
      run_change_cycle = NEVER;
      run_settled_cycle = NEVER;
      reset_core(0);
      in_reset = 0;
    endfunction

    // The bench made an event whose outcome depends on crossing latency
    function void hazard(longint cycle, string what);
      hazards++;
      $display("ERROR: stimulus hazard at core cycle %0d: %s", cycle, what);
    endfunction

    function void complain(string what);
      errors++;
      $display("ERROR: %s", what);
    endfunction

    // Status and counters may change in the block a little after the model,
    // so a SNAPSHOT must keep clear of every change
    function void note_status(longint cycle);
      status_change_cycle = cycle;
      if (cycle - last_snapshot_cycle < HAZARD_CYCLES)
        hazard(cycle, "status changed close to a SNAPSHOT");
    endfunction

    function void clear_counters();
      frame_errors = 0;
      dumps_dropped = 0;
      integrations_abandoned = 0;
      dumps_offered = 0;
      abandoned_unsure = 0;
      dropped_unsure = 0;
      flags_high = 0;
      flags_low = 0;
    endfunction

    // Core reset pin falls: stop with the reset settings, keep the memories.
    // Nothing can be read while core is in reset, so the reset itself is no
    // status change for a SNAPSHOT that core carries out after it.
    function void reset_core(longint cycle);
      if (offer_cycle > cycle - HAZARD_CYCLES && offer_cycle <= cycle && frames_offered_total > 0)
        hazard(cycle, "core reset right after a dump was offered");
      if (framer == IN_SPECTRUM && tag_last_of_integration && tag_dump_write && bins_passed >= BINS - 2)
        hazard(cycle, "core reset at the last bin of a long integration");
      if (cycle - last_snapshot_cycle < HAZARD_CYCLES)
        hazard(cycle, "core reset close to a SNAPSHOT");
      in_reset = 1;
      running = 0;
      drain_cycle = cycle;
      active = reset_settings();
      clear_counters();
      framer = WAITING;
      bins_passed = 0;
      weights_first_pass = 1;
      integration_open = 0;
      spectrum_in_sub = 0;
      sub_in_integration = 0;
      tag_last_spectrum = 0;
    endfunction

    // Core leaves reset: requests it had not acknowledged are carried out
    function void release_core(longint cycle);
      in_reset = 0;
      if (commit_waiting)
        apply_commit(cycle);
      if (constant_waiting)
        run_constant(cycle);
    endfunction

    function void apply_commit(longint cycle);
      active = waiting_settings;
      commit_waiting = 0;
      note_status(cycle);
    endfunction

    function void run_constant(longint cycle);
      if (constant_is_write) begin
        constants[constant_address] = constant_data;
        constant_loaded[constant_address] = 1;
      end else
        constant_result = constants[constant_address];
      constant_waiting = 0;
    endfunction

    // Requests from the ring, at the cycle that core may first see them
    function void commit(settings_t values, longint cycle);
      waiting_settings.m = int'(clamp(values.m, 16, 64));
      waiting_settings.n = (values.n == 0) ? 1 : values.n;
      waiting_settings.mu = values.mu;
      waiting_settings.low = values.low;
      waiting_settings.high = values.high;
      commit_waiting = 1;
      commit_cycle = cycle;
      note_status(cycle);
      if (!running && !in_reset)
        apply_commit(cycle);
    endfunction

    function void constant_request(bit write, int address, logic [63:0] data, longint cycle);
      constant_waiting = 1;
      constant_is_write = write;
      constant_address = address;
      constant_data = data;
      if (!running && !in_reset)
        run_constant(cycle);
    endfunction

    function void start(longint cycle);
      running = 1;
      run_change_cycle = cycle;
      run_settled_cycle = -NEVER;
      clear_counters();
      framer = WAITING;
      weights_first_pass = 1;
      integration_open = 0;
      spectrum_in_sub = 0;
      sub_in_integration = 0;
      tag_last_spectrum = 0;
      note_status(cycle);
    endfunction

    function void stop(longint cycle);
      if (running && integration_open)
        abandoned_unsure = 1;
      if (running)
        drain_cycle = cycle + DRAIN_CYCLES;
      running = 0;
      run_change_cycle = cycle;
      run_settled_cycle = -NEVER;
      framer = WAITING;
      integration_open = 0;
      spectrum_in_sub = 0;
      sub_in_integration = 0;
      tag_last_spectrum = 0;
      note_status(cycle);
      if (commit_waiting)
        apply_commit(cycle);
      if (constant_waiting)
        run_constant(cycle);
    endfunction

    // The formatter has sent the last word of the frame, or was reset while sending it
    function void release_frame(longint cycle);
      buffer_busy = 0;
      release_cycle = cycle;
      note_status(cycle);
    endfunction

    function bit idle(longint cycle);
      return !running && cycle >= drain_cycle;
    endfunction

    // Status and counters as SNAPSHOT copies them; unsure bits are set in the mask
    function void snapshot(longint cycle, output logic [7:0] values [5], output logic [7:0] unsure [5]);
      if (cycle - status_change_cycle < HAZARD_CYCLES)
        hazard(cycle, "SNAPSHOT close to a status change");
      if (!running && drain_cycle > cycle - HAZARD_CYCLES && drain_cycle < cycle + HAZARD_CYCLES)
        hazard(cycle, "SNAPSHOT while the pipeline drains");
      last_snapshot_cycle = cycle;
      status_values(cycle, values, unsure);
    endfunction

    function void status_values(longint cycle, output logic [7:0] values [5], output logic [7:0] unsure [5]);
      values[0] = {4'd0, commit_waiting, buffer_busy, idle(cycle), running};
      values[1] = 8'(frame_errors);
      values[2] = 8'(dumps_dropped);
      values[3] = 8'(integrations_abandoned);
      values[4] = 8'(dumps_offered);
      for (int i = 0; i < 5; i++)
        unsure[i] = 8'h00;
      if (abandoned_unsure)
        unsure[3] = 8'hFF;
      if (dropped_unsure)
        unsure[2] = 8'hFF;
      if (commit_waiting && !integration_open)
        unsure[0][3] = 1'b1;
    endfunction

    function int bump(int count);
      return (count < 255) ? count + 1 : 255;
    endfunction

    // Once BUSY.run has been seen low, core has surely applied the run level
    function bit running_changed_near(longint cycle);
      return cycle <= run_change_cycle + HAZARD_CYCLES && cycle >= run_change_cycle - 2 && cycle <= run_settled_cycle;
    endfunction

    // One bin sampled at the pins
    function void bin(longint cycle, bit first, int i_re, int i_im, int q_re, int q_im, int r_re, int r_im);
      bit too_fast;
      if (in_reset)
        return;
      too_fast = (cycle - last_bin_cycle) < 2;
      last_bin_cycle = cycle;
      if (running_changed_near(cycle)) begin
        if (first || (framer == IN_SPECTRUM && bins_passed == BINS - 1) || framer == COMPLETE)
          hazard(cycle, "spectrum boundary close to a start, stop or core reset");
      end
      if (!running)
        return;
      case (framer)
        WAITING: begin
          if (!first || cycle - last_passed_cycle < RESTART_GAP)
            return;
          if (too_fast)
            hazard(cycle, "bin 0 in the cycle after a discarded bin");
          start_spectrum(cycle);
        end
        IN_SPECTRUM: begin
          if (first || too_fast) begin
            framing_error(cycle);
            return;
          end
        end
        COMPLETE: begin
          if (!first || too_fast) begin
            framing_error(cycle);
            return;
          end
          start_spectrum(cycle);
        end
      endcase
      pass_bin(cycle, i_re, i_im, q_re, q_im, r_re, r_im);
    endfunction

    function void framing_error(longint cycle);
      frame_errors = bump(frame_errors);
      note_status(cycle);
      if (framer == IN_SPECTRUM)
        spectrum_cut(cycle);
      framer = WAITING;
    endfunction

    function void spectrum_cut(longint cycle);
      if (tag_last_of_integration && !tag_dump_write)
        dropped_unsure = 1;
      if (tag_last_spectrum) begin
        integration_open = 0;
        sub_in_integration = 0;
        integrations_abandoned = bump(integrations_abandoned);
      end
      spectrum_in_sub = 0;
    endfunction

    function void start_spectrum(longint cycle);
      if (!integration_open) begin
        if (commit_waiting) begin
          if (cycle - commit_cycle < HAZARD_CYCLES)
            hazard(cycle, "long integration starts right after a commit");
          apply_commit(cycle);
        end
        integration_open = 1;
        sub_in_integration = 0;
        spectrum_in_sub = 0;
      end
      tag_first_spectrum = (spectrum_in_sub == 0);
      tag_last_spectrum = (spectrum_in_sub == active.m - 1);
      tag_first_sub = (sub_in_integration == 0);
      tag_last_of_integration = tag_last_spectrum && (sub_in_integration == active.n - 1);
      tag_weights_first = weights_first_pass;
      tag_dump_write = 0;
      if (tag_last_of_integration) begin
        if (cycle - release_cycle < HAZARD_CYCLES)
          hazard(cycle, "last spectrum starts as the dump buffer is released");
        tag_dump_write = !buffer_busy;
        if (buffer_busy) begin
          dumps_dropped = bump(dumps_dropped);
          note_status(cycle);
        end
      end
      framer = IN_SPECTRUM;
      bins_passed = 0;
      spectra_accepted++;
      if (first_accepted_cycle == NEVER)
        first_accepted_cycle = cycle;
      last_accepted_cycle = cycle;
    endfunction

    function void pass_bin(longint cycle, int i_re, int i_im, int q_re, int q_im, int r_re, int r_im);
      int b;
      logic [63:0] word;
      b = bins_passed;
      word = constants[b];
      if (!constant_loaded[b])
        complain($sformatf("constant word %0d was never loaded", b));
      for (int s = 0; s < 2; s++) begin
        int c_re;
        int c_im;
        c_re = (s == 0) ? int'($signed(word[15:0])) : int'($signed(word[47:32]));
        c_im = (s == 0) ? int'($signed(word[31:16])) : int'($signed(word[63:48]));
        sideband_bin(2 * b + s, i_re, i_im, q_re, q_im, r_re, r_im, c_re, c_im);
      end
      bins_passed++;
      last_passed_cycle = cycle;
      if (bins_passed == BINS)
        spectrum_complete(cycle);
    endfunction

    function void sideband_bin(int a, int i_re, int i_im, int q_re, int q_im, int r_re, int r_im, int c_re, int c_im);
      int y_re;
      int y_im;
      int z_re;
      int z_im;
      int w_re;
      int w_im;
      int new_re;
      int new_im;
      logic [31:0] power;
      logic [31:0] square;
      logic [31:0] clean;
      logic [31:0] total;
      int side;

      separate(i_re, i_im, q_re, q_im, c_re, c_im, y_re, y_im);

      w_re = tag_weights_first ? 0 : weight_re[a];
      w_im = tag_weights_first ? 0 : weight_im[a];
      cancel(y_re, y_im, r_re, r_im, w_re, w_im, active.mu, weight_width, z_re, z_im, new_re, new_im);
      weight_re[a] = new_re;
      weight_im[a] = new_im;

      powers(z_re, z_im, power, square);
      if (tag_first_spectrum) begin
        power_sum[a] = power;
        square_sum[a] = square;
      end else begin
        power_sum[a] = sum_add(power_sum[a], power);
        square_sum[a] = sum_add(square_sum[a], square);
      end

      if (!tag_last_spectrum)
        return;
      side = estimator_side(active.m, power_sum[a], square_sum[a], active.low, active.high);
      if (side > 0)
        flags_high++;
      if (side < 0)
        flags_low++;
      clean = (side == 0) ? power_sum[a] : 32'd0;
      total = tag_first_sub ? clean : sum_add(accumulator[a], clean);
      if (tag_last_of_integration) begin
        if (tag_dump_write)
          dump_buffer[a] = total;
      end else begin
        accumulator[a] = total;
      end
    endfunction

    function void spectrum_complete(longint cycle);
      framer = COMPLETE;
      weights_first_pass = 0;
      spectrum_in_sub++;
      if (spectrum_in_sub < active.m)
        return;
      spectrum_in_sub = 0;
      sub_in_integration++;
      if (sub_in_integration < active.n)
        return;
      sub_in_integration = 0;
      integration_open = 0;
      if (tag_dump_write) begin
        if (buffer_busy)
          complain("model offered a dump into a busy buffer");
        for (int a = 0; a < ADDRESSES; a++)
          offered_frame[a] = dump_buffer[a];
        buffer_busy = 1;
        offer_cycle = cycle;
        dumps_offered = (dumps_offered + 1) % 256;
        frames_offered_total++;
        note_status(cycle);
      end
    endfunction

  endclass

  // Expected ring output of one slot
  typedef struct {
    bit defined;
    bit low;
    bit valid;
    logic [7:0] data;
    logic [7:0] mask;
  } ring_expect_t;

  // Ring node and its register file
  class ring_model;

    mollymawk_model core;
    logic [7:0] registers [256];

    bit busy [4];
    longint busy_cycle [4];
    logic [7:0] snapshot_values [5];
    logic [7:0] snapshot_unsure [5];
    logic [7:0] readable_unsure [256];

    // SNAPSHOT written together with START or STOP: the order is free, so the
    // copy may come from either side of the run change, but never from both
    bit snapshot_paired;
    logic [7:0] snapshot_after [5];
    logic [7:0] snapshot_after_unsure [5];

    // Commands wait here while core is in reset
    bit held [4];
    bit held_run_level;
    settings_t held_settings;
    bit held_const_write;
    int held_const_address;
    logic [63:0] held_const_data;

    // Frame parser
    int position;
    bit addressed;
    logic [7:0] header;
    logic [7:0] address;

    int writes_applied;
    int reads_answered;

    function new(mollymawk_model model);
      core = model;
      reset();
    endfunction

    function void reset();
      for (int a = 0; a < 256; a++) begin
        registers[a] = 8'h00;
        readable_unsure[a] = 8'h00;
      end
      registers[REG_ID] = 8'hB2;
      registers[REG_M] = 8'h10;
      registers[REG_N] = 8'h01;
      registers[REG_MU] = 8'h08;
      registers[REG_HIGH] = 8'hFF;
      registers[REG_HIGH + 1] = 8'hFF;
      for (int i = 0; i < 4; i++) begin
        busy[i] = 0;
        held[i] = 0;
        busy_cycle[i] = NEVER;
      end
      snapshot_paired = 0;
      position = 0;
    endfunction

    function bit writable(logic [7:0] a);
      if (a == REG_M || a == REG_N || a == REG_N + 1 || a == REG_MU)
        return !busy[BUSY_COMMIT];
      if (a >= REG_LOW && a <= REG_HIGH + 1)
        return !busy[BUSY_COMMIT];
      if (a == REG_CONST_ADDR || a == REG_CONST_ADDR + 1)
        return !busy[BUSY_CONST];
      if (a >= REG_CONST_DATA && a <= REG_CONST_DATA + 7)
        return !busy[BUSY_CONST];
      return 0;
    endfunction

    function logic [7:0] field_mask(logic [7:0] a);
      case (a)
        REG_M: return 8'h7F;
        REG_MU: return 8'h0F;
        REG_CONST_ADDR + 1: return 8'h01;
        default: return 8'hFF;
      endcase
    endfunction

    function settings_t settings();
      settings_t s;
      s.m = registers[REG_M];
      s.n = {registers[REG_N + 1], registers[REG_N]};
      s.mu = registers[REG_MU];
      s.low = {registers[REG_LOW + 1], registers[REG_LOW]};
      s.high = {registers[REG_HIGH + 1], registers[REG_HIGH]};
      return s;
    endfunction

    function logic [63:0] const_data();
      logic [63:0] word;
      for (int i = 0; i < 8; i++)
        word[8 * i +: 8] = registers[REG_CONST_DATA + i];
      return word;
    endfunction

    function int const_address();
      return {registers[REG_CONST_ADDR + 1][0], registers[REG_CONST_ADDR]};
    endfunction

    // Pass a request to core now, or when it leaves reset
    function void send_request(int request, longint cycle);
      if (core.in_reset) begin
        held[request] = 1;
        return;
      end
      case (request)
        BUSY_RUN: begin
          if (held_run_level)
            core.start(cycle);
          else
            core.stop(cycle);
        end
        BUSY_COMMIT: core.commit(held_settings, cycle);
        BUSY_CONST: core.constant_request(held_const_write, held_const_address, held_const_data, cycle);
        BUSY_SNAPSHOT: core.snapshot(cycle, snapshot_values, snapshot_unsure);
      endcase
    endfunction

    function void core_released(longint cycle);
      for (int request = 0; request < 4; request++) begin
        if (held[request]) begin
          held[request] = 0;
          busy_cycle[request] = cycle;
          send_request(request, cycle);
        end
      end
    endfunction

    function void command(logic [7:0] bits, longint cycle);
      bit run_request;
      bit paired;
      run_request = (bits[CMD_START] || bits[CMD_STOP]) && !busy[BUSY_RUN];
      paired = run_request && bits[CMD_SNAPSHOT] && !busy[BUSY_SNAPSHOT] && !core.in_reset;

      // Paired with a run change, the copy is taken on both sides of it here
      if (paired) begin
        longint previous_snapshot;
        previous_snapshot = core.last_snapshot_cycle;
        core.snapshot(cycle, snapshot_values, snapshot_unsure);
        core.last_snapshot_cycle = previous_snapshot;
      end

      if (run_request) begin
        busy[BUSY_RUN] = 1;
        busy_cycle[BUSY_RUN] = cycle;
        held_run_level = !bits[CMD_STOP];
        send_request(BUSY_RUN, cycle);
      end

      if (paired) begin
        core.status_values(cycle, snapshot_after, snapshot_after_unsure);
        core.last_snapshot_cycle = cycle;
        snapshot_paired = 1;
        busy[BUSY_SNAPSHOT] = 1;
        busy_cycle[BUSY_SNAPSHOT] = cycle;
      end

      if (bits[CMD_COMMIT] && !busy[BUSY_COMMIT]) begin
        busy[BUSY_COMMIT] = 1;
        busy_cycle[BUSY_COMMIT] = cycle;
        held_settings = settings();
        send_request(BUSY_COMMIT, cycle);
      end
      if ((bits[CMD_CONST_WRITE] || bits[CMD_CONST_READ]) && !busy[BUSY_CONST]) begin
        busy[BUSY_CONST] = 1;
        busy_cycle[BUSY_CONST] = cycle;
        held_const_write = bits[CMD_CONST_WRITE];
        held_const_address = const_address();
        held_const_data = const_data();
        send_request(BUSY_CONST, cycle);
      end
      if (bits[CMD_SNAPSHOT] && !busy[BUSY_SNAPSHOT] && !paired) begin
        snapshot_paired = 0;
        busy[BUSY_SNAPSHOT] = 1;
        busy_cycle[BUSY_SNAPSHOT] = cycle;
        send_request(BUSY_SNAPSHOT, cycle);
      end
    endfunction

    // Whether core has surely not finished a request yet
    function bit surely_busy(int request, longint cycle);
      if (!busy[request])
        return 0;
      if (held[request])
        return 1;
      if (cycle - busy_cycle[request] < HAZARD_CYCLES)
        return 0;
      case (request)
        BUSY_COMMIT: return core.commit_waiting && core.integration_open;
        BUSY_CONST: return core.constant_waiting;
        default: return 0;
      endcase
    endfunction

    function void read_value(logic [7:0] a, longint cycle, output logic [7:0] value, output logic [7:0] mask);
      value = registers[a];
      mask = 8'hFF & ~readable_unsure[a];
      if (a == REG_BUSY) begin
        value = 8'h00;
        mask = 8'hFF;
        for (int request = 0; request < 4; request++) begin
          if (busy[request]) begin
            if (surely_busy(request, cycle))
              value[request] = 1'b1;
            else
              mask[request] = 1'b0;
          end
        end
      end
    endfunction

    // A BUSY read came back: requests seen idle have completed
    function void busy_seen(logic [7:0] value, longint cycle);
      for (int request = 0; request < 4; request++) begin
        if (busy[request] && !value[request])
          complete(request, cycle);
      end
    endfunction

    function void complete(int request, longint cycle);
      busy[request] = 0;
      case (request)
        // Between long integrations the block may take a commit at once
        BUSY_COMMIT: begin
          if (core.commit_waiting && core.integration_open)
            core.complain($sformatf("BUSY.commit fell at core cycle %0d in the middle of a long integration", cycle));
          else if (core.commit_waiting)
            core.apply_commit(cycle);
        end
        BUSY_CONST: begin
          if (core.constant_waiting)
            core.complain($sformatf("BUSY.const fell at core cycle %0d while the block is running", cycle));
          if (!held_const_write) begin
            for (int i = 0; i < 8; i++)
              registers[REG_CONST_DATA + i] = core.constant_result[8 * i +: 8];
          end
        end
        BUSY_RUN: core.run_settled_cycle = cycle;
        BUSY_SNAPSHOT: begin
          for (int i = 0; i < 5; i++) begin
            registers[REG_STATUS + i] = snapshot_values[i];
            readable_unsure[REG_STATUS + i] = snapshot_unsure[i];
            if (snapshot_paired)
              readable_unsure[REG_STATUS + i] |= snapshot_after_unsure[i] | (snapshot_values[i] ^ snapshot_after[i]);
          end
        end
      endcase
    endfunction

    // Whether five registers read from STATUS on all come from one side of
    // the run change of a paired SNAPSHOT
    function bit snapshot_whole(logic [7:0] seen [5]);
      bit earlier;
      bit later;
      earlier = 1;
      later = 1;
      for (int i = 0; i < 5; i++) begin
        if (((seen[i] ^ snapshot_values[i]) & ~snapshot_unsure[i]) != 8'h00)
          earlier = 0;
        if (((seen[i] ^ snapshot_after[i]) & ~snapshot_after_unsure[i]) != 8'h00)
          later = 0;
      end
      return earlier || later;
    endfunction

    // One byte sampled by the node; returns what leaves one cycle later
    function ring_expect_t step(bit valid, logic [7:0] data, longint cycle);
      ring_expect_t out;
      out.defined = 1;
      out.low = 0;
      out.valid = valid;
      out.data = data;
      out.mask = valid ? 8'hFF : 8'h00;
      if (!valid) begin
        position = 0;
        return out;
      end
      case (position)
        0: begin
          header = data;
          addressed = !data[7] && data[5:0] == 6'(NODE_ID);
          if (addressed)
            out.data = data | 8'h80;
          position = 1;
        end
        1: begin
          address = data;
          position = 2;
        end
        default: begin
          position = 0;
          if (addressed) begin
            if (header[6]) begin
              writes_applied++;
              if (address == REG_COMMAND)
                command(data, cycle);
              else if (writable(address))
                registers[address] = data & field_mask(address);
            end else begin
              reads_answered++;
              read_value(address, cycle, out.data, out.mask);
            end
          end
        end
      endcase
      return out;
    endfunction

  endclass

endpackage
