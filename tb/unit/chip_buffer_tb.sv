// Unit bench of the chip buffer: capture, last-pass read-back and the macro pins
`timescale 1ns/1ps
module chip_buffer_tb;
  import attock_pkg::*;

  localparam realtime CLK_PERIOD = 8.477ns;
  localparam int WINDOWS = 4;
  localparam int WORDS = SAMPLES / 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic advance = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready = 1'b0;
  logic capture_accept;
  logic window_completed = 1'b0;
  logic window_stored;
  logic discarding;
  logic bad_window;
  logic busy;
  logic request_valid = 1'b0;
  logic [10:0] request_index = '0;
  logic request_last = 1'b0;
  logic [15:0] sample;
  logic sample_valid;
  logic sample_last;

  chip_buffer dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;

  // s_axis_tready as the always-on group drives it while the root gate is open
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= capture_accept;
    end
  end

  // windows, two slots so that the next one can be offered while one is processed
  logic [15:0] samples [2][SAMPLES];
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // macro pins
  logic [1:0]  pin_enable;
  logic [1:0]  pin_write;
  logic [1:0]  pin_read;
  logic [8:0]  pin_address [2];
  logic [31:0] pin_wdata [2];
  logic [31:0] pin_rdata [2];

  assign pin_enable = {dut.u_ram1.u_macro.A_MEN, dut.u_ram0.u_macro.A_MEN};
  assign pin_write = {dut.u_ram1.u_macro.A_WEN, dut.u_ram0.u_macro.A_WEN};
  assign pin_read = {dut.u_ram1.u_macro.A_REN, dut.u_ram0.u_macro.A_REN};
  assign pin_address[0] = dut.u_ram0.u_macro.A_ADDR;
  assign pin_address[1] = dut.u_ram1.u_macro.A_ADDR;
  assign pin_wdata[0] = dut.u_ram0.u_macro.A_DIN;
  assign pin_wdata[1] = dut.u_ram1.u_macro.A_DIN;
  assign pin_rdata[0] = dut.u_ram0.u_macro.A_DOUT;
  assign pin_rdata[1] = dut.u_ram1.u_macro.A_DOUT;

  // what the pins must show, by phase
  int  write_slot = 0;
  bit  in_pass = 1'b0;
  bit  pass_last = 1'b0;
  bit  written [2][WORDS];
  int  writes = 0;
  int  reads = 0;
  int  rdata_holds = 0;

  always @(posedge clk) begin
    logic [1:0] enabled;
    logic [1:0] writing;
    logic [1:0] reading;
    logic [8:0] address [2];
    logic [31:0] wdata [2];
    logic [31:0] rdata_before [2];
    logic [31:0] expected;
    bit advance_before;

    enabled = pin_enable;
    writing = pin_enable & pin_write;
    reading = pin_enable & pin_read;
    address = pin_address;
    wdata = pin_wdata;
    rdata_before = pin_rdata;
    advance_before = advance;

    if (enabled == 2'b11) begin
      fail("both chip-buffer macros enabled in one cycle");
    end
    for (int m = 0; m < 2; m++) begin
      if (enabled[m] && !advance_before) begin
        fail($sformatf("u_ram%0d enabled with advance low", m));
      end
      if (writing[m] && reading[m]) begin
        fail($sformatf("u_ram%0d: read strobe in a cycle that writes word %0d", m, address[m]));
      end
      if (writing[m]) begin
        writes++;
        expected = {samples[write_slot][m * 1024 + 2 * address[m] + 1], samples[write_slot][m * 1024 + 2 * address[m]]};
        if (in_pass) begin
          fail($sformatf("u_ram%0d written during a pass", m));
        end else if (written[m][address[m]]) begin
          fail($sformatf("u_ram%0d word %0d written twice in one capture", m, address[m]));
        end else if (wdata[m] !== expected) begin
          fail($sformatf("u_ram%0d word %0d written as %h, expected %h", m, address[m], wdata[m], expected));
        end
        written[m][address[m]] = 1'b1;
      end
      if (reading[m] && !writing[m]) begin
        reads++;
        if (!in_pass || !pass_last) begin
          fail($sformatf("u_ram%0d read outside the last pass", m));
        end
      end
    end

    // The kit model's clock-to-output path is 1 ns when its timing is on.
    #(CLK_PERIOD / 4);
    for (int m = 0; m < 2; m++) begin
      if (!(reading[m] && !writing[m])) begin
        rdata_holds++;
        if (pin_rdata[m] !== rdata_before[m]) begin
          fail($sformatf("u_ram%0d read data changed from %h to %h without a read", m, rdata_before[m], pin_rdata[m]));
        end
      end
    end
  end

  // no beat is taken while a window is stored
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready && window_stored) begin
      fail("a beat was taken while a window is stored");
    end
  end

  // output samples, one for each advance edge that leaves sample_valid high
  int read_slot = 0;
  int sample_count = 0;

  always @(posedge clk) begin
    bit advance_before;
    advance_before = advance;
    #1ns;
    if (advance_before && sample_valid) begin
      if (sample_count >= SAMPLES) begin
        fail("more than one window of samples");
      end else if (sample !== samples[read_slot][sample_count] || sample_last !== (sample_count == SAMPLES - 1)) begin
        fail($sformatf("sample %0d is %h last %b, expected %h", sample_count, sample, sample_last,
                       samples[read_slot][sample_count]));
      end
      sample_count++;
    end
  end

  // advance stalls at random during passes and is high otherwise, as with an empty output queue
  bit stalls = 1'b0;

  always @(negedge clk) begin
    advance <= rst_n && (!stalls || $urandom_range(0, 3) != 0);
  end

  // offers one window, holding each beat until it is taken
  task automatic capture(input int slot);
    for (int n = 0; n < SAMPLES; n++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0) @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = samples[slot][n];
      s_axis_tlast = n == SAMPLES - 1;
      @(posedge clk);
      while (!s_axis_tready) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // one pass of requests, each taken on an edge with advance high
  task automatic run_pass(input bit last);
    bit taken;
    @(negedge clk);
    request_valid = 1'b1;
    request_last = last;
    request_index = '0;
    forever begin
      @(posedge clk);
      taken = advance;
      @(negedge clk);
      if (taken && request_index == 11'(SAMPLES - 1)) begin
        break;
      end
      if (taken) begin
        request_index++;
      end
    end
    request_valid = 1'b0;
    request_last = 1'b0;
  endtask

  task automatic check_written(input int window);
    int missing;
    missing = 0;
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < WORDS; a++) begin
        missing += int'(!written[m][a]);
        written[m][a] = 1'b0;
      end
    end
    if (missing != 0) begin
      fail($sformatf("window %0d: %0d words never written", window, missing));
    end
  endtask

  initial begin
    int seed;
    int passes;
    int wait_cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int slot = 0; slot < 2; slot++) begin
      for (int n = 0; n < SAMPLES; n++) begin
        samples[slot][n] = 16'($urandom);
      end
    end
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < WORDS; a++) begin
        written[m][a] = 1'b0;
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // The next window is offered from the start of the passes, so its first beat waits through
    // them and is taken only after window_completed.
    write_slot = 0;
    capture(0);
    for (int window = 0; window < WINDOWS; window++) begin
      wait_cycles = 0;
      while (!window_stored && wait_cycles < 8 * SAMPLES) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (!window_stored) begin
        fail($sformatf("window %0d not stored", window));
        break;
      end
      repeat ($urandom_range(3, 12)) @(negedge clk);
      check_written(window);

      read_slot = window % 2;
      sample_count = 0;
      in_pass = 1'b1;
      stalls = 1'b1;
      if (window + 1 < WINDOWS) begin
        for (int n = 0; n < SAMPLES; n++) begin
          samples[(window + 1) % 2][n] = 16'($urandom);
        end
        fork
          begin
            capture((window + 1) % 2);
          end
        join_none
      end

      // windows of one, two, three and one passes
      passes = window % 3 + 1;
      for (int p = 0; p < passes; p++) begin
        pass_last = p == passes - 1;
        run_pass(pass_last);
      end
      wait_cycles = 0;
      while (sample_count < SAMPLES && wait_cycles < 200) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (sample_count != SAMPLES) begin
        fail($sformatf("window %0d: %0d samples read back", window, sample_count));
      end

      stalls = 1'b0;
      in_pass = 1'b0;
      pass_last = 1'b0;
      write_slot = (window + 1) % 2;
      @(negedge clk);
      window_completed = 1'b1;
      @(negedge clk);
      window_completed = 1'b0;
      if (window_stored) begin
        fail($sformatf("window %0d still stored after window_completed", window));
      end
    end
    repeat (20) @(negedge clk);

    $display("%0d writes, %0d reads and %0d idle macro cycles checked at the pins", writes, reads, rdata_holds);
    if (writes != WINDOWS * SAMPLES / 2 || reads != WINDOWS * SAMPLES) begin
      fail($sformatf("expected %0d writes and %0d reads", WINDOWS * SAMPLES / 2, WINDOWS * SAMPLES));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(CLK_PERIOD * 60000);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
