// Revision field from kept tie cells, one pair a bit, so that a metal-only change can set any revision.
module revision_ties #(
  parameter logic [7:0] VALUE = 8'd0
) (
  output logic [7:0] revision
);

  // The cell of the other value beside each bit is unconnected, and the layout keeps both.
  for (genvar b = 0; b < 8; b++) begin : bit_tie
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    assign revision[b] = VALUE[b] ? high : low;
  end

endmodule
