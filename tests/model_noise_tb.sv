// Flag rate of the model's kurtosis stage on Gaussian noise, against the
// design rate of the bounds
//
// The design rate is that of the ideal estimator on continuous complex Gaussian
// samples. At each mean power the model sums quantized samples in the 32-bit
// sum format, and we also evaluate the same samples exactly, so a difference
// can be told from the effect of the 16-bit clamp on z at the top powers.
// +sums=fixed replaces the sum format with the fixed 32-bit scaling that the
// plan first had, which must make this check fail.
module model_noise_tb;
  import mollymawk_model_pkg::*;

  localparam int LEVELS = 9;
  localparam real TWO_PI = 6.283185307179586;

  longint unsigned state;
  bit fixed_sums;
  int failures;
  int compared;

  function automatic longint unsigned next_random();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic real uniform();
    return (real'(next_random() >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  // One complex Gaussian sample with unit power
  function automatic void gaussian(output real re, output real im);
    real radius;
    real angle;
    radius = $sqrt(-$ln(uniform()));
    angle = TWO_PI * uniform();
    re = radius * $cos(angle);
    im = radius * $sin(angle);
  endfunction

  function automatic bit outside(int m, real s1, real s2, int low, int high);
    real ratio;
    ratio = m * s2 / (s1 * s1);
    return ratio * 4096.0 > high || ratio * 4096.0 < low;
  endfunction

  function automatic real design_rate(int m, int low, int high, int trials);
    int flagged;
    real re;
    real im;
    real p;
    real s1;
    real s2;
    flagged = 0;
    for (int t = 0; t < trials; t++) begin
      s1 = 0.0;
      s2 = 0.0;
      for (int k = 0; k < m; k++) begin
        gaussian(re, im);
        p = re * re + im * im;
        s1 += p;
        s2 += p * p;
      end
      flagged += outside(m, s1, s2, low, high);
    end
    return real'(flagged) / trials;
  endfunction

  // Sums of the plan's first version: p shifted by 5 and p^2 by 36 into 32 bits
  function automatic int fixed_side(int m, wide_t s1, wide_t s2, int low, int high);
    wide_t left;
    wide_t square;
    left = wide_t'(m) * (s2 << 36) * 4096;
    square = (s1 << 5) * (s1 << 5);
    if (left > wide_t'(high) * square)
      return 1;
    if (left < wide_t'(low) * square)
      return -1;
    return 0;
  endfunction

  task automatic level(int m, int low, int high, int power_log2, int trials, real expected, real expected_error);
    int model_flags;
    int exact_flags;
    int disagreements;
    int clipped;
    real scale;
    real re;
    real im;
    real rate;
    real exact_rate;
    real allowed;
    int z_re;
    int z_im;
    wide_t p;
    logic [31:0] power;
    logic [31:0] square;
    logic [31:0] s1;
    logic [31:0] s2;
    wide_t exact1;
    wide_t exact2;
    wide_t fixed1;
    wide_t fixed2;
    int side;
    bit model_flag;
    bit exact_flag;

    model_flags = 0;
    exact_flags = 0;
    disagreements = 0;
    clipped = 0;
    scale = $sqrt(2.0 ** power_log2);
    for (int t = 0; t < trials; t++) begin
      exact1 = 0;
      exact2 = 0;
      fixed1 = 0;
      fixed2 = 0;
      for (int k = 0; k < m; k++) begin
        gaussian(re, im);
        z_re = int'(clamp(longint'(re * scale), -32768, 32767));
        z_im = int'(clamp(longint'(im * scale), -32768, 32767));
        clipped += (z_re == -32768 || z_re == 32767) + (z_im == -32768 || z_im == 32767);
        powers(z_re, z_im, power, square);
        if (k == 0) begin
          s1 = power;
          s2 = square;
        end else begin
          s1 = sum_add(s1, power);
          s2 = sum_add(s2, square);
        end
        p = wide_t'(longint'(z_re) * z_re + longint'(z_im) * z_im);
        exact1 += p;
        exact2 += p * p;
        fixed1 += p >> 5;
        fixed2 += (p * p) >> 36;
      end
      if (fixed_sums)
        side = fixed_side(m, fixed1, fixed2, low, high);
      else
        side = estimator_side(m, s1, s2, low, high);
      model_flag = side != 0;
      exact_flag = (wide_t'(m) * exact2 * 4096 > wide_t'(high) * exact1 * exact1) ||
                   (wide_t'(m) * exact2 * 4096 < wide_t'(low) * exact1 * exact1);
      model_flags += model_flag;
      exact_flags += exact_flag;
      disagreements += model_flag != exact_flag;
    end

    rate = real'(model_flags) / trials;
    exact_rate = real'(exact_flags) / trials;
    allowed = 5.0 * $sqrt(expected * (1.0 - expected) / trials + expected_error * expected_error);
    $display("M %2d  power 2^%0d  flag rate %7.4f%%  exact %7.4f%%  design %7.4f%%  differ %0d  clamped %0.4f%%",
             m, power_log2, 100.0 * rate, 100.0 * exact_rate, 100.0 * expected, disagreements,
             100.0 * clipped / (2.0 * m * trials));

    // The format may move a decision only where the estimator sits on a bound
    compared++;
    if (disagreements * 1000 > trials) begin
      failures++;
      $display("ERROR: M %0d power 2^%0d: %0d of %0d decisions differ from exact sums", m, power_log2, disagreements, trials);
    end

    // Where the clamp leaves the noise Gaussian, the rate is the design rate
    if (clipped * 10000 <= 2 * m * trials) begin
      compared++;
      if (rate > expected + allowed || rate < expected - allowed) begin
        failures++;
        $display("ERROR: M %0d power 2^%0d: flag rate %0.4f%% against a design rate of %0.4f%% +- %0.4f%%",
                 m, power_log2, 100.0 * rate, 100.0 * expected, 100.0 * allowed);
      end
    end
  endtask

  task automatic sweep(int m, int low, int high, int trials, int design_trials);
    real expected;
    real expected_error;
    expected = design_rate(m, low, high, design_trials);
    expected_error = $sqrt(expected * (1.0 - expected) / design_trials);
    $display("M %2d  bounds 0x%04h 0x%04h  design rate %0.4f%% from %0d ideal trials", m, low, high, 100.0 * expected, design_trials);
    for (int l = 0; l < LEVELS; l++)
      level(m, low, high, 14 + 2 * l, trials, expected, expected_error);
  endtask

  initial begin
    string sums;
    longint unsigned seed;
    failures = 0;
    compared = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = 64'h9E3779B97F4A7C15 ^ seed;
    fixed_sums = $value$plusargs("sums=%s", sums) && sums == "fixed";

    // Bounds near the 0.5% tails of each side
    sweep(16, 16'h1400, 16'h3800, 20000, 100000);
    sweep(64, 16'h1880, 16'h2D00, 6000, 30000);

    if (compared == 0 || failures > 0)
      $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

endmodule
