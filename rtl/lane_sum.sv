// Adds the lane products exactly and rounds the total once, half-up, to a saturated 16-bit sum.
module lane_sum
  import attock_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic signed [24:0] product_i [LANES],
  input  logic signed [24:0] product_q [LANES],
  output logic signed [15:0] sum_i,
  output logic signed [15:0] sum_q
);

  localparam int TOTAL_BITS = PRODUCT_BITS + $clog2(LANES) + 1;
  localparam int ROUNDED_BITS = TOTAL_BITS - ROUND_SHIFT;
  localparam logic signed [TOTAL_BITS-1:0] HALF = TOTAL_BITS'(1) <<< (ROUND_SHIFT - 1);
  localparam logic signed [ROUNDED_BITS-1:0] SUM_MAX = ROUNDED_BITS'((1 << (SUM_BITS - 1)) - 1);
  localparam logic signed [ROUNDED_BITS-1:0] SUM_MIN = -ROUNDED_BITS'(1 << (SUM_BITS - 1));

  // exact total and rounding
  // Only the bits above the rounding point are kept, so the total costs no register for its
  // discarded low bits.
  logic signed [TOTAL_BITS-1:0] total_i;
  logic signed [TOTAL_BITS-1:0] total_q;
  logic signed [ROUNDED_BITS-1:0] rounded_i;
  logic signed [ROUNDED_BITS-1:0] rounded_q;

  always_comb begin
    total_i = HALF;
    total_q = HALF;
    for (int lane = 0; lane < LANES; lane++) begin
      total_i += TOTAL_BITS'(product_i[lane]);
      total_q += TOTAL_BITS'(product_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rounded_i <= ROUNDED_BITS'(total_i >>> ROUND_SHIFT);
      rounded_q <= ROUNDED_BITS'(total_q >>> ROUND_SHIFT);
    end
  end

  // saturation
  function automatic logic signed [15:0] saturate(input logic signed [ROUNDED_BITS-1:0] value);
    if (value > SUM_MAX) begin
      saturate = SUM_BITS'(SUM_MAX);
    end else if (value < SUM_MIN) begin
      saturate = SUM_BITS'(SUM_MIN);
    end else begin
      saturate = SUM_BITS'(value);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_i <= saturate(rounded_i);
      sum_q <= saturate(rounded_q);
    end
  end

endmodule
