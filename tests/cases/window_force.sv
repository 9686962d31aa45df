// The window against itself, with the allocation data free where no allocation or mark carries them, and the
// clock-gate force set only while the window holds nothing, from a modelled reset.
module window_force_miter
  import ft_pkg::*;
(
  input logic clk,
  input logic reset_request,
  input logic test_enable,
  input logic s3_valid,
  input key_t s3_key,
  input logic [SUB_TABLES-1:0][BUCKET_WIDTH-1:0] s3_bucket,
  input logic alloc,
  input slot_t alloc_slot,
  input kind_t alloc_kind [2],
  input key_t alloc_key,
  input tag_t alloc_tag,
  input logic alloc_learn,
  input link_t alloc_link,
  input index_t alloc_location [2],
  input logic [2:0] alloc_macro [2],
  input bucket_t alloc_row [2],
  input key_t alloc_row_key [2],
  input link_t alloc_row_link [2],
  input logic [25-1:0] mark,
  input index_t mark_location [2],
  input logic release_valid,
  input slot_t release_slot,
  input logic main_write_done,
  input logic replay_inject,
  input logic replay_done,
  input logic response_taken,
  input row_t chain_rdata
);

  // RESET
  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = reset_request | ~started;

  logic [25-1:0] s4_key_match [2];
  logic [MAIN_MACROS-1:0] s4_occupied [2];
  link_t s4_head [2];
  logic s4_row_found [2];
  key_t s4_row_key [2];
  logic [25-1:0] placed [2];
  logic [25-1:0] waiting [2];
  logic [25-1:0] queued [2];
  logic [25*INDEX_WIDTH-1:0] location [2];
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

  // WALKER
  // One walker serves both copies. It reads only the window outputs that are checked equal below, so a second
  // walker would follow the first one until the check fails.
  logic chain_write_done;
  logic walk_take;
  slot_t walker_slot;
  logic walk_replay;
  logic walk_finish;
  logic unused_replay_request;
  request_t unused_replay;
  logic unused_response_valid;
  response_t unused_response;
  logic unused_response_bubble;
  logic unused_chain_ce;
  logic unused_chain_we;
  bucket_t unused_chain_addr;
  row_t unused_chain_wdata;
  logic unused_chain_step;
  logic walker_idle;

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
    .idle             (walker_idle)
  );

  ft_window u_first (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .s3_valid          (s3_valid),
    .s3_key            (s3_key),
    .s3_bucket         (s3_bucket),
    .s4_key_match      (s4_key_match[0]),
    .s4_occupied       (s4_occupied[0]),
    .s4_head           (s4_head[0]),
    .s4_row_found      (s4_row_found[0]),
    .s4_row_key        (s4_row_key[0]),
    .placed            (placed[0]),
    .waiting           (waiting[0]),
    .queued            (queued[0]),
    .location          (location[0]),
    .free_slot         (free_slot[0]),
    .alloc             (alloc),
    .alloc_slot        (alloc_slot),
    .alloc_kind        (alloc_kind[0]),
    .alloc_key         (alloc_key),
    .alloc_tag         (alloc_tag),
    .alloc_learn       (alloc_learn),
    .alloc_link        (alloc_link),
    .alloc_location    (alloc_location[0]),
    .alloc_macro       (alloc_macro[0]),
    .alloc_row         (alloc_row[0]),
    .alloc_row_key     (alloc_row_key[0]),
    .alloc_row_link    (alloc_row_link[0]),
    .mark              (mark),
    .mark_location     (mark_location[0]),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .main_write_valid  (main_write_valid[0]),
    .main_write_macro  (main_write_macro[0]),
    .main_write_row    (main_write_row[0]),
    .main_write_data   (main_write_data[0]),
    .main_write_done   (main_write_done),
    .chain_write_valid (chain_write_valid[0]),
    .chain_write_entry (chain_write_entry[0]),
    .chain_write_data  (chain_write_data[0]),
    .chain_write_done  (chain_write_done),
    .walk_valid        (walk_valid[0]),
    .walk_slot         (walk_slot[0]),
    .walk_take         (walk_take),
    .walker_slot       (walker_slot),
    .walk_replay       (walk_replay),
    .walk_finish       (walk_finish),
    .walker_key        (walker_key[0]),
    .walker_tag        (walker_tag[0]),
    .walker_learn      (walker_learn[0]),
    .walker_head       (walker_head[0]),
    .walker_found      (walker_found[0]),
    .walker_location   (walker_location[0]),
    .used              (used[0]),
    .empty             (empty[0])
  );

  ft_window u_second (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .s3_valid          (s3_valid),
    .s3_key            (s3_key),
    .s3_bucket         (s3_bucket),
    .s4_key_match      (s4_key_match[1]),
    .s4_occupied       (s4_occupied[1]),
    .s4_head           (s4_head[1]),
    .s4_row_found      (s4_row_found[1]),
    .s4_row_key        (s4_row_key[1]),
    .placed            (placed[1]),
    .waiting           (waiting[1]),
    .queued            (queued[1]),
    .location          (location[1]),
    .free_slot         (free_slot[1]),
    .alloc             (alloc),
    .alloc_slot        (alloc_slot),
    .alloc_kind        (alloc_kind[1]),
    .alloc_key         (alloc_key),
    .alloc_tag         (alloc_tag),
    .alloc_learn       (alloc_learn),
    .alloc_link        (alloc_link),
    .alloc_location    (alloc_location[1]),
    .alloc_macro       (alloc_macro[1]),
    .alloc_row         (alloc_row[1]),
    .alloc_row_key     (alloc_row_key[1]),
    .alloc_row_link    (alloc_row_link[1]),
    .mark              (mark),
    .mark_location     (mark_location[1]),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .main_write_valid  (main_write_valid[1]),
    .main_write_macro  (main_write_macro[1]),
    .main_write_row    (main_write_row[1]),
    .main_write_data   (main_write_data[1]),
    .main_write_done   (main_write_done),
    .chain_write_valid (chain_write_valid[1]),
    .chain_write_entry (chain_write_entry[1]),
    .chain_write_data  (chain_write_data[1]),
    .chain_write_done  (chain_write_done),
    .walk_valid        (walk_valid[1]),
    .walk_slot         (walk_slot[1]),
    .walk_take         (walk_take),
    .walker_slot       (walker_slot),
    .walk_replay       (walk_replay),
    .walk_finish       (walk_finish),
    .walker_key        (walker_key[1]),
    .walker_tag        (walker_tag[1]),
    .walker_learn      (walker_learn[1]),
    .walker_head       (walker_head[1]),
    .walker_found      (walker_found[1]),
    .walker_location   (walker_location[1]),
    .used              (used[1]),
    .empty             (empty[1])
  );

  // RESOLVE OUTPUTS
  // The resolve proof gives the same data wherever an allocation or a mark carries them. The wrong condition frees
  // the target macro even where an allocation carries it, to show that the check can fail.
  always_comb begin
