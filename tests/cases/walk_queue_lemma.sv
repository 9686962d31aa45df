// Pipeline as released, from zeros through a modelled core reset, with its compares, hashes, chain reads and write
// slots cut free: the walker takes only waiting entries.
module walk_queue_lemma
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

  // PIPELINE FACTS
  // The claims and invariants of walk_window_bound and walk_take_lemma, assumed at the same edge: a new request
  // allocates a free entry, the walker's entry is walked or replayed while the walker holds it, and a replay in S4
  // is the walker's own while it waits for it.
  always @* begin
    for (int i = 0; i < DEPTH; i++) begin
      if (u_pipeline.alloc & !replay_at[4] & (u_pipeline.free_slot == 5'(i))) begin
        assume (entry_state[i] == STATE_FREE);
      end
      if ((walker_state >= WALK_LOAD) & (walker_state <= WALK_COMPARE) & (walker_slot == 5'(i))) begin
        assume (entry_state[i] == STATE_WALK);
      end
      if (((walker_state == WALK_REPLAY) | replay_at[4]) & (walker_slot == 5'(i))) begin
        assume (entry_state[i] == STATE_REPLAY);
      end
    end
    if (walker_state != WALK_IDLE) begin
      assume (walker_slot < 5'(DEPTH));
    end
    if (replay_at[4]) begin
      assume (walker_state == WALK_REPLAY_WAIT);
      assume (replay_slot[4] == walker_slot);
    end
  end

  // CLAIM
  logic claim_ok;

  always_comb begin
    claim_ok = 1'b1;
    if (u_pipeline.walk_take) begin
      claim_ok = u_pipeline.walk_slot < 5'(DEPTH);
      for (int i = 0; i < DEPTH; i++) begin
        if (u_pipeline.walk_slot == 5'(i)) begin
`ifdef WRONG_CLAIM
          claim_ok = entry_state[i] == STATE_WALK;
`else
          claim_ok = entry_state[i] == STATE_WAIT;
`endif
        end
      end
    end
  end

`ifndef INVARIANTS
  always @* begin
    assert (claim_ok);
  end
`else
  // INVARIANTS
  // The walk queue holds as many slots as there are waiting entries. A ghost register per entry keeps the queue
  // position it was last pushed to, and every waiting entry and every occupied position point at each other
  // through it, so no slot is queued twice.
  function automatic logic [4:0] wrap(logic [4:0] pointer, logic [5:0] offset);
    logic [5:0] sum;
    sum = {1'b0, pointer} + offset;
    return (sum >= 6'(DEPTH)) ? 5'(sum - 6'(DEPTH)) : sum[4:0];
  endfunction

  logic [4:0] read_pointer;
  logic [4:0] write_pointer;
  logic [5:0] count;
  logic [DEPTH-1:0] in_use;  // queue position holds a slot
  slot_t stored [DEPTH];
  logic [5:0] waiting_count;
  logic [4:0] position [DEPTH];  // ghost

  always @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (u_pipeline.u_window.u_walk_queue.push & (u_pipeline.u_window.u_walk_queue.push_slot == 5'(i))) begin
`ifdef WRONG_GHOST
        position[i] <= wrap(write_pointer, 6'd1);
`else
        position[i] <= write_pointer;
`endif
      end
    end
  end

  always_comb begin
    read_pointer = u_pipeline.u_window.u_walk_queue.read_pointer;
    write_pointer = u_pipeline.u_window.u_walk_queue.write_pointer;
    count = u_pipeline.u_window.u_walk_queue.count;
    waiting_count = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (count == '0) begin
        in_use[j] = 1'b0;
      end else if (write_pointer == read_pointer) begin
        in_use[j] = 1'b1;
      end else if (read_pointer < write_pointer) begin
        in_use[j] = (5'(j) >= read_pointer) & (5'(j) < write_pointer);
      end else begin
        in_use[j] = (5'(j) >= read_pointer) | (5'(j) < write_pointer);
      end
      stored[j] = u_pipeline.u_window.u_walk_queue.slots[j];
      waiting_count = waiting_count + 6'(entry_state[j] == STATE_WAIT);
    end
  end

  // Queue counters and pointers
  // A push finds a free position. This follows from the count, and is stated here so that the groups below can
  // use it at the edge before without counting waiting entries.
  logic queue_ok;

  always_comb begin
    if (!reset_seen) begin
      queue_ok = rst & (count == '0);
    end else begin
      queue_ok = (count == waiting_count) & (read_pointer < 5'(DEPTH))
               & (u_pipeline.u_window.u_walk_queue.second_pointer == wrap(read_pointer, 6'd1))
               & (write_pointer == wrap(read_pointer, count))
               & (!u_pipeline.u_window.u_walk_queue.push | (count < 6'(DEPTH)));
    end
  end

  // Waiting entries to positions
  logic [DEPTH-1:0] entry_ok;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_ok[i] = 1'b1;
      if (reset_seen & (entry_state[i] == STATE_WAIT)) begin
        entry_ok[i] = position[i] < 5'(DEPTH);
        for (int j = 0; j < DEPTH; j++) begin
          if (position[i] == 5'(j)) begin
            entry_ok[i] = in_use[j] & (stored[j] == 5'(i));
          end
        end
      end
    end
  end

  // Positions to waiting entries
  logic [DEPTH-1:0] position_ok;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      position_ok[j] = 1'b1;
      if (reset_seen & in_use[j]) begin
        position_ok[j] = stored[j] < 5'(DEPTH);
        for (int i = 0; i < DEPTH; i++) begin
          if (stored[j] == 5'(i)) begin
            position_ok[j] = (entry_state[i] == STATE_WAIT) & (position[i] == 5'(j));
          end
        end
      end
    end
  end

  // Checked group
  // Each task asserts one group, or a slice of one, and assumes every group at the edge before. Together the tasks
  // are the induction step of all groups, split into smaller problems.
  logic checked_ok;
  logic all_ok;
  logic all_before;

`ifdef CHECK_CLAIM
  assign checked_ok = claim_ok;
`elsif CHECK_QUEUE
  assign checked_ok = queue_ok;
`elsif CHECK_ENTRIES
`ifdef SLICE
  assign checked_ok = &entry_ok[`SLICE];
`else
  assign checked_ok = &entry_ok;
`endif
`else
`ifdef SLICE
  assign checked_ok = &position_ok[`SLICE];
`else
  assign checked_ok = &position_ok;
`endif
`endif

  assign all_ok = claim_ok & queue_ok & (&entry_ok) & (&position_ok);

  initial all_before = 1'b1;

  always @(posedge clk) begin
    all_before <= all_ok;
  end

  always @* begin
    assume (all_before);
    assert (checked_ok);
  end
`endif

endmodule
