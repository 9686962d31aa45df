// Input register (S0) with the ready register, bubbles and replay injection.
module ft_input_stage
  import ft_pkg::*;
#(
  parameter int WINDOW_DEPTH = 25
) (
  input  logic     clk,
  input  logic     rst,
  input  logic     test_enable,
  input  logic     accept_enable,
  input  logic     req_valid,
  output logic     req_ready,
  input  key_t     req_key,
  input  tag_t     req_tag,
  input  logic     req_learn,
  input  logic [5:0] window_used,    // live window entries, one cycle old
  input  logic     window_allocated, // a new entry taken at the last edge
  input  logic [2:0] pending,        // new requests in S1 to S4
  input  logic     write_bubble,
  input  logic     walker_bubble,
  input  logic     replay_request,
  input  request_t replay,
  output logic     replay_inject,    // the replay enters S0 at this edge
  output logic     accepted,
  output logic     window_stall,
  output logic     s0_valid,
  output request_t s0_request,
  output key_t [SUB_TABLES-1:0] hash_key  // copies of the S0 key, one for each hash unit
);

  logic ready_q;
  logic inject_q;
  logic stall_q;
  logic bubble;
  logic grant;
  logic window_ok;
  logic [6:0] reserved;
  logic load;
  logic s0_clk;
  request_t external;
  request_t next_request;

  // WINDOW RESERVATION
  // Every request accepted and not yet past S5 may need an entry, and so may the one
  // that the next edge can accept.
  always_comb begin
    reserved = 7'(window_used)
             + 7'(window_allocated)
             + 7'(pending)
             + {6'd0, s0_valid & ~s0_request.replay}
             + 7'(ready_q)
             + 7'd1;
    window_ok = reserved <= 7'(WINDOW_DEPTH);
  end

  // BUBBLES
  // A bubble leaves S0 empty, which gives a write slot at S2 and a free response slot at S6.
  // A replay takes a bubble of its own, so only one is granted at a time.
  assign bubble = write_bubble | walker_bubble;
  assign grant = replay_request & ~inject_q & ~bubble;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      inject_q <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      ready_q <= accept_enable & window_ok & ~bubble & ~grant;
      inject_q <= grant;
      stall_q <= accept_enable & ~window_ok;
    end
  end

  // The synchronized core reset holds req_ready low from the edge where it rises, one edge before it clears the
  // ready register, so that no request is accepted while the core is in reset.
  assign req_ready = ready_q & ~rst;
  assign accepted = req_valid & req_ready;
  assign replay_inject = inject_q;
  assign window_stall = stall_q;

  // S0 REGISTER
  // The payload and the key copies are gated by the ready and injection registers alone, which keeps the request
  // pins off every clock-gate enable. The payload therefore also loads while ready is high with no request, and
  // is read only where s0_valid is set.
  assign load = ready_q | inject_q;

  always_comb begin
    external.key = req_key;
    external.tag = req_tag;
    external.learn = req_learn;
    external.replay = 1'b0;
    external.slot = '0;
    next_request = inject_q ? replay : external;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= accepted | inject_q;
    end
  end

  ft_icg u_s0_icg (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_enable),
    .gclk       (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_request <= next_request;
  end

  // HASH KEY COPIES
  // Hash units 1 to 3 read their own copies of the S0 key, placed beside them, which splits the key's fanout
  // of 32 and its run along the logic band. Hash unit 0 is next to the S0 register at the west end and reads
  // it directly.
  assign hash_key[0] = s0_request.key;

  for (genvar t = 1; t < SUB_TABLES; t++) begin : g_hash_key
    logic gated_clk;
    key_t key_copy;

    ft_icg u_icg (
      .clk        (clk),
      .enable     (load),
      .test_enable(test_enable),
      .gclk       (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key_copy <= next_request.key;
    end

    assign hash_key[t] = key_copy;
  end

endmodule
