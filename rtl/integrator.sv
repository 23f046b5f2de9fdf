// Long integrator. In the last spectrum of each sub-integration a clean
// sideband-bin adds S1 to its long accumulator in u_acc_ram (read on port A,
// written on port B three cycles later), and a flagged one adds nothing. The
// first sub-integration writes instead of adding, and the last one sends the
// result to the dump buffer in place of the accumulator.

module integrator
  import mollymawk_pkg::*;
(
  input  logic                 clk_gated,
  input  logic                 core_rst_n,

  input  logic                 kb_valid,
  input  logic [9:0]           kb_addr,
  input  logic [TAG_WIDTH-1:0] kb_tags,
  input  logic [31:0]          kb_s1,
  input  logic                 kb_flag,

  output logic                 acc_read_enable,
  output logic [9:0]           acc_read_addr,
  input  logic [31:0]          acc_read_data,
  output logic                 acc_write_enable,
  output logic [9:0]           acc_write_addr,
  output logic [31:0]          acc_write_data,

  output logic                 dump_write_enable,
  output logic [9:0]           dump_write_addr,
  output logic [31:0]          dump_write_data,
  output logic                 dump_written,
  output logic                 busy
);

  logic        skipped;
  logic        active;
  logic        valid_1_q;
  logic        valid_2_q;
  logic        acc_write_q;
  logic        dump_write_q;
  logic        written_q;
  logic [9:0]  addr_1_q;
  logic [9:0]  addr_2_q;
  logic [9:0]  addr_3_q;
  logic        a_first_1_q;
  logic        a_first_2_q;
  logic        to_dump_1_q;
  logic        to_dump_2_q;
  logic [31:0] term_1_q;
  logic [31:0] term_2_q;
  logic [31:0] old_total;
  logic [31:0] new_total;
  logic [31:0] total_3_q;

  // A dump spectrum whose buffer was busy writes nowhere
  assign skipped = kb_tags[TAG_DUMP] & !kb_tags[TAG_DUMP_WRITE];
  assign active = kb_valid & kb_tags[TAG_LAST] & !skipped;

  assign acc_read_enable = active & !kb_tags[TAG_A_FIRST];
  assign acc_read_addr = kb_addr;

  always_ff @(posedge clk_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      acc_write_q <= 1'b0;
      dump_write_q <= 1'b0;
      written_q <= 1'b0;
    end else begin
      valid_1_q <= active;
      valid_2_q <= valid_1_q;
      acc_write_q <= valid_2_q & !to_dump_2_q;
      dump_write_q <= valid_2_q & to_dump_2_q;
      written_q <= dump_write_q & (addr_3_q == 10'd1023);
    end
  end

  // Stages 1 and 2: T = flag ? 0 : S1 waits for the read data
  always_ff @(posedge clk_gated) begin
    addr_1_q <= kb_addr;
    a_first_1_q <= kb_tags[TAG_A_FIRST];
    to_dump_1_q <= kb_tags[TAG_DUMP];
    term_1_q <= kb_flag ? 32'd0 : kb_s1;
    addr_2_q <= addr_1_q;
    a_first_2_q <= a_first_1_q;
    to_dump_2_q <= to_dump_1_q;
    term_2_q <= term_1_q;
  end

  // Stage 3: A = T or A (+) T, written from this stage
  assign old_total = a_first_2_q ? 32'd0 : acc_read_data;

  sum_adder u_adder (
    .a(old_total),
    .b(term_2_q),
    .sum(new_total)
  );

  always_ff @(posedge clk_gated) begin
    addr_3_q <= addr_2_q;
    total_3_q <= new_total;
  end

  assign acc_write_enable = acc_write_q;
  assign acc_write_addr = addr_3_q;
  assign acc_write_data = total_3_q;
  assign dump_write_enable = dump_write_q;
  assign dump_write_addr = addr_3_q;
  assign dump_write_data = total_3_q;
  assign dump_written = written_q;

  assign busy = valid_1_q | valid_2_q | acc_write_q | dump_write_q | written_q;

endmodule
