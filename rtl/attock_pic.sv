// Attock-PIC pilot interference canceller
module attock_pic
  import attock_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic [15:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  output logic s_axis_tready,

  output logic [15:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input  logic m_axis_tready,

  input  logic win_start,
  output logic win_done,

  input  logic [31:0] fl_data,
  input  logic fl_valid,
  output logic fl_ready,

  input  logic ring_in_clk,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic ring_out_clk,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame
);

  // The scan chains are stitched in the layout flow, which drives scan_out from the last flop of
  // each chain and connects scan_in to the first.
  assign scan_out = '0;

  // ring clock, forwarded to the east neighbour
  assign ring_out_clk = ring_in_clk;

  // clocks, resets and wake-up
  logic gclk;
  logic rst_sync_n;
  logic ring_rst_sync_n;
  logic mbx_req;
  logic mbx_req_sync;
  logic capture_accept;
  logic start_event;
  logic busy_flags;

  clock_control u_clock (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_in_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .gclk(gclk),
    .rst_sync_n(rst_sync_n),
    .ring_rst_sync_n(ring_rst_sync_n),
    .win_start(win_start),
    .s_axis_tvalid(s_axis_tvalid),
    .fl_valid(fl_valid),
    .mbx_req(mbx_req),
    .mbx_req_sync(mbx_req_sync),
    .capture_accept(capture_accept),
    .s_axis_tready(s_axis_tready),
    .fl_ready(fl_ready),
    .start_event(start_event),
    .busy_flags(busy_flags)
  );

  // register ring
  logic mbx_write;
  logic [7:0] mbx_address;
  logic [31:0] mbx_wdata;
  logic mbx_ack;
  logic [31:0] mbx_rdata;

  ring_node u_ring (
    .ring_clk(ring_in_clk),
    .ring_rst_n(ring_rst_sync_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .compute_rst_n(rst_sync_n),
    .mbx_req(mbx_req),
    .mbx_write(mbx_write),
    .mbx_address(mbx_address),
    .mbx_wdata(mbx_wdata),
    .mbx_ack(mbx_ack),
    .mbx_rdata(mbx_rdata)
  );

  // registers and path table
  logic take_window;
  logic [PATHS-1:0] path_enable;
  logic [8:0] path_offset [PATHS];
  logic [11:0] path_delay [PATHS];
  logic [14:0] pn_time;
  logic [2:0] iir_shift;
  logic window_stored;
  logic window_busy;
  logic discarding;
  logic bad_window;
  logic ignored_start;
  logic bad_path_symbol;
  logic registers_idle;

  register_file u_regs (
    .clk(gclk),
    .rst_n(rst_sync_n),
    .mbx_req_sync(mbx_req_sync),
    .mbx_write(mbx_write),
    .mbx_address(mbx_address),
    .mbx_wdata(mbx_wdata),
    .mbx_ack(mbx_ack),
    .mbx_rdata(mbx_rdata),
    .take_window(take_window),
    .path_enable(path_enable),
    .path_offset(path_offset),
    .path_delay(path_delay),
    .pn_time(pn_time),
    .iir_shift(iir_shift),
    .window_stored(window_stored),
    .busy(window_busy),
    .discarding(discarding),
    .bad_window(bad_window),
    .ignored_start(ignored_start),
    .bad_path_symbol(bad_path_symbol),
    .window_completed(win_done),
    .idle(registers_idle)
  );

  // channel estimates
  logic signed [9:0] estimate_i [PATHS];
  logic signed [9:0] estimate_q [PATHS];
  logic estimator_idle;

  channel_estimator u_estimate (
    .clk(gclk),
    .rst_n(rst_sync_n),
    .fl_data(fl_data),
    .fl_valid(fl_valid),
    .fl_ready(fl_ready),
    .iir_shift(iir_shift),
    .take_window(take_window),
    .estimate_i(estimate_i),
    .estimate_q(estimate_q),
    .bad_path_symbol(bad_path_symbol),
    .idle(estimator_idle)
  );

  // sample capture and last-pass read
  logic advance;
  logic capture_busy;
  logic request_valid;
  logic [10:0] request_index;
  logic request_first;
  logic request_last;
  logic [15:0] sample;
  logic sample_valid;
  logic sample_last;

  chip_buffer u_capture (
    .clk(gclk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .advance(advance),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .capture_accept(capture_accept),
    .window_completed(win_done),
    .window_stored(window_stored),
    .discarding(discarding),
    .bad_window(bad_window),
    .busy(capture_busy),
    .request_valid(request_valid),
    .request_index(request_index),
    .request_last(request_last),
    .sample(sample),
    .sample_valid(sample_valid),
    .sample_last(sample_last)
  );

  // pass sequencing
  logic seek_start;
  logic [3:0] lane_path [LANES];
  logic [LANES-1:0] lane_enable;
  logic seek_done;
  logic front_valid;
  logic front_first;
  logic queue_room;
  logic last_accepted;

  pass_control u_pass (
    .clk(gclk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .start_event(start_event),
    .window_stored(window_stored),
    .last_accepted(last_accepted),
    .take_window(take_window),
    .ignored_start(ignored_start),
    .busy(window_busy),
    .win_done(win_done),
    .path_enable(path_enable),
    .seek_start(seek_start),
    .lane_path(lane_path),
    .lane_enable(lane_enable),
    .seek_done(seek_done),
    .front_valid(front_valid),
    .front_first(front_first),
    .request_valid(request_valid),
    .request_index(request_index),
    .request_first(request_first),
    .request_last(request_last),
    .queue_room(queue_room),
    .advance(advance)
  );

  // short-code seek
  logic [LANES-1:0] load;
  logic load_enable;
  logic [14:0] load_window_i;
  logic [14:0] load_window_q;
  logic [2:0] load_phase;
  logic signed [9:0] load_estimate_i;
  logic signed [9:0] load_estimate_q;

  pn_seek u_seek (
    .clk(gclk),
    .rst_n(rst_sync_n),
    .start(seek_start),
    .lane_path(lane_path),
    .lane_enable(lane_enable),
    .pn_time(pn_time),
    .path_offset(path_offset),
    .path_delay(path_delay),
    .estimate_i(estimate_i),
    .estimate_q(estimate_q),
    .load(load),
    .load_enable(load_enable),
    .load_window_i(load_window_i),
    .load_window_q(load_window_q),
    .load_phase(load_phase),
    .load_estimate_i(load_estimate_i),
    .load_estimate_q(load_estimate_q),
    .done(seek_done)
  );

  // Lanes and sum ports are instance arrays, so that their names in the netlist are u_lane[l] and
  // u_sum[q]. Per-instance signals are unpacked arrays, which connect element by element.
  logic lane_load [LANES];
  logic signed [24:0] product_i [LANES];
  logic signed [24:0] product_q [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_load[lane] = load[lane];
    end
  end

  regen_lane u_lane [LANES] (
    .clk(gclk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .load(lane_load),
    .load_enable(load_enable),
    .load_window_i(load_window_i),
    .load_window_q(load_window_q),
    .load_phase(load_phase),
    .load_estimate_i(load_estimate_i),
    .load_estimate_q(load_estimate_q),
    .front_valid(front_valid),
    .front_first(front_first),
    .product_i(product_i),
    .product_q(product_q)
  );

  logic signed [15:0] lane_sum_i;
  logic signed [15:0] lane_sum_q;

  lane_sum u_lane_sum (
    .clk(gclk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .product_i(product_i),
    .product_q(product_q),
    .sum_i(lane_sum_i),
    .sum_q(lane_sum_q)
  );

  // sum buffer
  logic [1:0] quarter [4];
  logic [31:0] total [4];
  logic total_valid [4];

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      quarter[port] = 2'(port);
    end
  end

  sum_port u_sum [4] (
    .clk(gclk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .advance(advance),
    .quarter(quarter),
    .request_valid(request_valid),
    .request_index(request_index),
    .request_first(request_first),
    .request_last(request_last),
    .lane_sum_i(lane_sum_i),
    .lane_sum_q(lane_sum_q),
    .total(total),
    .total_valid(total_valid)
  );

  // cancelled output
  cancel_output u_cancel (
    .clk(gclk),
    .rst_n(rst_sync_n),
    .advance(advance),
    .sample(sample),
    .sample_valid(sample_valid),
    .sample_last(sample_last),
    .total(total),
    .total_valid(total_valid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .queue_room(queue_room),
    .last_accepted(last_accepted)
  );

  // idle flags for the root clock gate
  assign busy_flags = window_busy || capture_busy || !registers_idle || !estimator_idle;

endmodule
