// One quarter of the sum buffer: port A reads the stored sum, port B writes back S + L three cycles later.
// The read and write sides are enabled from the index that travels with their own data, so a
// port keeps writing the tail of its quarter after the read side has moved to the next one. The
// first pass reads nothing and adds zero. In the last pass the total goes to the output stage
// instead of back to the memory.
module sum_port
  import attock_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  input  logic [1:0] quarter,

  input  logic request_valid,
  input  logic [10:0] request_index,
  input  logic request_first,
  input  logic request_last,

  input  logic signed [15:0] lane_sum_i,
  input  logic signed [15:0] lane_sum_q,

  output logic [31:0] total,
  output logic total_valid
);

  function automatic logic signed [15:0] saturate_add(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [16:0] sum;
    sum = 17'(a) + 17'(b);
    if (sum > 17'sd32767) begin
      saturate_add = 16'sh7fff;
    end else if (sum < -17'sd32768) begin
      saturate_add = 16'sh8000;
    end else begin
      saturate_add = sum[15:0];
    end
  endfunction

  // read request
  logic owned;
  logic read_valid;
  logic read_enable;
  logic read_last;
  logic [8:0] read_address;

  assign owned = request_valid && request_index[10:9] == quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_enable <= 1'b0;
      read_last <= 1'b0;
    end else if (advance) begin
      read_valid <= owned;
      read_enable <= owned && !request_first;
      read_last <= request_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && owned) begin
      read_address <= request_index[8:0];
    end
  end

  // memory access
  logic stage1_valid;
  logic stage1_read;
  logic stage1_last;
  logic [8:0] stage1_address;
  logic stage2_valid;
  logic stage2_read;
  logic stage2_last;
  logic [8:0] stage2_address;
  logic write_valid;
  logic [8:0] write_address;
  logic [31:0] read_data;

  // The advance flop is shifted with its scan chain, so the enables also take scan_en to stay low
  // during shift.
  logic macro_read;
  logic macro_write;

  assign macro_read = advance && !scan_en && read_enable;
  assign macro_write = advance && !scan_en && write_valid;

  sram_2p_512x32 u_ram (
    .clk(clk),
    .read_enable(macro_read),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(macro_write),
    .write_address(write_address),
    .write_data(total)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_read <= 1'b0;
      stage1_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_read <= 1'b0;
      stage2_last <= 1'b0;
      write_valid <= 1'b0;
      total_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= read_valid;
      stage1_read <= read_enable;
      stage1_last <= read_last;
      stage2_valid <= stage1_valid;
      stage2_read <= stage1_read;
      stage2_last <= stage1_last;
      write_valid <= stage2_valid && !stage2_last;
      total_valid <= stage2_valid && stage2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && read_valid) begin
      stage1_address <= read_address;
    end
    if (advance && stage1_valid) begin
      stage2_address <= stage1_address;
    end
    if (advance && stage2_valid) begin
      write_address <= stage2_address;
    end
  end

  // The read data goes straight into this register, since it leaves the macro 6.6 ns after the
  // clock at the slow corner. The lane sum is registered here too, as the pipeline stage of its
  // long route from the centre of the block.
  logic [31:0] stored;
  logic signed [15:0] lane_i;
  logic signed [15:0] lane_q;

  always_ff @(posedge clk) begin
    if (advance && stage1_read) begin
      stored <= read_data;
    end
    if (advance && stage1_valid) begin
      lane_i <= lane_sum_i;
      lane_q <= lane_sum_q;
    end
  end

  // saturating add
  logic signed [15:0] stored_i;
  logic signed [15:0] stored_q;

  assign stored_i = stage2_read ? stored[15:0] : '0;
  assign stored_q = stage2_read ? stored[31:16] : '0;

  always_ff @(posedge clk) begin
    if (advance && stage2_valid) begin
      total <= {saturate_add(stored_q, lane_q), saturate_add(stored_i, lane_i)};
    end
  end

endmodule
