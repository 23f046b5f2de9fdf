// Dump reader that sends the dump buffer as one AXI4-Stream frame on clk_fmt.
// A rising synchronized dump_req starts a frame and raises dump_ack, and words
// 0 to 1,023 are read from port B of the buffer with two cycles of latency.
// Reads are issued only while the skid buffer has room for every read in
// flight, so tready may drop at any time. dump_ack falls once the last word has
// been taken and the request is low.

module dump_reader (
  input  logic        clk,
  input  logic        fmt_rst_n,

  input  logic        dump_req,
  output logic        dump_ack,

  output logic        dump_read_enable,
  output logic [9:0]  dump_read_addr,
  input  logic [31:0] dump_read_data,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int SKID_DEPTH = 4;

  logic dump_req_sync;

  sync_bit u_sync_dump_req (
    .clk(clk),
    .rst_n(fmt_rst_n),
    .d(dump_req),
    .q(dump_req_sync)
  );

  // Frame control
  logic       ack_q;
  logic       reading_q;
  logic       sent_q;
  logic [9:0] read_addr_q;
  logic       start;
  logic       issue;
  logic       space;
  logic       word_taken;

  assign start = dump_req_sync & ~ack_q;
  assign word_taken = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      ack_q <= 1'b0;
      reading_q <= 1'b0;
      sent_q <= 1'b0;
      read_addr_q <= 10'd0;
    end else begin
      if (start) begin
        ack_q <= 1'b1;
        reading_q <= 1'b1;
        sent_q <= 1'b0;
        read_addr_q <= 10'd0;
      end else begin
        if (issue) begin
          read_addr_q <= read_addr_q + 10'd1;
          if (read_addr_q == 10'd1023) begin
            reading_q <= 1'b0;
          end
        end
        if (word_taken && m_axis_tlast) begin
          sent_q <= 1'b1;
        end
        if (sent_q && !dump_req_sync) begin
          ack_q <= 1'b0;
        end
      end
    end
  end

  assign dump_ack = ack_q;

  // Read pipeline: address register, macro, read-data register
  logic issue_q;
  logic issue_last_q;
  logic macro_q;
  logic macro_last_q;
  logic arrive_q;
  logic arrive_last_q;
  logic [9:0] dump_read_addr_q;

  assign issue = reading_q & space;

  always_ff @(posedge clk or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      issue_q <= 1'b0;
      macro_q <= 1'b0;
      arrive_q <= 1'b0;
    end else begin
      issue_q <= issue;
      macro_q <= issue_q;
      arrive_q <= macro_q;
    end
  end

  always_ff @(posedge clk) begin
    dump_read_addr_q <= read_addr_q;
    issue_last_q <= (read_addr_q == 10'd1023);
    macro_last_q <= issue_last_q;
    arrive_last_q <= macro_last_q;
  end

  assign dump_read_enable = issue_q;
  assign dump_read_addr = dump_read_addr_q;

  // Skid buffer
  localparam int POINTER_BITS = $clog2(SKID_DEPTH);

  logic [31:0]             skid_data_q [SKID_DEPTH];
  logic [SKID_DEPTH-1:0]   skid_last_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   skid_count_q;
  logic [POINTER_BITS:0]   in_flight;
  logic                    skid_empty;
  logic                    output_free;
  logic                    skid_push;
  logic                    skid_pop;
  logic                    bypass;

  assign in_flight = {{POINTER_BITS{1'b0}}, issue_q} + {{POINTER_BITS{1'b0}}, macro_q}
                     + {{POINTER_BITS{1'b0}}, arrive_q};
  assign space = (skid_count_q + in_flight) < (POINTER_BITS + 1)'(SKID_DEPTH);
  assign skid_empty = (skid_count_q == '0);
  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign bypass = arrive_q & skid_empty & output_free;
  assign skid_push = arrive_q & ~bypass;
  assign skid_pop = ~skid_empty & output_free;

  always_ff @(posedge clk or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      skid_count_q <= '0;
    end else begin
      if (skid_push) begin
        write_pointer_q <= write_pointer_q + POINTER_BITS'(1);
      end
      if (skid_pop) begin
        read_pointer_q <= read_pointer_q + POINTER_BITS'(1);
      end
      if (skid_push && !skid_pop) begin
        skid_count_q <= skid_count_q + (POINTER_BITS + 1)'(1);
      end else if (skid_pop && !skid_push) begin
        skid_count_q <= skid_count_q - (POINTER_BITS + 1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data_q[write_pointer_q] <= dump_read_data;
      skid_last_q[write_pointer_q] <= arrive_last_q;
    end
  end

  // Stream output registers
  always_ff @(posedge clk or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 32'd0;
      m_axis_tlast <= 1'b0;
    end else if (output_free) begin
      if (skid_pop) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= skid_data_q[read_pointer_q];
        m_axis_tlast <= skid_last_q[read_pointer_q];
      end else if (bypass) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= dump_read_data;
        m_axis_tlast <= arrive_last_q;
      end else begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

endmodule
