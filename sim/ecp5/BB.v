// BB model

// Bidirectional buffer. T = 1 releases the pad, and O always follows it.
module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
