// Pipeline as released, from zeros through a modelled core reset, with every other input and the macros' read
// data free: how replays, allocations and marks meet window entry 12 while the walker holds it.
module walk_take_lemma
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

  localparam int ENTRY = 12;
  localparam logic [2:0] STATE_WALK = 3'd2;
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
    .WINDOW_DEPTH(25)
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

  // REPLAY IN FLIGHT
  logic [2:0] walker_state;
  slot_t walker_slot;
  logic injecting;
  logic [4:0] replay_at;  // S0 to S4
  slot_t replay_slot [5];
  logic replay_done;

  always_comb begin
    walker_state = u_pipeline.u_walker.state;
    walker_slot = u_pipeline.u_walker.slot_q;
    injecting = u_pipeline.u_input.inject_q;
    replay_at[0] = u_pipeline.s0_valid & u_pipeline.s0_request.replay;
    replay_at[1] = u_pipeline.s1_valid & u_pipeline.s1_stage.request.replay;
    replay_at[2] = u_pipeline.s2_valid & u_pipeline.s2_stage.request.replay;
    replay_at[3] = u_pipeline.s3_valid & u_pipeline.s3_stage.request.replay;
    replay_at[4] = u_pipeline.u_resolve.s4_valid & u_pipeline.u_resolve.current.replay;
    replay_slot[0] = u_pipeline.s0_request.slot;
    replay_slot[1] = u_pipeline.s1_stage.request.slot;
    replay_slot[2] = u_pipeline.s2_stage.request.slot;
    replay_slot[3] = u_pipeline.s3_stage.request.slot;
    replay_slot[4] = u_pipeline.u_resolve.current.slot;
    replay_done = u_pipeline.replay_done;
  end

  // CLAIMS
  // A replay in S4 is the walker's own while it waits for it. A new request allocates the free slot and a
  // replay its own, only a new request waits for the walker, and only a replay releases its slot. Nothing is
  // allocated, released or marked in a reset cycle after the first. While the design walks entry 12, no
  // placement could mark it, even if it were still queued: the resolve stage's mark with queued[12] taken as 1.
  logic [2:0] window_state;
  logic mark_if_queued;

  always_comb begin
    window_state = u_pipeline.u_window.state[ENTRY];
    mark_if_queued = u_pipeline.u_resolve.s4_valid & (u_pipeline.u_resolve.place | u_pipeline.u_resolve.spill)
                   & u_pipeline.u_resolve.key_match[ENTRY] & ~u_pipeline.u_resolve.own[ENTRY];
  end

  always @* begin
    if (replay_at[4]) begin
`ifdef WRONG_CLAIM
      assert (walker_state == WALK_REPLAY);
`else
      assert (walker_state == WALK_REPLAY_WAIT);
`endif
      assert (replay_slot[4] == walker_slot);
    end
    if (u_pipeline.alloc) begin
      assert (u_pipeline.alloc_slot == (replay_at[4] ? walker_slot : u_pipeline.free_slot));
      if (u_pipeline.alloc_kind == KIND_WAIT) begin
        assert (!replay_at[4]);
      end
    end
    if (u_pipeline.release_valid) begin
      assert (replay_at[4]);
      assert (u_pipeline.release_slot == walker_slot);
    end
    if (rst & rst_before) begin
      assert (!u_pipeline.alloc);
      assert (!u_pipeline.release_valid);
      assert (u_pipeline.mark == '0);
    end
    if (window_state == STATE_WALK) begin
      assert (!mark_if_queued);
    end
  end

  // INVARIANTS
  // Asserted as well, so that induction can use them: one replay at a time, from injection to the register
  // after S4, and the walker holds entry 12 while the design walks it.
`ifdef INVARIANTS
  always @* begin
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
    if (window_state == STATE_WALK) begin
      assert ((walker_state >= WALK_LOAD) & (walker_state <= WALK_COMPARE));
      assert (walker_slot == slot_t'(ENTRY));
    end
  end
`endif

endmodule
