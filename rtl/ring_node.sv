// Ring node with the register file on clk_ring.
// Every byte leaves one clock after it is sampled. A frame addressed to NODE_ID
// leaves as a response, with the data byte replaced by the register's value on
// a read, and a write takes effect from the data byte. COMMAND bits raise
// four-phase requests to core, and the registers that a request carries ignore
// writes until its synchronized acknowledge has fallen.

module ring_node #(
  parameter logic [5:0] NODE_ID = 6'd5
) (
  input  logic        clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // requests to core
  output logic        run_req,
  output logic        run_level,
  input  logic        run_ack,
  output logic        cfg_req,
  output logic [6:0]  cfg_m,
  output logic [15:0] cfg_n,
  output logic [3:0]  cfg_mu,
  output logic [15:0] cfg_low,
  output logic [15:0] cfg_high,
  input  logic        cfg_ack,
  output logic        const_req,
  output logic        const_write,
  output logic [8:0]  const_addr,
  output logic [63:0] const_data,
  input  logic        const_ack,
  input  logic [63:0] const_rdata,
  output logic        snap_req,
  input  logic        snap_ack,
  input  logic [3:0]  snap_status,
  input  logic [7:0]  snap_frame_errors,
  input  logic [7:0]  snap_dumps_dropped,
  input  logic [7:0]  snap_integrations_abandoned,
  input  logic [7:0]  snap_dumps_offered
);

  localparam logic [7:0] BLOCK_ID = 8'hB2;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMAND = 8'h01;
  localparam logic [7:0] ADDR_BUSY = 8'h02;
  localparam logic [7:0] ADDR_M = 8'h04;
  localparam logic [7:0] ADDR_N_LOW = 8'h05;
  localparam logic [7:0] ADDR_N_HIGH = 8'h06;
  localparam logic [7:0] ADDR_MU = 8'h07;
  localparam logic [7:0] ADDR_LOW_BOUND_LOW = 8'h08;
  localparam logic [7:0] ADDR_LOW_BOUND_HIGH = 8'h09;
  localparam logic [7:0] ADDR_HIGH_BOUND_LOW = 8'h0A;
  localparam logic [7:0] ADDR_HIGH_BOUND_HIGH = 8'h0B;
  localparam logic [7:0] ADDR_CONST_ADDR_LOW = 8'h0C;
  localparam logic [7:0] ADDR_CONST_ADDR_HIGH = 8'h0D;
  localparam logic [4:0] ADDR_CONST_DATA = 5'b00010;
  localparam logic [7:0] ADDR_STATUS = 8'h20;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h21;
  localparam logic [7:0] ADDR_DUMPS_DROPPED = 8'h22;
  localparam logic [7:0] ADDR_INTEGRATIONS_ABANDONED = 8'h23;
  localparam logic [7:0] ADDR_DUMPS_OFFERED = 8'h24;

  // COMMAND bits
  localparam int CMD_START = 0;
  localparam int CMD_STOP = 1;
  localparam int CMD_COMMIT = 2;
  localparam int CMD_CONST_WRITE = 3;
  localparam int CMD_CONST_READ = 4;
  localparam int CMD_SNAPSHOT = 5;

  // Pin registers
  logic [7:0] in_data_q;
  logic       in_valid_q;

  always_ff @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_data_q <= 8'd0;
      in_valid_q <= 1'b0;
    end else begin
      in_data_q <= ring_in_data;
      in_valid_q <= ring_in_valid;
    end
  end

  // Frame position: header, address, data
  logic [1:0] position_q;
  logic       match_q;
  logic       write_q;
  logic [7:0] address_q;
  logic       header_byte;
  logic       address_byte;
  logic       data_byte;
  logic       header_match;

  assign header_byte = in_valid_q & (position_q == 2'd0);
  assign address_byte = in_valid_q & (position_q == 2'd1);
  assign data_byte = in_valid_q & (position_q == 2'd2);
  assign header_match = ~in_data_q[7] & (in_data_q[5:0] == NODE_ID);

  always_ff @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position_q <= 2'd0;
      match_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= 8'd0;
    end else begin
      if (!in_valid_q || data_byte) begin
        position_q <= 2'd0;
      end else begin
        position_q <= position_q + 2'd1;
      end
      if (header_byte) begin
        match_q <= header_match;
        write_q <= in_data_q[6];
      end
      if (address_byte) begin
        address_q <= in_data_q;
      end
    end
  end

  logic register_write;
  logic register_read;

  assign register_write = data_byte & match_q & write_q;
  assign register_read = data_byte & match_q & ~write_q;

  // Request state and acknowledges
  logic run_ack_sync;
  logic cfg_ack_sync;
  logic const_ack_sync;
  logic snap_ack_sync;
  logic run_busy;
  logic cfg_busy;
  logic const_busy;
  logic snap_busy;

  sync_bit u_sync_run_ack (
    .clk(clk),
    .rst_n(ring_rst_n),
    .d(run_ack),
    .q(run_ack_sync)
  );

  sync_bit u_sync_cfg_ack (
    .clk(clk),
    .rst_n(ring_rst_n),
    .d(cfg_ack),
    .q(cfg_ack_sync)
  );

  sync_bit u_sync_const_ack (
    .clk(clk),
    .rst_n(ring_rst_n),
    .d(const_ack),
    .q(const_ack_sync)
  );

  sync_bit u_sync_snap_ack (
    .clk(clk),
    .rst_n(ring_rst_n),
    .d(snap_ack),
    .q(snap_ack_sync)
  );

  assign run_busy = run_req | run_ack_sync;
  assign cfg_busy = cfg_req | cfg_ack_sync;
  assign const_busy = const_req | const_ack_sync;
  assign snap_busy = snap_req | snap_ack_sync;

  logic command_write;
  logic run_command;
  logic const_command;

  assign command_write = register_write & (address_q == ADDR_COMMAND);
  assign run_command = in_data_q[CMD_START] | in_data_q[CMD_STOP];
  assign const_command = in_data_q[CMD_CONST_WRITE] | in_data_q[CMD_CONST_READ];

  // Each request is raised by its command while idle and dropped once the
  // acknowledge has risen. Busy lasts until the acknowledge has fallen.
  always_ff @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      run_req <= 1'b0;
      run_level <= 1'b0;
      cfg_req <= 1'b0;
      const_req <= 1'b0;
      const_write <= 1'b0;
      snap_req <= 1'b0;
    end else begin
      if (command_write && run_command && !run_busy) begin
        run_req <= 1'b1;
        run_level <= ~in_data_q[CMD_STOP];
      end else if (run_ack_sync) begin
        run_req <= 1'b0;
      end

      if (command_write && in_data_q[CMD_COMMIT] && !cfg_busy) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end

      if (command_write && const_command && !const_busy) begin
        const_req <= 1'b1;
        const_write <= in_data_q[CMD_CONST_WRITE];
      end else if (const_ack_sync) begin
        const_req <= 1'b0;
      end

      if (command_write && in_data_q[CMD_SNAPSHOT] && !snap_busy) begin
        snap_req <= 1'b1;
      end else if (snap_ack_sync) begin
        snap_req <= 1'b0;
      end
    end
  end

  // Configuration registers, held while a commit is busy
  logic config_write;

  assign config_write = register_write & ~cfg_busy;

  always_ff @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_m <= 7'd16;
      cfg_n <= 16'd1;
      cfg_mu <= 4'd8;
      cfg_low <= 16'h0000;
      cfg_high <= 16'hFFFF;
    end else if (config_write) begin
      case (address_q)
        ADDR_M: cfg_m <= in_data_q[6:0];
        ADDR_N_LOW: cfg_n[7:0] <= in_data_q;
        ADDR_N_HIGH: cfg_n[15:8] <= in_data_q;
        ADDR_MU: cfg_mu <= in_data_q[3:0];
        ADDR_LOW_BOUND_LOW: cfg_low[7:0] <= in_data_q;
        ADDR_LOW_BOUND_HIGH: cfg_low[15:8] <= in_data_q;
        ADDR_HIGH_BOUND_LOW: cfg_high[7:0] <= in_data_q;
        ADDR_HIGH_BOUND_HIGH: cfg_high[15:8] <= in_data_q;
        default: ;
      endcase
    end
  end

  // Constant address and word, held while a constant request is busy. The
  // word also takes the readback from core when a read is acknowledged.
  logic        const_data_write;
  logic        const_read_done;
  logic [63:0] const_data_cdc_q;

  assign const_data_write = register_write & ~const_busy & (address_q[7:3] == ADDR_CONST_DATA);
  assign const_read_done = const_req & const_ack_sync & ~const_write;

  always_ff @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      const_addr <= 9'd0;
    end else if (register_write && !const_busy) begin
      if (address_q == ADDR_CONST_ADDR_LOW) begin
        const_addr[7:0] <= in_data_q;
      end else if (address_q == ADDR_CONST_ADDR_HIGH) begin
        const_addr[8] <= in_data_q[0];
      end
    end
  end

  always_ff @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      const_data_cdc_q <= 64'd0;
    end else if (const_read_done) begin
      const_data_cdc_q <= const_rdata;
    end else if (const_data_write) begin
      for (int index = 0; index < 8; index++) begin
        if (address_q[2:0] == 3'(index)) begin
          const_data_cdc_q[index*8 +: 8] <= in_data_q;
        end
      end
    end
  end

  assign const_data = const_data_cdc_q;

  // Snapshot registers
  logic [3:0] status_cdc_q;
  logic [7:0] frame_errors_cdc_q;
  logic [7:0] dumps_dropped_cdc_q;
  logic [7:0] integrations_abandoned_cdc_q;
  logic [7:0] dumps_offered_cdc_q;

  always_ff @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_cdc_q <= 4'd0;
      frame_errors_cdc_q <= 8'd0;
      dumps_dropped_cdc_q <= 8'd0;
      integrations_abandoned_cdc_q <= 8'd0;
      dumps_offered_cdc_q <= 8'd0;
    end else if (snap_req && snap_ack_sync) begin
      status_cdc_q <= snap_status;
      frame_errors_cdc_q <= snap_frame_errors;
      dumps_dropped_cdc_q <= snap_dumps_dropped;
      integrations_abandoned_cdc_q <= snap_integrations_abandoned;
      dumps_offered_cdc_q <= snap_dumps_offered;
    end
  end

  // Read data
  logic [7:0] read_value;

  always_comb begin
    read_value = 8'h00;
    if (address_q[7:3] == ADDR_CONST_DATA) begin
      for (int index = 0; index < 8; index++) begin
        if (address_q[2:0] == 3'(index)) begin
          read_value = const_data_cdc_q[index*8 +: 8];
        end
      end
    end else begin
      case (address_q)
        ADDR_ID: read_value = BLOCK_ID;
        ADDR_BUSY: read_value = {4'd0, snap_busy, const_busy, cfg_busy, run_busy};
        ADDR_M: read_value = {1'b0, cfg_m};
        ADDR_N_LOW: read_value = cfg_n[7:0];
        ADDR_N_HIGH: read_value = cfg_n[15:8];
        ADDR_MU: read_value = {4'd0, cfg_mu};
        ADDR_LOW_BOUND_LOW: read_value = cfg_low[7:0];
        ADDR_LOW_BOUND_HIGH: read_value = cfg_low[15:8];
        ADDR_HIGH_BOUND_LOW: read_value = cfg_high[7:0];
        ADDR_HIGH_BOUND_HIGH: read_value = cfg_high[15:8];
        ADDR_CONST_ADDR_LOW: read_value = const_addr[7:0];
        ADDR_CONST_ADDR_HIGH: read_value = {7'd0, const_addr[8]};
        ADDR_STATUS: read_value = {4'd0, status_cdc_q};
        ADDR_FRAME_ERRORS: read_value = frame_errors_cdc_q;
        ADDR_DUMPS_DROPPED: read_value = dumps_dropped_cdc_q;
        ADDR_INTEGRATIONS_ABANDONED: read_value = integrations_abandoned_cdc_q;
        ADDR_DUMPS_OFFERED: read_value = dumps_offered_cdc_q;
        default: read_value = 8'h00;
      endcase
    end
  end

  // Ring output, one cycle after the pins
  always_ff @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid_q;
      if (header_byte && header_match) begin
        ring_out_data <= {1'b1, in_data_q[6:0]};
      end else if (register_read) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= in_data_q;
      end
    end
  end

endmodule
