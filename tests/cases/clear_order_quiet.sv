// The pipeline with the maintenance engine: no read of a macro is loaded while a clear may leave rows apart.
module clear_order_quiet
  import ft_pkg::*;
(
  input logic           clk,
  input logic           rst,
  input logic           clear_req,
  input logic           bist_req,
  input logic           entry_req,
  input logic           entry_write,
  input logic [3:0]     entry_macro,
  input logic [7:0]     entry_row,
  input logic [127:0]   entry_wdata,
  input logic           cfg_enable,
  input logic           cfg_pause,
  input logic           scan_req_hold,
  input logic           cg_force,
  input logic           test_mode,
  input logic           req_valid,
  input logic [103:0]   req_key,
  input logic [15:0]    req_tag,
  input logic           req_learn,
  input logic [511:0]   cfg_seed,
  input logic [1151:0]  ram_rdata
);

  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  logic          pipe_idle;
  logic          hold_accept;
  logic          init_done;
  logic          clearing;
  logic          maint_sel;
  logic [8:0]    maint_we;
  logic          bist_pattern_en;
  logic          bitmap_reset;
  logic          bitmap_write;
  logic [7:0]    bitmap_index;
  logic          bitmap_valid;
  logic          accept_enable;
  logic          req_ready;

  ft_maint u_maint (
    .clk            (clk),
    .rst            (rst),
    .clear_req      (clear_req),
    .bist_req       (bist_req),
    .entry_req      (entry_req),
    .entry_write    (entry_write),
    .entry_macro    (entry_macro),
    .entry_row      (entry_row),
    .entry_wdata    (entry_wdata),
    .entry_rdata    (),
    .entry_done     (),
    .entry_busy     (),
    .hold_accept    (hold_accept),
    .pipe_idle      (pipe_idle),
    .init_done      (init_done),
    .clearing       (clearing),
    .bist_running   (),
    .bist_done      (),
    .bist_fail      (),
    .maint_sel      (maint_sel),
    .maint_ce       (),
    .maint_we       (maint_we),
    .maint_addr     (),
    .maint_wdata    (),
    .bist_pattern_en(bist_pattern_en),
    .bist_pattern   (),
    .bist_compare   (),
    .bist_clear     (),
    .wrap_bist_fail ('0),
    .ram_rdata      (ram_rdata),
    .bitmap_reset   (bitmap_reset),
    .bitmap_write   (bitmap_write),
    .bitmap_index   (bitmap_index),
    .bitmap_valid   (bitmap_valid)
  );

  assign accept_enable = cfg_enable & ~cfg_pause & ~scan_req_hold & ~cg_force & ~test_mode & ~hold_accept & init_done;

  ft_pipeline #(
    .WINDOW_DEPTH(25)
  ) u_pipeline (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .cg_force        (cg_force),
    .accept_enable   (accept_enable),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_key         (req_key),
    .req_tag         (req_tag),
    .req_learn       (req_learn),
    .rsp_valid       (),
    .rsp_tag         (),
    .rsp_hit         (),
    .rsp_learned     (),
    .rsp_full        (),
    .rsp_index       (),
    .cfg_seed        (cfg_seed),
    .pipe_idle       (pipe_idle),
    .func_ce         (),
    .func_we         (),
    .func_addr       (),
    .func_wdata_main (),
    .func_wdata_chain(),
    .ram_rdata       (ram_rdata),
    .bitmap_reset    (bitmap_reset),
    .bitmap_write    (bitmap_write),
    .bitmap_index    (bitmap_index),
    .bitmap_valid    (bitmap_valid),
    .window_used     (),
    .chain_free      (),
    .inc_lookup      (),
    .inc_hit         (),
    .inc_learn       (),
    .inc_spill       (),
    .inc_full        (),
    .inc_chain_step  (),
    .inc_window_stall()
  );

  // NO READ AFTER A CLEAR WRITE
  // The functional enables of the clock gates of the nine read registers, the only registers of the pipeline
  // that load a macro output. The force reaches them through the test enable, which is not covered here.
  logic apart;
  logic apart_q;
  logic read_enable;

  assign apart = 3'(u_maint.state) == 3'd1 || !init_done
              || (maint_sel && maint_we == 9'h1ff && !bist_pattern_en);

  assign read_enable = u_pipeline.u_way0.u_icg.enable
                    || u_pipeline.g_way[1].u_way.u_icg.enable
                    || u_pipeline.g_way[2].u_way.u_icg.enable
                    || u_pipeline.g_way[3].u_way.u_icg.enable
                    || u_pipeline.g_way[4].u_way.u_icg.enable
                    || u_pipeline.g_way[5].u_way.u_icg.enable
                    || u_pipeline.g_way[6].u_way.u_icg.enable
                    || u_pipeline.g_way[7].u_way.u_icg.enable
                    || u_pipeline.u_walker.u_read_icg.enable;

  always_ff @(posedge clk) begin
    apart_q <= apart;
  end

  always_comb begin
    if (started && apart_q) begin
      assert (!read_enable);
    end
  end

endmodule
