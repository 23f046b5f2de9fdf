// Bit-exact reference model of Mollymawk-2SB, the scoreboard of the testbench
//
// The model takes each bin as the channelizer sends it and works it through
// at once, with no pipeline, keeping only the state that the ports and
// registers can show. Times are clk_core edge numbers from the bench. Where
// the block acts some cycles after the event at its ports (crossings and the
// pipeline tail), the model places the effect on the edge that the
// specification states. Where a synchronizer may take one edge more, the
// model accepts the outcome of either edge for a SNAPSHOT's capture and for
// every ring read, and takes the first edge elsewhere. The bench follows the
// second edge with a copy of the model where the synchronizers may take it.
`timescale 1ns/1ps

package mollymawk_model_pkg;

  localparam int BINS = 512;
  localparam int ADDRESSES = 1024;
  localparam int RESTART_GAP = 5;
  localparam int WEIGHT_WIDTH = 14;
  localparam int NODE_ID = 5;
  localparam longint NEVER = -64'sd1000000000;
  localparam longint LATER = 64'sd1000000000000;

  // Core edges from a bin's slot (sampled at the next edge) to its effect
  localparam int COUNT_CYCLES = 3;
  localparam int OFFER_CYCLES = 22;
  localparam int SWITCH_CYCLES = 15;
  localparam int DRAIN_CYCLES = 19;
  localparam int DRAIN_LAST_CYCLES = 22;

  // Core edges from the first edge that samples a ring request
  localparam int CAPTURE_CYCLES = 1;
  localparam int SNAPSHOT_ACK_CYCLES = 3;
  localparam int PENDING_CYCLES = 5;
  localparam int RUN_CYCLES = 6;
  localparam int ACCESS_CYCLES = 5;

  // Core edges from the pin to the reset, and from a release to the first request sample
  localparam int RESET_CYCLES = 2;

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

  // Edge n of a clock lies at first + (n - 1) * period, rounded to the
  // picosecond as the bench places it
  class clock_plan;
    real core_first = 10.0;
    real core_period = 10.0;
    real ring_first = 57.1;
    real ring_period = 100.0;
    real fmt_first = 15.8;
    real fmt_period = 25.0;

    function longint edge_ps(real first, real period, longint at);
      return longint'((first + real'(at - 1) * period) * 1000.0);
    endfunction

    // First edge strictly after time t, compared on the picosecond grid
    function longint edge_after(real first, real period, real t);
      longint at;
      longint t_ps;
      t_ps = longint'(t * 1000.0);
      at = longint'($floor((t - first) / period)) + 2;
      while (edge_ps(first, period, at - 1) > t_ps)
        at--;
      while (edge_ps(first, period, at) <= t_ps)
        at++;
      return at;
    endfunction

    function real core_time(longint at);
      return real'(edge_ps(core_first, core_period, at)) / 1000.0;
    endfunction

    function real ring_time(longint at);
      return real'(edge_ps(ring_first, ring_period, at)) / 1000.0;
    endfunction

    function real fmt_time(longint at);
      return real'(edge_ps(fmt_first, fmt_period, at)) / 1000.0;
    endfunction

    function longint core_after(real t);
      return edge_after(core_first, core_period, t);
    endfunction

    function longint ring_after(real t);
      return edge_after(ring_first, ring_period, t);
    endfunction

    function longint fmt_after(real t);
      return edge_after(fmt_first, fmt_period, t);
    endfunction
  endclass

  // Status fields as SNAPSHOT copies them
  localparam int FIELD_RUNNING = 0;
  localparam int FIELD_IDLE = 1;
  localparam int FIELD_BUFFER = 2;
  localparam int FIELD_COMMIT = 3;
  localparam int FIELD_FRAME_ERRORS = 4;
  localparam int FIELD_DROPPED = 5;
  localparam int FIELD_ABANDONED = 6;
  localparam int FIELD_OFFERED = 7;
  localparam int FIELDS = 8;

  typedef logic [7:0] status_t [5];

  // A ring request as core carries it out: the edge that first samples it,
  // and the edge of its acknowledge once known
  typedef struct {
    bit waiting;
    bit executed;
    longint sample;
    longint ack;
    longint ack_fall;
    bit run_level;
  } request_t;

  class mollymawk_model;

    int weight_width;
    clock_plan clocks;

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
    longint commit_visible;

    // Constant request that waits for a stop
    bit constant_waiting;
    longint constant_visible;
    bit constant_is_write;
    int constant_address;
    logic [63:0] constant_data;
    logic [63:0] constant_result;

    // Ring requests: run, commit, const, snapshot
    request_t requests [4];

    // A request that core has taken goes on after a ring reset drops it on
    // the ring. A new request of its kind waits until it completes, except a
    // COMMIT: a commit made while running takes effect at the next long
    // integration, so the new one is taken at its own sample and its values
    // replace the held ones from E + 5 on.
    bit deferred [4];

    // Requests that a ring reset withdrew while core still held them. The
    // ring no longer holds them, so a core reset drops them.
    bit withdrawn [4];

    // Edges that a copy of the model takes late: a request sampled at the
    // edge of its one outcome only, its acknowledge seen one ring edge
    // later, the buffer freed, the dump taken by the reader and the reader's
    // acknowledge seen by core one edge later
    bit exact [4];
    int ring_ack_extra [4];
    int release_extra;
    int reader_extra;
    int ack_extra;
    settings_t request_settings;
    bit request_const_write;
    int request_const_address;
    logic [63:0] request_const_data;

    bit running;
    longint running_from;
    bit in_reset;
    longint reset_edge;
    longint reset_pin_slot;
    longint release_sample;
    longint idle_from;
    longint drained_from;
    longint now;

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

    // Dump buffer: free for a last spectrum whose bin 0 is sampled at or after release_edge
    bit buffer_busy;
    longint offer_edge;
    longint release_edge;

    // Counters
    int frame_errors;
    int dumps_dropped;
    int integrations_abandoned;
    int dumps_offered;

    // Status history: each change holds from its edge on
    typedef struct {
      longint at;
      int field;
      int value;
    } change_t;
    change_t changes [$];
    int status_base [FIELDS];
    int status_now [FIELDS];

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
      clocks = new();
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
      for (int f = 0; f < FIELDS; f++) begin
        status_base[f] = 0;
        status_now[f] = 0;
      end
      for (int r = 0; r < 4; r++)
        requests[r] = '{waiting: 0, executed: 0, sample: NEVER, ack: NEVER, ack_fall: NEVER, run_level: 0};
      buffer_busy = 0;
      offer_edge = NEVER;
      release_edge = NEVER;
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
      drained_from = NEVER;
      release_sample = NEVER;
      reset_edge = NEVER;
      idle_from = LATER;
      running_from = 0;
      now = 0;
      reset_core(-RESET_CYCLES);
      in_reset = 0;
      idle_from = 0;
    endfunction

    // The bench made an event that the specification leaves to the user
    function void hazard(longint cycle, string what);
      hazards++;
      $display("ERROR: stimulus hazard at core cycle %0d: %s", cycle, what);
    endfunction

    // A copy of the model that is being tried on what was seen stays quiet
    bit quiet;

    function void complain(string what);
      errors++;
      if (!quiet)
        $display("ERROR: %s", what);
    endfunction

    // Status history
    function void set_status(int field, int value, longint at);
      change_t change;
      if (status_now[field] == value && field != FIELD_IDLE)
        return;
      status_now[field] = value;
      change.at = at;
      change.field = field;
      change.value = value;
      changes.push_back(change);
      while (changes.size() > 0 && changes[0].at < at - 20000) begin
        status_base[changes[0].field] = changes[0].value;
        void'(changes.pop_front());
      end
    endfunction

    // Drops what a core reset at the given edge prevented
    function void forget_status(longint at);
      change_t kept [$];
      foreach (changes[i])
        if (changes[i].at < at)
          kept.push_back(changes[i]);
      changes = kept;
    endfunction

    // Status and counters as a capture at this edge holds them
    function void status_at(longint at, output status_t values);
      int field_value [FIELDS];
      longint field_edge [FIELDS];
      for (int f = 0; f < FIELDS; f++) begin
        field_value[f] = status_base[f];
        field_edge[f] = NEVER;
      end
      foreach (changes[i]) begin
        if (changes[i].at <= at && changes[i].at >= field_edge[changes[i].field]) begin
          field_value[changes[i].field] = changes[i].value;
          field_edge[changes[i].field] = changes[i].at;
        end
      end
      values[0] = {4'd0, 1'(field_value[FIELD_COMMIT]), 1'(field_value[FIELD_BUFFER]), 1'(field_value[FIELD_IDLE]),
                   1'(field_value[FIELD_RUNNING])};
      values[1] = 8'(field_value[FIELD_FRAME_ERRORS]);
      values[2] = 8'(field_value[FIELD_DROPPED]);
      values[3] = 8'(field_value[FIELD_ABANDONED]);
      values[4] = 8'(field_value[FIELD_OFFERED]);
    endfunction

    function void clear_counters(longint at);
      frame_errors = 0;
      dumps_dropped = 0;
      integrations_abandoned = 0;
      dumps_offered = 0;
      flags_high = 0;
      flags_low = 0;
      set_status(FIELD_FRAME_ERRORS, 0, at);
      set_status(FIELD_DROPPED, 0, at);
      set_status(FIELD_ABANDONED, 0, at);
      set_status(FIELD_OFFERED, 0, at);
    endfunction

    function bit idle(longint at);
      return !running && !in_reset && at >= idle_from;
    endfunction

    // Core reset pin falls in this slot: from two edges later the block is
    // stopped with the reset settings and its memories kept. A dump whose
    // offer falls on a later edge is never offered, and a request that the
    // ring still holds and has not seen acknowledged is carried out again
    // after the reset.
    function void reset_core(longint cycle);
      longint at;
      at = cycle + RESET_CYCLES;
      advance(at - 1);
      for (int r = 0; r < 4; r++) begin
        if (withdrawn[r])
          requests[r].waiting = 0;
        withdrawn[r] = 0;
      end
      for (int r = 0; r < 4; r++) begin
        if (!requests[r].waiting || !requests[r].executed)
          continue;
        if (requests[r].ack != NEVER && requests[r].ack < at && ring_saw_ack(r, at)) begin
          requests[r].ack_fall = at;
        end else begin
          requests[r].executed = 0;
          requests[r].ack = NEVER;
        end
      end
      for (int r = 0; r < 4; r++)
        deferred[r] = 0;
      in_reset = 1;
      reset_edge = at;
      reset_pin_slot = cycle;
      running = 0;
      idle_from = LATER;
      if (buffer_busy && offer_edge > at) begin
        buffer_busy = 0;
        frames_offered_total--;
        offer_edge = NEVER;
      end
      forget_status(at);
      // A buffer freed by a frame whose release edge the reset dropped stays free
      status_now[FIELD_BUFFER] = !buffer_busy;
      set_status(FIELD_BUFFER, buffer_busy, (!buffer_busy && release_edge > at) ? release_edge : at);
      active = reset_settings();
      commit_waiting = 0;
      constant_waiting = 0;
      clear_counters(at);
      set_status(FIELD_RUNNING, 0, at);
      set_status(FIELD_IDLE, 0, at);
      set_status(FIELD_COMMIT, 0, at);
      framer = WAITING;
      bins_passed = 0;
      weights_first_pass = 1;
      integration_open = 0;
      spectrum_in_sub = 0;
      sub_in_integration = 0;
      tag_last_spectrum = 0;
    endfunction

    // The channelizer's first sampled slot after a core reset
    function void release_core(longint cycle);
      bit requested;
      requested = 0;
      for (int r = 0; r < 4; r++)
        requested |= requests[r].waiting;
      if (requested && real'(cycle - RESET_CYCLES - reset_pin_slot) * clocks.core_period < 4.0 * clocks.ring_period)
        hazard(cycle, "core reset shorter than four ring periods while a ring request is in progress");
      in_reset = 0;
      release_sample = cycle + 1;
      idle_from = cycle + 1;
      set_status(FIELD_IDLE, 1, cycle + 1);
      for (int r = 0; r < 4; r++) begin
        if (requests[r].waiting && !requests[r].executed)
          requests[r].sample = release_sample;
      end
    endfunction

    // Ring requests, from the first core edge that samples them
    function void request(int kind, longint sample);
      deferred[kind] = kind != BUSY_COMMIT && requests[kind].waiting && requests[kind].executed && requests[kind].ack == NEVER;
      if (deferred[kind])
        sample = LATER;
      withdrawn[kind] = 0;
      requests[kind].waiting = 1;
      requests[kind].executed = 0;
      requests[kind].sample = sample;
      requests[kind].ack = NEVER;
      requests[kind].ack_fall = NEVER;
      exact[kind] = 0;
      ring_ack_extra[kind] = 0;
    endfunction

    // Whether a ring edge sampled the acknowledge before a core reset at this edge cleared it
    function bit ring_saw_ack(int kind, longint at);
      return clocks.ring_time(clocks.ring_after(clocks.core_time(requests[kind].ack)) + ring_ack_extra[kind]) < clocks.core_time(at);
    endfunction

    // Carries out the requests and timed work that fall on edges up to this one
    function void advance(longint at);
      if (at <= now)
        return;
      now = at;
      if (in_reset)
        return;
      for (int r = 0; r < 4; r++) begin
        longint sample;
        if (!requests[r].waiting || requests[r].executed || deferred[r])
          continue;
        sample = requests[r].sample;
        if (sample < release_sample)
          sample = release_sample;
        requests[r].sample = sample;
        case (r)
          0: if (at >= sample + RUN_CYCLES) run_now(r, sample + RUN_CYCLES);
          1: if (at >= sample + PENDING_CYCLES) commit_now(r, sample + PENDING_CYCLES);
          2: if (at >= sample + PENDING_CYCLES) constant_now(r, sample + PENDING_CYCLES);
          3: if (at >= sample + CAPTURE_CYCLES) begin
            requests[r].executed = 1;
            requests[r].ack = sample + SNAPSHOT_ACK_CYCLES;
          end
        endcase
      end
      waiting_work(at);
    endfunction

    // A commit or constant request that waits for the pipeline to drain
    function void waiting_work(longint at);
      longint due;
      if (running || in_reset)
        return;
      if (commit_waiting && (deferred[1] || requests[1].executed && requests[1].ack == NEVER)) begin
        due = ((idle_from > commit_visible) ? idle_from : commit_visible) + 1;
        if (at >= due) begin
          apply_commit(due);
          complete(1, due);
          set_status(FIELD_IDLE, 0, due);
          set_status(FIELD_IDLE, 1, due + 2);
        end
      end
      if (constant_waiting && (deferred[2] || requests[2].executed && requests[2].ack == NEVER)) begin
        due = ((idle_from > constant_visible) ? idle_from : constant_visible) + 1;
        if (at >= due) begin
          run_constant(due);
          complete(2, due + ACCESS_CYCLES - 1);
        end
      end
    endfunction

    function void run_now(int r, longint at);
      requests[r].executed = 1;
      requests[r].ack = at;
      if (requests[r].run_level)
        start(at);
      else
        stop(at);
    endfunction

    function void commit_now(int r, longint at);
      requests[r].executed = 1;
      requests[r].ack = NEVER;
      commit(request_settings, at);
    endfunction

    function void constant_now(int r, longint at);
      requests[r].executed = 1;
      requests[r].ack = NEVER;
      constant_request(request_const_write, request_const_address, request_const_data, at);
    endfunction

    // The request in core completes at this edge. One of its kind that
    // waits behind it is taken as if first sampled at this edge.
    function void complete(int kind, longint at);
      if (deferred[kind]) begin
        deferred[kind] = 0;
        requests[kind].sample = at;
      end else begin
        requests[kind].ack = at;
      end
    endfunction

    function void apply_commit(longint at);
      active = waiting_settings;
      commit_waiting = 0;
      set_status(FIELD_COMMIT, 0, at);
    endfunction

    function void run_constant(longint at);
      if (constant_is_write) begin
        constants[constant_address] = constant_data;
        constant_loaded[constant_address] = 1;
      end else
        constant_result = constants[constant_address];
      constant_waiting = 0;
    endfunction

    // A commit pending from this edge: applied on the next edge if the
    // block is stopped and drained, else by the next long integration
    function void commit(settings_t values, longint at);
      waiting_settings.m = int'(clamp(values.m, 16, 64));
      waiting_settings.n = (values.n == 0) ? 1 : values.n;
      waiting_settings.mu = values.mu;
      waiting_settings.low = values.low;
      waiting_settings.high = values.high;
      commit_waiting = 1;
      commit_visible = at;
      set_status(FIELD_COMMIT, 1, at);
      if (!running && !in_reset && at >= idle_from) begin
        apply_commit(at + 1);
        requests[1].ack = at + 1;
        set_status(FIELD_IDLE, 0, at + 1);
        set_status(FIELD_IDLE, 1, at + 3);
      end
    endfunction

    function void constant_request(bit write, int address, logic [63:0] data, longint at);
      constant_waiting = 1;
      constant_is_write = write;
      constant_address = address;
      constant_data = data;
      constant_visible = at;
      if (!running && !in_reset && at >= idle_from) begin
        run_constant(at + 1);
        requests[2].ack = at + ACCESS_CYCLES;
      end
    endfunction

    // START and STOP change the run state at this edge; bins sampled at
    // later edges see the new state
    function void start(longint at);
      running = 1;
      running_from = at + 1;
      idle_from = LATER;
      clear_counters(at);
      set_status(FIELD_RUNNING, 1, at);
      set_status(FIELD_IDLE, 0, at);
      framer = WAITING;
      weights_first_pass = 1;
      integration_open = 0;
      spectrum_in_sub = 0;
      sub_in_integration = 0;
      tag_last_spectrum = 0;
    endfunction

    function void stop(longint at);
      if (running) begin
        idle_from = (drained_from > at) ? drained_from : at;
      end
      running = 0;
      set_status(FIELD_RUNNING, 0, at);
      set_status(FIELD_IDLE, 1, idle_from);
      framer = WAITING;
      integration_open = 0;
      spectrum_in_sub = 0;
      sub_in_integration = 0;
      tag_last_spectrum = 0;
    endfunction

    // The formatter's acknowledge falls at this time: the buffer is free two
    // core edges later
    function void release_frame(real fall_time);
      buffer_busy = 0;
      release_edge = clocks.core_after(fall_time) + 1 + release_extra;
      release_extra = 0;
      set_status(FIELD_BUFFER, 0, release_edge);
    endfunction

    // Whether the dump reader has raised its acknowledge for the offered
    // frame before this time: it samples the offer from its next fmt edge,
    // or from the third after its reset
    longint fmt_sample_from = 0;

    function longint reader_start();
      longint first;
      first = clocks.fmt_after(clocks.core_time(offer_edge));
      if (first < fmt_sample_from)
        first = fmt_sample_from;
      return first + 2 + reader_extra;
    endfunction

    // Core sees the acknowledge only if it is still high at the edge at which
    // core's synchronizer takes it
    function bit frame_taken(real t);
      return clocks.core_time(clocks.core_after(clocks.fmt_time(reader_start())) + ack_extra) < t;
    endfunction

    // An fmt reset after the reader took the frame and before its first
    // word: core saw the acknowledge, so the frame is lost and the buffer free
    function void release_taken_frame(real t);
      longint dropped;
      release_frame(t);
      dropped = clocks.core_after(clocks.fmt_time(reader_start())) + 2 + ack_extra;
      if (dropped > release_edge) begin
        release_edge = dropped;
        set_status(FIELD_BUFFER, 0, release_edge);
      end
    endfunction

    function int bump(int count);
      return (count < 255) ? count + 1 : 255;
    endfunction

    // One bin sampled at the pins at the edge after this slot
    function void bin(longint cycle, bit first, int i_re, int i_im, int q_re, int q_im, int r_re, int r_im);
      bit too_fast;
      advance(cycle + 1);
      if (in_reset)
        return;
      too_fast = (cycle - last_bin_cycle) < 2;
      last_bin_cycle = cycle;
      if (!running || cycle + 1 < running_from)
        return;
      case (framer)
        WAITING: begin
          if (!first || cycle - last_passed_cycle < RESTART_GAP || too_fast)
            return;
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
      set_status(FIELD_FRAME_ERRORS, frame_errors, cycle + COUNT_CYCLES);
      if (framer == IN_SPECTRUM)
        spectrum_cut(cycle);
      else if (framer == COMPLETE)
        spectrum_in_sub = 0;
      framer = WAITING;
    endfunction

    function void spectrum_cut(longint cycle);
      if (tag_last_spectrum) begin
        integration_open = 0;
        sub_in_integration = 0;
        integrations_abandoned = bump(integrations_abandoned);
        set_status(FIELD_ABANDONED, integrations_abandoned, cycle + COUNT_CYCLES);
      end
      spectrum_in_sub = 0;
    endfunction

    function void start_spectrum(longint cycle);
      if (!integration_open) begin
        if (commit_waiting && cycle + 1 >= commit_visible) begin
          apply_commit(cycle + SWITCH_CYCLES);
          complete(1, cycle + SWITCH_CYCLES);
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
        tag_dump_write = !buffer_busy && cycle + 1 >= release_edge;
        if (!tag_dump_write) begin
          dumps_dropped = bump(dumps_dropped);
          set_status(FIELD_DROPPED, dumps_dropped, cycle + COUNT_CYCLES);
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
      drained_from = cycle + DRAIN_CYCLES;
      if (tag_last_spectrum && (tag_dump_write || !tag_last_of_integration))
        drained_from = cycle + DRAIN_LAST_CYCLES;
      if (tag_dump_write && bins_passed == BINS)
        drained_from = cycle + OFFER_CYCLES + 1;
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
        offer_edge = cycle + OFFER_CYCLES;
        reader_extra = 0;
        ack_extra = 0;
        dumps_offered = (dumps_offered + 1) % 256;
        frames_offered_total++;
        set_status(FIELD_BUFFER, 1, offer_edge);
        set_status(FIELD_OFFERED, dumps_offered, offer_edge);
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

  // Ring node and its register file. Slot s is the ring cycle after edge s;
  // a byte driven in slot s is sampled at edge s + 1.
  class ring_model;

    mollymawk_model core;
    logic [7:0] registers [256];
    logic [7:0] readable_unsure [256];

    // Requests: busy from the command, and the slots from which BUSY may
    // and must read low and the copied registers may and must read new
    bit busy [4];
    bit timed [4];
    longint copy_early [4];
    longint copy_late [4];
    longint free_early [4];
    longint free_late [4];
    bit copied [4];

    // Snapshot registers: every status that the copy may hold, narrowed by
    // each read, and the registers before the copy
    status_t candidates [$];
    status_t fresh [$];
    status_t previous;

    // SNAPSHOT written together with START or STOP: the order is free, so the
    // copy may come from either side of the run change, but never from both
    bit snapshot_paired;
    status_t snapshot_values;
    status_t snapshot_after;

    logic [63:0] const_previous;

    // Frame parser
    int position;
    bit addressed;
    logic [7:0] header;
    logic [7:0] address;

    int writes_applied;
    int reads_answered;

    // Requests sent by the last byte
    bit sent [4];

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
      for (int r = 0; r < 4; r++) begin
        busy[r] = 0;
        timed[r] = 0;
      end
      candidates.delete();
      snapshot_paired = 0;
      position = 0;
    endfunction

    // Ring reset pin falls now: core drops a request that it had not yet
    // confirmed, and carries out the others
    function void reset_now(real now);
      longint low_edge;
      for (int r = 0; r < 4; r++)
        if (busy[r] && core.requests[r].waiting)
          core.withdrawn[r] = 1;
      low_edge = core.clocks.core_after(now);
      for (int r = 0; r < 4; r++) begin
        if (busy[r] && core.requests[r].waiting && !core.requests[r].executed) begin
          if (low_edge <= core.requests[r].sample + ((r == BUSY_SNAPSHOT) ? 0 : 3))
            core.requests[r].waiting = 0;
        end
      end
      reset();
    endfunction

    // Whether a request is busy as a byte driven in this slot sees it: 1, 0, or 2 for either
    function int busy_state(int request, longint slot);
      if (!busy[request])
        return 0;
      if (!timed[request] || slot < free_early[request])
        return 1;
      if (slot >= free_late[request])
        return 0;
      return 2;
    endfunction

    function bit writable(logic [7:0] a, longint slot);
      int request;
      request = -1;
      if (a == REG_M || a == REG_N || a == REG_N + 1 || a == REG_MU || (a >= REG_LOW && a <= REG_HIGH + 1))
        request = BUSY_COMMIT;
      if (a == REG_CONST_ADDR || a == REG_CONST_ADDR + 1 || (a >= REG_CONST_DATA && a <= REG_CONST_DATA + 7))
        request = BUSY_CONST;
      if (request < 0)
        return 0;
      if (busy_state(request, slot) == 2)
        core.hazard(core.now, $sformatf("register %h written while its request completes", a));
      return busy_state(request, slot) == 0;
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

    // The request is raised at edge slot + 2, and core first samples it at the next core edge
    function void send_request(int request, longint slot);
      longint sample;
      sent[request] = 1;
      sample = core.clocks.core_after(core.clocks.ring_time(slot + 2));
      busy[request] = 1;
      timed[request] = 0;
      copied[request] = 0;
      core.request(request, sample);
    endfunction

    // The ring edges of a request's end, from the core edge of its
    // acknowledge. The late bounds take one more edge at each synchronizer.
    function void time_request(int request);
      longint ack;
      longint ack_fall;
      longint seen;
      longint seen_late;
      longint dropped;
      longint dropped_late;
      longint fall;
      longint fall_late;
      ack = core.requests[request].ack;
      ack_fall = core.requests[request].ack_fall;
      seen = core.clocks.ring_after(core.clocks.core_time(ack));
      seen_late = core.clocks.ring_after(core.clocks.core_time(ack + 1)) + 1;
      copy_early[request] = seen + 1;
      copy_late[request] = seen_late + 1;
      if (ack_fall == NEVER) begin
        dropped = core.clocks.core_after(core.clocks.ring_time(seen + 2)) + 2;
        dropped_late = core.clocks.core_after(core.clocks.ring_time(seen_late + 2)) + 3;
        free_early[request] = core.clocks.ring_after(core.clocks.core_time(dropped));
        free_late[request] = core.clocks.ring_after(core.clocks.core_time(dropped_late)) + 1;
      end else begin
        fall = core.clocks.ring_after(core.clocks.core_time(ack_fall));
        fall_late = fall + 1;
        free_early[request] = (seen + 1 > fall) ? seen + 1 : fall;
        free_late[request] = (seen_late + 1 > fall_late) ? seen_late + 1 : fall_late;
      end
      timed[request] = 1;
    endfunction

    // Status that a SNAPSHOT copies, from its capture edge or the next
    function void snapshot_candidates();
      status_t values;
      longint capture;
      capture = core.requests[BUSY_SNAPSHOT].sample + CAPTURE_CYCLES;
      fresh.delete();
      for (longint at = capture; at <= capture + (core.exact[BUSY_SNAPSHOT] ? 0 : 1); at++) begin
        core.status_at(at, values);
        fresh.push_back(values);
      end
      snapshot_values = fresh[0];
      if (snapshot_paired) begin
        core.status_at(core.requests[BUSY_RUN].sample + RUN_CYCLES, snapshot_after);
        fresh.push_back(snapshot_after);
      end
    endfunction

    // Moves the requests on to this slot
    function void update(longint slot);
      for (int r = 0; r < 4; r++) begin
        if (!busy[r])
          continue;

        // A core reset may clear the acknowledge after the ring has timed
        // it: before the ring saw it the request is carried out again and
        // timed afresh, and after it the ring's end follows the early fall
        if (timed[r] && !copied[r] && !core.requests[r].executed)
          timed[r] = 0;
        if (timed[r] && core.requests[r].ack_fall != NEVER)
          time_request(r);
        if (!timed[r]) begin
          if (!core.requests[r].waiting) begin
            busy[r] = 0;
            continue;
          end
          if (!core.requests[r].executed || core.requests[r].ack == NEVER || core.requests[r].ack > core.now)
            continue;
          time_request(r);
        end
        if (slot >= copy_early[r] && !copied[r]) begin
          copied[r] = 1;
          if (r == BUSY_SNAPSHOT) begin
            status_t older [$];
            older = candidates;
            if (older.size() == 0) begin
              for (int i = 0; i < 5; i++)
                previous[i] = registers[REG_STATUS + i];
              older.push_back(previous);
            end
            snapshot_candidates();
            candidates = fresh;
            foreach (older[i])
              candidates.push_back(older[i]);
          end
          if (r == BUSY_CONST && !core.constant_is_write) begin
            const_previous = const_data();
            for (int i = 0; i < 8; i++) begin
              registers[REG_CONST_DATA + i] = core.constant_result[8 * i +: 8];
              readable_unsure[REG_CONST_DATA + i] = registers[REG_CONST_DATA + i] ^ const_previous[8 * i +: 8];
            end
          end
        end
        if (copied[r] && slot >= copy_late[r]) begin
          if (r == BUSY_SNAPSHOT && candidates.size() > fresh.size())
            narrow_to(fresh);
          if (r == BUSY_CONST)
            for (int i = 0; i < 8; i++)
              readable_unsure[REG_CONST_DATA + i] = 8'h00;
        end
        if (slot >= free_late[r]) begin
          busy[r] = 0;
          core.requests[r].waiting = 0;
        end
      end
    endfunction

    // Keeps the candidates that are also in the given list
    function void narrow_to(status_t allowed [$]);
      status_t kept [$];
      foreach (candidates[i])
        foreach (allowed[j])
          if (candidates[i] == allowed[j]) begin
            kept.push_back(candidates[i]);
            break;
          end
      candidates = kept;
    endfunction

    // A snapshot register was read with this value
    function void status_seen(int index, logic [7:0] value);
      status_t kept [$];
      if (candidates.size() == 0)
        return;
      foreach (candidates[i])
        if (candidates[i][index] == value)
          kept.push_back(candidates[i]);
      if (kept.size() == 0)
        core.complain($sformatf("STATUS register %0d read %h, which no whole snapshot holds", index, value));
      else
        candidates = kept;
    endfunction

    function void command(logic [7:0] bits, longint slot);
      bit run_request;
      bit paired;
      foreach (busy[r])
        if (busy_state(r, slot) == 2 && (bits & command_bits(r)) != 0)
          core.hazard(core.now, $sformatf("COMMAND %h written while its request completes", bits));
      run_request = (bits[CMD_START] || bits[CMD_STOP]) && busy_state(BUSY_RUN, slot) == 0;
      paired = run_request && bits[CMD_SNAPSHOT] && busy_state(BUSY_SNAPSHOT, slot) == 0;

      if (run_request) begin
        core.requests[BUSY_RUN].run_level = !bits[CMD_STOP];
        send_request(BUSY_RUN, slot);
      end
      if (bits[CMD_COMMIT] && busy_state(BUSY_COMMIT, slot) == 0) begin
        core.request_settings = settings();
        send_request(BUSY_COMMIT, slot);
      end
      if ((bits[CMD_CONST_WRITE] || bits[CMD_CONST_READ]) && busy_state(BUSY_CONST, slot) == 0) begin
        core.request_const_write = bits[CMD_CONST_WRITE];
        core.request_const_address = const_address();
        core.request_const_data = const_data();
        send_request(BUSY_CONST, slot);
      end
      if (bits[CMD_SNAPSHOT] && busy_state(BUSY_SNAPSHOT, slot) == 0) begin
        snapshot_paired = paired;
        send_request(BUSY_SNAPSHOT, slot);
      end
    endfunction

    function logic [7:0] command_bits(int request);
      case (request)
        BUSY_RUN: return 8'h03;
        BUSY_COMMIT: return 8'h04;
        BUSY_CONST: return 8'h18;
        default: return 8'h20;
      endcase
    endfunction

    function void read_value(logic [7:0] a, longint slot, output logic [7:0] value, output logic [7:0] mask);
      value = registers[a];
      mask = 8'hFF & ~readable_unsure[a];
      if (a == REG_BUSY) begin
        value = 8'h00;
        for (int request = 0; request < 4; request++) begin
          case (busy_state(request, slot))
            1: value[request] = 1'b1;
            2: mask[request] = 1'b0;
            default: ;
          endcase
        end
      end
      if (a >= REG_STATUS && a <= REG_DUMPS_OFFERED && candidates.size() > 0) begin
        value = candidates[0][a - REG_STATUS];
        foreach (candidates[i])
          mask &= ~(candidates[i][a - REG_STATUS] ^ value);
      end
    endfunction

    // Whether five registers read from STATUS on all come from one side of
    // the run change of a paired SNAPSHOT
    function bit snapshot_whole(logic [7:0] seen [5]);
      bit earlier;
      bit later;
      earlier = 1;
      later = 1;
      for (int i = 0; i < 5; i++) begin
        if (seen[i] != snapshot_values[i])
          earlier = 0;
        if (seen[i] != snapshot_after[i])
          later = 0;
      end
      return earlier || later;
    endfunction

    // One byte driven in this slot; returns what leaves two edges later
    function ring_expect_t step(bit valid, logic [7:0] data, longint slot);
      ring_expect_t out;
      foreach (sent[r])
        sent[r] = 0;
      update(slot);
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
                command(data, slot);
              else if (writable(address, slot))
                registers[address] = data & field_mask(address);
            end else begin
              reads_answered++;
              read_value(address, slot, out.data, out.mask);
            end
          end
        end
      endcase
      return out;
    endfunction

  endclass

endpackage
