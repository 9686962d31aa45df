// APB slave half of the register access, passing one command at a time to the core clock.
module ft_apb_if (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_rst,
  output logic        cmd_req,
  output logic [11:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic        cmd_write,
  input  logic        cmd_ack,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_err
);

  logic apb_rst;
  logic core_in_reset;
  logic ack_seen;
  logic busy;     // command handed to the core and its acknowledge not yet fallen
  logic owner;    // the transfer on the bus issued the command in flight
  logic access;
  logic issue;
  logic pready_q;
  logic pslverr_q;

  // SYNCHRONIZERS
  ft_reset_sync u_presetn_sync (
    .clk      (apb_pclk),
    .rst_n_in (apb_presetn),
    .rst      (apb_rst)
  );

  ft_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_core_rst_sync (
    .clk (apb_pclk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  ft_sync2 u_ack_sync (
    .clk (apb_pclk),
    .rst (1'b0),
    .d   (cmd_ack),
    .q   (ack_seen)
  );

  // ISSUE
  // A command is issued from the setup phase, but only once the previous one has finished all four phases.
  assign access = apb_psel && apb_penable && !apb_pready;
  assign issue = apb_psel && !apb_pready && !owner && !busy && !core_in_reset && !apb_rst;

  always_ff @(posedge apb_pclk) begin
    if (issue) begin
      cmd_addr <= apb_paddr;
      cmd_wdata <= apb_pwdata;
      cmd_write <= apb_pwrite;
    end
  end

  // HANDSHAKE
  // The APB reset leaves the request and busy alone, so that an aborted command still completes its four
  // phases and a new one cannot take its acknowledge.
  always_ff @(posedge apb_pclk) begin
    if (core_in_reset) begin
      cmd_req <= 1'b0;
      busy <= 1'b0;
    end else if (issue) begin
      cmd_req <= 1'b1;
      busy <= 1'b1;
    end else if (cmd_req && ack_seen) begin
      cmd_req <= 1'b0;
    end else if (!cmd_req && !ack_seen) begin
      busy <= 1'b0;
    end
  end

  // COMPLETION
  // The synchronized APB reset holds apb_pready and apb_pslverr low from the edge where it rises, one edge before
  // it clears their registers, so that no transfer ends while the APB side is in reset.
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      owner <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (issue) begin
      owner <= 1'b1;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (owner && core_in_reset) begin
      owner <= 1'b0;
      pready_q <= 1'b1;
      pslverr_q <= 1'b1;
    end else if (owner && ack_seen) begin
      owner <= 1'b0;
      pready_q <= 1'b1;
      pslverr_q <= cmd_err;
    end else if (access && !owner && core_in_reset) begin
      pready_q <= 1'b1;
      pslverr_q <= 1'b1;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end
  end

  assign apb_pready = pready_q & ~apb_rst;
  assign apb_pslverr = pslverr_q & ~apb_rst;

  always_ff @(posedge apb_pclk) begin
    if (owner && core_in_reset) begin
      apb_prdata <= '0;
    end else if (owner && ack_seen) begin
      apb_prdata <= cmd_rdata;
    end else if (access && !owner && core_in_reset) begin
      apb_prdata <= '0;
    end
  end

endmodule
