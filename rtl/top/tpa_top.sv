// Analyzer top level

module tpa_top #(
  parameter bit UPGRADE = 1'b0
) (
  // 25 MHz oscillator
  input  wire        clk25,

  // link A, bank 6
  input  wire        lvds_a_clk,
  input  wire [17:0] lvds_a_data,

  // link B, bank 3
  input  wire        lvds_b_clk,
  input  wire [17:0] lvds_b_data,

  // SDRAM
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

  // quad-SPI target
  input  wire        qspi_sck,
  input  wire        qspi_cs_n,
  inout  wire [3:0]  qspi_io,
  output wire        qspi_irq_n
);

  // clocks and resets
  logic clk_ref, rst_ref;
  logic clk_core, rst_core;
  logic clk_track, rst_track;
  logic clk_reg, rst_reg;
  // register-bus reset with the CONTROL self-reset, for the link registers
  logic bus_reset;
  logic clk_sdram, rst_sdram;
  logic sys_pll_lock, mem_pll_lock;
  logic ctrl_core_reset, ctrl_track_reset, ctrl_sdram_reset;
  logic ctrl_retrain_a, ctrl_retrain_b;

  // CONTROL bit 5 resets the register-bus logic inside the host, so it does not
  // come back here.
  clocks clocks (
    .clk25(clk25),
    .ctrl_core_reset(ctrl_core_reset),
    .ctrl_track_reset(ctrl_track_reset),
    .ctrl_sdram_reset(ctrl_sdram_reset),
    .clk_ref(clk_ref),
    .rst_ref(rst_ref),
    .clk_core(clk_core),
    .rst_core(rst_core),
    .clk_track(clk_track),
    .rst_track(rst_track),
    .clk_reg(clk_reg),
    .rst_reg(rst_reg),
    .clk_sdram(clk_sdram),
    .rst_sdram(rst_sdram),
    .sys_pll_lock(sys_pll_lock),
    .mem_pll_lock(mem_pll_lock)
  );

  // links
  tpa_pkg::core_word_t core_word_a, core_word_b;
  logic link_up_a, link_up_b;
  logic [15:0] epoch_a, epoch_b;
  logic [31:0] lost_add_a, lost_add_b;
  logic link_a_csr_req, link_a_csr_we, link_a_csr_ack;
  logic [7:0] link_a_csr_addr;
  logic [31:0] link_a_csr_wdata, link_a_csr_rdata;
  logic link_b_csr_req, link_b_csr_we, link_b_csr_ack;
  logic [7:0] link_b_csr_addr;
  logic [31:0] link_b_csr_wdata, link_b_csr_rdata;

  link_port link_a (
    .lvds_clk(lvds_a_clk),
    .lvds_data(lvds_a_data),
    .clk_ref(clk_ref),
    .rst_ref(rst_ref),
    .clk_core(clk_core),
    .rst_core(rst_core),
    .core_word(core_word_a),
    .link_up(link_up_a),
    .epoch(epoch_a),
    .lost_add(lost_add_a),
    .clk_reg(clk_reg),
    .rst_reg(bus_reset),
    .retrain_req(ctrl_retrain_a),
    .csr_req(link_a_csr_req),
    .csr_we(link_a_csr_we),
    .csr_addr(link_a_csr_addr),
    .csr_wdata(link_a_csr_wdata),
    .csr_ack(link_a_csr_ack),
    .csr_rdata(link_a_csr_rdata)
  );

  link_port link_b (
    .lvds_clk(lvds_b_clk),
    .lvds_data(lvds_b_data),
    .clk_ref(clk_ref),
    .rst_ref(rst_ref),
    .clk_core(clk_core),
    .rst_core(rst_core),
    .core_word(core_word_b),
    .link_up(link_up_b),
    .epoch(epoch_b),
    .lost_add(lost_add_b),
    .clk_reg(clk_reg),
    .rst_reg(bus_reset),
    .retrain_req(ctrl_retrain_b),
    .csr_req(link_b_csr_req),
    .csr_we(link_b_csr_we),
    .csr_addr(link_b_csr_addr),
    .csr_wdata(link_b_csr_wdata),
    .csr_ack(link_b_csr_ack),
    .csr_rdata(link_b_csr_rdata)
  );

  // core paths
  logic result_valid_a, result_valid_b;
  tpa_pkg::frame_result_t result_a, result_b;
  logic snapshot;
  logic capture_request_a, capture_rate_drop_a, capture_fifo_drop_a;
  logic capture_request_b, capture_rate_drop_b, capture_fifo_drop_b;
  logic cnt_a_csr_req, cnt_a_csr_we, cnt_a_csr_ack;
  logic [7:0] cnt_a_csr_addr;
  logic [31:0] cnt_a_csr_wdata, cnt_a_csr_rdata;
  logic cnt_b_csr_req, cnt_b_csr_we, cnt_b_csr_ack;
  logic [7:0] cnt_b_csr_addr;
  logic [31:0] cnt_b_csr_wdata, cnt_b_csr_rdata;
  logic event_valid_a, event_valid_b;
  logic event_ready_a, event_ready_b;
  tpa_pkg::track_event_t event_data_a, event_data_b;

  // The link port reports no lost-frame count yet, so the counter input is zero.
  core_port core_a (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .in_word(core_word_a),
    .result_valid(result_valid_a),
    .result(result_a),
    .snapshot(snapshot),
    .capture_request(capture_request_a),
    .capture_rate_drop(capture_rate_drop_a),
    .capture_fifo_drop(capture_fifo_drop_a),
    .link_lost_add(lost_add_a),
    .csr_req(cnt_a_csr_req),
    .csr_we(cnt_a_csr_we),
    .csr_addr(cnt_a_csr_addr),
    .csr_wdata(cnt_a_csr_wdata),
    .csr_ack(cnt_a_csr_ack),
    .csr_rdata(cnt_a_csr_rdata),
    .clk_track(clk_track),
    .rst_track(rst_track),
    .event_valid(event_valid_a),
    .event_ready(event_ready_a),
    .event_data(event_data_a)
  );

  core_port core_b (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .in_word(core_word_b),
    .result_valid(result_valid_b),
    .result(result_b),
    .snapshot(snapshot),
    .capture_request(capture_request_b),
    .capture_rate_drop(capture_rate_drop_b),
    .capture_fifo_drop(capture_fifo_drop_b),
    .link_lost_add(lost_add_b),
    .csr_req(cnt_b_csr_req),
    .csr_we(cnt_b_csr_we),
    .csr_addr(cnt_b_csr_addr),
    .csr_wdata(cnt_b_csr_wdata),
    .csr_ack(cnt_b_csr_ack),
    .csr_rdata(cnt_b_csr_rdata),
    .clk_track(clk_track),
    .rst_track(rst_track),
    .event_valid(event_valid_b),
    .event_ready(event_ready_b),
    .event_data(event_data_b)
  );

  // capture engines
  logic [8:0] cfg_mask_a, cfg_mask_b;
  logic [19:0] cfg_rate_a, cfg_rate_b;
  logic cfg_toggle, cfg_rate_toggle_a, cfg_rate_toggle_b;
  logic rec_ready_a, rec_clear_a, rec_pop_a;
  logic rec_ready_b, rec_clear_b, rec_pop_b;
  logic [5:0] rec_index_a, rec_index_b;
  logic [31:0] rec_data_a, rec_data_b;

  capture_port #(.PORT(1'b0)) capture_a (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .in_word(core_word_a),
    .result_valid(result_valid_a),
    .result(result_a),
    .cfg_mask(cfg_mask_a),
    .cfg_rate(cfg_rate_a),
    .cfg_toggle(cfg_toggle),
    .cfg_rate_toggle(cfg_rate_toggle_a),
    .capture_request(capture_request_a),
    .capture_rate_drop(capture_rate_drop_a),
    .capture_fifo_drop(capture_fifo_drop_a),
    .clk_sdram(clk_sdram),
    .rst_sdram(rst_sdram),
    .rec_ready(rec_ready_a),
    .rec_clear(rec_clear_a),
    .rec_index(rec_index_a),
    .rec_data(rec_data_a),
    .rec_pop(rec_pop_a)
  );

  capture_port #(.PORT(1'b1)) capture_b (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .in_word(core_word_b),
    .result_valid(result_valid_b),
    .result(result_b),
    .cfg_mask(cfg_mask_b),
    .cfg_rate(cfg_rate_b),
    .cfg_toggle(cfg_toggle),
    .cfg_rate_toggle(cfg_rate_toggle_b),
    .capture_request(capture_request_b),
    .capture_rate_drop(capture_rate_drop_b),
    .capture_fifo_drop(capture_fifo_drop_b),
    .clk_sdram(clk_sdram),
    .rst_sdram(rst_sdram),
    .rec_ready(rec_ready_b),
    .rec_clear(rec_clear_b),
    .rec_index(rec_index_b),
    .rec_data(rec_data_b),
    .rec_pop(rec_pop_b)
  );

  // capture ring and SDRAM
  logic cap_csr_req, cap_csr_we, cap_csr_ack;
  logic [7:0] cap_csr_addr;
  logic [31:0] cap_csr_wdata, cap_csr_rdata;
  logic capture_available;
  logic [5:0] cap_rd_index;
  logic [31:0] cap_rd_word;
  logic cap_available, cap_consume;
  logic memtest_command_valid, memtest_command_abort, memtest_report_valid, memtest_report_pass;
  logic memtest_report_ready, memtest_mode;

  capture_sdram capture_sdram (
    .clk_sdram(clk_sdram),
    .rst_sdram(rst_sdram),
    .cfg_mask_a(cfg_mask_a),
    .cfg_mask_b(cfg_mask_b),
    .cfg_rate_a(cfg_rate_a),
    .cfg_rate_b(cfg_rate_b),
    .cfg_toggle(cfg_toggle),
    .cfg_rate_toggle_a(cfg_rate_toggle_a),
    .cfg_rate_toggle_b(cfg_rate_toggle_b),
    .rec_ready_a(rec_ready_a),
    .rec_clear_a(rec_clear_a),
    .rec_index_a(rec_index_a),
    .rec_data_a(rec_data_a),
    .rec_pop_a(rec_pop_a),
    .rec_ready_b(rec_ready_b),
    .rec_clear_b(rec_clear_b),
    .rec_index_b(rec_index_b),
    .rec_data_b(rec_data_b),
    .rec_pop_b(rec_pop_b),
    .csr_req(cap_csr_req),
    .csr_we(cap_csr_we),
    .csr_addr(cap_csr_addr),
    .csr_wdata(cap_csr_wdata),
    .csr_ack(cap_csr_ack),
    .csr_rdata(cap_csr_rdata),
    .memtest_command_valid(memtest_command_valid),
    .memtest_command_abort(memtest_command_abort),
    .memtest_report_valid(memtest_report_valid),
    .memtest_report_pass(memtest_report_pass),
    .memtest_report_ready(memtest_report_ready),
    .memtest_mode(memtest_mode),
    .capture_available(capture_available),
    .clk_sck(qspi_sck),
    .host_index(cap_rd_index),
    .host_data(cap_rd_word),
    .host_available(cap_available),
    .host_consume(cap_consume),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm),
    .sdram_dq(sdram_dq)
  );

  // stream trackers
  logic [6:0][31:0] hist_edges_a, hist_edges_b;
  logic stream_a_op_valid, stream_a_op_ready, stream_b_op_valid, stream_b_op_ready;
  logic [3:0] stream_a_op_code, stream_b_op_code;
  logic [10:0] stream_a_op_stream, stream_b_op_stream;
  logic stream_a_reply_valid, stream_b_reply_valid;
  tpa_pkg::stream_record_t stream_a_reply_record, stream_b_reply_record;
  logic [5:0] stream_a_reply_pending, stream_b_reply_pending;
  logic stream_a_reply_empty, stream_b_reply_empty;
  logic [7:0][26:0] stream_a_reply_bins, stream_b_reply_bins;
  logic stream_a_sweep_busy, stream_b_sweep_busy;

  tracker_port #(.UPGRADE(UPGRADE)) tracker_a (
    .clk_track(clk_track),
    .rst_track(rst_track),
    .event_valid(event_valid_a),
    .event_ready(event_ready_a),
    .event_data(event_data_a),
    .op_valid(stream_a_op_valid),
    .op_ready(stream_a_op_ready),
    .op_code(stream_a_op_code),
    .op_stream(stream_a_op_stream),
    .sweep_busy(stream_a_sweep_busy),
    .reply_valid(stream_a_reply_valid),
    .reply_record(stream_a_reply_record),
    .reply_pending(stream_a_reply_pending),
    .reply_empty(stream_a_reply_empty),
    .reply_bins(stream_a_reply_bins),
    .hist_edges(hist_edges_a)
  );

  tracker_port #(.UPGRADE(UPGRADE)) tracker_b (
    .clk_track(clk_track),
    .rst_track(rst_track),
    .event_valid(event_valid_b),
    .event_ready(event_ready_b),
    .event_data(event_data_b),
    .op_valid(stream_b_op_valid),
    .op_ready(stream_b_op_ready),
    .op_code(stream_b_op_code),
    .op_stream(stream_b_op_stream),
    .sweep_busy(stream_b_sweep_busy),
    .reply_valid(stream_b_reply_valid),
    .reply_record(stream_b_reply_record),
    .reply_pending(stream_b_reply_pending),
    .reply_empty(stream_b_reply_empty),
    .reply_bins(stream_b_reply_bins),
    .hist_edges(hist_edges_b)
  );

  // host interface
  logic [3:0] qspi_io_out;
  logic qspi_io_oe;

  // drive the quad-SPI data pins only while the target answers
  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bzzzz;

  // The link ports keep their registers in the register-bus clock, so the
  // host's link bridges run on that clock too.
  host_top #(.UPGRADE(UPGRADE)) host (
    .qspi_sck(qspi_sck),
    .qspi_cs_n(qspi_cs_n),
    .qspi_io_in(qspi_io),
    .qspi_io_out(qspi_io_out),
    .qspi_io_oe(qspi_io_oe),
    .qspi_irq_n(qspi_irq_n),
    .clk_reg(clk_reg),
    .rst_reg(rst_reg),
    .ctrl_core_reset(ctrl_core_reset),
    .ctrl_track_reset(ctrl_track_reset),
    .ctrl_sdram_reset(ctrl_sdram_reset),
    .ctrl_retrain_a(ctrl_retrain_a),
    .ctrl_retrain_b(ctrl_retrain_b),
    .link_up_a(link_up_a),
    .link_up_b(link_up_b),
    .sys_pll_lock(sys_pll_lock),
    .mem_pll_lock(mem_pll_lock),
    .clk_link_a(clk_reg),
    .rst_link_a(rst_reg),
    .link_a_csr_req(link_a_csr_req),
    .link_a_csr_we(link_a_csr_we),
    .link_a_csr_addr(link_a_csr_addr),
    .link_a_csr_wdata(link_a_csr_wdata),
    .link_a_csr_ack(link_a_csr_ack),
    .link_a_csr_rdata(link_a_csr_rdata),
    .clk_link_b(clk_reg),
    .rst_link_b(rst_reg),
    .link_b_csr_req(link_b_csr_req),
    .link_b_csr_we(link_b_csr_we),
    .link_b_csr_addr(link_b_csr_addr),
    .link_b_csr_wdata(link_b_csr_wdata),
    .link_b_csr_ack(link_b_csr_ack),
    .link_b_csr_rdata(link_b_csr_rdata),
    .clk_core(clk_core),
    .rst_core(rst_core),
    .cnt_a_csr_req(cnt_a_csr_req),
    .cnt_a_csr_we(cnt_a_csr_we),
    .cnt_a_csr_addr(cnt_a_csr_addr),
    .cnt_a_csr_wdata(cnt_a_csr_wdata),
    .cnt_a_csr_ack(cnt_a_csr_ack),
    .cnt_a_csr_rdata(cnt_a_csr_rdata),
    .cnt_b_csr_req(cnt_b_csr_req),
    .cnt_b_csr_we(cnt_b_csr_we),
    .cnt_b_csr_addr(cnt_b_csr_addr),
    .cnt_b_csr_wdata(cnt_b_csr_wdata),
    .cnt_b_csr_ack(cnt_b_csr_ack),
    .cnt_b_csr_rdata(cnt_b_csr_rdata),
    .snapshot(snapshot),
    .clk_sdram(clk_sdram),
    .rst_sdram(rst_sdram),
    .cap_csr_req(cap_csr_req),
    .cap_csr_we(cap_csr_we),
    .cap_csr_addr(cap_csr_addr),
    .cap_csr_wdata(cap_csr_wdata),
    .cap_csr_ack(cap_csr_ack),
    .cap_csr_rdata(cap_csr_rdata),
    .cap_rd_index(cap_rd_index),
    .cap_rd_word(cap_rd_word),
    .cap_available(cap_available),
    .cap_consume(cap_consume),
    .memtest_command_valid(memtest_command_valid),
    .memtest_command_abort(memtest_command_abort),
    .memtest_report_valid(memtest_report_valid),
    .memtest_report_pass(memtest_report_pass),
    .memtest_report_ready(memtest_report_ready),
    .memtest_mode(memtest_mode),
    .clk_track(clk_track),
    .rst_track(rst_track),
    .stream_a_op_valid(stream_a_op_valid),
    .stream_a_op_ready(stream_a_op_ready),
    .stream_a_op_code(stream_a_op_code),
    .stream_a_op_stream(stream_a_op_stream),
    .stream_a_reply_valid(stream_a_reply_valid),
    .stream_a_reply_record(stream_a_reply_record),
    .stream_a_reply_pending(stream_a_reply_pending),
    .stream_a_reply_empty(stream_a_reply_empty),
    .stream_a_reply_bins(stream_a_reply_bins),
    .stream_a_sweep_busy(stream_a_sweep_busy),
    .stream_b_op_valid(stream_b_op_valid),
    .stream_b_op_ready(stream_b_op_ready),
    .stream_b_op_code(stream_b_op_code),
    .stream_b_op_stream(stream_b_op_stream),
    .stream_b_reply_valid(stream_b_reply_valid),
    .stream_b_reply_record(stream_b_reply_record),
    .stream_b_reply_pending(stream_b_reply_pending),
    .stream_b_reply_empty(stream_b_reply_empty),
    .stream_b_reply_bins(stream_b_reply_bins),
    .stream_b_sweep_busy(stream_b_sweep_busy),
    .hist_edges_a(hist_edges_a),
    .hist_edges_b(hist_edges_b),
    .bus_reset(bus_reset)
  );

  // The host takes the head record's presence from the SCK side, and the epoch
  // already travels in every core word, so these outputs have no consumer.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{epoch_a, epoch_b, capture_available};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
