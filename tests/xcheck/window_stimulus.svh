// Port-level stimulus for one window: ring writes, finger words, capture and start

localparam real CLK_PERIOD_NS = 8.477;
localparam real RING_HALF_NS = 20.0;
localparam int SAMPLE_COUNT = 2048;
localparam logic [7:0] PN_TIME_ADDRESS = 8'h10;

// clocks
initial begin
  clk = 1'b0;
  forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
end

// The ring clock starts at an odd phase, since it is asynchronous to clk.
initial begin
  ring_in_clk = 1'b0;
  #3.1;
  forever #(RING_HALF_NS) ring_in_clk = ~ring_in_clk;
end

// Inputs are driven on falling edges, half a period away from the edges that sample them, so the
// same stimulus holds for the RTL and for a netlist of zero-delay cells. A data input is X
// whenever its valid is low.
task automatic idle_inputs();
  test_mode = 1'b0;
  scan_en = 1'b0;
  s_axis_tvalid = 1'b0;
  s_axis_tdata = 'x;
  s_axis_tlast = 1'bx;
  fl_valid = 1'b0;
  fl_data = 'x;
  win_start = 1'b0;
  ring_in_frame = 1'b0;
  ring_in_data = 'x;
  m_axis_tready = 1'b1;
endtask

// register ring
int frames_sent = 0;
int frames_acknowledged = 0;

task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
  logic [7:0] frame [8];
  frame = '{8'h00, 8'h01, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
  foreach (frame[index]) begin
    @(negedge ring_in_clk);
    ring_in_frame = 1'b1;
    ring_in_data = frame[index];
  end
  @(negedge ring_in_clk);
  ring_in_frame = 1'b0;
  ring_in_data = 'x;

  // Accesses to one node must start at least nine ring cycles apart.
  repeat (3) @(negedge ring_in_clk);
  frames_sent++;
endtask

function automatic logic [31:0] path_word(input bit enable, input int delay, input int offset);
  return {enable, 7'd0, 12'(delay), 3'd0, 9'(offset)};
endfunction

// Each write must come back with DONE set in its HOP byte and ACK in its STATUS byte.
logic [7:0] returned [$];

always @(posedge ring_in_clk) begin
  if (ring_out_frame === 1'b1) begin
    returned.push_back(ring_out_data);
  end else if (returned.size() != 0) begin
    if (returned.size() == 8 && returned[0] === 8'h80 && returned[7] === 8'h01) begin
      frames_acknowledged++;
    end else begin
      $error("ring frame came back as %p, expected 8 bytes with HOP 80 and STATUS 01", returned);
    end
    returned.delete();
  end
end

// finger link
task automatic finger_word(input int path, input int value_q, input int value_i);
  bit ready;
  @(negedge clk);
  fl_data = {4'(path), 14'(value_q), 14'(value_i)};
  fl_valid = 1'b1;
  do begin
    ready = fl_ready === 1'b1;
    @(negedge clk);
  end while (!ready);
  fl_valid = 1'b0;
  fl_data = 'x;
endtask

// capture, one beat a cycle while s_axis_tready is high
task automatic capture_window();
  bit ready;
  @(negedge clk);
  for (int n = 0; n < SAMPLE_COUNT; n++) begin
    s_axis_tdata = 16'($urandom);
    s_axis_tlast = n == SAMPLE_COUNT - 1;
    s_axis_tvalid = 1'b1;
    do begin
      ready = s_axis_tready === 1'b1;
      @(negedge clk);
    end while (!ready);
  end
  s_axis_tvalid = 1'b0;
  s_axis_tdata = 'x;
  s_axis_tlast = 1'bx;
endtask

task automatic start_window();
  repeat (4) @(negedge clk);
  win_start = 1'b1;
  @(negedge clk);
  win_start = 1'b0;
endtask

// Paths 0 to count-1 are enabled with spread offsets and delays, the rest disabled. Every path
// gets a few finger words so that its estimate is far from zero.
task automatic program_window(input int count, input int pn_time);
  for (int path = 0; path < 12; path++) begin
    ring_write(8'(path), path_word(path < count, 37 * path + 5, 41 * path + 3));
  end
  ring_write(PN_TIME_ADDRESS, 32'(pn_time));
  for (int path = 0; path < count; path++) begin
    repeat (3) finger_word(path, 7000 - 900 * path, 500 * path - 6000);
  end
endtask
