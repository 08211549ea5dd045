// Capture unit four-state check

`timescale 1ns / 1ps

module unknowns_tb;

  import tpa_pkg::*;

  logic clk_core = 0, clk_sdram = 0, clk_sck = 0;
  logic rst_core = 0, rst_sdram = 0;
  int   failures = 0;

  // assert the resets with an edge, as at power-up
  initial begin
    #1;
    rst_core  = 1;
    rst_sdram = 1;
  end

  always #(5.333) clk_core = !clk_core;
  always #(5.0) clk_sdram = !clk_sdram;

  core_word_t    word;
  frame_result_t result;
  logic          result_valid = 0;
  logic [8:0]    cfg_mask_a, cfg_mask_b;
  logic [19:0]   cfg_rate_a, cfg_rate_b;
  logic          cfg_toggle, cfg_rate_toggle_a, cfg_rate_toggle_b;
  logic          capture_request [2], capture_rate_drop [2], capture_fifo_drop [2];
  logic          rec_ready [2], rec_clear [2], rec_pop [2];
  logic [5:0]    rec_index [2];
  logic [31:0]   rec_data [2];

  capture_port #(.PORT(1'b0)) port_a (
    .clk_core, .rst_core, .in_word(word), .result_valid, .result,
    .cfg_mask(cfg_mask_a), .cfg_rate(cfg_rate_a), .cfg_toggle, .cfg_rate_toggle(cfg_rate_toggle_a),
    .capture_request(capture_request[0]), .capture_rate_drop(capture_rate_drop[0]),
    .capture_fifo_drop(capture_fifo_drop[0]), .clk_sdram, .rst_sdram,
    .rec_ready(rec_ready[0]), .rec_clear(rec_clear[0]), .rec_index(rec_index[0]),
    .rec_data(rec_data[0]), .rec_pop(rec_pop[0]));

  capture_port #(.PORT(1'b1)) port_b (
    .clk_core, .rst_core, .in_word(word), .result_valid, .result,
    .cfg_mask(cfg_mask_b), .cfg_rate(cfg_rate_b), .cfg_toggle, .cfg_rate_toggle(cfg_rate_toggle_b),
    .capture_request(capture_request[1]), .capture_rate_drop(capture_rate_drop[1]),
    .capture_fifo_drop(capture_fifo_drop[1]), .clk_sdram, .rst_sdram,
    .rec_ready(rec_ready[1]), .rec_clear(rec_clear[1]), .rec_index(rec_index[1]),
    .rec_data(rec_data[1]), .rec_pop(rec_pop[1]));

  logic        csr_req = 0, csr_we = 0, csr_ack;
  logic [7:0]  csr_addr = 0;
  logic [31:0] csr_wdata = 0, csr_rdata;
  logic        capture_available, host_available, host_consume = 0;
  logic [5:0]  host_index = 0;
  logic [31:0] host_data;

  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [11:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  capture_sdram #(.INIT_CYCLES(150), .RING_SLOTS(2)) sdram_side (
    .clk_sdram, .rst_sdram,
    .cfg_mask_a, .cfg_mask_b, .cfg_rate_a, .cfg_rate_b, .cfg_toggle, .cfg_rate_toggle_a, .cfg_rate_toggle_b,
    .rec_ready_a(rec_ready[0]), .rec_clear_a(rec_clear[0]), .rec_index_a(rec_index[0]),
    .rec_data_a(rec_data[0]), .rec_pop_a(rec_pop[0]),
    .rec_ready_b(rec_ready[1]), .rec_clear_b(rec_clear[1]), .rec_index_b(rec_index[1]),
    .rec_data_b(rec_data[1]), .rec_pop_b(rec_pop[1]),
    .csr_req, .csr_we, .csr_addr, .csr_wdata, .csr_ack, .csr_rdata,
    .capture_available, .clk_sck, .host_index, .host_data, .host_available, .host_consume,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq);

  // Icarus gives no reliable $isunknown on a concatenation, so reduce a vector
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic check_known(string when);
    if (unknown({rec_pop[0], rec_pop[1], rec_ready[0], rec_ready[1], rec_clear[0], rec_clear[1]})) begin
      failures++; $display("FAIL unknowns: record FIFO handshake unknown %s", when);
    end
    if (unknown({capture_request[0], capture_request[1], capture_rate_drop[0], capture_rate_drop[1],
                    capture_fifo_drop[0], capture_fifo_drop[1]})) begin
      failures++; $display("FAIL unknowns: port counter pulses unknown %s", when);
    end
    if (unknown({cfg_mask_a, cfg_mask_b, cfg_rate_a, cfg_rate_b, cfg_toggle, cfg_rate_toggle_a, cfg_rate_toggle_b})) begin
      failures++; $display("FAIL unknowns: configuration unknown %s", when);
    end
    if (unknown({csr_ack, capture_available, host_available, host_data})) begin
      failures++; $display("FAIL unknowns: register port or host read unknown %s", when);
    end
    if (unknown({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm})) begin
      failures++; $display("FAIL unknowns: SDRAM command pins unknown %s", when);
    end
  endtask

  initial begin
    word = '0;
    result = '0;
    repeat (5) @(posedge clk_sdram);
    rst_core = 0;
    rst_sdram = 0;
    @(posedge clk_sdram);
    $display("unknowns: first cycle after the resets");
    check_known("in the first cycle after reset");

    // SCK runs only for a capture read, so its side is checked after two edges
    repeat (2) begin
      #8 clk_sck = 1;
      #8 clk_sck = 0;
    end
    check_known("after two SCK edges");

    repeat (400) @(posedge clk_sdram);
    $display("unknowns: after the SDRAM initialization");
    check_known("after the SDRAM initialization");

    @(posedge clk_sdram);
    csr_req <= 1; csr_addr <= 8'h10;
    @(posedge clk_sdram);
    csr_req <= 0;
    while (csr_ack !== 1'b1) @(posedge clk_sdram);
    if (csr_rdata !== 32'd0) begin
      failures++; $display("FAIL unknowns: RING_COUNT reads %h", csr_rdata);
    end

    if (failures == 0) $display("PASS unknowns");
    else               $display("FAIL unknowns: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #(200_000);
    $display("FAIL unknowns: timeout");
    $finish;
  end

endmodule
