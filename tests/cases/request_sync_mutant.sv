// Reset, APB side and core side of the register handshake against the copy with the request synchronizer's
// first stage left out of the core reset, under the stated clocks and reset length, from zeros.
module request_sync_mutant_miter (
  input logic        clk,
  input logic        apb_pclk,
  input logic        rst_n,
  input logic        apb_presetn,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [31:0] reg_rdata,
  input logic        reg_err
);

  // CLOCKS AND RESET LENGTH
  stated_clocks u_clocks (
    .rst_n   (rst_n),
    .clk     (clk),
    .apb_pclk(apb_pclk)
  );

  // DESIGN AND MUTANT
  logic        core_rst;
  logic [31:0] apb_prdata [2];
  logic        apb_pready [2];
  logic        apb_pslverr [2];
  logic        cmd_req [2];
  logic [11:0] cmd_addr [2];
  logic [31:0] cmd_wdata [2];
  logic        cmd_write [2];
  logic        cmd_ack [2];
  logic [31:0] cmd_rdata [2];
  logic        cmd_err [2];
  logic        reg_access [2];
  logic [11:0] reg_addr [2];
  logic [31:0] reg_wdata [2];
  logic        reg_write [2];

  ft_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n_in(rst_n),
    .rst     (core_rst)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    ft_apb_if u_apb_if (
      .apb_pclk   (apb_pclk),
      .apb_presetn(apb_presetn),
      .apb_psel   (apb_psel),
      .apb_penable(apb_penable),
      .apb_pwrite (apb_pwrite),
      .apb_paddr  (apb_paddr),
      .apb_pwdata (apb_pwdata),
      .apb_prdata (apb_prdata[copy]),
      .apb_pready (apb_pready[copy]),
      .apb_pslverr(apb_pslverr[copy]),
      .core_rst   (core_rst),
      .cmd_req    (cmd_req[copy]),
      .cmd_addr   (cmd_addr[copy]),
      .cmd_wdata  (cmd_wdata[copy]),
      .cmd_write  (cmd_write[copy]),
      .cmd_ack    (cmd_ack[copy]),
      .cmd_rdata  (cmd_rdata[copy]),
      .cmd_err    (cmd_err[copy])
    );
  end

  ft_apb_core u_original (
    .clk       (clk),
    .rst       (core_rst),
    .cmd_req   (cmd_req[0]),
    .cmd_addr  (cmd_addr[0]),
    .cmd_wdata (cmd_wdata[0]),
    .cmd_write (cmd_write[0]),
    .cmd_ack   (cmd_ack[0]),
    .cmd_rdata (cmd_rdata[0]),
    .cmd_err   (cmd_err[0]),
    .reg_access(reg_access[0]),
    .reg_addr  (reg_addr[0]),
    .reg_wdata (reg_wdata[0]),
    .reg_write (reg_write[0]),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err)
  );

  ft_apb_core_mutant u_mutant (
    .clk       (clk),
    .rst       (core_rst),
    .cmd_req   (cmd_req[1]),
    .cmd_addr  (cmd_addr[1]),
    .cmd_wdata (cmd_wdata[1]),
    .cmd_write (cmd_write[1]),
    .cmd_ack   (cmd_ack[1]),
    .cmd_rdata (cmd_rdata[1]),
    .cmd_err   (cmd_err[1]),
    .reg_access(reg_access[1]),
    .reg_addr  (reg_addr[1]),
    .reg_wdata (reg_wdata[1]),
    .reg_write (reg_write[1]),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err)
  );

  // SAME OUTPUTS
  always_comb begin
    assert (apb_prdata[0] == apb_prdata[1]);
    assert (apb_pready[0] == apb_pready[1]);
    assert (apb_pslverr[0] == apb_pslverr[1]);
    assert (reg_access[0] == reg_access[1]);
    assert (reg_addr[0] == reg_addr[1]);
    assert (reg_wdata[0] == reg_wdata[1]);
    assert (reg_write[0] == reg_write[1]);
  end

endmodule
