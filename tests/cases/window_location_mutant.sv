// Window against its copy with mutant 27 of the default draw, from a reset with equal data.
module window_location_mutant_miter
  import ft_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic test_enable,
  input logic s3_valid,
  input key_t s3_key,
  input logic [SUB_TABLES-1:0][BUCKET_WIDTH-1:0] s3_bucket,
  input logic alloc,
  input slot_t alloc_slot,
  input kind_t alloc_kind,
  input key_t alloc_key,
  input tag_t alloc_tag,
  input logic alloc_learn,
  input link_t alloc_link,
  input index_t alloc_location,
  input logic [2:0] alloc_macro,
  input bucket_t alloc_row,
  input key_t alloc_row_key,
  input link_t alloc_row_link,
  input logic [24:0] mark,
  input index_t mark_location,
  input logic release_valid,
  input slot_t release_slot,
  input logic main_write_done,
  input logic chain_write_done,
  input logic walk_take,
  input slot_t walker_slot,
  input logic walk_replay,
  input logic walk_finish
);

  localparam int DEPTH = 25;
  localparam int ENTRY = 21;
  localparam logic [2:0] STATE_PLACED = 3'd4;
  localparam logic [2:0] STATE_WRITTEN = 3'd5;

  logic [DEPTH-1:0] s4_key_match [2];
  logic [MAIN_MACROS-1:0] s4_occupied [2];
  link_t s4_head [2];
  logic s4_row_found [2];
  key_t s4_row_key [2];
  logic [DEPTH-1:0] placed [2];
  logic [DEPTH-1:0] waiting [2];
  logic [DEPTH-1:0] queued [2];
  logic [DEPTH*INDEX_WIDTH-1:0] location [2];
  slot_t free_slot [2];
  logic main_write_valid [2];
  logic [2:0] main_write_macro [2];
  bucket_t main_write_row [2];
  row_t main_write_data [2];
  logic chain_write_valid [2];
  bucket_t chain_write_entry [2];
  row_t chain_write_data [2];
  logic walk_valid [2];
  slot_t walk_slot [2];
  key_t walker_key [2];
  tag_t walker_tag [2];
  logic walker_learn [2];
  link_t walker_head [2];
  logic walker_found [2];
  index_t walker_location [2];
  logic [5:0] used [2];
  logic empty [2];

  ft_window #(
    .DEPTH(DEPTH)
  ) u_original (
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
    .alloc_kind       (alloc_kind),
    .alloc_key        (alloc_key),
    .alloc_tag        (alloc_tag),
    .alloc_learn      (alloc_learn),
    .alloc_link       (alloc_link),
    .alloc_location   (alloc_location),
    .alloc_macro      (alloc_macro),
    .alloc_row        (alloc_row),
    .alloc_row_key    (alloc_row_key),
    .alloc_row_link   (alloc_row_link),
    .mark             (mark),
    .mark_location    (mark_location),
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
    .alloc_kind       (alloc_kind),
    .alloc_key        (alloc_key),
    .alloc_tag        (alloc_tag),
    .alloc_learn      (alloc_learn),
    .alloc_link       (alloc_link),
    .alloc_location   (alloc_location),
    .alloc_macro      (alloc_macro),
    .alloc_row        (alloc_row),
    .alloc_row_key    (alloc_row_key),
    .alloc_row_link   (alloc_row_link),
    .mark             (mark),
    .mark_location    (mark_location),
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

  // OUTPUTS
  // Resolve reads an entry's location only while the entry is placed, and the walker reads the walked
  // entry's location only while its found flag is set, so those two are compared only then.
  logic outputs_equal;
  logic [DEPTH-1:0] location_equal;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      location_equal[i] = ~placed[0][i]
                        | (location[1][i*INDEX_WIDTH +: INDEX_WIDTH]
                           == location[0][i*INDEX_WIDTH +: INDEX_WIDTH]);
    end
    outputs_equal = (s4_key_match[1] == s4_key_match[0])
                  & (s4_occupied[1] == s4_occupied[0])
                  & (s4_head[1] == s4_head[0])
                  & (s4_row_found[1] == s4_row_found[0])
                  & (s4_row_key[1] == s4_row_key[0])
                  & (placed[1] == placed[0])
                  & (waiting[1] == waiting[0])
                  & (queued[1] == queued[0])
                  & (&location_equal)
                  & (free_slot[1] == free_slot[0])
                  & (main_write_valid[1] == main_write_valid[0])
                  & (main_write_macro[1] == main_write_macro[0])
                  & (main_write_row[1] == main_write_row[0])
                  & (main_write_data[1] == main_write_data[0])
                  & (chain_write_valid[1] == chain_write_valid[0])
                  & (chain_write_entry[1] == chain_write_entry[0])
                  & (chain_write_data[1] == chain_write_data[0])
                  & (walk_valid[1] == walk_valid[0])
                  & (walk_slot[1] == walk_slot[0])
                  & (walker_key[1] == walker_key[0])
                  & (walker_tag[1] == walker_tag[0])
                  & (walker_learn[1] == walker_learn[0])
                  & (walker_head[1] == walker_head[0])
                  & (walker_found[1] == walker_found[0])
                  & (~walker_found[0] | (walker_location[1] == walker_location[0]))
                  & (used[1] == used[0])
                  & (empty[1] == empty[0]);
  end

  // Entry data, one generate block an entry
  logic [DEPTH-1:0] data_equal;

  for (genvar i = 0; i < DEPTH; i++) begin : g_data
    assign data_equal[i] = (u_mutant.g_entry[i].key_q == u_original.g_entry[i].key_q)
                         & (u_mutant.g_entry[i].tag_q == u_original.g_entry[i].tag_q)
                         & (u_mutant.g_entry[i].learn_q == u_original.g_entry[i].learn_q)
                         & (u_mutant.g_entry[i].spill_q == u_original.g_entry[i].spill_q)
                         & (u_mutant.g_entry[i].link_q == u_original.g_entry[i].link_q)
                         & (u_mutant.g_entry[i].macro_q == u_original.g_entry[i].macro_q)
                         & (u_mutant.g_entry[i].target_q == u_original.g_entry[i].target_q)
                         & (u_mutant.g_entry[i].row_q == u_original.g_entry[i].row_q)
                         & (u_mutant.g_entry[i].row_key_q == u_original.g_entry[i].row_key_q)
                         & (u_mutant.g_entry[i].row_link_q == u_original.g_entry[i].row_link_q)
                         & (u_mutant.g_entry[i].u_icg.u_cell.enable_latched
                            == u_original.g_entry[i].u_icg.u_cell.enable_latched);
  end

  // WINDOW STATE
  // Every register of the two windows is equal but entry 21's location.
  logic [DEPTH-1:0] entry_equal;
  logic queues_equal;
  logic window_equal;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_equal[i] = (u_mutant.state[i] == u_original.state[i])
                     & (u_mutant.aged[i] == u_original.aged[i])
                     & (u_mutant.main_pending[i] == u_original.main_pending[i])
                     & (u_mutant.chain_pending[i] == u_original.chain_pending[i])
                     & (u_mutant.newest_spill[i] == u_original.newest_spill[i])
                     & (u_mutant.found[i] == u_original.found[i])
                     & ((i == ENTRY) | (u_mutant.entry_location[i] == u_original.entry_location[i]));
    end
    queues_equal = 1'b1;
    for (int p = 0; p < DEPTH; p++) begin
      queues_equal &= (u_mutant.u_main_queue.slots[p] == u_original.u_main_queue.slots[p])
                    & (u_mutant.u_chain_queue.slots[p] == u_original.u_chain_queue.slots[p])
                    & (u_mutant.u_walk_queue.slots[p] == u_original.u_walk_queue.slots[p]);
    end
    queues_equal &= (u_mutant.u_main_queue.read_pointer == u_original.u_main_queue.read_pointer)
                  & (u_mutant.u_main_queue.second_pointer == u_original.u_main_queue.second_pointer)
                  & (u_mutant.u_main_queue.write_pointer == u_original.u_main_queue.write_pointer)
                  & (u_mutant.u_main_queue.count == u_original.u_main_queue.count)
                  & (u_mutant.u_chain_queue.read_pointer == u_original.u_chain_queue.read_pointer)
                  & (u_mutant.u_chain_queue.second_pointer == u_original.u_chain_queue.second_pointer)
                  & (u_mutant.u_chain_queue.write_pointer == u_original.u_chain_queue.write_pointer)
                  & (u_mutant.u_chain_queue.count == u_original.u_chain_queue.count)
                  & (u_mutant.u_walk_queue.read_pointer == u_original.u_walk_queue.read_pointer)
                  & (u_mutant.u_walk_queue.second_pointer == u_original.u_walk_queue.second_pointer)
                  & (u_mutant.u_walk_queue.write_pointer == u_original.u_walk_queue.write_pointer)
                  & (u_mutant.u_walk_queue.count == u_original.u_walk_queue.count);
    window_equal = (&entry_equal) & queues_equal & (&data_equal)
                 & (u_mutant.s4_key_match == u_original.s4_key_match)
                 & (u_mutant.s4_occupied == u_original.s4_occupied)
                 & (u_mutant.s4_head == u_original.s4_head)
                 & (u_mutant.s4_row_found == u_original.s4_row_found)
                 & (u_mutant.s4_row_key == u_original.s4_row_key)
                 & (u_mutant.u_query_icg.u_cell.enable_latched
                    == u_original.u_query_icg.u_cell.enable_latched)
                 & (u_mutant.head_macro == u_original.head_macro)
                 & (u_mutant.head_row == u_original.head_row)
                 & (u_mutant.head_row_key == u_original.head_row_key)
                 & (u_mutant.head_row_link == u_original.head_row_link)
                 & (u_mutant.u_head_icg.u_cell.enable_latched
                    == u_original.u_head_icg.u_cell.enable_latched)
                 & (u_mutant.chain_key == u_original.chain_key)
                 & (u_mutant.chain_link == u_original.chain_link)
                 & (u_mutant.chain_entry == u_original.chain_entry)
                 & (u_mutant.used == u_original.used)
                 & (u_mutant.empty == u_original.empty);
  end

  // ENTRY 21
  // Its two locations differ only while it is not placed and found is 0.
  logic location_differs;
  logic location_invariant;

  assign location_differs = u_mutant.entry_location[ENTRY] != u_original.entry_location[ENTRY];
  assign location_invariant = ~location_differs
                            | (~u_original.found[ENTRY]
                               & (u_original.state[ENTRY] != STATE_PLACED)
                               & (u_original.state[ENTRY] != STATE_WRITTEN));

  // FACTS FROM THE PIPELINE
  // Proved on the pipeline by window_location_design below, and assumed here.
  logic facts;

  window_location_facts u_facts (
    .alloc             (alloc),
    .alloc_kind        (alloc_kind),
    .alloc_location    (alloc_location),
    .mark_location     (mark_location),
    .chain_second_valid(u_original.chain_second_valid),
    .holds             (facts)
  );

  // PROPERTIES
  // The check starts in reset with every register of the mutant window equal to the design's.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst & window_equal & ~location_differs);
    end
`ifndef NO_FACTS
    assume (facts);
`endif
    assert (outputs_equal);
    assert (window_equal);
    assert (location_invariant);
  end

endmodule

// A placement or a spill carries one location on both buses, and the chain write queue never holds a second
// slot, since the walker writes the head at every edge that it is queued.
module window_location_facts
  import ft_pkg::*;
(
  input  index_t alloc_location,
  input  index_t mark_location,
  input  logic   alloc,
  input  kind_t  alloc_kind,
  input  logic   chain_second_valid,
  output logic   holds
);

  assign holds = (~alloc | (alloc_kind == KIND_WAIT) | (alloc_location == mark_location)) & ~chain_second_valid;

endmodule

// The released pipeline, whose window meets the facts that the window miter assumes.
module window_location_design
  import ft_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic cg_force,
  input logic accept_enable,
  input logic req_valid,
  input key_t req_key,
  input tag_t req_tag,
  input logic req_learn,
  input logic [SUB_TABLES*SEED_WIDTH-1:0] cfg_seed,
  input logic [MACROS*ROW_WIDTH-1:0] ram_rdata,
  input logic bitmap_reset,
  input logic bitmap_write,
  input bucket_t bitmap_index,
  input logic bitmap_valid
);

  localparam int DEPTH = 25;

  // DESIGN
  logic req_ready;
  logic rsp_valid;
  tag_t rsp_tag;
  logic rsp_hit;
  logic rsp_learned;
  logic rsp_full;
  index_t rsp_index;
  logic pipe_idle;
  logic [MACROS-1:0] func_ce;
  logic [MACROS-1:0] func_we;
  logic [MACROS*BUCKET_WIDTH-1:0] func_addr;
  row_t func_wdata_main;
  row_t func_wdata_chain;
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

  // FACTS
  logic facts;

  window_location_facts u_facts (
    .alloc             (u_pipeline.alloc),
    .alloc_kind        (u_pipeline.alloc_kind),
    .alloc_location    (u_pipeline.alloc_location),
    .mark_location     (u_pipeline.mark_location),
    .chain_second_valid(u_pipeline.u_window.chain_second_valid),
    .holds             (facts)
  );

  // PROPERTIES
  // The first edge resets the pipeline.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end else begin
      assert (facts);
    end
  end

