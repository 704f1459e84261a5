// Unit bench of the ring node with the compute side of the mailbox behind it
`timescale 1ns/1ps
module ring_node_tb;
  import attock_pkg::*;

  localparam realtime CLK_PERIOD = 8.477ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam logic [7:0] PN_TIME = 8'h10;
  localparam logic [7:0] CONTROL = 8'h11;
  localparam logic [7:0] STATUS = 8'h12;
  localparam logic [7:0] ERRORS = 8'h13;
  localparam logic [7:0] WINDOWS = 8'h14;
  localparam logic [7:0] RING_STATUS = 8'hFF;
  localparam logic [31:0] PATH_MASK = 32'h80FFF1FF;

  typedef logic [7:0] frame_t [$];

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #3.1ns;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // compute side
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
  logic [PATHS-1:0] path_enable;
  logic [8:0]  path_offset [PATHS];
  logic [11:0] path_delay [PATHS];
  logic [14:0] pn_time;
  logic [2:0]  iir_shift;
  logic [2:0]  status_inputs = 3'b101;

  clock_control u_clock (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .gclk           (gclk),
    .rst_sync_n     (rst_sync_n),
    .ring_rst_sync_n(ring_rst_sync_n),
    .win_start      (1'b0),
    .s_axis_tvalid  (1'b0),
    .fl_valid       (1'b0),
    .mbx_req        (mbx_req),
    .mbx_req_sync   (mbx_req_sync),
    .capture_accept (1'b1),
    .s_axis_tready  (s_axis_tready),
    .fl_ready       (fl_ready),
    .start_event    (start_event),
    .busy_flags     (!registers_idle)
  );

  ring_node dut (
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
    .window_stored   (status_inputs[0]),
    .busy            (status_inputs[1]),
    .discarding      (status_inputs[2]),
    .bad_window      (1'b0),
    .ignored_start   (1'b0),
    .bad_path_symbol (1'b0),
    .window_completed(1'b0),
    .idle            (registers_idle)
  );

  // register model, after the reference model's Block
  logic [31:0] model_path [PATHS];
  logic [14:0] model_time;
  logic [2:0]  model_control;
  int          model_dropped;
  bit          compute_in_reset;
  int          errors = 0;

  function automatic void model_reset_compute();
    foreach (model_path[path]) begin
      model_path[path] = '0;
    end
    model_time = '0;
    model_control = 3'd3;
  endfunction

  function automatic void count_drop();
    if (model_dropped < 16'hFFFF) begin
      model_dropped++;
    end
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    if (address < 8'(PATHS)) begin
      return model_path[address];
    end
    case (address)
      PN_TIME: return {17'd0, model_time};
      CONTROL: return {29'd0, model_control};
      STATUS: return {29'd0, status_inputs};
      ERRORS, WINDOWS: return '0;
      default: return '0;
    endcase
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
    if (address < 8'(PATHS)) begin
      model_path[address] = data & PATH_MASK;
    end else if (address == PN_TIME) begin
      model_time = data[14:0];
    end else if (address == CONTROL) begin
      model_control = data[2:0];
    end
  endfunction

  // What the node makes of a frame, after ring.py. A busy handshake drops the access.
  function automatic frame_t forward(input frame_t frame, input bit busy);
    frame_t result;
    logic [31:0] data;
    logic [31:0] value;
    bit executed;
    bit write;
    result = frame;
    if (frame.size() == 0 || frame[0][7]) begin
      return result;
    end
    if (frame[0][6:0] != 0) begin
      result[0] = frame[0] - 8'd1;
      return result;
    end
    result[0] = 8'h80;
    if (frame.size() < 3) begin
      return result;
    end
    write = frame[1][0];
    if (write && frame.size() < 7) begin
      return result;
    end
    data = write ? {frame[6], frame[5], frame[4], frame[3]} : '0;
    executed = 1'b1;
    value = '0;
    if (frame[2] == RING_STATUS) begin
      if (write) begin
        model_dropped = 0;
      end else begin
        value = {15'd0, compute_in_reset, 16'(model_dropped)};
      end
    end else if (compute_in_reset || busy) begin
      executed = 1'b0;
      value = 32'hDEADDEAD;
      count_drop();
    end else if (write) begin
      model_write(frame[2], data);
    end else begin
      value = model_read(frame[2]);
    end
    if (!write && frame.size() >= 8) begin
      for (int index = 0; index < 4; index++) begin
        result[3 + index] = value[8 * index +: 8];
      end
    end
    if (frame.size() >= 8) begin
      result[7] = executed ? 8'h01 : 8'h02;
    end
    return result;
  endfunction

  // ring edges, and what the neighbours see
  int          edge_count = 0;
  frame_t      expected [$];
  int          expected_start [$];
  bit          either_status [$];
  frame_t      received;
  int          received_start;
  int          frames_checked = 0;
  int          late_drops = 0;
  int          kept_writes = 0;
  int          quiet_until = 0;
  logic        in_frame_history [int];

  always @(posedge ring_clk) begin
    edge_count++;
    in_frame_history[edge_count] = ring_in_frame;
    if (edge_count > quiet_until && in_frame_history.exists(edge_count - RING_DELAY)
        && ring_out_frame !== in_frame_history[edge_count - RING_DELAY]) begin
      $display("edge %0d: frame bit %b out, %b in %0d edges before", edge_count, ring_out_frame,
               in_frame_history[edge_count - RING_DELAY], RING_DELAY);
      errors++;
    end
    if (edge_count <= quiet_until && ring_out_frame !== 1'b0) begin
      $display("edge %0d: frame forwarded while the node must be silent", edge_count);
      errors++;
    end
    if (ring_out_frame === 1'b1) begin
      if (received.size() == 0) begin
        received_start = edge_count;
      end
      received.push_back(ring_out_data);
    end else if (received.size() != 0) begin
      compare_frame();
      received.delete();
    end
  end

  // answer latency, in ring edges from the raised request to the stored answer
  int request_edge = 0;
  int slowest_answer = 0;

  always @(posedge ring_clk) begin
    if (dut.issue_mailbox) begin
      request_edge = edge_count + 1;
    end
    if (dut.answer_in_time && edge_count + 1 - request_edge > slowest_answer) begin
      slowest_answer = edge_count + 1 - request_edge;
    end
  end

  task automatic compare_frame();
    frame_t want;
    int start;
    bit either;
    if (expected.size() == 0) begin
      $display("edge %0d: unexpected frame of %0d bytes", edge_count, received.size());
      errors++;
      return;
    end
    want = expected.pop_front();
    start = expected_start.pop_front();
    either = either_status.pop_front();
    if (either && want.size() >= 8 && received.size() == want.size() && received[7] == 8'h02) begin
      want[7] = 8'h02;
      if (!want[1][0]) begin
        for (int index = 3; index < 7; index++) begin
          want[index] = index[0] ? 8'hAD : 8'hDE;
        end
      end
      count_drop();
      late_drops++;
    end
    if (received != want) begin
      $display("edge %0d: frame %p, expected %p", edge_count, received, want);
      errors++;
    end
    if (received_start != start + RING_DELAY) begin
      $display("frame forwarded after %0d edges", received_start - start);
      errors++;
    end
    frames_checked++;
  endtask

  // ring master
  task automatic send(input frame_t frame, input int gap = 2, input bit busy = 1'b0,
                      input bit either = 1'b0);
    expected.push_back(forward(frame, busy));
    either_status.push_back(either);
    foreach (frame[index]) begin
      @(negedge ring_clk);
      if (index == 0) begin
        expected_start.push_back(edge_count + 1);
      end
      ring_in_frame = 1'b1;
      ring_in_data = frame[index];
    end
    repeat (gap) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 8'($urandom);
    end
  endtask

  function automatic frame_t access(input logic [6:0] count, input bit write, input logic [7:0] address,
                                    input logic [31:0] data = '0);
    frame_t frame;
    frame = '{8'(count), {7'd0, write}, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'd0};
    return frame;
  endfunction

  task automatic drain();
    repeat (2 * RING_DELAY + 4) @(negedge ring_clk);
    if (expected.size() != 0) begin
      $display("%0d frames never came out", expected.size());
      errors++;
      expected.delete();
      expected_start.delete();
      either_status.delete();
    end
  endtask

  task automatic check_registers(input string label, input logic [7:0] changed = 8'hFE,
                                 input logic [31:0] written = '0);
    logic [31:0] value;
    for (int address = 0; address <= 8'h14; address++) begin
      if (address >= PATHS && address < PN_TIME) begin
        continue;
      end
      value = address < PATHS ? {u_regs.shadow_enable[address], 7'd0, u_regs.shadow_delay[address], 3'd0,
                                 u_regs.shadow_offset[address]}
            : address == PN_TIME ? {17'd0, u_regs.shadow_time}
            : address == CONTROL ? {29'd0, u_regs.iir_shift}
            : model_read(8'(address));
      if (8'(address) == changed && value == written && value != model_read(changed)) begin
        model_write(changed, written);
        kept_writes++;
      end else if (value != model_read(8'(address))) begin
        $display("%s: register %h holds %h, expected %h", label, address, value, model_read(8'(address)));
        errors++;
      end
    end
  endtask

  task automatic ring_reset(input int cycles);
    quiet_until = edge_count + cycles + 3 + RING_DELAY;
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    model_dropped = 0;
  endtask

  logic [31:0] data;
  logic [7:0]  address;
  realtime     delay;

  initial begin
    model_reset_compute();
    model_dropped = 0;
    compute_in_reset = 1'b0;
    quiet_until = 6;
    #1ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // A frame on the first edge after the synchronised ring reset releases is taken whole.
    @(posedge ring_rst_sync_n);
    send(access(0, 0, CONTROL));
    drain();

    // pass-through, hop count and every register
    send('{8'h85, 8'h01, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h00}, 1);
    send('{8'h03, 8'h00, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h00}, 1);
    send('{8'h80}, 1);
    send('{8'h7F, 8'h01}, 1);
    for (int path = 0; path < PATHS; path++) begin
      send(access(0, 1, 8'(path), $urandom), 1);
    end
    send(access(0, 1, PN_TIME, 32'hFFFF_ABCD), 1);
    send(access(0, 1, CONTROL, 32'h0000_0006), 1);
    send(access(0, 1, STATUS, 32'hFFFF_FFFF), 1);
    send(access(0, 1, 8'h20, 32'h1234_5678), 5);
    for (int address = 0; address < 8'h18; address++) begin
      send(access(0, 0, 8'(address)), 1);
    end
    send(access(0, 0, 8'h80), 1);
    drain();
    check_registers("after writes");

    // short frames execute only what they completed
    for (int length = 1; length < FRAME_BYTES; length++) begin
      frame_t frame;
      frame = access(0, 1, 8'(length), 32'hC0DE_0000 + length);
      frame = frame[0:length - 1];
      send(frame, 8);
      frame = access(0, 0, 8'(length));
      frame = frame[0:length - 1];
      send(frame, 8);
    end
    drain();
    check_registers("after short frames");

    // long frames keep their extra bytes
    begin
      frame_t frame;
      frame = access(0, 1, 8'h02, 32'h8000_0123);
      frame.push_back(8'h5A);
      frame.push_back(8'hA5);
      frame.push_back(8'h00);
      send(frame, 1);
      frame = access(0, 0, 8'h02);
      frame.push_back(8'h77);
      frame.push_back(8'h01);
      send(frame, 1);
      frame = access(4, 0, 8'h02);
      frame.push_back(8'h33);
      send(frame, 1);
    end
    drain();

    // back to back: reads and writes one idle cycle apart are all answered
    for (int n = 0; n < 6; n++) begin
      send(access(0, 0, 8'(n)), 1);
    end
    for (int n = 0; n < 6; n++) begin
      send(access(0, 1, 8'(n), $urandom), 1);
    end
    drain();

    // A read one idle cycle after a write finds the handshake busy and is dropped; five idle
    // cycles are enough. RING_STATUS is answered locally even then.
    send(access(0, 1, 8'h04, 32'h8000_0444), 1);
    send(access(0, 0, 8'h04), 1, 1'b1);
    send(access(0, 1, 8'h05, 32'h8000_0555), 5);
    send(access(0, 0, 8'h05), 1);
    send(access(0, 1, 8'h06, 32'h8000_0666), 1);
    send(access(0, 0, RING_STATUS), 1);
    send(access(0, 1, RING_STATUS), 1);
    send(access(0, 0, RING_STATUS), 1);
    drain();
    check_registers("after back to back");

    // ring reset in the middle of a frame: the tail is neither parsed nor forwarded
    fork
      begin
        frame_t frame;
        frame = access(0, 1, 8'h07, 32'h8000_0777);
        foreach (frame[index]) begin
          @(negedge ring_clk);
          ring_in_frame = 1'b1;
          ring_in_data = frame[index];
        end
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
      end
      begin
        repeat (3) @(negedge ring_clk);
        expected.delete();
        expected_start.delete();
        either_status.delete();
        received.delete();
        ring_reset(2);
      end
    join
    quiet_until = edge_count + RING_DELAY + 1;
    repeat (2 * RING_DELAY) @(negedge ring_clk);
    received.delete();
    check_registers("after ring reset in a frame");
    send(access(0, 0, RING_STATUS), 1);
    send(access(0, 0, 8'h07), 1);
    drain();

    // compute domain held in reset: reads give the fixed pattern, writes are dropped
    rst_n = 1'b0;
    compute_in_reset = 1'b1;
    model_reset_compute();
    repeat (4) @(negedge ring_clk);
    send(access(0, 0, 8'h01), 1);
    send(access(0, 1, 8'h01, 32'h8000_0001), 1);
    send(access(0, 0, RING_STATUS), 1);
    send(access(0, 0, CONTROL), 1);
    drain();

    // A read issued in the first ring cycles after the release may still find the compute
    // domain in reset, so either answer is right.
    compute_in_reset = 1'b0;
    fork
      send(access(0, 0, CONTROL), 1, 1'b0, 1'b1);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        rst_n = 1'b1;
      end
    join
    drain();
    send(access(0, 0, RING_STATUS), 1);
    send(access(0, 0, CONTROL), 1);
    send(access(0, 1, RING_STATUS), 1);
    drain();
    check_registers("after a compute reset");

    // compute reset while the acknowledge is up
    for (int n = 0; n < 8; n++) begin
      address = 8'(n);
      data = $urandom | 32'h8000_0000;
      fork
        send(access(0, 1, address, data), 2, 1'b0, 1'b1);
        begin
          @(posedge mbx_ack);
          #(n * 1.3ns);
          rst_n = 1'b0;
          #(3 * CLK_PERIOD);
          rst_n = 1'b1;
        end
      join
      model_reset_compute();
      drain();
      check_registers("compute reset with the acknowledge up");
      send(access(0, 0, address), 1);
      drain();
    end

    // compute reset at every clk phase over six cycles after a request
    for (int step = 0; step < 52; step++) begin
      address = 8'(step % PATHS);
      data = $urandom | 32'h8000_0000;
      delay = step * 1.0ns;
      fork
        send(access(0, 1, address, data), 2, 1'b0, 1'b1);
        begin
          @(posedge mbx_req);
          #(delay);
          rst_n = 1'b0;
          #(2 * RING_PERIOD);
          rst_n = 1'b1;
        end
      join
      model_reset_compute();
      drain();
      check_registers("compute reset after a request");
    end
    repeat (4) @(negedge ring_clk);
    send(access(0, 1, RING_STATUS), 1);
    drain();

    // ring reset at every clk phase over the three cycles after a request (DR-08)
    for (int step = 0; step < 52; step++) begin
      address = step % 3 == 0 ? PN_TIME : step % 3 == 1 ? CONTROL : 8'(step % PATHS);
      data = $urandom | 32'h8000_0000;
      delay = step * 0.5ns;
      fork
        begin
          frame_t frame;
          frame = access(0, 1, address, data);
          foreach (frame[index]) begin
            @(negedge ring_clk);
            ring_in_frame = 1'b1;
            ring_in_data = frame[index];
          end
          @(negedge ring_clk);
          ring_in_frame = 1'b0;
        end
        begin
          @(posedge mbx_req);
          #(delay);
          received.delete();
          ring_reset(2);
        end
      join
      quiet_until = edge_count + RING_DELAY + 1;
      repeat (3 * RING_DELAY) @(negedge ring_clk);
      received.delete();
      check_registers("ring reset after a request", address, address < PATHS ? data & PATH_MASK
                      : address == PN_TIME ? {17'd0, data[14:0]} : {29'd0, data[2:0]});
      if (mbx_ack !== 1'b0 || mbx_req !== 1'b0) begin
        $display("handshake left up after a ring reset: req %b ack %b", mbx_req, mbx_ack);
        errors++;
      end
    end

    // everything reads back over the ring
    for (int address = 0; address < 8'h15; address++) begin
      send(access(0, 0, 8'(address)), 1);
    end
    send(access(0, 0, RING_STATUS), 1);
    drain();

    $display("frames checked %0d, accesses dropped by a compute reset %0d, writes kept through a ring reset %0d",
             frames_checked, late_drops, kept_writes);
    $display("slowest answer stored %0d ring edges after its request, %0d allowed", slowest_answer, RING_DELAY - 2);
    if (errors == 0 && frames_checked > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
