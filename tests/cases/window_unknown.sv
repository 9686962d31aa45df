// The window and walker with the allocation data unknown where no allocation or mark carries them, and the
// clock-gate force set only while the window holds nothing, from a modelled reset.
// A value is known when XOR with itself gives zeros, since an unknown bit stays unknown.
`define KNOWN(value) (((value) ^ (value)) === '0)

module window_unknown_miter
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
  input logic [25-1:0] mark,
  input index_t mark_location,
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

  // RESOLVE OUTPUTS
  // Data that the resolve proof leaves free are unknown here. Every value they take in either copy refines the
  // unknown, so an output that stays known is the same in both copies. The wrong condition makes the target
  // macro unknown even where an allocation carries it, to show that the check can fail.
  logic [149:0] unknown;
  kind_t window_kind;
  index_t window_location;
  logic [2:0] window_macro;
  bucket_t window_row;
  key_t window_row_key;
  link_t window_row_link;
  index_t window_mark_location;

  unknown_source #(
    .WIDTH(150)
  ) u_unknown (
    .value(unknown)
  );

  always_comb begin
    window_kind = alloc ? alloc_kind : kind_t'(unknown[1:0]);
    window_location = alloc ? alloc_location : unknown[13:2];
`ifdef WRONG_ALLOCATION
    window_macro = unknown[16:14];
