// Rounds a non-negative integer to the sum format {e[5:0], m[25:0]}

module sum_convert #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [31:0]      word
);

  localparam int COUNT_WIDTH = $clog2(WIDTH);

  logic [COUNT_WIDTH-1:0] leading_zeros;
  logic                   wide;
  logic [WIDTH-1:0]       normalized;
  logic [25:0]            truncated;
  logic                   round_bit;
  logic                   sticky;
  logic [26:0]            rounded;
  logic [5:0]             exponent;
  logic [25:0]            mantissa;

  // Leading one
  always_comb begin
    leading_zeros = '0;
    for (int index = 0; index < WIDTH; index++) begin
      if (value[index]) begin
        leading_zeros = COUNT_WIDTH'(WIDTH - 1 - index);
      end
    end
  end

  // Normalize and round to nearest even
  assign wide = |value[WIDTH-1:26];
  assign normalized = value << leading_zeros;
  assign truncated = normalized[WIDTH-1 -: 26];
  assign round_bit = normalized[WIDTH-27];
  assign sticky = |normalized[WIDTH-28:0];
  assign rounded = {1'b0, truncated} + {26'd0, round_bit & (sticky | truncated[0])};

  // Carry out of the mantissa
  assign exponent = 6'(WIDTH - 26) - 6'(leading_zeros) + {5'd0, rounded[26]};
  assign mantissa = rounded[26] ? rounded[26:1] : rounded[25:0];

  assign word = wide ? {exponent, mantissa} : {6'd0, value[25:0]};

endmodule
