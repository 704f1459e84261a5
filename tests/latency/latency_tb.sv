// Final-pass latency from each sample's chip-buffer read to its beat on m_axis
`timescale 1ns/1ps

module latency_tb;
  import attock_pkg::LANES;

  `include "attock_dut.svh"

  `include "window_stimulus.svh"

  // read edges at the chip-buffer macro pins
  typedef struct {
    realtime edge_time;
    int macro;
    int address;
  } read_event_t;

  read_event_t reads [$];

  // The pins are read in the process woken by the macro's own clock edge, before the registers
  // that drive them update, which is what the macro model itself sees.
  task automatic record_read(input int macro, input logic enable, input logic read, input logic write,
                             input logic [8:0] address);
    if ($isunknown({enable, read, write})) begin
      $error("unknown control pin on chip-buffer macro %0d: MEN %b REN %b WEN %b", macro, enable, read, write);
    end else if (enable && read && !write) begin
      reads.push_back('{$realtime, macro, int'(address)});
    end
  endtask

  always @(posedge dut.u_capture.u_ram0.u_macro.A_CLK) begin
    record_read(0, dut.u_capture.u_ram0.u_macro.A_MEN, dut.u_capture.u_ram0.u_macro.A_REN,
                dut.u_capture.u_ram0.u_macro.A_WEN, dut.u_capture.u_ram0.u_macro.A_ADDR);
  end

  always @(posedge dut.u_capture.u_ram1.u_macro.A_CLK) begin
    record_read(1, dut.u_capture.u_ram1.u_macro.A_MEN, dut.u_capture.u_ram1.u_macro.A_REN,
                dut.u_capture.u_ram1.u_macro.A_WEN, dut.u_capture.u_ram1.u_macro.A_ADDR);
  end

  // output beats
  realtime last_edge = 0.0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  int beat = 0;
  int windows_done = 0;
  int samples = 0;
  int latency_max = -1;
  int latency_min = 1 << 30;
  int parity_max [2] = '{-1, -1};
  int window_max = -1;
  int window_min = 1 << 30;
  realtime window_start = 0.0;
  int window_passes = 0;

  function automatic int larger(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic int smaller(input int a, input int b);
    return a < b ? a : b;
  endfunction

  // Beat n is sample n. With m_axis_tready held high every beat stays one cycle, and the falling
  // edge sees it with the rising edge that put it there in last_edge.
  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1) begin
      if (reads.size() == 0) begin
        $error("beat %0d of window %0d has no chip-buffer read before it", beat, windows_done + 1);
      end else begin
        read_event_t read;
        int latency;
        read = reads.pop_front();
        assert (read.macro == beat / 1024 && read.address == (beat % 1024) / 2) else
          $error("beat %0d paired with a read of macro %0d word %0d", beat, read.macro, read.address);
        latency = int'((last_edge - read.edge_time) / CLK_PERIOD_NS);
        window_max = larger(window_max, latency);
        window_min = smaller(window_min, latency);
        parity_max[beat % 2] = larger(parity_max[beat % 2], latency);
        samples++;
      end
      beat++;
    end

    if (win_done === 1'b1) begin
      assert (beat == SAMPLE_COUNT && reads.size() == 0) else
        $error("window %0d ended after %0d beats with %0d reads left over", windows_done + 1, beat, reads.size());
      windows_done++;
      latency_max = larger(latency_max, window_max);
      latency_min = smaller(latency_min, window_min);
      window_passes = int'($floor((last_edge - window_start) / CLK_PERIOD_NS / SAMPLE_COUNT));
      $display("window %0d: %0d beats, %0d passes, latency %0d to %0d cycles", windows_done, beat, window_passes,
               window_min, window_max);
      beat = 0;
      window_max = -1;
      window_min = 1 << 30;
    end
  end

  task automatic run_window(input int paths, input int passes, input int pn_time);
    int target;
    target = windows_done + 1;
    program_window(paths, pn_time);
    capture_window();
    start_window();
    window_start = $realtime;
    while (windows_done < target) begin
      @(negedge clk);
    end
    assert (window_passes == passes) else
      $error("window %0d with %0d paths took %0d passes, expected %0d", windows_done, paths, window_passes, passes);
  endtask

  initial begin
    #400us;
    $fatal(1, "watchdog: %0d windows done, %0d beats in the current one", windows_done, beat);
  end

  initial begin
    idle_inputs();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    #13.7;
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_in_clk);

    // one group more than the lanes takes two passes, a full group one
    run_window(LANES + 1, 2, 300);
    run_window(LANES, 1, 9000);
    repeat (20) @(negedge clk);

    assert (frames_acknowledged == frames_sent) else
      $error("%0d of %0d ring writes were acknowledged", frames_acknowledged, frames_sent);
    $display("RESULT latency_max %0d", latency_max);
    $display("RESULT latency_min %0d", latency_min);
    $display("RESULT latency_even_max %0d", parity_max[0]);
    $display("RESULT latency_odd_max %0d", parity_max[1]);
    $display("RESULT samples %0d", samples);
    $display("RESULT windows %0d", windows_done);
    $finish;
  end

endmodule
