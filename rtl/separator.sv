// Sideband separator. The constant word of a bin is read from u_const_ram as
// the bin arrives, and two cycles later the bin is used twice, for the upper
// sideband with c = usb and then for the lower one with c = lsb, giving
// y = I + c Q in units of half an input LSB. The sequencer's constant loads
// share the memory port and come only while the datapath is idle.

module separator
  import mollymawk_pkg::*;
(
  // Unused here, because the constant memory port is a multiplexer of
  // registers that already run on the ungated clock
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 clk_gated,
  input  logic                 core_rst_n,

  input  logic                 bin_valid,
  input  logic [8:0]           bin_index,
  input  logic signed [11:0]   bin_i_re,
  input  logic signed [11:0]   bin_i_im,
  input  logic signed [11:0]   bin_q_re,
  input  logic signed [11:0]   bin_q_im,
  input  logic signed [11:0]   bin_r_re,
  input  logic signed [11:0]   bin_r_im,
  input  logic [TAG_WIDTH-1:0] bin_tags,

  input  logic                 const_load_enable,
  input  logic                 const_load_write,
  input  logic [8:0]           const_load_addr,
  input  logic [63:0]          const_load_data,
  output logic                 const_ram_enable,
  output logic                 const_ram_write,
  output logic [8:0]           const_ram_addr,
  output logic [63:0]          const_ram_wdata,
  input  logic [63:0]          const_ram_rdata,

  output logic                 sb_valid,
  output logic [9:0]           sb_addr,
  output logic [TAG_WIDTH-1:0] sb_tags,
  output logic signed [15:0]   sb_y_re,
  output logic signed [15:0]   sb_y_im,
  output logic signed [11:0]   sb_r_re,
  output logic signed [11:0]   sb_r_im,
  output logic                 busy
);

  logic                 valid_1_q;
  logic [8:0]           index_1_q;
  logic [TAG_WIDTH-1:0] tags_1_q;
  logic signed [11:0]   i_re_1_q;
  logic signed [11:0]   i_im_1_q;
  logic signed [11:0]   q_re_1_q;
  logic signed [11:0]   q_im_1_q;
  logic signed [11:0]   r_re_1_q;
  logic signed [11:0]   r_im_1_q;

  logic                 valid_2_q;
  logic                 second_q;
  logic [8:0]           index_2_q;
  logic [TAG_WIDTH-1:0] tags_2_q;
  logic signed [11:0]   i_re_2_q;
  logic signed [11:0]   i_im_2_q;
  logic signed [11:0]   q_re_2_q;
  logic signed [11:0]   q_im_2_q;
  logic signed [11:0]   r_re_2_q;
  logic signed [11:0]   r_im_2_q;
  logic [31:0]          lower_q;

  logic signed [15:0]   c_re;
  logic signed [15:0]   c_im;
  logic [TAG_WIDTH-1:0] tags;

  logic                 valid_3_q;
  logic [9:0]           addr_3_q;
  logic [TAG_WIDTH-1:0] tags_3_q;
  logic signed [27:0]   re_re_3_q;
  logic signed [27:0]   im_im_3_q;
  logic signed [27:0]   re_im_3_q;
  logic signed [27:0]   im_re_3_q;
  logic signed [11:0]   i_re_3_q;
  logic signed [11:0]   i_im_3_q;
  logic signed [11:0]   r_re_3_q;
  logic signed [11:0]   r_im_3_q;

  logic signed [29:0]   sum_re;
  logic signed [29:0]   sum_im;

  logic                 valid_4_q;
  logic [9:0]           addr_4_q;
  logic [TAG_WIDTH-1:0] tags_4_q;
  logic signed [15:0]   y_re_4_q;
  logic signed [15:0]   y_im_4_q;
  logic signed [11:0]   r_re_4_q;
  logic signed [11:0]   r_im_4_q;

  // Constant memory port
  assign const_ram_enable = const_load_enable | bin_valid;
  assign const_ram_write = const_load_enable & const_load_write;
  assign const_ram_addr = const_load_enable ? const_load_addr : bin_index;
  assign const_ram_wdata = const_load_data;

  // Valid bits
  always_ff @(posedge clk_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      second_q <= 1'b0;
      valid_3_q <= 1'b0;
      valid_4_q <= 1'b0;
    end else begin
      valid_1_q <= bin_valid;
      valid_2_q <= valid_1_q;
      second_q <= valid_2_q;
      valid_3_q <= valid_2_q | second_q;
      valid_4_q <= valid_3_q;
    end
  end

  // Stage 1: the constant is being read
  always_ff @(posedge clk_gated) begin
    index_1_q <= bin_index;
    tags_1_q <= bin_tags;
    i_re_1_q <= bin_i_re;
    i_im_1_q <= bin_i_im;
    q_re_1_q <= bin_q_re;
    q_im_1_q <= bin_q_im;
    r_re_1_q <= bin_r_re;
    r_im_1_q <= bin_r_im;
  end

  // Stage 2: held for both sidebands. The lower half of the constant is
  // kept for the second cycle, because the read word is certain at the
  // wrapper output for one cycle only.
  always_ff @(posedge clk_gated) begin
    if (valid_1_q) begin
      index_2_q <= index_1_q;
      tags_2_q <= tags_1_q;
      i_re_2_q <= i_re_1_q;
      i_im_2_q <= i_im_1_q;
      q_re_2_q <= q_re_1_q;
      q_im_2_q <= q_im_1_q;
      r_re_2_q <= r_re_1_q;
      r_im_2_q <= r_im_1_q;
    end
    if (valid_2_q) begin
      lower_q <= const_ram_rdata[63:32];
    end
  end

  // Stage 3: the four products of c Q with the sideband's constant
  assign c_re = second_q ? lower_q[15:0] : const_ram_rdata[15:0];
  assign c_im = second_q ? lower_q[31:16] : const_ram_rdata[31:16];

  // Configuration loads ride on sideband-bin 0 only
  always_comb begin
    tags = tags_2_q;
    tags[TAG_CFG_LOAD] = tags_2_q[TAG_CFG_LOAD] & !second_q;
  end

  always_ff @(posedge clk_gated) begin
    addr_3_q <= {index_2_q, second_q};
    tags_3_q <= tags;
    re_re_3_q <= c_re * q_re_2_q;
    im_im_3_q <= c_im * q_im_2_q;
    re_im_3_q <= c_re * q_im_2_q;
    im_re_3_q <= c_im * q_re_2_q;
    i_re_3_q <= i_re_2_q;
    i_im_3_q <= i_im_2_q;
    r_re_3_q <= r_re_2_q;
    r_im_3_q <= r_im_2_q;
  end

  // Stage 4: y = (I 2^14 + c Q + 2^12) >>> 13
  assign sum_re = (30'(i_re_3_q) <<< 14) + 30'(re_re_3_q) - 30'(im_im_3_q) + 30'sd4096;
  assign sum_im = (30'(i_im_3_q) <<< 14) + 30'(re_im_3_q) + 30'(im_re_3_q) + 30'sd4096;

  always_ff @(posedge clk_gated) begin
    addr_4_q <= addr_3_q;
    tags_4_q <= tags_3_q;
    y_re_4_q <= 16'(sum_re >>> 13);
    y_im_4_q <= 16'(sum_im >>> 13);
    r_re_4_q <= r_re_3_q;
    r_im_4_q <= r_im_3_q;
  end

  assign sb_valid = valid_4_q;
  assign sb_addr = addr_4_q;
  assign sb_tags = tags_4_q;
  assign sb_y_re = y_re_4_q;
  assign sb_y_im = y_im_4_q;
  assign sb_r_re = r_re_4_q;
  assign sb_r_im = r_im_4_q;

  assign busy = valid_1_q | valid_2_q | second_q | valid_3_q | valid_4_q;

endmodule
