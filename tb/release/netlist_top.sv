// Synthesized netlist in place of the top level

module tpa_top #(
  parameter bit UPGRADE = 1'b0
) (
  input  wire        clk25,
  input  wire        lvds_a_clk,
  input  wire [17:0] lvds_a_data,
  input  wire        lvds_b_clk,
  input  wire [17:0] lvds_b_data,
  output wire        sdram_clk,
  output wire        sdram_cke,
  output wire        sdram_cs_n,
  output wire        sdram_ras_n,
  output wire        sdram_cas_n,
  output wire        sdram_we_n,
  output wire [1:0]  sdram_ba,
  output wire [11:0] sdram_a,
  output wire [3:0]  sdram_dqm,
  inout  wire [31:0] sdram_dq,
  input  wire        qspi_sck,
  input  wire        qspi_cs_n,
  inout  wire [3:0]  qspi_io,
  output wire        qspi_irq_n
);

  localparam bit NETLIST_UPGRADE = `ifdef UPGRADE_IMAGE 1'b1 `else 1'b0 `endif;

  tpa_netlist netlist (.*);

  // Stop when the testbench asks for the other image than the one synthesized
  initial begin
    if (UPGRADE != NETLIST_UPGRADE)
      $fatal(1, "netlist_top: the netlist is the %s image, the testbench asks for the %s image",
             NETLIST_UPGRADE ? "upgrade" : "shipping", UPGRADE ? "upgrade" : "shipping");
  end

endmodule
