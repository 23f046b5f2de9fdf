// The sequencer runs the block for the ring and counts spectra for the datapath.
// It carries out the ring's run, commit, constant and snapshot requests, and
// hands chan_input the tags of the next spectrum from its spectrum and
// sub-integration counts. A commit reaches the datapath through the cfg_load
// tag at the start of a long integration, or at once while the block is
// stopped and drained. It also owns the core side of the dump buffer hand-off.

module sequencer
  import mollymawk_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,

  // chan_input
  input  logic                 spectrum_accepted,
  input  logic                 spectrum_completed,
  input  logic                 spectrum_cut,
  input  logic                 frame_error,
  input  logic [TAG_WIDTH-1:0] accepted_tags,
  output logic                 running,
  output logic [TAG_WIDTH-1:0] next_tags,

  // datapath
  input  logic                 datapath_busy,
  input  logic                 cfg_switched,
  input  logic                 dump_written,
  output logic [6:0]           cfg_m_new,
  output logic [3:0]           cfg_mu_new,
  output logic [15:0]          cfg_low_new,
  output logic [15:0]          cfg_high_new,
  output logic                 cfg_apply_now,
  output logic                 const_load_enable,
  output logic                 const_load_write,
  output logic [8:0]           const_load_addr,
  output logic [63:0]          const_load_data,
  input  logic [63:0]          const_ram_rdata,

  // dump buffer hand-off
  input  logic                 rst_fmt_n,
  output logic                 dump_req,
  input  logic                 dump_ack,
  output logic                 dump_busy,

  // ring requests
  input  logic                 run_req,
  input  logic                 run_level,
  output logic                 run_ack,
  input  logic                 cfg_req,
  input  logic [6:0]           cfg_m,
  input  logic [15:0]          cfg_n,
  input  logic [3:0]           cfg_mu,
  input  logic [15:0]          cfg_low,
  input  logic [15:0]          cfg_high,
  output logic                 cfg_ack,
  input  logic                 const_req,
  input  logic                 const_write,
  input  logic [8:0]           const_addr,
  input  logic [63:0]          const_data,
  output logic                 const_ack,
  output logic [63:0]          const_rdata,
  input  logic                 snap_req,
  output logic                 snap_ack,
  output logic [3:0]           snap_status,
  output logic [7:0]           snap_frame_errors,
  output logic [7:0]           snap_dumps_dropped,
  output logic [7:0]           snap_integrations_abandoned,
  output logic [7:0]           snap_dumps_offered
);

  localparam logic [6:0]  M_RESET = 7'd16;
  localparam logic [15:0] N_RESET = 16'd1;
  localparam int          CONST_ACCESS_CYCLES = 4;

  // Request responders
  logic run_capture;
  logic run_active;
  logic run_done;
  logic cfg_capture;
  logic cfg_active;
  logic cfg_done;
  logic const_capture;
  logic const_active;
  logic const_done;
  logic snap_capture;
  logic snap_active;

  request_responder #(.CONFIRM_CYCLES(3)) u_run_request (
    .clk(clk),
    .rst_n(core_rst_n),
    .req(run_req),
    .done(run_done),
    .capture(run_capture),
    .active(run_active),
    .ack(run_ack)
  );

  request_responder #(.CONFIRM_CYCLES(3)) u_cfg_request (
    .clk(clk),
    .rst_n(core_rst_n),
    .req(cfg_req),
    .done(cfg_done),
    .capture(cfg_capture),
    .active(cfg_active),
    .ack(cfg_ack)
  );

  request_responder #(.CONFIRM_CYCLES(3)) u_const_request (
    .clk(clk),
    .rst_n(core_rst_n),
    .req(const_req),
    .done(const_done),
    .capture(const_capture),
    .active(const_active),
    .ack(const_ack)
  );

  // The snapshot carries no ring data, so it needs no confirmation.
  request_responder #(.CONFIRM_CYCLES(0)) u_snap_request (
    .clk(clk),
    .rst_n(core_rst_n),
    .req(snap_req),
    .done(snap_active),
    .capture(snap_capture),
    .active(snap_active),
    .ack(snap_ack)
  );

  // Held ring data
  logic        run_level_cdc_q;
  logic [6:0]  cfg_m_cdc_q;
  logic [15:0] cfg_n_cdc_q;
  logic [3:0]  cfg_mu_cdc_q;
  logic [15:0] cfg_low_cdc_q;
  logic [15:0] cfg_high_cdc_q;
  logic        const_write_cdc_q;
  logic [8:0]  const_addr_cdc_q;
  logic [63:0] const_wdata_cdc_q;

  always_ff @(posedge clk) begin
    if (run_capture) begin
      run_level_cdc_q <= run_level;
    end
    if (cfg_capture) begin
      cfg_m_cdc_q <= cfg_m;
      cfg_n_cdc_q <= cfg_n;
      cfg_mu_cdc_q <= cfg_mu;
      cfg_low_cdc_q <= cfg_low;
      cfg_high_cdc_q <= cfg_high;
    end
    if (const_capture) begin
      const_write_cdc_q <= const_write;
      const_addr_cdc_q <= const_addr;
      const_wdata_cdc_q <= const_data;
    end
  end

  // Committed values as the datapath takes them
  logic [15:0] cfg_n_new;

  always_comb begin
    if (cfg_m_cdc_q < 7'd16) begin
      cfg_m_new = 7'd16;
    end else if (cfg_m_cdc_q > 7'd64) begin
      cfg_m_new = 7'd64;
    end else begin
      cfg_m_new = cfg_m_cdc_q;
    end
  end

  assign cfg_n_new = (cfg_n_cdc_q == 16'd0) ? 16'd1 : cfg_n_cdc_q;
  assign cfg_mu_new = cfg_mu_cdc_q;
  assign cfg_low_new = cfg_low_cdc_q;
  assign cfg_high_new = cfg_high_cdc_q;

  // Run state
  logic run_state_q;
  logic drained_q;
  logic idle;
  logic const_busy_q;
  logic run_exec;
  logic start_now;
  logic stop_now;

  assign idle = ~run_state_q & ~running & drained_q & ~datapath_busy;
  assign run_exec = run_active & ~const_busy_q;
  assign start_now = run_exec & run_level_cdc_q;
  assign stop_now = run_exec & ~run_level_cdc_q;
  assign run_done = run_exec;

  // A START while running drops running for one cycle, so chan_input cuts
  // the spectrum in progress and applies the gap rule as after a start.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_state_q <= 1'b0;
      running <= 1'b0;
      drained_q <= 1'b0;
    end else begin
      if (start_now) begin
        run_state_q <= 1'b1;
      end else if (stop_now) begin
        run_state_q <= 1'b0;
      end
      running <= run_state_q & ~run_exec;
      drained_q <= ~datapath_busy;
    end
  end

  // Constant access, only while stopped and drained
  localparam int ACCESS_BITS = $clog2(CONST_ACCESS_CYCLES);

  logic                   const_start;
  logic [ACCESS_BITS-1:0] const_count_q;
  logic                   const_last_cycle;

  assign const_start = const_active & ~const_busy_q & idle & ~run_active;
  assign const_last_cycle = const_busy_q & (const_count_q == ACCESS_BITS'(CONST_ACCESS_CYCLES - 1));
  assign const_done = const_last_cycle;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      const_busy_q <= 1'b0;
      const_count_q <= '0;
    end else begin
      if (const_start) begin
        const_busy_q <= 1'b1;
        const_count_q <= '0;
      end else if (const_last_cycle) begin
        const_busy_q <= 1'b0;
      end else if (const_busy_q) begin
        const_count_q <= const_count_q + ACCESS_BITS'(1);
      end
    end
  end

  // The address and data are held over the whole access, so the read word
  // is settled at the wrapper's output by the last cycle whatever the
  // separator's own register count.
  assign const_load_enable = const_busy_q;
  assign const_load_write = const_write_cdc_q;
  assign const_load_addr = const_addr_cdc_q;
  assign const_load_data = const_wdata_cdc_q;

  logic [63:0] const_rdata_q;

  always_ff @(posedge clk) begin
    if (const_last_cycle && !const_write_cdc_q) begin
      const_rdata_q <= const_ram_rdata;
    end
  end

  assign const_rdata = const_rdata_q;

  // Commit
  logic cfg_switching_q;
  logic cfg_pending;
  logic cfg_apply;
  logic cfg_taken;

  assign cfg_pending = cfg_active & ~cfg_switching_q;
  assign cfg_apply = cfg_pending & idle;
  assign cfg_taken = spectrum_accepted & accepted_tags[TAG_CFG_LOAD];
  assign cfg_done = cfg_apply | (cfg_switching_q & cfg_switched);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_switching_q <= 1'b0;
      cfg_apply_now <= 1'b0;
    end else begin
      if (cfg_taken) begin
        cfg_switching_q <= 1'b1;
      end else if (cfg_switched) begin
        cfg_switching_q <= 1'b0;
      end
      cfg_apply_now <= cfg_apply;
    end
  end

  // Spectrum and sub-integration counts
  logic [6:0]  m_q;
  logic [15:0] n_q;
  logic [5:0]  spectrum_q;
  logic [15:0] subint_q;
  logic        weights_first_q;
  logic        open_q;
  logic        open_last_q;
  logic        restart;
  logic        abandon;

  assign restart = start_now | stop_now;
  assign abandon = spectrum_cut | frame_error;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      m_q <= M_RESET;
      n_q <= N_RESET;
      spectrum_q <= 6'd0;
      subint_q <= 16'd0;
      weights_first_q <= 1'b1;
      open_q <= 1'b0;
      open_last_q <= 1'b0;
    end else begin
      if (cfg_taken || cfg_apply) begin
        m_q <= cfg_m_new;
        n_q <= cfg_n_new;
      end

      if (restart) begin
        spectrum_q <= 6'd0;
        subint_q <= 16'd0;
        open_q <= 1'b0;
      end else if (spectrum_accepted) begin
        open_q <= 1'b1;
        open_last_q <= accepted_tags[TAG_LAST];
        if (accepted_tags[TAG_LAST]) begin
          spectrum_q <= 6'd0;
          if (accepted_tags[TAG_DUMP]) begin
            subint_q <= 16'd0;
          end else begin
            subint_q <= subint_q + 16'd1;
          end
        end else begin
          spectrum_q <= spectrum_q + 6'd1;
        end
      end else if (abandon) begin
        open_q <= 1'b0;
        spectrum_q <= 6'd0;
        if (open_q && open_last_q) begin
          subint_q <= 16'd0;
        end
      end else if (spectrum_completed) begin
        open_q <= 1'b0;
      end

      if (start_now) begin
        weights_first_q <= 1'b1;
      end else if (spectrum_completed && open_q) begin
        weights_first_q <= 1'b0;
      end
    end
  end

  // Tags of the next spectrum. They are left unregistered because a spectrum
  // may start two cycles after the previous one completed, and its w_first
  // must already reflect that completion.
  logic        load_next;
  logic [6:0]  m_next;
  logic [15:0] n_next;
  logic        last_next;
  logic        dump_next;

  assign load_next = cfg_pending & (spectrum_q == 6'd0) & (subint_q == 16'd0);
  assign m_next = load_next ? cfg_m_new : m_q;
  assign n_next = load_next ? cfg_n_new : n_q;
  assign last_next = ({1'b0, spectrum_q} + 7'd1 == m_next);
  assign dump_next = ({1'b0, subint_q} + 17'd1 == {1'b0, n_next});

  assign next_tags[TAG_W_FIRST] = weights_first_q;
  assign next_tags[TAG_FIRST] = (spectrum_q == 6'd0);
  assign next_tags[TAG_LAST] = last_next;
  assign next_tags[TAG_A_FIRST] = (subint_q == 16'd0);
  assign next_tags[TAG_DUMP] = dump_next;
  assign next_tags[TAG_DUMP_WRITE] = dump_next & last_next & ~dump_busy;
  assign next_tags[TAG_CFG_LOAD] = load_next;

  // Dump buffer hand-off
  logic dump_ack_sync;
  logic fmt_active;
  logic dump_req_q;

  sync_bit u_sync_dump_ack (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(dump_ack),
    .q(dump_ack_sync)
  );

  reset_sync #(.ASYNC_ASSERT(1'b1)) u_rst_fmt_seen (
    .clk(clk),
    .rst_in_n(rst_fmt_n),
    .rst_out_n(fmt_active)
  );

  // The request survives a core reset alone, so a frame offered to fmt is
  // still sent and the buffer stays busy. Only core and fmt in reset
  // together clear it, as at power-up, so the reset is used as data here.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (!core_rst_n && !fmt_active) begin
      dump_req_q <= 1'b0;
    end else if (dump_written) begin
      dump_req_q <= 1'b1;
    end else if (dump_ack_sync) begin
      dump_req_q <= 1'b0;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  assign dump_req = dump_req_q;
  assign dump_busy = dump_req_q | dump_ack_sync;

  // Counters, cleared by reset and by START
  logic [7:0] frame_errors_q;
  logic [7:0] dumps_dropped_q;
  logic [7:0] integrations_abandoned_q;
  logic [7:0] dumps_offered_q;
  logic       dump_dropped;
  logic       integration_abandoned;

  assign dump_dropped = spectrum_accepted & accepted_tags[TAG_DUMP] & accepted_tags[TAG_LAST]
                        & ~accepted_tags[TAG_DUMP_WRITE];
  assign integration_abandoned = frame_error & open_q & open_last_q & ~restart;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_errors_q <= 8'd0;
      dumps_dropped_q <= 8'd0;
      integrations_abandoned_q <= 8'd0;
      dumps_offered_q <= 8'd0;
    end else if (start_now) begin
      frame_errors_q <= 8'd0;
      dumps_dropped_q <= 8'd0;
      integrations_abandoned_q <= 8'd0;
      dumps_offered_q <= 8'd0;
    end else begin
      if (frame_error && frame_errors_q != 8'hFF) begin
        frame_errors_q <= frame_errors_q + 8'd1;
      end
      if (dump_dropped && dumps_dropped_q != 8'hFF) begin
        dumps_dropped_q <= dumps_dropped_q + 8'd1;
      end
      if (integration_abandoned && integrations_abandoned_q != 8'hFF) begin
        integrations_abandoned_q <= integrations_abandoned_q + 8'd1;
      end
      if (dump_written) begin
        dumps_offered_q <= dumps_offered_q + 8'd1;
      end
    end
  end

  // Snapshot, held for the ring until the next request
  always_ff @(posedge clk) begin
    if (snap_capture) begin
      snap_status <= {cfg_active, dump_busy, idle, run_state_q};
      snap_frame_errors <= frame_errors_q;
      snap_dumps_dropped <= dumps_dropped_q;
      snap_integrations_abandoned <= integrations_abandoned_q;
      snap_dumps_offered <= dumps_offered_q;
    end
  end

endmodule
