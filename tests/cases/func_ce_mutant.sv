// Read register of macro 6 with the macro enabled in every cycle against the design's, from zeros.
module func_ce_mutant_miter
  import ft_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic test_enable,
  input logic s1_valid,
  input logic write_done,  // a main write to macro 6 at this edge
  input logic maint_sel,
  input key_t key,
  input row_t rd_data,
  input row_t unknown_data
);

  logic s2_valid;
  logic s3_valid;
  logic unused_data [2];

  ft_stage_reg #(
    .WIDTH(1)
  ) u_s2 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .valid_in   (s1_valid),
    .data_in    (1'b0),
    .valid_out  (s2_valid),
    .data_out   (unused_data[0])
  );

  ft_stage_reg #(
    .WIDTH(1)
  ) u_s3 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .valid_in   (s2_valid),
    .data_in    (1'b0),
    .valid_out  (s3_valid),
    .data_out   (unused_data[1])
  );

  // MACRO 6 OUTPUT
  // Both copies read the same row wherever the design enables the macro, or the maintenance port drives it. After
  // any other edge the design's macro gives unknown data, and the mutant reads a row of its own.
  logic read_known;

  always_ff @(posedge clk) begin
`ifdef WRONG_ENABLE
    read_known <= maint_sel | write_done;
`else
    read_known <= maint_sel | s1_valid | write_done;
`endif
  end

  row_t copy_data [2];

  assign copy_data[0] = rd_data;
  assign copy_data[1] = read_known ? rd_data : unknown_data;

  logic  hit [2];
  logic  row_valid [2];
  key_t  row_key [2];
  link_t row_link [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    ft_way_compare u_way (
      .clk        (clk),
      .test_enable(test_enable),
      .read_issued(s2_valid),
      .rd_data    (copy_data[copy]),
      .key        (key),
      .hit        (hit[copy]),
      .row_valid  (row_valid[copy]),
      .row_key    (row_key[copy]),
      .row_link   (row_link[copy])
    );
  end

  always_comb begin
    if (s3_valid) begin
      assert (hit[0] == hit[1]);
      assert (row_valid[0] == row_valid[1]);
      assert (row_key[0] == row_key[1]);
      assert (row_link[0] == row_link[1]);
    end
  end

endmodule

// Indirect access captures a macro's output only after an edge at which its own port read that macro.
module maint_capture_miter (
  input logic clk,
  input logic rst,
  input logic clear_req,
  input logic bist_req,
  input logic entry_req,
  input logic entry_write,
  input logic [3:0] entry_macro,
  input logic [7:0] entry_row,
  input logic [127:0] entry_wdata,
  input logic pipe_idle,
  input logic [8:0] wrap_bist_fail,
  input logic [128*9-1:0] ram_rdata
);

  logic [127:0] entry_rdata;
  logic entry_done;
  logic entry_busy;
  logic hold_accept;
  logic init_done;
  logic clearing;
  logic bist_running;
  logic bist_done;
  logic [8:0] bist_fail;
  logic maint_sel;
  logic [8:0] maint_ce;
  logic [8:0] maint_we;
  logic [7:0] maint_addr;
  logic [127:0] maint_wdata;
  logic bist_pattern_en;
  logic [1:0] bist_pattern;
  logic bist_compare;
  logic bist_clear;
  logic bitmap_reset;
  logic bitmap_write;
  logic [7:0] bitmap_index;
  logic bitmap_valid;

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

  // PORT AT THE LAST EDGE
  logic started = 1'b0;
  logic last_sel;
  logic [8:0] last_ce;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_sel <= maint_sel;
    last_ce <= maint_ce;
  end

  // The wrong state checks the cycle of the read itself, to show that the check can fail.
`ifdef WRONG_STATE
  wire capturing = u_maint.state == 3'd3;
`else
  wire capturing = u_maint.state == 3'd4;
`endif

  always_comb begin
    if (started && !rst && capturing && u_maint.command_macro < 4'd9) begin
      assert (last_sel && last_ce[u_maint.command_macro]);
    end
  end

endmodule
