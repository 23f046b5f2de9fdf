// Posted constant access of the ring controller, included in ring_controller

    // Frames without waiting for their answers, which the ring check still
    // compares. The register file is looked up when the frame is queued, so
    // the queue must be empty before a word's frames are made.
    function void post_write(logic [7:0] address, logic [7:0] value);
      push(1, WRITE_HEADER);
      push(1, address);
      push(1, value);
    endfunction

    function void post_read(logic [7:0] address, longint not_before = 0);
      push(1, READ_HEADER, -1, not_before);
      push(1, address);
      push(1, 8'($urandom));
      reads++;
    endfunction

    function void post_if_changed(logic [7:0] address, logic [7:0] value);
      if (ring.registers[address] !== value)
        post_write(address, value);
    endfunction

    task wait_queue();
      while (queue.size() > 0)
        @(posedge clocks.clk_ring);
    endtask

    // The last byte's answer is checked two ring edges after it was sent
    task wait_answers();
      wait_queue();
      repeat (2)
        @(posedge clocks.clk_ring);
    endtask

    // A read of BUSY in the first slot from which every outcome has the
    // constant request done, with every synchronizer late. Only when the
    // model can't time the end, for example while the block runs, is BUSY
    // polled as wait_done does.
    task post_const_done(real timeout_us = 50.0);
      realtime limit;
      longint free;
      bit timed;
      wait_queue();
      limit = $realtime + timeout_us * 1000.0;
      do begin
        timed = 1;
        free = 0;
        foreach (hypotheses[h]) begin
          if (hypotheses[h].ring.busy[BUSY_CONST] && !hypotheses[h].ring.timed[BUSY_CONST])
            timed = 0;
          else if (hypotheses[h].ring.busy[BUSY_CONST] && hypotheses[h].ring.free_late[BUSY_CONST] > free)
            free = hypotheses[h].ring.free_late[BUSY_CONST];
        end
        if (!timed)
          @(posedge clocks.clk_ring);
      end while (!timed && $realtime < limit);
      if (!timed) begin
        wait_done(1 << BUSY_CONST, timeout_us);
        return;
      end
      post_read(REG_BUSY, free - 2);
    endtask

    task post_constant_address(int address);
      post_if_changed(REG_CONST_ADDR, 8'(address));
      post_if_changed(REG_CONST_ADDR + 1, 8'(address >> 8));
    endtask

    task post_constant(int address, logic [63:0] word);
      wait_queue();
      post_constant_address(address);
      for (int i = 0; i < 8; i++)
        post_if_changed(8'(REG_CONST_DATA + i), word[8 * i +: 8]);
      post_write(REG_COMMAND, 8'(1 << CMD_CONST_WRITE));
      post_const_done();
    endtask

    task post_constant_read(int address);
      wait_queue();
      post_constant_address(address);
      post_write(REG_COMMAND, 8'(1 << CMD_CONST_READ));
      post_const_done();
      for (int i = 0; i < 8; i++)
        post_read(8'(REG_CONST_DATA + i));
    endtask
