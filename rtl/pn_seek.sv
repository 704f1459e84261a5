// Computes the starting short-code windows of a group of paths and preloads the lanes one at a time.
// For each lane we find the oldest tap chip q of sample 0 and its index k in the m-sequence, then
// raise x to the power k modulo the generator polynomial, three bits of k a cycle from the top.
// The residue r gives A^k = r(A), so the window is the XOR of the base windows W(i) for the set
// bits of r. Both polynomials and the base windows are derived from the generated short-code tables.
module pn_seek
  import attock_pkg::*;
  import attock_tables_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [3:0] lane_path [LANES],
  input  logic [LANES-1:0] lane_enable,
  input  logic [14:0] pn_time,
  input  logic [8:0] path_offset [PATHS],
  input  logic [11:0] path_delay [PATHS],
  input  logic signed [9:0] estimate_i [PATHS],
  input  logic signed [9:0] estimate_q [PATHS],
  output logic [LANES-1:0] load,
  output logic load_enable,
  output logic [14:0] load_window_i,
  output logic [14:0] load_window_q,
  output logic [2:0] load_phase,
  output logic signed [9:0] load_estimate_i,
  output logic signed [9:0] load_estimate_q,
  output logic done
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int BITS_PER_STEP = 3;
  localparam int STEPS = PN_BITS / BITS_PER_STEP;
  localparam logic [14:0] FIRST_TAP_LAG = 15'd11;

  // Row 14 of the one-chip matrix holds the taps of the recursion, which are the low coefficients
  // of the generator polynomial.
  function automatic logic [14:0] polynomial_taps(input logic [224:0] step_columns);
    for (int j = 0; j < PN_BITS; j++) begin
      polynomial_taps[j] = step_columns[PN_BITS*j + PN_BITS - 1];
    end
  endfunction

  function automatic logic [14:0] times_x(input logic [14:0] taps, input logic [14:0] residue);
    times_x = {residue[13:0], 1'b0} ^ (residue[14] ? taps : '0);
  endfunction

  // Column i is x^(2i) mod g, so that squaring, which is linear over GF(2), is one matrix.
  function automatic logic [224:0] square_columns(input logic [224:0] step_columns);
    logic [14:0] taps;
    logic [14:0] power;
    taps = polynomial_taps(step_columns);
    power = 15'd1;
    square_columns = '0;
    for (int i = 0; i < 2*PN_BITS - 1; i++) begin
      if (i % 2 == 0) begin
        square_columns[PN_BITS*(i/2) +: PN_BITS] = power;
      end
      power = times_x(taps, power);
    end
  endfunction

  function automatic logic [14:0] apply_columns(input logic [224:0] columns, input logic [14:0] state);
    apply_columns = '0;
    for (int j = 0; j < PN_BITS; j++) begin
      if (state[j]) begin
        apply_columns ^= columns[PN_BITS*j +: PN_BITS];
      end
    end
  endfunction

  // Column i is the m-sequence window W(i) = A^i W(0).
  function automatic logic [224:0] base_columns(input logic [224:0] step_columns, input logic [14:0] base);
    logic [14:0] window;
    window = base;
    for (int i = 0; i < PN_BITS; i++) begin
      base_columns[PN_BITS*i +: PN_BITS] = window;
      window = apply_columns(step_columns, window);
    end
  endfunction

  localparam logic [14:0] TAPS_I = polynomial_taps(pn_i_jump(4'd0));
  localparam logic [14:0] TAPS_Q = polynomial_taps(pn_q_jump(4'd0));
  localparam logic [224:0] SQUARE_I = square_columns(pn_i_jump(4'd0));
  localparam logic [224:0] SQUARE_Q = square_columns(pn_q_jump(4'd0));
  localparam logic [224:0] BASE_I = base_columns(pn_i_jump(4'd0), PN_I_BASE);
  localparam logic [224:0] BASE_Q = base_columns(pn_q_jump(4'd0), PN_Q_BASE);

  // three bits of k, from the top
  function automatic logic [14:0] raise(input logic [224:0] square, input logic [14:0] taps,
                                        input logic [14:0] residue, input logic [2:0] exponent_bits);
    raise = residue;
    for (int b = BITS_PER_STEP - 1; b >= 0; b--) begin
      raise = apply_columns(square, raise);
      if (exponent_bits[b]) begin
        raise = times_x(taps, raise);
      end
    end
  endfunction

  // sequence
  // The next lane is selected in the cycle in which the previous one is loaded.
  logic selecting;
  logic jumping;
  logic finishing;
  logic [LANE_BITS-1:0] lane;
  logic [LANES-1:0] target;
  logic [2:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selecting <= 1'b0;
      jumping <= 1'b0;
      finishing <= 1'b0;
      lane <= '0;
      step <= '0;
      load <= '0;
      done <= 1'b0;
    end else begin
      selecting <= 1'b0;
      finishing <= 1'b0;
      load <= '0;
      done <= 1'b0;
      if (start) begin
        selecting <= 1'b1;
        jumping <= 1'b0;
        lane <= '0;
      end else begin
        if (selecting) begin
          jumping <= 1'b1;
          step <= '0;
        end
        if (jumping) begin
          step <= step + 3'd1;
          if (step == 3'(STEPS - 1)) begin
            jumping <= 1'b0;
            finishing <= 1'b1;
            if (lane != LANE_BITS'(LANES - 1)) begin
              lane <= lane + LANE_BITS'(1);
              selecting <= 1'b1;
            end
          end
        end
        if (finishing) begin
          load <= target;
        end
        done <= load[LANES-1];
      end
    end
  end

  // path of the lane
  logic [3:0] path;
  logic [8:0] offset;
  logic [11:0] delay;
  logic signed [9:0] path_estimate_i;
  logic signed [9:0] path_estimate_q;

  // A lane count below a power of two leaves lane codes with no table entry. They read path 0, so
  // that no state of the counter, reachable or not, selects an unknown value.
  logic lane_valid;

  assign lane_valid = lane < LANE_BITS'(LANES);

  always_comb begin
    path = lane_valid ? lane_path[lane] : '0;
    offset = '0;
    delay = '0;
    path_estimate_i = '0;
    path_estimate_q = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (path == 4'(p)) begin
        offset = path_offset[p];
        delay = path_delay[p];
        path_estimate_i = estimate_i[p];
        path_estimate_q = estimate_q[p];
      end
    end
  end

  // first chip and its m-sequence index
  logic [14:0] negated_delay;
  logic [14:0] first_chip;

  assign negated_delay = -{3'b000, delay};
  assign first_chip = pn_time - {offset, 6'b000000} + 15'($signed(negated_delay) >>> 3) - FIRST_TAP_LAG;

  logic [14:0] chip_index;
  logic inserted_chip;
  logic [2:0] phase;
  logic enable;
  logic signed [9:0] lane_estimate_i;
  logic signed [9:0] lane_estimate_q;

  always_ff @(posedge clk) begin
    if (selecting) begin
      chip_index <= first_chip - 15'(first_chip > 15'(PN_INSERT_INDEX));
    end else if (jumping) begin
      chip_index <= chip_index << BITS_PER_STEP;
    end
  end

  always_ff @(posedge clk) begin
    if (selecting) begin
      inserted_chip <= first_chip == 15'(PN_INSERT_INDEX);
      phase <= negated_delay[2:0];
      enable <= lane_valid && lane_enable[lane];
      target <= LANES'(1) << lane;
      lane_estimate_i <= path_estimate_i;
      lane_estimate_q <= path_estimate_q;
    end
  end

  // jump
  logic [14:0] residue_i;
  logic [14:0] residue_q;
  logic [2:0] exponent_bits;

  assign exponent_bits = chip_index[PN_BITS-1 -: BITS_PER_STEP];

  always_ff @(posedge clk) begin
    if (selecting) begin
      residue_i <= 15'd1;
      residue_q <= 15'd1;
    end else if (jumping) begin
      residue_i <= raise(SQUARE_I, TAPS_I, residue_i, exponent_bits);
      residue_q <= raise(SQUARE_Q, TAPS_Q, residue_q, exponent_bits);
    end
  end

  // load bus
  always_ff @(posedge clk) begin
    if (finishing) begin
      load_enable <= enable;
      load_window_i <= inserted_chip ? '0 : apply_columns(BASE_I, residue_i);
      load_window_q <= inserted_chip ? '0 : apply_columns(BASE_Q, residue_q);
      load_phase <= phase;
      load_estimate_i <= lane_estimate_i;
      load_estimate_q <= lane_estimate_q;
    end
  end

endmodule
