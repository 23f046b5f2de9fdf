// Adds two sum-format words, rounding the exact sum once to nearest even

module sum_adder (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic [31:0] larger;
  logic [31:0] smaller;
  logic [5:0]  difference;
  logic [4:0]  shift;
  logic [53:0] aligned;
  logic [26:0] total;
  logic [25:0] truncated;
  logic        round_bit;
  logic        sticky;
  logic [26:0] rounded;
  logic [5:0]  exponent;
  logic [25:0] mantissa;

  // Order by value, which is the order of the words
  assign larger = (a >= b) ? a : b;
  assign smaller = (a >= b) ? b : a;

  // Align the smaller mantissa, keeping two guard bits and a sticky bit.
  // Beyond 28 places every bit of it lands in the sticky bit.
  assign difference = larger[31:26] - smaller[31:26];
  assign shift = (difference > 6'd28) ? 5'd28 : difference[4:0];
  assign aligned = {smaller[25:0], 28'd0} >> shift;

  // At most one place of carry, since both operands are non-negative
  assign total = {1'b0, larger[25:0]} + {1'b0, aligned[53:28]};

  always_comb begin
    if (total[26]) begin
      truncated = total[26:1];
      round_bit = total[0];
      sticky = |aligned[27:0];
    end else begin
      truncated = total[25:0];
      round_bit = aligned[27];
      sticky = |aligned[26:0];
    end
  end

  // Round to nearest even. A carry out of the mantissa gives 2^25 with the
  // next exponent.
  assign rounded = {1'b0, truncated} + {26'd0, round_bit & (sticky | truncated[0])};
  assign exponent = larger[31:26] + {5'd0, total[26]} + {5'd0, rounded[26]};
  assign mantissa = rounded[26] ? rounded[26:1] : rounded[25:0];

  assign sum = {exponent, mantissa};

endmodule
