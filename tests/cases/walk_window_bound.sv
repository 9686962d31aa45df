// Pipeline as released, from zeros through a modelled core reset, with its compares, hashes, chain reads and write
// slots cut free: a new request always finds a free window entry, and a replay finds its entry still replaying.
module walk_window_bound
  import ft_pkg::*;
(
  input logic clk,
  input logic rst_request,
  input logic scan_en,
  input logic cg_force,
  input logic accept_enable,
  input logic req_valid,
  input logic [KEY_WIDTH-1:0] req_key,
  input logic [TAG_WIDTH-1:0] req_tag,
  input logic req_learn,
  input logic [SUB_TABLES*SEED_WIDTH-1:0] cfg_seed,
  input logic [MACROS*ROW_WIDTH-1:0] ram_rdata,
  input logic bitmap_reset,
  input logic bitmap_write,
  input logic [BUCKET_WIDTH-1:0] bitmap_index,
  input logic bitmap_valid
);

  localparam int DEPTH = 25;
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_WAIT = 3'd1;
  localparam logic [2:0] STATE_WALK = 3'd2;
  localparam logic [2:0] STATE_REPLAY = 3'd3;
  localparam logic [2:0] WALK_IDLE = 3'd0;
  localparam logic [2:0] WALK_LOAD = 3'd1;
  localparam logic [2:0] WALK_COMPARE = 3'd4;
  localparam logic [2:0] WALK_REPLAY = 3'd5;
  localparam logic [2:0] WALK_REPLAY_WAIT = 3'd6;

  // CORE RESET
  logic rst;
  logic rst_before;

  walk_take_reset u_reset (
    .clk        (clk),
    .rst_request(rst_request),
    .rst        (rst),
    .rst_before (rst_before)
  );

  // PIPELINE
  logic req_ready;
  logic rsp_valid;
  logic [TAG_WIDTH-1:0] rsp_tag;
  logic rsp_hit;
  logic rsp_learned;
  logic rsp_full;
  logic [INDEX_WIDTH-1:0] rsp_index;
  logic pipe_idle;
  logic [MACROS-1:0] func_ce;
  logic [MACROS-1:0] func_we;
  logic [MACROS*BUCKET_WIDTH-1:0] func_addr;
  logic [ROW_WIDTH-1:0] func_wdata_main;
  logic [ROW_WIDTH-1:0] func_wdata_chain;
  logic [5:0] window_used;
  logic [8:0] chain_free;
  logic [6:0] increments;

  ft_pipeline #(
    .WINDOW_DEPTH(DEPTH)
  ) u_pipeline (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cg_force        (cg_force),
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
    .inc_lookup      (increments[0]),
    .inc_hit         (increments[1]),
    .inc_learn       (increments[2]),
    .inc_spill       (increments[3]),
    .inc_full        (increments[4]),
    .inc_chain_step  (increments[5]),
    .inc_window_stall(increments[6])
  );

  // REQUESTS IN FLIGHT
  logic [2:0] walker_state;
  slot_t walker_slot;
  logic injecting;
  logic [4:0] replay_at;  // S0 to S4
  logic [4:0] new_at;
  slot_t replay_slot [5];
  logic replay_done;
  logic [2:0] entry_state [DEPTH];

  always_comb begin
    walker_state = u_pipeline.u_walker.state;
    walker_slot = u_pipeline.u_walker.slot_q;
    injecting = u_pipeline.u_input.inject_q;
    replay_at[0] = u_pipeline.s0_valid & u_pipeline.s0_request.replay;
    replay_at[1] = u_pipeline.s1_valid & u_pipeline.s1_stage.request.replay;
    replay_at[2] = u_pipeline.s2_valid & u_pipeline.s2_stage.request.replay;
    replay_at[3] = u_pipeline.s3_valid & u_pipeline.s3_stage.request.replay;
    replay_at[4] = u_pipeline.u_resolve.s4_valid & u_pipeline.u_resolve.current.replay;
    new_at[0] = u_pipeline.s0_valid & ~u_pipeline.s0_request.replay;
    new_at[1] = u_pipeline.s1_valid & ~u_pipeline.s1_stage.request.replay;
    new_at[2] = u_pipeline.s2_valid & ~u_pipeline.s2_stage.request.replay;
    new_at[3] = u_pipeline.s3_valid & ~u_pipeline.s3_stage.request.replay;
    new_at[4] = u_pipeline.s4_new;
    replay_slot[0] = u_pipeline.s0_request.slot;
    replay_slot[1] = u_pipeline.s1_stage.request.slot;
    replay_slot[2] = u_pipeline.s2_stage.request.slot;
    replay_slot[3] = u_pipeline.s3_stage.request.slot;
    replay_slot[4] = u_pipeline.u_resolve.current.slot;
    replay_done = u_pipeline.replay_done;
    for (int i = 0; i < DEPTH; i++) begin
      entry_state[i] = u_pipeline.u_window.state[i];
    end
  end

  // TAKES
  // Every take at an earlier edge was of a waiting entry. A proof of the walk queue must show this in turn, and may
  // then assume the claims below at the same edge. Because only earlier takes are assumed here, the two proofs
  // together are an induction over time.
  logic takes_waiting;
  logic take_of_waiting;

  always_comb begin
    take_of_waiting = 1'b1;
    if (u_pipeline.walk_take) begin
      take_of_waiting = u_pipeline.walk_slot < 5'(DEPTH);
      for (int i = 0; i < DEPTH; i++) begin
        if (u_pipeline.walk_slot == 5'(i)) begin
          take_of_waiting = take_of_waiting & (entry_state[i] == STATE_WAIT);
        end
      end
    end
  end

  initial takes_waiting = 1'b1;

  always @(posedge clk) begin
    takes_waiting <= takes_waiting & take_of_waiting;
  end

  always @* begin
    assume (takes_waiting);
  end

  // CLAIMS
  // A new request that allocates finds its free slot unused, and a replay in S4 finds its entry still replaying.
  always @* begin
    for (int i = 0; i < DEPTH; i++) begin
      if (u_pipeline.alloc & !replay_at[4] & (u_pipeline.free_slot == 5'(i))) begin
`ifdef WRONG_CLAIM
        assert (entry_state[i] == STATE_WAIT);
`else
        assert (entry_state[i] == STATE_FREE);
`endif
      end
      if (replay_at[4] & (walker_slot == 5'(i))) begin
        assert (entry_state[i] == STATE_REPLAY);
      end
    end
    if (replay_at[4]) begin
      assert (walker_slot < 5'(DEPTH));
    end
  end

  // INVARIANTS
  // Asserted as well, so that induction can use them. The walker's entry is walked or replayed while the walker
  // holds it, and one replay at a time runs from injection to the register after S5. Live entries, new requests in S0 to S4 and a possible acceptance
  // never exceed the depth, and the live entries never exceed the count of one edge ago plus the new entry then
  // allocated.
`ifdef INVARIANTS
  // walker and replay
  always @* begin
    assert (walker_state <= WALK_REPLAY_WAIT);
    if (walker_state != WALK_IDLE) begin
      assert (walker_slot < 5'(DEPTH));
    end
    for (int i = 0; i < DEPTH; i++) begin
      if ((walker_state >= WALK_LOAD) & (walker_state <= WALK_COMPARE) & (walker_slot == 5'(i))) begin
        assert (entry_state[i] == STATE_WALK);
      end
      if (((walker_state == WALK_REPLAY) | ((walker_state == WALK_REPLAY_WAIT) & !replay_done))
          & (walker_slot == 5'(i))) begin
        assert (entry_state[i] == STATE_REPLAY);
      end
    end
    if (injecting) begin
      assert (walker_state == WALK_REPLAY);
      assert (!u_pipeline.u_input.ready_q);
      assert (replay_at == 5'd0);
      assert (!replay_done);
    end
    for (int k = 0; k < 5; k++) begin
      if (replay_at[k]) begin
        assert (walker_state == WALK_REPLAY_WAIT);
        assert (replay_slot[k] == walker_slot);
      end
    end
    assert ($countones({replay_at, replay_done}) <= 1);
    if (replay_done) begin
      assert (walker_state == WALK_REPLAY_WAIT);
    end
    if (walker_state == WALK_REPLAY_WAIT) begin
      assert (|{replay_at, replay_done});
    end
  end

  // window reservation
  always @* begin
    assert (7'(u_pipeline.u_window.live_count) + 7'($countones(new_at)) + 7'(u_pipeline.u_input.ready_q)
            <= 7'(DEPTH));
    assert (u_pipeline.u_window.live_count <= u_pipeline.u_window.used + 6'(u_pipeline.u_resolve.window_allocated));
  end
`endif

endmodule
