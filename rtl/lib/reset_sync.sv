// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  // Start in reset, as the device loads the chain's set value at
  // configuration. A simulation whose rst_in is high from the start sees no
  // edge on it.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  // assert at once, release after STAGES clean edges
  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else        chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst = chain[STAGES-1];

endmodule
