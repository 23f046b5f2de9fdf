// Core resets against ring requests, included in mollymawk_tb

  // Trial counts and outcomes
  int core_trials = 0;
  int core_checks = 0;
  int core_outcomes [string];
  int core_complete = 0;
  int core_again = 0;
  int core_second_edges = 0;
  int core_dumps = 0;
  int core_told_apart = 0;
  int core_late_releases = 0;

  // Core cycles that the reset pin stays low, one more than the four ring
  // periods that the integration notes ask for while a request is in
  // progress (41 at the nominal clocks)
  function automatic int core_hold_cycles();
    return int'($ceil(4.0 * ring_period / core_period)) + 1;
  endfunction

  // Changed values of the COMMIT sweep, against the reset values 16, 1, 8, 0x0000, 0xFFFF
  localparam int CHANGED_M = 17;
  localparam int CHANGED_N = 2;
  localparam int CHANGED_MU = 5;
  localparam int CHANGED_LOW = 16'h1400;
  localparam int CHANGED_HIGH = 16'h3800;

  function automatic void core_fail(string what);
    fail($sformatf("core reset trial %0d: %s", core_trials, what));
  endfunction

  // Pipelined ring access

  // Frames pushed back to back go in consecutive ring slots, so each data
  // byte's answer is found from the slot of the last one
  task automatic burst_read(logic [7:0] addresses [$], output logic [7:0] values [$]);
    int tag;
    longint last;
    values.delete();
    for (int i = 0; i < addresses.size(); i++) begin
      tag = controller.tags++;
      ring_push(1, READ_HEADER);
      ring_push(1, addresses[i]);
      ring_push(1, 8'($urandom), tag);
    end
    while (controller.last_tag != tag)
      edges.ring();
    last = controller.tag_slot;
    while (controller.sampled_slot < last + 2)
      edges.ring();
    for (int i = 0; i < addresses.size(); i++) begin
      values.push_back(controller.observed[(last - 3 * (addresses.size() - 1 - i) + 2) % 64]);
      controller.reads++;
      if (addresses[i] >= REG_STATUS && addresses[i] <= REG_DUMPS_OFFERED)
        status_seen(addresses[i] - REG_STATUS, values[i]);
    end
  endtask

  task automatic burst_write(logic [7:0] addresses [$], logic [7:0] values [$]);
    int tag;
    tag = -1;
    for (int i = 0; i < addresses.size(); i++) begin
      if (ring.registers[addresses[i]] === values[i])
        continue;
      tag = controller.tags++;
      ring_push(1, WRITE_HEADER);
      ring_push(1, addresses[i]);
      ring_push(1, values[i], tag);
    end
    if (tag < 0)
      return;
    while (controller.last_tag != tag)
      edges.ring();
    while (controller.sampled_slot < controller.tag_slot + 2)
      edges.ring();
  endtask

  task automatic burst_word(output logic [63:0] word);
    logic [7:0] addresses [$];
    logic [7:0] values [$];
    for (int i = 0; i < 8; i++)
      addresses.push_back(8'(REG_CONST_DATA + i));
    burst_read(addresses, values);
    for (int i = 0; i < 8; i++)
      word[8 * i +: 8] = values[i];
  endtask

  task automatic burst_status(output logic [7:0] seen [5]);
    logic [7:0] addresses [$];
    logic [7:0] values [$];
    command(1 << CMD_SNAPSHOT);
    wait_done(1 << BUSY_SNAPSHOT);
    for (int i = 0; i < 5; i++)
      addresses.push_back(8'(REG_STATUS + i));
    burst_read(addresses, values);
    for (int i = 0; i < 5; i++)
      seen[i] = values[i];
  endtask

  task automatic load_word(int address, logic [63:0] word);
    logic [7:0] addresses [$];
    logic [7:0] values [$];
    addresses = '{REG_CONST_ADDR, REG_CONST_ADDR + 1};
    values = '{8'(address), 8'(address >> 8)};
    for (int i = 0; i < 8; i++) begin
      addresses.push_back(8'(REG_CONST_DATA + i));
      values.push_back(word[8 * i +: 8]);
    end
    burst_write(addresses, values);
  endtask

  task automatic point_at(int address);
    burst_write('{REG_CONST_ADDR, REG_CONST_ADDR + 1}, '{8'(address), 8'(address >> 8)});
  endtask

  // Outcomes of the synchronizers' second edges

  // A copy in which the ring samples the acknowledge one edge later, where
  // that decides whether the reset at this edge finds the request complete
  function automatic void fork_late_ack(int kind, longint at);
    int count;
    bit seen_first;
    bit seen_late;
    hypothesis copy;
    if (!late_edges)
      return;
    count = hypotheses.size();
    for (int h = 0; h < count; h++) begin
      mollymawk_model m;
      m = hypotheses[h].model;
      m.advance(at - 1);
      if (!m.requests[kind].waiting || !m.requests[kind].executed || m.requests[kind].ack == NEVER || m.requests[kind].ack >= at)
        continue;
      seen_first = m.ring_saw_ack(kind, at);
      m.ring_ack_extra[kind]++;
      seen_late = m.ring_saw_ack(kind, at);
      m.ring_ack_extra[kind]--;
      if (seen_first == seen_late)
        continue;
      copy = fork_hypothesis(hypotheses[h]);
      copy.model.ring_ack_extra[kind]++;
      copy.taken_edge = "second";
      hypotheses.push_back(copy);
    end
  endfunction

  // A copy in which core's synchronizer takes the raised request one edge
  // after it leaves reset
  localparam string LATE_RELEASE = ", late after the reset";

  function automatic void fork_late_release(int kind);
    int count;
    hypothesis copy;
    if (!late_edges)
      return;
    count = hypotheses.size();
    for (int h = 0; h < count; h++) begin
      mollymawk_model m;
      m = hypotheses[h].model;
      if (!m.requests[kind].waiting || m.requests[kind].executed || m.deferred[kind] || m.requests[kind].sample != m.release_sample)
        continue;
      copy = fork_hypothesis(hypotheses[h]);
      copy.model.requests[kind].sample++;
      copy.outcome = hypotheses[h].outcome;
      copy.taken_edge = {"second", ends_with(hypotheses[h].taken_edge, LATE_RELEASE) ? "" : LATE_RELEASE};
      hypotheses.push_back(copy);
    end
  endfunction

  // Makes every synchronizer that leaves reset at the next core edge with its
  // request raised take it one edge late. Called in the slot before that
  // edge, with no frame in flight, so that only ring requests are held.
  task automatic force_late_release();
    sync_late_control::late_after_reset = 1'b1;
    edges.core();
    #(0.3 * core_period);
    sync_late_control::late_after_reset = 1'b0;
  endtask

  // Each outcome is named as the reset finds the request: complete once the
  // ring has sampled its acknowledge, and otherwise carried out again
  function automatic void name_reset_outcomes(int kind, longint at);
    foreach (hypotheses[h]) begin
      mollymawk_model m;
      m = hypotheses[h].model;
      if (!m.requests[kind].waiting || m.requests[kind].executed && m.requests[kind].ack_fall == at)
        hypotheses[h].outcome = "complete";
      else
        hypotheses[h].outcome = "again";
    end
  endfunction

  // Core reset pin falls in the slot two edges before reset_at, the first
  // edge whose registers the reset clears, and rises core_hold_cycles() later
  task automatic core_reset_at(int kind, longint reset_at, output longint first_slot);
    longint release_slot;
    if (core_cycle >= reset_at - RESET_CYCLES)
      core_fail($sformatf("core edge %0d for a reset can't be reached", reset_at));
    goto_core_slot(reset_at - RESET_CYCLES, 0.5);
    fork_late_ack(kind, reset_at);
    rst_core_n = 1'b0;
    reset_models(core_cycle);
    name_reset_outcomes(kind, reset_at);
    release_slot = core_cycle + core_hold_cycles();
    goto_core_slot(release_slot, 0.5);
    rst_core_n = 1'b1;
    first_slot = release_slot + 2;
    goto_core_slot(first_slot, 0.1);
    release_models(core_cycle);
    fork_late_release(kind);
  endtask

  // The reset may fall before the ring has sampled the command's data byte
  task automatic command_with_reset(logic [7:0] bits, longint slot, longint reset_at, output longint first_slot);
    longint released;
    fork
      command_at(bits, slot);
      core_reset_at(request_kind(bits), reset_at, released);
    join
    first_slot = released;
  endtask

  // Trial bookkeeping: what the kept outcomes were named, and on which edges
  task automatic close_core_trial(string request, string phase, longint offset);
    bit names [string];
    string outcome;
    string taken;
    string key;
    bit late_release;
    foreach (hypotheses[h])
      names[hypotheses[h].outcome] = 1;
    outcome = "";
    foreach (names[name])
      outcome = (outcome == "") ? name : {outcome, " or ", name};
    taken = (hypotheses[0].taken_edge == "first") ? "first" : "second";
    late_release = 1;
    foreach (hypotheses[h]) begin
      if ((hypotheses[h].taken_edge == "first") != (hypotheses[0].taken_edge == "first"))
        taken = "either";
      late_release &= ends_with(hypotheses[h].taken_edge, LATE_RELEASE);
    end
    if (taken == "second")
      core_second_edges++;
    if (late_release)
      core_late_releases++;
    if (outcome == "complete")
      core_complete++;
    if (outcome == "again")
      core_again++;
    key = $sformatf("%s, %s: %s (%s edge%s)", request, phase, outcome, taken, late_release ? LATE_RELEASE : "");
    if (core_outcomes.exists(key))
      core_outcomes[key]++;
    else
      core_outcomes[key] = 1;
    if ($test$plusargs("trial_lines"))
      $display("CORE TRIAL %0d at %0.1f ns %s, %s, reset at sample %s%0d: %s (%0d outcomes, %s edge)", core_trials, $realtime, request,
               phase, (offset < 0) ? "" : "+", offset, outcome, hypotheses.size(), taken);
    core_trials++;
    hypotheses = '{hypotheses[0]};
    hypotheses[0].taken_edge = "first";
    hypotheses[0].outcome = "";
    late_fork = "";
  endtask

  // Checks

  // STATUS and counters after a run request that may have acted twice
  function automatic void check_run_status(logic [7:0] seen [5], bit running);
    core_checks++;
    if (seen[0][FIELD_RUNNING] !== running || seen[0][FIELD_IDLE] !== !running)
      core_fail($sformatf("STATUS %h after the reset, expected running %b", seen[0], running));
    for (int i = 1; i < 5; i++)
      if (seen[i] !== 8'h00)
        core_fail($sformatf("counter register %0d reads %h after the reset, expected 0", i, seen[i]));
  endfunction

  // A constant word is the written one whole
  function automatic void check_word_whole(int address, logic [63:0] seen, logic [63:0] previous, logic [63:0] written);
    core_checks++;
    if (seen !== written) begin
      if (seen === previous)
        core_fail($sformatf("constant word %0d reads %h, the word before the write %h", address, seen, previous));
      else
        core_fail($sformatf("constant word %0d reads %h, a mix of %h (before) and %h (written)", address, seen, previous, written));
    end else if (seen !== constant_of(address)) begin
      core_fail($sformatf("constant word %0d reads %h, but the model has %h", address, seen, constant_of(address)));
    end
  endfunction

  // A readback is the word at its own address, which differs in every byte
  // from the words that a misdirected readback could return
  function automatic void check_own_word(int address, logic [63:0] seen, logic [63:0] others [$]);
    string other;
    bit apart;
    core_checks++;
    apart = 1;
    other = "";
    foreach (others[i]) begin
      for (int b = 0; b < 8; b++)
        apart &= others[i][8 * b +: 8] != constant_of(address)[8 * b +: 8];
      if (seen === others[i])
        other = $sformatf(", the word of another request %h", others[i]);
    end
    if (apart)
      core_told_apart++;
    if (seen !== constant_of(address))
      core_fail($sformatf("CONST_READ of word %0d after the reset returned %h, expected %h%s", address, seen, constant_of(address), other));
  endfunction

  function automatic void check_in_use(settings_t expected);
    core_checks++;
    if (model.active != expected)
      core_fail($sformatf("settings in use %p, expected %p", model.active, expected));
  endfunction

  // The next whole dump, checked word by word against the model
  // The next dump. With one outcome left the bench goes on once it is
  // offered, and its words are compared as the formatter takes them. With
  // more, the words decide between them, so the whole frame is waited for.
  task automatic next_dump();
    int frames_before;
    int offered;
    realtime limit;
    frames_before = frames_compared;
    offered = model.frames_offered_total;
    while (model.frames_offered_total == offered && hypotheses.size() == 1)
      edges.core();
    // An outcome that no frame bears out would leave the wait to the watchdog
    limit = $realtime + 1000000.0;
    if (hypotheses.size() > 1)
      while (frames_compared == frames_before && $realtime < limit)
        edges.fmt();
    if (frames_compared == frames_before && hypotheses.size() > 1)
      core_fail("no frame came within 1 ms to decide between the outcomes");
    core_dumps++;
    frames_expected++;
  endtask

  // Sweeps

  // STOP while running, or START while running, and the reset at every edge
  // from the ring's sample of the COMMAND byte until BUSY falls. The run
  // state and counters come from a SNAPSHOT after BUSY has fallen.
  task automatic core_sweep_run(bit start, int extra);
    trial_edges_t w;
    longint slot;
    longint reset_at;
    longint first_slot;
    logic [7:0] seen [5];
    logic [7:0] bits;
    string request;
    int span;
    bits = start ? (1 << CMD_START) : (1 << CMD_STOP);
    request = start ? "START" : "STOP";
    w = trial_window(ring_slot, RUN_CYCLES);
    span = int'(w.busy_low - w.first);
    for (int k = 0; k <= span + extra; k++) begin
      if (!model.running)
        start_block();
      slot = ring_slot + 4;
      w = trial_window(slot, RUN_CYCLES);
      reset_at = (k <= span) ? w.first + k : w.sample + RUN_CYCLES + 2;
      command_with_reset(bits, slot, reset_at, first_slot);
      wait_done(1 << BUSY_RUN);
      burst_status(seen);
      check_run_status(seen, model.running);
      core_checks++;
      if (model.running !== (start && hypotheses[0].outcome == "again"))
        core_fail($sformatf("model %s after the %s, outcome %s", model.running ? "running" : "stopped", request, hypotheses[0].outcome));
      close_core_trial(request, (k <= span) ? phase_name(w, reset_at) : "acted before the reset", reset_at - w.sample);
    end
  endtask

  // Words at 400 to 405 that differ in every byte from each other and from
  // the words next to them
  function automatic logic [63:0] word_apart(int skip);
    logic [63:0] word;
    bit clash;
    do begin
      word = {$urandom, $urandom};
      clash = 0;
      for (int a = 399; a <= 406; a++)
        for (int b = 0; b < 8; b++)
          clash |= a != skip && model.constant_loaded[a] && word[8 * b +: 8] == constant_of(a)[8 * b +: 8];
    end while (clash);
    return word;
  endfunction

  // Constant requests while stopped, in pairs at each edge: CONST_WRITE of
  // a word that differs in every byte from the word before it and from its
  // neighbours, then CONST_READ of the word that the pair before wrote,
  // while CONST_DATA still holds the new word. The readback must be the
  // older word whole, which shows both that the earlier write stood whole
  // and that the readback went to its own request.
  task automatic core_sweep_constants();
    trial_edges_t w;
    longint slot;
    longint reset_at;
    longint first_slot;
    int span;
    int address;
    int read_address;
    logic [63:0] previous [6];
    logic [63:0] written [6];
    logic [63:0] seen;
    logic [63:0] others [$];
    for (int a = 400; a <= 405; a++)
      write_constant(a, word_apart(a));
    read_address = 405;
    written[5] = constant_of(405);
    previous[5] = constant_of(405);
    w = trial_window(ring_slot, ACCESS_CYCLES + PENDING_CYCLES);
    span = int'(w.busy_low - w.first);
    for (int k = 0; k <= span; k++) begin
      address = 401 + k % 4;
      previous[address - 400] = constant_of(address);
      written[address - 400] = word_apart(address);
      load_word(address, written[address - 400]);
      slot = ring_slot + 4;
      w = trial_window(slot, ACCESS_CYCLES + PENDING_CYCLES);
      reset_at = w.first + k;
      command_with_reset(1 << CMD_CONST_WRITE, slot, reset_at, first_slot);
      wait_done(1 << BUSY_CONST);
      close_core_trial("CONST_WRITE", phase_name(w, reset_at), reset_at - w.sample);

      point_at(read_address);
      slot = ring_slot + 4;
      w = trial_window(slot, ACCESS_CYCLES + PENDING_CYCLES);
      reset_at = w.first + k;
      command_with_reset(1 << CMD_CONST_READ, slot, reset_at, first_slot);
      wait_done(1 << BUSY_CONST);
      burst_word(seen);
      check_word_whole(read_address, seen, previous[read_address - 400], written[read_address - 400]);
      others = '{constant_of(read_address - 1), constant_of(read_address + 1), constant_of(address)};
      check_own_word(read_address, seen, others);
      read_address = address;
      close_core_trial("CONST_READ", phase_name(w, reset_at), reset_at - w.sample);
    end
  endtask

  // Constant requests made while running wait until the block is stopped. A
  // core reset at an edge of that wait, counted from the request's sample E,
  // or one edge after the run change of a STOP written behind it, in the
  // drain, leaves the block stopped, and the request is carried out after
  // the reset with no STOP. Pairs of CONST_WRITE and CONST_READ as in the
  // stopped sweep check each word whole and each readback at its own address.
  localparam int IN_DRAIN = 1000;
  localparam int WAIT_RESETS [6] = '{-1, 1, 5, 6, 40, IN_DRAIN};

  function automatic string wait_phase(int offset);
    if (offset == IN_DRAIN)
      return "in the drain after a STOP";
    if (offset <= 0)
      return "before the sample";
    if (offset <= PENDING_CYCLES)
      return "before it waits";
    return "waiting";
  endfunction

  task automatic reset_waiting_constant(logic [7:0] bits, int offset, output longint from_sample);
    longint slot;
    longint stop_slot;
    longint change;
    longint reset_at;
    longint first_slot;
    if (!model.running)
      start_block();
    slot = ring_slot + 4;
    if (offset != IN_DRAIN) begin
      reset_at = request_sample(slot) + offset;
      command_with_reset(bits, slot, reset_at, first_slot);
    end else begin
      command_at(bits, slot);
      stop_slot = ring_slot + 4;
      change = request_sample(stop_slot) + RUN_CYCLES;
      reset_at = change + 1;

      // The ring must not sample the STOP's acknowledge before the reset
      // clears it, or the STOP would complete on one synchronizer edge and
      // be carried out again on the other
      if (model.clocks.ring_time(ring_slot_after(change)) <= model.clocks.core_time(reset_at))
        core_fail($sformatf("STOP acknowledged at core edge %0d is sampled by the ring before the reset at %0d", change, reset_at));
      fork
        command_at(1 << CMD_STOP, stop_slot);
        core_reset_at(BUSY_CONST, reset_at, first_slot);
      join
      wait_done(1 << BUSY_RUN);
    end
    from_sample = reset_at - request_sample(slot);
    wait_done(1 << BUSY_CONST);
    core_checks++;
    if (model.running || model.constant_waiting)
      core_fail($sformatf("after a core reset %s: model %s, constant request %s", wait_phase(offset), model.running ? "running" : "stopped",
                          model.constant_waiting ? "still waiting" : "done"));
  endtask

  task automatic core_sweep_waiting_constants();
    longint offset;
    int address;
    int read_address;
    logic [63:0] previous [6];
    logic [63:0] written [6];
    logic [63:0] seen;
    logic [63:0] others [$];
    read_address = 405;
    written[5] = constant_of(405);
    previous[5] = constant_of(405);
    foreach (WAIT_RESETS[k]) begin
      address = 401 + k % 4;
      previous[address - 400] = constant_of(address);
      written[address - 400] = word_apart(address);
      if (!model.running)
        start_block();
      load_word(address, written[address - 400]);
      reset_waiting_constant(1 << CMD_CONST_WRITE, WAIT_RESETS[k], offset);
      close_core_trial("CONST_WRITE waiting", wait_phase(WAIT_RESETS[k]), offset);

      if (!model.running)
        start_block();
      point_at(read_address);
      reset_waiting_constant(1 << CMD_CONST_READ, WAIT_RESETS[k], offset);
      burst_word(seen);
      check_word_whole(read_address, seen, previous[read_address - 400], written[read_address - 400]);
      others = '{constant_of(read_address - 1), constant_of(read_address + 1), constant_of(address)};
      check_own_word(read_address, seen, others);
      read_address = address;
      close_core_trial("CONST_READ waiting", wait_phase(WAIT_RESETS[k]), offset);
    end

    // The last word written
    set_constant_address(read_address);
    command(1 << CMD_CONST_READ);
    wait_done(1 << BUSY_CONST);
    burst_word(seen);
    check_word_whole(read_address, seen, previous[read_address - 400], written[read_address - 400]);
  endtask

  function automatic settings_t changed_settings();
    settings_t changed;
    changed.m = CHANGED_M;
    changed.n = CHANGED_N;
    changed.mu = CHANGED_MU;
    changed.low = CHANGED_LOW;
    changed.high = CHANGED_HIGH;
    return changed;
  endfunction

  // COMMIT of changed values while stopped. The dumps of two first bin
  // cases show the values in use after a reset at the edge at which the
  // ring samples the acknowledge (the reset values) and at the edge before
  // (the changed values, as the commit is carried out again).
  task automatic core_sweep_commit();
    trial_edges_t w;
    longint slot;
    longint reset_at;
    longint first_slot;
    longint seen_at;
    int span;
    set_registers(CHANGED_M, CHANGED_N, CHANGED_MU, CHANGED_LOW, CHANGED_HIGH);
    w = trial_window(ring_slot, RUN_CYCLES);
    span = int'(w.busy_low - w.first);
    for (int k = 0; k <= span; k++) begin
      slot = ring_slot + 4;
      w = trial_window(slot, RUN_CYCLES);
      reset_at = w.first + k;
      seen_at = ack_seen_edge(w.sample + RUN_CYCLES);
      command_with_reset(1 << CMD_COMMIT, slot, reset_at, first_slot);
      wait_done(1 << BUSY_COMMIT);
      check_in_use((hypotheses[0].outcome == "complete") ? reset_settings() : changed_settings());
      close_core_trial("COMMIT", phase_name(w, reset_at), reset_at - w.sample);
    end
  endtask

  // A START held across a core reset, then bin 0 of a spectrum at the given
  // offset from E, the first edge after the reset that samples the port.
  // E + 7 is the first edge that may start a spectrum. The dump shows which
  // bin 0 began the long integration. The START is written while core is in
  // reset, or acted on at its E + 6 and cut by a reset at E + 8, before the
  // ring samples its acknowledge (E + 10 at the nominal clocks and later
  // with a faster core clock), or written in the reset of a
  // COMMIT of changed values, at the edge at which the ring samples the
  // commit's acknowledge or at the edge before. A COMMIT carried out again
  // and the START then both act at E + 6, and the long integration of 34
  // spectra uses the changed values. With force_late, core's synchronizers
  // take the held requests one edge late after the reset, and the trial must
  // end on that edge.
  localparam int DURING_RESET = 0;
  localparam int ACTED = 1;
  localparam int COMMIT_COMPLETE = 2;
  localparam int COMMIT_AGAIN = 3;

  task automatic first_bin_trial(int mode, int offset, bit force_late = 0);
    longint slot;
    longint sample;
    longint release_slot;
    longint first_slot;
    longint seen_at;
    longint bin_edge;
    int accepted;
    int needed;
    bit all_start;
    string commit_outcome;
    string request;
    stream_on = 0;
    wait_traffic();
    if (model.running)
      stop_block();
    while (force_late && model.buffer_busy)
      edges.fmt();
    commit_outcome = "";
    case (mode)
      DURING_RESET: begin
        goto_core_slot(core_cycle + 2, 0.5);
        rst_core_n = 1'b0;
        reset_models(core_cycle);
        command(1 << CMD_START);
        read_check(REG_BUSY);
      end
      ACTED: begin
        slot = ring_slot + 4;
        sample = request_sample(slot);
        command_at(1 << CMD_START, slot);
        goto_core_slot(sample + RUN_CYCLES + 2 - RESET_CYCLES, 0.5);
        rst_core_n = 1'b0;
        reset_models(core_cycle);
      end
      default: begin
        slot = ring_slot + 4;
        sample = request_sample(slot);
        seen_at = ack_seen_edge(sample + RUN_CYCLES);
        fork
          command_at(1 << CMD_COMMIT, slot);
          begin
            if (mode == COMMIT_AGAIN)
              seen_at--;
            goto_core_slot(seen_at - RESET_CYCLES, 0.5);
            fork_late_ack(BUSY_COMMIT, seen_at);
            rst_core_n = 1'b0;
            reset_models(core_cycle);
            name_reset_outcomes(BUSY_COMMIT, seen_at);
          end
        join
        command(1 << CMD_START);
        read_check(REG_BUSY);
      end
    endcase
    release_slot = model.reset_pin_slot + core_hold_cycles();
    if (release_slot <= core_cycle)
      release_slot = core_cycle + 1;
    first_slot = release_slot + 2;
    queue_spectrum(spectrum_entry(int'(first_slot + offset - last_sent_cycle)));
    goto_core_slot(release_slot, 0.5);
    rst_core_n = 1'b1;
    goto_core_slot(first_slot, 0.1);
    release_models(core_cycle);
    fork_late_release(BUSY_RUN);
    if (force_late)
      force_late_release();

    // One long integration from this bin 0, and one spectrum more where an
    // outcome discards it
    bin_edge = first_slot + offset + 1;
    all_start = 1;
    needed = 16;
    foreach (hypotheses[h]) begin
      all_start &= bin_edge >= hypotheses[h].model.requests[BUSY_RUN].sample + RUN_CYCLES + 1;
      if (mode >= COMMIT_COMPLETE && hypotheses[h].outcome == "again")
        needed = CHANGED_M * CHANGED_N;
    end
    spectra(all_start ? needed - 1 : needed, 2);
    accepted = model.spectra_accepted;
    wait_bin(spectra_sent, 1);
    if (first_sent_cycle != first_slot + offset)
      core_fail($sformatf("bin 0 went in slot %0d, meant for %0d", first_sent_cycle, first_slot + offset));
    foreach (hypotheses[h])
      hypotheses[h].outcome = {(hypotheses[h].model.spectra_accepted > accepted) ? "starts" : "discarded",
                               (mode >= COMMIT_COMPLETE) ? {", commit ", hypotheses[h].outcome} : ""};
    next_dump();
    if (mode >= COMMIT_COMPLETE) begin
      wait_done(1 << BUSY_COMMIT);
      check_in_use((hypotheses[0].outcome.substr(hypotheses[0].outcome.len() - 8, hypotheses[0].outcome.len() - 1) == "complete") ?
                   reset_settings() : changed_settings());
    end
    wait_done(1 << BUSY_RUN);
    case (mode)
      DURING_RESET: request = "START during the reset, bin 0";
      ACTED: request = "START acted and cut by the reset, bin 0";
      default: request = "START in the reset of a COMMIT, bin 0";
    endcase
    if (force_late) begin
      core_checks++;
      foreach (hypotheses[h])
        if (!ends_with(hypotheses[h].taken_edge, LATE_RELEASE))
          core_fail($sformatf("START held across the reset with the late edge forced ended on the %s edge", hypotheses[h].taken_edge));
      request = {request, ", late edge forced"};
    end
    close_core_trial(request, $sformatf("at E + %0d", offset), offset);
  endtask

  task automatic run_core_resets();
    bit loaded;
    loaded = 1;
    foreach (model.constant_loaded[b])
      loaded &= model.constant_loaded[b];
    if (!loaded)
      load_constants(0);

    stream_on = 1;
    fork
      keep_stream();
    join_none

    // Running: the run requests. A STOP that acted before the reset acts
    // again after it, and the next dump follows a START. A START that acts
    // twice is a first bin case below.
    core_sweep_run(0, 1);
    start_block();
    next_dump();
    core_sweep_run(1, 0);
    core_sweep_waiting_constants();

    // Stopped, with bins still arriving
    stop_block();
    core_sweep_constants();
    core_sweep_commit();

    // First bin after the reset
    first_bin_trial(COMMIT_COMPLETE, 0);
    first_bin_trial(DURING_RESET, 5);
    first_bin_trial(ACTED, 6);
    first_bin_trial(COMMIT_AGAIN, 7, late_edges);
    first_bin_trial(ACTED, 8);
    first_bin_trial(DURING_RESET, 9);

    stream_on = 0;
    wait_traffic();
    drain_dumps();
    if ($test$plusargs("late_required") && core_second_edges == 0)
      fail("no core reset trial ended on a synchronizer's second edge");
    if ($test$plusargs("late_required") && core_late_releases == 0)
      fail("no core reset trial ended on core's late edge for a request held across the reset");
    foreach (core_outcomes[key])
      $display("CORE RESET %0d x %s", core_outcomes[key], key);
    $display("CORE RESET COUNT %0d trials, %0d checks, %0d complete, %0d carried out again, %0d on a second edge (%0d late after the reset), %0d dumps, %0d readbacks told apart",
             core_trials, core_checks, core_complete, core_again, core_second_edges, core_late_releases, core_dumps, core_told_apart);
  endtask
