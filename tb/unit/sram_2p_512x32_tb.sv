// Unit bench of the two-port memory wrapper against the kit's model
module sram_2p_512x32_tb;

  logic        clk = 1'b0;
  logic        read_enable = 1'b0;
  logic [8:0]  read_address = '0;
  logic [31:0] read_data;
  logic        write_enable = 1'b0;
  logic [8:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic [31:0] expected;
  int          errors = 0;

  sram_2p_512x32 dut (.*);

  always #4 clk = !clk;

  initial begin
    // fill
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      write_enable = 1'b1;
      write_address = 9'(i * 31);
      write_data = 32'h5A000000 + 32'(i);
    end
    @(negedge clk);
    write_enable = 1'b0;

    // read one address while writing another, as a pass does
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      read_enable = 1'b1;
      read_address = 9'(i * 31);
      write_enable = 1'b1;
      write_address = 9'(i * 31 + 1);
      write_data = 32'hC3000000 + 32'(i);
      @(negedge clk);
      read_enable = 1'b0;
      write_enable = 1'b0;
      if (read_data !== 32'h5A000000 + 32'(i)) begin
        $display("read %0d: got %h", i, read_data);
        errors++;
      end
    end

    // the second writes landed and the read data holds while idle
    @(negedge clk);
    read_enable = 1'b1;
    read_address = 9'(15 * 31 + 1);
    @(negedge clk);
    read_enable = 1'b0;
    expected = 32'hC300000F;
    repeat (3) @(negedge clk);
    if (read_data !== expected) begin
      $display("second write or hold: got %h", read_data);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
