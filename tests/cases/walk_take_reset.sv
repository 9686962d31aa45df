// Core reset for proofs: the synchronized reset, a clk-domain register, asserted from the start.
module walk_take_reset (
  input  logic clk,
  input  logic rst_request,
  output logic rst,
  output logic rst_before   // rst at the edge before
);

  initial begin
    rst = 1'b1;
    rst_before = 1'b0;
  end

  always @(posedge clk) begin
    rst <= rst_request;
    rst_before <= rst;
  end

endmodule
