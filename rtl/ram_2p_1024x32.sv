// Two-port 1024x32 SRAM with registered read data

module ram_2p_1024x32 #(
  parameter bit READ_A = 1'b1,
  parameter bit READ_B = 1'b1,
  parameter bit COMMON_CLOCK = 1'b1
) (
  input  logic        a_clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_clk,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [9:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  // A port without a read register leaves its macro output unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK(a_clk),
    .A_MEN(a_enable),
    .A_WEN(a_enable & a_write),
    .A_REN(a_enable & ~a_write),
    .A_ADDR(a_addr),
    .A_DIN(a_wdata),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(b_clk),
    .B_MEN(b_enable),
    .B_WEN(b_enable & b_write),
    .B_REN(b_enable & ~b_write),
    .B_ADDR(b_addr),
    .B_DIN(b_wdata),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(10'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // Read data registers, straight at the macro outputs
  if (READ_A) begin : g_read_a
    logic [31:0] a_rdata_q;

    always_ff @(posedge a_clk) begin
      a_rdata_q <= a_dout;
    end

    assign a_rdata = a_rdata_q;
  end else begin : g_no_read_a
    assign a_rdata = 32'd0;
  end

  if (READ_B) begin : g_read_b
    logic [31:0] b_rdata_q;

    always_ff @(posedge b_clk) begin
      b_rdata_q <= b_dout;
    end

    assign b_rdata = b_rdata_q;
  end else begin : g_no_read_b
    assign b_rdata = 32'd0;
  end

  // The macro has no collision logic, so one address is never read on one
  // port and written on the other in the same cycle.
  if (COMMON_CLOCK) begin : g_collision_check
    always_ff @(posedge a_clk) begin
      if (a_enable && b_enable && (a_write != b_write)) begin
        one_port_writes : assert (a_addr != b_addr);
      end
    end
  end

endmodule
