// Checks the reference model against the worked vectors in tests/cases
module model_vectors_tb;
  import mollymawk_model_pkg::*;

  int compared;
  int failed;

  function automatic int open_case(string name);
    int fd;
    fd = $fopen({"tests/cases/", name}, "r");
    if (fd == 0) begin
      $display("ERROR: cannot read tests/cases/%s", name);
      failed++;
    end
    return fd;
  endfunction

  function automatic void check(bit good, string line);
    compared++;
    if (!good) begin
      failed++;
      $display("ERROR: %s", line.substr(0, line.len() - 2));
    end
  endfunction

  task automatic sum_format();
    int fd;
    string line;
    string kind;
    wide_t x;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    fd = open_case("sum_format.txt");
    if (fd == 0)
      return;
    while ($fgets(line, fd)) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if (line[0] == "F") begin
        void'($sscanf(line, "%s %h %h", kind, x, expected));
        check(sum_word(x) == expected, line);
        check(sum_value(expected) <= x ? x - sum_value(expected) <= (sum_value(expected) >> 26) : sum_value(expected) - x <= (sum_value(expected) >> 26), line);
      end else begin
        void'($sscanf(line, "%s %h %h %h", kind, a, b, expected));
        check(sum_add(a, b) == expected, line);
        check(sum_add(b, a) == expected, line);
      end
    end
    $fclose(fd);
  endtask

  task automatic separator();
    int fd;
    string line;
    string kind;
    int v [8];
    int y_re;
    int y_im;
    fd = open_case("separator.txt");
    if (fd == 0)
      return;
    while ($fgets(line, fd)) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s %d %d %d %d %d %d %d %d", kind, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]));
      separate(v[0], v[1], v[2], v[3], v[4], v[5], y_re, y_im);
      check(y_re == v[6] && y_im == v[7], line);
    end
    $fclose(fd);
  endtask

  task automatic canceller();
    int fd;
    string line;
    string kind;
    int v [12];
    int z_re;
    int z_im;
    int w_re;
    int w_im;
    fd = open_case("canceller.txt");
    if (fd == 0)
      return;
    while ($fgets(line, fd)) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d", kind,
                    v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11]));
      cancel(v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], z_re, z_im, w_re, w_im);
      check(z_re == v[8] && z_im == v[9] && w_re == v[10] && w_im == v[11], line);
    end
    $fclose(fd);
  endtask

  task automatic estimator();
    int fd;
    string line;
    string kind;
    int m;
    logic [31:0] s1;
    logic [31:0] s2;
    int low;
    int high;
    int side;
    fd = open_case("estimator.txt");
    if (fd == 0)
      return;
    while ($fgets(line, fd)) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s %d %h %h %h %h %d", kind, m, s1, s2, low, high, side));
      check(estimator_side(m, s1, s2, low, high) == side, line);
    end
    $fclose(fd);
  endtask

  // A whole long integration through the model's sequencing, every bin alike
  task automatic chain();
    int fd;
    string line;
    string kind;
    int width;
    int v [15];
    logic [31:0] expected [2];
    mollymawk_model model;
    settings_t values;
    longint cycle;
    bit good;
    fd = open_case("chain.txt");
    if (fd == 0)
      return;
    while ($fgets(line, fd)) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %h %h", kind, width,
                    v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10],
                    v[11], v[12], v[13], v[14], expected[0], expected[1]));
      model = new(width);
      for (int b = 0; b < BINS; b++)
        model.constant_request(1, b, {16'(v[14]), 16'(v[13]), 16'(v[12]), 16'(v[11])}, 0);
      values.m = v[0];
      values.n = v[1];
      values.mu = v[2];
      values.low = v[3];
      values.high = v[4];
      model.commit(values, 0);
      model.start(0);
      cycle = 1000;
      for (int spectrum = 0; spectrum < v[0] * v[1]; spectrum++) begin
        for (int b = 0; b < BINS; b++) begin
          model.bin(cycle, b == 0, v[5], v[6], v[7], v[8], v[9], v[10]);
          cycle += 2;
        end
      end
      good = model.buffer_busy && model.dumps_offered == 1 && model.hazards == 0;
      for (int a = 0; a < ADDRESSES; a++)
        good &= model.offered_frame[a] == expected[a % 2];
      check(good, line);
    end
    $fclose(fd);
  endtask

  initial begin
    compared = 0;
    failed = 0;
    sum_format();
    separator();
    canceller();
    estimator();
    chain();
    $display("model vectors: %0d compared, %0d failed", compared, failed);
    if (compared == 0 || failed > 0)
      $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

endmodule
