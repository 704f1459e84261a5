// Subtracts the regenerated total from each buffered sample and sends the result on m_axis.
// The difference saturates to -127..127 per component. A three-entry queue, the output register and
// two skid entries behind it, absorbs the samples still in the pipeline when advance falls.
//
// Final-pass latency, counted from the edge on which both macros sample the read address (R):
//   R+1  chip-buffer and sum read data in their pin registers
//   R+2  sample half selected, T = sat16(S + L) in the sum port
//   R+3  sample and T carried into this unit
//   R+4  cancelled sample in m_axis_tdata
// Without back-pressure a sample is on the port four edges after its read, one inside the limit
// of five.
module cancel_output
  import attock_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic advance,

  input  logic [15:0] sample,
  input  logic sample_valid,
  input  logic sample_last,
  input  logic [31:0] total [4],
  input  logic total_valid [4],

  input  logic m_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,

  output logic queue_room,
  output logic last_accepted
);

  function automatic logic [7:0] cancel(input logic signed [7:0] value, input logic signed [15:0] regenerated);
    logic signed [16:0] difference;
    difference = 17'(value) - 17'(regenerated);
    if (difference > 17'sd127) begin
      cancel = 8'sd127;
    end else if (difference < -17'sd127) begin
      cancel = -8'sd127;
    end else begin
      cancel = difference[7:0];
    end
  endfunction

  // operands
  logic [31:0] selected;
  logic operand_valid;
  logic operand_last;
  logic [15:0] operand_sample;
  logic [31:0] operand_total;

  always_comb begin
    selected = '0;
    for (int port = 0; port < 4; port++) begin
      selected |= total_valid[port] ? total[port] : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && sample_valid) begin
      operand_sample <= sample;
      operand_total <= selected;
      operand_last <= sample_last;
    end
  end

  // cancellation
  logic push;
  logic [15:0] result;

  assign push = advance && operand_valid;
  assign result = {cancel(operand_sample[15:8], operand_total[31:16]), cancel(operand_sample[7:0], operand_total[15:0])};

  // output queue
  logic head_open;
  logic [1:0] skid_count;
  logic [15:0] skid_data [2];
  logic skid_last [2];

  assign head_open = !m_axis_tvalid || m_axis_tready;
  assign last_accepted = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_count <= '0;
    end else if (head_open) begin
      if (skid_count != 2'd0) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= skid_last[0];
        skid_count <= skid_count - 2'(!push);
      end else begin
        m_axis_tvalid <= push;
        m_axis_tlast <= push && operand_last;
      end
    end else if (push) begin
      skid_count <= skid_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_open && skid_count != 2'd0) begin
      m_axis_tdata <= skid_data[0];
    end else if (head_open && push) begin
      m_axis_tdata <= result;
    end
  end

  // Entry 0 is the older one. Entry 1 shifts down whenever the head takes entry 0.
  always_ff @(posedge clk) begin
    if (head_open && skid_count != 2'd0) begin
      skid_data[0] <= (skid_count == 2'd2) ? skid_data[1] : result;
      skid_last[0] <= (skid_count == 2'd2) ? skid_last[1] : operand_last;
      if (skid_count == 2'd2) begin
        skid_data[1] <= result;
        skid_last[1] <= operand_last;
      end
    end else if (!head_open && push) begin
      if (skid_count == 2'd0) begin
        skid_data[0] <= result;
        skid_last[0] <= operand_last;
      end else begin
        skid_data[1] <= result;
        skid_last[1] <= operand_last;
      end
    end
  end

  // Advance is registered, so a push can still follow the cycle in which the queue is seen. Room
  // is therefore claimed for that push as well as for the next one, which makes the queue three
  // deep for a full-rate stream.
  assign queue_room = 3'(m_axis_tvalid) + 3'(skid_count) + 3'(push) <= 3'd2;

endmodule
