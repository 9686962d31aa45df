// Clock gate and macro as black boxes for the register correspondence proof of revision D against revision C.
(* blackbox *)
module ft_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule
