// Unit bench of the lane sum: rounding ties, saturation edges and random products, with stalls
module lane_sum_tb;
  import attock_pkg::*;

  localparam int MAX_LINES = 4096;
  localparam int TIMEOUT_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic advance = 1'b0;
  logic signed [24:0] product_i [LANES];
  logic signed [24:0] product_q [LANES];
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;

  lane_sum dut (.*);

  always #4 clk = !clk;

  // vectors: the lane and vector counts, then LANES product lines and one expected line per vector
  logic [63:0] lines [MAX_LINES];
  int vector_count;

  initial begin
    $readmemh("tests/cases/unit/lane_sum.hex", lines);
    vector_count = int'(lines[0][31:0]);
  end

  function automatic int product_line(input int vector, input int lane);
    return 1 + vector * (LANES + 1) + lane;
  endfunction

  // vectors in flight
  logic tag_valid [LANE_SUM_DEPTH];
  int tag_index [LANE_SUM_DEPTH];
  int entering;
  logic entering_valid = 1'b0;
  int errors = 0;
  int checked = 0;

  initial begin
    for (int k = 0; k < LANE_SUM_DEPTH; k++) begin
      tag_valid[k] = 1'b0;
      tag_index[k] = 0;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      for (int k = LANE_SUM_DEPTH - 1; k > 0; k--) begin
        tag_valid[k] <= tag_valid[k-1];
        tag_index[k] <= tag_index[k-1];
      end
      tag_valid[0] <= entering_valid;
      tag_index[0] <= entering;
      if (tag_valid[LANE_SUM_DEPTH-1]) begin
        checked++;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && tag_valid[LANE_SUM_DEPTH-1]) begin
      logic [63:0] want;
      want = lines[product_line(tag_index[LANE_SUM_DEPTH-1], LANES)];
      if (sum_i !== want[47:32] || sum_q !== want[15:0]) begin
        if (errors < 10) begin
          $display("vector %0d: sum %0d %0d, expected %0d %0d", tag_index[LANE_SUM_DEPTH-1], sum_i, sum_q,
                   $signed(want[47:32]), $signed(want[15:0]));
        end
        errors++;
      end
    end
  end

  // stimulus
  initial begin
    int seed;
    int next;
    int cycles;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      product_i[lane] = '0;
      product_q[lane] = '0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (lines[0][63:32] != 32'(LANES) || vector_count == 0 || product_line(vector_count, 0) > MAX_LINES) begin
      $display("BENCH FAIL");
      $fatal(1, "vectors are for %0d lanes and hold %0d vectors, the package has %0d lanes", lines[0][63:32], vector_count, LANES);
    end

    next = 0;
    cycles = 0;
    while (next < vector_count && cycles < TIMEOUT_CYCLES) begin
      cycles++;
      advance = ($urandom_range(99) < 70);
      entering_valid = ($urandom_range(99) < 90);
      entering = next;
      for (int lane = 0; lane < LANES; lane++) begin
        if (entering_valid) begin
          product_i[lane] = lines[product_line(next, lane)][56:32];
          product_q[lane] = lines[product_line(next, lane)][24:0];
        end else begin
          product_i[lane] = 25'($urandom);
          product_q[lane] = 25'($urandom);
        end
      end
      @(negedge clk);
      if (advance && entering_valid) begin
        next++;
      end
    end

    // drain
    advance = 1'b1;
    entering_valid = 1'b0;
    repeat (LANE_SUM_DEPTH + 1) @(negedge clk);

    if (checked != vector_count) begin
      $display("%0d of %0d vectors checked", checked, vector_count);
      errors++;
    end
    $display("%0d vectors over %0d lanes in %0d cycles", vector_count, LANES, cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
