// Unit bench of the register file, driven as the synchronised ring side would drive it
`timescale 1ns/1ps
module register_file_tb;
  import attock_pkg::*;

  localparam realtime PERIOD = 8.477ns;
  localparam logic [7:0] PN_TIME = 8'h10;
  localparam logic [7:0] CONTROL = 8'h11;
  localparam logic [7:0] STATUS = 8'h12;
  localparam logic [7:0] ERRORS = 8'h13;
  localparam logic [7:0] WINDOWS = 8'h14;
  localparam logic [31:0] PATH_MASK = 32'h80FFF1FF;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        mbx_req_sync = 1'b0;
  logic        mbx_write = 1'b0;
  logic [7:0]  mbx_address = '0;
  logic [31:0] mbx_wdata = '0;
  logic        mbx_ack;
  logic [31:0] mbx_rdata;
  logic        take_window = 1'b0;
  logic [PATHS-1:0] path_enable;
  logic [8:0]  path_offset [PATHS];
  logic [11:0] path_delay [PATHS];
  logic [14:0] pn_time;
  logic [2:0]  iir_shift;
  logic        window_stored = 1'b0;
  logic        busy = 1'b0;
  logic        discarding = 1'b0;
  logic        bad_window = 1'b0;
  logic        ignored_start = 1'b0;
  logic        bad_path_symbol = 1'b0;
  logic        window_completed = 1'b0;
  logic        idle;

  register_file dut (.*);

  always #(PERIOD / 2) clk = !clk;

  int errors = 0;

  // register model
  logic [31:0] model_path [PATHS];
  logic [14:0] model_time;
  logic [2:0]  model_control;
  int          model_errors [3];
  int          model_windows;

  function automatic void model_reset();
    foreach (model_path[path]) begin
      model_path[path] = '0;
    end
    model_time = '0;
    model_control = 3'd3;
    model_errors = '{0, 0, 0};
    model_windows = 0;
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    if (address < 8'(PATHS)) begin
      return model_path[address];
    end
    case (address)
      PN_TIME: return {17'd0, model_time};
      CONTROL: return {29'd0, model_control};
      STATUS: return {29'd0, discarding, busy, window_stored};
      ERRORS: return {8'd0, 8'(model_errors[2]), 8'(model_errors[1]), 8'(model_errors[0])};
      WINDOWS: return {16'd0, 16'(model_windows)};
      default: return '0;
    endcase
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
    if (address < 8'(PATHS)) begin
      model_path[address] = data & PATH_MASK;
    end else if (address == PN_TIME) begin
      model_time = data[14:0];
    end else if (address == CONTROL) begin
      model_control = data[2:0];
    end else if (address == ERRORS) begin
      model_errors = '{0, 0, 0};
    end
  endfunction

  // the four-phase handshake, with the held buses stable while the request is up
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    @(negedge clk);
    mbx_write = write;
    mbx_address = address;
    mbx_wdata = data;
    @(negedge clk);
    mbx_req_sync = 1'b1;
    cycles = 0;
    while (mbx_ack !== 1'b1 && cycles < 20) begin
      @(negedge clk);
      cycles++;
      if (idle !== 1'b0) begin
        $display("idle flag high during an access");
        errors++;
      end
    end
    if (cycles != 2) begin
      $display("acknowledge after %0d cycles", cycles);
      errors++;
    end
    read_data = mbx_rdata;
    repeat (3) @(negedge clk);
    if (mbx_ack !== 1'b1 || mbx_rdata !== read_data) begin
      $display("acknowledge or read data moved while the request was up");
      errors++;
    end
    mbx_req_sync = 1'b0;
    mbx_address = 8'($urandom);
    mbx_wdata = $urandom;
    mbx_write = 1'($urandom);
    @(negedge clk);
    @(negedge clk);
    if (mbx_ack !== 1'b0 || idle !== 1'b1) begin
      $display("acknowledge %b idle %b after the request fell", mbx_ack, idle);
      errors++;
    end
    if (mbx_rdata !== read_data) begin
      $display("read data not held after the access");
      errors++;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
    model_write(address, data);
  endtask

  task automatic check_register(input logic [7:0] address, input string label);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== model_read(address)) begin
      $display("%s: register %h reads %h, expected %h", label, address, value, model_read(address));
      errors++;
    end
  endtask

  task automatic check_all(input string label);
    for (int address = 0; address < 8'h18; address++) begin
      check_register(8'(address), label);
    end
    check_register(8'hFF, label);
  endtask

  function automatic void check_active(input string label);
    for (int path = 0; path < PATHS; path++) begin
      if ({path_enable[path], 7'd0, path_delay[path], 3'd0, path_offset[path]} !== model_path[path]) begin
        $display("%s: active path %0d differs from its shadow", label, path);
        errors++;
      end
    end
    if (pn_time !== model_time) begin
      $display("%s: active PN time %h, expected %h", label, pn_time, model_time);
      errors++;
    end
  endfunction

  task automatic pulse(input int which);
    case (which)
      0: bad_window = 1'b1;
      1: ignored_start = 1'b1;
      default: bad_path_symbol = 1'b1;
    endcase
    @(negedge clk);
    bad_window = 1'b0;
    ignored_start = 1'b0;
    bad_path_symbol = 1'b0;
    if (model_errors[which] < 255) begin
      model_errors[which]++;
    end
  endtask

  logic [31:0] value;
  logic [31:0] saved [PATHS];

  initial begin
    model_reset();
    #1ns;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);

    // A request already up when the reset ends is never started.
    mbx_write = 1'b1;
    mbx_address = 8'h03;
    mbx_wdata = 32'hFFFF_FFFF;
    mbx_req_sync = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    if (mbx_ack !== 1'b0 || dut.shadow_enable[3] !== 1'b0) begin
      $display("a request from before the reset was executed");
      errors++;
    end
    mbx_req_sync = 1'b0;
    repeat (2) @(negedge clk);

    // reset values, then every register written and read back
    check_all("after reset");
    window_stored = 1'b1;
    discarding = 1'b1;
    for (int path = 0; path < PATHS; path++) begin
      write_register(8'(path), $urandom);
    end
    write_register(PN_TIME, $urandom);
    write_register(CONTROL, 32'hFFFF_FFF5);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(WINDOWS, 32'hFFFF_FFFF);
    write_register(8'h15, 32'hFFFF_FFFF);
    write_register(8'hFF, 32'hFFFF_FFFF);
    check_all("after writes");
    window_stored = 1'b0;
    busy = 1'b1;
    check_register(STATUS, "status inputs");

    // the active copy is taken on take_window, before a write in the same cycle lands
    @(negedge clk);
    take_window = 1'b1;
    @(negedge clk);
    take_window = 1'b0;
    check_active("after take_window");
    foreach (model_path[path]) begin
      saved[path] = model_path[path];
    end
    mbx_write = 1'b1;
    mbx_address = 8'h02;
    mbx_wdata = 32'h8000_0ABC;
    @(negedge clk);
    mbx_req_sync = 1'b1;
    @(negedge clk);
    take_window = 1'b1;
    if (dut.executing !== 1'b1) begin
      $display("write not executing in the take_window cycle");
      errors++;
    end
    @(negedge clk);
    take_window = 1'b0;
    if (path_enable[2] !== saved[2][31] || path_offset[2] !== saved[2][8:0]) begin
      $display("a write in the take_window cycle reached the active table");
      errors++;
    end
    mbx_req_sync = 1'b0;
    model_write(8'h02, 32'h8000_0ABC);
    repeat (3) @(negedge clk);
    check_register(8'h02, "write beside take_window");

    // error counters: increments, saturation, clear, and an event in the clearing cycle
    for (int n = 0; n < 800; n++) begin
      pulse(n % 3 == 0 ? 0 : 2);
    end
    pulse(1);
    check_register(ERRORS, "error counters");
    for (int which = 0; which < 3; which++) begin
      mbx_write = 1'b1;
      mbx_address = ERRORS;
      mbx_wdata = '0;
      @(negedge clk);
      mbx_req_sync = 1'b1;
      @(negedge clk);
      model_errors = '{0, 0, 0};
      pulse(which);
      mbx_req_sync = 1'b0;
      repeat (3) @(negedge clk);
      check_register(ERRORS, "event in the clearing cycle");
    end

    // WINDOWS wraps at 16 bits
    window_completed = 1'b1;
    repeat (65538) @(negedge clk);
    window_completed = 1'b0;
    model_windows = 2;
    check_register(WINDOWS, "window count");

    // compute reset with the acknowledge up: nothing but the reset values, and no replay
    write_register(8'h09, 32'h8000_0999);
    mbx_write = 1'b1;
    mbx_address = 8'h0A;
    mbx_wdata = 32'h8000_0AAA;
    @(negedge clk);
    mbx_req_sync = 1'b1;
    while (mbx_ack !== 1'b1) begin
      @(negedge clk);
    end
    #2ns;
    rst_n = 1'b0;
    #1ns;
    if (mbx_ack !== 1'b0) begin
      $display("acknowledge not cleared by the reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    model_reset();
    repeat (10) @(negedge clk);
    if (mbx_ack !== 1'b0 || dut.shadow_enable[10] !== 1'b0) begin
      $display("the access was replayed after the reset");
      errors++;
    end
    mbx_req_sync = 1'b0;
    repeat (3) @(negedge clk);
    check_all("after a reset with the acknowledge up");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
