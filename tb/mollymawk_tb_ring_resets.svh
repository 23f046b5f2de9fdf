// Ring resets against ring requests, included in mollymawk_tb

  // Trial counts and outcomes. A stale SNAPSHOT is told apart when the
  // dropped request's capture differs from the follow-up's, which every
  // trial of the SNAPSHOT sweep arranges.
  int reset_trials = 0;
  int reset_outcomes [string];
  int reset_checks = 0;
  int stale_told = 0;
  int stale_trials = 0;
  int other_answer_trials = 0;
  string low_late_note = ", low taken late";

  // Channelizer that keeps sending while the trials run
  bit stream_on = 0;

  task automatic keep_stream();
    while (stream_on) begin
      if (plan.size() < 2)
        queue_spectrum(spectrum_entry(4));
      edges.core();
    end
  endtask

  function automatic logic [7:0] busy_bits(logic [7:0] bits);
    logic [7:0] busy;
    busy = 8'h00;
    if (bits[CMD_START] || bits[CMD_STOP])
      busy[BUSY_RUN] = 1'b1;
    if (bits[CMD_COMMIT])
      busy[BUSY_COMMIT] = 1'b1;
    if (bits[CMD_CONST_WRITE] || bits[CMD_CONST_READ])
      busy[BUSY_CONST] = 1'b1;
    if (bits[CMD_SNAPSHOT])
      busy[BUSY_SNAPSHOT] = 1'b1;
    return busy;
  endfunction

  function automatic int request_kind(logic [7:0] bits);
    if (bits[CMD_START] || bits[CMD_STOP])
      return BUSY_RUN;
    if (bits[CMD_COMMIT])
      return BUSY_COMMIT;
    if (bits[CMD_CONST_WRITE] || bits[CMD_CONST_READ])
      return BUSY_CONST;
    return BUSY_SNAPSHOT;
  endfunction

  function automatic void reset_fail(string what);
    fail($sformatf("ring reset trial %0d: %s", reset_trials, what));
  endfunction

  // With late edges, each outcome gets a copy in which core's synchronizer
  // takes the request one edge late. Called after the ring model has taken
  // the data byte and before core can sample the request.
  function automatic void fork_late_sample(int kind);
    int count;
    hypothesis copy;
    if (!late_edges)
      return;
    count = hypotheses.size();
    for (int h = 0; h < count; h++) begin
      if (!hypotheses[h].ring.busy[kind] || hypotheses[h].model.requests[kind].executed || hypotheses[h].model.deferred[kind])
        continue;
      copy = fork_hypothesis(hypotheses[h]);
      copy.model.requests[kind].sample++;
      copy.outcome = hypotheses[h].outcome;
      copy.taken_edge = "second";
      hypotheses.push_back(copy);
    end
  endfunction

  // A COMMAND frame whose data byte is driven in the given slot
  task automatic command_at(logic [7:0] bits, longint slot);
    if (slot - 2 <= ring_slot || controller.queue.size() > 0)
      reset_fail($sformatf("ring slot %0d for a command can't be reached", slot));
    ring_push(1, WRITE_HEADER, -1, slot - 2);
    ring_push(1, REG_COMMAND);
    ring_push(1, bits);
    while (ring_slot < slot)
      edges.ring();
    #(0.3 * ring_period);
    fork_late_sample(request_kind(bits));
  endtask

  // The model drops a request when the ring reset is first sampled at its
  // sample + 3 or earlier (a SNAPSHOT at its sample or earlier). With late
  // edges, core's synchronizer may take the low request one edge late, so
  // at that last edge alone a copy carries the request out.
  function automatic int last_dropping_edge(int kind);
    return (kind == BUSY_SNAPSHOT) ? 0 : 3;
  endfunction

  // Ring reset pin falls half a core period before the given core edge
  task automatic ring_reset_before(longint reset_at);
    hypothesis copies [$];
    int kinds [$];
    int count;
    goto_core_slot(reset_at - 1, 0.5);
    count = hypotheses.size();
    for (int h = 0; h < count; h++) begin
      for (int kind = 0; kind < 4; kind++) begin
        mollymawk_model m;
        hypothesis copy;
        longint sample;
        m = hypotheses[h].model;
        sample = m.requests[kind].sample;
        if (!hypotheses[h].ring.busy[kind] || !m.requests[kind].waiting || m.requests[kind].executed)
          continue;
        if (!late_edges || reset_at != sample + last_dropping_edge(kind))
          continue;
        copy = fork_hypothesis(hypotheses[h]);
        copy.taken_edge = {hypotheses[h].taken_edge, low_late_note};
        hypotheses.push_back(copy);
        copies.push_back(copy);
        kinds.push_back(kind);
      end
    end
    ring_reset_now();
    foreach (copies[c])
      copies[c].model.requests[kinds[c]].waiting = !copies[c].model.requests[kinds[c]].waiting;
  endtask

  // A COMMIT that core had taken before the reset is applied first, and the
  // follow-up COMMIT at the next long integration. The document's COMMIT row
  // also allows the follow-up to be taken at its own sample, so that its
  // values replace the held ones at the same long integration. That outcome
  // gets a copy.
  function automatic void fork_replacing(longint sample);
    int count;
    hypothesis copy;
    count = hypotheses.size();
    for (int h = 0; h < count; h++) begin
      if (!hypotheses[h].model.deferred[BUSY_COMMIT])
        continue;
      copy = fork_hypothesis(hypotheses[h]);
      copy.taken_edge = {hypotheses[h].taken_edge, ", follow-up in its place"};
      copy.model.deferred[BUSY_COMMIT] = 0;
      copy.model.requests[BUSY_COMMIT].sample = sample;
      copy.outcome = {hypotheses[h].outcome, ", follow-up in its place"};
      hypotheses[h].outcome = {hypotheses[h].outcome, ", follow-up after it"};
      hypotheses.push_back(copy);
    end
  endfunction

  // Outcome names, with the late edges that each copy took
  function automatic bit ends_with(string text, string tail);
    if (text.len() < tail.len())
      return 0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic void name_outcomes(int kind);
    foreach (hypotheses[h]) begin
      string taken;
      taken = hypotheses[h].taken_edge;
      hypotheses[h].outcome = hypotheses[h].model.requests[kind].waiting ? "carried out" : "dropped";
      if (taken.len() >= 6 && taken.substr(0, 5) == "second")
        hypotheses[h].outcome = {hypotheses[h].outcome, ", sampled late"};
      if (ends_with(taken, low_late_note))
        hypotheses[h].outcome = {hypotheses[h].outcome, low_late_note};
    end
  endfunction

  // Shortest ring reset: released half a period after the first ring edge
  // that samples it low, with a command whose header is the first byte that
  // the ring samples after it, and a stray byte in the slot before
  task automatic release_with_command(logic [7:0] bits);
    longint release_slot;
    edges.ring();
    #(0.5 * ring_period);
    rst_ring_n = 1'b1;
    ring_in_reset = 0;
    release_slot = ring_slot;
    ring_low_until = release_slot + 2;
    ring_first_slot = release_slot + 2;
    ring_push(1, WRITE_HEADER, -1, release_slot + 1);
    ring_push(1, WRITE_HEADER, -1, release_slot + 2);
    ring_push(1, REG_COMMAND);
    ring_push(1, bits);
    while (ring_slot < release_slot + 4)
      edges.ring();
    #(0.3 * ring_period);
    fork_replacing(request_sample(release_slot + 4));
    fork_late_sample(request_kind(bits));
  endtask

  // The same with a second command in the frame after the first
  task automatic release_with_commands(logic [7:0] first_bits, logic [7:0] second_bits);
    longint last_slot;
    release_with_command(first_bits);
    last_slot = ring_slot + 3;
    ring_push(1, WRITE_HEADER);
    ring_push(1, REG_COMMAND);
    ring_push(1, second_bits);
    while (ring_slot < last_slot)
      edges.ring();
    #(0.3 * ring_period);
    fork_late_sample(request_kind(second_bits));
  endtask

  // Core edges of a trial's window
  typedef struct {
    longint first;
    longint sample;
    longint ack;
    longint withdrawn;
    longint busy_low;
  } trial_edges_t;

  function automatic trial_edges_t trial_window(longint slot, int ack_cycles);
    trial_edges_t w;
    longint dropped;
    w.first = model.clocks.core_after(model.clocks.ring_time(slot + 1) - 0.5 * core_period) + 1;
    w.sample = request_sample(slot);
    w.ack = w.sample + ack_cycles;
    w.withdrawn = model.clocks.core_after(model.clocks.ring_time(ring_slot_after(w.ack) + 2));
    dropped = w.withdrawn + 2;
    w.busy_low = model.clocks.core_after(model.clocks.ring_time(ring_slot_after(dropped) + 1));
    return w;
  endfunction

  function automatic string phase_name(trial_edges_t w, longint reset_at);
    if (reset_at <= w.sample)
      return "before the sample";
    if (reset_at <= w.ack)
      return "before the acknowledge";
    if (reset_at <= w.withdrawn)
      return "acknowledge crossing";
    return "acknowledge falling";
  endfunction

  // Outcomes that were never told apart left the block in the same state, so
  // the bench goes on with the first.
  bit outcomes [string];

  // Outcomes are counted by the edge X at which the reset is first sampled,
  // from E - 10 to E + 8, and by handshake phase beyond
  function automatic string edge_label(string phase, longint offset);
    if (offset < -10 || offset > 8)
      return phase;
    return (offset < 0) ? $sformatf("X = E - %0d", -offset) : $sformatf("X = E + %0d", offset);
  endfunction

  function automatic void close_trial(string request, string phase, longint offset, bit by_edge = 1);
    string key;
    string outcome;
    bit other;
    outcomes.delete();
    foreach (hypotheses[h])
      outcomes[hypotheses[h].outcome] = 1;
    outcome = "";
    foreach (outcomes[name])
      outcome = (outcome == "") ? name : {outcome, " or ", name};
    other = 1;
    foreach (hypotheses[h])
      other &= (hypotheses[h].taken_edge != "first");
    if (other)
      other_answer_trials++;
    key = $sformatf("%s, %s: %s", request, by_edge ? edge_label(phase, offset) : phase, outcome);
    if (reset_outcomes.exists(key))
      reset_outcomes[key]++;
    else
      reset_outcomes[key] = 1;
    if ($test$plusargs("trial_lines"))
      $display("TRIAL %0d at %0.1f ns %s, %s, reset at sample %s%0d: %s (%0d outcomes)", reset_trials, $realtime, request, phase,
               (offset < 0) ? "" : "+", offset, outcome, hypotheses.size());
    reset_trials++;
    hypotheses = '{hypotheses[0]};
    hypotheses[0].taken_edge = "first";
    hypotheses[0].outcome = "";
    late_fork = "";
  endfunction

  function automatic logic [63:0] constant_of(int address);
    return model.constants[address];
  endfunction

  task automatic read_word(output logic [63:0] word);
    logic [7:0] value;
    for (int i = 0; i < 8; i++) begin
      controller.read(8'(REG_CONST_DATA + i), value);
      word[8 * i +: 8] = value;
    end
  endtask

  task automatic readback(int address, output logic [63:0] word);
    set_constant_address(address);
    command(1 << CMD_CONST_READ);
    wait_done(1 << BUSY_CONST);
    read_word(word);
  endtask

  task automatic set_data(logic [63:0] word);
    for (int i = 0; i < 8; i++)
      write_if_changed(8'(REG_CONST_DATA + i), word[8 * i +: 8]);
  endtask

  // A word that differs from the given one in every byte, with no zero byte
  function automatic logic [63:0] other_word(logic [63:0] word);
    logic [63:0] result;
    for (int i = 0; i < 8; i++) begin
      do
        result[8 * i +: 8] = 8'($urandom);
      while (result[8 * i +: 8] == 8'h00 || result[8 * i +: 8] == word[8 * i +: 8]);
    end
    return result;
  endfunction

  // Checks

  // The follow-up SNAPSHOT's five registers must all come from its own
  // capture edge or the next, never from the dropped request's capture and
  // never partly from the reset values
  function automatic void check_snapshot_whole(logic [7:0] seen [5], status_t old_capture);
    status_t capture [2];
    longint at;
    bit whole;
    at = model.requests[BUSY_SNAPSHOT].sample + CAPTURE_CYCLES;
    model.status_at(at, capture[0]);
    model.status_at(at + 1, capture[1]);
    whole = 0;
    for (int c = 0; c < 2; c++)
      whole |= (seen == capture[c]);
    reset_checks++;
    if (old_capture != capture[0] && old_capture != capture[1])
      stale_told++;
    if (!whole)
      reset_fail($sformatf("SNAPSHOT after the reset holds %p, not the status at its own capture %p (the dropped request's capture was %p)",
                           seen, capture[0], old_capture));
  endfunction

  // STATUS running from a SNAPSHOT taken after the request would have
  // acted and before the follow-up does
  function automatic void check_run_outcome(bit start, logic [7:0] status);
    bit carried;
    carried = hypotheses[0].outcome.substr(0, 10) == "carried out";
    reset_checks++;
    if (status[FIELD_RUNNING] !== (start == carried))
      reset_fail($sformatf("STATUS %h after the reset: the %s was %s", status, start ? "START" : "STOP",
                           carried ? "dropped, but should have been carried out" : "carried out, but should have been dropped"));
  endfunction

  // Run request acts once or not at all
  function automatic void check_run_level(bit follow_start, logic [7:0] status);
    reset_checks++;
    if (status[FIELD_RUNNING] !== follow_start)
      reset_fail($sformatf("STATUS %h after the follow-up %s: the request before the reset acted again", status,
                           follow_start ? "START" : "STOP"));
  endfunction

  // A constant word is written whole or not at all, as the model has it
  function automatic void check_written(int address, logic [63:0] seen, logic [63:0] previous, logic [63:0] written);
    reset_checks++;
    if (seen !== previous && seen !== written)
      reset_fail($sformatf("constant word %0d reads %h, neither the word before %h nor the word written %h", address, seen, previous,
                           written));
    else if (seen !== constant_of(address))
      reset_fail($sformatf("constant word %0d reads %h, but the model has %h", address, seen, constant_of(address)));
  endfunction

  // Readback word to its own request
  function automatic void check_returned(logic [63:0] seen, logic [63:0] asked, int address, logic [63:0] other);
    reset_checks++;
    if (seen !== asked)
      reset_fail($sformatf("CONST_READ of word %0d after the reset returned %h, expected %h%s", address, seen, asked,
                           (seen === other) ? ", the word that the dropped request asked for" : ""));
  endfunction

  // Committed values in use
  function automatic void check_settings(settings_t expected, string when);
    reset_checks++;
    if (model.active != expected)
      reset_fail($sformatf("%s: settings in use %p, expected %p", when, model.active, expected));
  endfunction

  // Sweeps

  // The channelizer waits in a spectrum after its bin 0. From the given
  // edge, bin 0 of another spectrum comes early, a framing error that steps
  // FRAME_ERRORS, and bin 0 of a third starts the next spectrum to wait in.
  task automatic step_frame_errors(longint from);
    while (!traffic_paused || core_cycle < from)
      edges.core();
    queue_spectrum(spectrum_entry(2, 1));
    queue_spectrum(spectrum_entry(6, 1, 1, -1, 0));
    resume_traffic();
  endtask

  // SNAPSHOT while the block runs, then a SNAPSHOT as the first access. A
  // framing error between the dropped request's capture and the follow-up's
  // tells a stale copy from a fresh one in every trial.
  task automatic sweep_snapshot();
    trial_edges_t w;
    longint slot;
    longint reset_at;
    int span;
    logic [7:0] seen [5];
    status_t old_capture;
    settings_t in_use;
    in_use = model.active;
    stream_on = 0;
    wait_traffic();
    queue_spectrum(spectrum_entry(6, 1, 1, -1, 0));
    w = trial_window(ring_slot, SNAPSHOT_ACK_CYCLES);
    span = int'(w.busy_low - w.first);
    for (int k = 0; k <= span; k++) begin
      slot = ring_slot + 4;
      w = trial_window(slot, SNAPSHOT_ACK_CYCLES);
      reset_at = w.first + k;
      command_at(1 << CMD_SNAPSHOT, slot);
      ring_reset_before(reset_at);
      name_outcomes(BUSY_SNAPSHOT);
      model.status_at(w.sample + CAPTURE_CYCLES, old_capture);
      fork
        step_frame_errors(w.sample + CAPTURE_CYCLES + 2);
      join_none
      release_with_command(1 << CMD_SNAPSHOT);
      wait_done(1 << BUSY_SNAPSHOT);
      for (int i = 0; i < 5; i++)
        controller.read(8'(REG_STATUS + i), seen[i]);
      stale_trials++;
      check_snapshot_whole(seen, old_capture);
      check_settings(in_use, "SNAPSHOT trial");
      close_trial("SNAPSHOT", phase_name(w, reset_at), reset_at - w.sample);
    end
    resume_traffic();
    restart_stream();
  endtask

  // STOP while running, or START while stopped, then SNAPSHOT as the first
  // access and the other run command in the next frame. The SNAPSHOT's
  // STATUS running shows whether the request was carried out or dropped,
  // and a later SNAPSHOT that it did not act after the follow-up.
  task automatic sweep_run(bit start);
    trial_edges_t w;
    longint slot;
    longint reset_at;
    int span;
    logic [7:0] status;
    logic [7:0] bits;
    logic [7:0] follow;
    string request;
    settings_t in_use;
    in_use = model.active;
    bits = start ? (1 << CMD_START) : (1 << CMD_STOP);
    follow = start ? (1 << CMD_STOP) : (1 << CMD_START);
    request = start ? "START" : "STOP";
    w = trial_window(ring_slot, RUN_CYCLES);
    span = int'(w.busy_low - w.first);
    for (int k = 0; k <= span; k++) begin
      slot = ring_slot + 4;
      w = trial_window(slot, RUN_CYCLES);
      reset_at = w.first + k;
      command_at(bits, slot);
      ring_reset_before(reset_at);
      name_outcomes(BUSY_RUN);
      release_with_commands(1 << CMD_SNAPSHOT, follow);
      wait_done(busy_bits(follow | (1 << CMD_SNAPSHOT)));
      controller.read(REG_STATUS, status);
      check_run_outcome(start, status);
      command(1 << CMD_SNAPSHOT);
      wait_done(1 << BUSY_SNAPSHOT);
      controller.read(REG_STATUS, status);
      check_run_level(!start, status);
      check_settings(in_use, {request, " trial"});
      close_trial(request, phase_name(w, reset_at), reset_at - w.sample);
    end
  endtask

  // COMMIT while stopped, of a step exponent of 0 to 3, against 5 or 8 in
  // use, then START as the first access, a spectrum cut short after bin J,
  // and STOP with a COMMIT of the reset values. Bins 0 to J are written back
  // in first-pass mode with the mu in use, so the weights of bin J keep the
  // trial's outcome, as the trials after it stop at lower bins. The first
  // long integration of the running part reads them with HOLD 1 and open
  // bounds, and its dump shows every trial's outcome. The record bins carry
  // set inputs with a strong reference, so that the two outcomes of a trial
  // give weights and powers far apart. A trial whose outcome the late edges
  // leave open records nothing, and its first access is the COMMIT.
  localparam int RECORD_LOW = 8;
  int record_top = -1;
  int record_trials = 0;
  int records_told = 0;

  // Power of sideband-bin 2b + s in a held spectrum, after its weight was
  // written in first-pass mode with step exponent mu
  function automatic logic [31:0] record_power(int b, int s, int mu);
    logic [63:0] word;
    bin_inputs_t v;
    int c_re;
    int c_im;
    int y_re;
    int y_im;
    int z_re;
    int z_im;
    int w_re;
    int w_im;
    int next_re;
    int next_im;
    logic [31:0] power;
    logic [31:0] square;
    v = fixed_inputs[b][0];
    word = model.constants[b];
    c_re = (s == 0) ? int'($signed(word[15:0])) : int'($signed(word[47:32]));
    c_im = (s == 0) ? int'($signed(word[31:16])) : int'($signed(word[63:48]));
    separate(v[0], v[1], v[2], v[3], c_re, c_im, y_re, y_im);
    cancel(y_re, y_im, v[4], v[5], 0, 0, mu, model.weight_width, z_re, z_im, w_re, w_im);
    cancel(y_re, y_im, v[4], v[5], w_re, w_im, mu, model.weight_width, z_re, z_im, next_re, next_im);
    powers(z_re, z_im, power, square);
    return power;
  endfunction

  // Bins 0 to top, the trial's record in bin top
  task automatic record_spectrum(int top, int mu_before, int mu_trial);
    int accepted;
    bit carried;
    int other;
    accepted = model.spectra_accepted;
    queue_spectrum(spectrum_entry(6, top + 1));
    wait_traffic();
    carried = hypotheses[0].outcome.substr(0, 10) == "carried out";
    other = carried ? mu_before : mu_trial;
    reset_checks++;
    if (model.spectra_accepted != accepted + 1 || model.active.mu != (carried ? mu_trial : mu_before))
      reset_fail($sformatf("COMMIT record in bin %0d: %0d spectra accepted with mu %0d, planned 1 with mu %0d", top,
                           model.spectra_accepted - accepted, model.active.mu, carried ? mu_trial : mu_before));
    record_trials++;
    if ($test$plusargs("trial_lines"))
      $display("RECORD of ring reset trial %0d in dump words %0d and %0d: mu %0d, against %0d for the other outcome", reset_trials, 2 * top,
               2 * top + 1, model.active.mu, other);
    if (record_power(top, 0, model.active.mu) != record_power(top, 0, other) && record_power(top, 1, model.active.mu) != record_power(top, 1, other))
      records_told++;
  endtask

  function automatic bit outcomes_open(int kind);
    foreach (hypotheses[h])
      if (hypotheses[h].model.requests[kind].waiting != hypotheses[0].model.requests[kind].waiting)
        return 1;
    return 0;
  endfunction

  task automatic sweep_commit();
    trial_edges_t w;
    longint slot;
    longint reset_at;
    int span;
    int mu_before;
    stream_on = 0;
    wait_traffic();
    w = trial_window(ring_slot, RUN_CYCLES);
    span = int'(w.busy_low - w.first);
    record_top = RECORD_LOW + span;
    for (int b = RECORD_LOW; b <= record_top; b++)
      fixed_bin(b, 400 + 3 * b, -300, 200, 250 - 2 * b, 1500 - 5 * b, -1100 + 4 * b);

    // Every weight is written once first, as HOLD 1 reads them all and the
    // trials that run so far leave their spectra incomplete
    start_block();
    queue_spectrum(spectrum_entry(6));
    wait_traffic();
    stop_block();
    for (int k = 0; k <= span; k++) begin
      mu_before = model.active.mu;
      ring_write(REG_MU, 8'(k % 4));
      ring_write(REG_LOW + 1, 8'h14);
      slot = ring_slot + 4;
      w = trial_window(slot, RUN_CYCLES);
      reset_at = w.first + k;
      command_at(1 << CMD_COMMIT, slot);
      ring_reset_before(reset_at);
      name_outcomes(BUSY_COMMIT);
      if (outcomes_open(BUSY_COMMIT)) begin
        release_with_command(1 << CMD_COMMIT);
        wait_done(1 << BUSY_COMMIT);
      end else begin
        release_with_command(1 << CMD_START);
        wait_done(1 << BUSY_RUN);
        record_spectrum(record_top - k, mu_before, k % 4);
        command((1 << CMD_STOP) | (1 << CMD_COMMIT));
        wait_done((1 << BUSY_RUN) | (1 << BUSY_COMMIT));
      end
      check_settings(reset_settings(), "COMMIT trial");
      close_trial("COMMIT", phase_name(w, reset_at), reset_at - w.sample);
    end
    restart_stream();
  endtask

  // Noise again in the record bins once the long integration that reads
  // the records has had all its spectra
  task automatic end_records(int last);
    while (model.spectra_accepted <= last)
      @(bin_sent);
    scene(NOISE, RECORD_LOW, record_top - RECORD_LOW + 1);
  endtask

  // CONST_WRITE while stopped, then a CONST_WRITE of the reset registers
  // (word 0 at address 0) as the first access. A reset before the access
  // writes to address 1, with every byte new, and the word is read back. A
  // later one writes to address 0, so that the follow-up shows.
  task automatic sweep_const_write();
    trial_edges_t w;
    longint slot;
    longint reset_at;
    int span;
    int address;
    logic [63:0] previous;
    logic [63:0] word;
    logic [63:0] seen;
    w = trial_window(ring_slot, ACCESS_CYCLES + PENDING_CYCLES);
    span = int'(w.busy_low - w.first);
    for (int k = 0; k <= span; k++) begin
      address = (w.first + k <= w.ack) ? 1 : 0;
      previous = constant_of(address);
      word = other_word(previous);
      if (w.first + k <= w.sample || w.first + k > w.ack)
        word = {56'h0, word[7:0]};
      set_constant_address(address);
      set_data(word);
      slot = ring_slot + 4;
      w = trial_window(slot, ACCESS_CYCLES + PENDING_CYCLES);
      reset_at = w.first + k;
      command_at(1 << CMD_CONST_WRITE, slot);
      ring_reset_before(reset_at);
      name_outcomes(BUSY_CONST);
      release_with_command(1 << CMD_CONST_WRITE);
      wait_done(1 << BUSY_CONST);
      if (address == 1) begin
        readback(address, seen);
        check_written(address, seen, previous, word);
      end else begin
        // The word before the follow-up differs from 0 in byte 0 alone
        logic [7:0] value;
        command(1 << CMD_CONST_READ);
        wait_done(1 << BUSY_CONST);
        controller.read(REG_CONST_DATA, value);
        reset_checks++;
        if (value !== 8'h00)
          reset_fail($sformatf("constant word 0 reads %h in byte 0 after the follow-up wrote 0 (the request before the reset wrote %h)",
                               value, word));
      end
      close_trial("CONST_WRITE", phase_name(w, reset_at), reset_at - w.sample);
    end
  endtask

  // CONST_READ of address 1 while stopped, then a CONST_READ of address 0
  // as the first access, which must return word 0 whole
  task automatic sweep_const_read();
    trial_edges_t w;
    longint slot;
    longint reset_at;
    int span;
    logic [63:0] seen;
    w = trial_window(ring_slot, ACCESS_CYCLES + PENDING_CYCLES);
    span = int'(w.busy_low - w.first);
    for (int k = 0; k <= span; k++) begin
      set_constant_address(1);
      slot = ring_slot + 4;
      w = trial_window(slot, ACCESS_CYCLES + PENDING_CYCLES);
      reset_at = w.first + k;
      command_at(1 << CMD_CONST_READ, slot);
      ring_reset_before(reset_at);
      name_outcomes(BUSY_CONST);
      release_with_command(1 << CMD_CONST_READ);
      wait_done(1 << BUSY_CONST);
      read_word(seen);
      check_returned(seen, constant_of(0), 0, constant_of(1));
      close_trial("CONST_READ", phase_name(w, reset_at), reset_at - w.sample);
    end
  endtask

  // Reset points of the wait phase: around the sample, then into the wait
  localparam int WAIT_OFFSETS [7] = '{0, 1, 2, 3, 4, 5, 40};

  // Constant request made while running, which waits for a STOP: a ring
  // reset in the wait, then the same request as the first access, then STOP.
  // With late edges each outcome gets a copy that takes the STOP one edge
  // late, because that may pass one more bin, and the constant access
  // follows the longer drain.
  task automatic sweep_const_waiting(bit write);
    trial_edges_t w;
    longint slot;
    longint reset_at;
    logic [63:0] previous;
    logic [63:0] word;
    logic [63:0] seen;
    string request;
    logic [7:0] bits;
    request = write ? "CONST_WRITE waiting" : "CONST_READ waiting";
    bits = write ? (1 << CMD_CONST_WRITE) : (1 << CMD_CONST_READ);
    foreach (WAIT_OFFSETS[i]) begin
      previous = constant_of(1);
      word = other_word(previous);
      set_constant_address(1);
      if (write)
        set_data(word);
      slot = ring_slot + 4;
      w = trial_window(slot, PENDING_CYCLES);
      reset_at = w.sample + WAIT_OFFSETS[i];
      command_at(bits, slot);
      ring_reset_before(reset_at);
      name_outcomes(BUSY_CONST);
      release_with_command(bits);
      command_at(1 << CMD_STOP, ring_slot + 4);
      wait_done(1 << BUSY_RUN);
      wait_done(1 << BUSY_CONST);
      if (write) begin
        readback(1, seen);
        check_written(1, seen, previous, word);
        readback(0, seen);
        reset_checks++;
        if (seen !== 64'h0)
          reset_fail($sformatf("constant word 0 reads %h after the follow-up wrote 0", seen));
      end else begin
        read_word(seen);
        check_returned(seen, constant_of(0), 0, constant_of(1));
      end
      close_trial(request, (WAIT_OFFSETS[i] <= 0) ? "before the sample" : "waiting", WAIT_OFFSETS[i]);
      if (write)
        write_constant(0, other_word(constant_of(0)));
      start_block();
    end
  endtask

  // Held commits: a COMMIT made while running, which core has taken and
  // holds for the next long integration, a ring reset that withdraws it,
  // and a follow-up COMMIT of other values. Each trial places the held
  // commit at its own point of a long integration (sub-integration,
  // spectrum and bin), and its follow-up sets the long integration of the
  // next trial. The follow-ups keep M = 16, so that the long integrations
  // stay short, and the dumps show which values each one used.
  localparam int HELD_M [4] = '{20, 21, 22, 20};
  localparam int HELD_MU [4] = '{4, 7, 4, 7};
  localparam int HELD_LOW [4] = '{16'h1300, 16'h1200, 16'h1300, 16'h1200};
  localparam int HELD_HIGH [4] = '{16'h3900, 16'h3A00, 16'h3900, 16'h3A00};
  localparam int FOLLOW_N [4] = '{2, 1, 1, 1};
  localparam int FOLLOW_MU [4] = '{6, 9, 6, 5};
  localparam int FOLLOW_LOW [4] = '{16'h1500, 16'h1600, 16'h1500, 16'h1400};
  localparam int FOLLOW_HIGH [4] = '{16'h3700, 16'h3600, 16'h3700, 16'h3800};
  localparam int HELD_SPECTRUM [4] = '{1, 15, 8, 15};
  localparam int HELD_BIN [4] = '{64, 64, 256, 64};

  function automatic string held_place(int i);
    case (i)
      0: return "early in a sub-integration";
      1: return "last spectrum of a sub-integration, not of the long integration";
      2: return "middle of the long integration";
      default: return "last spectrum of the long integration";
    endcase
  endfunction

  function automatic settings_t settings_of(int m, int n, int mu, int low, int high);
    settings_t s;
    s = reset_settings();
    s.m = m;
    s.n = n;
    s.mu = mu;
    s.low = low;
    s.high = high;
    return s;
  endfunction

  // Waits for bin b of the given spectrum in the first sub-integration of a long integration
  task automatic wait_integration(int spectrum, int b);
    while (!(model.integration_open && model.framer == mollymawk_model::IN_SPECTRUM && model.sub_in_integration == 0 &&
             model.spectrum_in_sub == spectrum && model.bins_passed >= b))
      edges.core();
  endtask

  // COMMIT of the given values, held in core and then withdrawn by a ring reset
  task automatic withdraw_held_commit(int m, int mu, int low, int high, int spectrum, int b, string trial);
    trial_edges_t w;
    longint slot;
    set_registers(m, 1, mu, low, high);
    wait_integration(spectrum, b);
    slot = ring_slot + 4;
    w = trial_window(slot, PENDING_CYCLES);
    command_at(1 << CMD_COMMIT, slot);
    ring_reset_before(w.sample + PENDING_CYCLES + 1);
    name_outcomes(BUSY_COMMIT);
    release_ring_reset(1, REG_MU);
    if (!model.commit_waiting || !model.integration_open)
      reset_fail($sformatf("%s: the commit before the ring reset does not wait for a long integration", trial));
  endtask

  task automatic trial_commit_held(int i);
    settings_t follow;
    follow = settings_of(16, FOLLOW_N[i], FOLLOW_MU[i], FOLLOW_LOW[i], FOLLOW_HIGH[i]);
    withdraw_held_commit(HELD_M[i], HELD_MU[i], HELD_LOW[i], HELD_HIGH[i], HELD_SPECTRUM[i], HELD_BIN[i], "held COMMIT");
    set_registers(follow.m, follow.n, follow.mu, follow.low, follow.high);
    command(1 << CMD_COMMIT);
    wait_commit_done();
    check_settings(follow, $sformatf("held COMMIT trial, %s", held_place(i)));
    foreach (hypotheses[h])
      hypotheses[h].outcome = "follow-up in use from the next long integration";
    close_trial("COMMIT held", held_place(i), PENDING_CYCLES + 1, 0);
  endtask

  // The bench keeps to the model's pace, so that a design that takes a
  // commit one long integration late fails on its BUSY reads without
  // drawing the run out
  task automatic wait_commit_done();
    while (ring.busy[BUSY_COMMIT])
      edges.ring();
    read_check(REG_BUSY);
  endtask

  // Stops the channelizer after the spectrum in progress, the last of its
  // long integration, and waits until its dump has been offered. A core
  // reset after the offer leaves the dump to be sent whole.
  task automatic end_stream_after_offer();
    int offered;
    offered = model.frames_offered_total;
    stream_on = 0;
    edges.core();
    while (plan.size() > 1)
      void'(plan.pop_back());
    wait_traffic();
    if (model.frames_offered_total == offered)
      reset_fail("core reset case: the long integration ended without a dump");
    while (core_cycle <= model.offer_edge + 2)
      edges.core();
  endtask

  task automatic core_reset_pulse();
    longint first_slot;
    assert_core_reset(0.3);
    wait_us(1.0);
    release_core_reset(first_slot);
    wait_us(0.5);
  endtask

  task automatic restart_stream();
    stream_on = 1;
    fork
      keep_stream();
    join_none
  endtask

  // A ring reset withdraws a held commit in the last spectrum of a long
  // integration, and a core reset follows before any bin 0 can take it,
  // with or without a follow-up COMMIT written between them. The withdrawn
  // commit is never carried out, so the committed values after the core
  // reset are the reset values, or those of the follow-up, which the ring
  // still holds. The next long integration shows them in its dump.
  task automatic trial_commit_core_reset(bit follow_first, settings_t follow);
    string label;
    label = follow_first ? "follow-up before the core reset" : "no follow-up, next COMMIT after the core reset";
    withdraw_held_commit(22, 4, 16'h1300, 16'h3900, 15, 64, label);
    if (follow_first) begin
      set_registers(follow.m, follow.n, follow.mu, follow.low, follow.high);
      command(1 << CMD_COMMIT);
      wait_us(1.0);
    end
    end_stream_after_offer();
    core_reset_pulse();
    if (follow_first)
      wait_done(1 << BUSY_COMMIT);
    check_settings(follow, label);
    start_block();
    restart_stream();
    foreach (hypotheses[h])
      hypotheses[h].outcome = "withdrawn commit never carried out";
    close_trial("COMMIT held, core reset", label, PENDING_CYCLES + 1, 0);
  endtask

  // Every long integration of the held commits dumped and compared
  task automatic wait_next_dump();
    int offered;
    offered = model.frames_offered_total;
    while (model.frames_offered_total == offered)
      edges.core();
    while (model.buffer_busy)
      edges.fmt();
  endtask

  task automatic held_commits();
    for (int i = 0; i < 4; i++)
      trial_commit_held(i);
    trial_commit_core_reset(0, reset_settings());
    trial_commit_core_reset(1, settings_of(16, 1, 5, 16'h1400, 16'h3800));
    wait_next_dump();
  endtask

  // Ring reset while CONST_ADDR and CONST_DATA are written, in one slot of
  // each frame, before the COMMAND byte: no word is written, and the first
  // access after the reset reads a CONST_DATA register at its reset value
  task automatic sweep_constant_bytes();
    longint start;
    int address;
    logic [63:0] previous;
    logic [63:0] word;
    logic [63:0] seen;
    for (int k = 0; k < 9; k++) begin
      address = 2 + k;
      previous = constant_of(address);
      word = other_word(previous);
      start = ring_slot + 4;
      ring_push(1, WRITE_HEADER, -1, start);
      ring_push(1, REG_CONST_ADDR);
      ring_push(1, 8'(address));
      for (int i = 0; i < 8; i++) begin
        ring_push(1, WRITE_HEADER);
        ring_push(1, 8'(REG_CONST_DATA + i));
        ring_push(1, word[8 * i +: 8]);
      end
      while (ring_slot < start + 3 * k + k % 3)
        edges.ring();
      #(0.5 * ring_period);
      controller.queue.delete();
      ring_reset_now();
      release_ring_reset(1, 8'(REG_CONST_DATA + k % 8));
      readback(address, seen);
      reset_checks++;
      if (seen !== previous)
        reset_fail($sformatf("constant word %0d reads %h after a ring reset in the bytes of %h, expected %h", address, seen, word,
                             previous));
      hypotheses[0].outcome = "nothing written";
      close_trial("CONST_DATA bytes", $sformatf("frame %0d", k), 0, 0);
    end
  endtask

  task automatic run_ring_resets();
    int accepted;
    bit loaded;
    loaded = 1;
    foreach (model.constant_loaded[b])
      loaded &= model.constant_loaded[b];
    if (!loaded)
      load_constants(0);

    // Values other than the reset values, which the ring resets must leave alone
    stop_block();
    configure(16, 1, 5, 16'h1400, 16'h3800);
    stream_on = 1;
    fork
      keep_stream();
    join_none

    // Stopped: the requests' access itself
    sweep_run(1);
    sweep_commit();
    sweep_const_write();
    write_constant(0, other_word(constant_of(1)));
    sweep_const_read();
    sweep_constant_bytes();

    // Running, each dump checked. This release has no weight hold, so the
    // running part writes the weights anew before a dump can read the
    // COMMIT records.
    configure(16, 1, 8, 16'h0000, 16'hFFFF);
    accepted = model.spectra_accepted;
    start_block();
    fork
      end_records(accepted + 16);
    join_none
    held_commits();
    sweep_snapshot();
    sweep_run(0);
    sweep_const_waiting(1);
    stop_block();
    write_constant(0, other_word(constant_of(1)));
    start_block();
    sweep_const_waiting(0);

    stream_on = 0;
    wait_traffic();
    drain_dumps();
    frames_expected += 3;
    foreach (reset_outcomes[key])
      $display("RING RESET %0d x %s", reset_outcomes[key], key);
    $display("ring resets: %0d trials, %0d checks, %0d with a stale SNAPSHOT told apart, %0d on another answer than the model's first edge, %0d of %0d COMMIT records told apart",
             reset_trials, reset_checks, stale_told, other_answer_trials, records_told, record_trials);
  endtask
