// STATUS idle at the STOP's own edge, included in mollymawk_tb

  // Edges from a plain last passed bin's sampling edge to the end of its drain
  localparam int PLAIN_DRAIN = 18;

  int idle_trials = 0;
  int idle_late_trials = 0;

  // STATUS bits 1:0 (idle, running) as a capture at edge capture holds them,
  // for a run change at edge stop_edge and a drain that ends at edge drain_end
  function automatic logic [1:0] status_after_stop(longint capture, longint stop_edge, longint drain_end);
    longint rise;
    rise = (drain_end > stop_edge) ? drain_end : stop_edge;
    return {capture >= rise, capture < stop_edge};
  endfunction

  // Both the STOP and the SNAPSHOT cross a synchronizer, so with late edges
  // each outcome gets a copy of the model: either request, or both, sampled
  // one edge late. The capture is held to its own edge in every copy.
  function automatic void fork_stop_snapshot();
    string taken [4] = '{"first", "STOP's second", "SNAPSHOT's second", "each second"};
    hypothesis copy;
    if (hypotheses.size() != 1)
      fail($sformatf("idle check: %0d outcomes open before the STOP", hypotheses.size()));
    model.exact[BUSY_SNAPSHOT] = 1;
    for (int late = 1; late_edges && late <= 3; late++) begin
      copy = fork_hypothesis(hypotheses[0]);
      copy.model.requests[BUSY_RUN].sample += late % 2;
      copy.model.requests[BUSY_SNAPSHOT].sample += late / 2;
      copy.taken_edge = taken[late];
      hypotheses.push_back(copy);
    end
  endfunction

  // START, then bin 0 and bin 1 of a spectrum, then STOP and a SNAPSHOT in
  // the next frame. Bin 1 is placed so that its drain ends lag edges after
  // the STOP's run change, and the SNAPSHOT is captured offset edges after
  // the edge at which idle must rise.
  task automatic idle_at_stop(int lag, int offset);
    logic [7:0] seen [5];
    logic [1:0] allowed [$];
    logic [1:0] status;
    longint slot;
    longint last_slot;
    int spacing;
    longint stop_edge;
    longint capture;
    longint drain_end;
    longint rise;
    longint last_bin;
    int tag;
    bit agrees;
    bit late_only;
    start_block();

    // Ring slots whose STOP and SNAPSHOT give the planned capture
    spacing = 0;
    slot = ring_slot + 8;
    last_slot = slot + 200;
    while (spacing == 0 && slot < last_slot) begin
      stop_edge = request_sample(slot) + RUN_CYCLES;
      drain_end = stop_edge + lag;
      rise = (drain_end > stop_edge) ? drain_end : stop_edge;
      last_bin = drain_end - PLAIN_DRAIN - 1;
      for (int gap = 3; gap <= 8; gap++)
        if (spacing == 0 && request_sample(slot + gap) + CAPTURE_CYCLES == rise + offset && last_bin - 2 > core_cycle + 4)
          spacing = gap;
      if (spacing == 0)
        slot++;
    end
    if (spacing == 0) begin
      fail($sformatf("idle check: no ring slot puts the SNAPSHOT's capture %0d edges after the rise at a ring clock of %0.1f ns",
                     offset, ring_period));
      return;
    end
    capture = rise + offset;

    tag = controller.tags;
    controller.tags += 2;
    ring_push(1, WRITE_HEADER, -1, slot - 2);
    ring_push(1, REG_COMMAND);
    ring_push(1, 8'(1 << CMD_STOP), tag);
    repeat (spacing - 3)
      ring_push(0, 8'($urandom));
    ring_push(1, WRITE_HEADER);
    ring_push(1, REG_COMMAND);
    ring_push(1, 8'(1 << CMD_SNAPSHOT), tag + 1);
    bins_at('{last_bin - 2, last_bin}, '{1, 0});
    while (controller.last_tag != tag + 1)
      edges.ring();
    if (controller.tag_slot != slot + spacing)
      fail($sformatf("idle check: SNAPSHOT went in ring slot %0d, planned %0d", controller.tag_slot, slot + spacing));
    if (core_cycle >= request_sample(slot + spacing))
      fail("idle check: outcomes forked after core sampled the SNAPSHOT");
    fork_stop_snapshot();

    // The model must drain where the plan says
    goto_core_slot(rise + 1);
    if (hypotheses[0].model.idle_from != rise)
      fail($sformatf("idle check: model drains at edge %0d, planned %0d", hypotheses[0].model.idle_from, rise));

    wait_done((1 << BUSY_RUN) | (1 << BUSY_SNAPSHOT));
    read_status(seen);
    status = seen[0][1:0];

    // Outcomes that the interface document allows
    for (int late = 0; late <= (late_edges ? 3 : 0); late++)
      allowed.push_back(status_after_stop(capture + late / 2, stop_edge + late % 2, drain_end));
    agrees = 0;
    foreach (allowed[i])
      agrees |= (status == allowed[i]);
    if (!agrees)
      fail($sformatf("STATUS idle %0d running %0d at edge %0d, expected idle %0d running %0d (STOP at edge %0d, drain ends at %0d)",
                     status[1], status[0], capture, allowed[0][1], allowed[0][0], stop_edge, drain_end));

    late_only = 1;
    foreach (hypotheses[h])
      late_only &= (hypotheses[h].taken_edge != "first");
    if (late_only)
      idle_late_trials++;
    idle_trials++;
    note_trial($sformatf("idle_at_stop drain %0d", lag), offset, $sformatf("idle %0d running %0d", status[1], status[0]));
  endtask

  // STOP after a drain that ended long before its run change, one edge
  // before it and one edge after it, each read one edge before the rise and
  // at the rise. The SNAPSHOT follows the STOP in a later frame, with idle
  // ring slots between the two where that places its capture. The capture
  // can come one edge before the run change only where core may sample the
  // two requests 4 edges apart, that is, where three ring periods are
  // shorter than five core periods, so the stopstart run has a ring clock
  // of about 12 ns. At the nominal 100 ns the capture comes 25 edges after
  // the run change.
  task automatic check_idle_at_stop();
    int lags [3] = '{-100, -1, 1};
    int rounds;
    int planned;
    if (!$value$plusargs("idle_rounds=%d", rounds))
      rounds = 1;
    planned = idle_trials + 6 * rounds;
    for (int round = 0; round < rounds; round++)
      foreach (lags[i])
        for (int offset = -1; offset <= 0; offset++)
          idle_at_stop(lags[i], offset);
    $display("idle checks at a STOP: %0d trials, %0d decided by a second edge", idle_trials, idle_late_trials);
    if (idle_trials != planned)
      fail($sformatf("idle checks at a STOP: %0d trials of %0d", idle_trials, planned));
    if (late_edges && $test$plusargs("late_required") && idle_late_trials == 0)
      fail("no idle check at a STOP ended on a synchronizer's second edge");
  endtask