`else
    window_macro = alloc ? alloc_macro : unknown[16:14];
`endif
    window_row = alloc ? alloc_row : unknown[24:17];
    window_row_key = alloc ? alloc_row_key : unknown[128:25];
    window_row_link = alloc ? alloc_row_link : unknown[137:129];
    window_mark_location = (|mark) ? mark_location : unknown[149:138];
  end

  logic [25-1:0] s4_key_match;
  logic [MAIN_MACROS-1:0] s4_occupied;
  link_t s4_head;
  logic s4_row_found;
  key_t s4_row_key;
  logic [25-1:0] placed;
  logic [25-1:0] waiting;
  logic [25-1:0] queued;
  logic [25*INDEX_WIDTH-1:0] location;
  slot_t free_slot;
  logic main_write_valid;
  logic [2:0] main_write_macro;
  bucket_t main_write_row;
  row_t main_write_data;
  logic chain_write_valid;
  bucket_t chain_write_entry;
  row_t chain_write_data;
  logic walk_valid;
  slot_t walk_slot;
  key_t walker_key;
  tag_t walker_tag;
  logic walker_learn;
  link_t walker_head;
  logic walker_found;
  index_t walker_location;
  logic [5:0] used;
  logic empty;

  // WALKER AND WINDOW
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
    .walk_valid       (walk_valid),
    .walk_slot        (walk_slot),
    .walk_take        (walk_take),
    .walker_slot      (walker_slot),
    .walk_replay      (walk_replay),
    .walk_finish      (walk_finish),
    .walker_key       (walker_key),
    .walker_tag       (walker_tag),
    .walker_learn     (walker_learn),
    .walker_head      (walker_head),
    .walker_found     (walker_found),
    .walker_location  (walker_location),
    .replay_request   (unused_replay_request),
    .replay           (unused_replay),
    .replay_inject    (replay_inject),
    .replay_done      (replay_done),
    .response_valid   (unused_response_valid),
    .response         (unused_response),
    .response_taken   (response_taken),
    .response_bubble  (unused_response_bubble),
    .chain_write_valid(chain_write_valid),
    .chain_write_entry(chain_write_entry),
    .chain_write_data (chain_write_data),
    .chain_write_done (chain_write_done),
    .chain_ce         (unused_chain_ce),
    .chain_we         (unused_chain_we),
    .chain_addr       (unused_chain_addr),
    .chain_wdata      (unused_chain_wdata),
    .chain_rdata      (chain_rdata),
    .chain_step       (unused_chain_step),
    .idle             (walker_idle)
  );

  ft_window u_window (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .s3_valid          (s3_valid),
    .s3_key            (s3_key),
    .s3_bucket         (s3_bucket),
    .s4_key_match      (s4_key_match),
    .s4_occupied       (s4_occupied),
    .s4_head           (s4_head),
    .s4_row_found      (s4_row_found),
    .s4_row_key        (s4_row_key),
    .placed            (placed),
    .waiting           (waiting),
    .queued            (queued),
    .location          (location),
    .free_slot         (free_slot),
    .alloc             (alloc),
    .alloc_slot        (alloc_slot),
    .alloc_kind        (window_kind),
    .alloc_key         (alloc_key),
    .alloc_tag         (alloc_tag),
    .alloc_learn       (alloc_learn),
    .alloc_link        (alloc_link),
    .alloc_location    (window_location),
    .alloc_macro       (window_macro),
    .alloc_row         (window_row),
    .alloc_row_key     (window_row_key),
    .alloc_row_link    (window_row_link),
    .mark              (mark),
    .mark_location     (window_mark_location),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .main_write_valid  (main_write_valid),
    .main_write_macro  (main_write_macro),
    .main_write_row    (main_write_row),
    .main_write_data   (main_write_data),
    .main_write_done   (main_write_done),
    .chain_write_valid (chain_write_valid),
    .chain_write_entry (chain_write_entry),
    .chain_write_data  (chain_write_data),
    .chain_write_done  (chain_write_done),
    .walk_valid        (walk_valid),
    .walk_slot         (walk_slot),
    .walk_take         (walk_take),
    .walker_slot       (walker_slot),
    .walk_replay       (walk_replay),
    .walk_finish       (walk_finish),
    .walker_key        (walker_key),
    .walker_tag        (walker_tag),
    .walker_learn      (walker_learn),
    .walker_head       (walker_head),
    .walker_found      (walker_found),
    .walker_location   (walker_location),
    .used              (used),
    .empty             (empty)
  );


  // MAIN WRITE PORT
  // A main write is done only in a write slot of a queued write. Every queued write belongs to its own placed
  // entry, and the window holds at most 25, so no placement or spill is queued behind 25 writes.
  // Conditions on the design are written with === so that an unknown one fails rather than holds. The property
  // below requires each of them known, and an input choice with nothing allocated, written or forced leaves
  // every assumption empty, so a cut trace cannot hide an unknown.
  always_comb begin
    assume ((!main_write_done || main_write_valid) === 1'b1);
    if (alloc && alloc_kind != KIND_WAIT) begin
      assume ((u_window.u_main_queue.count < 6'd25) === 1'b1);
    end
  end

  // FORCE ONLY WHILE THE WINDOW IS EMPTY
  // STATUS.idle reads the window and the walker empty, and no request is accepted while the force is set, so
  // nothing is allocated, marked, released, walked or written.
`ifndef FORCE_ANY_TIME
  always_comb begin
    if (test_enable) begin
      assume ((placed == '0 && waiting == '0) === 1'b1);
      assume ((!main_write_valid && !chain_write_valid && !walk_valid) === 1'b1);
      assume (!alloc && mark == '0 && !release_valid);
      assume ((walker_idle && !main_write_done) === 1'b1);
    end
  end
`endif

  // INVARIANTS FOR THE INDUCTION
  // An entry is clean once loaded by an allocation, and the force may load any entry that it is not allocating.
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
      entry_ok[i] &= (u_window.state[i] <= 3'd5);
      entry_ok[i] &= `KNOWN(u_window.state[i]);
      entry_ok[i] &= `KNOWN(u_window.aged[i]);
      entry_ok[i] &= `KNOWN(u_window.main_pending[i]);
      entry_ok[i] &= `KNOWN(u_window.chain_pending[i]);
      entry_ok[i] &= `KNOWN(u_window.newest_spill[i]);
      entry_ok[i] &= `KNOWN(u_window.found[i]);
      entry_ok[i] &= `KNOWN(u_window.entry_location[i]);
      entry_ok[i] &= `KNOWN(u_window.g_entry[i].key_q);
      entry_ok[i] &= `KNOWN(u_window.g_entry[i].tag_q);
      entry_ok[i] &= `KNOWN(u_window.g_entry[i].learn_q);
      entry_ok[i] &= `KNOWN(u_window.g_entry[i].link_q);
      if (u_window.live_place[i]) begin
        entry_ok[i] &= clean[i];
      end
      if (clean[i]) begin
        entry_ok[i] &= `KNOWN(u_window.g_entry[i].spill_q);
        entry_ok[i] &= `KNOWN(u_window.g_entry[i].macro_q);
        entry_ok[i] &= `KNOWN(u_window.g_entry[i].target_q);
        entry_ok[i] &= `KNOWN(u_window.g_entry[i].row_q);
        entry_ok[i] &= `KNOWN(u_window.g_entry[i].row_key_q);
        entry_ok[i] &= `KNOWN(u_window.g_entry[i].row_link_q);
      end
    end
  end

  // Queue positions from the read pointer up to the count hold clean entries.
  for (genvar position = 0; position < 25; position++) begin : g_queue_invariant
    logic [5:0] distance;

    // Places from the read pointer up to this position, around the end of the queue
    assign distance = (5'(position) >= u_window.u_main_queue.read_pointer)
                    ? 6'(5'(position) - u_window.u_main_queue.read_pointer)
                    : 6'(position) + 6'd25 - 6'(u_window.u_main_queue.read_pointer);

    always_comb begin
      queue_ok[position] = 1'b1;
      queue_ok[position] &= `KNOWN(u_window.u_main_queue.slots[position]);
      queue_ok[position] &= `KNOWN(u_window.u_chain_queue.slots[position]);
      queue_ok[position] &= `KNOWN(u_window.u_walk_queue.slots[position]);
      if (distance < u_window.u_main_queue.count) begin
        queue_ok[position] &= clean[u_window.u_main_queue.slots[position]];
      end
    end
  end

  // Place after the last queued slot, as the write pointer must hold it
  logic [6:0] write_sum;
  logic [5:0] write_place;

  assign write_sum = 7'(u_window.u_main_queue.read_pointer) + 7'(u_window.u_main_queue.count);
  assign write_place = (write_sum >= 7'd75) ? 6'(write_sum - 7'd75)
                     : (write_sum >= 7'd50) ? 6'(write_sum - 7'd50)
                     : (write_sum >= 7'd25) ? 6'(write_sum - 7'd25)
                     : 6'(write_sum);

  always_comb begin
    view_ok = 1'b1;
    view_ok &= `KNOWN({u_window.u_main_queue.read_pointer, u_window.u_main_queue.second_pointer,
                       u_window.u_main_queue.write_pointer, u_window.u_main_queue.count});
    view_ok &= `KNOWN({u_window.u_chain_queue.read_pointer, u_window.u_chain_queue.second_pointer,
                       u_window.u_chain_queue.write_pointer, u_window.u_chain_queue.count});
    view_ok &= `KNOWN({u_window.u_walk_queue.read_pointer, u_window.u_walk_queue.second_pointer,
                       u_window.u_walk_queue.write_pointer, u_window.u_walk_queue.count});
    view_ok &= (u_window.u_main_queue.count <= 6'd25);
    view_ok &= (u_window.u_main_queue.read_pointer < 5'd25);
    if (started) begin
      view_ok &= (u_window.u_main_queue.second_pointer == ((u_window.u_main_queue.read_pointer == 5'd24) ? 5'd0 : u_window.u_main_queue.read_pointer + 5'd1));
      view_ok &= (6'(u_window.u_main_queue.write_pointer) == write_place);
    end
    view_ok &= `KNOWN({u_window.chain_key, u_window.chain_link});
    view_ok &= `KNOWN({u_walker.state, u_walker.slot_q, u_walker.key_q, u_walker.tag_q, u_walker.pointer_q,
                       u_walker.entry_key, u_walker.entry_valid, u_walker.entry_next, u_walker.response_valid,
                       u_walker.response, u_walker.response_age});
    view_ok &= `KNOWN({u_window.s4_key_match, u_window.s4_occupied, u_window.s4_head, u_window.s4_row_found,
                       u_window.s4_row_key});
    if (u_window.main_queued) begin
      view_ok &= `KNOWN({u_window.head_macro, u_window.head_row, u_window.head_row_key, u_window.head_row_link});
    end
    if (u_window.chain_queued) begin
      view_ok &= `KNOWN(u_window.chain_entry);
    end
  end

  // KNOWN VIEW, AND KNOWN WRITES WHERE QUEUED
  always_comb begin
    output_ok = 1'b1;
    output_ok &= `KNOWN({s4_key_match, s4_occupied, s4_head, s4_row_found, s4_row_key});
    output_ok &= `KNOWN({placed, waiting, queued, location, free_slot});
    output_ok &= `KNOWN({main_write_valid, chain_write_valid, walk_valid, walk_slot});
    output_ok &= `KNOWN({walker_key, walker_tag, walker_learn, walker_head, walker_found, walker_location});
    output_ok &= `KNOWN({used, empty, walker_idle});
    if (main_write_valid) begin
      output_ok &= `KNOWN({main_write_macro, main_write_row, main_write_data});
    end
    if (chain_write_valid) begin
      output_ok &= `KNOWN({chain_write_entry, chain_write_data});
    end
  end

  // One property, so that the invariants are proved together
  always_comb begin
    assert ((&entry_ok && &queue_ok && view_ok && output_ok) === 1'b1);
  end

endmodule

// Source of unknown bits. The proof script removes the cell and leaves its output undefined, after the
// passes that would turn undefined constants into zeros.
(* blackbox *)
module unknown_source #(
  parameter int WIDTH = 1
) (
  output logic [WIDTH-1:0] value
);
endmodule
