// TRELLIS_IO model for the netlist

// Yosys's model compares T with 1'bz to pull an undriven T low, and Verilator
// then takes T for a tristate port and refuses it. Synthesis always drives T,
// so this model leaves that comparison out.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  generate
    if (DIR == "INPUT") begin : input_pad
      assign B = 1'bz;
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_pad
      assign B = T ? 1'bz : I;
      assign O = 1'bx;
    end else begin : bidir_pad
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate

endmodule
