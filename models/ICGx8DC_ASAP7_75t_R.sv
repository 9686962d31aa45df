// Behavioural model of the ASAP7 clock-gating cell for the project's own simulations.
module ICGx8DC_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // LATCH WHILE CLOCK LOW
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
