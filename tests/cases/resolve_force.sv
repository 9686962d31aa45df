// Resolve against itself with the compares of S3 free while S3 is empty and the test enable free, from a
// modelled reset and an arbitrary state of each copy.
module resolve_force_miter
  import ft_pkg::*;
(
  input logic clk,
  input logic reset_request,
  input logic test_enable,
  input logic s3_valid,
  input stage_t s3_stage,
  input logic [MAIN_MACROS-1:0] way_hit [2],
  input logic [MAIN_MACROS-1:0] way_valid [2],
  input key_t row_key,
  input link_t row_head,
  input logic [25-1:0] s4_key_match,
  input logic [MAIN_MACROS-1:0] s4_occupied,
  input link_t s4_head,
  input logic s4_row_found,
  input key_t s4_row_key,
  input logic [25-1:0] placed,
  input logic [25-1:0] waiting,
  input logic [25-1:0] queued,
  input logic [25*INDEX_WIDTH-1:0] location,
  input slot_t free_slot,
  input logic offer_valid,
  input bucket_t offer_index
);

  // RESET
  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = reset_request | ~started;

  logic take [2];
  logic alloc [2];
  slot_t alloc_slot [2];
  kind_t alloc_kind [2];
  key_t alloc_key [2];
  tag_t alloc_tag [2];
  logic alloc_learn [2];
  link_t alloc_link [2];
  index_t alloc_location [2];
  logic [2:0] alloc_macro [2];
  bucket_t alloc_row [2];
  key_t alloc_row_key [2];
  link_t alloc_row_link [2];
  logic [25-1:0] mark [2];
  index_t mark_location [2];
  logic release_valid [2];
  slot_t release_slot [2];
  logic s4_new [2];
  logic s5_valid [2];
  response_t s5_response [2];
  logic window_allocated [2];
  logic replay_done [2];
  logic s4_busy [2];
  logic s5_busy [2];

  ft_resolve u_first (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .s3_valid         (s3_valid),
    .s3_stage         (s3_stage),
    .way_hit          (way_hit[0]),
    .way_valid        (way_valid[0]),
    .row_key          (row_key),
    .row_head         (row_head),
    .s4_key_match     (s4_key_match),
    .s4_occupied      (s4_occupied),
    .s4_head          (s4_head),
    .s4_row_found     (s4_row_found),
    .s4_row_key       (s4_row_key),
    .placed           (placed),
    .waiting          (waiting),
    .queued           (queued),
    .location         (location),
    .free_slot        (free_slot),
    .offer_valid      (offer_valid),
    .offer_index      (offer_index),
    .take             (take[0]),
    .alloc            (alloc[0]),
    .alloc_slot       (alloc_slot[0]),
    .alloc_kind       (alloc_kind[0]),
    .alloc_key        (alloc_key[0]),
    .alloc_tag        (alloc_tag[0]),
    .alloc_learn      (alloc_learn[0]),
    .alloc_link       (alloc_link[0]),
    .alloc_location   (alloc_location[0]),
    .alloc_macro      (alloc_macro[0]),
    .alloc_row        (alloc_row[0]),
    .alloc_row_key    (alloc_row_key[0]),
    .alloc_row_link   (alloc_row_link[0]),
    .mark             (mark[0]),
    .mark_location    (mark_location[0]),
    .release_valid    (release_valid[0]),
    .release_slot     (release_slot[0]),
    .s4_new           (s4_new[0]),
    .s5_valid         (s5_valid[0]),
    .s5_response      (s5_response[0]),
    .window_allocated (window_allocated[0]),
    .replay_done      (replay_done[0]),
    .s4_busy          (s4_busy[0]),
    .s5_busy          (s5_busy[0])
  );

  ft_resolve u_second (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .s3_valid         (s3_valid),
    .s3_stage         (s3_stage),
    .way_hit          (way_hit[1]),
    .way_valid        (way_valid[1]),
    .row_key          (row_key),
    .row_head         (row_head),
    .s4_key_match     (s4_key_match),
    .s4_occupied      (s4_occupied),
    .s4_head          (s4_head),
    .s4_row_found     (s4_row_found),
    .s4_row_key       (s4_row_key),
    .placed           (placed),
    .waiting          (waiting),
    .queued           (queued),
    .location         (location),
    .free_slot        (free_slot),
    .offer_valid      (offer_valid),
    .offer_index      (offer_index),
    .take             (take[1]),
    .alloc            (alloc[1]),
    .alloc_slot       (alloc_slot[1]),
    .alloc_kind       (alloc_kind[1]),
    .alloc_key        (alloc_key[1]),
    .alloc_tag        (alloc_tag[1]),
    .alloc_learn      (alloc_learn[1]),
    .alloc_link       (alloc_link[1]),
    .alloc_location   (alloc_location[1]),
    .alloc_macro      (alloc_macro[1]),
    .alloc_row        (alloc_row[1]),
    .alloc_row_key    (alloc_row_key[1]),
    .alloc_row_link   (alloc_row_link[1]),
    .mark             (mark[1]),
    .mark_location    (mark_location[1]),
    .release_valid    (release_valid[1]),
    .release_slot     (release_slot[1]),
    .s4_new           (s4_new[1]),
    .s5_valid         (s5_valid[1]),
    .s5_response      (s5_response[1]),
    .window_allocated (window_allocated[1]),
    .replay_done      (replay_done[1]),
    .s4_busy          (s4_busy[1]),
    .s5_busy          (s5_busy[1])
  );

  // SAME COMPARES WITH A REQUEST IN S3
  // The wrong condition ties them only while S3 is empty, to show that the check can fail.
`ifdef WRONG_CONDITION
  wire compares_tied = ~s3_valid;
`else
  wire compares_tied = s3_valid;
`endif

  always_comb begin
    if (compares_tied) begin
      assume (way_hit[0] == way_hit[1]);
      assume (way_valid[0] == way_valid[1]);
    end
  end

  // SAME CONTROL, AND SAME DATA WHERE A VALID BIT CARRIES IT
  always_comb begin
    if (!rst) begin
      assert (take[0] == take[1]);
      assert (alloc[0] == alloc[1]);
      assert (alloc_slot[0] == alloc_slot[1]);
      assert (alloc_key[0] == alloc_key[1]);
      assert (alloc_tag[0] == alloc_tag[1]);
      assert (alloc_learn[0] == alloc_learn[1]);
      assert (alloc_link[0] == alloc_link[1]);
      assert (mark[0] == mark[1]);
      assert (release_valid[0] == release_valid[1]);
      assert (release_slot[0] == release_slot[1]);
      assert (s4_new[0] == s4_new[1]);
      assert (s5_valid[0] == s5_valid[1]);
      assert (window_allocated[0] == window_allocated[1]);
      assert (replay_done[0] == replay_done[1]);
      assert (s4_busy[0] == s4_busy[1]);
      assert (s5_busy[0] == s5_busy[1]);
      if (alloc[0]) begin
        assert (alloc_kind[0] == alloc_kind[1]);
        assert (alloc_location[0] == alloc_location[1]);
        assert (alloc_macro[0] == alloc_macro[1]);
        assert (alloc_row[0] == alloc_row[1]);
        assert (alloc_row_key[0] == alloc_row_key[1]);
        assert (alloc_row_link[0] == alloc_row_link[1]);
      end
      if (|mark[0]) begin
        assert (mark_location[0] == mark_location[1]);
      end
      if (s5_valid[0]) begin
        assert (s5_response[0] == s5_response[1]);
      end
    end
  end

endmodule
