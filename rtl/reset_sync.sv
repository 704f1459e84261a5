// Reset synchroniser: asynchronous assertion, release two edges later
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic metastable;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metastable <= 1'b0;
      released <= 1'b0;
    end else begin
      metastable <= 1'b1;
      released <= metastable;
    end
  end

  // Scan shift takes the reset straight from the pin so that the tester controls it.
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
