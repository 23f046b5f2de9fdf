// Late first stage for the synchronizers in simulation. With +sync_late_seed=N
// (not 0) the synchronizer takes each change of d one edge late at random, as a
// first stage that resolves to its old value would. Each instance draws from
// its own stream, seeded by N and its path, so a run repeats.

// A bench can also make every synchronizer that leaves reset with a change
// waiting take that change one edge late, by setting late_after_reset for the
// edge alone.
package sync_late_control;
  bit late_after_reset = 1'b0;
endpackage

module sync_late (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  input  logic first,
  output logic taken
);

  bit late_on = 1'b0;
  bit late_next = 1'b0;
  bit held = 1'b0;
  bit was_in_reset = 1'b0;
  int unsigned state = 0;

  function automatic int unsigned step(int unsigned x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  initial begin
    string path;
    int unsigned seed;
    if ($value$plusargs("sync_late_seed=%d", seed) && seed != 0) begin
      path = $sformatf("%m");
      state = seed;
      for (int i = 0; i < path.len(); i++)
        state = (state ^ int'(path[i])) * 32'd16777619;
      state = step(state | 32'd1);
      late_next = state[7];
      late_on = 1'b1;
    end
  end

  wire forced = sync_late_control::late_after_reset && was_in_reset && rst_n === 1'b1;

  // An unknown d or first stage passes through as it is
  assign taken = (((late_on && late_next) || forced) && !held && (d ^ first) === 1'b1) ? first : d;

  // A new draw for each change that is taken
  always @(posedge clk) begin
    int unsigned next_state;
    if ((late_on || forced || held) && rst_n === 1'b1 && (d ^ first) === 1'b1) begin
      next_state = step(state);
      held <= (taken === first);
      if (late_on && taken !== first) begin
        state <= next_state;
        late_next <= next_state[7];
      end
    end
    was_in_reset <= rst_n !== 1'b1;
  end

endmodule
