// Fmt resets against the dump stream, included in mollymawk_tb

  int fmt_reset_checks = 0;
  int fmt_reset_trials = 0;
  int fmt_outcomes [string];

  function automatic void fmt_outcome(string key);
    if (fmt_outcomes.exists(key))
      fmt_outcomes[key]++;
    else
      fmt_outcomes[key] = 1;
  endfunction

  function automatic string offset_name(string base, int offset);
    if (offset == 0)
      return base;
    return $sformatf("%s %s %0d", base, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  function automatic void fmt_check(bit good, string what);
    fmt_reset_checks++;
    if (!good)
      fail($sformatf("fmt reset trial %0d: %s", fmt_reset_trials, what));
  endfunction

  // Word 0 of every frame in every run must come at F1 + 6. F1 is the first
  // fmt edge after the offer, or the third edge that samples rst_fmt_n high
  // if that is later.
  int word0_checks = 0;
  bit valid_before = 0;

  always @(posedge clk_fmt) begin
    #(0.7 * fmt_period);
    if (fmt_checking)
      check_word0_edge();
  end

  // Each open outcome with a dump offered gives its own F1, and word 0 must
  // agree with one of them
  function automatic void check_word0_edge();
    bit valid;
    bit agreed;
    longint after_offer;
    longint third_high;
    longint first_edge;
    longint offer;
    valid = m_axis_tvalid === 1'b1;
    if (valid && !valid_before && !frame_started && !fmt_in_reset) begin
      agreed = 0;
      foreach (hypotheses[h]) begin
        if (h > 0 && !hypotheses[h].model.buffer_busy)
          continue;
        offer = hypotheses[h].model.offer_edge;
        after_offer = model.clocks.fmt_after(model.clocks.core_time(offer));
        third_high = hypotheses[h].model.fmt_sample_from;
        first_edge = (third_high > after_offer) ? third_high : after_offer;
        agreed = hypotheses[h].model.buffer_busy && (fmt_slot == first_edge + 6 || (late_edges && fmt_slot == first_edge + 7));
        if (agreed)
          break;
      end
      word0_checks++;
      if (!agreed)
        fail($sformatf("word 0 at fmt edge %0d, F1 + 6 is %0d (offer at core edge %0d, third edge with rst_fmt_n high %0d)", fmt_slot,
                       first_edge + 6, offer, third_high));
      fmt_outcome($sformatf("word 0 at F1 + %0d, %s", fmt_slot - first_edge, (third_high > after_offer) ? "offered in reset" : "ordinary offer"));
    end
    valid_before = valid;
  endfunction

  // Asserts rst_fmt_n now, while a frame is stalled. With late edges each
  // outcome gets a copy in which core takes the dropped acknowledge one
  // edge late, so the buffer is free one edge later.
  function automatic void cut_stalled_frame();
    int count;
    hypothesis copy;
    rst_fmt_n = 1'b0;
    fmt_in_reset = 1;
    fmt_first_slot = FAR;
    if (late_edges) begin
      count = hypotheses.size();
      for (int h = 0; h < count; h++) begin
        copy = fork_hypothesis(hypotheses[h]);
        copy.model.release_extra = 1;
        hypotheses.push_back(copy);
      end
    end
    foreach (hypotheses[h])
      hypotheses[h].model.release_frame($realtime);
    word_index = 0;
    frame_started = 0;
    valid_waiting = 0;
    frames_cut++;
  endfunction

  // Each long integration is queued as 15 spectra ahead of time, and its
  // last spectrum when the trial knows where its bin 0 must go
  localparam int NOT_DUE = -100;
  longint head_last = 0;
  int fmt_drops = 0;

  task automatic queue_head();
    spectra(15);
    head_last = spectra_sent + plan.size() - 1;
  endtask

  // One trial: the frame held at stop_word is cut by an fmt reset placed so
  // that a SNAPSHOT's copy is taken after edge X + offset. With due, bin 0
  // of the last spectrum of the long integration in progress is sampled at
  // X + 1 + due, so that its dump falls due just before the buffer is free,
  // as it becomes free or just after. Fmt stays in reset until the next dump
  // has been offered, and is released so that that frame's F1 is
  // first_delay fmt edges after the first edge following the offer. A
  // first_delay below -3 releases fmt long before the offer.
  task automatic fmt_reset_trial(int stop_word, int offset, int first_delay, int next_stop_word, int due, bit more);
    logic [7:0] seen [5];
    longint slot;
    longint copy_edge;
    longint cut_edge;
    longint offer;
    longint after_offer;
    longint lead_end;
    longint gap;
    int offered;
    bit expected;
    bit dropped;

    // Frame held at its word
    while (!(frame_started && word_index == stop_word && valid_waiting))
      edges.fmt();
    fmt_check(m_axis_tvalid === 1'b1 && m_axis_tdata === model.offered_frame[stop_word] && m_axis_tlast === (stop_word == ADDRESSES - 1),
              $sformatf("frame held at word %0d shows %h last %b, expected %h", stop_word, m_axis_tdata, m_axis_tlast,
                        model.offered_frame[stop_word]));

    // The SNAPSHOT's slot, after the lead spectra where a dump falls due
    slot = ring_slot + 8;
    if (due != NOT_DUE) begin
      wait_bin(head_last, 0);
      fmt_check(sent_spectrum == head_last && sent_bin <= 1,
                $sformatf("the frame was held after the long integration's lead spectra had passed (spectrum %0d bin %0d)", sent_spectrum,
                          sent_bin));
      lead_end = first_sent_cycle + 2 * (BINS - 1);
      slot = ring_slot_after(lead_end) + 1;
    end
    copy_edge = request_sample(slot) + CAPTURE_CYCLES;
    cut_edge = copy_edge - offset;
    if (due != NOT_DUE) begin
      gap = cut_edge + due - lead_end;
      fmt_check(gap >= 2, $sformatf("bin 0 for core edge X + 1 + %0d comes %0d cycles after bin 511", due, gap));
      queue_spectrum(spectrum_entry(int'(gap)));
    end else begin
      queue_spectrum(spectrum_entry());
    end
    if (more)
      queue_head();

    // Cut against the SNAPSHOT's copy
    offered = model.frames_offered_total;
    late_fork = "snapshot";
    fork
      write_at(REG_COMMAND, 1 << CMD_SNAPSHOT, slot);
      begin
        goto_core_slot(cut_edge - 1, 0.5);
        cut_stalled_frame();
        #0.1;
        fmt_check(m_axis_tvalid === 1'b0 && m_axis_tlast === 1'b0 && m_axis_tdata === 32'h0,
                  $sformatf("stream not cleared at once by the fmt reset (valid %b last %b data %h)", m_axis_tvalid, m_axis_tlast,
                            m_axis_tdata));
      end
    join
    read_status(seen);

    // Two synchronizers lie on the way, the SNAPSHOT request's and the
    // acknowledge's, so with late edges the copy after X and the one after
    // X + 1 may each read either value
    expected = offset <= 0;
    fmt_check(seen[0][FIELD_BUFFER] === expected || (late_edges && (offset == 0 || offset == 1)),
              $sformatf("STATUS buffer busy %0d with the copy after %s, expected %0d", seen[0][FIELD_BUFFER], offset_name("X", offset), expected));
    fmt_outcome($sformatf("cut at word %0d, copy after %s: buffer busy %0d", stop_word, offset_name("X", offset), seen[0][FIELD_BUFFER]));

    // A dump due at X is dropped and counted at X + 2. One due at X + 1 is
    // written, or dropped with a late edge, and one due at X + 2 written.
    if (due != NOT_DUE) begin
      while (core_cycle <= cut_edge + 1 + due + COUNT_CYCLES)
        edges.core();
      command(1 << CMD_SNAPSHOT);
      read_status(seen);
      dropped = seen[2] != 8'(fmt_drops);
      fmt_check(seen[2] == 8'(fmt_drops + dropped) && (dropped == (due < 0) || (due == 0 && late_edges)) &&
                model.dumps_dropped == fmt_drops + dropped,
                $sformatf("last spectrum's bin 0 at %s: DUMPS_DROPPED %0d, expected %0d, model %0d", offset_name("X", 1 + due), seen[2],
                          fmt_drops + (due < 0), model.dumps_dropped));
      fmt_outcome($sformatf("dump due at %s: %s", offset_name("X", 1 + due), dropped ? "dropped and counted" : "written"));
      fmt_drops += dropped;
      if (dropped && more)
        queue_spectrum(spectrum_entry());
      if (dropped)
        queue_head();
      if (dropped && !more)
        queue_spectrum(spectrum_entry());
    end
    hypotheses = '{hypotheses[0]};
    hypotheses[0].taken_edge = "first";
    late_fork = "";

    // Next dump, offered into a free buffer
    tready_stop_word = next_stop_word;
    if (first_delay < -3) begin
      repeat (2)
        edges.fmt();
      release_fmt_reset();
    end
    while (model.frames_offered_total == offered)
      edges.core();
    if (first_delay >= -3) begin
      offer = model.offer_edge;
      after_offer = model.clocks.fmt_after(model.clocks.core_time(offer));
      goto_fmt_slot(after_offer + first_delay - 4);
      release_fmt_reset();
      if (model.fmt_sample_from != after_offer + first_delay)
        fail($sformatf("fmt released for F1 at edge %0d, planned %0d", model.fmt_sample_from, after_offer + first_delay));
    end
    fmt_reset_trials++;
  endtask

  // Frames cut at their first word, their last with tlast offered, and
  // between, each against a SNAPSHOT at one edge of the window in which
  // STATUS buffer busy falls. The next frame is offered with fmt in reset or
  // just out of it, and the last one is sent whole.
  localparam int FMT_TRIALS = 5;

  task automatic run_fmt_resets();
    int stop_words [FMT_TRIALS] = '{0, 1, 511, 1022, ADDRESSES - 1};
    int offsets [FMT_TRIALS] = '{-1, 0, 1, 2, 1};
    int first_delays [FMT_TRIALS] = '{-20, 0, 1, 2, 5};
    int dues [FMT_TRIALS] = '{NOT_DUE, 0, -1, 1, NOT_DUE};
    logic [7:0] seen [5];
    bit loaded;
    int compared_before;
    int cut_before;
    int word0_before;
    loaded = 1;
    foreach (model.constant_loaded[b])
      loaded &= model.constant_loaded[b];
    if (!loaded)
      load_constants(0);
    stop_block();
    configure(16, 1, 8, 16'h1400, 16'h3800);
    start_block();
    compared_before = frames_compared;
    cut_before = frames_cut;
    word0_before = word0_checks;

    tready_percent = 60;
    tready_stop_word = stop_words[0];
    fmt_drops = 0;
    spectra(16, 40);
    queue_head();
    foreach (stop_words[i])
      fmt_reset_trial(stop_words[i], offsets[i], first_delays[i], (i + 1 < FMT_TRIALS) ? stop_words[i + 1] : -1, dues[i], i + 1 < FMT_TRIALS);

    // The last dump whole, and only the planned drops
    wait_traffic();
    drain_dumps();
    snapshot();
    read_status(seen);
    fmt_check(frames_compared == compared_before + 1 && frames_cut == cut_before + FMT_TRIALS,
              $sformatf("%0d frames sent whole and %0d cut, expected 1 and %0d", frames_compared - compared_before, frames_cut - cut_before,
                        FMT_TRIALS));
    fmt_check(seen[2] == 8'(fmt_drops) && seen[4] == 8'(FMT_TRIALS + 1),
              $sformatf("%0d dumps dropped and %0d offered, expected %0d and %0d", seen[2], seen[4], fmt_drops, FMT_TRIALS + 1));
    fmt_check(word0_checks == word0_before + FMT_TRIALS + 1,
              $sformatf("word 0 timed in %0d frames, expected %0d", word0_checks - word0_before, FMT_TRIALS + 1));
    frames_expected += 1;
    $display("FMT RESET COUNT %0d checks in %0d trials", fmt_reset_checks, fmt_reset_trials);
    foreach (fmt_outcomes[key])
      $display("FMT RESET %0d x %s", fmt_outcomes[key], key);
  endtask
