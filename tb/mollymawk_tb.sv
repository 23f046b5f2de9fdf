// Self-checking top-level testbench of Mollymawk-2SB
`timescale 1ns/1ps

interface mollymawk_tb_clocks (input logic clk_core, input logic clk_fmt, input logic clk_ring, input longint core_cycle);
endinterface

module mollymawk_tb;
  import mollymawk_model_pkg::*;

  // Ports
  logic clk_core = 1'b0;
  logic clk_fmt = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fmt_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic chan_valid = 1'b0;
  logic chan_first = 1'b0;
  logic [11:0] chan_i_re = '0;
  logic [11:0] chan_i_im = '0;
  logic [11:0] chan_q_re = '0;
  logic [11:0] chan_q_im = '0;
  logic [11:0] chan_r_re = '0;
  logic [11:0] chan_r_im = '0;
  logic [128:0] pt_in_data = '0;
  wire [128:0] pt_out_data;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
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
    .chan_i_re(chan_i_re),
    .chan_i_im(chan_i_im),
    .chan_q_re(chan_q_re),
    .chan_q_im(chan_q_im),
    .chan_r_re(chan_r_re),
    .chan_r_im(chan_r_im),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Slot numbers
  longint core_cycle = 0;
  longint fmt_slot = 0;
  longint ring_slot = 0;

  // Tasks wait for clock edges through a class. Verilator builds a class
  // method once, where it would copy an event control into every call of a
  // task, and a thousand such copies made the runs about forty times slower.
  mollymawk_tb_clocks clock_pins (
    .clk_core(clk_core),
    .clk_fmt(clk_fmt),
    .clk_ring(clk_ring),
    .core_cycle(core_cycle)
  );

  class clock_edges;
    virtual mollymawk_tb_clocks clocks;

    function new(virtual mollymawk_tb_clocks pins);
      clocks = pins;
    endfunction

    task core();
      @(posedge clocks.clk_core);
    endtask

    task fmt();
      @(posedge clocks.clk_fmt);
    endtask

    task ring();
      @(posedge clocks.clk_ring);
    endtask
  endclass

  clock_edges edges = new(clock_pins);

  localparam longint FAR = 64'sd1 << 60;
  localparam logic [7:0] READ_HEADER = 8'h05;
  localparam logic [7:0] WRITE_HEADER = 8'h45;

  mollymawk_model model;
  ring_model ring;

  // Outcomes of a crossing that are still open: each has its own copy of the
  // model, and what is seen drops the copies that disagree. The first is the
  // one that the bench follows, and a copy made at a fork takes the
  // synchronizer's second edge.
  class hypothesis;
    mollymawk_model model;
    ring_model ring;
    ring_expect_t expected [64];
    string taken_edge = "first";
    string outcome = "";
    int frames_cut = 0;
  endclass

  hypothesis hypotheses [$];
  string late_fork = "";

  // Without +sync_late_seed the synchronizers take no second edge, and an
  // armed fork only holds the model to the first
  bit late_edges = 0;

  string test;
  real core_period = 10.0;
  real fmt_period = 25.0;
  real ring_period = 100.0;
  int errors = 0;

  // Comparisons made, by kind
  int ring_compared = 0;
  int words_compared = 0;
  int frames_compared = 0;
  int passthrough_compared = 0;
  int low_compared = 0;
  int frames_cut = 0;
  int frames_expected = 0;
  bit flags_seen = 1;
  int pt_mode = 0;

  int error_lines = 30;

  function automatic void fail(string what);
    errors++;
    if (errors <= error_lines)
      $display("ERROR: %0.1f ns: %s", $realtime, what);
  endfunction

  // Clocks. Every rising edge is placed at the time that the model plans
  // for it. Toggling every half period would round each half to the
  // picosecond (4.1665 ns to 4.167 ns at 8.333 ns), and the error would
  // grow by a picosecond per cycle against the model.
  clock_plan clock_times = new();
  bit clocks_planned = 0;

  initial begin
    wait (clocks_planned);
    for (longint n = 1; ; n++) begin
      #(clock_times.fmt_time(n) - $realtime);
      clk_fmt = 1'b1;
      #(0.5 * fmt_period);
      clk_fmt = 1'b0;
    end
  end

  initial begin
    wait (clocks_planned);
    for (longint n = 1; ; n++) begin
      #(clock_times.ring_time(n) - $realtime);
      clk_ring = 1'b1;
      #(0.5 * ring_period);
      clk_ring = 1'b0;
    end
  end

  initial begin
    wait (clocks_planned);
    for (longint n = 1; ; n++) begin
      #(clock_times.core_time(n) - $realtime);
      clk_core = 1'b1;
      #(0.5 * core_period);
      clk_core = 1'b0;
    end
  end

  // Slot n is the time after rising edge n, in which the bench drives at 20%
  // of the period and samples at 80%
  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // Timed work of the model, each core cycle
  always @(posedge clk_core) begin
    #(0.1 * core_period);
    foreach (hypotheses[h])
      hypotheses[h].model.advance(core_cycle);
  end

  always @(posedge clk_fmt)
    fmt_slot <= fmt_slot + 1;

  always @(posedge clk_ring)
    ring_slot <= ring_slot + 1;

  task automatic core_slots(int count);
    repeat (count)
      edges.core();
    #(0.2 * core_period);
  endtask

  task automatic goto_core_slot(longint target, real phase = 0.2);
    do begin
      edges.core();
      #(phase * core_period);
    end while (core_cycle < target);
  endtask

  task automatic wait_us(real microseconds);
    #(microseconds * 1000.0);
  endtask

  // Channelizer

  typedef struct {
    int gap;
    int length;
    int first_bins;
    int fast_at;
    int pause_after;
    int spread;    // up to this many more cycles between bins
  } spectrum_plan_t;

  // Kinds of bin content
  localparam byte unsigned NOISE = 0;
  localparam byte unsigned STEADY = 1;
  localparam byte unsigned BURST = 2;
  localparam byte unsigned TONE = 3;
  localparam byte unsigned LOUD = 4;
  localparam byte unsigned FIXED = 5;

  spectrum_plan_t plan [$];
  byte unsigned bin_kind [BINS];
  int noise_rms = 120;
  int steady_amplitude = 1400;
  int burst_amplitude = 1500;
  int burst_period = 16;
  int burst_on = 2;
  int tone_amplitude = 1200;
  int loud_rms = 512;
  int cosine [64];
  int sine [64];

  // Inputs of FIXED bins without noise, {I, Q, R} for each spectrum from
  // fixed_from on, the last entry held
  typedef int bin_inputs_t [6];
  bin_inputs_t fixed_inputs [int][$];
  longint fixed_from = 0;

  event bin_sent;
  longint spectra_sent = 0;
  longint sent_spectrum = -1;
  int sent_bin = -1;
  longint last_sent_cycle = -FAR;
  longint first_sent_cycle = -FAR;
  bit traffic_paused = 0;
  bit traffic_busy = 0;

  function automatic int gaussian(int rms);
    int sum;
    sum = 0;
    for (int k = 0; k < 4; k++)
      sum += int'($urandom_range(4095)) - 2048;
    return (sum * rms) / 2365;
  endfunction

  function automatic int sample12(int x);
    return int'(clamp(x, -2048, 2047));
  endfunction

  function automatic void make_bin(longint spectrum, int b, output int v [6]);
    int phase;
    int x_re;
    int x_im;
    int amplitude;
    for (int k = 0; k < 6; k++)
      v[k] = gaussian(noise_rms);
    phase = int'($urandom_range(63));
    case (bin_kind[b])
      STEADY, BURST: begin
        amplitude = steady_amplitude;
        if (bin_kind[b] == BURST)
          amplitude = ((spectrum + b) % burst_period < burst_on) ? burst_amplitude : 0;
        x_re = amplitude * cosine[phase] / 1024;
        x_im = amplitude * sine[phase] / 1024;
        v[4] += x_re;
        v[5] += x_im;
        v[0] += 3 * x_re / 5;
        v[1] += 3 * x_im / 5;
        v[2] -= 2 * x_im / 5;
        v[3] += 2 * x_re / 5;
      end
      TONE: begin
        phase = int'((spectrum * 5 + b) % 64);
        v[0] += tone_amplitude * cosine[phase] / 1024;
        v[1] += tone_amplitude * sine[phase] / 1024;
        v[2] += tone_amplitude * cosine[(phase + 16) % 64] / 2048;
        v[3] += tone_amplitude * sine[(phase + 16) % 64] / 2048;
      end
      LOUD: begin
        for (int k = 0; k < 6; k++)
          v[k] = gaussian(loud_rms);
      end
      FIXED: begin
        int step;
        step = int'(clamp(spectrum - fixed_from, 0, fixed_inputs[b].size() - 1));
        v = fixed_inputs[b][step];
      end
      default: ;
    endcase
    for (int k = 0; k < 6; k++)
      v[k] = sample12(v[k]);
  endfunction

  task automatic send_bin(longint spectrum, int b, bit first);
    int v [6];
    int offered;
    make_bin(spectrum, b, v);
    chan_valid = 1'b1;
    chan_first = first;
    chan_i_re = 12'(v[0]);
    chan_i_im = 12'(v[1]);
    chan_q_re = 12'(v[2]);
    chan_q_im = 12'(v[3]);
    chan_r_re = 12'(v[4]);
    chan_r_im = 12'(v[5]);
    offered = model.frames_offered_total;
    foreach (hypotheses[h])
      hypotheses[h].model.bin(core_cycle, first, v[0], v[1], v[2], v[3], v[4], v[5]);
    if (late_fork == "reader" && model.frames_offered_total > offered) begin
      late_fork = "";
      // The reader's synchronizer, core's on the acknowledge, or both
      if (late_edges && hypotheses.size() == 1) begin
        for (int late = 1; late <= 3; late++) begin
          hypotheses.push_back(fork_hypothesis(hypotheses[0]));
          hypotheses[late].model.reader_extra = late % 2;
          hypotheses[late].model.ack_extra = late / 2;
        end
      end
    end
    last_sent_cycle = core_cycle;
    if (b == 0)
      first_sent_cycle = core_cycle;
    sent_spectrum = spectrum;
    sent_bin = b;
    ->bin_sent;
  endtask

  event plan_queued;
  event traffic_resumed;
  event traffic_done;

  task automatic idle_bus();
    chan_valid = 1'b0;
    chan_first = 1'b0;
  endtask

  // The driver clears the bus in every slot between bins
  initial begin : channelizer
    spectrum_plan_t s;
    longint target;
    forever begin
      while (plan.size() == 0)
        @(plan_queued);
      traffic_busy = 1;
      s = plan[0];
      for (int b = 0; b < s.length; b++) begin
        if (b == 0)
          target = last_sent_cycle + s.gap;
        else if (b == s.fast_at)
          target = last_sent_cycle + 1;
        else if (s.spread > 0)
          target = last_sent_cycle + 2 + int'($urandom_range(s.spread));
        else
          target = last_sent_cycle + 2;
        do begin
          @(posedge clk_core);
          #(0.2 * core_period);
          if (core_cycle < target)
            idle_bus();
        end while (core_cycle < target);
        send_bin(spectra_sent, b, b < s.first_bins);
        if (b == s.pause_after) begin
          traffic_paused = 1;
          @(posedge clk_core);
          #(0.2 * core_period);
          idle_bus();
          while (traffic_paused)
            @(traffic_resumed);
        end
      end
      if (plan.size() > 0)
        void'(plan.pop_front());
      spectra_sent++;
      traffic_busy = plan.size() > 0;
      if (!traffic_busy) begin
        ->traffic_done;
        @(posedge clk_core);
        #(0.2 * core_period);
        idle_bus();
      end
    end
  end

  function automatic void queue_spectrum(spectrum_plan_t s);
    plan.push_back(s);
    ->plan_queued;
  endfunction

  function automatic spectrum_plan_t spectrum_entry(int gap = 2, int length = BINS, int first_bins = 1, int fast_at = -1, int pause_after = -1,
                                                    int spread = 0);
    spectrum_plan_t s;
    s.gap = gap;
    s.length = length;
    s.first_bins = first_bins;
    s.fast_at = fast_at;
    s.pause_after = pause_after;
    s.spread = spread;
    return s;
  endfunction

  task automatic spectra(int count, int gap = 2);
    for (int k = 0; k < count; k++)
      queue_spectrum(spectrum_entry(k == 0 ? gap : 2));
  endtask

  // Only the driver clears traffic_busy, and it signals traffic_done as it
  // does, so a busy driver is waited for without a wake at every edge. The
  // wait ends at the same edge as a poll would.
  task automatic wait_traffic();
    while (!(plan.size() == 0 && !traffic_busy)) begin
      if (traffic_busy)
        @(traffic_done);
      edges.core();
    end
    core_slots(2);
  endtask

  // Returns at the edge after the bin is sent, as a poll at every edge would
  task automatic wait_bin(longint spectrum_number, int b);
    if (sent_spectrum > spectrum_number || (sent_spectrum == spectrum_number && sent_bin >= b))
      return;
    do
      @(bin_sent);
    while (!(sent_spectrum > spectrum_number || (sent_spectrum == spectrum_number && sent_bin >= b)));
    edges.core();
  endtask

  task automatic resume_traffic();
    traffic_paused = 0;
    ->traffic_resumed;
  endtask

  function automatic void scene(byte unsigned kind, int first, int count);
    for (int b = first; b < first + count; b++)
      bin_kind[b] = kind;
  endfunction

  function automatic void fixed_bin(int b, int i_re, int i_im, int q_re, int q_im, int r_re = 0, int r_im = 0);
    bin_inputs_t v;
    v = '{i_re, i_im, q_re, q_im, r_re, r_im};
    bin_kind[b] = FIXED;
    fixed_inputs[b].push_back(v);
  endfunction

  // Controller ring

  typedef struct {
    bit valid;
    logic [7:0] data;
    int tag;
    longint not_before;
  } ring_byte_t;

  bit ring_in_reset = 1;
  longint ring_low_until = FAR;
  longint ring_first_slot = FAR;
  bit ring_checking = 0;

  always @(posedge clk_ring) begin
    ring_byte_t next;
    bit accepted;
    #(0.2 * ring_period);
    next.valid = 0;
    next.data = 8'($urandom);
    next.tag = -1;
    if (controller.queue.size() > 0 && controller.queue[0].not_before <= ring_slot) begin
      next = controller.queue.pop_front();
      if (next.tag >= 0) begin
        controller.last_tag = next.tag;
        controller.tag_slot = ring_slot;
      end
    end
    ring_in_valid = next.valid;
    ring_in_data = next.data;
    accepted = !ring_in_reset && ring_slot >= ring_first_slot;
    foreach (hypotheses[h]) begin
      if (accepted) begin
        // The node answers a header before it can see a cut, so the response
        // bit of a cut frame's header is not compared
        if (!next.valid && hypotheses[h].ring.addressed && hypotheses[h].ring.position == 1)
          hypotheses[h].expected[(ring_slot + 1) % 64].mask[7] = 1'b0;
        if (!next.valid && hypotheses[h].ring.addressed && hypotheses[h].ring.position == 2)
          hypotheses[h].expected[ring_slot % 64].mask[7] = 1'b0;
        hypotheses[h].expected[(ring_slot + 2) % 64] = hypotheses[h].ring.step(next.valid, next.data, ring_slot);
      end else begin
        hypotheses[h].expected[(ring_slot + 2) % 64] = '{defined: 1, low: 0, valid: 0, data: 8'h00, mask: 8'h00};
      end
    end
    if (accepted)
      fork_request();

    #(0.6 * ring_period);
    check_ring_slot();
  end

  function automatic void check_ring_slot();
    ring_expect_t e;
    int index;
    bit agrees [$];
    index = int'(ring_slot % 64);
    e = hypotheses[0].expected[index];
    controller.observed[index] = ring_out_data;
    controller.sampled_slot = ring_slot;
    foreach (hypotheses[h]) begin
      ring_expect_t each;
      each = hypotheses[h].expected[index];
      hypotheses[h].expected[index].defined = 0;
      agrees.push_back(!each.defined || ring_out_valid === each.valid && (!each.valid || ((ring_out_data ^ each.data) & each.mask) === 8'h00));
    end
    if (!ring_checking)
      return;
    if (ring_in_reset || ring_slot <= ring_low_until) begin
      low_compared++;
      if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
        fail($sformatf("ring output not low in reset (valid %b data %h)", ring_out_valid, ring_out_data));
      return;
    end
    if (!e.defined && hypotheses.size() == 1)
      return;
    ring_compared++;
    if (settle(agrees))
      return;
    if (ring_out_valid !== e.valid)
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, e.valid));
    else
      fail($sformatf("ring_out_data %h, expected %h (mask %h)", ring_out_data, e.data, e.mask));
  endfunction

  // Keeps the outcomes that agree with what was seen, and returns 0 when
  // none does
  function automatic bit settle(bit agrees [$]);
    hypothesis kept [$];
    foreach (agrees[h])
      if (agrees[h])
        kept.push_back(hypotheses[h]);
    if (kept.size() == 0)
      return 0;
    if (kept.size() < hypotheses.size()) begin
      hypotheses = kept;
      model = hypotheses[0].model;
      ring = hypotheses[0].ring;
      controller.ring = ring;
    end
    return 1;
  endfunction

  // A copy of an outcome, for the synchronizer's second edge
  function automatic hypothesis fork_hypothesis(hypothesis from);
    hypothesis copy;
    copy = new from;
    copy.model = new from.model;
    copy.ring = new from.ring;
    copy.ring.core = copy.model;
    copy.taken_edge = "second";
    return copy;
  endfunction

  // A request that the armed window waits for is sampled one edge late in a
  // copy, and for a SNAPSHOT against a core reset its acknowledge is seen
  // one ring edge late in another
  function automatic void fork_request();
    int kind;
    hypothesis copy;
    case (late_fork)
      "run": kind = BUSY_RUN;
      "commit": kind = BUSY_COMMIT;
      "snapshot", "snapshot_reset": kind = BUSY_SNAPSHOT;
      default: return;
    endcase
    if (!hypotheses[0].ring.sent[kind] || hypotheses.size() > 1)
      return;
    model.exact[kind] = 1;
    for (int late = 1; late_edges && late <= ((late_fork == "snapshot_reset") ? 3 : 1); late++) begin
      copy = fork_hypothesis(hypotheses[0]);
      copy.model.requests[kind].sample += late % 2;
      copy.model.ring_ack_extra[kind] = late / 2;
      hypotheses.push_back(copy);
    end
    late_fork = "";
  endfunction

  // The controller side of the ring: frames, register access and the
  // request sequences that software would use
  class ring_controller;
    virtual mollymawk_tb_clocks clocks;
    ring_model ring;
    ring_byte_t queue [$];
    logic [7:0] observed [64];
    longint sampled_slot = -1;
    int last_tag = -1;
    longint tag_slot = 0;
    int tags = 0;
    int reads = 0;
    int errors = 0;

    function new(virtual mollymawk_tb_clocks pins, ring_model node);
      clocks = pins;
      ring = node;
    endfunction

    function void complain(string what);
      errors++;
      $display("ERROR: %0.1f ns: %s", $realtime, what);
    endfunction

    function void push(bit valid, logic [7:0] data, int tag = -1, longint not_before = 0);
      ring_byte_t b;
      b.valid = valid;
      b.data = data;
      b.tag = tag;
      b.not_before = not_before;
      queue.push_back(b);
    endfunction

    // Sends a frame and returns what left in place of its data byte
    task frame(logic [7:0] header, logic [7:0] address, logic [7:0] data, output logic [7:0] answer, input longint not_before = 0);
      int tag;
      longint slot;
      tag = tags++;
      push(1, header, -1, not_before);
      push(1, address);
      push(1, data, tag);
      while (last_tag != tag)
        @(posedge clocks.clk_ring);
      slot = tag_slot;
      while (sampled_slot < slot + 2)
        @(posedge clocks.clk_ring);
      answer = observed[(slot + 2) % 64];
    endtask

    task read(logic [7:0] address, output logic [7:0] value);
      frame(READ_HEADER, address, 8'($urandom), value);
      reads++;
      if (address >= REG_STATUS && address <= REG_DUMPS_OFFERED)
        status_seen(address - REG_STATUS, value);
    endtask

    task write(logic [7:0] address, logic [7:0] value);
      logic [7:0] answer;
      frame(WRITE_HEADER, address, value, answer);
    endtask

    task read_check(logic [7:0] address);
      logic [7:0] value;
      read(address, value);
    endtask

    task write_if_changed(logic [7:0] address, logic [7:0] value);
      if (ring.registers[address] !== value)
        write(address, value);
    endtask

    task command(int bits);
      write(REG_COMMAND, 8'(bits));
    endtask

    // Polls BUSY until the given bits are low
    task wait_done(logic [7:0] bits, real timeout_us = 50.0);
      logic [7:0] value;
      realtime limit;
      limit = $realtime + timeout_us * 1000.0;
      do begin
        read(REG_BUSY, value);
        if ($realtime > limit) begin
          complain($sformatf("BUSY %h still set after %0.1f us", value, timeout_us));
          return;
        end
      end while ((value & bits) != 0);
    endtask

    task start_block();
      command(1 << CMD_START);
      wait_done(1 << BUSY_RUN);
    endtask

    task stop_block();
      command(1 << CMD_STOP);
      wait_done(1 << BUSY_RUN);
    endtask

    task configure(int m, int n, int mu, int low, int high, bit wait_commit);
      set_registers(m, n, mu, low, high);
      command(1 << CMD_COMMIT);
      if (wait_commit)
        wait_done(1 << BUSY_COMMIT);
    endtask

    task set_registers(int m, int n, int mu, int low, int high);
      write_if_changed(REG_M, 8'(m));
      write_if_changed(REG_N, 8'(n));
      write_if_changed(REG_N + 1, 8'(n >> 8));
      write_if_changed(REG_MU, 8'(mu));
      write_if_changed(REG_LOW, 8'(low));
      write_if_changed(REG_LOW + 1, 8'(low >> 8));
      write_if_changed(REG_HIGH, 8'(high));
      write_if_changed(REG_HIGH + 1, 8'(high >> 8));
    endtask

    task snapshot();
      command(1 << CMD_SNAPSHOT);
      wait_done(1 << BUSY_SNAPSHOT);
      for (int a = REG_STATUS; a <= REG_DUMPS_OFFERED; a++)
        read_check(8'(a));
    endtask

    task set_constant_address(int address);
      write_if_changed(REG_CONST_ADDR, 8'(address));
      write_if_changed(REG_CONST_ADDR + 1, 8'(address >> 8));
    endtask

    task write_constant(int address, logic [63:0] word);
      set_constant_address(address);
      for (int i = 0; i < 8; i++)
        write_if_changed(8'(REG_CONST_DATA + i), word[8 * i +: 8]);
      command(1 << CMD_CONST_WRITE);
      wait_done(1 << BUSY_CONST);
    endtask

    task read_constant(int address);
      set_constant_address(address);
      command(1 << CMD_CONST_READ);
      wait_done(1 << BUSY_CONST);
      for (int i = 0; i < 8; i++)
        read_check(8'(REG_CONST_DATA + i));
    endtask

    // Separation constants near +j and -j for the two sidebands, with two
    // bytes that change from bin to bin, or every bit random
    task load_constants(bit random_words);
      logic [63:0] base;
      logic [63:0] word;
      logic [63:0] loaded [BINS];
      base[15:0] = 16'($urandom_range(1000) - 500);
      base[31:16] = 16'(16384 + $urandom_range(1000) - 500);
      base[47:32] = 16'($urandom_range(1000) - 500);
      base[63:48] = 16'(-16384 + $urandom_range(1000) - 500);
      for (int b = 0; b < BINS; b++) begin
        word = base;
        word[7:0] = 8'($urandom);
        word[55:48] = 8'($urandom);
        if (random_words)
          word = {$urandom, $urandom};
        post_constant(b, word);
        loaded[b] = word;
      end
      wait_answers();

      // A posted write that met a busy request would be ignored by the
      // design and the model alike, so the words are held to the plan
      foreach (loaded[b])
        if (ring.core.constants[b] !== loaded[b])
          complain($sformatf("constant word %0d loaded as %h, planned %h", b, ring.core.constants[b], loaded[b]));
    endtask

    `include "mollymawk_tb_posted.svh"
  endclass

  ring_controller controller;

  // A snapshot register read: outcomes whose snapshot can't hold the value are dropped
  function automatic void status_seen(int index, logic [7:0] value);
    bit agrees [$];
    int errors_before;
    if (hypotheses.size() == 1) begin
      ring.status_seen(index, value);
      return;
    end
    foreach (hypotheses[h]) begin
      errors_before = hypotheses[h].model.errors;
      hypotheses[h].model.quiet = 1;
      hypotheses[h].ring.status_seen(index, value);
      hypotheses[h].model.quiet = 0;
      agrees.push_back(hypotheses[h].model.errors == errors_before);
    end
    if (!settle(agrees))
      $display("ERROR: STATUS register %0d read %h, which no whole snapshot holds", index, value);
  endfunction

  // Shorthands for the runs
  function automatic void ring_push(bit valid, logic [7:0] data, int tag = -1, longint not_before = 0);
    controller.push(valid, data, tag, not_before);
  endfunction

  task automatic ring_frame(logic [7:0] header, logic [7:0] address, logic [7:0] data, output logic [7:0] answer, input longint not_before = 0);
    controller.frame(header, address, data, answer, not_before);
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] value);
    controller.write(address, value);
  endtask

  task automatic read_check(logic [7:0] address);
    controller.read_check(address);
  endtask

  task automatic write_if_changed(logic [7:0] address, logic [7:0] value);
    controller.write_if_changed(address, value);
  endtask

  task automatic command(int bits);
    controller.command(bits);
  endtask

  task automatic wait_done(logic [7:0] bits, real timeout_us = 50.0);
    controller.wait_done(bits, timeout_us);
  endtask

  task automatic start_block();
    controller.start_block();
  endtask

  task automatic stop_block();
    controller.stop_block();
  endtask

  task automatic configure(int m, int n, int mu, int low, int high, bit wait_commit = 1);
    controller.configure(m, n, mu, low, high, wait_commit);
  endtask

  task automatic set_registers(int m, int n, int mu, int low, int high);
    controller.set_registers(m, n, mu, low, high);
  endtask

  task automatic snapshot();
    controller.snapshot();
  endtask

  task automatic set_constant_address(int address);
    controller.set_constant_address(address);
  endtask

  task automatic write_constant(int address, logic [63:0] word);
    controller.write_constant(address, word);
  endtask

  task automatic read_constant(int address);
    controller.read_constant(address);
  endtask

  task automatic load_constants(bit random_words);
    controller.load_constants(random_words);
  endtask

  // Formatter side: pass-through and dump stream

  logic [128:0] pt_history [8];
  bit fmt_in_reset = 1;
  longint fmt_low_until = FAR;
  longint fmt_first_slot = FAR;
  bit fmt_checking = 0;

  int tready_percent = 100;
  int tready_stop_word = -1;
  bit tready_hold = 0;
  int word_index = 0;
  bit frame_started = 0;
  bit valid_waiting = 0;
  longint frames_started = 0;

  always @(posedge clk_fmt) begin
    #(0.2 * fmt_period);
    case (pt_mode)
      1: pt_in_data = 129'd1 << (fmt_slot % 129);
      2: pt_in_data = ~(129'd1 << (fmt_slot % 129));
      default: pt_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
    endcase
    pt_history[fmt_slot % 8] = pt_in_data;
    m_axis_tready = !tready_hold && (tready_stop_word < 0 || word_index < tready_stop_word) &&
                    (int'($urandom_range(99)) < tready_percent);
    #(0.6 * fmt_period);
    if (fmt_checking) begin
      check_passthrough();
      check_stream();
    end
  end

  function automatic bit fmt_low();
    return fmt_in_reset || fmt_slot <= fmt_low_until;
  endfunction

  function automatic void check_passthrough();
    logic [128:0] expected;
    expected = '0;
    if (!fmt_low() && fmt_slot - 3 >= fmt_first_slot)
      expected = pt_history[(fmt_slot - 3) % 8];
    passthrough_compared++;
    if (pt_out_data !== expected)
      fail($sformatf("pt_out_data %h, expected %h", pt_out_data, expected));
  endfunction

  function automatic void check_stream();
    if (fmt_low()) begin
      low_compared++;
      if (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0 || m_axis_tdata !== 32'h0)
        fail("stream outputs not low in reset");
      return;
    end
    if (m_axis_tvalid === 1'b1) begin
      bit agrees [$];
      foreach (hypotheses[h])
        agrees.push_back(hypotheses[h].model.buffer_busy && m_axis_tdata === hypotheses[h].model.offered_frame[word_index]);
      if (!settle(agrees) && !model.buffer_busy) begin
        fail("m_axis_tvalid with no dump offered");
        return;
      end
      if (!frame_started)
        frames_started++;
      frame_started = 1;
      words_compared++;
      if (m_axis_tdata !== model.offered_frame[word_index] || m_axis_tlast !== (word_index == ADDRESSES - 1))
        fail($sformatf("dump word %0d: %h last %b, expected %h", word_index, m_axis_tdata, m_axis_tlast,
                       model.offered_frame[word_index]));
      valid_waiting = !m_axis_tready;
      if (m_axis_tready) begin
        word_index++;
        if (word_index == ADDRESSES) begin
          frames_compared++;
          word_index = 0;
          frame_started = 0;
          // The last word is taken at edge F, the next fmt edge, and the acknowledge falls at F + 1
          if (late_fork == "release") begin
            late_fork = "";
            if (late_edges && hypotheses.size() == 1) begin
              hypotheses.push_back(fork_hypothesis(hypotheses[0]));
              hypotheses[1].model.release_extra = 1;
            end
          end
          foreach (hypotheses[h])
            hypotheses[h].model.release_frame(model.clocks.fmt_time(fmt_slot + 2));
        end
      end
    end else begin
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid unknown");
      else if (valid_waiting)
        fail("m_axis_tvalid fell before its word was taken");
      valid_waiting = 0;
    end
  endfunction

  // Resets

  task automatic assert_fmt_reset();
    edges.fmt();
    #(0.5 * fmt_period);
    rst_fmt_n = 1'b0;
    fmt_in_reset = 1;
    fmt_first_slot = FAR;
    if (frame_started) begin
      foreach (hypotheses[h])
        hypotheses[h].model.release_frame($realtime);
      word_index = 0;
      frame_started = 0;
      frames_cut++;
    end else begin
      foreach (hypotheses[h]) begin
        if (hypotheses[h].model.buffer_busy && hypotheses[h].model.frame_taken($realtime)) begin
          hypotheses[h].model.release_taken_frame($realtime);
          hypotheses[h].frames_cut++;
        end
      end
    end
    valid_waiting = 0;
  endtask

  // The third rising edge after the pin rises samples pt_in from slot r + 2
  task automatic release_fmt_reset();
    edges.fmt();
    #(0.5 * fmt_period);
    rst_fmt_n = 1'b1;
    fmt_in_reset = 0;
    fmt_low_until = fmt_slot + 2;
    fmt_first_slot = fmt_slot + 2;
    foreach (hypotheses[h])
      hypotheses[h].model.fmt_sample_from = fmt_slot + 3;
  endtask

  task automatic assert_ring_reset();
    edges.ring();
    #(0.5 * ring_period);
    ring_reset_now();
  endtask

  task automatic ring_reset_now();
    rst_ring_n = 1'b0;
    ring_in_reset = 1;
    ring_first_slot = FAR;
    foreach (hypotheses[h])
      hypotheses[h].ring.reset_now($realtime);
  endtask

  // With first_access, a stray byte in the last ignored slot and a read frame
  // whose header is the first byte sampled
  task automatic release_ring_reset(bit first_access = 0, logic [7:0] address = REG_M);
    logic [7:0] value;
    longint release_slot;
    edges.ring();
    #(0.5 * ring_period);
    rst_ring_n = 1'b1;
    ring_in_reset = 0;
    release_slot = ring_slot;
    ring_low_until = release_slot + 2;
    ring_first_slot = release_slot + 2;
    if (first_access) begin
      ring_push(1, WRITE_HEADER, -1, release_slot + 1);
      ring_frame(READ_HEADER, address, 8'h5A, value, release_slot + 2);
      if (controller.tag_slot != release_slot + 4)
        fail("first ring access after reset was not sampled at the third edge");
    end
  endtask

  task automatic assert_core_reset(real phase);
    edges.core();
    #(phase * core_period);
    rst_core_n = 1'b0;
    reset_models(core_cycle);
  endtask

  function automatic void reset_models(longint cycle);
    foreach (hypotheses[h])
      hypotheses[h].model.reset_core(cycle);
  endfunction

  function automatic void release_models(longint cycle);
    foreach (hypotheses[h])
      hypotheses[h].model.release_core(cycle);
  endfunction

  // Core samples the channelizer first in slot r + 2
  task automatic release_core_reset(output longint first_slot);
    longint release_slot;
    edges.core();
    #(0.5 * core_period);
    rst_core_n = 1'b1;
    release_slot = core_cycle;
    first_slot = release_slot + 2;
    goto_core_slot(first_slot, 0.1);
    release_models(core_cycle);
  endtask

  task automatic bring_up();
    longint first_slot;
    model.reset_core(0);
    wait_us(1.0);
    release_ring_reset();
    ring_checking = 1;
    release_fmt_reset();
    fmt_checking = 1;
    release_core_reset(first_slot);
    wait_us(0.5);
    read_check(REG_ID);
  endtask

  // Every offered dump must reach the formatter
  task automatic drain_dumps(real timeout_us = 300.0);
    realtime limit;
    tready_percent = 100;
    tready_hold = 0;
    tready_stop_word = -1;
    limit = $realtime + timeout_us * 1000.0;
    while (model.buffer_busy && $realtime < limit)
      wait_us(1.0);
    if (model.buffer_busy)
      fail("an offered dump was never sent");
    wait_us(2.0);

    // An outcome that still waits for a frame now has none
    if (hypotheses.size() > 1) begin
      bit agrees [$];
      wait_us(5.0);
      foreach (hypotheses[h])
        agrees.push_back(!hypotheses[h].model.buffer_busy);
      void'(settle(agrees));
    end
  endtask

  // Runs

  `include "mollymawk_tb_runs.svh"
  `include "mollymawk_tb_idle.svh"
  `include "mollymawk_tb_ring_resets.svh"
  `include "mollymawk_tb_fmt_resets.svh"
  `include "mollymawk_tb_core_resets.svh"

  initial begin
    real watchdog_us;
    int seed;
    int late_seed;
    hypothesis first_outcome;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("fmt_ns=%f", fmt_period));
    if (!$value$plusargs("ring_ns=%f", ring_period))
      ring_period = run_ring_period();
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("error_lines=%d", error_lines));
    late_edges = $value$plusargs("sync_late_seed=%d", late_seed) && late_seed != 0;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 30000.0;

    $display("clocks: core %0.3f ns, fmt %0.3f ns, ring %0.3f ns", core_period, fmt_period, ring_period);

    for (int k = 0; k < 64; k++) begin
      cosine[k] = int'(1024.0 * $cos(6.283185307179586 * k / 64.0));
      sine[k] = int'(1024.0 * $sin(6.283185307179586 * k / 64.0));
    end
    for (int b = 0; b < BINS; b++)
      bin_kind[b] = NOISE;

    clock_times.core_first = 5.0 + core_period / 2.0;
    clock_times.core_period = core_period;
    clock_times.ring_first = 7.1 + ring_period / 2.0;
    clock_times.ring_period = ring_period;
    clock_times.fmt_first = 3.3 + fmt_period / 2.0;
    clock_times.fmt_period = fmt_period;
    clocks_planned = 1;
    model = new();
    model.clocks = clock_times;
    ring = new(model);
    controller = new(clock_pins, ring);
    first_outcome = new();
    first_outcome.model = model;
    first_outcome.ring = ring;
    hypotheses.push_back(first_outcome);

    fork
      begin
        wait_us(watchdog_us);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test, watchdog_us));
        finish_run(0);
      end
    join_none

    bring_up();
    run_test();
    finish_run(1);
  end

  task automatic finish_run(bit complete);
    int compared;
    compared = ring_compared + words_compared + passthrough_compared;
    $display("run %s: %0d ring bytes (%0d reads), %0d dump words in %0d frames, %0d pass-through words, %0d reset checks, %0d spectra accepted by the model",
             test, ring_compared, controller.reads, words_compared, frames_compared, passthrough_compared, low_compared, model.spectra_accepted);
    errors += model.errors + model.hazards + controller.errors;
    if (complete && frames_compared + frames_cut + hypotheses[0].frames_cut != model.frames_offered_total) begin
      $display("ERROR: %0d dumps offered, %0d compared and %0d cut by fmt resets", model.frames_offered_total, frames_compared,
               frames_cut + hypotheses[0].frames_cut);
      errors++;
    end
    if (!complete || errors > 0 || compared == 0 || !required_checks())
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
