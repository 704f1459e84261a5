// Root clock gate, wake-up logic and reset synchronisers of the compute clock.
//
// A small group of flops on the ungated clock registers the strobes and valids that can start
// work, synchronises the mailbox request once, and drives the ready outputs. Any of them opens
// the root gate for the very next edge. The gate closes when the units' registered busy flags
// have been low for eight cycles with nothing waking, and the ready outputs fall with the last
// gated edge so that no port accepts a transfer that no gated flop can take. The gate is open
// in reset and for the eight cycles after it, which the register file needs to arm its mailbox.
module clock_control (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic gclk,
  output logic rst_sync_n,
  output logic ring_rst_sync_n,
  input  logic win_start,
  input  logic s_axis_tvalid,
  input  logic fl_valid,
  input  logic mbx_req,
  output logic mbx_req_sync,
  input  logic capture_accept,
  output logic s_axis_tready,
  output logic fl_ready,
  output logic start_event,
  input  logic busy_flags
);

  localparam int QUIET_CYCLES = 8;

  // reset synchronisers
  reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // port registers
  logic win_start_q;
  logic tvalid_q;
  logic fl_valid_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      win_start_q <= 1'b0;
      tvalid_q <= 1'b0;
      fl_valid_q <= 1'b0;
    end else begin
      win_start_q <= win_start;
      tvalid_q <= s_axis_tvalid;
      fl_valid_q <= fl_valid;
    end
  end

  sync_2ff u_request_sync (
    .clk    (clk),
    .rst_n  (rst_sync_n),
    .data   (mbx_req),
    .synced (mbx_req_sync)
  );

  // wake and close
  logic wake;
  logic quiet;
  logic gate_open;
  logic gate_open_next;
  logic [3:0] quiet_count;

  assign wake = win_start_q || tvalid_q || fl_valid_q || mbx_req_sync;
  assign quiet = !wake && !busy_flags;
  assign gate_open_next = !quiet || (gate_open && quiet_count != 4'(QUIET_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      gate_open <= 1'b1;
      quiet_count <= '0;
    end else begin
      gate_open <= gate_open_next;
      if (!quiet || !gate_open) begin
        quiet_count <= '0;
      end else begin
        quiet_count <= quiet_count + 4'd1;
      end
    end
  end

  // The ready outputs follow the gate state of the coming cycle, so a transfer accepted in any
  // cycle always meets a gated edge at its end.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      s_axis_tready <= 1'b0;
      fl_ready <= 1'b0;
    end else begin
      s_axis_tready <= gate_open_next && capture_accept;
      fl_ready <= gate_open_next;
    end
  end

  // The wake term goes straight to the gate, whose latch takes it during the low phase, so the
  // registered strobe already meets a gated edge and needs no pending state.
  assign start_event = win_start_q;

  // root gate
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_open || wake),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

endmodule
