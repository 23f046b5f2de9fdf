// Science bus pass-through: three register stages on clk_fmt

module passthrough (
  input  logic         clk,
  input  logic         fmt_rst_n,
  input  logic [128:0] pt_in_data,
  output logic [128:0] pt_out_data
);

  logic [128:0] stage1_q;
  logic [128:0] stage2_q;
  logic [128:0] stage3_q;

  always_ff @(posedge clk or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
      stage3_q <= '0;
    end else begin
      stage1_q <= pt_in_data;
      stage2_q <= stage1_q;
      stage3_q <= stage2_q;
    end
  end

  assign pt_out_data = stage3_q;

endmodule
