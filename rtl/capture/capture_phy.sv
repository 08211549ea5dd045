// SDRAM pin cells

module capture_phy (
  input  logic        clk_sdram,

  input  logic        phy_cke,
  input  logic        phy_cs_n,
  input  logic        phy_ras_n,
  input  logic        phy_cas_n,
  input  logic        phy_we_n,
  input  logic [1:0]  phy_ba,
  input  logic [11:0] phy_a,
  input  logic [3:0]  phy_dqm,
  input  logic [31:0] phy_dq_out,
  input  logic        phy_dq_oe,
  output logic [31:0] phy_dq_in,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // The SDRAM clock leaves inverted, so the SDRAM samples command, address
  // and write data half a cycle after the I/O registers launch them.
  ODDRX1F clock_cell (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

  // command and address in the output registers
  logic [22:0] command_in, command_out;

  assign command_in = {phy_cke, phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n, phy_ba, phy_a, phy_dqm};

  for (genvar i = 0; i < 23; i++) begin : command_cells
    ODDRX1F register_cell (.SCLK(clk_sdram), .RST(1'b0), .D0(command_in[i]), .D1(command_in[i]), .Q(command_out[i]));
  end

  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = command_out;

  // DQ pins, every register in the pin's own cell on clk_sdram
  logic [31:0] dq_out;
  logic [31:0] dq_off;
  logic [31:0] dq_pad;
  logic [31:0] dq_rise;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] dq_fall;
  /* verilator lint_on UNUSEDSIGNAL */

  // The enable register holds the buffer's T input (1 = high impedance) and
  // drives it directly. nextpnr packs it into the pin's IOLOGIC only if no
  // inverter sits between them, so it stores the inverse of phy_dq_oe and
  // presets to 1, which releases the bus from configuration on.
  for (genvar i = 0; i < 32; i++) begin : dq_cells
    ODDRX1F data_cell (.SCLK(clk_sdram), .RST(1'b0), .D0(phy_dq_out[i]), .D1(phy_dq_out[i]), .Q(dq_out[i]));
    OFS1P3BX enable_cell (.SCLK(clk_sdram), .PD(1'b0), .SP(1'b1), .D(!phy_dq_oe), .Q(dq_off[i]));
    BB pad (.I(dq_out[i]), .T(dq_off[i]), .O(dq_pad[i]), .B(sdram_dq[i]));
    IDDRX1F capture_cell (.D(dq_pad[i]), .SCLK(clk_sdram), .RST(1'b0), .Q0(dq_rise[i]), .Q1(dq_fall[i]));
  end

  // register the captured beat in the fabric
  always_ff @(posedge clk_sdram) begin
    phy_dq_in <= dq_rise;
  end

endmodule
