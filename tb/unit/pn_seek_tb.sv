// Unit bench of the seek: the loads of each group against the model, and the cycles from start to done
module pn_seek_tb;
  import attock_pkg::*;

  localparam int MAX_LINES = 4096;
  localparam int RECORD_LINES = 1 + PATHS + LANES;
  localparam int SEEK_LIMIT = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [3:0] lane_path [LANES];
  logic [LANES-1:0] lane_enable = '0;
  logic [14:0] pn_time = '0;
  logic [8:0] path_offset [PATHS];
  logic [11:0] path_delay [PATHS];
  logic signed [9:0] estimate_i [PATHS];
  logic signed [9:0] estimate_q [PATHS];
  logic [LANES-1:0] load;
  logic load_enable;
  logic [14:0] load_window_i;
  logic [14:0] load_window_q;
  logic [2:0] load_phase;
  logic signed [9:0] load_estimate_i;
  logic signed [9:0] load_estimate_q;
  logic done;

  pn_seek dut (.*);

  always #4 clk = !clk;

  // vectors: the lane and group counts, then per group a setting line, the path table and the loads
  logic [63:0] lines [MAX_LINES];
  int group_count;

  initial begin
    $readmemh("tests/cases/unit/pn_seek.hex", lines);
    group_count = int'(lines[0][31:0]);
  end

  function automatic int record(input int group);
    return 1 + group * RECORD_LINES;
  endfunction

  int errors = 0;
  int loads_seen = 0;
  int longest = 0;

  task automatic fail(input string text);
    if (errors < 10) begin
      $display("%s", text);
    end
    errors++;
  endtask

  task automatic apply_group(input int group);
    logic [63:0] setting;
    setting = lines[record(group)];
    pn_time = setting[62:48];
    lane_enable = setting[40 +: LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      lane_path[lane] = setting[4*lane +: 4];
    end
    for (int p = 0; p < PATHS; p++) begin
      path_offset[p] = lines[record(group) + 1 + p][56:48];
      path_delay[p] = lines[record(group) + 1 + p][43:32];
      estimate_i[p] = lines[record(group) + 1 + p][25:16];
      estimate_q[p] = lines[record(group) + 1 + p][9:0];
    end
  endtask

  // Checks one load against the model. A disabled lane needs only its enable low, but nothing
  // on the bus may be unknown.
  task automatic check_load(input int group, input int lane);
    logic [63:0] want;
    want = lines[record(group) + 1 + PATHS + lane];
    if ($isunknown({load_enable, load_window_i, load_window_q, load_phase, load_estimate_i, load_estimate_q})) begin
      fail($sformatf("group %0d lane %0d: unknown bits on the load bus", group, lane));
    end else if (load_enable !== want[60]) begin
      fail($sformatf("group %0d lane %0d: enable %b, expected %b", group, lane, load_enable, want[60]));
    end else if (want[60] && (load_window_i !== want[54:40] || load_window_q !== want[38:24]
                              || load_phase !== want[58:56] || load_estimate_i !== want[21:12]
                              || load_estimate_q !== want[9:0])) begin
      fail($sformatf("group %0d lane %0d: window %h %h phase %0d estimate %0d %0d, expected %h %h phase %0d estimate %0d %0d",
                     group, lane, load_window_i, load_window_q, load_phase, load_estimate_i, load_estimate_q,
                     want[54:40], want[38:24], want[58:56], $signed(want[21:12]), $signed(want[9:0])));
    end
  endtask

  initial begin
    int seed;
    int cycles;
    logic [LANES-1:0] loaded;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_path[lane] = '0;
    end
    for (int p = 0; p < PATHS; p++) begin
      path_offset[p] = '0;
      path_delay[p] = '0;
      estimate_i[p] = '0;
      estimate_q[p] = '0;
    end

    repeat (4) @(negedge clk);
    if (load !== '0 || done !== 1'b0) begin
      fail("load or done not low in reset");
    end
    rst_n = 1'b1;
    @(negedge clk);
    if (lines[0][63:32] != 32'(LANES) || group_count == 0 || record(group_count) > MAX_LINES) begin
      $display("BENCH FAIL");
      $fatal(1, "vectors are for %0d lanes and hold %0d groups, the package has %0d lanes", lines[0][63:32], group_count, LANES);
    end

    for (int group = 0; group < group_count; group++) begin
      apply_group(group);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      loaded = '0;
      cycles = 1;
      while (done !== 1'b1 && cycles <= 4 * SEEK_LIMIT) begin
        if ($onehot(load)) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (load[lane]) begin
              if (loaded[lane]) begin
                fail($sformatf("group %0d: lane %0d loaded twice", group, lane));
              end
              loaded[lane] = 1'b1;
              loads_seen++;
              check_load(group, lane);
            end
          end
        end else if (load !== '0) begin
          fail($sformatf("group %0d: load %b is not one lane", group, load));
        end
        @(negedge clk);
        cycles++;
      end

      if (done !== 1'b1) begin
        fail($sformatf("group %0d: no done", group));
      end
      if (loaded !== '1) begin
        fail($sformatf("group %0d: lanes %b loaded", group, loaded));
      end
      if (cycles > longest) begin
        longest = cycles;
      end

      // nothing more until the next start
      repeat ($urandom_range(3)) begin
        @(negedge clk);
        if (load !== '0 || done !== 1'b0) begin
          fail($sformatf("group %0d: load %b done %b after the group", group, load, done));
        end
      end
    end

    $display("%0d groups, %0d loads", group_count, loads_seen);
    $display("FIGURE seek_cycles %0d", longest);
    if (longest > SEEK_LIMIT) begin
      fail($sformatf("a group of %0d lanes took %0d cycles from start to done", LANES, longest));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
