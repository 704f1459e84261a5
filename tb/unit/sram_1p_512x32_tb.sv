// Unit bench of the single-port memory wrapper against the kit's model
module sram_1p_512x32_tb;

  logic        clk = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [8:0]  address = '0;
  logic [31:0] wdata = '0;
  logic [31:0] rdata;
  int          errors = 0;

  sram_1p_512x32 dut (.*);

  always #4 clk = !clk;

  task automatic access(input logic do_write, input logic [8:0] where, input logic [31:0] value);
    @(negedge clk);
    enable = 1'b1;
    write = do_write;
    address = where;
    wdata = value;
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
  endtask

  initial begin
    // write then read back
    for (int i = 0; i < 8; i++) begin
      access(1'b1, 9'(i * 67), 32'hA5000000 + 32'(i));
    end
    for (int i = 0; i < 8; i++) begin
      access(1'b0, 9'(i * 67), '0);
      if (rdata !== 32'hA5000000 + 32'(i)) begin
        $display("read %0d: got %h", i, rdata);
        errors++;
      end
    end

    // the read data stays through a write and through idle cycles
    access(1'b1, 9'd500, 32'h12345678);
    if (rdata !== 32'hA5000007) begin
      $display("read data changed on a write: %h", rdata);
      errors++;
    end
    repeat (3) @(negedge clk);
    if (rdata !== 32'hA5000007) begin
      $display("read data changed while idle: %h", rdata);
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
