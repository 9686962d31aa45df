// The main write queue against its copy with mutant 5 of the second draw, from zeros.
module slot_queue_mutant_miter
  import ft_pkg::*;
(
  input logic  clk,
  input logic  rst,
  input logic  push,
  input slot_t push_slot,
  input logic  pop
);

  logic  head_valid [2];
  slot_t head_slot [2];
  logic  second_valid [2];
  slot_t second_slot [2];

  ft_slot_queue #(
    .DEPTH(25)
  ) u_original (
    .clk         (clk),
    .rst         (rst),
    .push        (push),
    .push_slot   (push_slot),
    .pop         (pop),
    .head_valid  (head_valid[0]),
    .head_slot   (head_slot[0]),
    .second_valid(second_valid[0]),
    .second_slot (second_slot[0])
  );

  ft_slot_queue_mutant #(
    .DEPTH(25)
  ) u_mutant (
    .clk         (clk),
    .rst         (rst),
    .push        (push),
    .push_slot   (push_slot),
    .pop         (pop),
    .head_valid  (head_valid[1]),
    .head_slot   (head_slot[1]),
    .second_valid(second_valid[1]),
    .second_slot (second_slot[1])
  );

  always_comb begin
    assert (head_valid[0] == head_valid[1]);
    assert (head_slot[0] == head_slot[1]);
    assert (second_valid[0] == second_valid[1]);
    assert (second_slot[0] == second_slot[1]);
  end

endmodule

module ft_slot_queue_mutant
  import ft_pkg::*;
#(
  parameter int DEPTH = 25
) (
  input  logic  clk,
  input  logic  rst,
  input  logic  push,
  input  slot_t push_slot,
  input  logic  pop,
  output logic  head_valid,
  output slot_t head_slot,
  output logic  second_valid,  // a second slot waits behind the head
  output slot_t second_slot
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  slot_t slots [DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] second_pointer;  // one place after the read pointer
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH:0] count;

  function automatic logic [POINTER_WIDTH-1:0] advance(logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // POINTERS
  // The window never holds more than DEPTH slots, so the queue cannot overflow.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      second_pointer <= POINTER_WIDTH'(1);
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= second_pointer;
        second_pointer <= advance(second_pointer);
      end
      count <= count + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(pop);
    end
  end

  // STORAGE
  // Positions are decoded one by one, so a depth that is not a power of two never
  // writes or reads past the end.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push & ((i == 23 ? {write_pointer[4], 1'b0, write_pointer[2:0]} : write_pointer) == POINTER_WIDTH'(i))) begin
        slots[i] <= push_slot;
      end
    end
  end

  // HEAD AND SECOND
  always_comb begin
    head_slot = '0;
    second_slot = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_slot = head_slot | ((read_pointer == POINTER_WIDTH'(i)) ? slots[i] : '0);
      second_slot = second_slot | ((second_pointer == POINTER_WIDTH'(i)) ? slots[i] : '0);
    end
  end

  assign head_valid = count != '0;
  assign second_valid = count > (POINTER_WIDTH+1)'(1);

endmodule