`ifdef WRONG_ALLOCATION
    if (!alloc) begin
      assume (alloc_macro[0] == alloc_macro[1]);
    end
`else
    if (alloc) begin
      assume (alloc_macro[0] == alloc_macro[1]);
    end
`endif
    if (alloc) begin
      assume (alloc_kind[0] == alloc_kind[1]);
      assume (alloc_location[0] == alloc_location[1]);
      assume (alloc_row[0] == alloc_row[1]);
      assume (alloc_row_key[0] == alloc_row_key[1]);
      assume (alloc_row_link[0] == alloc_row_link[1]);
    end
    if (|mark) begin
      assume (mark_location[0] == mark_location[1]);
    end
  end

  // MAIN WRITE PORT
  // A main write is done only in a write slot of a queued write. Every queued write belongs to its own placed
  // entry, and the window holds at most 25, so no placement or spill is queued behind 25 writes.
  always_comb begin
    assume (!main_write_done || main_write_valid[0]);
    if (alloc && alloc_kind[0] != KIND_WAIT) begin
      assume (u_first.u_main_queue.count < 6'd25);
    end
  end

  // FORCE ONLY WHILE THE WINDOW IS EMPTY
  // STATUS.idle reads the window and the walker empty, and no request is accepted while the force is set, so
  // nothing is allocated, marked, released, walked or written.
`ifndef FORCE_ANY_TIME
  always_comb begin
    if (test_enable) begin
      assume (placed[0] == '0 && waiting[0] == '0);
      assume (!main_write_valid[0] && !chain_write_valid[0] && !walk_valid[0]);
      assume (!alloc && mark == '0 && !release_valid);
      assume (walker_idle && !main_write_done);
    end
  end
`endif

  // INVARIANTS FOR THE INDUCTION
  // An entry is clean once loaded by an allocation, and the force may load any entry that it is not allocating.
  // Slot numbers past the last entry read zeros in both copies, so they count as clean.
  logic [24:0] clean_entry = '1;
  logic [31:0] clean;

  assign clean = {7'h7f, clean_entry};

  for (genvar i = 0; i < 25; i++) begin : g_clean
    always_ff @(posedge clk) begin
      if (alloc && alloc_slot == slot_t'(i)) begin
        clean_entry[i] <= 1'b1;
      end else if (test_enable) begin
        clean_entry[i] <= 1'b0;
      end
    end
  end

  logic [24:0] entry_ok;
  logic [24:0] queue_ok;
  logic view_ok;
  logic output_ok;

  for (genvar i = 0; i < 25; i++) begin : g_entry_invariant
    always_comb begin
      entry_ok[i] = 1'b1;
      begin
        entry_ok[i] &= (u_first.state[i] == u_second.state[i]);
        entry_ok[i] &= (u_first.state[i] <= 3'd5);
        entry_ok[i] &= (u_first.aged[i] == u_second.aged[i]);
        entry_ok[i] &= (u_first.main_pending[i] == u_second.main_pending[i]);
        entry_ok[i] &= (u_first.chain_pending[i] == u_second.chain_pending[i]);
        entry_ok[i] &= (u_first.newest_spill[i] == u_second.newest_spill[i]);
        entry_ok[i] &= (u_first.found[i] == u_second.found[i]);
        entry_ok[i] &= (u_first.entry_location[i] == u_second.entry_location[i]);
        entry_ok[i] &= (u_first.g_entry[i].key_q == u_second.g_entry[i].key_q);
        entry_ok[i] &= (u_first.g_entry[i].tag_q == u_second.g_entry[i].tag_q);
        entry_ok[i] &= (u_first.g_entry[i].learn_q == u_second.g_entry[i].learn_q);
        entry_ok[i] &= (u_first.g_entry[i].link_q == u_second.g_entry[i].link_q);
        if (u_first.live_place[i]) begin
          entry_ok[i] &= (clean[i]);
        end
        if (clean[i]) begin
          entry_ok[i] &= (u_first.g_entry[i].spill_q == u_second.g_entry[i].spill_q);
          entry_ok[i] &= (u_first.g_entry[i].macro_q == u_second.g_entry[i].macro_q);
          entry_ok[i] &= (u_first.g_entry[i].target_q == u_second.g_entry[i].target_q);
          entry_ok[i] &= (u_first.g_entry[i].row_q == u_second.g_entry[i].row_q);
          entry_ok[i] &= (u_first.g_entry[i].row_key_q == u_second.g_entry[i].row_key_q);
          entry_ok[i] &= (u_first.g_entry[i].row_link_q == u_second.g_entry[i].row_link_q);
        end
      end
    end
  end

  // Queue positions from the read pointer up to the count hold clean entries.
  for (genvar position = 0; position < 25; position++) begin : g_queue_invariant
    logic [5:0] distance;

    // Places from the read pointer up to this position, around the end of the queue
    assign distance = (5'(position) >= u_first.u_main_queue.read_pointer)
                    ? 6'(5'(position) - u_first.u_main_queue.read_pointer)
                    : 6'(position) + 6'd25 - 6'(u_first.u_main_queue.read_pointer);

    always_comb begin
      queue_ok[position] = 1'b1;
      begin
        queue_ok[position] &= (u_first.u_main_queue.slots[position] == u_second.u_main_queue.slots[position]);
        queue_ok[position] &= (u_first.u_chain_queue.slots[position] == u_second.u_chain_queue.slots[position]);
        queue_ok[position] &= (u_first.u_walk_queue.slots[position] == u_second.u_walk_queue.slots[position]);
        if (distance < u_first.u_main_queue.count) begin
          queue_ok[position] &= (clean[u_first.u_main_queue.slots[position]]);
        end
      end
    end
  end

  // Place after the last queued slot, as the write pointer must hold it
  logic [6:0] write_sum;
  logic [5:0] write_place;

  assign write_sum = 7'(u_first.u_main_queue.read_pointer) + 7'(u_first.u_main_queue.count);
  assign write_place = (write_sum >= 7'd75) ? 6'(write_sum - 7'd75)
                     : (write_sum >= 7'd50) ? 6'(write_sum - 7'd50)
                     : (write_sum >= 7'd25) ? 6'(write_sum - 7'd25)
                     : 6'(write_sum);

  always_comb begin
    view_ok = 1'b1;
    begin
      view_ok &= (u_first.u_main_queue.read_pointer == u_second.u_main_queue.read_pointer);
      view_ok &= (u_first.u_main_queue.second_pointer == u_second.u_main_queue.second_pointer);
      view_ok &= (u_first.u_main_queue.write_pointer == u_second.u_main_queue.write_pointer);
      view_ok &= (u_first.u_main_queue.count == u_second.u_main_queue.count);
      view_ok &= (u_first.u_chain_queue.read_pointer == u_second.u_chain_queue.read_pointer);
      view_ok &= (u_first.u_chain_queue.second_pointer == u_second.u_chain_queue.second_pointer);
      view_ok &= (u_first.u_chain_queue.write_pointer == u_second.u_chain_queue.write_pointer);
      view_ok &= (u_first.u_chain_queue.count == u_second.u_chain_queue.count);
      view_ok &= (u_first.u_walk_queue.read_pointer == u_second.u_walk_queue.read_pointer);
      view_ok &= (u_first.u_walk_queue.second_pointer == u_second.u_walk_queue.second_pointer);
      view_ok &= (u_first.u_walk_queue.write_pointer == u_second.u_walk_queue.write_pointer);
      view_ok &= (u_first.u_walk_queue.count == u_second.u_walk_queue.count);
      view_ok &= (u_first.u_main_queue.count <= 6'd25);
      view_ok &= (u_first.u_main_queue.read_pointer < 5'd25);
      if (started) begin
        view_ok &= (u_first.u_main_queue.second_pointer == ((u_first.u_main_queue.read_pointer == 5'd24) ? 5'd0 : u_first.u_main_queue.read_pointer + 5'd1));
      end
      if (started) begin
          view_ok &= (6'(u_first.u_main_queue.write_pointer) == write_place);
      end
      view_ok &= (u_first.chain_key == u_second.chain_key);
      view_ok &= (u_first.chain_link == u_second.chain_link);
      view_ok &= (u_first.s4_key_match == u_second.s4_key_match);
      view_ok &= (u_first.s4_occupied == u_second.s4_occupied);
      view_ok &= (u_first.s4_head == u_second.s4_head);
      view_ok &= (u_first.s4_row_found == u_second.s4_row_found);
      view_ok &= (u_first.s4_row_key == u_second.s4_row_key);
      if (u_first.main_queued) begin
        view_ok &= (u_first.head_macro == u_second.head_macro);
        view_ok &= (u_first.head_row == u_second.head_row);
        view_ok &= (u_first.head_row_key == u_second.head_row_key);
        view_ok &= (u_first.head_row_link == u_second.head_row_link);
      end
      if (u_first.chain_queued) begin
        view_ok &= (u_first.chain_entry == u_second.chain_entry);
      end
    end
  end

  // SAME VIEW, AND SAME WRITES WHERE QUEUED
  always_comb begin
    output_ok = 1'b1;
    begin
      output_ok &= (s4_key_match[0] == s4_key_match[1]);
      output_ok &= (s4_occupied[0] == s4_occupied[1]);
      output_ok &= (s4_head[0] == s4_head[1]);
      output_ok &= (s4_row_found[0] == s4_row_found[1]);
      output_ok &= (s4_row_key[0] == s4_row_key[1]);
      output_ok &= (placed[0] == placed[1]);
      output_ok &= (waiting[0] == waiting[1]);
      output_ok &= (queued[0] == queued[1]);
      output_ok &= (location[0] == location[1]);
      output_ok &= (free_slot[0] == free_slot[1]);
      output_ok &= (main_write_valid[0] == main_write_valid[1]);
      output_ok &= (chain_write_valid[0] == chain_write_valid[1]);
      output_ok &= (walk_valid[0] == walk_valid[1]);
      output_ok &= (walk_slot[0] == walk_slot[1]);
      output_ok &= (walker_key[0] == walker_key[1]);
      output_ok &= (walker_tag[0] == walker_tag[1]);
      output_ok &= (walker_learn[0] == walker_learn[1]);
      output_ok &= (walker_head[0] == walker_head[1]);
      output_ok &= (walker_found[0] == walker_found[1]);
      output_ok &= (walker_location[0] == walker_location[1]);
      output_ok &= (used[0] == used[1]);
      output_ok &= (empty[0] == empty[1]);
      if (main_write_valid[0]) begin
        output_ok &= (main_write_macro[0] == main_write_macro[1]);
        output_ok &= (main_write_row[0] == main_write_row[1]);
        output_ok &= (main_write_data[0] == main_write_data[1]);
      end
      if (chain_write_valid[0]) begin
        output_ok &= (chain_write_entry[0] == chain_write_entry[1]);
        output_ok &= (chain_write_data[0] == chain_write_data[1]);
      end
    end
  end

  // One property, so that the invariants are proved together
  always_comb begin
    assert (&entry_ok && &queue_ok && view_ok && output_ok);
  end

endmodule
