// Reset synchronizer, with asynchronous or synchronous assertion

module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        meta_q <= 1'b0;
        sync_q <= 1'b0;
      end else begin
        meta_q <= 1'b1;
        sync_q <= meta_q;
      end
    end
  end else begin : g_sync
    // The pin is sampled like data, so the output changes only just after
    // a clock edge in both directions.
    always_ff @(posedge clk) begin
      meta_q <= rst_in_n;
      sync_q <= meta_q;
    end
  end

  assign rst_out_n = sync_q;

endmodule
