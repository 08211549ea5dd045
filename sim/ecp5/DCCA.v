// DCCA model

// CE is taken on the falling edge of CLKI, so a stopped clock stops low
// without a short pulse.
module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  reg enabled;

  initial enabled = 1'b1;

  always @(negedge CLKI) enabled <= CE;

  assign CLKO = CLKI & enabled;

endmodule