endmodule

// Resolve and the chain walker against copies of themselves whose location inputs differ only where the
// window lets them differ.
module window_location_readers
  import ft_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic test_enable,
  input logic s3_valid,
  input stage_t s3_stage,
  input logic [MAIN_MACROS-1:0] way_hit,
  input logic [MAIN_MACROS-1:0] way_valid,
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
  input slot_t free_slot,
  input logic offer_valid,
  input bucket_t offer_index,
  input logic walk_valid,
  input slot_t walk_slot,
  input key_t walker_key,
  input tag_t walker_tag,
  input logic walker_learn,
  input link_t walker_head,
  input logic walker_found,
  input logic replay_inject,
  input logic replay_done,
  input logic response_taken,
  input logic chain_write_valid,
  input bucket_t chain_write_entry,
  input row_t chain_write_data,
  input row_t chain_rdata,
  input logic [25*INDEX_WIDTH-1:0] location [2],
  input index_t walker_location [2]
);

  logic resolve_take [2];
  logic resolve_alloc [2];
  slot_t resolve_alloc_slot [2];
  kind_t resolve_alloc_kind [2];
  key_t resolve_alloc_key [2];
  tag_t resolve_alloc_tag [2];
  logic resolve_alloc_learn [2];
  link_t resolve_alloc_link [2];
  index_t resolve_alloc_location [2];
  logic [2:0] resolve_alloc_macro [2];
  bucket_t resolve_alloc_row [2];
  key_t resolve_alloc_row_key [2];
  link_t resolve_alloc_row_link [2];
  logic [25-1:0] resolve_mark [2];
  index_t resolve_mark_location [2];
  logic resolve_release_valid [2];
  slot_t resolve_release_slot [2];
  logic resolve_s4_new [2];
  logic resolve_s5_valid [2];
  response_t resolve_s5_response [2];
  logic resolve_window_allocated [2];
  logic resolve_replay_done [2];
  logic resolve_s4_busy [2];
  logic resolve_s5_busy [2];
  logic walker_walk_take [2];
  slot_t walker_walker_slot [2];
  logic walker_walk_replay [2];
  logic walker_walk_finish [2];
  logic walker_replay_request [2];
  request_t walker_replay [2];
  logic walker_response_valid [2];
  response_t walker_response [2];
  logic walker_response_bubble [2];
  logic walker_chain_write_done [2];
  logic walker_chain_ce [2];
  logic walker_chain_we [2];
  bucket_t walker_chain_addr [2];
  row_t walker_chain_wdata [2];
  logic walker_chain_step [2];
  logic walker_idle [2];

  ft_resolve #(
    .DEPTH(25)
  ) u_resolve_0 (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .s3_valid         (s3_valid),
    .s3_stage         (s3_stage),
    .way_hit          (way_hit),
    .way_valid        (way_valid),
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
    .location         (location[0]),
    .free_slot        (free_slot),
    .offer_valid      (offer_valid),
    .offer_index      (offer_index),
    .take             (resolve_take[0]),
    .alloc            (resolve_alloc[0]),
    .alloc_slot       (resolve_alloc_slot[0]),
    .alloc_kind       (resolve_alloc_kind[0]),
    .alloc_key        (resolve_alloc_key[0]),
    .alloc_tag        (resolve_alloc_tag[0]),
    .alloc_learn      (resolve_alloc_learn[0]),
    .alloc_link       (resolve_alloc_link[0]),
    .alloc_location   (resolve_alloc_location[0]),
    .alloc_macro      (resolve_alloc_macro[0]),
    .alloc_row        (resolve_alloc_row[0]),
    .alloc_row_key    (resolve_alloc_row_key[0]),
    .alloc_row_link   (resolve_alloc_row_link[0]),
    .mark             (resolve_mark[0]),
    .mark_location    (resolve_mark_location[0]),
    .release_valid    (resolve_release_valid[0]),
    .release_slot     (resolve_release_slot[0]),
    .s4_new           (resolve_s4_new[0]),
    .s5_valid         (resolve_s5_valid[0]),
    .s5_response      (resolve_s5_response[0]),
    .window_allocated (resolve_window_allocated[0]),
    .replay_done      (resolve_replay_done[0]),
    .s4_busy          (resolve_s4_busy[0]),
    .s5_busy          (resolve_s5_busy[0])
  );

  ft_resolve #(
    .DEPTH(25)
  ) u_resolve_1 (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .s3_valid         (s3_valid),
    .s3_stage         (s3_stage),
    .way_hit          (way_hit),
    .way_valid        (way_valid),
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
    .location         (location[1]),
    .free_slot        (free_slot),
    .offer_valid      (offer_valid),
    .offer_index      (offer_index),
    .take             (resolve_take[1]),
    .alloc            (resolve_alloc[1]),
    .alloc_slot       (resolve_alloc_slot[1]),
    .alloc_kind       (resolve_alloc_kind[1]),
    .alloc_key        (resolve_alloc_key[1]),
    .alloc_tag        (resolve_alloc_tag[1]),
    .alloc_learn      (resolve_alloc_learn[1]),
    .alloc_link       (resolve_alloc_link[1]),
    .alloc_location   (resolve_alloc_location[1]),
    .alloc_macro      (resolve_alloc_macro[1]),
    .alloc_row        (resolve_alloc_row[1]),
    .alloc_row_key    (resolve_alloc_row_key[1]),
    .alloc_row_link   (resolve_alloc_row_link[1]),
    .mark             (resolve_mark[1]),
    .mark_location    (resolve_mark_location[1]),
    .release_valid    (resolve_release_valid[1]),
    .release_slot     (resolve_release_slot[1]),
    .s4_new           (resolve_s4_new[1]),
    .s5_valid         (resolve_s5_valid[1]),
    .s5_response      (resolve_s5_response[1]),
    .window_allocated (resolve_window_allocated[1]),
    .replay_done      (resolve_replay_done[1]),
    .s4_busy          (resolve_s4_busy[1]),
    .s5_busy          (resolve_s5_busy[1])
  );

  ft_chain_walker u_walker_0 (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .walk_valid       (walk_valid),
    .walk_slot        (walk_slot),
    .walk_take        (walker_walk_take[0]),
    .walker_slot      (walker_walker_slot[0]),
    .walk_replay      (walker_walk_replay[0]),
    .walk_finish      (walker_walk_finish[0]),
    .walker_key       (walker_key),
    .walker_tag       (walker_tag),
    .walker_learn     (walker_learn),
    .walker_head      (walker_head),
    .walker_found     (walker_found),
    .walker_location  (walker_location[0]),
    .replay_request   (walker_replay_request[0]),
    .replay           (walker_replay[0]),
    .replay_inject    (replay_inject),
    .replay_done      (replay_done),
    .response_valid   (walker_response_valid[0]),
    .response         (walker_response[0]),
    .response_taken   (response_taken),
    .response_bubble  (walker_response_bubble[0]),
    .chain_write_valid(chain_write_valid),
    .chain_write_entry(chain_write_entry),
    .chain_write_data (chain_write_data),
    .chain_write_done (walker_chain_write_done[0]),
    .chain_ce         (walker_chain_ce[0]),
    .chain_we         (walker_chain_we[0]),
    .chain_addr       (walker_chain_addr[0]),
    .chain_wdata      (walker_chain_wdata[0]),
    .chain_rdata      (chain_rdata),
    .chain_step       (walker_chain_step[0]),
    .idle             (walker_idle[0])
  );

  ft_chain_walker u_walker_1 (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .walk_valid       (walk_valid),
    .walk_slot        (walk_slot),
    .walk_take        (walker_walk_take[1]),
    .walker_slot      (walker_walker_slot[1]),
    .walk_replay      (walker_walk_replay[1]),
    .walk_finish      (walker_walk_finish[1]),
    .walker_key       (walker_key),
    .walker_tag       (walker_tag),
    .walker_learn     (walker_learn),
    .walker_head      (walker_head),
    .walker_found     (walker_found),
    .walker_location  (walker_location[1]),
    .replay_request   (walker_replay_request[1]),
    .replay           (walker_replay[1]),
    .replay_inject    (replay_inject),
    .replay_done      (replay_done),
    .response_valid   (walker_response_valid[1]),
    .response         (walker_response[1]),
    .response_taken   (response_taken),
    .response_bubble  (walker_response_bubble[1]),
    .chain_write_valid(chain_write_valid),
    .chain_write_entry(chain_write_entry),
    .chain_write_data (chain_write_data),
    .chain_write_done (walker_chain_write_done[1]),
    .chain_ce         (walker_chain_ce[1]),
    .chain_we         (walker_chain_we[1]),
    .chain_addr       (walker_chain_addr[1]),
    .chain_wdata      (walker_chain_wdata[1]),
    .chain_rdata      (chain_rdata),
    .chain_step       (walker_chain_step[1]),
    .idle             (walker_idle[1])
  );

  // INPUTS
  // Locations agree for placed entries, and the walked entry's location agrees while its found flag is set.
  always_comb begin
    for (int i = 0; i < 25; i++) begin
      if (placed[i]) begin
        assume (location[0][i*INDEX_WIDTH +: INDEX_WIDTH] == location[1][i*INDEX_WIDTH +: INDEX_WIDTH]);
      end
    end
    if (walker_found) begin
      assume (walker_location[0] == walker_location[1]);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (resolve_take[0] == resolve_take[1]);
    assert (resolve_alloc[0] == resolve_alloc[1]);
    assert (resolve_alloc_slot[0] == resolve_alloc_slot[1]);
    assert (resolve_alloc_kind[0] == resolve_alloc_kind[1]);
    assert (resolve_alloc_key[0] == resolve_alloc_key[1]);
    assert (resolve_alloc_tag[0] == resolve_alloc_tag[1]);
    assert (resolve_alloc_learn[0] == resolve_alloc_learn[1]);
    assert (resolve_alloc_link[0] == resolve_alloc_link[1]);
    assert (resolve_alloc_location[0] == resolve_alloc_location[1]);
    assert (resolve_alloc_macro[0] == resolve_alloc_macro[1]);
    assert (resolve_alloc_row[0] == resolve_alloc_row[1]);
    assert (resolve_alloc_row_key[0] == resolve_alloc_row_key[1]);
    assert (resolve_alloc_row_link[0] == resolve_alloc_row_link[1]);
    assert (resolve_mark[0] == resolve_mark[1]);
    assert (resolve_mark_location[0] == resolve_mark_location[1]);
    assert (resolve_release_valid[0] == resolve_release_valid[1]);
    assert (resolve_release_slot[0] == resolve_release_slot[1]);
    assert (resolve_s4_new[0] == resolve_s4_new[1]);
    assert (resolve_s5_valid[0] == resolve_s5_valid[1]);
    assert (resolve_s5_response[0] == resolve_s5_response[1]);
    assert (resolve_window_allocated[0] == resolve_window_allocated[1]);
    assert (resolve_replay_done[0] == resolve_replay_done[1]);
    assert (resolve_s4_busy[0] == resolve_s4_busy[1]);
    assert (resolve_s5_busy[0] == resolve_s5_busy[1]);
    assert (walker_walk_take[0] == walker_walk_take[1]);
    assert (walker_walker_slot[0] == walker_walker_slot[1]);
    assert (walker_walk_replay[0] == walker_walk_replay[1]);
    assert (walker_walk_finish[0] == walker_walk_finish[1]);
    assert (walker_replay_request[0] == walker_replay_request[1]);
    assert (walker_replay[0] == walker_replay[1]);
    assert (walker_response_valid[0] == walker_response_valid[1]);
    assert (walker_response[0] == walker_response[1]);
    assert (walker_response_bubble[0] == walker_response_bubble[1]);
    assert (walker_chain_write_done[0] == walker_chain_write_done[1]);
    assert (walker_chain_ce[0] == walker_chain_ce[1]);
    assert (walker_chain_we[0] == walker_chain_we[1]);
    assert (walker_chain_addr[0] == walker_chain_addr[1]);
    assert (walker_chain_wdata[0] == walker_chain_wdata[1]);
    assert (walker_chain_step[0] == walker_chain_step[1]);
    assert (walker_idle[0] == walker_idle[1]);
  end

endmodule

// Both lemmas in one check, with every input left free.
module window_location_lemmas;

  window_location_design u_design ();

  window_location_readers u_readers ();

endmodule
