// Chain walker against itself, its chain read data equal only after its own reads, from zeros but the read registers.
module walker_read_force_miter
  import ft_pkg::*;
(
  input logic      clk,
  input logic      rst,
  input logic      scan_en,
  input logic      cg_force,
  input logic      maint_sel,
  input logic      walk_valid,
  input slot_t     walk_slot,
  input key_t      walker_key,
  input tag_t      walker_tag,
  input logic      walker_learn,
  input link_t     walker_head,
  input logic      walker_found,
  input index_t    walker_location,
  input logic      replay_inject,
  input logic      replay_done,
  input logic      response_taken,
  input logic      chain_write_valid,
  input bucket_t   chain_write_entry,
  input row_t      chain_write_data,
  input row_t      chain_rdata [2]
);

  logic      test_enable;
  logic      walk_take [2];
  slot_t     walker_slot [2];
  logic      walk_replay [2];
  logic      walk_finish [2];
  logic      replay_request [2];
  request_t  replay [2];
  logic      response_valid [2];
  response_t response [2];
  logic      response_bubble [2];
  logic      chain_write_done [2];
  logic      chain_ce [2];
  logic      chain_we [2];
  bucket_t   chain_addr [2];
  row_t      chain_wdata [2];
  logic      chain_step [2];
  logic      idle [2];

  // Test enable as the pipeline forms it
  assign test_enable = scan_en | cg_force;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    ft_chain_walker u_walker (
      .clk              (clk),
      .rst              (rst),
      .test_enable      (test_enable),
      .walk_valid       (walk_valid),
      .walk_slot        (walk_slot),
      .walk_take        (walk_take[copy]),
      .walker_slot      (walker_slot[copy]),
      .walk_replay      (walk_replay[copy]),
      .walk_finish      (walk_finish[copy]),
      .walker_key       (walker_key),
      .walker_tag       (walker_tag),
      .walker_learn     (walker_learn),
      .walker_head      (walker_head),
      .walker_found     (walker_found),
      .walker_location  (walker_location),
      .replay_request   (replay_request[copy]),
      .replay           (replay[copy]),
      .replay_inject    (replay_inject),
      .replay_done      (replay_done),
      .response_valid   (response_valid[copy]),
      .response         (response[copy]),
      .response_taken   (response_taken),
      .response_bubble  (response_bubble[copy]),
      .chain_write_valid(chain_write_valid),
      .chain_write_entry(chain_write_entry),
      .chain_write_data (chain_write_data),
      .chain_write_done (chain_write_done[copy]),
      .chain_ce         (chain_ce[copy]),
      .chain_we         (chain_we[copy]),
      .chain_addr       (chain_addr[copy]),
      .chain_wdata      (chain_wdata[copy]),
      .chain_rdata      (chain_rdata[copy]),
      .chain_step       (chain_step[copy]),
      .idle             (idle[copy])
    );
  end

  // OWN READ
  // A chain write from the window drops the walker's read inside the walker, so the enable with the write low
  // is a read at chain_addr. The chain wrapper gives the macro to the maintenance port while maint_sel is high
  // and disables it while scan_en is high, so a read that the walker enables is served only with both low.
  logic walker_read;
  logic served;
  logic served_q;
  logic served_late;

  assign walker_read = chain_ce[0] & ~chain_we[0] & chain_ce[1] & ~chain_we[1];
  assign served = walker_read & ~maint_sel & ~scan_en;

  always_ff @(posedge clk) begin
    served_q <= served;
    served_late <= served_q;
  end

  // PORT NOT TAKEN DURING A WALK
  // Maintenance takes the port only after pipe_idle has seen the walker idle with acceptance held, and scan_en
  // is 0 in functional use (Interface, Test pins). Each term has a task that drops it.
  always_comb begin
`ifndef MAINT_TAKEN
    assume (!(walker_read && maint_sel));
`endif
`ifndef SCAN_TAKEN
    assume (!(walker_read && scan_en));
`endif
  end

  // READ DATA
  // The late task holds the copies equal one cycle too late, which leaves the cycle right after a read free.
  always_comb begin
`ifdef LATE_DATA
    if (served_late) begin
`else
    if (served_q) begin
`endif
      assume (chain_rdata[0] == chain_rdata[1]);
    end
  end

  // SAME OUTPUTS
  always_comb begin
    assert (walk_take[0] == walk_take[1]);
    assert (walker_slot[0] == walker_slot[1]);
    assert (walk_replay[0] == walk_replay[1]);
    assert (walk_finish[0] == walk_finish[1]);
    assert (replay_request[0] == replay_request[1]);
    assert (replay[0] == replay[1]);
    assert (response_valid[0] == response_valid[1]);
    assert (response[0] == response[1]);
    assert (response_bubble[0] == response_bubble[1]);
    assert (chain_write_done[0] == chain_write_done[1]);
    assert (chain_ce[0] == chain_ce[1]);
    assert (chain_we[0] == chain_we[1]);
    assert (chain_addr[0] == chain_addr[1]);
    assert (chain_wdata[0] == chain_wdata[1]);
    assert (chain_step[0] == chain_step[1]);
    assert (idle[0] == idle[1]);
  end

endmodule
