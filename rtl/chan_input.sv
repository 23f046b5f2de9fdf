// Channelizer input with its pin registers and the framing rule.
// Every bus bit is registered at the pin, and the framing logic then decides
// for each bin whether it enters the datapath. A spectrum starts on chan_first
// right after a complete spectrum, or once SPECTRUM_GAP cycles have passed
// since the last passed bin. A framing error cuts the spectrum in progress and
// gives one frame_error pulse.

module chan_input
  import mollymawk_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,

  input  logic                 chan_valid,
  input  logic                 chan_first,
  input  logic signed [11:0]   chan_i_re,
  input  logic signed [11:0]   chan_i_im,
  input  logic signed [11:0]   chan_q_re,
  input  logic signed [11:0]   chan_q_im,
  input  logic signed [11:0]   chan_r_re,
  input  logic signed [11:0]   chan_r_im,

  input  logic                 running,
  input  logic [TAG_WIDTH-1:0] next_tags,

  output logic                 bin_valid,
  output logic [8:0]           bin_index,
  output logic signed [11:0]   bin_i_re,
  output logic signed [11:0]   bin_i_im,
  output logic signed [11:0]   bin_q_re,
  output logic signed [11:0]   bin_q_im,
  output logic signed [11:0]   bin_r_re,
  output logic signed [11:0]   bin_r_im,
  output logic [TAG_WIDTH-1:0] bin_tags,

  output logic                 spectrum_accepted,
  output logic                 spectrum_completed,
  output logic                 spectrum_cut,
  output logic                 frame_error
);

  // Pin registers
  logic               pin_valid_q;
  logic               pin_first_q;
  logic signed [11:0] pin_i_re_q;
  logic signed [11:0] pin_i_im_q;
  logic signed [11:0] pin_q_re_q;
  logic signed [11:0] pin_q_im_q;
  logic signed [11:0] pin_r_re_q;
  logic signed [11:0] pin_r_im_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pin_valid_q <= 1'b0;
      pin_first_q <= 1'b0;
    end else begin
      pin_valid_q <= chan_valid;
      pin_first_q <= chan_first;
    end
  end

  always_ff @(posedge clk) begin
    pin_i_re_q <= chan_i_re;
    pin_i_im_q <= chan_i_im;
    pin_q_re_q <= chan_q_re;
    pin_q_im_q <= chan_q_im;
    pin_r_re_q <= chan_r_re;
    pin_r_im_q <= chan_r_im;
  end

  // Framing state
  localparam int GAP_BITS = $clog2(SPECTRUM_GAP + 1);

  logic                previous_valid_q;
  logic                open_q;
  logic                complete_q;
  logic [8:0]          bin_count_q;
  logic [GAP_BITS-1:0] gap_count_q;

  logic bin_close;
  logic gap_reached;
  logic last_bin;
  logic start_bin;
  logic next_bin;
  logic pass_bin;
  logic error_bin;
  logic cut;

  assign bin_close = pin_valid_q & previous_valid_q;
  assign gap_reached = (gap_count_q == GAP_BITS'(SPECTRUM_GAP));
  assign last_bin = (bin_count_q == 9'd511);

  always_comb begin
    start_bin = 1'b0;
    next_bin = 1'b0;
    error_bin = 1'b0;
    if (running && pin_valid_q) begin
      if (open_q) begin
        if (pin_first_q || bin_close) begin
          error_bin = 1'b1;
        end else begin
          next_bin = 1'b1;
        end
      end else if (complete_q) begin
        if (!pin_first_q || bin_close) begin
          error_bin = 1'b1;
        end else begin
          start_bin = 1'b1;
        end
      end else if (pin_first_q && gap_reached && !bin_close) begin
        start_bin = 1'b1;
      end
    end
  end

  assign pass_bin = start_bin | next_bin;
  assign cut = open_q & (error_bin | !running);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      previous_valid_q <= 1'b0;
      open_q <= 1'b0;
      complete_q <= 1'b0;
      bin_count_q <= 9'd0;
      gap_count_q <= '0;
    end else begin
      previous_valid_q <= pin_valid_q;

      if (error_bin || !running) begin
        open_q <= 1'b0;
        complete_q <= 1'b0;
      end else if (start_bin) begin
        open_q <= 1'b1;
        complete_q <= 1'b0;
      end else if (next_bin && last_bin) begin
        open_q <= 1'b0;
        complete_q <= 1'b1;
      end

      if (start_bin) begin
        bin_count_q <= 9'd1;
      end else if (next_bin) begin
        bin_count_q <= bin_count_q + 9'd1;
      end

      if (pass_bin) begin
        gap_count_q <= GAP_BITS'(1);
      end else if (!gap_reached) begin
        gap_count_q <= gap_count_q + GAP_BITS'(1);
      end
    end
  end

  // Bin outputs
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bin_valid <= 1'b0;
      spectrum_accepted <= 1'b0;
      spectrum_completed <= 1'b0;
      spectrum_cut <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      bin_valid <= pass_bin;
      spectrum_accepted <= start_bin;
      spectrum_completed <= next_bin & last_bin;
      spectrum_cut <= cut;
      frame_error <= error_bin;
    end
  end

  always_ff @(posedge clk) begin
    bin_i_re <= pin_i_re_q;
    bin_i_im <= pin_i_im_q;
    bin_q_re <= pin_q_re_q;
    bin_q_im <= pin_q_im_q;
    bin_r_re <= pin_r_re_q;
    bin_r_im <= pin_r_im_q;
  end

  // The spectrum's tags are copied at bin 0, and cfg_load is dropped from
  // bin 1 on so that each unit switches its configuration exactly once.
  always_ff @(posedge clk) begin
    if (start_bin) begin
      bin_index <= 9'd0;
      bin_tags <= next_tags;
    end else if (next_bin) begin
      bin_index <= bin_count_q;
      bin_tags[TAG_CFG_LOAD] <= 1'b0;
    end
  end

endmodule
