// Interference canceller. Each sideband-bin reads its weight from
// u_weight_ram, subtracts w r from y and writes back the sign-error LMS
// update w + 2^-mu csgn(z) conj(r), saturated, one cycle after z. The first
// spectrum after a start takes the stored weight as 0, so no clearing pass
// is needed.

module canceller
  import mollymawk_pkg::*;
#(
  parameter int WEIGHT_WIDTH = 16
) (
  input  logic                 clk_gated,
  input  logic                 core_rst_n,

  input  logic                 sb_valid,
  input  logic [9:0]           sb_addr,
  input  logic [TAG_WIDTH-1:0] sb_tags,
  input  logic signed [15:0]   sb_y_re,
  input  logic signed [15:0]   sb_y_im,
  input  logic signed [11:0]   sb_r_re,
  input  logic signed [11:0]   sb_r_im,

  input  logic [3:0]           cfg_mu_new,
  input  logic                 cfg_apply_now,

  output logic                 weight_read_enable,
  output logic [9:0]           weight_read_addr,
  // The word's upper bits are spare when WEIGHT_WIDTH is below 16
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          weight_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 weight_write_enable,
  output logic [9:0]           weight_write_addr,
  output logic [31:0]          weight_write_data,

  output logic                 zb_valid,
  output logic [9:0]           zb_addr,
  output logic [TAG_WIDTH-1:0] zb_tags,
  output logic signed [15:0]   zb_z_re,
  output logic signed [15:0]   zb_z_im,
  output logic                 busy
);

  localparam int W = WEIGHT_WIDTH;
  localparam int FRACTION = W - 3;
  localparam int PRODUCT_WIDTH = W + 14;
  localparam int STEP_WIDTH = W + 2;

  // Pipeline registers
  logic                 valid_1_q;
  logic                 valid_2_q;
  logic                 valid_3_q;
  logic                 valid_4_q;
  logic [9:0]           addr_1_q;
  logic [9:0]           addr_2_q;
  logic [9:0]           addr_3_q;
  logic [9:0]           addr_4_q;
  logic [TAG_WIDTH-1:0] tags_1_q;
  logic [TAG_WIDTH-1:0] tags_2_q;
  logic [TAG_WIDTH-1:0] tags_3_q;
  logic signed [15:0]   y_re_1_q;
  logic signed [15:0]   y_im_1_q;
  logic signed [15:0]   y_re_2_q;
  logic signed [15:0]   y_im_2_q;
  logic signed [11:0]   r_re_1_q;
  logic signed [11:0]   r_im_1_q;
  logic signed [11:0]   r_re_2_q;
  logic signed [11:0]   r_im_2_q;
  logic signed [11:0]   r_re_3_q;
  logic signed [11:0]   r_im_3_q;
  logic signed [W-1:0]  w_re_3_q;
  logic signed [W-1:0]  w_im_3_q;
  logic signed [15:0]   z_re_3_q;
  logic signed [15:0]   z_im_3_q;
  logic signed [W-1:0]  w_re_4_q;
  logic signed [W-1:0]  w_im_4_q;
  logic [3:0]           mu_q;

  logic signed [W-1:0]             w_re;
  logic signed [W-1:0]             w_im;
  logic signed [PRODUCT_WIDTH-1:0] estimate_re;
  logic signed [PRODUCT_WIDTH-1:0] estimate_im;
  logic signed [PRODUCT_WIDTH-FRACTION-1:0] rounded_re;
  logic signed [PRODUCT_WIDTH-FRACTION-1:0] rounded_im;
  logic signed [17:0]              difference_re;
  logic signed [17:0]              difference_im;
  logic signed [15:0]              z_re;
  logic signed [15:0]              z_im;
  logic signed [13:0]              d_re;
  logic signed [13:0]              d_im;
  logic signed [STEP_WIDTH-1:0]    step_re;
  logic signed [STEP_WIDTH-1:0]    step_im;
  logic signed [STEP_WIDTH-1:0]    updated_re;
  logic signed [STEP_WIDTH-1:0]    updated_im;
  logic signed [W-1:0]             new_w_re;
  logic signed [W-1:0]             new_w_im;

  // Weight read, skipped in first-pass mode where the weight counts as 0
  assign weight_read_enable = sb_valid & !sb_tags[TAG_W_FIRST];
  assign weight_read_addr = sb_addr;

  always_ff @(posedge clk_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      valid_3_q <= 1'b0;
      valid_4_q <= 1'b0;
    end else begin
      valid_1_q <= sb_valid;
      valid_2_q <= valid_1_q;
      valid_3_q <= valid_2_q;
      valid_4_q <= valid_3_q;
    end
  end

  // Stages 1 and 2: wait for the read data
  always_ff @(posedge clk_gated) begin
    addr_1_q <= sb_addr;
    tags_1_q <= sb_tags;
    y_re_1_q <= sb_y_re;
    y_im_1_q <= sb_y_im;
    r_re_1_q <= sb_r_re;
    r_im_1_q <= sb_r_im;
    addr_2_q <= addr_1_q;
    tags_2_q <= tags_1_q;
    y_re_2_q <= y_re_1_q;
    y_im_2_q <= y_im_1_q;
    r_re_2_q <= r_re_1_q;
    r_im_2_q <= r_im_1_q;
  end

  // Stage 3: z = sat16(y - round(w r))
  assign w_re = tags_2_q[TAG_W_FIRST] ? '0 : weight_read_data[W-1:0];
  assign w_im = tags_2_q[TAG_W_FIRST] ? '0 : weight_read_data[2*W-1:W];

  assign estimate_re = w_re * r_re_2_q - w_im * r_im_2_q + (PRODUCT_WIDTH'(1) <<< (FRACTION - 1));
  assign estimate_im = w_re * r_im_2_q + w_im * r_re_2_q + (PRODUCT_WIDTH'(1) <<< (FRACTION - 1));
  assign rounded_re = (PRODUCT_WIDTH-FRACTION)'(estimate_re >>> FRACTION);
  assign rounded_im = (PRODUCT_WIDTH-FRACTION)'(estimate_im >>> FRACTION);
  assign difference_re = 18'(y_re_2_q) - 18'(rounded_re);
  assign difference_im = 18'(y_im_2_q) - 18'(rounded_im);

  always_comb begin
    if (difference_re > 18'sd32767) begin
      z_re = 16'sh7FFF;
    end else if (difference_re < -18'sd32768) begin
      z_re = 16'sh8000;
    end else begin
      z_re = difference_re[15:0];
    end
    if (difference_im > 18'sd32767) begin
      z_im = 16'sh7FFF;
    end else if (difference_im < -18'sd32768) begin
      z_im = 16'sh8000;
    end else begin
      z_im = difference_im[15:0];
    end
  end

  always_ff @(posedge clk_gated) begin
    addr_3_q <= addr_2_q;
    tags_3_q <= tags_2_q;
    z_re_3_q <= z_re;
    z_im_3_q <= z_im;
    r_re_3_q <= r_re_2_q;
    r_im_3_q <= r_im_2_q;
    w_re_3_q <= w_re;
    w_im_3_q <= w_im;
  end

  assign zb_valid = valid_3_q;
  assign zb_addr = addr_3_q;
  assign zb_tags = tags_3_q;
  assign zb_z_re = z_re_3_q;
  assign zb_z_im = z_im_3_q;

  // Step exponent, taken by the first bin of a long integration as it
  // enters stage 3, or at once while the block is idle
  always_ff @(posedge clk_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mu_q <= 4'd8;
    end else if (cfg_apply_now || (valid_2_q && tags_2_q[TAG_CFG_LOAD])) begin
      mu_q <= cfg_mu_new;
    end
  end

  // Stage 4: sign-error update with d = csgn(z) conj(r)
  assign d_re = (z_re_3_q[15] ? -14'(r_re_3_q) : 14'(r_re_3_q)) + (z_im_3_q[15] ? -14'(r_im_3_q) : 14'(r_im_3_q));
  assign d_im = (z_im_3_q[15] ? -14'(r_re_3_q) : 14'(r_re_3_q)) - (z_re_3_q[15] ? -14'(r_im_3_q) : 14'(r_im_3_q));

  assign step_re = (STEP_WIDTH'(d_re) <<< (W - 13)) >>> mu_q;
  assign step_im = (STEP_WIDTH'(d_im) <<< (W - 13)) >>> mu_q;
  assign updated_re = STEP_WIDTH'(w_re_3_q) + step_re;
  assign updated_im = STEP_WIDTH'(w_im_3_q) + step_im;

  always_comb begin
    if (updated_re > STEP_WIDTH'((2 ** (W - 1)) - 1)) begin
      new_w_re = {1'b0, {(W - 1){1'b1}}};
    end else if (updated_re < -STEP_WIDTH'(2 ** (W - 1))) begin
      new_w_re = {1'b1, {(W - 1){1'b0}}};
    end else begin
      new_w_re = updated_re[W-1:0];
    end
    if (updated_im > STEP_WIDTH'((2 ** (W - 1)) - 1)) begin
      new_w_im = {1'b0, {(W - 1){1'b1}}};
    end else if (updated_im < -STEP_WIDTH'(2 ** (W - 1))) begin
      new_w_im = {1'b1, {(W - 1){1'b0}}};
    end else begin
      new_w_im = updated_im[W-1:0];
    end
  end

  always_ff @(posedge clk_gated) begin
    addr_4_q <= addr_3_q;
    w_re_4_q <= new_w_re;
    w_im_4_q <= new_w_im;
  end

  assign weight_write_enable = valid_4_q;
  assign weight_write_addr = addr_4_q;
  assign weight_write_data = 32'({w_im_4_q, w_re_4_q});

  // Activity for the datapath clock gate. A configuration applied while
  // idle must reach mu_q, so it opens the gate for that one cycle.
  assign busy = valid_1_q | valid_2_q | valid_3_q | valid_4_q | cfg_apply_now;

endmodule
