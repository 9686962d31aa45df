// Maintenance engine and the nine wrappers against the copy with mutant 95 of the third draw, one macro row tracked.
module clear_order_mutant_miter (
  input logic           clk,
  input logic           rst,
  input logic           clear_req,
  input logic           bist_req,
  input logic           entry_req,
  input logic           entry_write,
  input logic [3:0]     entry_macro,
  input logic [7:0]     entry_row,
  input logic [127:0]   entry_wdata,
  input logic           pipe_idle,
  input logic           scan_en_in,
  input logic [8:0]     func_ce,
  input logic [8:0]     func_we,
  input logic [71:0]    func_addr,
  input logic [127:0]   func_wdata_main,
  input logic [127:0]   func_wdata_chain,
  input logic [3:0]     pick_macro,
  input logic [7:0]     pick_row,
  input logic [127:0]   first_content,  // the tracked row before the first edge, in both copies
  input logic [1151:0]  shared_data,    // reads of other rows that both copies make alike
  input logic [1151:0]  own_data0,      // reads of other rows in the design copy alone
  input logic [1151:0]  own_data1
);

  localparam logic [1:0] READ_TRACKED = 2'd0;
  localparam logic [1:0] READ_SHARED = 2'd1;
  localparam logic [1:0] READ_OWN = 2'd2;

  // START
  // The first cycle is a core reset. The tracked macro and row, and scan_en, are fixed from then on.
  logic       started;
  logic [3:0] tracked_macro_q;
  logic [7:0] tracked_row_q;
  logic       scan_en_q;
  logic [3:0] tracked_macro;
  logic [7:0] tracked_row;
  logic       scan_en;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) begin
      tracked_macro_q <= pick_macro;
      tracked_row_q <= pick_row;
      scan_en_q <= scan_en_in;
    end
  end

  assign tracked_macro = started ? tracked_macro_q : pick_macro;
  assign tracked_row = started ? tracked_row_q : pick_row;
  assign scan_en = started ? scan_en_q : scan_en_in;

  always_comb begin
    assume (tracked_macro < 4'd9);
    if (!started) begin
      assume (rst);
    end
  end

  // DESIGN AND MUTANT
  logic [127:0]  entry_rdata [2];
  logic          entry_done [2];
  logic          entry_busy [2];
  logic          hold_accept [2];
  logic          init_done [2];
  logic          clearing [2];
  logic          bist_running [2];
  logic          bist_done [2];
  logic [8:0]    bist_fail [2];
  logic          maint_sel [2];
  logic [8:0]    maint_ce [2];
  logic [8:0]    maint_we [2];
  logic [7:0]    maint_addr [2];
  logic [127:0]  maint_wdata [2];
  logic          bist_pattern_en [2];
  logic [1:0]    bist_pattern [2];
  logic          bist_compare [2];
  logic          bist_clear [2];
  logic [8:0]    wrap_bist_fail [2];
  logic [1151:0] ram_rdata [2];
  logic          bitmap_reset [2];
  logic          bitmap_write [2];
  logic [7:0]    bitmap_index [2];
  logic          bitmap_valid [2];

  ft_maint u_original (
    .clk            (clk),
    .rst            (rst),
    .clear_req      (clear_req),
    .bist_req       (bist_req),
    .entry_req      (entry_req),
    .entry_write    (entry_write),
    .entry_macro    (entry_macro),
    .entry_row      (entry_row),
    .entry_wdata    (entry_wdata),
    .entry_rdata    (entry_rdata[0]),
    .entry_done     (entry_done[0]),
    .entry_busy     (entry_busy[0]),
    .hold_accept    (hold_accept[0]),
    .pipe_idle      (pipe_idle),
    .init_done      (init_done[0]),
    .clearing       (clearing[0]),
    .bist_running   (bist_running[0]),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0]),
    .maint_sel      (maint_sel[0]),
    .maint_ce       (maint_ce[0]),
    .maint_we       (maint_we[0]),
    .maint_addr     (maint_addr[0]),
    .maint_wdata    (maint_wdata[0]),
    .bist_pattern_en(bist_pattern_en[0]),
    .bist_pattern   (bist_pattern[0]),
    .bist_compare   (bist_compare[0]),
    .bist_clear     (bist_clear[0]),
    .wrap_bist_fail (wrap_bist_fail[0]),
    .ram_rdata      (ram_rdata[0]),
    .bitmap_reset   (bitmap_reset[0]),
    .bitmap_write   (bitmap_write[0]),
    .bitmap_index   (bitmap_index[0]),
    .bitmap_valid   (bitmap_valid[0])
  );

  ft_maint_mutant u_mutant (
    .clk            (clk),
    .rst            (rst),
    .clear_req      (clear_req),
    .bist_req       (bist_req),
    .entry_req      (entry_req),
    .entry_write    (entry_write),
    .entry_macro    (entry_macro),
    .entry_row      (entry_row),
    .entry_wdata    (entry_wdata),
    .entry_rdata    (entry_rdata[1]),
    .entry_done     (entry_done[1]),
    .entry_busy     (entry_busy[1]),
    .hold_accept    (hold_accept[1]),
    .pipe_idle      (pipe_idle),
    .init_done      (init_done[1]),
    .clearing       (clearing[1]),
    .bist_running   (bist_running[1]),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1]),
    .maint_sel      (maint_sel[1]),
    .maint_ce       (maint_ce[1]),
    .maint_we       (maint_we[1]),
    .maint_addr     (maint_addr[1]),
    .maint_wdata    (maint_wdata[1]),
    .bist_pattern_en(bist_pattern_en[1]),
    .bist_pattern   (bist_pattern[1]),
    .bist_compare   (bist_compare[1]),
    .bist_clear     (bist_clear[1]),
    .wrap_bist_fail (wrap_bist_fail[1]),
    .ram_rdata      (ram_rdata[1]),
    .bitmap_reset   (bitmap_reset[1]),
    .bitmap_write   (bitmap_write[1]),
    .bitmap_index   (bitmap_index[1]),
    .bitmap_valid   (bitmap_valid[1])
  );

  // WRAPPERS
  logic [8:0]   macro_ce [2];
  logic [8:0]   macro_we [2];
  logic [7:0]   macro_addr [2][9];
  logic [127:0] macro_wdata [2][9];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    for (genvar m = 0; m < 9; m++) begin : g_wrap
      ft_ram_wrap_open u_wrap (
        .clk            (clk),
        .scan_en        (scan_en),
        .func_ce        (func_ce[m]),
        .func_we        (func_we[m]),
        .func_addr      (func_addr[m*8 +: 8]),
        .func_wdata     (m == 8 ? func_wdata_chain : func_wdata_main),
        .maint_sel      (maint_sel[copy]),
        .maint_ce       (maint_ce[copy][m]),
        .maint_we       (maint_we[copy][m]),
        .maint_addr     (maint_addr[copy]),
        .maint_wdata    (maint_wdata[copy]),
        .bist_pattern_en(bist_pattern_en[copy]),
        .bist_pattern   (bist_pattern[copy]),
        .bist_compare   (bist_compare[copy]),
        .bist_clear     (bist_clear[copy]),
        .bist_fail      (wrap_bist_fail[copy][m]),
        .rd_data        (ram_rdata[copy][m*128 +: 128]),
        .macro_ce       (macro_ce[copy][m]),
        .macro_we       (macro_we[copy][m]),
        .macro_addr     (macro_addr[copy][m]),
        .macro_wdata    (macro_wdata[copy][m])
      );
    end
  end

  // MACROS
  // Only the tracked row of the tracked macro is stored, in each copy. A read of any other row returns one free
  // value to both copies when both read the same row while no copy may hold other contents (unsettled low), and
  // a free value of its own to each copy otherwise. Both copies idle at an edge read one free value, the macro's
  // undefined output.
  logic [127:0] content [2];
  logic [127:0] content_now [2];
  logic [127:0] tracked_read [2];
  logic [1:0]   read_kind [2][9];
  logic [8:0]   inputs_differ;
  logic [8:0]   shared_read;
  logic [8:0]   tracked_hit [2];
  logic         clear_end;
  logic         unsettled;    // the copies may hold different rows
  logic [8:0]   clean_read;   // both copies read alike at the last edge, while settled

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      content_now[copy] = started ? content[copy] : first_content;
      for (int m = 0; m < 9; m++) begin
        tracked_hit[copy][m] = macro_ce[copy][m] && 4'(m) == tracked_macro && macro_addr[copy][m] == tracked_row;
      end
    end
    for (int m = 0; m < 9; m++) begin
      inputs_differ[m] = macro_ce[0][m] != macro_ce[1][m]
                      || macro_we[0][m] != macro_we[1][m]
                      || (macro_ce[0][m] && macro_addr[0][m] != macro_addr[1][m])
                      || (macro_we[0][m] && macro_wdata[0][m] != macro_wdata[1][m]);
      shared_read[m] = (!macro_ce[0][m] && !macro_ce[1][m])
                    || (macro_ce[0][m] && macro_ce[1][m] && macro_addr[0][m] == macro_addr[1][m]
                        && !tracked_hit[0][m] && !unsettled);
    end
  end

  // A clear writes zeros into one row of every macro, from the maintenance port with no March pattern. Its last
  // write is row 255 in both copies.
  logic clear_write;

  assign clear_write = maint_sel[0] && maint_we[0] == 9'h1ff && !bist_pattern_en[0];
  assign clear_end = clear_write && maint_addr[0] == 8'hff && maint_addr[1] == 8'hff;

  always_ff @(posedge clk) begin
    clean_read <= ~inputs_differ & {9{!unsettled}};

    if (|inputs_differ) begin
      unsettled <= 1'b1;
    end else if (clear_end) begin
      unsettled <= 1'b0;
    end

    for (int copy = 0; copy < 2; copy++) begin
      content[copy] <= content_now[copy];
      tracked_read[copy] <= content_now[copy];
      for (int m = 0; m < 9; m++) begin
        if (tracked_hit[copy][m]) begin
          read_kind[copy][m] <= READ_TRACKED;
          if (macro_we[copy][m]) begin
            content[copy] <= macro_wdata[copy][m];
          end
        end else if (shared_read[m]) begin
          read_kind[copy][m] <= READ_SHARED;
        end else begin
          read_kind[copy][m] <= READ_OWN;
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      ram_rdata[0][m*128 +: 128] = read_kind[0][m] == READ_TRACKED ? tracked_read[0]
                                 : read_kind[0][m] == READ_SHARED ? shared_data[m*128 +: 128]
                                 : own_data0[m*128 +: 128];
      ram_rdata[1][m*128 +: 128] = read_kind[1][m] == READ_TRACKED ? tracked_read[1]
                                 : read_kind[1][m] == READ_SHARED ? shared_data[m*128 +: 128]
                                 : own_data1[m*128 +: 128];
    end
  end

  // SAME OUTPUTS
  // Everything that leaves the engine but the row address, which only the wrappers read.
  always_comb begin
    assert (entry_rdata[0] == entry_rdata[1]);
    assert (entry_done[0] == entry_done[1]);
    assert (entry_busy[0] == entry_busy[1]);
    assert (hold_accept[0] == hold_accept[1]);
    assert (init_done[0] == init_done[1]);
    assert (clearing[0] == clearing[1]);
    assert (bist_running[0] == bist_running[1]);
    assert (bist_done[0] == bist_done[1]);
    assert (bist_fail[0] == bist_fail[1]);
    assert (maint_sel[0] == maint_sel[1]);
    assert (maint_ce[0] == maint_ce[1]);
    assert (maint_we[0] == maint_we[1]);
    assert (maint_wdata[0] == maint_wdata[1]);
    assert (bist_pattern_en[0] == bist_pattern_en[1]);
    assert (bist_pattern[0] == bist_pattern[1]);
    assert (bist_compare[0] == bist_compare[1]);
    assert (bist_clear[0] == bist_clear[1]);
    assert (bitmap_reset[0] == bitmap_reset[1]);
    assert (bitmap_write[0] == bitmap_write[1]);
    assert (bitmap_index[0] == bitmap_index[1]);
    assert (bitmap_valid[0] == bitmap_valid[1]);
  end

  // SAME READ DATA
  // The claim that the readers of the macro outputs rely on: the copies read alike after every edge but those
  // that follow a cycle of a clear (state CLEAR), of its last write, or of a core not yet initialized.
  logic [2:0] state;

  assign state = 3'(u_original.state);

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      if (clean_read[m]) begin
        assert (ram_rdata[0][m*128 +: 128] == ram_rdata[1][m*128 +: 128]);
      end
    end
    if (|inputs_differ) begin
      assert (clear_write && !scan_en);
    end
    if (unsettled || |inputs_differ) begin
      assert (state == 3'd1 || !init_done[0] || clear_write);
    end
  end

  // INVARIANTS
  // The mutant's row counter, as its readers see it, is the design's with bit 1 XORed with the inverse of bit 0:
  // rows 2, 1, 0, 3, 6, 5, 4, 7 and so on, the same set in every group of four and row 255 last. During March
  // it toggles bit 1 once an operation, and March C- makes an even number of operations.
  function automatic logic [7:0] clear_order(input logic [7:0] row);
    return row ^ {6'd0, !row[0], 1'b0};
  endfunction

  logic [7:0] row;
  logic       march_parity;

  assign row = u_original.clear_row;
  assign march_parity = u_original.u_bist_ctrl.read_write ? u_original.u_bist_ctrl.second
                                                           : u_original.u_bist_ctrl.row[0];

  always_comb begin
    // same control
    assert (3'(u_mutant.state) == state);
    assert (u_mutant.clear_pending == u_original.clear_pending);
    assert (u_mutant.bist_pending == u_original.bist_pending);
    assert (u_mutant.entry_pending == u_original.entry_pending);
    assert (u_mutant.clear_after_march == u_original.clear_after_march);
    assert (u_mutant.hold_cycles == u_original.hold_cycles);
    assert (u_mutant.command_write == u_original.command_write);
    assert (u_mutant.command_macro == u_original.command_macro);
    assert (u_mutant.command_row == u_original.command_row);
    assert (u_mutant.u_bist_ctrl.active == u_original.u_bist_ctrl.active);
    assert (u_mutant.u_bist_ctrl.background == u_original.u_bist_ctrl.background);
    assert (u_mutant.u_bist_ctrl.element == u_original.u_bist_ctrl.element);
    assert (u_mutant.u_bist_ctrl.row == u_original.u_bist_ctrl.row);
    assert (u_mutant.u_bist_ctrl.second == u_original.u_bist_ctrl.second);

    // row counters
    assert (state <= 3'd4);
    assert (u_original.u_bist_ctrl.active == (state == 3'd2));
    if (state == 3'd1) begin
      assert (u_mutant.clear_row == clear_order(row));
    end else begin
      assert (row == 8'd0);
      assert (u_mutant.clear_row_stored[7:2] == 6'd0 && !u_mutant.clear_row_stored[0]);
    end
    if (state == 3'd2) begin
      assert (u_mutant.clear_row_stored[1] == march_parity);
    end

    // row address of a clear write
    if (state == 3'd1 && row == 8'd0) begin
      assert (!clear_write);
    end
    if (state == 3'd1 && row != 8'd0) begin
      assert (clear_write && maint_addr[0] == row - 8'd1);
    end
    if (clear_write) begin
      assert (state == 3'd1 || (state == 3'd0 && maint_addr[0] == 8'hff));
      assert (maint_wdata[0] == '0);
    end
    // A reset in a clear leaves the row address unused behind a low maint_sel.
    if (clear_write) begin
      assert (maint_addr[1] == clear_order(maint_addr[0]));
    end else if (maint_sel[0]) begin
      assert (maint_addr[1] == maint_addr[0]);
    end else begin
      assert (maint_addr[1] == maint_addr[0] || maint_addr[1] == clear_order(maint_addr[0]));
    end

    // rows written by the running clear
    if (clear_write && !scan_en && tracked_row < maint_addr[0]) begin
      assert (content_now[0] == '0);
    end
    if (clear_write && !scan_en && clear_order(tracked_row) < maint_addr[0]) begin
      assert (content_now[1] == '0);
    end
    if (!unsettled) begin
      assert (content_now[0] == content_now[1]);
    end
    if (unsettled) begin
      assert (!scan_en);
      assert (state == 3'd1 || (state == 3'd0 && (u_original.clear_pending || clear_write)));
    end
    if (unsettled && state == 3'd0 && !clear_write) begin
      assert (!init_done[0]);
    end
  end

  // wrapper compares
  for (genvar m = 0; m < 9; m++) begin : g_same_wrap
    always_comb begin
      assert (g_copy[0].g_wrap[m].u_wrap.compare_pending == g_copy[1].g_wrap[m].u_wrap.compare_pending);
      assert (g_copy[0].g_wrap[m].u_wrap.expected_even == g_copy[1].g_wrap[m].u_wrap.expected_even);
      assert (g_copy[0].g_wrap[m].u_wrap.expected_odd == g_copy[1].g_wrap[m].u_wrap.expected_odd);
      assert (g_copy[0].g_wrap[m].u_wrap.mismatch == g_copy[1].g_wrap[m].u_wrap.mismatch);
      assert (wrap_bist_fail[0][m] == wrap_bist_fail[1][m]);
      if (g_copy[0].g_wrap[m].u_wrap.compare_pending) begin
        assert (clean_read[m]);
      end
    end
  end

  always_comb begin
    if (state == 3'd4) begin
      assert (clean_read == 9'h1ff);
    end
  end

endmodule
