// The pipeline while the clock-gate force is set as the Interface allows, from a modelled reset.
module force_idle_miter
  import ft_pkg::*;
(
  input logic clk,
  input logic force_next,
  input logic accept_request,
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

  // RESET
  // The core reset is modelled for the first four edges, from zeros.
  logic [2:0] edges = 3'd0;
  logic rst;

  always_ff @(posedge clk) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  assign rst = edges < 3'd4;

  // The table clear that follows a reset ends with the free list reset, and acceptance starts no earlier.
  always_comb begin
    if (edges < 3'd4) begin
      assume (!accept_request);
    end
    if (edges == 3'd4) begin
      assume (bitmap_reset);
    end
  end

  // CLOCK-GATE FORCE
  // The core copy of SCAN_CTRL is a register, and the hardware holds acceptance off while it is set.
  logic cg_force = 1'b0;
  logic [2:0] accept_history = 3'd0;
  logic accept_enable;

  always_ff @(posedge clk) begin
    cg_force <= rst ? 1'b0 : force_next;
    accept_history <= {accept_history[1:0], accept_request};
  end

  assign accept_enable = accept_request & ~cg_force;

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

  ft_pipeline u_design (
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

  // FORCE SET ONLY WHILE IDLE WITH ACCEPTANCE STOPPED
  // STATUS.idle is pipe_idle. Acceptance is taken as stopped for the three cycles up to the edge that sets the
  // force, which covers the registered req_ready and the request it may still take.
`ifndef FORCE_ANY_TIME
  always_ff @(posedge clk) begin
    if (!rst && !cg_force && force_next) begin
      assume (pipe_idle && !accept_request && accept_history[1:0] == 2'b00);
    end
  end
`endif

  // NOTHING MOVES WHILE THE FORCE IS SET
  // The main write queue is left out: its emptiness rests on the window reservation, which this proof does not
  // reach (runs record).
  always_comb begin
    if (cg_force) begin
      assert (u_design.u_window.placed == '0 && u_design.u_window.waiting == '0);
      assert (!u_design.u_window.walk_valid);
      assert (!u_design.u_window.chain_queued);
      assert (!u_design.alloc && u_design.mark == '0 && !u_design.release_valid);
      assert (!u_design.walk_take && !u_design.walk_replay && !u_design.walk_finish);
      assert (!u_design.chain_write_done);
      assert (u_design.walker_idle);
    end
  end

endmodule
