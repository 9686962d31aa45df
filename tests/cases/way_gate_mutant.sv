// Read registers and key copies against their copies with an inverted clock-gate test pin, from zeros.
module channel_key_mutant_miter
  import ft_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic test_enable,
  input logic s2_valid,
  input key_t s2_key,
  input row_t rd_data [2]
);

  logic s3_valid;
  logic unused_data;

  ft_stage_reg #(
    .WIDTH(1)
  ) u_s3 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .valid_in   (s2_valid),
    .data_in    (1'b0),
    .valid_out  (s3_valid),
    .data_out   (unused_data)
  );

  // CHANNEL 0 KEY, AS THE PIPELINE HAS IT
  logic  hit [2][2];
  logic  row_valid [2][2];
  key_t  row_key [2][2];
  link_t row_link [2][2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic key_clk;
    key_t key_q;

    // The wrong mutant holds the copy's enable at 0 instead, to show that the check can fail.
`ifdef WRONG_MUTANT
    localparam logic STUCK_ENABLE = copy == 1;
`else
    localparam logic STUCK_ENABLE = 1'b0;
`endif

    ft_icg u_icg (
      .clk        (clk),
      .enable     (s2_valid & ~STUCK_ENABLE),
      .test_enable(copy == 0 ? test_enable : ~test_enable),
      .gclk       (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= s2_key;
    end

    for (genvar way = 0; way < 2; way++) begin : g_way
      ft_way_compare #(
        .KEEP_LINK(way == 0)
      ) u_way (
        .clk        (clk),
        .test_enable(test_enable),
        .read_issued(s2_valid),
        .rd_data    (rd_data[way]),
        .key        (key_q),
        .hit        (hit[copy][way]),
        .row_valid  (row_valid[copy][way]),
        .row_key    (row_key[copy][way]),
        .row_link   (row_link[copy][way])
      );
    end
  end

  always_comb begin
    if (s3_valid) begin
      for (int way = 0; way < 2; way++) begin
        assert (hit[0][way] == hit[1][way]);
        assert (row_valid[0][way] == row_valid[1][way]);
        assert (row_key[0][way] == row_key[1][way]);
        assert (row_link[0][way] == row_link[1][way]);
      end
    end
  end

endmodule

module way_read_mutant_miter
  import ft_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic test_enable,
  input logic s2_valid,
  input key_t key,
  input row_t rd_data
);

  logic s3_valid;
  logic unused_data;

  ft_stage_reg #(
    .WIDTH(1)
  ) u_s3 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .valid_in   (s2_valid),
    .data_in    (1'b0),
    .valid_out  (s3_valid),
    .data_out   (unused_data)
  );

  logic  hit [2];
  logic  row_valid [2];
  key_t  row_key [2];
  link_t row_link [2];

  ft_way_compare u_original (
    .clk        (clk),
    .test_enable(test_enable),
    .read_issued(s2_valid),
    .rd_data    (rd_data),
    .key        (key),
    .hit        (hit[0]),
    .row_valid  (row_valid[0]),
    .row_key    (row_key[0]),
    .row_link   (row_link[0])
  );

  ft_way_compare_mutant u_mutant (
    .clk        (clk),
    .test_enable(test_enable),
    .read_issued(s2_valid),
    .rd_data    (rd_data),
    .key        (key),
    .hit        (hit[1]),
    .row_valid  (row_valid[1]),
    .row_key    (row_key[1]),
    .row_link   (row_link[1])
  );

  always_comb begin
    if (s3_valid) begin
      assert (hit[0] == hit[1]);
      assert (row_valid[0] == row_valid[1]);
      assert (row_key[0] == row_key[1]);
      assert (row_link[0] == row_link[1]);
    end
  end

endmodule
