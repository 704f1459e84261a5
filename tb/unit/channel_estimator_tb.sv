// Unit bench of the channel estimator against the filter formula of the reference model
`timescale 1ns/1ps
module channel_estimator_tb;
  import attock_pkg::*;

  localparam realtime PERIOD = 8.477ns;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [31:0]       fl_data = '0;
  logic              fl_valid = 1'b0;
  logic              fl_ready = 1'b0;
  logic [2:0]        iir_shift = 3'd3;
  logic              take_window = 1'b0;
  logic signed [9:0] estimate_i [PATHS];
  logic signed [9:0] estimate_q [PATHS];
  logic              bad_path_symbol;
  logic              idle;

  channel_estimator dut (.*);

  always #(PERIOD / 2) clk = !clk;

  // reference filter, after estimator.py: S + (((x << 7) - S) >> k)
  longint state [PATHS][2];
  longint window [PATHS][2];
  logic   pending = 1'b0;
  logic [31:0] pending_word;
  int     bad_expected = 0;
  int     bad_seen = 0;
  int     errors = 0;
  int     cycles_checked = 0;

  function automatic longint symbol(input logic [31:0] word, input int part);
    logic signed [13:0] value;
    value = part == 0 ? word[13:0] : word[27:14];
    return longint'(value);
  endfunction

  // The edge that ends the take_window cycle copies the window from the state before the
  // update of that edge. Each edge filters the word registered one edge earlier with the shift
  // of that cycle.
  always @(posedge clk) begin
    if (rst_n) begin
      if (take_window) begin
        for (int path = 0; path < PATHS; path++) begin
          for (int part = 0; part < 2; part++) begin
            window[path][part] = state[path][part] >>> 11;
          end
        end
      end
      if (pending) begin
        if (pending_word[31:28] < 4'(PATHS)) begin
          for (int part = 0; part < 2; part++) begin
            state[pending_word[31:28]][part] += ((symbol(pending_word, part) <<< 7) - state[pending_word[31:28]][part]) >>> iir_shift;
          end
        end else begin
          bad_expected++;
        end
      end
      pending = fl_valid && fl_ready;
      pending_word = fl_data;
      if (bad_path_symbol) begin
        bad_seen++;
      end
    end
  end

  // Compare on the falling edge, once both the bench and the unit have settled.
  logic checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      check_window("window set");
    end
    if (rst_n && idle !== !pending) begin
      $display("idle flag %b with a word %0s the input register", idle, pending ? "in" : "not in");
      errors++;
    end
  end

  task automatic check_window(input string label);
    for (int path = 0; path < PATHS; path++) begin
      if (estimate_i[path] !== 10'(window[path][0]) || estimate_q[path] !== 10'(window[path][1])) begin
        $display("%s: path %0d estimate (%0d, %0d), expected (%0d, %0d)", label, path,
                 estimate_i[path], estimate_q[path], window[path][0], window[path][1]);
        errors++;
      end
    end
    cycles_checked++;
  endtask

  task automatic send(input logic [3:0] path, input int value_i, input int value_q);
    fl_valid <= 1'b1;
    fl_data <= {path, 14'(value_q), 14'(value_i)};
    @(posedge clk);
    fl_valid <= 1'b0;
  endtask

  task automatic start_window();
    take_window <= 1'b1;
    @(posedge clk);
    take_window <= 1'b0;
    @(posedge clk);
  endtask

  initial begin
    for (int path = 0; path < PATHS; path++) begin
      state[path] = '{0, 0};
      window[path] = '{0, 0};
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    fl_ready <= 1'b1;
    @(posedge clk);

    // reset state
    start_window();
    checking = 1'b1;

    // shift change with a settled state (DR-09)
    iir_shift <= 3'd2;
    for (int n = 0; n < 40; n++) begin
      send(4'd5, 3208, -4792);
    end
    repeat (2) @(posedge clk);
    start_window();
    if (estimate_i[5] !== 10'sd200 || estimate_q[5] !== -10'sd300) begin
      $display("settled estimate (%0d, %0d), expected (200, -300)", estimate_i[5], estimate_q[5]);
      errors++;
    end
    iir_shift <= 3'd5;
    send(4'd5, 3208, -4792);
    repeat (2) @(posedge clk);
    start_window();
    if (estimate_i[5] !== 10'sd200 || estimate_q[5] !== -10'sd300) begin
      $display("shift change moved the settled estimate to (%0d, %0d)", estimate_i[5], estimate_q[5]);
      errors++;
    end

    // A word accepted with the strobe at the pins, one cycle ahead of take_window, belongs to the
    // next window. The word accepted a cycle earlier belongs to this one.
    send(4'd7, 8191, -8192);
    fl_valid <= 1'b1;
    fl_data <= {4'd7, 14'(-8192), 14'(8191)};
    @(posedge clk);
    fl_valid <= 1'b1;
    fl_data <= {4'd9, 14'(1000), 14'(-1000)};
    take_window <= 1'b1;
    @(posedge clk);
    fl_valid <= 1'b0;
    take_window <= 1'b0;
    repeat (2) @(posedge clk);

    // random traffic, shifts, bad paths and windows
    for (int n = 0; n < 3000; n++) begin
      fl_valid <= ($urandom_range(0, 3) != 0);
      fl_ready <= ($urandom_range(0, 7) != 0);
      fl_data <= {4'($urandom_range(0, 15)), 14'($urandom), 14'($urandom)};
      if ($urandom_range(0, 40) == 0) begin
        iir_shift <= 3'($urandom_range(0, 7));
      end
      take_window <= ($urandom_range(0, 60) == 0);
      @(posedge clk);
    end
    fl_valid <= 1'b0;
    take_window <= 1'b1;
    @(posedge clk);
    take_window <= 1'b0;
    repeat (3) @(posedge clk);

    if (bad_seen != bad_expected || bad_expected == 0) begin
      $display("bad_path_symbol pulses %0d, expected %0d", bad_seen, bad_expected);
      errors++;
    end

    $display("cycles checked %0d, bad path words %0d", cycles_checked, bad_expected);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
