// Unit bench of one regeneration lane against the model's products, with stalls, bubbles and preloads
module regen_lane_tb;
  import attock_pkg::*;

  localparam int MAX_PASSES = 256;
  localparam int MAX_SAMPLES = 8192;
  localparam int TIMEOUT_CYCLES = 100000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic advance = 1'b0;
  logic load = 1'b0;
  logic load_enable = 1'b0;
  logic [14:0] load_window_i = '0;
  logic [14:0] load_window_q = '0;
  logic [2:0] load_phase = '0;
  logic signed [9:0] load_estimate_i = '0;
  logic signed [9:0] load_estimate_q = '0;
  logic front_valid = 1'b0;
  logic front_first = 1'b0;
  logic signed [24:0] product_i;
  logic signed [24:0] product_q;

  regen_lane dut (.*);

  always #4 clk = !clk;

  // vectors
  logic [79:0] passes [MAX_PASSES];
  logic [55:0] expected [MAX_SAMPLES];
  int pass_count;
  int sample_count;
  int pass_start [MAX_PASSES];

  initial begin
    for (int p = 0; p < MAX_PASSES; p++) begin
      passes[p] = '0;
    end
    $readmemh("tests/cases/unit/regen_lane_passes.hex", passes);
    $readmemh("tests/cases/unit/regen_lane_products.hex", expected);
    pass_count = 0;
    sample_count = 0;
    while (pass_count < MAX_PASSES && passes[pass_count][79:64] != 0) begin
      pass_start[pass_count] = sample_count;
      sample_count += int'(passes[pass_count][79:64]);
      pass_count++;
    end
  end

  function automatic int pass_length(input int p);
    return int'(passes[p][79:64]);
  endfunction

  // samples in flight, by the bench's own count of advance cycles
  logic tag_valid [LANE_DEPTH];
  int tag_index [LANE_DEPTH];
  int errors = 0;
  int checked = 0;
  int stalls = 0;
  int bubbles = 0;
  int taken_index;

  initial begin
    for (int k = 0; k < LANE_DEPTH; k++) begin
      tag_valid[k] = 1'b0;
      tag_index[k] = 0;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      for (int k = LANE_DEPTH - 1; k > 0; k--) begin
        tag_valid[k] <= tag_valid[k-1];
        tag_index[k] <= tag_index[k-1];
      end
      tag_valid[0] <= front_valid;
      tag_index[0] <= taken_index;
    end
  end

  // Outputs are compared in every cycle, stalls included, so a register that moves while advance
  // is low shows up as well.
  always @(negedge clk) begin
    if (rst_n && tag_valid[LANE_DEPTH-1]) begin
      logic [24:0] want_i;
      logic [24:0] want_q;
      want_i = expected[tag_index[LANE_DEPTH-1]][52:28];
      want_q = expected[tag_index[LANE_DEPTH-1]][24:0];
      if (product_i !== want_i || product_q !== want_q) begin
        if (errors < 10) begin
          $display("sample %0d: product %h %h, expected %h %h", tag_index[LANE_DEPTH-1], product_i, product_q, want_i, want_q);
        end
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && advance && tag_valid[LANE_DEPTH-1]) begin
      checked++;
    end
  end

  task automatic preload(input int p);
    load = 1'b1;
    load_enable = passes[p][60];
    load_phase = passes[p][58:56];
    load_window_i = passes[p][54:40];
    load_window_q = passes[p][38:24];
    load_estimate_i = passes[p][21:12];
    load_estimate_q = passes[p][9:0];
  endtask

  // stimulus
  initial begin
    int seed;
    int current;
    int next_sample;
    int load_point;
    logic next_loaded;
    int cycles;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (pass_count == 0 || sample_count > MAX_SAMPLES) begin
      $display("BENCH FAIL");
      $fatal(1, "no usable vectors: %0d passes, %0d samples", pass_count, sample_count);
    end

    // the first preload, then passes back to back
    preload(0);
    @(negedge clk);
    load = 1'b0;
    current = 0;
    next_sample = 0;
    next_loaded = 1'b0;
    load_point = $urandom_range(pass_length(0));
    cycles = 0;

    while (current < pass_count) begin
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        $display("timeout in pass %0d", current);
        errors++;
        break;
      end

      advance = ($urandom_range(99) < 75);
      front_valid = ($urandom_range(99) < 85) && next_sample < pass_length(current);
      front_first = front_valid && next_sample == 0;
      taken_index = pass_start[current] + next_sample;
      stalls += int'(!advance);
      bubbles += int'(advance && !front_valid);

      // The next pass is preloaded at a random point of this one, from the cycle that takes its
      // first sample to the cycle before the next first sample, stalls included.
      load = 1'b0;
      if (!next_loaded && current + 1 < pass_count) begin
        if ((next_sample > 0 && next_sample >= load_point) || (advance && front_first && load_point == 0)
            || next_sample == pass_length(current)) begin
          preload(current + 1);
          next_loaded = 1'b1;
        end
      end

      @(negedge clk);

      if (advance && front_valid) begin
        next_sample++;
      end
      if (next_sample == pass_length(current) && (next_loaded || current + 1 == pass_count)) begin
        current++;
        next_sample = 0;
        next_loaded = 1'b0;
        if (current < pass_count) begin
          load_point = $urandom_range(pass_length(current));
        end
      end
    end

    // drain
    advance = 1'b1;
    front_valid = 1'b0;
    front_first = 1'b0;
    load = 1'b0;
    repeat (LANE_DEPTH + 1) @(negedge clk);

    if (checked != sample_count) begin
      $display("%0d of %0d samples checked", checked, sample_count);
      errors++;
    end
    $display("%0d passes, %0d samples, %0d stall and %0d bubble cycles", pass_count, sample_count, stalls, bubbles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
