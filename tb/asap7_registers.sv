// Scan flops and the lockup latch of the kit for two-state simulation of the final netlist. The kit's own models
// update their outputs as soon as the clock rises, so a register behind a clock gate, whose clock rises in the same
// time step, could take its neighbour's new value. These update at the end of the time step, as registers do.

module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule

module SDFHx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule

module SDFHx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule

module SDFHx4_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule

module SDFLx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(negedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule

module SDFLx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(negedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule

module SDFLx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(negedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule

module SDFLx4_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(negedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule

module DLLx1_ASAP7_75t_R (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  always_latch begin
    if (!CLK) begin
      Q <= D;
    end
  end

endmodule
