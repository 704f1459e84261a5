// Regenerates one path's pilot at the sample rate and scales it by the path's channel estimate.
// The I and Q short-code windows move on by one chip after every sample of phase 4 to 7, and each
// sample is shaped with the eight-phase table and multiplied by the estimate, LANE_DEPTH advance
// cycles in all. A path is preloaded at any time and takes over with the first sample of a pass.
// Its estimate travels down the pipeline with that sample, so samples still in flight keep their own.
module regen_lane
  import attock_pkg::*;
  import attock_tables_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic load,
  input  logic load_enable,
  input  logic [14:0] load_window_i,
  input  logic [14:0] load_window_q,
  input  logic [2:0] load_phase,
  input  logic signed [9:0] load_estimate_i,
  input  logic signed [9:0] load_estimate_q,
  input  logic front_valid,
  input  logic front_first,
  output logic signed [24:0] product_i,
  output logic signed [24:0] product_q
);

  localparam int TAP_PAIRS = 6;
  localparam logic [224:0] STEP_I = pn_i_jump(4'd0);
  localparam logic [224:0] STEP_Q = pn_q_jump(4'd0);

  function automatic logic [14:0] apply_columns(input logic [224:0] columns, input logic [14:0] state);
    apply_columns = '0;
    for (int j = 0; j < PN_BITS; j++) begin
      if (state[j]) begin
        apply_columns ^= columns[PN_BITS*j +: PN_BITS];
      end
    end
  endfunction

  // The feedback is inverted while bits 14 to 1 are all zero, which inserts the extra zero into
  // the run of fourteen zeros and gives the 32,768-chip period without a counter.
  function automatic logic [14:0] next_window(input logic [224:0] columns, input logic [14:0] window);
    next_window = apply_columns(columns, window);
    next_window[PN_BITS-1] = next_window[PN_BITS-1] ^ (window[PN_BITS-1:1] == '0);
  endfunction

  // preload
  logic [14:0] preload_window_i;
  logic [14:0] preload_window_q;
  logic [2:0] preload_phase;
  logic signed [9:0] preload_estimate_i;
  logic signed [9:0] preload_estimate_q;

  always_ff @(posedge clk) begin
    if (load) begin
      preload_window_i <= load_window_i;
      preload_window_q <= load_window_q;
      preload_phase <= load_phase;
      preload_estimate_i <= load_enable ? load_estimate_i : '0;
      preload_estimate_q <= load_enable ? load_estimate_q : '0;
    end
  end

  // chip windows
  logic take_sample;
  logic take_preload;
  logic [14:0] window_i;
  logic [14:0] window_q;
  logic [2:0] phase;

  assign take_sample = advance && front_valid;
  assign take_preload = take_sample && front_first;

  always_ff @(posedge clk) begin
    if (take_sample) begin
      if (front_first) begin
        window_i <= preload_window_i;
        window_q <= preload_window_q;
        phase <= preload_phase;
      end else begin
        if (phase[2]) begin
          window_i <= next_window(STEP_I, window_i);
          window_q <= next_window(STEP_Q, window_q);
        end
        phase[2] <= ~phase[2];
      end
    end
  end

  // first-sample flag
  logic window_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_first <= 1'b0;
    end else if (advance) begin
      window_first <= take_preload;
    end
  end

  // Each stage's estimate loads only when a first sample moves into that stage. It then holds the
  // estimate of every later sample of the same pass, whatever the pass length or the stalls.
  logic signed [9:0] window_estimate_i;
  logic signed [9:0] window_estimate_q;
  logic signed [9:0] shaped_estimate_i;
  logic signed [9:0] shaped_estimate_q;

  always_ff @(posedge clk) begin
    if (take_preload) begin
      window_estimate_i <= preload_estimate_i;
      window_estimate_q <= preload_estimate_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && window_first) begin
      shaped_estimate_i <= window_estimate_i;
      shaped_estimate_q <= window_estimate_q;
    end
  end

  // shaping
  // Taps are taken in pairs. Two chips of a pair either agree or differ, so the pair adds up to
  // plus or minus the sum or the difference of its two coefficients. This halves the operands
  // of the adder tree, which sets the depth of this stage.
  function automatic logic signed [13:0] pair_term(input logic [2:0] tap_phase, input int pair, input logic differ);
    logic signed [13:0] leading;
    logic signed [13:0] trailing;
    leading = 14'(coeff(tap_phase, 4'(2*pair)));
    trailing = 14'(coeff(tap_phase, 4'(2*pair + 1)));
    pair_term = differ ? leading - trailing : leading + trailing;
  endfunction

  logic signed [13:0] shaped_i;
  logic signed [13:0] shaped_q;
  logic signed [13:0] shaping_i;
  logic signed [13:0] shaping_q;
  logic signed [13:0] term_i;
  logic signed [13:0] term_q;

  always_comb begin
    shaping_i = '0;
    shaping_q = '0;
    for (int pair = 0; pair < TAP_PAIRS; pair++) begin
      term_i = pair_term(phase, pair, window_i[11-2*pair] ^ window_i[10-2*pair]);
      term_q = pair_term(phase, pair, window_q[11-2*pair] ^ window_q[10-2*pair]);
      shaping_i += window_i[11-2*pair] ? -term_i : term_i;
      shaping_q += window_q[11-2*pair] ? -term_q : term_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      shaped_i <= shaping_i;
      shaped_q <= shaping_q;
    end
  end

  // complex product
  always_ff @(posedge clk) begin
    if (advance) begin
      product_i <= shaped_i * shaped_estimate_i - shaped_q * shaped_estimate_q;
      product_q <= shaped_i * shaped_estimate_q + shaped_q * shaped_estimate_i;
    end
  end

endmodule
