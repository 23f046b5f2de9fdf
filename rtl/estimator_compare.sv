// Flags a sideband-bin whose M S2 / S1^2 lies outside the bounds L and H,
// comparing exactly as integers scaled by powers of two. W = M m2 2^12 at
// 2^e2 is set against H m1^2 and L m1^2 at 2^(2 e1), so we shift W left by
// e2 - 2 e1 and subtract each bound product from it. The flag is registered
// three cycles after the sums.

module estimator_compare (
  input  logic        clk,
  input  logic [31:0] s1,
  input  logic [31:0] s2,
  input  logic [6:0]  m_count,
  input  logic [15:0] low,
  input  logic [15:0] high,
  output logic        flag
);

  logic [32:0]        scaled;
  logic [4:0]         shift;

  logic [51:0]        square_q;
  logic [71:0]        whole_q;
  logic [71:0]        whole_2_q;
  logic [67:0]        high_square_q;
  logic [67:0]        low_square_q;

  logic signed [72:0] above_high;
  logic signed [72:0] above_low;

  // Stage 1: m1 squared and the left side placed. Because S2 lies between
  // S1^2 / 64 and S1^2, e2 - 2 e1 is always 0 to 27, which bounds the shift
  // and keeps the left side whole and below 2^72.
  assign scaled = 33'(m_count) * 33'(s2[25:0]);
  assign shift = 5'(s2[31:26] - {s1[31:26], 1'b0});

  always_ff @(posedge clk) begin
    square_q <= 52'(s1[25:0]) * 52'(s1[25:0]);
    whole_q <= {27'd0, scaled, 12'd0} << shift;
  end

  // Stage 2: both bound products
  always_ff @(posedge clk) begin
    high_square_q <= 68'(high) * 68'(square_q);
    low_square_q <= 68'(low) * 68'(square_q);
    whole_2_q <= whole_q;
  end

  // Stage 3: exact comparison against both bounds
  assign above_high = 73'(whole_2_q) - 73'(high_square_q);
  assign above_low = 73'(whole_2_q) - 73'(low_square_q);

  always_ff @(posedge clk) begin
    flag <= (above_high > 73'sd0) | (above_low < 73'sd0);
  end

endmodule
