// OFS1P3BX model

// Output flip-flop with clock enable and asynchronous preset. It powers up
// set, as the device does through GSR.
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire PD,
  output reg  Q
);

  initial Q = 1'b1;

  // load on the rising edge, preset at once
  always @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule
