// Window against the copy whose entry 12 stays in WAIT while it is walked, with the chain walker, from zeros
// through a modelled core reset of at least two edges.
module walk_take_window_miter
  import ft_pkg::*;
(
  input logic    clk,
  input logic    rst_request,
  input logic    test_enable,

  // S3 query
  input logic    s3_valid,
  input key_t    s3_key,
  input logic [SUB_TABLES-1:0][BUCKET_WIDTH-1:0] s3_bucket,

  // resolve stage, free within its rules below
  input logic    replay_now,  // S4 holds a replay
  input logic    alloc,
  input key_t    alloc_key,
  input tag_t    alloc_tag,
  input logic    alloc_learn,
  input link_t   alloc_link,
  input kind_t   alloc_kind_in [2],
  input index_t  alloc_location_in [2],
  input logic [2:0] alloc_macro_in [2],
  input bucket_t alloc_row_in [2],
  input key_t    alloc_row_key_in [2],
  input link_t   alloc_row_link_in [2],
  input logic [24:0] mark,
  input index_t  mark_location_in [2],
  input logic    release_valid,

  // write slots, replay injection and the chain bank
  input logic    main_write_done,
  input logic    replay_inject,
  input logic    replay_done,
  input logic    response_taken,
  input row_t    chain_rdata
);

  localparam int DEPTH = 25;
`ifdef ENTRY_ZERO
  localparam int ENTRY = 0;  // the short-reset check, reached in fewer steps
`else
  localparam int ENTRY = 12;
`endif
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_WAIT = 3'd1;
  localparam logic [2:0] STATE_WALK = 3'd2;
  localparam logic [2:0] STATE_REPLAY = 3'd3;
  localparam logic [2:0] WALK_LOAD = 3'd1;
  localparam logic [2:0] WALK_COMPARE = 3'd4;
  localparam logic [2:0] WALK_REPLAY_WAIT = 3'd6;

  // CORE RESET
  // The core reset lasts at least two edges, since rst_n must stay low for 32 clk cycles (Interface, Resets).
  // SHORT_RESET drops this rule, and the copies then differ.
  logic rst;
  logic rst_before;  // rst at the edge before
  logic reset_seen;

  walk_take_reset u_reset (
    .clk        (clk),
    .rst_request(rst_request),
    .rst        (rst),
    .rst_before (rst_before)
  );

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  always @* begin
`ifndef SHORT_RESET
    if (rst & !rst_before) begin
      assume (rst_request);
    end
`endif
  end

  // DESIGN AND MUTANT
  logic [DEPTH-1:0] s4_key_match [2];
  logic [MAIN_MACROS-1:0] s4_occupied [2];
  link_t   s4_head [2];
  logic    s4_row_found [2];
  key_t    s4_row_key [2];
  logic [DEPTH-1:0] placed [2];
  logic [DEPTH-1:0] waiting [2];
  logic [DEPTH-1:0] queued [2];
  logic [DEPTH*INDEX_WIDTH-1:0] location [2];
  slot_t   free_slot [2];
  kind_t   alloc_kind [2];
  index_t  alloc_location [2];
  logic [2:0] alloc_macro [2];
  bucket_t alloc_row [2];
  key_t    alloc_row_key [2];
  link_t   alloc_row_link [2];
  index_t  mark_location [2];
  logic    main_write_valid [2];
  logic [2:0] main_write_macro [2];
  bucket_t main_write_row [2];
  row_t    main_write_data [2];
  logic    chain_write_valid [2];
  bucket_t chain_write_entry [2];
  row_t    chain_write_data [2];
  logic    walk_valid [2];
  slot_t   walk_slot [2];
  key_t    walker_key [2];
  tag_t    walker_tag [2];
  logic    walker_learn [2];
  link_t   walker_head [2];
  logic    walker_found [2];
  index_t  walker_location [2];
  logic [5:0] used [2];
  logic    empty [2];

  slot_t   alloc_slot;
  slot_t   release_slot;
  logic    chain_write_done;
  logic    walk_take;
  slot_t   walker_slot;
  logic    walk_replay;
  logic    walk_finish;

  ft_window #(
    .DEPTH(DEPTH)
  ) u_design (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .s3_valid         (s3_valid),
    .s3_key           (s3_key),
    .s3_bucket        (s3_bucket),
    .s4_key_match     (s4_key_match[0]),
    .s4_occupied      (s4_occupied[0]),
    .s4_head          (s4_head[0]),
    .s4_row_found     (s4_row_found[0]),
    .s4_row_key       (s4_row_key[0]),
    .placed           (placed[0]),
    .waiting          (waiting[0]),
    .queued           (queued[0]),
    .location         (location[0]),
    .free_slot        (free_slot[0]),
    .alloc            (alloc),
    .alloc_slot       (alloc_slot),
    .alloc_kind       (alloc_kind[0]),
    .alloc_key        (alloc_key),
    .alloc_tag        (alloc_tag),
    .alloc_learn      (alloc_learn),
    .alloc_link       (alloc_link),
    .alloc_location   (alloc_location[0]),
    .alloc_macro      (alloc_macro[0]),
    .alloc_row        (alloc_row[0]),
    .alloc_row_key    (alloc_row_key[0]),
    .alloc_row_link   (alloc_row_link[0]),
    .mark             (mark),
    .mark_location    (mark_location[0]),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .main_write_valid (main_write_valid[0]),
    .main_write_macro (main_write_macro[0]),
    .main_write_row   (main_write_row[0]),
    .main_write_data  (main_write_data[0]),
    .main_write_done  (main_write_done),
    .chain_write_valid(chain_write_valid[0]),
    .chain_write_entry(chain_write_entry[0]),
    .chain_write_data (chain_write_data[0]),
    .chain_write_done (chain_write_done),
    .walk_valid       (walk_valid[0]),
    .walk_slot        (walk_slot[0]),
    .walk_take        (walk_take),
    .walker_slot      (walker_slot),
    .walk_replay      (walk_replay),
    .walk_finish      (walk_finish),
    .walker_key       (walker_key[0]),
    .walker_tag       (walker_tag[0]),
    .walker_learn     (walker_learn[0]),
    .walker_head      (walker_head[0]),
    .walker_found     (walker_found[0]),
    .walker_location  (walker_location[0]),
    .used             (used[0]),
    .empty            (empty[0])
  );

  ft_window_mutant #(
    .DEPTH(DEPTH)
  ) u_mutant (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .s3_valid         (s3_valid),
    .s3_key           (s3_key),
    .s3_bucket        (s3_bucket),
    .s4_key_match     (s4_key_match[1]),
    .s4_occupied      (s4_occupied[1]),
    .s4_head          (s4_head[1]),
    .s4_row_found     (s4_row_found[1]),
    .s4_row_key       (s4_row_key[1]),
    .placed           (placed[1]),
    .waiting          (waiting[1]),
    .queued           (queued[1]),
    .location         (location[1]),
    .free_slot        (free_slot[1]),
    .alloc            (alloc),
    .alloc_slot       (alloc_slot),
    .alloc_kind       (alloc_kind[1]),
    .alloc_key        (alloc_key),
    .alloc_tag        (alloc_tag),
    .alloc_learn      (alloc_learn),
    .alloc_link       (alloc_link),
    .alloc_location   (alloc_location[1]),
    .alloc_macro      (alloc_macro[1]),
    .alloc_row        (alloc_row[1]),
    .alloc_row_key    (alloc_row_key[1]),
    .alloc_row_link   (alloc_row_link[1]),
    .mark             (mark),
    .mark_location    (mark_location[1]),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .main_write_valid (main_write_valid[1]),
    .main_write_macro (main_write_macro[1]),
    .main_write_row   (main_write_row[1]),
    .main_write_data  (main_write_data[1]),
    .main_write_done  (main_write_done),
    .chain_write_valid(chain_write_valid[1]),
    .chain_write_entry(chain_write_entry[1]),
    .chain_write_data (chain_write_data[1]),
    .chain_write_done (chain_write_done),
    .walk_valid       (walk_valid[1]),
    .walk_slot        (walk_slot[1]),
    .walk_take        (walk_take),
    .walker_slot      (walker_slot),
    .walk_replay      (walk_replay),
    .walk_finish      (walk_finish),
    .walker_key       (walker_key[1]),
    .walker_tag       (walker_tag[1]),
    .walker_learn     (walker_learn[1]),
    .walker_head      (walker_head[1]),
    .walker_found     (walker_found[1]),
    .walker_location  (walker_location[1]),
    .used             (used[1]),
    .empty            (empty[1])
  );

  // WALKER
  // It reads the design's window. The mutant's walker would see the same inputs while the outputs compared
  // below agree.
  logic    unused_replay_request;
  request_t unused_replay;
  logic    unused_response_valid;
  response_t unused_response;
  logic    unused_response_bubble;
  logic    unused_chain_ce;
  logic    unused_chain_we;
  bucket_t unused_chain_addr;
  row_t    unused_chain_wdata;
  logic    unused_chain_step;
  logic    unused_idle;

  ft_chain_walker u_walker (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .walk_valid       (walk_valid[0]),
    .walk_slot        (walk_slot[0]),
    .walk_take        (walk_take),
    .walker_slot      (walker_slot),
    .walk_replay      (walk_replay),
    .walk_finish      (walk_finish),
    .walker_key       (walker_key[0]),
    .walker_tag       (walker_tag[0]),
    .walker_learn     (walker_learn[0]),
    .walker_head      (walker_head[0]),
    .walker_found     (walker_found[0]),
    .walker_location  (walker_location[0]),
    .replay_request   (unused_replay_request),
    .replay           (unused_replay),
    .replay_inject    (replay_inject),
    .replay_done      (replay_done),
    .response_valid   (unused_response_valid),
    .response         (unused_response),
    .response_taken   (response_taken),
    .response_bubble  (unused_response_bubble),
    .chain_write_valid(chain_write_valid[0]),
    .chain_write_entry(chain_write_entry[0]),
    .chain_write_data (chain_write_data[0]),
    .chain_write_done (chain_write_done),
    .chain_ce         (unused_chain_ce),
    .chain_we         (unused_chain_we),
    .chain_addr       (unused_chain_addr),
    .chain_wdata      (unused_chain_wdata),
    .chain_rdata      (chain_rdata),
    .chain_step       (unused_chain_step),
    .idle             (unused_idle)
  );

  // PIPELINE RULES
  // What the released pipeline does around the design's window. From walk_take_lemma: a replay is in S4 only
  // while the walker waits for it, it allocates or releases the walker's slot, a new request allocates the free
  // slot, only a new request waits for the walker, nothing is allocated, released or marked in a reset cycle after
  // the first, and entry 12 is walked only while the walker holds it between load and compare. From
  // walk_window_bound: a replay's entry is still replaying. From walk_queue_lemma: the walker takes only a waiting
  // entry. The fields that depend on the entries' states may differ between the copies in a reset cycle, and are
  // free for each then. Within a reset scan_en is 0 (Interface, Test pins) and the clock-gate force is back at its
  // reset value (Interface, Resets together).
  logic in_reset;
  logic replay_wait;
  logic walker_busy;

  assign in_reset = rst & rst_before;
  assign alloc_slot = replay_now ? walker_slot : free_slot[0];
  assign release_slot = walker_slot;
  assign replay_wait = u_walker.state == WALK_REPLAY_WAIT;
  assign walker_busy = (u_walker.state >= WALK_LOAD) & (u_walker.state <= WALK_COMPARE);

  for (genvar copy = 0; copy < 2; copy++) begin : g_field
    assign alloc_kind[copy] = in_reset ? alloc_kind_in[copy] : alloc_kind_in[0];
    assign alloc_location[copy] = in_reset ? alloc_location_in[copy] : alloc_location_in[0];
    assign alloc_macro[copy] = in_reset ? alloc_macro_in[copy] : alloc_macro_in[0];
    assign alloc_row[copy] = in_reset ? alloc_row_in[copy] : alloc_row_in[0];
    assign alloc_row_key[copy] = in_reset ? alloc_row_key_in[copy] : alloc_row_key_in[0];
    assign alloc_row_link[copy] = in_reset ? alloc_row_link_in[copy] : alloc_row_link_in[0];
    assign mark_location[copy] = in_reset ? mark_location_in[copy] : mark_location_in[0];
  end

  always @* begin
    if (replay_now) begin
      assume (replay_wait);
      assume (u_design.state[walker_slot] == STATE_REPLAY);
    end
    if (alloc & (alloc_kind[0] == KIND_WAIT)) begin
      assume (!replay_now);
    end
    if (release_valid) begin
      assume (replay_now);
    end
    if (in_reset) begin
      assume (!alloc);
      assume (!release_valid);
      assume (mark == '0);
      assume (!test_enable);
    end
    if (u_design.state[ENTRY] == STATE_WALK) begin
      assume (walker_busy & (walker_slot == slot_t'(ENTRY)));
    end
    if (walk_take) begin
      assume (walk_slot[0] < 5'(DEPTH));
      assume (u_design.state[walk_slot[0]] == STATE_WAIT);
    end
  end

  // SAME WINDOW
  // The queued flags are read only by the resolve stage's mark, and may differ only at entry 12 while the design
  // walks it, when walk_take_lemma shows that no mark of entry 12 can be made.
  logic same_ok;

  always_comb begin
    same_ok = 1'b1;
    if (u_design.state[ENTRY] != STATE_WALK) begin
      same_ok = same_ok & (queued[0][ENTRY] == queued[1][ENTRY]);
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i != ENTRY) begin
        same_ok = same_ok & (queued[0][i] == queued[1][i]);
      end
    end
    if (!in_reset) begin
      same_ok = same_ok & (waiting[0] == waiting[1]);
      same_ok = same_ok & (free_slot[0] == free_slot[1]);
    end
    same_ok = same_ok & (s4_key_match[0] == s4_key_match[1]);
    same_ok = same_ok & (s4_occupied[0] == s4_occupied[1]);
    same_ok = same_ok & (s4_head[0] == s4_head[1]);
    same_ok = same_ok & (s4_row_found[0] == s4_row_found[1]);
    same_ok = same_ok & (s4_row_key[0] == s4_row_key[1]);
    same_ok = same_ok & (placed[0] == placed[1]);
    same_ok = same_ok & (location[0] == location[1]);
    same_ok = same_ok & (main_write_valid[0] == main_write_valid[1]);
    if (main_write_valid[0]) begin
      same_ok = same_ok & (main_write_macro[0] == main_write_macro[1]);
      same_ok = same_ok & (main_write_row[0] == main_write_row[1]);
      same_ok = same_ok & (main_write_data[0] == main_write_data[1]);
    end
    same_ok = same_ok & (chain_write_valid[0] == chain_write_valid[1]);
    if (chain_write_valid[0]) begin
      same_ok = same_ok & (chain_write_entry[0] == chain_write_entry[1]);
      same_ok = same_ok & (chain_write_data[0] == chain_write_data[1]);
    end
    same_ok = same_ok & (walk_valid[0] == walk_valid[1]);
    same_ok = same_ok & (walk_slot[0] == walk_slot[1]);
    same_ok = same_ok & (walker_key[0] == walker_key[1]);
    same_ok = same_ok & (walker_tag[0] == walker_tag[1]);
    same_ok = same_ok & (walker_learn[0] == walker_learn[1]);
    same_ok = same_ok & (walker_head[0] == walker_head[1]);
    same_ok = same_ok & (walker_found[0] == walker_found[1]);
    same_ok = same_ok & (walker_location[0] == walker_location[1]);
    same_ok = same_ok & (used[0] == used[1]);
    same_ok = same_ok & (empty[0] == empty[1]);
  end

  // INVARIANTS
  // Asserted as well, so that induction can use them. Every register of the two copies is equal, except entry
  // 12's state and, for one edge within a reset, the row images kept for empty write queues. The mutant's entry
  // 12 may wait while the design's is walked, and it may be walked for one cycle within a reset while the
  // design's is free.
`ifdef INVARIANTS
  logic state_ok;
  logic reset_ok;
  logic [DEPTH-1:0] entry_ok;
  logic [4:0] query_ok;
  logic gate_ok;
  logic pointer_ok;
  logic [2:0] state_design;
  logic [2:0] state_mutant;

  assign state_design = u_design.state[ENTRY];
  assign state_mutant = u_mutant.state[ENTRY];

  always_comb begin
    state_ok = 1'b1;
    state_ok = state_ok & ((state_design == state_mutant)
            | ((state_design == STATE_WALK) & (state_mutant == STATE_WAIT))
            | ((state_design == STATE_FREE) & (state_mutant == STATE_WALK) & rst & rst_before));
    if (rst_before) begin
      state_ok = state_ok & (u_design.u_walk_queue.count == '0);
      state_ok = state_ok & (u_design.u_main_queue.count == '0);
      state_ok = state_ok & (u_design.u_chain_queue.count == '0);
    end
    if (!rst_before) begin
      state_ok = state_ok & (u_design.head_macro == u_mutant.head_macro);
      state_ok = state_ok & (u_design.head_row == u_mutant.head_row);
      state_ok = state_ok & (u_design.head_row_key == u_mutant.head_row_key);
      state_ok = state_ok & (u_design.head_row_link == u_mutant.head_row_link);
      state_ok = state_ok & (u_design.chain_key == u_mutant.chain_key);
      state_ok = state_ok & (u_design.chain_link == u_mutant.chain_link);
      state_ok = state_ok & (u_design.chain_entry == u_mutant.chain_entry);
    end
  end

  always_comb begin
    reset_ok = 1'b1;
    if (!reset_seen) begin
      reset_ok = reset_ok & (rst);
      reset_ok = reset_ok & (u_design.u_walk_queue.count == '0);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_same_entry
    logic ok;

    assign entry_ok[i] = ok;

    always_comb begin
    ok = 1'b1;
      if (i != ENTRY) begin
        ok = ok & (u_design.state[i] == u_mutant.state[i]);
      end
      ok = ok & (u_design.aged[i] == u_mutant.aged[i]);
      ok = ok & (u_design.main_pending[i] == u_mutant.main_pending[i]);
      ok = ok & (u_design.chain_pending[i] == u_mutant.chain_pending[i]);
      ok = ok & (u_design.newest_spill[i] == u_mutant.newest_spill[i]);
      ok = ok & (u_design.found[i] == u_mutant.found[i]);
      ok = ok & (u_design.entry_location[i] == u_mutant.entry_location[i]);
      ok = ok & (u_design.g_entry[i].key_q == u_mutant.g_entry[i].key_q);
      ok = ok & (u_design.g_entry[i].tag_q == u_mutant.g_entry[i].tag_q);
      ok = ok & (u_design.g_entry[i].learn_q == u_mutant.g_entry[i].learn_q);
      ok = ok & (u_design.g_entry[i].spill_q == u_mutant.g_entry[i].spill_q);
      ok = ok & (u_design.g_entry[i].link_q == u_mutant.g_entry[i].link_q);
      ok = ok & (u_design.g_entry[i].macro_q == u_mutant.g_entry[i].macro_q);
      ok = ok & (u_design.g_entry[i].target_q == u_mutant.g_entry[i].target_q);
      ok = ok & (u_design.g_entry[i].row_q == u_mutant.g_entry[i].row_q);
      ok = ok & (u_design.g_entry[i].row_key_q == u_mutant.g_entry[i].row_key_q);
      ok = ok & (u_design.g_entry[i].row_link_q == u_mutant.g_entry[i].row_link_q);
      ok = ok & (u_design.g_entry[i].u_icg.u_cell.enable_latched == u_mutant.g_entry[i].u_icg.u_cell.enable_latched);
      ok = ok & (u_design.u_main_queue.slots[i] == u_mutant.u_main_queue.slots[i]);
      ok = ok & (u_design.u_chain_queue.slots[i] == u_mutant.u_chain_queue.slots[i]);
      ok = ok & (u_design.u_walk_queue.slots[i] == u_mutant.u_walk_queue.slots[i]);
    end
  end

  always_comb begin
    gate_ok = 1'b1;
    pointer_ok = 1'b1;
    query_ok[0] = u_design.s4_key_match == u_mutant.s4_key_match;
    query_ok[1] = u_design.s4_occupied == u_mutant.s4_occupied;
    query_ok[2] = u_design.s4_head == u_mutant.s4_head;
    query_ok[3] = u_design.s4_row_found == u_mutant.s4_row_found;
    query_ok[4] = u_design.s4_row_key == u_mutant.s4_row_key;
    gate_ok = gate_ok & (u_design.u_query_icg.u_cell.enable_latched == u_mutant.u_query_icg.u_cell.enable_latched);
    gate_ok = gate_ok & (u_design.u_head_icg.u_cell.enable_latched == u_mutant.u_head_icg.u_cell.enable_latched);
    pointer_ok = pointer_ok & (u_design.u_main_queue.read_pointer == u_mutant.u_main_queue.read_pointer);
    pointer_ok = pointer_ok & (u_design.u_main_queue.second_pointer == u_mutant.u_main_queue.second_pointer);
    pointer_ok = pointer_ok & (u_design.u_main_queue.write_pointer == u_mutant.u_main_queue.write_pointer);
    pointer_ok = pointer_ok & (u_design.u_main_queue.count == u_mutant.u_main_queue.count);
    pointer_ok = pointer_ok & (u_design.u_chain_queue.read_pointer == u_mutant.u_chain_queue.read_pointer);
    pointer_ok = pointer_ok & (u_design.u_chain_queue.second_pointer == u_mutant.u_chain_queue.second_pointer);
    pointer_ok = pointer_ok & (u_design.u_chain_queue.write_pointer == u_mutant.u_chain_queue.write_pointer);
    pointer_ok = pointer_ok & (u_design.u_chain_queue.count == u_mutant.u_chain_queue.count);
    pointer_ok = pointer_ok & (u_design.u_walk_queue.read_pointer == u_mutant.u_walk_queue.read_pointer);
    pointer_ok = pointer_ok & (u_design.u_walk_queue.second_pointer == u_mutant.u_walk_queue.second_pointer);
    pointer_ok = pointer_ok & (u_design.u_walk_queue.write_pointer == u_mutant.u_walk_queue.write_pointer);
    pointer_ok = pointer_ok & (u_design.u_walk_queue.count == u_mutant.u_walk_queue.count);
    pointer_ok = pointer_ok & (u_design.used == u_mutant.used);
    pointer_ok = pointer_ok & (u_design.empty == u_mutant.empty);
  end

  // Checked group
  // Each task asserts one group, or a slice of one, and assumes every group at the edge before. Together the tasks
  // are the induction step of all groups, split into smaller problems. The clock-gate latches are transparent
  // while the clock is low and follow their enables at the same edge, so the task for the latches assumes the other
  // register groups at that edge too, and the task for the outputs assumes every register group there. Neither of these is
  // assumed at the same edge by the groups it depends on.
  logic checked_ok;
  logic registers_ok;
  logic all_ok;
  logic all_before;

  assign registers_ok = state_ok & reset_ok & (&entry_ok) & (&query_ok) & gate_ok & pointer_ok;
  assign all_ok = same_ok & registers_ok;

`ifdef CHECK_SAME
  assign checked_ok = same_ok;

  always @* begin
    assume (registers_ok);
  end
`elsif CHECK_STATE
  assign checked_ok = state_ok & reset_ok;
`elsif CHECK_QUERY
  assign checked_ok = &query_ok[`SLICE];
`elsif CHECK_GATES
  assign checked_ok = gate_ok;

  always @* begin
    assume (state_ok & reset_ok & (&entry_ok) & (&query_ok) & pointer_ok);
  end
`elsif CHECK_POINTERS
  assign checked_ok = pointer_ok;
`else
  assign checked_ok = &entry_ok[`SLICE];
`endif

  initial all_before = 1'b1;

  always @(posedge clk) begin
    all_before <= all_ok;
  end

  always @* begin
    assume (all_before);
    assert (checked_ok);
  end
`else
  always @* begin
    assert (same_ok);
  end
`endif

endmodule
