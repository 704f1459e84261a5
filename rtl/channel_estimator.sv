// Channel-estimate filter for the twelve tracked paths.
//
// A finger-link word is registered at the pins when it is accepted and filtered into its path
// on the next edge, one first-order IIR per path and component with a state of 21 bits and 7
// fraction bits. On take_window the estimates (the state's top 10 bits) are copied into the
// window's set. The copy reads the state before the update of its own edge, so the word held
// in the input register during the take_window cycle counts for the next window only.
module channel_estimator
  import attock_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [31:0]       fl_data,
  input  logic              fl_valid,
  input  logic              fl_ready,
  input  logic [2:0]        iir_shift,
  input  logic              take_window,
  output logic signed [9:0] estimate_i [PATHS],
  output logic signed [9:0] estimate_q [PATHS],
  output logic              bad_path_symbol,
  output logic              idle
);

  localparam int FRACTION_BITS = STATE_BITS - SYMBOL_BITS;

  // input register
  logic                          accept;
  logic                          symbol_valid;
  logic [3:0]                    symbol_path;
  logic signed [SYMBOL_BITS-1:0] symbol_i;
  logic signed [SYMBOL_BITS-1:0] symbol_q;

  assign accept = fl_valid && fl_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      bad_path_symbol <= 1'b0;
      idle <= 1'b1;
    end else begin
      symbol_valid <= accept;
      bad_path_symbol <= symbol_valid && symbol_path >= 4'(PATHS);
      idle <= !accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      symbol_path <= fl_data[31:28];
      symbol_q <= fl_data[27:14];
      symbol_i <= fl_data[13:0];
    end
  end

  // filter update
  logic signed [STATE_BITS-1:0] state_i [PATHS];
  logic signed [STATE_BITS-1:0] state_q [PATHS];
  logic signed [STATE_BITS-1:0] current_i;
  logic signed [STATE_BITS-1:0] current_q;
  logic signed [STATE_BITS-1:0] scaled_i;
  logic signed [STATE_BITS-1:0] scaled_q;
  logic signed [STATE_BITS:0]   error_i;
  logic signed [STATE_BITS:0]   error_q;
  logic signed [STATE_BITS:0]   sum_i;
  logic signed [STATE_BITS:0]   sum_q;

  always_comb begin
    current_i = '0;
    current_q = '0;
    for (int path = 0; path < PATHS; path++) begin
      if (symbol_path == 4'(path)) begin
        current_i = state_i[path];
        current_q = state_q[path];
      end
    end
  end

  // The new state lies between the old state and the scaled symbol, so it always fits in
  // STATE_BITS and the top bit of the sum can be dropped.
  assign scaled_i = {symbol_i, FRACTION_BITS'(0)};
  assign scaled_q = {symbol_q, FRACTION_BITS'(0)};
  assign error_i = scaled_i - current_i;
  assign error_q = scaled_q - current_q;
  assign sum_i = current_i + (error_i >>> iir_shift);
  assign sum_q = current_q + (error_q >>> iir_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int path = 0; path < PATHS; path++) begin
        state_i[path] <= '0;
        state_q[path] <= '0;
      end
    end else begin
      for (int path = 0; path < PATHS; path++) begin
        if (symbol_valid && symbol_path == 4'(path)) begin
          state_i[path] <= sum_i[STATE_BITS-1:0];
          state_q[path] <= sum_q[STATE_BITS-1:0];
        end
      end
    end
  end

  // window set
  always_ff @(posedge clk) begin
    if (take_window) begin
      for (int path = 0; path < PATHS; path++) begin
        estimate_i[path] <= state_i[path][STATE_BITS-1 -: ESTIMATE_BITS];
        estimate_q[path] <= state_q[path][STATE_BITS-1 -: ESTIMATE_BITS];
      end
    end
  end

endmodule
