// Response register (S6) at the east edge.
module ft_response
  import ft_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  logic      s5_valid,
  input  response_t s5_response,
  input  logic      walker_valid,
  input  response_t walker_response,
  output logic      walker_taken,
  output logic      rsp_valid,
  output response_t rsp
);

  // A walker response takes any cycle that the pipeline leaves empty.
  assign walker_taken = walker_valid & ~s5_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= s5_valid | walker_valid;
    end
  end

  // Fields read zero between responses, and from the edge where the core reset clears rsp_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp <= '0;
    end else if (s5_valid) begin
      rsp <= s5_response;
    end else if (walker_valid) begin
      rsp <= walker_response;
    end else begin
      rsp <= '0;
    end
  end

endmodule
