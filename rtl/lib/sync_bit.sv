// Bit synchronizer

module sync_bit #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] chain [STAGES];

  // Start every stage at its reset value, as the flip-flops are loaded when
  // the device configures. A chain whose rst is tied low relies on this, and
  // would otherwise carry an unknown into state that has no reset either.
  initial for (int i = 0; i < STAGES; i++) chain[i] = RESET_VALUE;

  // Keep every stage, so that synthesis never merges the synchronizers of two
  // units that sample the same signal on the same clock and reset.
  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) chain[i] <= RESET_VALUE;
    end else begin
      chain[0] <= d;
      for (int i = 1; i < STAGES; i++) chain[i] <= chain[i-1];
    end
  end

  assign q = chain[STAGES-1];

endmodule
