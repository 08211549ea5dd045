// Clock and reset generation

module clocks (
  input  logic clk25,

  // domain reset requests, register-bus clock
  input  logic ctrl_core_reset,
  input  logic ctrl_track_reset,
  input  logic ctrl_sdram_reset,

  output logic clk_ref,
  output logic rst_ref,
  output logic clk_core,
  output logic rst_core,
  output logic clk_track,
  output logic rst_track,
  output logic clk_reg,
  output logic rst_reg,
  output logic clk_sdram,
  output logic rst_sdram,

  output logic sys_pll_lock,
  output logic mem_pll_lock
);

  localparam int LOCK_FILTER_BITS = 8;

  // Buffer the reference onto a global for the reference domain only.
  // nextpnr moves every load of a promoted pin net onto the global, the system
  // PLL's CLKI included, so the pin net drives only this buffer and the PLLs to
  // keep A2 on the system PLL's dedicated input. The memory PLL takes the pin
  // net too, because a global with a PLL input needs one of the eight fabric
  // globals, and nextpnr leaves such a ninth global unrouted without a warning.
  DCCA reference_buffer (
    .CLKI(clk25),
    .CE(1'b1),
    .CLKO(clk_ref)
  );

  // Hold the reference domain in reset for 16 oscillator cycles. The count
  // starts from its configuration value, because no reset exists before it.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] power_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_ref)
    if (!power_count[4]) power_count <= power_count + 5'd1;

  assign rst_ref = !power_count[4];

  // system PLL, 25 MHz / 4 x 15 = 93.75 MHz on CLKOP, VCO 750 MHz
  logic sys_lock_raw;
  logic clk_core_pll;
  logic clk_track_pll;
  logic clk_reg_pll;

  // unused PLL outputs stay open
  /* verilator lint_off PINCONNECTEMPTY */
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "93.75" *)
  (* FREQUENCY_PIN_CLKOS = "75" *)
  (* FREQUENCY_PIN_CLKOS2 = "50" *)
  EHXPLLL #(
    .CLKI_DIV(4),
    .CLKFB_DIV(15),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8),
    .CLKOP_CPHASE(7),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(10),
    .CLKOS_CPHASE(9),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(15),
    .CLKOS2_CPHASE(14),
    .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("DISABLED"),
    .PLLRST_ENA("ENABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD")
  ) system_pll (
    .CLKI(clk25),
    .CLKFB(clk_core_pll),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(rst_ref),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_core_pll),
    .CLKOS(clk_track_pll),
    .CLKOS2(clk_reg_pll),
    .CLKOS3(),
    .LOCK(sys_lock_raw),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  assign clk_core  = clk_core_pll;
  assign clk_track = clk_track_pll;
  assign clk_reg   = clk_reg_pll;

  // memory PLL, 25 MHz x 4 = 100 MHz on CLKOP, VCO 600 MHz
  logic mem_lock_raw;
  logic clk_sdram_pll;

  // Place the memory PLL at the upper right, next to the SDRAM balls. nextpnr
  // would otherwise take the first free PLL, at the lower left.
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(4),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(5),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("DISABLED"),
    .CLKOS2_ENABLE("DISABLED"),
    .CLKOS3_ENABLE("DISABLED"),
    .PLLRST_ENA("ENABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD")
  ) memory_pll (
    .CLKI(clk25),
    .CLKFB(clk_sdram_pll),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(rst_ref),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_sdram_pll),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(mem_lock_raw),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign clk_sdram = clk_sdram_pll;

  // Qualify each lock for 256 reference cycles. LOCK clears the filter
  // asynchronously, so a lost lock asserts the domain resets at once.
  /* verilator lint_off PROCASSINIT */
  logic [LOCK_FILTER_BITS:0] sys_lock_count = '0;
  logic [LOCK_FILTER_BITS:0] mem_lock_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_ref or negedge sys_lock_raw)
    if (!sys_lock_raw)                        sys_lock_count <= '0;
    else if (!sys_lock_count[LOCK_FILTER_BITS]) sys_lock_count <= sys_lock_count + 1'b1;

  always_ff @(posedge clk_ref or negedge mem_lock_raw)
    if (!mem_lock_raw)                        mem_lock_count <= '0;
    else if (!mem_lock_count[LOCK_FILTER_BITS]) mem_lock_count <= mem_lock_count + 1'b1;

  assign sys_pll_lock = sys_lock_count[LOCK_FILTER_BITS];
  assign mem_pll_lock = mem_lock_count[LOCK_FILTER_BITS];

  // assert each domain reset at once, release it on its own clock
  logic core_reset_request;
  logic track_reset_request;
  logic reg_reset_request;
  logic sdram_reset_request;

  assign core_reset_request  = rst_ref || !sys_pll_lock || ctrl_core_reset;
  assign track_reset_request = rst_ref || !sys_pll_lock || ctrl_track_reset;
  assign reg_reset_request   = rst_ref || !sys_pll_lock;
  assign sdram_reset_request = rst_ref || !mem_pll_lock || ctrl_sdram_reset;

  logic core_reset_chain;
  logic track_reset_chain;
  logic reg_reset_chain;
  logic sdram_reset_chain;

  reset_sync core_reset  (.clk(clk_core),  .rst_in(core_reset_request),  .rst(core_reset_chain));
  reset_sync track_reset (.clk(clk_track), .rst_in(track_reset_request), .rst(track_reset_chain));
  reset_sync reg_reset   (.clk(clk_reg),   .rst_in(reg_reset_request),   .rst(reg_reset_chain));
  reset_sync sdram_reset (.clk(clk_sdram), .rst_in(sdram_reset_request), .rst(sdram_reset_chain));

  // Pass the request straight through as well. A domain whose PLL has not yet
  // started sees no clock edge, so its chain alone would not show the reset.
  assign rst_core  = core_reset_request  || core_reset_chain;
  assign rst_track = track_reset_request || track_reset_chain;
  assign rst_reg   = reg_reset_request   || reg_reset_chain;
  assign rst_sdram = sdram_reset_request || sdram_reset_chain;

endmodule
