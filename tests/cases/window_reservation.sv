// The window with resolve's slot choice as assumptions and the walker as its protocol, from a modelled reset: every
// queued main write belongs to its own placed entry.
module window_reservation_miter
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
  input logic take_choice,
  input logic finish_choice,
  input logic replay_choice
);

  // RESET
  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = reset_request | ~started;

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

  // WALKER PROTOCOL
  // The walker takes the head of the walk queue only while idle, and finishes or replays only the entry it took,
  // which ends its walk (walker_protocol_miter below). Its choices are free here, so the entry data and the chain
  // bank drop out of the proof, and no gated clock is left in it.
  logic chain_write_done;
  logic walk_take;
  slot_t walker_slot;
  logic walk_replay;
  logic walk_finish;
  logic walker_busy;

  assign walk_take = !walker_busy && walk_valid && take_choice;
  assign walk_finish = walker_busy && finish_choice;
  assign walk_replay = walker_busy && !finish_choice && replay_choice;
  assign chain_write_done = chain_write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      walker_busy <= 1'b0;
    end else if (walk_take) begin
      walker_busy <= 1'b1;
    end else if (walk_finish || walk_replay) begin
      walker_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_take) begin
      walker_slot <= walk_slot;
    end
  end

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
    .alloc_kind        (alloc_kind),
    .alloc_key         (alloc_key),
    .alloc_tag         (alloc_tag),
    .alloc_learn       (alloc_learn),
    .alloc_link        (alloc_link),
    .alloc_location    (alloc_location),
    .alloc_macro       (alloc_macro),
    .alloc_row         (alloc_row),
    .alloc_row_key     (alloc_row_key),
    .alloc_row_link    (alloc_row_link),
    .mark              (mark),
    .mark_location     (mark_location),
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

  // RESOLVE AND ISSUE
  // A new request takes a free entry and a replay its own, which waits in REPLAY, and only a replay that is not
  // kept releases its entry. A main write is done only in a write slot of a queued write. The wrong condition lets
  // an allocation take any entry, to show that the check can fail.
  logic [2:0] alloc_state;
  logic [2:0] release_state;

  assign alloc_state = u_window.state[alloc_slot];
  assign release_state = u_window.state[release_slot];

  always_comb begin
