// Core side of one four-phase request from the ring.
// The synchronized request is taken only while the acknowledge is low, and its
// held data is captured at once. The request must then stay high for
// CONFIRM_CYCLES more cycles before the work starts, so data cleared by a ring
// reset is never used. The acknowledge rises when the work is done and falls
// after the request, and work whose request was withdrawn after that check is
// finished without an acknowledge.

module request_responder #(
  parameter int CONFIRM_CYCLES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  input  logic done,
  output logic capture,
  output logic active,
  output logic ack
);

  localparam int WAIT_BITS = (CONFIRM_CYCLES > 1) ? $clog2(CONFIRM_CYCLES + 1) : 1;

  logic                 req_sync;
  logic                 pending_q;
  logic [WAIT_BITS-1:0] wait_q;
  logic                 withdrawn_q;
  logic                 ack_q;

  sync_bit u_sync_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_sync)
  );

  assign capture = req_sync & ~pending_q & ~ack_q;
  assign active = pending_q & (wait_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      wait_q <= '0;
      withdrawn_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (capture) begin
        pending_q <= 1'b1;
        wait_q <= WAIT_BITS'(CONFIRM_CYCLES);
        withdrawn_q <= 1'b0;
      end else if (pending_q && wait_q != '0) begin
        wait_q <= wait_q - WAIT_BITS'(1);
        if (!req_sync) begin
          pending_q <= 1'b0;
        end
      end else if (pending_q) begin
        if (!req_sync) begin
          withdrawn_q <= 1'b1;
        end
        if (done) begin
          pending_q <= 1'b0;
          ack_q <= req_sync & ~withdrawn_q;
        end
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign ack = ack_q;

endmodule
