// Two-flop synchroniser for a single-bit level from another clock domain
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic data,
  output logic synced
);

  logic metastable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metastable <= 1'b0;
      synced <= 1'b0;
    end else begin
      metastable <= data;
      synced <= metastable;
    end
  end

endmodule
