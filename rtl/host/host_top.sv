// Host interface

module host_top #(
  parameter bit UPGRADE = 1'b0
) (
  // quad-SPI pins
  input  logic                            qspi_sck,
  // CS_N resets the SCK side and is also synchronized into the register bus
  /* verilator lint_off SYNCASYNCNET */
  input  logic                            qspi_cs_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [3:0]                      qspi_io_in,
  output logic [3:0]                      qspi_io_out,
  output logic                            qspi_io_oe,
  output logic                            qspi_irq_n,

  // register bus
  input  logic                            clk_reg,
  input  logic                            rst_reg,

  // domain controls, register-bus clock
  output logic                            ctrl_core_reset,
  output logic                            ctrl_track_reset,
  output logic                            ctrl_sdram_reset,
  output logic                            ctrl_retrain_a,
  output logic                            ctrl_retrain_b,

  // status levels, any clock
  input  logic                            link_up_a,
  input  logic                            link_up_b,
  input  logic                            sys_pll_lock,
  input  logic                            mem_pll_lock,

  // link A registers, link A word clock
  input  logic                            clk_link_a,
  input  logic                            rst_link_a,
  output logic                            link_a_csr_req,
  output logic                            link_a_csr_we,
  output logic [7:0]                      link_a_csr_addr,
  output logic [31:0]                     link_a_csr_wdata,
  input  logic                            link_a_csr_ack,
  input  logic [31:0]                     link_a_csr_rdata,

  // link B registers, link B word clock
  input  logic                            clk_link_b,
  input  logic                            rst_link_b,
  output logic                            link_b_csr_req,
  output logic                            link_b_csr_we,
  output logic [7:0]                      link_b_csr_addr,
  output logic [31:0]                     link_b_csr_wdata,
  input  logic                            link_b_csr_ack,
  input  logic [31:0]                     link_b_csr_rdata,

  // port counters, core clock
  input  logic                            clk_core,
  input  logic                            rst_core,
  output logic                            cnt_a_csr_req,
  output logic                            cnt_a_csr_we,
  output logic [7:0]                      cnt_a_csr_addr,
  output logic [31:0]                     cnt_a_csr_wdata,
  input  logic                            cnt_a_csr_ack,
  input  logic [31:0]                     cnt_a_csr_rdata,
  output logic                            cnt_b_csr_req,
  output logic                            cnt_b_csr_we,
  output logic [7:0]                      cnt_b_csr_addr,
  output logic [31:0]                     cnt_b_csr_wdata,
  input  logic                            cnt_b_csr_ack,
  input  logic [31:0]                     cnt_b_csr_rdata,
  output logic                            snapshot,

  // capture registers, SDRAM clock
  input  logic                            clk_sdram,
  input  logic                            rst_sdram,
  output logic                            cap_csr_req,
  output logic                            cap_csr_we,
  output logic [7:0]                      cap_csr_addr,
  output logic [31:0]                     cap_csr_wdata,
  input  logic                            cap_csr_ack,
  input  logic [31:0]                     cap_csr_rdata,

  // capture head record, SCK clock
  output logic [5:0]                      cap_rd_index,
  input  logic [31:0]                     cap_rd_word,
  input  logic                            cap_available,
  output logic                            cap_consume,

  // SDRAM test command and end message, SDRAM clock
  output logic                            memtest_command_valid,
  output logic                            memtest_command_abort,
  input  logic                            memtest_report_valid = 1'b0,
  input  logic                            memtest_report_pass = 1'b0,
  output logic                            memtest_report_ready,
  input  logic                            memtest_mode = 1'b0,

  // stream operations, tracker clock
  input  logic                            clk_track,
  input  logic                            rst_track,
  output logic                            stream_a_op_valid,
  input  logic                            stream_a_op_ready,
  output logic [3:0]                      stream_a_op_code,
  output logic [10:0]                     stream_a_op_stream,
  input  logic                            stream_a_reply_valid,
  input  tpa_pkg::stream_record_t         stream_a_reply_record,
  input  logic [5:0]                      stream_a_reply_pending,
  input  logic                            stream_a_reply_empty,
  input  logic [7:0][26:0]                stream_a_reply_bins,
  input  logic                            stream_a_sweep_busy,
  output logic                            stream_b_op_valid,
  input  logic                            stream_b_op_ready,
  output logic [3:0]                      stream_b_op_code,
  output logic [10:0]                     stream_b_op_stream,
  input  logic                            stream_b_reply_valid,
  input  tpa_pkg::stream_record_t         stream_b_reply_record,
  input  logic [5:0]                      stream_b_reply_pending,
  input  logic                            stream_b_reply_empty,
  input  logic [7:0][26:0]                stream_b_reply_bins,
  input  logic                            stream_b_sweep_busy,

  // histogram edges E1 to E7, in the tracker clock
  output logic [6:0][31:0]                hist_edges_a,
  output logic [6:0][31:0]                hist_edges_b,

  // register-bus reset with the CONTROL self-reset, for the link registers
  output logic                            bus_reset
);

  // register-bus reset, with the CONTROL self-reset
  logic       rst_bus;
  logic       bus_reset_request;
  /* verilator lint_off PROCASSINIT */
  logic [4:0] bus_reset_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_reg or posedge rst_reg) begin
    if (rst_reg) bus_reset_count <= '0;
    else if (bus_reset_request) bus_reset_count <= 5'd16;
    else if (bus_reset_count != 5'd0) bus_reset_count <= bus_reset_count - 1'b1;
  end

  reset_sync bus_reset_sync (.clk(clk_reg), .rst_in(rst_reg || bus_reset_count != 5'd0), .rst(rst_bus));

  assign bus_reset = rst_bus;

  // flip an epoch at every release of the register-bus reset, for the SCK side
  /* verilator lint_off PROCASSINIT */
  logic bus_primed      = 1'b0;
  logic bus_primed_last = 1'b0;
  logic reset_epoch     = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_reg or posedge rst_bus) begin
    if (rst_bus) bus_primed <= 1'b0;
    else         bus_primed <= 1'b1;
  end

  always_ff @(posedge clk_reg) begin
    bus_primed_last <= bus_primed;
    if (bus_primed && !bus_primed_last) reset_epoch <= !reset_epoch;
  end

  // quad-SPI target
  logic        access_error;
  logic [3:0]  access_error_gen;
  logic        report_toggle;
  logic        report_access_error;
  logic [3:0]  report_gen;
  logic [3:0]  wq_wptr;
  logic [3:0]  wq_rptr;
  logic [2:0]  wq_raddr;
  logic [46:0] wq_rdata;
  logic        rd_toggle;
  logic [31:0] rd_addr;
  logic [4:0]  rd_taken;
  logic        ring_we;
  logic [3:0]  ring_waddr;
  logic [32:0] ring_wdata;
  logic [4:0]  ring_count;

  host_qspi qspi (
    .sck(qspi_sck), .cs_n(qspi_cs_n), .io_in(qspi_io_in), .io_out(qspi_io_out), .io_oe(qspi_io_oe),
    .ready(!rst_bus), .reset_epoch(reset_epoch), .access_error(access_error), .access_error_gen(access_error_gen),
    .report_toggle(report_toggle), .report_access_error(report_access_error), .report_gen(report_gen),
    .wq_wptr(wq_wptr), .wq_rptr(wq_rptr), .wq_raddr(wq_raddr), .wq_rdata(wq_rdata),
    .rd_toggle(rd_toggle), .rd_addr(rd_addr), .rd_taken(rd_taken),
    .clk_reg(clk_reg), .ring_we(ring_we), .ring_waddr(ring_waddr), .ring_wdata(ring_wdata),
    .ring_count(ring_count),
    .cap_rd_index(cap_rd_index), .cap_rd_word(cap_rd_word), .cap_available(cap_available),
    .cap_consume(cap_consume));

  // register-bus master
  logic        bus_req;
  logic        bus_cancel;
  logic        bus_flush;
  logic        bus_park;
  logic        bus_prefetch;
  logic [31:6] prefetch_addr;
  logic        write_error;
  // only the window bits of the next read address are decoded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] next_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        next_bridged;
  logic        bus_we;
  logic [31:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic        bus_err;
  logic [31:0] bus_rdata;

  host_master master (
    .clk_reg(clk_reg), .rst_reg(rst_bus),
    .cs_n(qspi_cs_n), .wq_wptr(wq_wptr), .wq_rptr(wq_rptr), .wq_raddr(wq_raddr), .wq_rdata(wq_rdata),
    .rd_toggle(rd_toggle), .rd_addr(rd_addr), .rd_taken(rd_taken),
    .ring_we(ring_we), .ring_waddr(ring_waddr), .ring_wdata(ring_wdata), .ring_count(ring_count),
    .report_toggle(report_toggle), .report_access_error(report_access_error), .report_gen(report_gen),
    .access_error(access_error), .access_error_gen(access_error_gen),
    .next_addr(next_addr), .next_bridged(next_bridged), .bus_cancel(bus_cancel), .bus_flush(bus_flush), .bus_park(bus_park),
    .bus_prefetch(bus_prefetch), .prefetch_addr(prefetch_addr),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_err(bus_err), .bus_rdata(bus_rdata), .write_error(write_error));

  // decode the windows
  logic sel_link_a, sel_link_b, sel_cnt_a, sel_cnt_b, sel_stream, sel_cap, sel_regs;

  // Each link bridge also serves its link's eye window (0x0180 for link A,
  // 0x01C0 for link B) at unit offsets 0x80 to 0xBF, EYE_CMD reads included.
  // The late EYE_CMD word of release 1.2 came from a single read that met the
  // bridge still busy with the previous transaction's read-ahead, not from
  // the window crossing, and the read-ahead is now parked when CS_N rises.
  logic sel_eye_a, sel_eye_b;

  assign sel_eye_a  = bus_addr[31:6] == 26'h6;
  assign sel_eye_b  = bus_addr[31:6] == 26'h7;
  assign sel_link_a = bus_addr[31:6] == 26'h4 || sel_eye_a;
  assign sel_link_b = bus_addr[31:6] == 26'h5 || sel_eye_b;
  assign sel_cnt_a  = bus_addr[31:8] == 24'h10;
  assign sel_cnt_b  = bus_addr[31:8] == 24'h11;
  assign sel_stream = bus_addr[31:9] == 23'h10;
  assign sel_cap    = bus_addr[31:8] == 24'h30;
  assign sel_regs   = !(sel_link_a || sel_link_b || sel_cnt_a || sel_cnt_b || sel_stream || sel_cap);

  assign next_bridged = next_addr[31:7] == 25'h2 || next_addr[31:7] == 25'h3 ||
                        next_addr[31:9] == 23'h8 ||
                        next_addr[31:8] == 24'h30;

  // prefetch into the window that starts at prefetch_addr, if it is bridged
  logic pf_link_a, pf_link_b, pf_cnt_a, pf_cnt_b, pf_cap;

  assign pf_link_a = bus_prefetch && (prefetch_addr[31:6] == 26'h4 || prefetch_addr[31:6] == 26'h6);
  assign pf_link_b = bus_prefetch && (prefetch_addr[31:6] == 26'h5 || prefetch_addr[31:6] == 26'h7);
  assign pf_cnt_a  = bus_prefetch && prefetch_addr[31:6] == 26'h40;
  assign pf_cnt_b  = bus_prefetch && prefetch_addr[31:6] == 26'h44;
  assign pf_cap    = bus_prefetch && prefetch_addr[31:6] == 26'hC0;

  logic        regs_ack, stream_ack;
  logic [31:0] regs_rdata, stream_rdata;
  logic [4:0]  bridge_ack, bridge_err, bridge_write_error;
  logic [31:0] bridge_rdata [5];

  assign bus_ack     = regs_ack || stream_ack || |bridge_ack;
  assign bus_err     = |bridge_err;
  assign write_error = |bridge_write_error;
  assign bus_rdata = regs_rdata | stream_rdata | bridge_rdata[0] | bridge_rdata[1] |
                     bridge_rdata[2] | bridge_rdata[3] | bridge_rdata[4];

  // general registers
  logic snapshot_toggle;
  logic bus_memtest_valid, bus_memtest_abort, bus_memtest_ready, bus_report_valid, bus_report_pass;
  logic [6:0][31:0] bus_edges_a, bus_edges_b;
  logic edges_idle_a, edges_idle_b, edges_hold_a, edges_hold_b;

  host_regs #(.UPGRADE(UPGRADE)) regs (
    .clk_reg(clk_reg), .rst_reg(rst_bus),
    .bus_req(bus_req && sel_regs), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(regs_ack), .bus_rdata(regs_rdata),
    .link_up_a(link_up_a), .link_up_b(link_up_b), .sys_pll_lock(sys_pll_lock),
    .mem_pll_lock(mem_pll_lock), .core_in_reset(rst_core), .track_in_reset(rst_track),
    .sdram_in_reset(rst_sdram), .sweep_busy_a(stream_a_sweep_busy),
    .sweep_busy_b(stream_b_sweep_busy), .cap_available(cap_available),
    .ctrl_core_reset(ctrl_core_reset), .ctrl_track_reset(ctrl_track_reset),
    .ctrl_sdram_reset(ctrl_sdram_reset), .ctrl_retrain_a(ctrl_retrain_a),
    .ctrl_retrain_b(ctrl_retrain_b), .bus_reset_request(bus_reset_request),
    .snapshot_toggle(snapshot_toggle), .irq_n(qspi_irq_n),
    .memtest_mode(memtest_mode), .memtest_command_valid(bus_memtest_valid),
    .memtest_command_abort(bus_memtest_abort), .memtest_command_ready(bus_memtest_ready),
    .memtest_report_valid(bus_report_valid), .memtest_report_pass(bus_report_pass),
    .hist_edges_a(bus_edges_a), .hist_edges_b(bus_edges_b), .edges_idle_a(edges_idle_a),
    .edges_idle_b(edges_idle_b), .edges_hold_a(edges_hold_a), .edges_hold_b(edges_hold_b));

  // Copy the histogram edges into the tracker clock as one word per port, and
  // copy them again as soon as each transfer ends. A copy lost to a reset of
  // either side is then replaced within a few register-bus cycles, while the
  // tracker still wipes its records. The copies take the edge registers
  // without a held word of their own, and pause while written edges wait to
  // move into those registers.
  generate
    if (UPGRADE) begin : g_edge_copy
      /* verilator lint_off PINCONNECTEMPTY */
      handshake_sync #(.WIDTH(224), .HOLD(1'b0)) edge_copy_a (
        .src_clk(clk_reg), .src_rst(rst_bus), .src_valid(!edges_hold_a), .src_data(bus_edges_a), .src_ready(edges_idle_a),
        .dst_clk(clk_track), .dst_rst(rst_track), .dst_valid(), .dst_data(hist_edges_a));

      handshake_sync #(.WIDTH(224), .HOLD(1'b0)) edge_copy_b (
        .src_clk(clk_reg), .src_rst(rst_bus), .src_valid(!edges_hold_b), .src_data(bus_edges_b), .src_ready(edges_idle_b),
        .dst_clk(clk_track), .dst_rst(rst_track), .dst_valid(), .dst_data(hist_edges_b));
      /* verilator lint_on PINCONNECTEMPTY */
    end else begin : g_no_edge_copy
      assign edges_idle_a = 1'b1;
      assign edges_idle_b = 1'b1;
      /* verilator lint_off UNUSEDSIGNAL */
      logic unused_edges;
      /* verilator lint_on UNUSEDSIGNAL */
      assign unused_edges = ^{bus_edges_a, bus_edges_b, edges_hold_a, edges_hold_b};
      assign hist_edges_a = '0;
      assign hist_edges_b = '0;
    end
  endgenerate

  // stream access
  host_stream #(.UPGRADE(UPGRADE)) stream (
    .clk_reg(clk_reg), .rst_reg(rst_bus),
    .bus_req(bus_req && sel_stream), .bus_we(bus_we), .bus_addr(bus_addr[8:0]),
    .bus_wdata(bus_wdata), .bus_ack(stream_ack), .bus_rdata(stream_rdata),
    .clk_track(clk_track), .rst_track(rst_track),
    .a_op_valid(stream_a_op_valid), .a_op_ready(stream_a_op_ready), .a_op_code(stream_a_op_code),
    .a_op_stream(stream_a_op_stream), .a_reply_valid(stream_a_reply_valid),
    .a_reply_record(stream_a_reply_record), .a_reply_pending(stream_a_reply_pending),
    .a_reply_empty(stream_a_reply_empty), .a_reply_bins(stream_a_reply_bins),
    .b_op_valid(stream_b_op_valid), .b_op_ready(stream_b_op_ready), .b_op_code(stream_b_op_code),
    .b_op_stream(stream_b_op_stream), .b_reply_valid(stream_b_reply_valid),
    .b_reply_record(stream_b_reply_record), .b_reply_pending(stream_b_reply_pending),
    .b_reply_empty(stream_b_reply_empty), .b_reply_bins(stream_b_reply_bins));

  // bridges to the units
  host_bridge link_a_bridge (
    .clk_reg(clk_reg), .rst_reg(rst_bus), .bus_cancel(bus_cancel), .bus_flush(bus_flush), .bus_park(bus_park), .bus_req(bus_req && sel_link_a), .bus_we(bus_we),
    .bus_addr({bus_addr[7], 1'b0, bus_addr[5:0]}), .bus_wdata(bus_wdata), .bus_ack(bridge_ack[0]),
    .bus_err(bridge_err[0]), .bus_rdata(bridge_rdata[0]),
    .bus_prefetch(pf_link_a), .prefetch_addr({prefetch_addr[7], 7'h0}), .write_error(bridge_write_error[0]),
    .clk_unit(clk_link_a), .rst_unit(rst_link_a), .csr_req(link_a_csr_req),
    .csr_we(link_a_csr_we), .csr_addr(link_a_csr_addr), .csr_wdata(link_a_csr_wdata),
    .csr_ack(link_a_csr_ack), .csr_rdata(link_a_csr_rdata));

  host_bridge link_b_bridge (
    .clk_reg(clk_reg), .rst_reg(rst_bus), .bus_cancel(bus_cancel), .bus_flush(bus_flush), .bus_park(bus_park), .bus_req(bus_req && sel_link_b), .bus_we(bus_we),
    .bus_addr({bus_addr[7], 1'b0, bus_addr[5:0]}), .bus_wdata(bus_wdata), .bus_ack(bridge_ack[1]),
    .bus_err(bridge_err[1]), .bus_rdata(bridge_rdata[1]),
    .bus_prefetch(pf_link_b), .prefetch_addr({prefetch_addr[7], 7'h0}), .write_error(bridge_write_error[1]),
    .clk_unit(clk_link_b), .rst_unit(rst_link_b), .csr_req(link_b_csr_req),
    .csr_we(link_b_csr_we), .csr_addr(link_b_csr_addr), .csr_wdata(link_b_csr_wdata),
    .csr_ack(link_b_csr_ack), .csr_rdata(link_b_csr_rdata));

  host_bridge cnt_a_bridge (
    .clk_reg(clk_reg), .rst_reg(rst_bus), .bus_cancel(bus_cancel), .bus_flush(bus_flush), .bus_park(bus_park), .bus_req(bus_req && sel_cnt_a), .bus_we(bus_we),
    .bus_addr(bus_addr[7:0]), .bus_wdata(bus_wdata), .bus_ack(bridge_ack[2]),
    .bus_err(bridge_err[2]), .bus_rdata(bridge_rdata[2]),
    .bus_prefetch(pf_cnt_a), .prefetch_addr(8'h0), .write_error(bridge_write_error[2]),
    .clk_unit(clk_core), .rst_unit(rst_core), .csr_req(cnt_a_csr_req),
    .csr_we(cnt_a_csr_we), .csr_addr(cnt_a_csr_addr), .csr_wdata(cnt_a_csr_wdata),
    .csr_ack(cnt_a_csr_ack), .csr_rdata(cnt_a_csr_rdata));

  host_bridge cnt_b_bridge (
    .clk_reg(clk_reg), .rst_reg(rst_bus), .bus_cancel(bus_cancel), .bus_flush(bus_flush), .bus_park(bus_park), .bus_req(bus_req && sel_cnt_b), .bus_we(bus_we),
    .bus_addr(bus_addr[7:0]), .bus_wdata(bus_wdata), .bus_ack(bridge_ack[3]),
    .bus_err(bridge_err[3]), .bus_rdata(bridge_rdata[3]),
    .bus_prefetch(pf_cnt_b), .prefetch_addr(8'h0), .write_error(bridge_write_error[3]),
    .clk_unit(clk_core), .rst_unit(rst_core), .csr_req(cnt_b_csr_req),
    .csr_we(cnt_b_csr_we), .csr_addr(cnt_b_csr_addr), .csr_wdata(cnt_b_csr_wdata),
    .csr_ack(cnt_b_csr_ack), .csr_rdata(cnt_b_csr_rdata));

  host_bridge cap_bridge (
    .clk_reg(clk_reg), .rst_reg(rst_bus), .bus_cancel(bus_cancel), .bus_flush(bus_flush), .bus_park(bus_park), .bus_req(bus_req && sel_cap), .bus_we(bus_we),
    .bus_addr(bus_addr[7:0]), .bus_wdata(bus_wdata), .bus_ack(bridge_ack[4]),
    .bus_err(bridge_err[4]), .bus_rdata(bridge_rdata[4]),
    .bus_prefetch(pf_cap), .prefetch_addr(8'h0), .write_error(bridge_write_error[4]),
    .clk_unit(clk_sdram), .rst_unit(rst_sdram), .csr_req(cap_csr_req),
    .csr_we(cap_csr_we), .csr_addr(cap_csr_addr), .csr_wdata(cap_csr_wdata),
    .csr_ack(cap_csr_ack), .csr_rdata(cap_csr_rdata));

  // SDRAM test start or abort to the SDRAM clock, and the end message back
  handshake_sync #(.WIDTH(1)) memtest_command_sync (
    .src_clk(clk_reg), .src_rst(rst_bus), .src_valid(bus_memtest_valid), .src_data(bus_memtest_abort),
    .src_ready(bus_memtest_ready),
    .dst_clk(clk_sdram), .dst_rst(rst_sdram), .dst_valid(memtest_command_valid),
    .dst_data(memtest_command_abort));

  handshake_sync #(.WIDTH(1)) memtest_report_sync (
    .src_clk(clk_sdram), .src_rst(rst_sdram), .src_valid(memtest_report_valid), .src_data(memtest_report_pass),
    .src_ready(memtest_report_ready),
    .dst_clk(clk_reg), .dst_rst(rst_bus), .dst_valid(bus_report_valid), .dst_data(bus_report_pass));

  // Deliver the snapshot as one core-clock pulse on one wire, so both ports'
  // counters take it in the same cycle.
  logic snapshot_seen;
  logic snapshot_last;

  sync_bit snapshot_sync (.clk(clk_core), .rst(1'b0), .d(snapshot_toggle), .q(snapshot_seen));

  always_ff @(posedge clk_core) snapshot_last <= snapshot_seen;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) snapshot <= 1'b0;
    else          snapshot <= snapshot_seen != snapshot_last;
  end

endmodule
