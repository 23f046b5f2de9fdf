// Mollymawk-2SB sideband-separating back end with interference excision.
// Bins run from chan_input through the separator, canceller, kurtosis stage
// and integrator on a gated clk_core, and each dump lands in u_dump_ram for the
// dump reader to stream out on clk_fmt. The ring node keeps the registers on
// clk_ring and hands requests to the sequencer over four-phase handshakes,
// and the science bus passes straight through on clk_fmt.

module mollymawk
  import mollymawk_pkg::*;
#(
  parameter int WEIGHT_WIDTH = 14
) (
  input  logic                clk_core,
  input  logic                clk_fmt,
  input  logic                clk_ring,
  input  logic                rst_core_n,
  input  logic                rst_fmt_n,
  input  logic                rst_ring_n,

  input  logic                chan_valid,
  input  logic                chan_first,
  input  logic signed [11:0]  chan_i_re,
  input  logic signed [11:0]  chan_i_im,
  input  logic signed [11:0]  chan_q_re,
  input  logic signed [11:0]  chan_q_im,
  input  logic signed [11:0]  chan_r_re,
  input  logic signed [11:0]  chan_r_im,

  input  logic [128:0]        pt_in_data,
  output logic [128:0]        pt_out_data,

  output logic [31:0]         m_axis_tdata,
  output logic                m_axis_tvalid,
  output logic                m_axis_tlast,
  input  logic                m_axis_tready,

  input  logic [7:0]          ring_in_data,
  input  logic                ring_in_valid,
  output logic [7:0]          ring_out_data,
  output logic                ring_out_valid,

  input  logic                scan_en,
  // The chains are stitched into the netlist after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]         scan_out
);

  assign scan_out = 12'd0;

  // Resets
  logic core_rst_n;
  logic fmt_rst_n;
  logic ring_rst_n;

  // Core reset is asserted through the synchronizer too, so registers that
  // drive SRAM pins change only just after a clock edge.
  reset_sync #(.ASYNC_ASSERT(1'b0)) u_rst_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .rst_out_n(core_rst_n)
  );

  reset_sync #(.ASYNC_ASSERT(1'b1)) u_rst_fmt (
    .clk(clk_fmt),
    .rst_in_n(rst_fmt_n),
    .rst_out_n(fmt_rst_n)
  );

  reset_sync #(.ASYNC_ASSERT(1'b1)) u_rst_ring (
    .clk(clk_ring),
    .rst_in_n(rst_ring_n),
    .rst_out_n(ring_rst_n)
  );

  // Input bins
  logic                 running;
  logic [TAG_WIDTH-1:0] next_tags;
  logic                 bin_valid;
  logic [8:0]           bin_index;
  logic signed [11:0]   bin_i_re;
  logic signed [11:0]   bin_i_im;
  logic signed [11:0]   bin_q_re;
  logic signed [11:0]   bin_q_im;
  logic signed [11:0]   bin_r_re;
  logic signed [11:0]   bin_r_im;
  logic [TAG_WIDTH-1:0] bin_tags;
  logic                 spectrum_accepted;
  logic                 spectrum_completed;
  logic                 spectrum_cut;
  logic                 frame_error;

  chan_input u_chan_input (
    .clk(clk_core),
    .core_rst_n(core_rst_n),
    .chan_valid(chan_valid),
    .chan_first(chan_first),
    .chan_i_re(chan_i_re),
    .chan_i_im(chan_i_im),
    .chan_q_re(chan_q_re),
    .chan_q_im(chan_q_im),
    .chan_r_re(chan_r_re),
    .chan_r_im(chan_r_im),
    .running(running),
    .next_tags(next_tags),
    .bin_valid(bin_valid),
    .bin_index(bin_index),
    .bin_i_re(bin_i_re),
    .bin_i_im(bin_i_im),
    .bin_q_re(bin_q_re),
    .bin_q_im(bin_q_im),
    .bin_r_re(bin_r_re),
    .bin_r_im(bin_r_im),
    .bin_tags(bin_tags),
    .spectrum_accepted(spectrum_accepted),
    .spectrum_completed(spectrum_completed),
    .spectrum_cut(spectrum_cut),
    .frame_error(frame_error)
  );

  // Datapath clock
  logic clk_gated;
  logic separator_busy;
  logic canceller_busy;
  logic kurtosis_busy;
  logic integrator_busy;
  logic datapath_busy;

  assign datapath_busy = bin_valid | separator_busy | canceller_busy | kurtosis_busy | integrator_busy;

  clock_gate u_gate_datapath (
    .clk(clk_core),
    .enable(datapath_busy),
    .test_enable(scan_en),
    .gated_clk(clk_gated)
  );

  // Write-only SRAM ports leave their read data open
  /* verilator lint_off PINCONNECTEMPTY */

  // Separator and constants
  logic        const_load_enable;
  logic        const_load_write;
  logic [8:0]  const_load_addr;
  logic [63:0] const_load_data;
  logic        const_ram_enable;
  logic        const_ram_write;
  logic [8:0]  const_ram_addr;
  logic [63:0] const_ram_wdata;
  logic [63:0] const_ram_rdata;

  logic                 sb_valid;
  logic [9:0]           sb_addr;
  logic [TAG_WIDTH-1:0] sb_tags;
  logic signed [15:0]   sb_y_re;
  logic signed [15:0]   sb_y_im;
  logic signed [11:0]   sb_r_re;
  logic signed [11:0]   sb_r_im;

  separator u_separator (
    .clk(clk_core),
    .clk_gated(clk_gated),
    .core_rst_n(core_rst_n),
    .bin_valid(bin_valid),
    .bin_index(bin_index),
    .bin_i_re(bin_i_re),
    .bin_i_im(bin_i_im),
    .bin_q_re(bin_q_re),
    .bin_q_im(bin_q_im),
    .bin_r_re(bin_r_re),
    .bin_r_im(bin_r_im),
    .bin_tags(bin_tags),
    .const_load_enable(const_load_enable),
    .const_load_write(const_load_write),
    .const_load_addr(const_load_addr),
    .const_load_data(const_load_data),
    .const_ram_enable(const_ram_enable),
    .const_ram_write(const_ram_write),
    .const_ram_addr(const_ram_addr),
    .const_ram_wdata(const_ram_wdata),
    .const_ram_rdata(const_ram_rdata),
    .sb_valid(sb_valid),
    .sb_addr(sb_addr),
    .sb_tags(sb_tags),
    .sb_y_re(sb_y_re),
    .sb_y_im(sb_y_im),
    .sb_r_re(sb_r_re),
    .sb_r_im(sb_r_im),
    .busy(separator_busy)
  );

  ram_1p_512x64 u_const_ram (
    .clk(clk_core),
    .enable(const_ram_enable),
    .write(const_ram_write),
    .addr(const_ram_addr),
    .wdata(const_ram_wdata),
    .rdata(const_ram_rdata)
  );

  // Canceller and weights
  logic [3:0]  cfg_mu_new;
  logic [6:0]  cfg_m_new;
  logic [15:0] cfg_low_new;
  logic [15:0] cfg_high_new;
  logic        cfg_apply_now;

  logic        weight_read_enable;
  logic [9:0]  weight_read_addr;
  logic [31:0] weight_read_data;
  logic        weight_write_enable;
  logic [9:0]  weight_write_addr;
  logic [31:0] weight_write_data;

  logic                 zb_valid;
  logic [9:0]           zb_addr;
  logic [TAG_WIDTH-1:0] zb_tags;
  logic signed [15:0]   zb_z_re;
  logic signed [15:0]   zb_z_im;

  canceller #(.WEIGHT_WIDTH(WEIGHT_WIDTH)) u_canceller (
    .clk_gated(clk_gated),
    .core_rst_n(core_rst_n),
    .sb_valid(sb_valid),
    .sb_addr(sb_addr),
    .sb_tags(sb_tags),
    .sb_y_re(sb_y_re),
    .sb_y_im(sb_y_im),
    .sb_r_re(sb_r_re),
    .sb_r_im(sb_r_im),
    .cfg_mu_new(cfg_mu_new),
    .cfg_apply_now(cfg_apply_now),
    .weight_read_enable(weight_read_enable),
    .weight_read_addr(weight_read_addr),
    .weight_read_data(weight_read_data),
    .weight_write_enable(weight_write_enable),
    .weight_write_addr(weight_write_addr),
    .weight_write_data(weight_write_data),
    .zb_valid(zb_valid),
    .zb_addr(zb_addr),
    .zb_tags(zb_tags),
    .zb_z_re(zb_z_re),
    .zb_z_im(zb_z_im),
    .busy(canceller_busy)
  );

  ram_2p_1024x32 #(.READ_A(1'b1), .READ_B(1'b0)) u_weight_ram (
    .a_clk(clk_core),
    .a_enable(weight_read_enable),
    .a_write(1'b0),
    .a_addr(weight_read_addr),
    .a_wdata(32'd0),
    .a_rdata(weight_read_data),
    .b_clk(clk_core),
    .b_enable(weight_write_enable),
    .b_write(1'b1),
    .b_addr(weight_write_addr),
    .b_wdata(weight_write_data),
    .b_rdata()
  );

  // Kurtosis stage and sums
  logic        psum_read_enable;
  logic [9:0]  psum_read_addr;
  logic [31:0] psum_read_data;
  logic        psum_write_enable;
  logic [9:0]  psum_write_addr;
  logic [31:0] psum_write_data;
  logic        sqsum_read_enable;
  logic [9:0]  sqsum_read_addr;
  logic [31:0] sqsum_read_data;
  logic        sqsum_write_enable;
  logic [9:0]  sqsum_write_addr;
  logic [31:0] sqsum_write_data;

  logic                 kb_valid;
  logic [9:0]           kb_addr;
  logic [TAG_WIDTH-1:0] kb_tags;
  logic [31:0]          kb_s1;
  logic                 kb_flag;
  logic                 cfg_switched;

  kurtosis u_kurtosis (
    .clk(clk_core),
    .clk_gated(clk_gated),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .zb_valid(zb_valid),
    .zb_addr(zb_addr),
    .zb_tags(zb_tags),
    .zb_z_re(zb_z_re),
    .zb_z_im(zb_z_im),
    .cfg_m_new(cfg_m_new),
    .cfg_low_new(cfg_low_new),
    .cfg_high_new(cfg_high_new),
    .cfg_apply_now(cfg_apply_now),
    .psum_read_enable(psum_read_enable),
    .psum_read_addr(psum_read_addr),
    .psum_read_data(psum_read_data),
    .psum_write_enable(psum_write_enable),
    .psum_write_addr(psum_write_addr),
    .psum_write_data(psum_write_data),
    .sqsum_read_enable(sqsum_read_enable),
    .sqsum_read_addr(sqsum_read_addr),
    .sqsum_read_data(sqsum_read_data),
    .sqsum_write_enable(sqsum_write_enable),
    .sqsum_write_addr(sqsum_write_addr),
    .sqsum_write_data(sqsum_write_data),
    .kb_valid(kb_valid),
    .kb_addr(kb_addr),
    .kb_tags(kb_tags),
    .kb_s1(kb_s1),
    .kb_flag(kb_flag),
    .cfg_switched(cfg_switched),
    .busy(kurtosis_busy)
  );

  ram_2p_1024x32 #(.READ_A(1'b1), .READ_B(1'b0)) u_psum_ram (
    .a_clk(clk_core),
    .a_enable(psum_read_enable),
    .a_write(1'b0),
    .a_addr(psum_read_addr),
    .a_wdata(32'd0),
    .a_rdata(psum_read_data),
    .b_clk(clk_core),
    .b_enable(psum_write_enable),
    .b_write(1'b1),
    .b_addr(psum_write_addr),
    .b_wdata(psum_write_data),
    .b_rdata()
  );

  ram_2p_1024x32 #(.READ_A(1'b1), .READ_B(1'b0)) u_sqsum_ram (
    .a_clk(clk_core),
    .a_enable(sqsum_read_enable),
    .a_write(1'b0),
    .a_addr(sqsum_read_addr),
    .a_wdata(32'd0),
    .a_rdata(sqsum_read_data),
    .b_clk(clk_core),
    .b_enable(sqsum_write_enable),
    .b_write(1'b1),
    .b_addr(sqsum_write_addr),
    .b_wdata(sqsum_write_data),
    .b_rdata()
  );

  // Integrator, accumulator and dump buffer
  logic        acc_read_enable;
  logic [9:0]  acc_read_addr;
  logic [31:0] acc_read_data;
  logic        acc_write_enable;
  logic [9:0]  acc_write_addr;
  logic [31:0] acc_write_data;
  logic        dump_write_enable;
  logic [9:0]  dump_write_addr;
  logic [31:0] dump_write_data;
  logic        dump_written;

  integrator u_integrator (
    .clk_gated(clk_gated),
    .core_rst_n(core_rst_n),
    .kb_valid(kb_valid),
    .kb_addr(kb_addr),
    .kb_tags(kb_tags),
    .kb_s1(kb_s1),
    .kb_flag(kb_flag),
    .acc_read_enable(acc_read_enable),
    .acc_read_addr(acc_read_addr),
    .acc_read_data(acc_read_data),
    .acc_write_enable(acc_write_enable),
    .acc_write_addr(acc_write_addr),
    .acc_write_data(acc_write_data),
    .dump_write_enable(dump_write_enable),
    .dump_write_addr(dump_write_addr),
    .dump_write_data(dump_write_data),
    .dump_written(dump_written),
    .busy(integrator_busy)
  );

  ram_2p_1024x32 #(.READ_A(1'b1), .READ_B(1'b0)) u_acc_ram (
    .a_clk(clk_core),
    .a_enable(acc_read_enable),
    .a_write(1'b0),
    .a_addr(acc_read_addr),
    .a_wdata(32'd0),
    .a_rdata(acc_read_data),
    .b_clk(clk_core),
    .b_enable(acc_write_enable),
    .b_write(1'b1),
    .b_addr(acc_write_addr),
    .b_wdata(acc_write_data),
    .b_rdata()
  );

  logic        dump_read_enable;
  logic [9:0]  dump_read_addr;
  logic [31:0] dump_read_data;

  ram_2p_1024x32 #(.READ_A(1'b0), .READ_B(1'b1), .COMMON_CLOCK(1'b0)) u_dump_ram (
    .a_clk(clk_core),
    .a_enable(dump_write_enable),
    .a_write(1'b1),
    .a_addr(dump_write_addr),
    .a_wdata(dump_write_data),
    .a_rdata(),
    .b_clk(clk_fmt),
    .b_enable(dump_read_enable),
    .b_write(1'b0),
    .b_addr(dump_read_addr),
    .b_wdata(32'd0),
    .b_rdata(dump_read_data)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Sequencer and ring
  logic        dump_req;
  logic        dump_ack;
  logic        dump_busy;
  logic        run_req;
  logic        run_level;
  logic        run_ack;
  logic        cfg_req;
  logic [6:0]  cfg_m;
  logic [15:0] cfg_n;
  logic [3:0]  cfg_mu;
  logic [15:0] cfg_low;
  logic [15:0] cfg_high;
  logic        cfg_ack;
  logic        const_req;
  logic        const_write;
  logic [8:0]  const_addr;
  logic [63:0] const_data;
  logic        const_ack;
  logic [63:0] const_rdata;
  logic        snap_req;
  logic        snap_ack;
  logic [3:0]  snap_status;
  logic [7:0]  snap_frame_errors;
  logic [7:0]  snap_dumps_dropped;
  logic [7:0]  snap_integrations_abandoned;
  logic [7:0]  snap_dumps_offered;

  sequencer u_sequencer (
    .clk(clk_core),
    .core_rst_n(core_rst_n),
    .spectrum_accepted(spectrum_accepted),
    .spectrum_completed(spectrum_completed),
    .spectrum_cut(spectrum_cut),
    .frame_error(frame_error),
    .accepted_tags(bin_tags),
    .running(running),
    .next_tags(next_tags),
    .datapath_busy(datapath_busy),
    .cfg_switched(cfg_switched),
    .dump_written(dump_written),
    .cfg_m_new(cfg_m_new),
    .cfg_mu_new(cfg_mu_new),
    .cfg_low_new(cfg_low_new),
    .cfg_high_new(cfg_high_new),
    .cfg_apply_now(cfg_apply_now),
    .const_load_enable(const_load_enable),
    .const_load_write(const_load_write),
    .const_load_addr(const_load_addr),
    .const_load_data(const_load_data),
    .const_ram_rdata(const_ram_rdata),
    .rst_fmt_n(rst_fmt_n),
    .dump_req(dump_req),
    .dump_ack(dump_ack),
    .dump_busy(dump_busy),
    .run_req(run_req),
    .run_level(run_level),
    .run_ack(run_ack),
    .cfg_req(cfg_req),
    .cfg_m(cfg_m),
    .cfg_n(cfg_n),
    .cfg_mu(cfg_mu),
    .cfg_low(cfg_low),
    .cfg_high(cfg_high),
    .cfg_ack(cfg_ack),
    .const_req(const_req),
    .const_write(const_write),
    .const_addr(const_addr),
    .const_data(const_data),
    .const_ack(const_ack),
    .const_rdata(const_rdata),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .snap_status(snap_status),
    .snap_frame_errors(snap_frame_errors),
    .snap_dumps_dropped(snap_dumps_dropped),
    .snap_integrations_abandoned(snap_integrations_abandoned),
    .snap_dumps_offered(snap_dumps_offered)
  );

  ring_node #(.NODE_ID(6'd5)) u_ring_node (
    .clk(clk_ring),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .run_req(run_req),
    .run_level(run_level),
    .run_ack(run_ack),
    .cfg_req(cfg_req),
    .cfg_m(cfg_m),
    .cfg_n(cfg_n),
    .cfg_mu(cfg_mu),
    .cfg_low(cfg_low),
    .cfg_high(cfg_high),
    .cfg_ack(cfg_ack),
    .const_req(const_req),
    .const_write(const_write),
    .const_addr(const_addr),
    .const_data(const_data),
    .const_ack(const_ack),
    .const_rdata(const_rdata),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .snap_status(snap_status),
    .snap_frame_errors(snap_frame_errors),
    .snap_dumps_dropped(snap_dumps_dropped),
    .snap_integrations_abandoned(snap_integrations_abandoned),
    .snap_dumps_offered(snap_dumps_offered)
  );

  // Dump stream and pass-through
  dump_reader u_dump_reader (
    .clk(clk_fmt),
    .fmt_rst_n(fmt_rst_n),
    .dump_req(dump_req),
    .dump_ack(dump_ack),
    .dump_read_enable(dump_read_enable),
    .dump_read_addr(dump_read_addr),
    .dump_read_data(dump_read_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  passthrough u_passthrough (
    .clk(clk_fmt),
    .fmt_rst_n(fmt_rst_n),
    .pt_in_data(pt_in_data),
    .pt_out_data(pt_out_data)
  );

  // The buffer belongs to fmt from the offer until the acknowledge falls
  always_ff @(posedge clk_core) begin
    if (dump_write_enable) begin
      dump_buffer_owned : assert (!dump_busy);
    end
  end

endmodule
