// Four-state check of attock_pic: no control output is unknown once reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  `include "attock_dut.svh"

  `include "window_stimulus.svh"

  // counts for the summary
  bit compute_checking = 1'b0;
  bit ring_checking = 1'b0;
  longint compute_samples = 0;
  longint ring_samples = 0;
  int unknown_count = 0;
  int beat_count = 0;
  int beats_total = 0;
  int windows_done = 0;

  // Outputs are sampled on the falling edge, where both the RTL and a zero-delay netlist hold
  // the values that the next rising edge presents to the neighbours.
  always @(negedge clk) begin
    if (compute_checking) begin
      compute_samples++;
      assert (!$isunknown({s_axis_tready, fl_ready, m_axis_tvalid, m_axis_tlast, win_done, scan_out})) else begin
        unknown_count++;
        $error("unknown control output: s_axis_tready %b fl_ready %b m_axis_tvalid %b m_axis_tlast %b win_done %b scan_out %b",
               s_axis_tready, fl_ready, m_axis_tvalid, m_axis_tlast, win_done, scan_out);
      end

      if (m_axis_tvalid === 1'b1) begin
        assert (!$isunknown(m_axis_tdata)) else begin
          unknown_count++;
          $error("unknown m_axis_tdata %h on beat %0d of window %0d", m_axis_tdata, beat_count, windows_done + 1);
        end
        assert (m_axis_tlast === (beat_count == SAMPLE_COUNT - 1)) else
          $error("m_axis_tlast %b on beat %0d of window %0d", m_axis_tlast, beat_count, windows_done + 1);
        beat_count++;
        beats_total++;
      end

      if (win_done === 1'b1) begin
        assert (beat_count == SAMPLE_COUNT) else
          $error("win_done after %0d beats, expected %0d", beat_count, SAMPLE_COUNT);
        windows_done++;
        beat_count = 0;
      end
    end
  end

  always @(posedge ring_in_clk) begin
    if (ring_checking) begin
      ring_samples++;
      assert (!$isunknown(ring_out_frame) && !(ring_out_frame && $isunknown(ring_out_data))) else begin
        unknown_count++;
        $error("unknown ring output: ring_out_frame %b ring_out_data %h", ring_out_frame, ring_out_data);
      end
    end
  end

  task automatic wait_window_done(input int windows);
    while (windows_done < windows) begin
      @(negedge clk);
    end
  endtask

  // watchdog, well above the two windows and their set-up
  initial begin
    #400us;
    $fatal(1, "watchdog: %0d windows done, %0d beats in the current one", windows_done, beat_count);
  end

  initial begin
    idle_inputs();

    // Both resets stay X for a few cycles, so every register starts unknown.
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    compute_checking = 1'b1;
    repeat (2) @(posedge ring_in_clk);
    ring_checking = 1'b1;

    // release each reset at its own time
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    #13.7;
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_in_clk);

    // First window after reset, in one pass, which must not read the uninitialized sum buffer
    program_window(3, 1200);
    capture_window();
    start_window();
    wait_window_done(1);

    // Two passes, the second reading back every word that the first one wrote
    program_window(6, 20100);
    capture_window();
    start_window();
    wait_window_done(2);
    repeat (20) @(negedge clk);

    assert (frames_acknowledged == frames_sent) else
      $error("%0d of %0d ring writes were acknowledged", frames_acknowledged, frames_sent);
    $display("RESULT unknown_values %0d", unknown_count);
    $display("RESULT compute_samples %0d", compute_samples);
    $display("RESULT ring_samples %0d", ring_samples);
    $display("RESULT windows %0d", windows_done);
    $display("RESULT beats %0d", beats_total);
    $display("RESULT ring_writes %0d", frames_acknowledged);
    $finish;
  end

endmodule
