// The write ports, the walker and the response register against themselves, with the data of the window's write
// heads and of S5 free where no valid bit carries them, from a modelled reset.

// MAIN WRITE PORT
// Under the func_ce survivor the second copy is the mutant issue stage, and macro 6 is left out of the enable check.
module issue_force_miter
  import ft_pkg::*;
(
  input logic clk,
  input logic reset_request,
  input logic test_enable,
  input logic s1_valid,
  input stage_t s1_stage,
  input logic write_valid,
  input logic [2:0] write_macro [2],
  input bucket_t write_row [2],
  input row_t write_data [2]
);

  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = reset_request | ~started;

  logic write_done [2];
  logic write_bubble [2];
  logic [MAIN_MACROS-1:0] func_ce [2];
  logic [MAIN_MACROS-1:0] func_we [2];
  logic [MAIN_MACROS*BUCKET_WIDTH-1:0] func_addr [2];
  row_t func_wdata [2];
  logic s2_valid [2];
  stage_t s2_stage [2];

  ft_issue u_first (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .s1_valid    (s1_valid),
    .s1_stage    (s1_stage),
    .write_valid (write_valid),
    .write_macro (write_macro[0]),
    .write_row   (write_row[0]),
    .write_data  (write_data[0]),
    .write_done  (write_done[0]),
    .write_bubble(write_bubble[0]),
    .func_ce     (func_ce[0]),
    .func_we     (func_we[0]),
    .func_addr   (func_addr[0]),
    .func_wdata  (func_wdata[0]),
    .s2_valid    (s2_valid[0]),
    .s2_stage    (s2_stage[0])
  );

`ifdef MUTANT_96
  ft_issue_mutant u_second (
`else
  ft_issue u_second (
`endif
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .s1_valid    (s1_valid),
    .s1_stage    (s1_stage),
    .write_valid (write_valid),
    .write_macro (write_macro[1]),
    .write_row   (write_row[1]),
    .write_data  (write_data[1]),
    .write_done  (write_done[1]),
    .write_bubble(write_bubble[1]),
    .func_ce     (func_ce[1]),
    .func_we     (func_we[1]),
    .func_addr   (func_addr[1]),
    .func_wdata  (func_wdata[1]),
    .s2_valid    (s2_valid[1]),
    .s2_stage    (s2_stage[1])
  );

  // The wrong condition ties the write head only while no write is queued, to show that the check can fail.
`ifdef WRONG_CONDITION
  wire head_tied = ~write_valid;
`else
  wire head_tied = write_valid;
`endif

  always_comb begin
    if (head_tied) begin
      assume (write_macro[0] == write_macro[1]);
      assume (write_row[0] == write_row[1]);
      assume (write_data[0] == write_data[1]);
    end
  end

`ifdef MUTANT_96
  localparam logic [MAIN_MACROS-1:0] CHECKED_CE = 8'b10111111;
`else
  localparam logic [MAIN_MACROS-1:0] CHECKED_CE = '1;
`endif

  always_comb begin
    if (started) begin
      assert (write_done[0] == write_done[1]);
      assert (!write_done[0] || write_valid);
      assert (write_bubble[0] == write_bubble[1]);
      assert ((func_ce[0] & CHECKED_CE) == (func_ce[1] & CHECKED_CE));
      assert (func_we[0] == func_we[1]);
      assert (s2_valid[0] == s2_valid[1]);
      assert (s2_stage[0] == s2_stage[1]);
      for (int m = 0; m < MAIN_MACROS; m++) begin
        if (func_ce[0][m]) begin
          assert (func_addr[0][m*BUCKET_WIDTH +: BUCKET_WIDTH] == func_addr[1][m*BUCKET_WIDTH +: BUCKET_WIDTH]);
        end
      end
      if (|func_we[0]) begin
        assert (func_wdata[0] == func_wdata[1]);
      end
    end
  end

endmodule

// CHAIN PORT AND WALKER
module walker_force_miter
  import ft_pkg::*;
(
  input logic clk,
  input logic reset_request,
  input logic test_enable,
  input logic walk_valid,
  input slot_t walk_slot,
  input key_t walker_key,
  input tag_t walker_tag,
  input logic walker_learn,
  input link_t walker_head,
  input logic walker_found,
  input index_t walker_location,
  input logic replay_inject,
  input logic replay_done,
  input logic response_taken,
  input logic chain_write_valid,
  input bucket_t chain_write_entry [2],
  input row_t chain_write_data [2],
  input row_t chain_rdata
);

  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = reset_request | ~started;

  logic walk_take [2];
  slot_t walker_slot [2];
  logic walk_replay [2];
  logic walk_finish [2];
  logic replay_request [2];
  request_t replay [2];
  logic response_valid [2];
  response_t response [2];
  logic response_bubble [2];
  logic chain_write_done [2];
  logic chain_ce [2];
  logic chain_we [2];
  bucket_t chain_addr [2];
  row_t chain_wdata [2];
  logic chain_step [2];
  logic idle [2];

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
      .chain_write_entry(chain_write_entry[copy]),
      .chain_write_data (chain_write_data[copy]),
      .chain_write_done (chain_write_done[copy]),
      .chain_ce         (chain_ce[copy]),
      .chain_we         (chain_we[copy]),
      .chain_addr       (chain_addr[copy]),
      .chain_wdata      (chain_wdata[copy]),
      .chain_rdata      (chain_rdata),
      .chain_step       (chain_step[copy]),
      .idle             (idle[copy])
    );
  end

`ifdef WRONG_CONDITION
  wire head_tied = ~chain_write_valid;
`else
  wire head_tied = chain_write_valid;
`endif

  always_comb begin
    if (head_tied) begin
      assume (chain_write_entry[0] == chain_write_entry[1]);
      assume (chain_write_data[0] == chain_write_data[1]);
    end
  end

  always_comb begin
    if (started) begin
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
      assert (chain_step[0] == chain_step[1]);
      assert (idle[0] == idle[1]);
      if (chain_ce[0]) begin
        assert (chain_addr[0] == chain_addr[1]);
      end
      if (chain_we[0]) begin
        assert (chain_wdata[0] == chain_wdata[1]);
      end
    end
  end

endmodule

// RESPONSE REGISTER
module response_force_miter
  import ft_pkg::*;
(
  input logic clk,
  input logic reset_request,
  input logic s5_valid,
  input response_t s5_response [2],
  input logic walker_valid,
  input response_t walker_response
);

  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = reset_request | ~started;

  logic walker_taken [2];
  logic rsp_valid [2];
  response_t rsp [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    ft_response u_response (
      .clk            (clk),
      .rst            (rst),
      .s5_valid       (s5_valid),
      .s5_response    (s5_response[copy]),
      .walker_valid   (walker_valid),
      .walker_response(walker_response),
      .walker_taken   (walker_taken[copy]),
      .rsp_valid      (rsp_valid[copy]),
      .rsp            (rsp[copy])
    );
  end

`ifdef WRONG_CONDITION
  wire response_tied = ~s5_valid;
`else
  wire response_tied = s5_valid;
`endif

  always_comb begin
    if (response_tied) begin
      assume (s5_response[0] == s5_response[1]);
    end
  end

  always_comb begin
    if (started) begin
      assert (walker_taken[0] == walker_taken[1]);
      assert (rsp_valid[0] == rsp_valid[1]);
      assert (rsp[0] == rsp[1]);
    end
  end

endmodule
