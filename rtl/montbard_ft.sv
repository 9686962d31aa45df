// Flow table top: pipeline, memories, maintenance, APB, TAP and scan controls.
module montbard_ft
  import ft_pkg::*;
#(
  parameter int WINDOW_DEPTH = 25,
  parameter int SCAN_CHAIN_LENGTH = 530,           // longest stitched chain
  parameter logic [3:0]  IDCODE_VERSION = 4'h1,          // metal-programmable, as the manufacturer code
  parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [103:0] req_key,
  input  logic [15:0]  req_tag,
  input  logic         req_learn,

  output logic        rsp_valid,
  output logic [15:0] rsp_tag,
  output logic        rsp_hit,
  output logic        rsp_learned,
  output logic        rsp_full,
  output logic [11:0] rsp_index,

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

  input  logic tap_tck,
  input  logic tap_tms,
  input  logic tap_tdi,
  output logic tap_tdo,
  output logic tap_tdo_en
);

  // Scan chains are stitched on the placed database, so the RTL leaves them open.
  assign scan_out = '0;

  // RESET
  logic core_rst;

  ft_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n_in(rst_n),
    .rst     (core_rst)
  );

  // APB
  logic        cmd_req;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_write;
  logic        cmd_ack;
  logic [31:0] cmd_rdata;
  logic        cmd_err;
  logic        reg_access;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_write;
  logic [31:0] reg_rdata;
  logic        reg_err;

  ft_apb_if u_apb_if (
    .apb_pclk   (apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_rst   (core_rst),
    .cmd_req    (cmd_req),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .cmd_write  (cmd_write),
    .cmd_ack    (cmd_ack),
    .cmd_rdata  (cmd_rdata),
    .cmd_err    (cmd_err)
  );

  ft_apb_core u_apb_core (
    .clk       (clk),
    .rst       (core_rst),
    .cmd_req   (cmd_req),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .cmd_write (cmd_write),
    .cmd_ack   (cmd_ack),
    .cmd_rdata (cmd_rdata),
    .cmd_err   (cmd_err),
    .reg_access(reg_access),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_write (reg_write),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err)
  );

  // REGISTER FILE
  logic         cfg_enable;
  logic         cfg_pause;
  logic [511:0] cfg_seed;
  logic         clear_req;
  logic         bist_apb_req;
  logic         entry_req;
  logic         entry_write;
  logic [3:0]   entry_macro;
  logic [7:0]   entry_row;
  logic [127:0] entry_wdata;
  logic [127:0] entry_rdata;
  logic         entry_done;
  logic         entry_busy;
  logic         init_done;
  logic         clearing;
  logic         bist_running;
  logic         bist_done;
  logic [8:0]   bist_fail;
  logic         scan_req_hold;
  logic         scan_cg_force;
  logic         pipe_idle;
  logic [5:0]   window_used;
  logic [8:0]   chain_free;
  logic         inc_lookup;
  logic         inc_hit;
  logic         inc_learn;
  logic         inc_spill;
  logic         inc_full;
  logic         inc_chain_step;
  logic         inc_window_stall;

  ft_regfile u_regfile (
    .clk             (clk),
    .rst             (core_rst),
    .reg_access      (reg_access),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_write       (reg_write),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .cfg_enable      (cfg_enable),
    .cfg_pause       (cfg_pause),
    .cfg_seed        (cfg_seed),
    .clear_req       (clear_req),
    .bist_apb_req    (bist_apb_req),
    .entry_req       (entry_req),
    .entry_write     (entry_write),
    .entry_macro     (entry_macro),
    .entry_row       (entry_row),
    .entry_wdata     (entry_wdata),
    .entry_rdata     (entry_rdata),
    .entry_done      (entry_done),
    .entry_busy      (entry_busy),
    .init_done       (init_done),
    .clearing        (clearing),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .scan_req_hold   (scan_req_hold),
    .pipe_idle       (pipe_idle),
    .accepting       (req_ready),
    .window_used     (window_used),
    .chain_free      (chain_free),
    .inc_lookup      (inc_lookup),
    .inc_hit         (inc_hit),
    .inc_learn       (inc_learn),
    .inc_spill       (inc_spill),
    .inc_full        (inc_full),
    .inc_chain_step  (inc_chain_step),
    .inc_window_stall(inc_window_stall)
  );

  // TAP
  logic bist_start_level;
  logic scan_update_level;
  logic scan_req_hold_tck;
  logic scan_cg_force_tck;
  logic tap_bist_start;
  logic scan_update;

  // The TAP synchronizes the BIST status bit by bit, so each bit must leave a flop: running is decoded from
  // several maintenance registers and could glitch.
  logic bist_running_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bist_running_q <= 1'b0;
    end else begin
      bist_running_q <= bist_running;
    end
  end

  ft_tap #(
    .IDCODE_VERSION     (IDCODE_VERSION),
    .IDCODE_MANUFACTURER(IDCODE_MANUFACTURER),
    .SCAN_CHAINS        (24),
    .SCAN_CHAIN_LENGTH  (SCAN_CHAIN_LENGTH)
  ) u_tap (
    .tap_tck          (tap_tck),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .tap_tdo_en       (tap_tdo_en),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .bist_done        (bist_done),
    .bist_running     (bist_running_q),
    .bist_fail        (bist_fail),
    .bist_start_level (bist_start_level),
    .scan_update_level(scan_update_level),
    .scan_req_hold_tck(scan_req_hold_tck),
    .scan_cg_force_tck(scan_cg_force_tck)
  );

  ft_tap_event u_bist_event (
    .clk  (clk),
    .rst  (core_rst),
    .level(bist_start_level),
    .pulse(tap_bist_start)
  );

  ft_tap_event u_scan_event (
    .clk  (clk),
    .rst  (core_rst),
    .level(scan_update_level),
    .pulse(scan_update)
  );

  // SCAN_CTRL IN THE CORE
  // The TCK-domain bits are stable for the synchronizer's delay when the event arrives.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      scan_req_hold <= 1'b0;
      scan_cg_force <= 1'b0;
    end else if (scan_update) begin
      scan_req_hold <= scan_req_hold_tck;
      scan_cg_force <= scan_cg_force_tck;
    end
  end

  // MAINTENANCE
  logic                  hold_accept;
  logic                  bist_req;
  logic                  maint_sel;
  logic [MACROS-1:0]     maint_ce;
  logic [MACROS-1:0]     maint_we;
  logic [7:0]            maint_addr;
  logic [127:0]          maint_wdata;
  logic                  bist_pattern_en;
  logic [1:0]            bist_pattern;
  logic                  bist_compare;
  logic                  bist_clear;
  logic [MACROS-1:0]     wrap_bist_fail;
  logic [MACROS*ROW_WIDTH-1:0] ram_rdata;
  logic                  bitmap_reset;
  logic                  bitmap_write;
  logic [7:0]            bitmap_index;
  logic                  bitmap_valid;

  assign bist_req = bist_apb_req | (tap_bist_start & (~cfg_enable | scan_req_hold));

  ft_maint u_maint (
    .clk            (clk),
    .rst            (core_rst),
    .clear_req      (clear_req),
    .bist_req       (bist_req),
    .entry_req      (entry_req),
    .entry_write    (entry_write),
    .entry_macro    (entry_macro),
    .entry_row      (entry_row),
    .entry_wdata    (entry_wdata),
    .entry_rdata    (entry_rdata),
    .entry_done     (entry_done),
    .entry_busy     (entry_busy),
    .hold_accept    (hold_accept),
    .pipe_idle      (pipe_idle),
    .init_done      (init_done),
    .clearing       (clearing),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .maint_sel      (maint_sel),
    .maint_ce       (maint_ce),
    .maint_we       (maint_we),
    .maint_addr     (maint_addr),
    .maint_wdata    (maint_wdata),
    .bist_pattern_en(bist_pattern_en),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .wrap_bist_fail (wrap_bist_fail),
    .ram_rdata      (ram_rdata),
    .bitmap_reset   (bitmap_reset),
    .bitmap_write   (bitmap_write),
    .bitmap_index   (bitmap_index),
    .bitmap_valid   (bitmap_valid)
  );

  // PIPELINE
  logic                  accept_enable;
  logic [MACROS-1:0]     func_ce;
  logic [MACROS-1:0]     func_we;
  logic [MACROS*BUCKET_WIDTH-1:0] func_addr;
  logic [ROW_WIDTH-1:0]  func_wdata_main;
  logic [ROW_WIDTH-1:0]  func_wdata_chain;

  // Every term but the test_mode pin comes from a register.
  // The clock-gate force clocks every gated register group in every cycle, and some groups hold their contents
  // only through their gate, so no request is accepted while it is set.
  assign accept_enable = cfg_enable & ~cfg_pause & ~scan_req_hold & ~scan_cg_force & ~test_mode & ~hold_accept & init_done;

  ft_pipeline #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_pipeline (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .cg_force        (scan_cg_force),
    .accept_enable   (accept_enable),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_key         (req_key),
    .req_tag         (req_tag),
    .req_learn       (req_learn),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_hit         (rsp_hit),
    .rsp_learned     (rsp_learned),
    .rsp_full        (rsp_full),
    .rsp_index       (rsp_index),
    .cfg_seed        (cfg_seed),
    .pipe_idle       (pipe_idle),
    .func_ce         (func_ce),
    .func_we         (func_we),
    .func_addr       (func_addr),
    .func_wdata_main (func_wdata_main),
    .func_wdata_chain(func_wdata_chain),
    .ram_rdata       (ram_rdata),
    .bitmap_reset    (bitmap_reset),
    .bitmap_write    (bitmap_write),
    .bitmap_index    (bitmap_index),
    .bitmap_valid    (bitmap_valid),
    .window_used     (window_used),
    .chain_free      (chain_free),
    .inc_lookup      (inc_lookup),
    .inc_hit         (inc_hit),
    .inc_learn       (inc_learn),
    .inc_spill       (inc_spill),
    .inc_full        (inc_full),
    .inc_chain_step  (inc_chain_step),
    .inc_window_stall(inc_window_stall)
  );

  // MEMORIES
  ft_ram_wrap u_table0_way0 (
    .clk            (clk),
    .scan_en        (scan_en),
    .func_ce        (func_ce[0]),
    .func_we        (func_we[0]),
    .func_addr      (func_addr[0*BUCKET_WIDTH +: BUCKET_WIDTH]),
    .func_wdata     (func_wdata_main),
    .maint_sel      (maint_sel),
    .maint_ce       (maint_ce[0]),
    .maint_we       (maint_we[0]),
    .maint_addr     (maint_addr),
    .maint_wdata    (maint_wdata),
    .bist_pattern_en(bist_pattern_en),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (wrap_bist_fail[0]),
    .rd_data        (ram_rdata[0*ROW_WIDTH +: ROW_WIDTH])
  );

  ft_ram_wrap u_table0_way1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .func_ce        (func_ce[1]),
    .func_we        (func_we[1]),
    .func_addr      (func_addr[1*BUCKET_WIDTH +: BUCKET_WIDTH]),
    .func_wdata     (func_wdata_main),
    .maint_sel      (maint_sel),
    .maint_ce       (maint_ce[1]),
    .maint_we       (maint_we[1]),
    .maint_addr     (maint_addr),
    .maint_wdata    (maint_wdata),
    .bist_pattern_en(bist_pattern_en),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (wrap_bist_fail[1]),
    .rd_data        (ram_rdata[1*ROW_WIDTH +: ROW_WIDTH])
  );

  ft_ram_wrap u_table1_way0 (
    .clk            (clk),
    .scan_en        (scan_en),
    .func_ce        (func_ce[2]),
    .func_we        (func_we[2]),
    .func_addr      (func_addr[2*BUCKET_WIDTH +: BUCKET_WIDTH]),
    .func_wdata     (func_wdata_main),
    .maint_sel      (maint_sel),
    .maint_ce       (maint_ce[2]),
    .maint_we       (maint_we[2]),
    .maint_addr     (maint_addr),
    .maint_wdata    (maint_wdata),
    .bist_pattern_en(bist_pattern_en),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (wrap_bist_fail[2]),
    .rd_data        (ram_rdata[2*ROW_WIDTH +: ROW_WIDTH])
  );

  ft_ram_wrap u_table1_way1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .func_ce        (func_ce[3]),
    .func_we        (func_we[3]),
    .func_addr      (func_addr[3*BUCKET_WIDTH +: BUCKET_WIDTH]),
    .func_wdata     (func_wdata_main),
    .maint_sel      (maint_sel),
    .maint_ce       (maint_ce[3]),
    .maint_we       (maint_we[3]),
    .maint_addr     (maint_addr),
    .maint_wdata    (maint_wdata),
    .bist_pattern_en(bist_pattern_en),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (wrap_bist_fail[3]),
    .rd_data        (ram_rdata[3*ROW_WIDTH +: ROW_WIDTH])
  );

  ft_ram_wrap u_table2_way0 (
    .clk            (clk),
    .scan_en        (scan_en),
    .func_ce        (func_ce[4]),
    .func_we        (func_we[4]),
    .func_addr      (func_addr[4*BUCKET_WIDTH +: BUCKET_WIDTH]),
    .func_wdata     (func_wdata_main),
    .maint_sel      (maint_sel),
    .maint_ce       (maint_ce[4]),
    .maint_we       (maint_we[4]),
    .maint_addr     (maint_addr),
    .maint_wdata    (maint_wdata),
    .bist_pattern_en(bist_pattern_en),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (wrap_bist_fail[4]),
    .rd_data        (ram_rdata[4*ROW_WIDTH +: ROW_WIDTH])
  );

  ft_ram_wrap u_table2_way1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .func_ce        (func_ce[5]),
    .func_we        (func_we[5]),
    .func_addr      (func_addr[5*BUCKET_WIDTH +: BUCKET_WIDTH]),
    .func_wdata     (func_wdata_main),
    .maint_sel      (maint_sel),
    .maint_ce       (maint_ce[5]),
    .maint_we       (maint_we[5]),
    .maint_addr     (maint_addr),
    .maint_wdata    (maint_wdata),
    .bist_pattern_en(bist_pattern_en),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (wrap_bist_fail[5]),
    .rd_data        (ram_rdata[5*ROW_WIDTH +: ROW_WIDTH])
  );

  ft_ram_wrap u_table3_way0 (
    .clk            (clk),
    .scan_en        (scan_en),
    .func_ce        (func_ce[6]),
    .func_we        (func_we[6]),
    .func_addr      (func_addr[6*BUCKET_WIDTH +: BUCKET_WIDTH]),
    .func_wdata     (func_wdata_main),
    .maint_sel      (maint_sel),
    .maint_ce       (maint_ce[6]),
    .maint_we       (maint_we[6]),
    .maint_addr     (maint_addr),
    .maint_wdata    (maint_wdata),
    .bist_pattern_en(bist_pattern_en),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (wrap_bist_fail[6]),
    .rd_data        (ram_rdata[6*ROW_WIDTH +: ROW_WIDTH])
  );

  ft_ram_wrap u_table3_way1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .func_ce        (func_ce[7]),
    .func_we        (func_we[7]),
    .func_addr      (func_addr[7*BUCKET_WIDTH +: BUCKET_WIDTH]),
    .func_wdata     (func_wdata_main),
    .maint_sel      (maint_sel),
    .maint_ce       (maint_ce[7]),
    .maint_we       (maint_we[7]),
    .maint_addr     (maint_addr),
    .maint_wdata    (maint_wdata),
    .bist_pattern_en(bist_pattern_en),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (wrap_bist_fail[7]),
    .rd_data        (ram_rdata[7*ROW_WIDTH +: ROW_WIDTH])
  );

  ft_ram_wrap u_chain (
    .clk            (clk),
    .scan_en        (scan_en),
    .func_ce        (func_ce[8]),
    .func_we        (func_we[8]),
    .func_addr      (func_addr[8*BUCKET_WIDTH +: BUCKET_WIDTH]),
    .func_wdata     (func_wdata_chain),
    .maint_sel      (maint_sel),
    .maint_ce       (maint_ce[8]),
    .maint_we       (maint_we[8]),
    .maint_addr     (maint_addr),
    .maint_wdata    (maint_wdata),
    .bist_pattern_en(bist_pattern_en),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (wrap_bist_fail[8]),
    .rd_data        (ram_rdata[8*ROW_WIDTH +: ROW_WIDTH])
  );

endmodule
