// Unit bench of the root clock gate, its wake-up and the reset synchronisers
`timescale 1ns/1ps
module clock_control_tb;
  import attock_pkg::*;

  localparam realtime CLK_PERIOD = 8.477ns;
  localparam realtime RING_PERIOD = 40ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic win_start = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic fl_valid = 1'b0;
  logic capture_accept = 1'b1;
  logic unit_busy = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #11.3ns;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  logic        gclk;
  logic        rst_sync_n;
  logic        ring_rst_sync_n;
  logic        mbx_req;
  logic        mbx_req_sync;
  logic        mbx_write;
  logic [7:0]  mbx_address;
  logic [31:0] mbx_wdata;
  logic        mbx_ack;
  logic [31:0] mbx_rdata;
  logic        s_axis_tready;
  logic        fl_ready;
  logic        start_event;
  logic        registers_idle;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [PATHS-1:0] path_enable;
  logic [8:0]  path_offset [PATHS];
  logic [11:0] path_delay [PATHS];
  logic [14:0] pn_time;
  logic [2:0]  iir_shift;

  clock_control dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .gclk           (gclk),
    .rst_sync_n     (rst_sync_n),
    .ring_rst_sync_n(ring_rst_sync_n),
    .win_start      (win_start),
    .s_axis_tvalid  (s_axis_tvalid),
    .fl_valid       (fl_valid),
    .mbx_req        (mbx_req),
    .mbx_req_sync   (mbx_req_sync),
    .capture_accept (capture_accept),
    .s_axis_tready  (s_axis_tready),
    .fl_ready       (fl_ready),
    .start_event    (start_event),
    .busy_flags     (unit_busy || !registers_idle)
  );

  ring_node u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .compute_rst_n (rst_sync_n),
    .mbx_req       (mbx_req),
    .mbx_write     (mbx_write),
    .mbx_address   (mbx_address),
    .mbx_wdata     (mbx_wdata),
    .mbx_ack       (mbx_ack),
    .mbx_rdata     (mbx_rdata)
  );

  register_file u_regs (
    .clk             (gclk),
    .rst_n           (rst_sync_n),
    .mbx_req_sync    (mbx_req_sync),
    .mbx_write       (mbx_write),
    .mbx_address     (mbx_address),
    .mbx_wdata       (mbx_wdata),
    .mbx_ack         (mbx_ack),
    .mbx_rdata       (mbx_rdata),
    .take_window     (1'b0),
    .path_enable     (path_enable),
    .path_offset     (path_offset),
    .path_delay      (path_delay),
    .pn_time         (pn_time),
    .iir_shift       (iir_shift),
    .window_stored   (1'b0),
    .busy            (1'b0),
    .discarding      (1'b0),
    .bad_window      (1'b0),
    .ignored_start   (1'b0),
    .bad_path_symbol (1'b0),
    .window_completed(1'b0),
    .idle            (registers_idle)
  );

  int errors = 0;

  // gated edges, counted between compute clock edges
  int  cycle = 0;
  int  gated_edges = 0;
  int  last_gated_cycle = 0;
  int  start_pulses = 0;
  bit  ready_before;
  bit  start_before;

  always @(posedge gclk) begin
    gated_edges++;
    last_gated_cycle = cycle;
    if (start_event) begin
      start_pulses++;
    end
  end

  // Once the ready outputs have fallen, the gate stays shut until a wake source is registered.
  // A busy flag raised by the bench also opens it, which the gated units never do while shut.
  bit  asleep = 1'b0;
  int  closed_cycle = 0;
  int  asleep_checked = 0;

  // The gate opens at once in reset and in shift.
  always @(negedge rst_sync_n or posedge scan_en) begin
    asleep = 1'b0;
  end

  // A ready output high in a cycle must meet a gated edge at the end of that cycle, and a
  // start pulse must be seen by exactly one gated edge.
  always @(posedge clk) begin
    int edges_before;
    bit was_asleep;
    bit fl_ready_before;
    bit wake_registered;
    cycle++;
    ready_before = s_axis_tready || fl_ready;
    start_before = start_event;
    edges_before = gated_edges;
    was_asleep = asleep;
    fl_ready_before = fl_ready;
    wake_registered = s_axis_tvalid || fl_valid || win_start;
    #1ns;
    if (ready_before && gated_edges == edges_before && !test_mode) begin
      $display("cycle %0d: a ready output was high with no gated edge to take the transfer", cycle);
      errors++;
    end
    if (start_before && gated_edges == edges_before && !test_mode) begin
      $display("cycle %0d: start_event high with no gated edge", cycle);
      errors++;
    end
    asleep_checked += int'(was_asleep);
    if (was_asleep && gated_edges != edges_before) begin
      $display("cycle %0d: gated edge with the gate closed since cycle %0d and nothing waking", cycle,
               closed_cycle);
      errors++;
      was_asleep = 1'b0;
    end

    // sleep state for the cycle that this edge starts
    wake_registered = wake_registered || mbx_req_sync || unit_busy || !registers_idle;
    asleep = (was_asleep || fl_ready_before) && !fl_ready && !wake_registered && rst_sync_n && !scan_en;
    if (asleep && !was_asleep) begin
      closed_cycle = cycle;
    end
  end

  function automatic bit gate_closed(input int cycles);
    return cycle - last_gated_cycle >= cycles;
  endfunction

  task automatic wait_closed(input string label);
    int limit;
    limit = 0;
    while (!gate_closed(3) && limit < 2000) begin
      @(negedge clk);
      limit++;
    end
    if (!gate_closed(3)) begin
      $display("%s: the root gate never closed", label);
      errors++;
    end
  endtask

  // ring master, two frames' worth of checks
  logic [7:0] received [$];

  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      received.push_back(ring_out_data);
    end
  end

  // Sends one frame and waits until the node's answer or forwarded copy has left.
  task automatic send_frame(input logic [7:0] frame [8]);
    received.delete();
    foreach (frame[index]) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    repeat (RING_DELAY + 2) @(negedge ring_clk);
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             input logic [31:0] expected);
    logic [7:0] frame [8];
    frame = '{8'h00, {7'd0, write}, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
    send_frame(frame);
    if (received.size() != 8 || received[7] != 8'h01
        || (!write && {received[6], received[5], received[4], received[3]} != expected)) begin
      $display("ring %s of %h: answer %p", write ? "write" : "read", address, received);
      errors++;
    end
  endtask

  // A frame for a node further on passes with COUNT one less and makes no mailbox request.
  task automatic ring_pass(input logic [6:0] count, input logic [7:0] address);
    logic [7:0] frame [8];
    bit forwarded;
    frame = '{{1'b0, count}, 8'h01, address, 8'h5A, 8'hA5, 8'h0F, 8'hF0, 8'h00};
    send_frame(frame);
    forwarded = received.size() == 8 && received[0] == {1'b0, count - 7'd1};
    for (int index = 1; index < 8 && forwarded; index++) begin
      forwarded = received[index] == frame[index];
    end
    if (!forwarded) begin
      $display("frame for hop %0d: forwarded as %p", count, received);
      errors++;
    end
  endtask

  int edges;
  int cycles;

  initial begin
    #1ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // ready outputs stay low in reset, with a source waiting
    s_axis_tvalid = 1'b1;
    fl_valid = 1'b1;
    repeat (6) @(negedge clk);
    if (s_axis_tready !== 1'b0 || fl_ready !== 1'b0 || rst_sync_n !== 1'b0) begin
      $display("ready %b %b or reset %b in reset", s_axis_tready, fl_ready, rst_sync_n);
      errors++;
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #1ns;
    if (rst_sync_n !== 1'b0) begin
      $display("compute reset released on the first edge");
      errors++;
    end
    @(posedge clk);
    #1ns;
    if (rst_sync_n !== 1'b1) begin
      $display("compute reset not released on the second edge");
      errors++;
    end

    // a waiting source is served (DR-06)
    repeat (3) @(negedge clk);
    if (s_axis_tready !== 1'b1 || fl_ready !== 1'b1) begin
      $display("ready outputs %b %b with sources waiting", s_axis_tready, fl_ready);
      errors++;
    end
    s_axis_tvalid = 1'b0;
    fl_valid = 1'b0;
    wait_closed("after reset");
    if (s_axis_tready !== 1'b0 || fl_ready !== 1'b0) begin
      $display("ready outputs high with the gate closed");
      errors++;
    end

    // exactly eight quiet cycles after the units report idle
    @(negedge clk);
    unit_busy = 1'b1;
    repeat (20) @(negedge clk);
    unit_busy = 1'b0;
    edges = gated_edges;
    repeat (20) @(negedge clk);
    if (gated_edges - edges != 8) begin
      $display("%0d gated edges after the last busy cycle, expected 8", gated_edges - edges);
      errors++;
    end

    // each wake source opens the gate within three cycles
    for (int source = 0; source < 4; source++) begin
      wait_closed("before a wake");
      @(negedge clk);
      edges = gated_edges;
      case (source)
        0: s_axis_tvalid = 1'b1;
        1: fl_valid = 1'b1;
        2: win_start = 1'b1;
        default: capture_accept = 1'b0;
      endcase
      @(negedge clk);
      win_start = 1'b0;
      cycles = 1;
      while (gated_edges == edges && cycles < 10) begin
        @(negedge clk);
        cycles++;
      end
      if (source < 3 && cycles > 3) begin
        $display("wake source %0d took %0d cycles", source, cycles);
        errors++;
      end
      if (source == 3 && gated_edges != edges) begin
        $display("the gate opened with nothing waking");
        errors++;
      end
      repeat (4) @(negedge clk);
      if (source == 0 && s_axis_tready !== 1'b1) begin
        $display("s_axis_tready low with the gate open and capture ready");
        errors++;
      end
      if (source == 1 && fl_ready !== 1'b1) begin
        $display("fl_ready low with the gate open");
        errors++;
      end
      s_axis_tvalid = 1'b0;
      fl_valid = 1'b0;
      capture_accept = 1'b1;
    end

    // capture refusing keeps s_axis_tready low even with the gate open
    @(negedge clk);
    unit_busy = 1'b1;
    capture_accept = 1'b0;
    repeat (3) @(negedge clk);
    if (s_axis_tready !== 1'b0 || fl_ready !== 1'b1) begin
      $display("ready outputs %b %b with capture refusing", s_axis_tready, fl_ready);
      errors++;
    end
    capture_accept = 1'b1;
    unit_busy = 1'b0;

    // one start pulse for each strobe, gate open or closed
    wait_closed("before starts");
    start_pulses = 0;
    @(negedge clk);
    win_start = 1'b1;
    @(negedge clk);
    win_start = 1'b0;
    @(negedge clk);
    win_start = 1'b1;
    @(negedge clk);
    @(negedge clk);
    win_start = 1'b0;
    repeat (4) @(negedge clk);
    if (start_pulses != 3) begin
      $display("%0d start pulses for three strobes", start_pulses);
      errors++;
    end

    // back-to-back ring accesses while idle, the gate closed after each (DR-07)
    for (int n = 0; n < 6; n++) begin
      wait_closed("before a ring access");
      ring_access(1'b1, 8'(n), 32'h8000_0100 + n, '0);
      wait_closed("after a ring write");
      if (mbx_ack !== 1'b0 || registers_idle !== 1'b1) begin
        $display("acknowledge %b or busy register file with the gate closed", mbx_ack);
        errors++;
      end
      ring_access(1'b0, 8'(n), '0, 32'h8000_0100 + n);
    end
    wait_closed("after the ring accesses");

    // frames for other nodes and a long quiet stretch leave the gate shut
    edges = gated_edges;
    for (int n = 1; n <= 3; n++) begin
      ring_pass(7'(n), 8'(n));
    end
    repeat (300) @(negedge clk);
    if (gated_edges != edges || fl_ready !== 1'b0) begin
      $display("%0d gated edges while frames for other nodes passed an idle block", gated_edges - edges);
      errors++;
    end

    // the compute reset alone leaves the ring running
    rst_n = 1'b0;
    #(CLK_PERIOD * 0.3);
    if (rst_sync_n !== 1'b0) begin
      $display("compute reset not asserted at once");
      errors++;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (ring_rst_sync_n !== 1'b1) begin
      $display("compute reset reached the ring domain");
      errors++;
    end

    // scan shift: resets from the pins, gate transparent
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1ns;
    if (rst_sync_n !== 1'b0 || ring_rst_sync_n !== 1'b0) begin
      $display("resets not straight from the pins in test mode");
      errors++;
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1ns;
    if (rst_sync_n !== 1'b1 || ring_rst_sync_n !== 1'b1) begin
      $display("resets not released straight from the pins in test mode");
      errors++;
    end
    edges = gated_edges;
    repeat (30) @(negedge clk);
    if (gated_edges - edges != 30) begin
      $display("%0d gated edges in 30 shift cycles", gated_edges - edges);
      errors++;
    end

    // the quiet stretch alone gives more than 300 cycles asleep
    $display("%0d cycles checked asleep", asleep_checked);
    if (asleep_checked < 300) begin
      $display("too few cycles asleep for the sleep check");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
