// Clocks and core reset for proofs, as the Interface states them.
module stated_clocks (
  input  logic rst_n,
  input  logic clk,
  input  logic apb_pclk
);

  reg clk_last = 1'b0;
  reg pclk_last = 1'b0;
  reg [2:0] clk_rises = 3'd0;
  reg [5:0] low_rises = 6'd0;
  reg rst_n_last = 1'b0;
  reg started = 1'b0;

  wire clk_rise = clk && !clk_last;
  wire pclk_rise = apb_pclk && !pclk_last;

  always @($global_clock) begin
    clk_last <= clk;
    pclk_last <= apb_pclk;
    rst_n_last <= rst_n;
    if (pclk_rise) begin
      clk_rises <= {2'd0, clk_rise};
      started <= 1'b1;
    end else if (clk_rise && clk_rises != 3'd7) begin
      clk_rises <= clk_rises + 3'd1;
    end
    if (rst_n) begin
      low_rises <= 6'd0;
    end else if (clk_rise && low_rises != 6'd63) begin
      low_rises <= low_rises + 6'd1;
    end
  end

  // RATIO AND RESET LENGTH
  // clk at 1.125 or 1.25 GHz against apb_pclk at 250 MHz puts 4 or 5 clk rises between two apb_pclk rises at any
  // phase. rst_n stays low for at least 32 clk cycles, which at that ratio covers the 6 apb_pclk cycles too.
  always @* begin
    assume (clk_rises <= 3'd5);
    if (pclk_rise && started) begin
      assume (clk_rises >= 3'd4);
    end
    if (rst_n && !rst_n_last) begin
      assume (low_rises >= 6'd32);
    end
  end

endmodule
