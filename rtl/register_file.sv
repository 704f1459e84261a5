// Compute side of the register mailbox, the register map and the path table.
//
// On the first edge that sees the synchronised request we copy the ring side's held address,
// data and direction into our own registers, execute the access on the next edge from those
// copies, and raise the acknowledge with the read data held beside it. The acknowledge falls
// once the request is seen low. The shadow path table and PN_TIME are copied into the active
// set on take_window, so a write executed in that cycle or later counts for the next window.
module register_file
  import attock_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbx_req_sync,
  input  logic        mbx_write,
  input  logic [7:0]  mbx_address,
  input  logic [31:0] mbx_wdata,
  output logic        mbx_ack,
  output logic [31:0] mbx_rdata,
  input  logic        take_window,
  output logic [PATHS-1:0] path_enable,
  output logic [8:0]  path_offset [PATHS],
  output logic [11:0] path_delay [PATHS],
  output logic [14:0] pn_time,
  output logic [2:0]  iir_shift,
  input  logic        window_stored,
  input  logic        busy,
  input  logic        discarding,
  input  logic        bad_window,
  input  logic        ignored_start,
  input  logic        bad_path_symbol,
  input  logic        window_completed,
  output logic        idle
);

  localparam logic [7:0] PN_TIME_ADDRESS = 8'h10;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h11;
  localparam logic [7:0] STATUS_ADDRESS = 8'h12;
  localparam logic [7:0] ERRORS_ADDRESS = 8'h13;
  localparam logic [7:0] WINDOWS_ADDRESS = 8'h14;
  localparam logic [2:0] IIR_SHIFT_RESET = 3'd3;
  localparam logic [7:0] COUNTER_MAX = 8'hFF;

  // mailbox handshake
  // A request that was already up when our reset ended belongs to an access that the ring side
  // will time out and withdraw, so we start only after the synchronised request has been seen
  // low on three edges in a row. The first two edges after the reset still show the
  // synchroniser's own reset value.
  logic        armed;
  logic [1:0]  low_count;
  logic        start;
  logic        executing;
  logic [7:0]  access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        write_strobe;
  logic [31:0] read_value;

  assign armed = low_count == 2'd3;
  assign start = mbx_req_sync && armed && !executing && !mbx_ack;
  assign write_strobe = executing && access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_count <= '0;
    end else if (!armed) begin
      if (mbx_req_sync) begin
        low_count <= '0;
      end else begin
        low_count <= low_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      executing <= 1'b0;
      mbx_ack <= 1'b0;
      idle <= 1'b1;
    end else begin
      executing <= start;
      mbx_ack <= executing || (mbx_ack && mbx_req_sync);
      idle <= !start && !executing && !(mbx_ack && mbx_req_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_address <= mbx_address;
      access_write <= mbx_write;
      access_wdata <= mbx_wdata;
    end
  end

  // The read data loads while the acknowledge is still low and holds until the next access, so
  // the ring side samples a stable word.
  always_ff @(posedge clk) begin
    if (executing && !access_write) begin
      mbx_rdata <= read_value;
    end
  end

  // shadow path table and PN_TIME
  logic [PATHS-1:0] shadow_enable;
  logic [8:0]  shadow_offset [PATHS];
  logic [11:0] shadow_delay [PATHS];
  logic [14:0] shadow_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int path = 0; path < PATHS; path++) begin
        shadow_enable[path] <= 1'b0;
        shadow_offset[path] <= '0;
        shadow_delay[path] <= '0;
      end
      shadow_time <= '0;
    end else begin
      for (int path = 0; path < PATHS; path++) begin
        if (write_strobe && access_address == 8'(path)) begin
          shadow_enable[path] <= access_wdata[31];
          shadow_offset[path] <= access_wdata[8:0];
          shadow_delay[path] <= access_wdata[23:12];
        end
      end
      if (write_strobe && access_address == PN_TIME_ADDRESS) begin
        shadow_time <= access_wdata[14:0];
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iir_shift <= IIR_SHIFT_RESET;
    end else if (write_strobe && access_address == CONTROL_ADDRESS) begin
      iir_shift <= access_wdata[2:0];
    end
  end

  // active copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int path = 0; path < PATHS; path++) begin
        path_enable[path] <= 1'b0;
      end
    end else if (take_window) begin
      for (int path = 0; path < PATHS; path++) begin
        path_enable[path] <= shadow_enable[path];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_window) begin
      for (int path = 0; path < PATHS; path++) begin
        path_offset[path] <= shadow_offset[path];
        path_delay[path] <= shadow_delay[path];
      end
      pn_time <= shadow_time;
    end
  end

  // ERRORS and WINDOWS
  // A clearing write leaves a counter at the event of its own cycle, so an error that coincides
  // with the clear is still seen.
  logic        clear_errors;
  logic [7:0]  bad_windows;
  logic [7:0]  ignored_starts;
  logic [7:0]  bad_path_symbols;
  logic [15:0] windows;

  assign clear_errors = write_strobe && access_address == ERRORS_ADDRESS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_windows <= '0;
      ignored_starts <= '0;
      bad_path_symbols <= '0;
      windows <= '0;
    end else begin
      if (clear_errors) begin
        bad_windows <= {7'd0, bad_window};
      end else if (bad_window && bad_windows != COUNTER_MAX) begin
        bad_windows <= bad_windows + 8'd1;
      end

      if (clear_errors) begin
        ignored_starts <= {7'd0, ignored_start};
      end else if (ignored_start && ignored_starts != COUNTER_MAX) begin
        ignored_starts <= ignored_starts + 8'd1;
      end

      if (clear_errors) begin
        bad_path_symbols <= {7'd0, bad_path_symbol};
      end else if (bad_path_symbol && bad_path_symbols != COUNTER_MAX) begin
        bad_path_symbols <= bad_path_symbols + 8'd1;
      end

      if (window_completed) begin
        windows <= windows + 16'd1;
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    for (int path = 0; path < PATHS; path++) begin
      if (access_address == 8'(path)) begin
        read_value = {shadow_enable[path], 7'd0, shadow_delay[path], 3'd0, shadow_offset[path]};
      end
    end
    case (access_address)
      PN_TIME_ADDRESS: read_value = {17'd0, shadow_time};
      CONTROL_ADDRESS: read_value = {29'd0, iir_shift};
      STATUS_ADDRESS: read_value = {29'd0, discarding, busy, window_stored};
      ERRORS_ADDRESS: read_value = {8'd0, bad_path_symbols, ignored_starts, bad_windows};
      WINDOWS_ADDRESS: read_value = {16'd0, windows};
      default: ;
    endcase
  end

endmodule