`ifndef WRONG_ALLOCATION
    if (alloc) begin
      assume (alloc_slot < 5'd25);
      assume (alloc_state == 3'd0 || alloc_state == 3'd3);
    end
`endif
    if (release_valid) begin
      assume (release_slot < 5'd25 && release_state == 3'd3);
    end
    assume (!main_write_done || main_write_valid);
  end

  // QUEUED WRITES AND PLACED ENTRIES
  logic [5:0] pending_count;
  logic [5:0] wait_count;
  logic [24:0] pending_placed;

  always_comb begin
    pending_count = '0;
    wait_count = '0;
    for (int i = 0; i < 25; i++) begin
      pending_count = pending_count + 6'(u_window.main_pending[i]);
      wait_count = wait_count + 6'(u_window.state[i] == 3'd1);
      pending_placed[i] = !u_window.main_pending[i] || u_window.state[i] == 3'd4;
    end
  end

  always_comb begin
    assert (!main_write_valid || placed != '0);
    if (alloc && alloc_kind != KIND_WAIT) begin
      assert (u_window.u_main_queue.count < 6'd25);
    end
  end

  // INVARIANTS FOR THE INDUCTION
  // Each queue holds its entries once each, in positions from the read pointer up to the count.
  function automatic logic [5:0] distance(logic [4:0] position, logic [4:0] read_pointer);
    return (position >= read_pointer) ? 6'(position - read_pointer) : 6'(position) + 6'd25 - 6'(read_pointer);
  endfunction

  function automatic logic [4:0] place_after(logic [4:0] read_pointer, logic [5:0] count);
    logic [6:0] sum;
    sum = 7'(read_pointer) + 7'(count);
    return (sum >= 7'd50) ? 5'(sum - 7'd50) : (sum >= 7'd25) ? 5'(sum - 7'd25) : 5'(sum);
  endfunction

  logic [24:0] main_ok;
  logic [24:0] walk_ok;
  logic other_ok;

  for (genvar position = 0; position < 25; position++) begin : g_position
    logic [5:0] main_distance;
    logic [5:0] walk_distance;
    slot_t main_held;
    slot_t walk_held;

    assign main_distance = distance(5'(position), u_window.u_main_queue.read_pointer);
    assign walk_distance = distance(5'(position), u_window.u_walk_queue.read_pointer);
    assign main_held = u_window.u_main_queue.slots[position];
    assign walk_held = u_window.u_walk_queue.slots[position];

    always_comb begin
      main_ok[position] = 1'b1;
      walk_ok[position] = 1'b1;
      if (main_distance < u_window.u_main_queue.count) begin
        main_ok[position] &= main_held < 5'd25 && u_window.main_pending[main_held];
        for (int other = position + 1; other < 25; other++) begin
          if (distance(5'(other), u_window.u_main_queue.read_pointer) < u_window.u_main_queue.count) begin
            main_ok[position] &= main_held != u_window.u_main_queue.slots[other];
          end
        end
      end
      if (walk_distance < u_window.u_walk_queue.count) begin
        walk_ok[position] &= walk_held < 5'd25 && u_window.state[walk_held] == 3'd1;
        for (int other = position + 1; other < 25; other++) begin
          if (distance(5'(other), u_window.u_walk_queue.read_pointer) < u_window.u_walk_queue.count) begin
            walk_ok[position] &= walk_held != u_window.u_walk_queue.slots[other];
          end
        end
      end
    end
  end

  always_comb begin
    other_ok = 1'b1;
    other_ok &= u_window.u_main_queue.count == pending_count;
    other_ok &= u_window.u_walk_queue.count == wait_count;
    other_ok &= &pending_placed;
    other_ok &= u_window.u_main_queue.read_pointer < 5'd25 && u_window.u_walk_queue.read_pointer < 5'd25;
    if (walker_busy) begin
      other_ok &= walker_slot < 5'd25 && u_window.state[walker_slot] == 3'd2;
    end
    if (started) begin
      other_ok &= u_window.u_main_queue.second_pointer == place_after(u_window.u_main_queue.read_pointer, 6'd1);
      other_ok &= u_window.u_main_queue.write_pointer
               == place_after(u_window.u_main_queue.read_pointer, u_window.u_main_queue.count);
      other_ok &= u_window.u_walk_queue.second_pointer == place_after(u_window.u_walk_queue.read_pointer, 6'd1);
      other_ok &= u_window.u_walk_queue.write_pointer
               == place_after(u_window.u_walk_queue.read_pointer, u_window.u_walk_queue.count);
    end
    for (int i = 0; i < 25; i++) begin
      other_ok &= u_window.state[i] <= 3'd5;
    end
  end

  always_comb begin
    assert (&main_ok && &walk_ok && other_ok);
  end

endmodule

// WALKER PROTOCOL
// The walker against the protocol that the window proof gives it, for any inputs, from a modelled reset.
module walker_protocol_miter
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
  input bucket_t chain_write_entry,
  input row_t chain_write_data,
  input row_t chain_rdata
);

  // RESET
  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = reset_request | ~started;

  logic walk_take;
  slot_t walker_slot;
  logic walk_replay;
  logic walk_finish;
  logic chain_write_done;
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
  logic unused_idle;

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
    .idle             (unused_idle)
  );

  // PROTOCOL STATE
  // Busy from a take to the finish or replay that ends it, with the slot taken.
  logic protocol_busy;
  slot_t protocol_slot;
  logic walker_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      protocol_busy <= 1'b0;
    end else if (walk_take) begin
      protocol_busy <= 1'b1;
    end else if (walk_finish || walk_replay) begin
      protocol_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_take) begin
      protocol_slot <= walk_slot;
    end
  end

  // The wrong condition counts the replay states as busy, to show that the check can fail.
`ifdef WRONG_PROTOCOL
  assign walker_busy = u_walker.state != 3'd0;
`else
  assign walker_busy = u_walker.state == 3'd1 || u_walker.state == 3'd2 || u_walker.state == 3'd3
                    || u_walker.state == 3'd4;
`endif

  always_comb begin
    assert (walker_busy == protocol_busy);
    assert (!walk_take || (!protocol_busy && walk_valid));
    assert (!(walk_finish || walk_replay) || protocol_busy);
    assert (!(walk_finish && walk_replay));
    if (protocol_busy) begin
      assert (walker_slot == protocol_slot);
    end
    assert (chain_write_done == chain_write_valid);
  end

endmodule
