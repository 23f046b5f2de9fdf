// Spectral kurtosis. Each sideband-bin's power p = |z|^2 and its square are
// rounded to the sum format and added into S1 and S2 in u_psum_ram and
// u_sqsum_ram (read on port A, written on port B three cycles later), or
// written as they are in the first spectrum of a sub-integration. In the last
// spectrum the updated sums go through the estimator, whose registers have
// their own clock gate that runs only while a last-spectrum bin is inside.

module kurtosis
  import mollymawk_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_gated,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic                 zb_valid,
  input  logic [9:0]           zb_addr,
  input  logic [TAG_WIDTH-1:0] zb_tags,
  input  logic signed [15:0]   zb_z_re,
  input  logic signed [15:0]   zb_z_im,

  input  logic [6:0]           cfg_m_new,
  input  logic [15:0]          cfg_low_new,
  input  logic [15:0]          cfg_high_new,
  input  logic                 cfg_apply_now,

  output logic                 psum_read_enable,
  output logic [9:0]           psum_read_addr,
  input  logic [31:0]          psum_read_data,
  output logic                 psum_write_enable,
  output logic [9:0]           psum_write_addr,
  output logic [31:0]          psum_write_data,
  output logic                 sqsum_read_enable,
  output logic [9:0]           sqsum_read_addr,
  input  logic [31:0]          sqsum_read_data,
  output logic                 sqsum_write_enable,
  output logic [9:0]           sqsum_write_addr,
  output logic [31:0]          sqsum_write_data,

  output logic                 kb_valid,
  output logic [9:0]           kb_addr,
  output logic [TAG_WIDTH-1:0] kb_tags,
  output logic [31:0]          kb_s1,
  output logic                 kb_flag,
  output logic                 cfg_switched,
  output logic                 busy
);

  localparam int STAGES = 7;

  // Valid, address and tags by stage
  logic [STAGES:1]                valid_q;
  logic [STAGES:1][9:0]           addr_q;
  logic [STAGES:1][TAG_WIDTH-1:0] tags_q;

  logic signed [31:0] square_re;
  logic signed [31:0] square_im;
  logic [31:0] power;
  logic [31:0] power_word;
  logic [31:0] power_1_q;
  logic [31:0] power_2_q;
  logic [31:0] power_3_q;
  logic [51:0] square_2_q;
  logic [31:0] square_word;
  logic [31:0] squared_power;
  logic [31:0] squared_power_3_q;
  logic [31:0] old_s1;
  logic [31:0] old_s2;
  logic [31:0] new_s1;
  logic [31:0] new_s2;
  logic [31:0] s1_4_q;
  logic [31:0] s2_4_q;
  logic [31:0] s1_5_q;
  logic [31:0] s1_6_q;
  logic [31:0] s1_7_q;

  logic [6:0]  m_count_q;
  logic [15:0] low_q;
  logic [15:0] high_q;
  logic        load_m_count;
  logic        load_bounds;
  logic        switched_q;

  logic        estimator_enable;
  logic        clk_estimator;
  logic        flag;

  // Stage bookkeeping
  always_ff @(posedge clk_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], zb_valid};
    end
  end

  always_ff @(posedge clk_gated) begin
    addr_q <= {addr_q[STAGES-1:1], zb_addr};
    tags_q <= {tags_q[STAGES-1:1], zb_tags};
  end

  // Stage 1: P, the power |z|^2 in the sum format
  assign square_re = zb_z_re * zb_z_re;
  assign square_im = zb_z_im * zb_z_im;
  assign power = square_re + square_im;

  sum_convert #(
    .WIDTH(32)
  ) u_power_convert (
    .value(power),
    .word(power_word)
  );

  always_ff @(posedge clk_gated) begin
    power_1_q <= power_word;
  end

  // Sum reads, timed for stage 3
  assign psum_read_enable = valid_q[1] & !tags_q[1][TAG_FIRST];
  assign psum_read_addr = addr_q[1];
  assign sqsum_read_enable = valid_q[1] & !tags_q[1][TAG_FIRST];
  assign sqsum_read_addr = addr_q[1];

  // Stage 2: exact square of the mantissa of P
  always_ff @(posedge clk_gated) begin
    square_2_q <= 52'(power_1_q[25:0]) * 52'(power_1_q[25:0]);
    power_2_q <= power_1_q;
  end

  // Stage 3: Q in the sum format. A P with e > 0 has a mantissa of 26
  // bits, so its square has 51 or 52 and converts with a nonzero exponent,
  // to which the 2e of P is then added.
  sum_convert #(
    .WIDTH(52)
  ) u_square_convert (
    .value(square_2_q),
    .word(square_word)
  );

  assign squared_power = {square_word[31:26] + {power_2_q[30:26], 1'b0}, square_word[25:0]};

  always_ff @(posedge clk_gated) begin
    squared_power_3_q <= squared_power;
    power_3_q <= power_2_q;
  end

  // Stage 4: S1 and S2, written back from this stage
  assign old_s1 = tags_q[3][TAG_FIRST] ? 32'd0 : psum_read_data;
  assign old_s2 = tags_q[3][TAG_FIRST] ? 32'd0 : sqsum_read_data;

  sum_adder u_power_adder (
    .a(old_s1),
    .b(power_3_q),
    .sum(new_s1)
  );

  sum_adder u_square_adder (
    .a(old_s2),
    .b(squared_power_3_q),
    .sum(new_s2)
  );

  always_ff @(posedge clk_gated) begin
    s1_4_q <= new_s1;
    s2_4_q <= new_s2;
  end

  assign psum_write_enable = valid_q[4];
  assign psum_write_addr = addr_q[4];
  assign psum_write_data = s1_4_q;
  assign sqsum_write_enable = valid_q[4];
  assign sqsum_write_addr = addr_q[4];
  assign sqsum_write_data = s2_4_q;

  // Estimator configuration. M is used on leaving stage 4 and the bounds on
  // leaving stage 5, so each is loaded as the configuration bin enters that
  // stage.
  assign load_m_count = valid_q[3] & tags_q[3][TAG_CFG_LOAD];
  assign load_bounds = valid_q[4] & tags_q[4][TAG_CFG_LOAD];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      m_count_q <= 7'd16;
      low_q <= 16'h0000;
      high_q <= 16'hFFFF;
      switched_q <= 1'b0;
    end else begin
      if (cfg_apply_now || load_m_count) begin
        m_count_q <= cfg_m_new;
      end
      if (cfg_apply_now || load_bounds) begin
        low_q <= cfg_low_new;
        high_q <= cfg_high_new;
      end
      switched_q <= load_bounds;
    end
  end

  assign cfg_switched = switched_q;

  // Estimator clock gate: on while a last-spectrum bin is in stage 4, which
  // feeds the estimator, or in stages 5 and 6 inside it
  assign estimator_enable = (valid_q[4] & tags_q[4][TAG_LAST]) | (valid_q[5] & tags_q[5][TAG_LAST]) | (valid_q[6] & tags_q[6][TAG_LAST]);

  clock_gate u_gate_estimator (
    .clk(clk),
    .enable(estimator_enable),
    .test_enable(scan_en),
    .gated_clk(clk_estimator)
  );

  // Stages 5 to 7: estimator
  estimator_compare u_estimator (
    .clk(clk_estimator),
    .s1(s1_4_q),
    .s2(s2_4_q),
    .m_count(m_count_q),
    .low(low_q),
    .high(high_q),
    .flag(flag)
  );

  always_ff @(posedge clk_estimator) begin
    s1_5_q <= s1_4_q;
    s1_6_q <= s1_5_q;
    s1_7_q <= s1_6_q;
  end

  // The estimator's shift range holds only for S1 and S2 of one
  // sub-integration, which every last spectrum must see. The check waits for
  // a valid bin, so the unknown state before reset is never judged.
  always_ff @(posedge clk_gated) begin
    if (valid_q[4] && tags_q[4][TAG_LAST]) begin
      estimator_range : assert (8'(s2_4_q[31:26]) - 8'({s1_4_q[31:26], 1'b0}) <= 8'd27);
    end
  end

  assign kb_valid = valid_q[7];
  assign kb_addr = addr_q[7];
  assign kb_tags = tags_q[7];
  assign kb_s1 = s1_7_q;
  assign kb_flag = flag;

  // Activity for the datapath clock gate
  assign busy = |valid_q;

endmodule
