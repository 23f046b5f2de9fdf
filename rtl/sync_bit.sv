// Two-flop synchronizer for one bit

module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta_q;
  logic sync_q;
  logic taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= taken;
      sync_q <= meta_q;
    end
  end

  assign q = sync_q;

`ifdef SYNC_LATE_HOOK
  // The second outcome of the crossing windows must be simulated, so the bench may delay d by one edge here
  sync_late u_late (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .first(meta_q),
    .taken(taken)
  );
`else
  assign taken = d;
`endif

endmodule
