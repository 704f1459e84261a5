// Captures a window of 2,048 samples into two single-port macros and reads it back in the last pass.
// Beats are counted on the edge that accepts them, so tlast decides at once whether the window is
// complete, short or long, and s_axis_tready can fall with the completing beat. Pairs of samples
// are written as one word. In the last pass every sample is read on its own cycle, so both halves
// of a word reach the output with the same latency.
module chip_buffer
  import attock_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,

  input  logic [15:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tready,
  output logic capture_accept,

  input  logic window_completed,
  output logic window_stored,
  output logic discarding,
  output logic bad_window,
  output logic busy,

  input  logic request_valid,
  input  logic [10:0] request_index,
  input  logic request_last,

  output logic [15:0] sample,
  output logic sample_valid,
  output logic sample_last
);

  // beat acceptance
  logic accept;
  logic [10:0] position;
  logic position_last;
  logic completing;
  logic beat_complete;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign position_last = position == 11'(SAMPLES - 1);
  assign completing = accept && !discarding && position_last && s_axis_tlast;
  assign capture_accept = !completing && !beat_complete && !(window_stored && !window_completed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      discarding <= 1'b0;
      bad_window <= 1'b0;
    end else begin
      bad_window <= accept && !discarding && (position_last != s_axis_tlast);
      if (accept) begin
        if (discarding) begin
          discarding <= !s_axis_tlast;
        end else if (position_last || s_axis_tlast) begin
          position <= '0;
          discarding <= !s_axis_tlast;
        end else begin
          position <= position + 1'b1;
        end
      end
    end
  end

  // input registers
  logic beat_valid;
  logic [10:0] beat_position;
  logic [15:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_complete <= 1'b0;
    end else begin
      beat_valid <= accept && !discarding;
      beat_complete <= completing;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= s_axis_tdata;
      beat_position <= position;
    end
  end

  // A window counts as stored one cycle after its last beat. A start strobe in the same cycle as
  // that beat reaches the pass control one cycle later, while window_stored is still low, so it is
  // ignored as a start without a window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_stored <= 1'b0;
    end else if (beat_complete) begin
      window_stored <= 1'b1;
    end else if (window_completed) begin
      window_stored <= 1'b0;
    end
  end

  // word packing
  logic capture_write;
  logic [15:0] even_sample;

  assign capture_write = beat_valid && beat_position[0];

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_position[0]) begin
      even_sample <= beat_data;
    end
  end

  // macro requests, shared by capture writes and last-pass reads
  logic read_request;
  logic ram_enable0;
  logic ram_enable1;
  logic ram_write;
  logic [8:0] ram_address;
  logic [31:0] ram_wdata;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  assign read_request = request_valid && request_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable0 <= 1'b0;
      ram_enable1 <= 1'b0;
      ram_write <= 1'b0;
    end else if (capture_write) begin
      ram_enable0 <= !beat_position[10];
      ram_enable1 <= beat_position[10];
      ram_write <= 1'b1;
    end else if (advance) begin
      ram_enable0 <= read_request && !request_index[10];
      ram_enable1 <= read_request && request_index[10];
      ram_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_write) begin
      ram_address <= beat_position[9:1];
      ram_wdata <= {beat_data, even_sample};
    end else if (advance && read_request) begin
      ram_address <= request_index[9:1];
    end
  end

  // The advance flop is shifted with its scan chain, so the enables also take scan_en to stay low
  // during shift.
  logic macro_enable0;
  logic macro_enable1;

  assign macro_enable0 = advance && !scan_en && ram_enable0;
  assign macro_enable1 = advance && !scan_en && ram_enable1;

  sram_1p_512x32 u_ram0 (
    .clk(clk),
    .enable(macro_enable0),
    .write(ram_write),
    .address(ram_address),
    .wdata(ram_wdata),
    .rdata(read_data0)
  );

  sram_1p_512x32 u_ram1 (
    .clk(clk),
    .enable(macro_enable1),
    .write(ram_write),
    .address(ram_address),
    .wdata(ram_wdata),
    .rdata(read_data1)
  );

  // read pipeline
  logic read_valid;
  logic read_upper;
  logic read_odd;
  logic read_final;
  logic stage1_valid;
  logic stage1_upper;
  logic stage1_odd;
  logic stage1_final;
  logic stage2_valid;
  logic stage2_upper;
  logic stage2_odd;
  logic stage2_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= read_request;
      stage1_valid <= read_valid;
      stage2_valid <= stage1_valid;
      sample_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && read_request) begin
      read_upper <= request_index[10];
      read_odd <= request_index[0];
      read_final <= request_index == 11'(SAMPLES - 1);
    end
    if (advance && read_valid) begin
      stage1_upper <= read_upper;
      stage1_odd <= read_odd;
      stage1_final <= read_final;
    end
    if (advance && stage1_valid) begin
      stage2_upper <= stage1_upper;
      stage2_odd <= stage1_odd;
      stage2_final <= stage1_final;
    end
  end

  // Both macros' read data go straight into registers at their pins, since they arrive 6.4 ns after
  // the clock at the slow corner. The macro and the half are chosen after these registers.
  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    if (advance && stage1_valid && !stage1_upper) begin
      word0 <= read_data0;
    end
    if (advance && stage1_valid && stage1_upper) begin
      word1 <= read_data1;
    end
  end

  assign word = stage2_upper ? word1 : word0;

  always_ff @(posedge clk) begin
    if (advance && stage2_valid) begin
      sample <= stage2_odd ? word[31:16] : word[15:0];
      sample_last <= stage2_final;
    end
  end

  // idle flag for the root clock gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= accept || beat_valid || ram_write;
    end
  end

endmodule
