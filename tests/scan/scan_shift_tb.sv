// Scan shift of the stitched attock_pic netlist: a pattern flushed through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int MARGIN = 64;

  `include "attock_dut.svh"

  // chain lengths from the stitching stage, one hexadecimal line a chain
  int length [CHAINS];
  logic [31:0] length_words [CHAINS];

  // pattern and what comes out, one bit a chain and cycle
  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];

  int cycles;
  int errors;

  initial begin
    string lengths_file;
    int longest;
    logic [31:0] lfsr;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths=FILE with the chain lengths");
    end
    for (int chain = 0; chain < CHAINS; chain++) length_words[chain] = 'x;
    $readmemh(lengths_file, length_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length_words[chain]) || length_words[chain] == 0) begin
        $fatal(1, "chain %0d has no length in %s", chain, lengths_file);
      end
      length[chain] = length_words[chain];
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + MARGIN;

    // Each chain gets its own pseudo-random bits, led by a run of ones and zeros so that an
    // off-by-one length cannot pass.
    lfsr = 32'hACE1_2468;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain].push_back(cycle < 4 ? 1'b1 : cycle < 8 ? 1'b0 : lfsr[0]);
      end
    end

    // shift mode, resets released at the pins, functional inputs quiet
    clk = 1'b0;
    ring_in_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    win_start = 1'b0;
    fl_data = '0;
    fl_valid = 1'b0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    #(PERIOD);

    // Both clocks rise together at the start of a cycle. Inputs change 5 ns after the falling
    // edge, so a falling-edge flop at the head of a chain takes bit c on the same cycle's
    // following falling edge and a rising-edge flop on the next rising edge, and either way the
    // bit leaves a chain of L flops in cycle c + L. Outputs are sampled 5 ns before the next
    // rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      ring_in_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_in_clk = 1'b0;
      #5;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #10;
      for (int chain = 0; chain < CHAINS; chain++) observed[chain].push_back(scan_out[chain]);
      #(PERIOD / 2 - 15);
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first_bad;
      mismatches = 0;
      first_bad = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== pattern[chain][cycle - length[chain]]) begin
          if (first_bad < 0) first_bad = cycle;
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d: %0d flops, %0d bits flushed, pass", chain, length[chain], cycles - length[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d (out %b, in %b), FAIL",
                 chain, length[chain], mismatches, cycles - length[chain], first_bad,
                 observed[chain][first_bad], pattern[chain][first_bad - length[chain]]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
