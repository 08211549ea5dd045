// Capture ring and SDRAM controller

module capture_sdram #(
  parameter int INIT_CYCLES    = 20_000,
  parameter int REFRESH_CYCLES = 1_500,
  parameter int CAS_LATENCY    = 3,
  parameter int READ_DELAY     = 8,
  parameter int RING_SLOTS     = 196_608
) (
  input  logic        clk_sdram,
  input  logic        rst_sdram,

  // static configuration to the ports' capture engines
  output logic [8:0]  cfg_mask_a,
  output logic [8:0]  cfg_mask_b,
  output logic [19:0] cfg_rate_a,
  output logic [19:0] cfg_rate_b,
  output logic        cfg_toggle,
  output logic        cfg_rate_toggle_a,
  output logic        cfg_rate_toggle_b,

  // record FIFOs of ports A and B
  input  logic        rec_ready_a,
  input  logic        rec_clear_a,
  output logic [5:0]  rec_index_a,
  input  logic [31:0] rec_data_a,
  output logic        rec_pop_a,
  input  logic        rec_ready_b,
  input  logic        rec_clear_b,
  output logic [5:0]  rec_index_b,
  input  logic [31:0] rec_data_b,
  output logic        rec_pop_b,

  // local register port
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // SDRAM test commands and end message, through handshakes to the register
  // bus; left open, no test is started and every end message is taken
  input  logic        memtest_command_valid = 1'b0,
  input  logic        memtest_command_abort = 1'b0,
  output logic        memtest_report_valid,
  output logic        memtest_report_pass,
  input  logic        memtest_report_ready = 1'b1,
  output logic        memtest_mode,

  // ring not empty, for the interrupt
  output logic        capture_available,

  // host read of the head record in the SCK clock; every change of
  // host_consume consumes the head record
  input  logic        clk_sck,
  input  logic [5:0]  host_index,
  output logic [31:0] host_data,
  output logic        host_available,
  input  logic        host_consume,

  // SDRAM pins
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

  logic        phy_cke, phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n, phy_dq_oe;
  logic [1:0]  phy_ba;
  logic [11:0] phy_a;
  logic [3:0]  phy_dqm;
  logic [31:0] phy_dq_out, phy_dq_in;

  capture_memctl #(
    .INIT_CYCLES    (INIT_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES),
    .CAS_LATENCY    (CAS_LATENCY),
    .READ_DELAY     (READ_DELAY),
    .RING_SLOTS     (RING_SLOTS)
  ) memctl (.*);

  capture_phy phy (.*);

endmodule
