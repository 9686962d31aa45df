// One metal-programmable IDCODE bit: a tie-high and tie-low pair with the bit's net on the cell of its value.
module ft_id_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both cells stay in every build, so that a revision can move the net to the other one in metal alone.
  (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
  (* keep *) TIELOx1_ASAP7_75t_R u_low  (.L(low));

  assign value = VALUE ? high : low;

endmodule
