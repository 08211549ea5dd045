// Host interface testbench

`timescale 1ns / 1ps

module host_tb #(
  parameter bit UPGRADE = 1'b0
);

  localparam logic [31:0] ID = 32'h5450_4131;

  // clocks
  logic clk_reg = 0, clk_link_a = 0, clk_link_b = 0, clk_core = 0, clk_track = 0, clk_sdram = 0;
  always #10.000 clk_reg    = ~clk_reg;
  always #5.833  clk_link_a = ~clk_link_a;
  logic link_b_running = 1;
  always #5.851  if (link_b_running) clk_link_b = ~clk_link_b;
  always #5.333  clk_core   = ~clk_core;
  always #6.667  clk_track  = ~clk_track;
  always #5.000  clk_sdram  = ~clk_sdram;

  // resets, asserted at once and released on the domain's clock
  logic reg_reset_in = 1, link_a_reset_in = 1, link_b_reset_in = 1, core_reset_in = 1;
  logic track_reset_in = 1, sdram_reset_in = 1;
  logic rst_reg, rst_link_a, rst_link_b, rst_core, rst_track, rst_sdram;

  reset_sync reg_rs    (.clk(clk_reg),    .rst_in(reg_reset_in),    .rst(rst_reg));
  reset_sync link_a_rs (.clk(clk_link_a), .rst_in(link_a_reset_in), .rst(rst_link_a));
  reset_sync link_b_rs (.clk(clk_link_b), .rst_in(link_b_reset_in), .rst(rst_link_b));
  reset_sync core_rs   (.clk(clk_core),   .rst_in(core_reset_in),   .rst(rst_core));
  reset_sync track_rs  (.clk(clk_track),  .rst_in(track_reset_in),  .rst(rst_track));
  reset_sync sdram_rs  (.clk(clk_sdram),  .rst_in(sdram_reset_in),  .rst(rst_sdram));

  // quad-SPI bus
  logic       sck = 0;
  logic       cs_n = 1;
  logic [3:0] host_out = 4'h0;
  logic       host_oe = 0;
  logic [3:0] qspi_io_out;
  logic       qspi_io_oe;
  logic       qspi_irq_n;
  wire  [3:0] io_bus = host_oe ? host_out : (qspi_io_oe ? qspi_io_out : 4'hF);

  // status levels
  logic link_up_a = 0, link_up_b = 0, sys_pll_lock = 1, mem_pll_lock = 1;

  // unit register ports
  logic        link_a_req, link_a_we, link_a_ack, link_b_req, link_b_we, link_b_ack;
  logic        cnt_a_req, cnt_a_we, cnt_a_ack, cnt_b_req, cnt_b_we, cnt_b_ack;
  logic        cap_req, cap_we, cap_ack;
  logic [7:0]  link_a_addr, link_b_addr, cnt_a_addr, cnt_b_addr, cap_addr;
  logic [31:0] link_a_wdata, link_b_wdata, cnt_a_wdata, cnt_b_wdata, cap_wdata;
  logic [31:0] link_a_rdata, link_b_rdata, cnt_a_rdata, cnt_b_rdata, cap_rdata;
  int          unit_delay = 4;
  logic        snapshot;
  logic        ctrl_core_reset, ctrl_track_reset, ctrl_sdram_reset, ctrl_retrain_a, ctrl_retrain_b;

  // capture head record
  logic [5:0]  cap_rd_index;
  logic [31:0] cap_rd_word;
  logic        cap_consume;
  int          cap_records = 0;
  int          cap_seq = 0;

  function automatic logic [31:0] cap_word(input int seq, input logic [5:0] index);
    return {8'hCA, 8'(seq), 10'h0, index};
  endfunction

  always_ff @(posedge sck) cap_rd_word <= cap_word(cap_seq, cap_rd_index);

  always @(cap_consume) begin
    cap_records = cap_records - 1;
    cap_seq     = cap_seq + 1;
  end

  // stream operations
  logic                    a_op_valid, a_op_ready, a_reply_valid, a_reply_empty;
  logic                    b_op_valid, b_op_ready, b_reply_valid, b_reply_empty;
  logic [3:0]              a_op_code, b_op_code;
  logic [10:0]             a_op_stream, b_op_stream;
  tpa_pkg::stream_record_t a_reply_record, b_reply_record;
  logic [5:0]              a_reply_pending, b_reply_pending;
  logic [7:0][26:0]        a_reply_bins, b_reply_bins;
  logic [6:0][31:0]        hist_edges_a, hist_edges_b;

  host_top #(.UPGRADE(UPGRADE)) dut (
    .qspi_sck(sck), .qspi_cs_n(cs_n), .qspi_io_in(io_bus), .qspi_io_out(qspi_io_out),
    .qspi_io_oe(qspi_io_oe), .qspi_irq_n(qspi_irq_n),
    .clk_reg(clk_reg), .rst_reg(rst_reg),
    .ctrl_core_reset(ctrl_core_reset), .ctrl_track_reset(ctrl_track_reset),
    .ctrl_sdram_reset(ctrl_sdram_reset), .ctrl_retrain_a(ctrl_retrain_a),
    .ctrl_retrain_b(ctrl_retrain_b),
    .link_up_a(link_up_a), .link_up_b(link_up_b), .sys_pll_lock(sys_pll_lock),
    .mem_pll_lock(mem_pll_lock),
    .clk_link_a(clk_link_a), .rst_link_a(rst_link_a), .link_a_csr_req(link_a_req),
    .link_a_csr_we(link_a_we), .link_a_csr_addr(link_a_addr), .link_a_csr_wdata(link_a_wdata),
    .link_a_csr_ack(link_a_ack), .link_a_csr_rdata(link_a_rdata),
    .clk_link_b(clk_link_b), .rst_link_b(rst_link_b), .link_b_csr_req(link_b_req),
    .link_b_csr_we(link_b_we), .link_b_csr_addr(link_b_addr), .link_b_csr_wdata(link_b_wdata),
    .link_b_csr_ack(link_b_ack), .link_b_csr_rdata(link_b_rdata),
    .clk_core(clk_core), .rst_core(rst_core),
    .cnt_a_csr_req(cnt_a_req), .cnt_a_csr_we(cnt_a_we), .cnt_a_csr_addr(cnt_a_addr),
    .cnt_a_csr_wdata(cnt_a_wdata), .cnt_a_csr_ack(cnt_a_ack), .cnt_a_csr_rdata(cnt_a_rdata),
    .cnt_b_csr_req(cnt_b_req), .cnt_b_csr_we(cnt_b_we), .cnt_b_csr_addr(cnt_b_addr),
    .cnt_b_csr_wdata(cnt_b_wdata), .cnt_b_csr_ack(cnt_b_ack), .cnt_b_csr_rdata(cnt_b_rdata),
    .snapshot(snapshot),
    .clk_sdram(clk_sdram), .rst_sdram(rst_sdram), .cap_csr_req(cap_req), .cap_csr_we(cap_we),
    .cap_csr_addr(cap_addr), .cap_csr_wdata(cap_wdata), .cap_csr_ack(cap_ack),
    .cap_csr_rdata(cap_rdata),
    .cap_rd_index(cap_rd_index), .cap_rd_word(cap_rd_word), .cap_available(cap_records > 0),
    .cap_consume(cap_consume),
    .clk_track(clk_track), .rst_track(rst_track),
    .stream_a_op_valid(a_op_valid), .stream_a_op_ready(a_op_ready), .stream_a_op_code(a_op_code),
    .stream_a_op_stream(a_op_stream), .stream_a_reply_valid(a_reply_valid),
    .stream_a_reply_record(a_reply_record), .stream_a_reply_pending(a_reply_pending),
    .stream_a_reply_empty(a_reply_empty), .stream_a_reply_bins(a_reply_bins),
    .stream_a_sweep_busy(1'b0),
    .stream_b_op_valid(b_op_valid), .stream_b_op_ready(b_op_ready), .stream_b_op_code(b_op_code),
    .stream_b_op_stream(b_op_stream), .stream_b_reply_valid(b_reply_valid),
    .stream_b_reply_record(b_reply_record), .stream_b_reply_pending(b_reply_pending),
    .stream_b_reply_empty(b_reply_empty), .stream_b_reply_bins(b_reply_bins),
    .stream_b_sweep_busy(1'b0),
    .hist_edges_a(hist_edges_a), .hist_edges_b(hist_edges_b));

  tb_csr_unit #(.TAG(32'hA1A1_0000)) link_a_unit (.clk(clk_link_a), .rst(rst_link_a),
    .csr_req(link_a_req), .csr_we(link_a_we), .csr_addr(link_a_addr), .csr_wdata(link_a_wdata),
    .csr_ack(link_a_ack), .csr_rdata(link_a_rdata), .delay(unit_delay));
  tb_csr_unit #(.TAG(32'hB1B1_0000)) link_b_unit (.clk(clk_link_b), .rst(rst_link_b),
    .csr_req(link_b_req), .csr_we(link_b_we), .csr_addr(link_b_addr), .csr_wdata(link_b_wdata),
    .csr_ack(link_b_ack), .csr_rdata(link_b_rdata), .delay(unit_delay));
  tb_csr_unit #(.TAG(32'hC0A0_0000)) cnt_a_unit (.clk(clk_core), .rst(rst_core),
    .csr_req(cnt_a_req), .csr_we(cnt_a_we), .csr_addr(cnt_a_addr), .csr_wdata(cnt_a_wdata),
    .csr_ack(cnt_a_ack), .csr_rdata(cnt_a_rdata), .delay(unit_delay));
  tb_csr_unit #(.TAG(32'hC0B0_0000)) cnt_b_unit (.clk(clk_core), .rst(rst_core),
    .csr_req(cnt_b_req), .csr_we(cnt_b_we), .csr_addr(cnt_b_addr), .csr_wdata(cnt_b_wdata),
    .csr_ack(cnt_b_ack), .csr_rdata(cnt_b_rdata), .delay(unit_delay));
  tb_csr_unit #(.TAG(32'hCAFE_0000)) cap_unit (.clk(clk_sdram), .rst(rst_sdram),
    .csr_req(cap_req), .csr_we(cap_we), .csr_addr(cap_addr), .csr_wdata(cap_wdata),
    .csr_ack(cap_ack), .csr_rdata(cap_rdata), .delay(unit_delay));

  tb_tracker #(.PORT(1'b0)) tracker_a (.clk(clk_track), .rst(rst_track),
    .op_valid(a_op_valid), .op_ready(a_op_ready), .op_code(a_op_code), .op_stream(a_op_stream),
    .reply_valid(a_reply_valid), .reply_record(a_reply_record), .reply_pending(a_reply_pending),
    .reply_empty(a_reply_empty), .reply_bins(a_reply_bins));
  tb_tracker #(.PORT(1'b1)) tracker_b (.clk(clk_track), .rst(rst_track),
    .op_valid(b_op_valid), .op_ready(b_op_ready), .op_code(b_op_code), .op_stream(b_op_stream),
    .reply_valid(b_reply_valid), .reply_record(b_reply_record), .reply_pending(b_reply_pending),
    .reply_empty(b_reply_empty), .reply_bins(b_reply_bins));

  // bookkeeping
  int    errors = 0;
  int    passed = 0;
  int    failed = 0;
  string test_name;
  real   tck = 16.0;
  real   cs_high = 20.0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 12) $display("  error at %0.1f ns in %s: %s", $realtime, test_name, message);
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    errors    = 0;
    $display("host_tb: %s", name);
  endtask

  task automatic end_test();
    if (errors == 0) begin
      passed++;
      $display("  PASS %s", test_name);
    end else begin
      failed++;
      $display("  FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  // The target must never drive while the host does.
  int contention = 0;
  always @(host_oe or qspi_io_oe) if (host_oe && qspi_io_oe) contention++;

  // Every read word the SCK side sends as written must have been written
  // to the ring for this request and word, at least one SCK period before,
  // and with the same data. Any other word must set the underrun flag.
  int          requests_sck = 0;
  int          requests_reg = 0;
  longint      ring_time [longint];
  logic [31:0] ring_data [longint];
  int          sent_words = 0;
  int          ring_violations = 0;
  int          underruns_seen = 0;
  bit          expect_underrun = 0;

  always @(dut.qspi.request_q) if ($time > 0) requests_sck++;

  int reg_word = 0;

  always @(posedge clk_reg) begin
    if (dut.master.ring_we) begin
      ring_time[longint'(requests_reg) * 4096 + reg_word] = $time;
      ring_data[longint'(requests_reg) * 4096 + reg_word] = dut.master.ring_wdata[31:0];
      reg_word++;
    end
    if (dut.master.new_request) begin
      requests_reg++;
      reg_word = 0;
    end
  end

  // latency from the read request to the first ring write
  realtime request_time;
  realtime first_latency_max = 0;
  bit      first_pending = 0;
  always @(dut.qspi.request_q) if ($time > 0) begin
    request_time = $realtime; first_pending = 1;
    if (verbose) $display("  request at %0.1f addr %08h", $realtime, dut.qspi.request_addr);
  end
  always @(posedge clk_reg) if (dut.master.ring_we && first_pending) begin
    first_pending = 0;
    if (!dut.master.ring_wdata[32] && $realtime - request_time > first_latency_max)
      first_latency_max = $realtime - request_time;
    if (verbose)
      $display("  first word written %0.1f ns after the request", $realtime - request_time);
  end
  bit verbose = 0;

  int sck_word = 0;
  always @(posedge cs_n) sck_word = 0;

  bit next_underrun = 0;
  always @(posedge cs_n) next_underrun = 0;

  always @(posedge sck) begin
    expect_underrun = next_underrun;
    if (next_underrun) underruns_seen++;
    next_underrun   = 0;
    if (dut.qspi.load_word && dut.qspi.is_read && dut.qspi.ready_seen) begin
      longint key;
      key = longint'(requests_sck) * 4096 + sck_word;
      if (dut.qspi.written) begin
        sent_words++;
        if (!ring_time.exists(key)) ring_violations++;
        else if (real'($time - ring_time[key]) < tck) ring_violations++;
        else if (ring_data[key] != dut.qspi.read_word) ring_violations++;
      end else begin
        next_underrun = 1;
        if (verbose) $display("  underrun at %0.1f ns, word %0d of a read of %08h", $realtime, sck_word,
                              dut.qspi.request_addr);
      end
    end
    if (dut.qspi.load_word) sck_word++;
  end

  always @(negedge sck) begin
    if (expect_underrun && !dut.qspi.underrun) ring_violations++;
    expect_underrun = 0;
  end

  // The edge copies sample the edge registers directly, so an edge must not
  // change while its copy is in flight and armed to take it.
  int          edge_changes = 0;
  int          edge_violations = 0;

  if (UPGRADE) begin : g_edge_monitor
    logic [6:0][31:0] edges_last_a, edges_last_b;
    logic             idle_last_a, idle_last_b, armed_last_a, armed_last_b;

    always @(posedge clk_reg) begin
      if (edges_last_a != dut.bus_edges_a || edges_last_b != dut.bus_edges_b) edge_changes++;
      if ((edges_last_a != dut.bus_edges_a && !idle_last_a && armed_last_a) ||
          (edges_last_b != dut.bus_edges_b && !idle_last_b && armed_last_b))
        edge_violations++;
      edges_last_a = dut.bus_edges_a;
      edges_last_b = dut.bus_edges_b;
      idle_last_a  = dut.edges_idle_a;
      idle_last_b  = dut.edges_idle_b;
      armed_last_a = dut.g_edge_copy.edge_copy_a.armed && !rst_track;
      armed_last_b = dut.g_edge_copy.edge_copy_b.armed && !rst_track;
    end
  end

  // A bridge acknowledges only a request that it holds. An acknowledge with
  // none held would be taken by the master for another window's access.
  int          unheld_acks = 0;
  logic [4:0]  held = '0;
  logic [4:0]  bridge_req;

  assign bridge_req = {dut.cap_bridge.bus_req, dut.cnt_b_bridge.bus_req, dut.cnt_a_bridge.bus_req,
                       dut.link_b_bridge.bus_req, dut.link_a_bridge.bus_req};

  always @(posedge clk_reg) begin
    for (int i = 0; i < 5; i++) begin
      if (dut.bridge_ack[i] && !held[i] && !dut.rst_bus) unheld_acks++;
      held[i] = !dut.rst_bus && !dut.bus_cancel && ((held[i] && !dut.bridge_ack[i]) || bridge_req[i]);
    end
  end

  // Host model. The host drives on the falling edge and samples on the
  // rising edge. A cut transaction raises CS_N after `cut` clocks.
  logic [3:0] rx [];

  task automatic transfer(input logic [3:0] tx [], input int clocks, input int cut);
    int n;
    n  = (cut >= 0 && cut < clocks) ? cut : clocks;
    rx = new [clocks];
    foreach (rx[i]) rx[i] = 4'hX;
    cs_n = 0;
    #(tck / 2);
    for (int i = 0; i < n; i++) begin
      if (i < tx.size()) begin
        host_oe  = 1;
        host_out = tx[i];
      end else begin
        host_oe = 0;
      end
      #(tck / 2);
      rx[i] = io_bus;
      sck = 1;
      #(tck / 2);
      sck = 0;
    end
    host_oe = 0;
    #(tck / 2);
    cs_n = 1;
    #(cs_high);
  endtask

  function automatic logic [31:0] word_at(input int first);
    return {rx[first], rx[first+1], rx[first+2], rx[first+3], rx[first+4], rx[first+5],
            rx[first+6], rx[first+7]};
  endfunction

  task automatic status_read(input int bytes, input int cut, output logic [7:0] status [$]);
    logic [3:0] tx [];
    tx = new [2];
    tx[0] = 4'h0; tx[1] = 4'h5;
    transfer(tx, 4 + 2 * bytes, cut);
    status = {};
    for (int j = 0; j < bytes; j++) status.push_back({rx[4+2*j], rx[5+2*j]});
  endtask

  task automatic status1(output logic [7:0] value);
    logic [7:0] status [$];
    status_read(1, -1, status);
    value = status[0];
  endtask

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] data [$], input int cut);
    logic [3:0] tx [];
    tx = new [10 + 8 * data.size()];
    tx[0] = 4'h0; tx[1] = 4'h2;
    for (int i = 0; i < 8; i++) tx[2+i] = addr[31-4*i -: 4];
    foreach (data[k]) for (int i = 0; i < 8; i++) tx[10+8*k+i] = data[k][31-4*i -: 4];
    transfer(tx, tx.size(), cut);
  endtask

  task automatic write1(input logic [31:0] addr, input logic [31:0] value);
    reg_write(addr, '{value}, -1);
  endtask

  task automatic reg_read(input logic [7:0] cmd, input logic [31:0] addr, input int words,
                          input int cut, output logic [31:0] data [$]);
    logic [3:0] tx [];
    tx = new [10];
    tx[0] = cmd[7:4]; tx[1] = cmd[3:0];
    for (int i = 0; i < 8; i++) tx[2+i] = addr[31-4*i -: 4];
    transfer(tx, 34 + 8 * words, cut);
    data = {};
    for (int k = 0; k < words; k++) data.push_back(word_at(34 + 8 * k));
  endtask

  task automatic read1(input logic [31:0] addr, output logic [31:0] value);
    logic [31:0] data [$];
    reg_read(8'h0C, addr, 1, -1, data);
    value = data[0];
  endtask

  // status bits
  function automatic bit st_ok(input logic [7:0] s);
    return s[7:4] == 4'b1010;
  endfunction

  // poll until the register bus is ready
  task automatic wait_ready();
    logic [7:0] s;
    for (int i = 0; i < 200; i++) begin
      status1(s);
      if (s[0]) return;
    end
    check(0, "register bus never became ready");
  endtask

  // clear the sticky status bits
  task automatic clear_status();
    logic [7:0] s;
    status1(s);
    status1(s);
  endtask

  task automatic wait_stream_done(output logic [31:0] status);
    for (int i = 0; i < 100; i++) begin
      read1(32'h2004, status);
      if (!status[0]) return;
    end
  endtask

  // expected record words
  function automatic logic [31:0] record_word(input tpa_pkg::stream_record_t r, input int i,
                                              input logic [5:0] pending, input bit not_empty,
                                              input logic [7:0][26:0] histogram);
    case (i)
      0: return r.frames[31:0];
      1: return {24'h0, r.frames[39:32]};
      2: return r.bytes[31:0];
      3: return {16'h0, r.bytes[47:32]};
      4: return r.lost;
      5: return r.duplicate;
      6: return r.reordered;
      7: return {r.resyncs, r.late};
      8: return {16'h0, r.latency_error};
      9: return r.latency_min;
      10: return r.latency_max;
      11: return r.latency_sum[31:0];
      12: return {8'h0, r.latency_sum[55:32]};
      13: return r.jitter;
      14: return r.highest;
      15: return r.window;
      16: return {26'h0, pending};
      17: return r.last_transit;
      18: return {r.generation, 3'h0, r.candidate_ok, 2'h0, r.depth, r.epoch};
      19: return r.candidate;
      20: return {31'h0, not_empty};
      default: return (i >= 24 && UPGRADE) ? {5'h0, histogram[i-24]} : 32'h0;
    endcase
  endfunction

  // bridged windows, first offsets
  logic [31:0] bridge_base [5] = '{32'h0100, 32'h0140, 32'h1000, 32'h1100, 32'h3000};
  logic [31:0] unit_tag [5]    = '{32'hA1A1_0000, 32'hB1B1_0000, 32'hC0A0_0000, 32'hC0B0_0000, 32'hCAFE_0000};

  // window boundaries, each the first offset of a window
  logic [31:0] boundary [12] = '{32'h0100, 32'h0140, 32'h0180, 32'h01C0, 32'h0200, 32'h1000,
                                 32'h1100, 32'h1200, 32'h2000, 32'h2200, 32'h3000, 32'h3100};

  // change a unit register behind the bridge, as a snapshot would
  task automatic set_unit_word(input int unit, input int index, input logic [31:0] word);
    case (unit)
      0: link_a_unit.regs[index] = word;
      1: link_b_unit.regs[index] = word;
      2: cnt_a_unit.regs[index] = word;
      3: cnt_b_unit.regs[index] = word;
      default: cap_unit.regs[index] = word;
    endcase
  endtask

  // time of the last write commit and of the last rise of the error level
  realtime commit_time = 0;
  realtime error_rise = 0;

  always @(posedge sck) if (dut.qspi.commit_write) commit_time = $realtime;
  always @(posedge dut.access_error) error_rise = $realtime;

  // unit register behind a bridged offset
  function automatic logic [31:0] unit_word(input logic [31:0] addr);
    int index;
    index = int'(addr[7:2]);
    if (addr[31:8] == 24'h01) begin
      index = 32 * int'(addr[7]) + int'(addr[5:2]);
      return addr[6] ? link_b_unit.regs[index] : link_a_unit.regs[index];
    end
    if (addr[31:8] == 24'h10) return cnt_a_unit.regs[index];
    if (addr[31:8] == 24'h11) return cnt_b_unit.regs[index];
    return cap_unit.regs[index];
  endfunction

  // unit and register index behind an offset, -1 where the offset reads zero
  function automatic int unit_of(input logic [31:0] addr);
    if (addr[31:9] == 23'h0 && addr[8]) return addr[6] ? 1 : 0;
    if (addr[31:8] == 24'h10) return 2;
    if (addr[31:8] == 24'h11) return 3;
    if (addr[31:8] == 24'h30) return 4;
    return -1;
  endfunction

  function automatic int index_of(input logic [31:0] addr);
    return addr[31:9] == 23'h0 ? 32 * int'(addr[7]) + int'(addr[5:2]) : int'(addr[7:2]);
  endfunction

  // keep the unit registers across tests that write them
  logic [31:0] saved_regs [5][64];

  task automatic save_units();
    for (int i = 0; i < 64; i++) begin
      saved_regs[0][i] = link_a_unit.regs[i];
      saved_regs[1][i] = link_b_unit.regs[i];
      saved_regs[2][i] = cnt_a_unit.regs[i];
      saved_regs[3][i] = cnt_b_unit.regs[i];
      saved_regs[4][i] = cap_unit.regs[i];
    end
  endtask

  task automatic restore_units();
    for (int i = 0; i < 64; i++) for (int u = 0; u < 5; u++) set_unit_word(u, i, saved_regs[u][i]);
  endtask

  // write a burst of distinct words and return them
  task automatic write_burst(input logic [31:0] addr, input int words, input logic [31:0] seed,
                             output logic [31:0] sent [$]);
    sent = {};
    for (int k = 0; k < words; k++) sent.push_back(seed + 32'h0101_0000 * 32'(k) + addr + 32'(4 * k));
    reg_write(addr, sent, -1);
  endtask

  // tests
  logic [31:0] value;
  logic [31:0] data [$];
  logic [7:0]  st;
  logic [7:0]  sts [$];

  initial begin
    int snapshots;
    int underruns_before;

    // power-up: the register bus is still in reset
    begin_test("first transaction at power-up, register bus in reset");
    #100;
    status1(st);
    check(st_ok(st) && st[0] == 1'b0, $sformatf("status %02h, expected not ready", st));
    read1(32'h0000, value);
    check(value == 32'h0, $sformatf("read in reset gave %08h, expected 0", value));
    end_test();

    // release every reset and read in the very first transaction
    reg_reset_in = 0; link_a_reset_in = 0; link_b_reset_in = 0; core_reset_in = 0;
    track_reset_in = 0; sdram_reset_in = 0;
    #200;
    begin_test("first transaction after power-up reset ends");
    read1(32'h0000, value);
    check(value == ID, $sformatf("ID %08h", value));
    status1(st);
    check(st_ok(st) && st[0] && !st[3] && !st[1], $sformatf("status %02h", st));
    end_test();

    begin_test("status byte repeated while CS_N stays low");
    status_read(4, -1, sts);
    foreach (sts[j]) check(sts[j] == 8'hA1, $sformatf("status byte %0d = %02h", j, sts[j]));
    end_test();

    begin_test("register write and read back");
    write1(32'h001C, 32'h0000_0005);
    read1(32'h001C, value);
    check(value == 32'h5, $sformatf("IRQ_ENABLE %08h", value));
    write1(32'h0010, 32'h0000_0005);
    #100;
    check(ctrl_core_reset && !ctrl_track_reset && ctrl_sdram_reset, "CONTROL outputs");
    read1(32'h0010, value);
    check(value == 32'h5, $sformatf("CONTROL %08h", value));
    write1(32'h0010, 32'h0);
    write1(32'h001C, 32'h0);
    read1(32'h0004, value);
    check(value == {31'h0, UPGRADE}, $sformatf("FEATURES %08h", value));
    read1(32'h0008, value);
    check(value == 32'h0000_0100, $sformatf("VERSION %08h", value));
    write1(32'h000C, 32'h0000_0000);
    read1(32'h000C, value);
    check(value == 32'h0000_0003, $sformatf("SIGNATURES %08h after a write", value));
    read1(32'h0FF0, value);
    check(value == 32'h0, "undefined offset reads zero");
    read1(32'h8000_0000, value);
    check(value == 32'h0, "address above the map reads zero");
    end_test();

    begin_test("retrain pulses and register-bus controls");
    write1(32'h0010, 32'h0000_0018);
    // The pulses start 35 or 43 ns after the write ends, by the phase of SCK
    // to the register-bus clock, so wait up to 100 ns for them.
    for (int waited = 0; waited < 100 && !(ctrl_retrain_a && ctrl_retrain_b); waited++) #1;
    check(ctrl_retrain_a && ctrl_retrain_b, "retrain pulses high");
    #400;
    check(!ctrl_retrain_a && !ctrl_retrain_b, "retrain pulses self-clear");
    read1(32'h0010, value);
    check(value == 32'h0, $sformatf("CONTROL after retrain %08h", value));
    end_test();

    begin_test("burst read of the general registers at 62.5 MHz");
    underruns_before = underruns_seen;
    reg_read(8'h0C, 32'h0000, 8, -1, data);
    check(data[0] == ID, "ID");
    check(data[1] == {31'h0, UPGRADE}, "FEATURES");
    check(data[2] == 32'h100, "VERSION");
    check(data[3] == 32'h3, $sformatf("SIGNATURES %08h", data[3]));
    check(data[4] == 32'h0, $sformatf("CONTROL %08h", data[4]));
    check(data[5][2] && data[5][3], $sformatf("STATUS %08h", data[5]));
    check(data[7] == 32'h0, $sformatf("IRQ_ENABLE %08h", data[7]));
    check(underruns_seen == underruns_before, "underrun in a local burst");
    end_test();

    begin_test("long burst read wraps the read ring");
    underruns_before = underruns_seen;
    reg_read(8'h0C, 32'h0000, 48, -1, data);
    check(data[0] == ID && data[16] == 32'h0 && data[47] == 32'h0, "burst data");
    check(underruns_seen == underruns_before, "underrun in a long local burst");
    status1(st);
    check(!st[3], $sformatf("status %02h after long burst", st));
    end_test();

    begin_test("burst write");
    reg_write(32'h0018, '{32'h7, 32'h6, 32'h1}, -1);
    #100;
    read1(32'h001C, value);
    check(value == 32'h6, $sformatf("IRQ_ENABLE %08h", value));
    write1(32'h001C, 32'h0);
    end_test();

    begin_test("snapshot reaches the core clock as one pulse");
    snapshots = 0;
    fork
      begin
        repeat (400) begin
          @(posedge clk_core);
          if (snapshot) snapshots++;
        end
      end
      begin
        write1(32'h0020, 32'h1);
        write1(32'h0020, 32'h0);
      end
    join
    check(snapshots == 1, $sformatf("%0d snapshot pulses", snapshots));
    end_test();

    begin_test("single reads of every bridged window at 62.5 MHz");
    verbose = 1;
    foreach (unit_delay_list[d]) begin
      unit_delay = unit_delay_list[d];
      underruns_before = underruns_seen;
      read1(32'h0104, value);
      check(value == (32'hA1A1_0000 ^ 32'h0101_0101), $sformatf("link A %08h", value));
      read1(32'h0148, value);
      check(value == (32'hB1B1_0000 ^ 32'h0202_0202), $sformatf("link B %08h", value));
      read1(32'h1010, value);
      check(value == (32'hC0A0_0000 ^ 32'h0404_0404), $sformatf("counters A %08h", value));
      read1(32'h11FC, value);
      check(value == (32'hC0B0_0000 ^ (32'h0101_0101 * 63)), $sformatf("counters B %08h", value));
      read1(32'h3010, value);
      check(value == (32'hCAFE_0000 ^ 32'h0404_0404), $sformatf("capture %08h", value));
      check(underruns_seen == underruns_before,
            $sformatf("underrun with a unit answer delay of %0d", unit_delay));
    end
    unit_delay = 4;
    status1(st);
    check(!st[3] && !st[1], $sformatf("status %02h", st));
    end_test();

    verbose = 0;
    begin_test("bridged write and read back");
    write1(32'h0110, 32'h1234_5678);
    write1(32'h301C, 32'h1);
    read1(32'h0110, value);
    check(value == 32'h1234_5678, $sformatf("link A readback %08h", value));
    check(cap_unit.last_write_addr == 8'h1C && cap_unit.last_write_data == 32'h1,
          "CAPTURE_RELEASE reached the capture unit");
    end_test();

    begin_test("back-to-back register reads with short CS_N high");
    cs_high = tck;
    for (int i = 0; i < 6; i++) begin
      read1(32'h0000, value);
      check(value == ID, $sformatf("ID %08h", value));
      read1(32'h1104, value);
      check(value == (32'hC0B0_0000 ^ 32'h0101_0101), $sformatf("counters B %08h", value));
    end
    cs_high = 20.0;
    status1(st);
    check(!st[3] && !st[1], $sformatf("status %02h", st));
    end_test();

    begin_test("burst read across a bridged window at 62.5 MHz");
    verbose = 1;
    for (int delay = 1; delay <= 4; delay++) begin
      unit_delay = delay;
      underruns_before = underruns_seen;
      reg_read(8'h0C, 32'h1000, 8, -1, data);
      foreach (data[k]) if (data[k] != 32'hFFFF_FFFF)
        check(data[k] == (32'hC0A0_0000 ^ (32'h0101_0101 * k)), $sformatf("word %0d %08h", k, data[k]));
      $display("  unit answer delay %0d cycles: %0d of 8 burst words underran", delay,
               underruns_seen - underruns_before);
      check(underruns_seen == underruns_before, $sformatf("underruns with answer delay %0d", delay));
    end
    unit_delay = 4;
    clear_status();
    end_test();

    verbose = 0;

    begin_test("burst read across a bridged window at 25 MHz");
    tck = 40.0;
    underruns_before = underruns_seen;
    for (int delay = 1; delay <= 4; delay++) begin
      unit_delay = delay;
      reg_read(8'h0C, 32'h0140, 16, -1, data);
      foreach (data[k]) check(data[k] == (32'hB1B1_0000 ^ (32'h0101_0101 * k)), $sformatf("word %0d %08h", k, data[k]));
    end
    check(underruns_seen == underruns_before, $sformatf("%0d underruns", underruns_seen - underruns_before));
    tck = 16.0;
    unit_delay = 4;
    clear_status();
    end_test();

    begin_test("read-ahead words dropped when CS_N rises");
    // start at every offset the read-ahead may have reached
    foreach (bridge_base[b]) for (int m = 1; m <= 8; m++) begin
      read1(bridge_base[b], value);
      #400;
      for (int k = 1; k <= 12; k++) set_unit_word(b, k, 32'h5EED_0000 + 32'(16 * b + k));
      reg_read(8'h0C, bridge_base[b] + 32'(4 * m), 2, -1, data);
      foreach (data[k])
        check(data[k] == 32'h5EED_0000 + 32'(16 * b + m + k),
              $sformatf("%08h: %08h, a word fetched in the previous transaction", bridge_base[b] + 32'(4 * (m + k)), data[k]));
      for (int k = 1; k <= 12; k++) set_unit_word(b, k, unit_tag[b] ^ (32'h0101_0101 * k));
    end
    clear_status();
    end_test();

    begin_test("read-ahead words dropped at a register write");
    // start at every offset the read-ahead may have reached
    foreach (bridge_base[b]) for (int m = 1; m <= 8; m++) begin
      read1(bridge_base[b], value);
      #400;
      for (int k = 1; k <= 12; k++) set_unit_word(b, k, 32'h5EED_1000 + 32'(16 * b + k));
      write1(32'h001C, 32'h0);
      reg_read(8'h0C, bridge_base[b] + 32'(4 * m), 2, -1, data);
      foreach (data[k])
        check(data[k] == 32'h5EED_1000 + 32'(16 * b + m + k),
              $sformatf("%08h: %08h, after a write", bridge_base[b] + 32'(4 * (m + k)), data[k]));
      for (int k = 1; k <= 12; k++) set_unit_word(b, k, unit_tag[b] ^ (32'h0101_0101 * k));
    end
    clear_status();
    end_test();

    begin_test("read-ahead words dropped when the unit enters reset");
    for (int m = 1; m <= 8; m++) begin
      read1(32'h0100, value);
      #400;
      link_a_reset_in = 1;
      #100;
      reg_read(8'h0C, 32'h0100 + 32'(4 * m), 2, -1, data);
      foreach (data[k])
        check(data[k] == 32'h0 || data[k] == 32'hFFFF_FFFF,
              $sformatf("%08h in reset: %08h", 32'h0100 + 32'(4 * (m + k)), data[k]));
      link_a_reset_in = 0;
      #200;
    end
    clear_status();
    end_test();

    begin_test("bursts across every window boundary read as single reads");
    foreach (boundary[j]) begin
      logic [31:0] single [$];
      single = {};
      for (int k = 0; k < 12; k++) begin
        read1(boundary[j] - 32'h10 + 32'(4 * k), value);
        single.push_back(value);
      end
      underruns_before = underruns_seen;
      reg_read(8'h0C, boundary[j] - 32'h10, 12, -1, data);
      foreach (data[k])
        check(data[k] == single[k], $sformatf("burst from %08h, word %0d (%08h): %08h, single read %08h",
              boundary[j] - 32'h10, k, boundary[j] - 32'h10 + 4 * k, data[k], single[k]));
      check(underruns_seen == underruns_before, $sformatf("%0d underruns in the burst across %08h",
            underruns_seen - underruns_before, boundary[j]));
    end
    clear_status();
    end_test();

    begin_test("burst through a window in reset answers for that window only");
    link_b_reset_in = 1;
    sdram_reset_in  = 1;
    #200;
    reg_read(8'h0C, 32'h0130, 24, -1, data);
    foreach (data[k]) begin
      logic [31:0] address;
      address = 32'h0130 + 32'(4 * k);
      if (address < 32'h0140)
        check(data[k] == (32'hA1A1_0000 ^ (32'h0101_0101 * 32'(12 + k))), $sformatf("%08h: %08h", address, data[k]));
      else if (address < 32'h0180)
        check(data[k] == 32'h0 || data[k] == 32'hFFFF_FFFF, $sformatf("%08h in reset: %08h", address, data[k]));
      else if (address != 32'h0180)
        check(data[k] == (32'hA1A1_0000 ^ (32'h0101_0101 * (32 + 32'(address[5:2])))),
              $sformatf("%08h after the window in reset: %08h", address, data[k]));
    end
    reg_read(8'h0C, 32'h2FF8, 8, -1, data);
    foreach (data[k]) begin
      logic [31:0] address;
      address = 32'h2FF8 + 32'(4 * k);
      if (address < 32'h3000) check(data[k] == 32'h0, $sformatf("%08h: %08h", address, data[k]));
      else check(data[k] == 32'h0 || data[k] == 32'hFFFF_FFFF, $sformatf("%08h in reset: %08h", address, data[k]));
    end
    link_b_reset_in = 0;
    sdram_reset_in  = 0;
    #200;
    clear_status();
    end_test();

    begin_test("back-to-back bridged writes at 62.5 MHz");
    save_units();
    clear_status();
    unit_delay = 4;
    cs_high = 50.0;
    begin
      logic [31:0] sent [$];
      logic [31:0] starts [4] = '{32'h0184, 32'h1000, 32'h3000, 32'h0100};
      int          lengths [4] = '{18, 64, 40, 32};

      // long bursts, one window or several
      foreach (starts[j]) begin
        write_burst(starts[j], lengths[j], 32'h5000_0000 * 32'(j + 1), sent);
        #600;
        foreach (sent[k])
          check(unit_word(starts[j] + 32'(4 * k)) == sent[k],
                $sformatf("burst from %08h: %08h holds %08h, written %08h", starts[j],
                          starts[j] + 32'(4 * k), unit_word(starts[j] + 32'(4 * k)), sent[k]));
        status1(st);
        check(!st[1], $sformatf("status %02h after %0d words from %08h", st, lengths[j], starts[j]));
      end

      // eight-word transactions back to back, 50 ns apart
      for (int t = 0; t < 4; t++) write_burst(32'h0184, 8, 32'h6000_0000 * 32'(t + 1), sent);
      write_burst(32'h01C0, 8, 32'h7100_0000, sent);
      write_burst(32'h01C0, 8, 32'h7200_0000, sent);
      write_burst(32'h3000, 8, 32'h7300_0000, sent);
      write_burst(32'h3000, 8, 32'h7400_0000, sent);
      reg_write(32'h0018, '{32'h0, 32'h5}, -1);
      #600;
      for (int k = 0; k < 8; k++) begin
        check(unit_word(32'h0184 + 32'(4 * k)) == 32'h6000_0000 * 4 + 32'h0101_0000 * 32'(k) + 32'h0184 + 32'(4 * k),
              $sformatf("%08h after four transactions: %08h", 32'h0184 + 32'(4 * k), unit_word(32'h0184 + 32'(4 * k))));
        check(unit_word(32'h3000 + 32'(4 * k)) == sent[k],
              $sformatf("%08h after the capture bursts: %08h", 32'h3000 + 32'(4 * k), unit_word(32'h3000 + 32'(4 * k))));
      end
      read1(32'h001C, value);
      check(value == 32'h5, $sformatf("IRQ_ENABLE %08h after the bridged bursts", value));
      write1(32'h001C, 32'h0);
      status1(st);
      check(!st[1], $sformatf("status %02h after the transactions", st));
    end
    cs_high = 20.0;
    restore_units();
    clear_status();
    end_test();

    begin_test("read right after a write burst within its first-word time");
    save_units();
    clear_status();
    unit_delay = 4;
    cs_high = 50.0;
    first_latency_max = 0;
    underruns_before = underruns_seen;
    begin
      logic [31:0] sent [$];
      logic [31:0] reads [7] = '{32'h0000, 32'h0100, 32'h0140, 32'h1000, 32'h1100, 32'h3000, 32'h2004};
      logic [31:0] expected;
      logic [31:0] stream_status;

      read1(32'h2004, stream_status);

      // two words into eye A, then LINK_STATE A
      write_burst(32'h0184, 2, 32'h1100_0000, sent);
      read1(32'h0100, value);
      check(value == unit_word(32'h0100), $sformatf("LINK_STATE A %08h after two eye words", value));

      // a write burst into the capture window, then a read of the window
      // just written, of a counter and of a link
      foreach (reads[r]) if (reads[r] != 32'h0000) begin
        write_burst(32'h3000, 8, 32'h2200_0000 + 32'(r), sent);
        read1(32'h3000, value);
        check(value == sent[0], $sformatf("CAPTURE_CTRL %08h, written %08h", value, sent[0]));
        write_burst(32'h3000, 8, 32'h2300_0000 + 32'(r), sent);
        read1(reads[r], value);
        expected = reads[r] == 32'h2004 ? stream_status : unit_word(reads[r]);
        check(value == expected, $sformatf("%08h after the capture burst: %08h, expected %08h", reads[r], value, expected));
      end

      // three to eight words into the eye windows, then every window
      for (int words = 3; words <= 8; words++) foreach (reads[r]) begin
        write_burst(words[0] ? 32'h0184 : 32'h01C4, words, 32'h3300_0000 + 32'(16 * words + r), sent);
        read1(reads[r], value);
        expected = reads[r] == 32'h0000 ? ID : reads[r] == 32'h2004 ? stream_status : unit_word(reads[r]);
        check(value == expected, $sformatf("%08h after %0d eye words: %08h, expected %08h", reads[r], words, value, expected));
      end

      // histogram edges, which the shipping image ignores
      foreach (reads[r]) begin
        write_burst(32'h4004, 7, 32'h4400_0000 + 32'(r), sent);
        read1(reads[r], value);
        expected = reads[r] == 32'h0000 ? ID : reads[r] == 32'h2004 ? stream_status : unit_word(reads[r]);
        check(value == expected, $sformatf("%08h after seven edge words: %08h, expected %08h", reads[r], value, expected));
      end
      read1(32'h4008, value);
      check(value == (UPGRADE ? sent[1] : 32'h0), $sformatf("E2 of port A %08h", value));
      #2000;
      check(hist_edges_a[6] == (UPGRADE ? sent[6] : 32'h0), "edge output A after a burst");
    end
    check(underruns_seen == underruns_before, $sformatf("%0d underruns", underruns_seen - underruns_before));
    status1(st);
    check(!st[3] && !st[1], $sformatf("status %02h", st));
    $display("  longest time from a read request to its first good ring write: %0.1f ns", first_latency_max);
    cs_high = 20.0;
    for (int k = 1; k < 8; k++) write1(32'h4000 + 32'(4 * k), 32'h0);
    restore_units();
    clear_status();
    end_test();

    begin_test("bursts from the last words of every window read as single reads");
    unit_delay = 4;
    foreach (boundary[j]) for (int back = 1; back <= 4; back++) begin
      logic [31:0] single [$];
      logic [31:0] start;
      start  = boundary[j] - 32'(4 * back);
      single = {};
      for (int k = 0; k < back + 2; k++) begin
        read1(start + 32'(4 * k), value);
        single.push_back(value);
      end
      underruns_before = underruns_seen;
      reg_read(8'h0C, start, back + 2, -1, data);
      foreach (data[k])
        check(data[k] == single[k], $sformatf("burst from %08h, word %0d (%08h): %08h, single read %08h",
              start, k, start + 32'(4 * k), data[k], single[k]));
      check(underruns_seen == underruns_before, $sformatf("%0d underruns in the burst from %08h",
            underruns_seen - underruns_before, start));
    end
    status1(st);
    check(!st[3] && !st[1], $sformatf("status %02h", st));
    clear_status();
    end_test();

    begin_test("register read of a unit in reset times out with the error bit");
    clear_status();
    link_a_reset_in = 1;
    #100;
    read1(32'h0100, value);
    check(value == 32'hFFFF_FFFF || value == 32'h0, $sformatf("value %08h", value));
    #2000;
    status1(st);
    check(st[1], $sformatf("error bit not set, status %02h", st));
    status1(st);
    check(!st[1] && !st[3], $sformatf("status bits not cleared, %02h", st));
    write1(32'h0104, 32'hDEAD_BEEF);
    #2000;
    status1(st);
    check(st[1], $sformatf("write to a unit in reset left no error, status %02h", st));
    read1(32'h0000, value);
    check(value == ID, "bus hung after a timeout");
    link_a_reset_in = 0;
    // wait several timeouts, so that a refused write replayed later shows
    #5000;
    read1(32'h0104, value);
    check(value == (32'hA1A1_0000 ^ 32'h0101_0101), $sformatf("refused write took effect: %08h", value));
    clear_status();
    end_test();

    begin_test("register access with the unit clock stopped times out");
    clear_status();
    link_b_running = 0;
    #100;
    read1(32'h0144, value);
    check(value == 32'hFFFF_FFFF, $sformatf("read with the clock stopped gave %08h", value));
    #1500;
    status1(st);
    check(st[1] && st[3], $sformatf("status %02h, expected error and underrun", st));
    write1(32'h0148, 32'h0BAD_0BAD);
    #1500;
    status1(st);
    check(st[1], $sformatf("status %02h after a write with the clock stopped", st));
    read1(32'h0000, value);
    check(value == ID, "bus hung with a unit clock stopped");
    link_b_running = 1;
    #500;
    verbose = 1;
    read1(32'h0144, value);
    verbose = 0;
    check(value == (32'hB1B1_0000 ^ 32'h0101_0101), $sformatf("read after the clock returned %08h", value));
    read1(32'h0148, value);
    $display("  a write that timed out with the clock stopped %s after the clock returned",
             value == 32'h0BAD_0BAD ? "took effect" : "was dropped");
    clear_status();
    end_test();

    begin_test("random reads and writes across the bridged windows at 62.5 MHz");
    save_units();
    clear_status();
    underruns_before = underruns_seen;
    begin
      logic [31:0] shadow [5][64];
      logic [31:0] sent [$];
      logic [31:0] bases [7] = '{32'h0100, 32'h0140, 32'h0180, 32'h01C0, 32'h1000, 32'h1100, 32'h3000};
      int          sizes [7] = '{16, 16, 16, 16, 64, 64, 64};
      int          reads = 0;
      int          writes = 0;

      shadow = saved_regs;
      void'($urandom(24));
      for (int t = 0; t < 400; t++) begin
        int          window, words, unit;
        logic [31:0] start, address, expected;
        window     = $urandom_range(0, 6);
        start      = bases[window] + 32'(4 * $urandom_range(0, sizes[window] - 1));
        words      = $urandom_range(1, 12);
        unit_delay = $urandom_range(1, 4);
        cs_high    = 50.0 + real'($urandom_range(0, 30));
        if ($urandom_range(0, 1) == 1) begin
          sent = {};
          for (int k = 0; k < words; k++) sent.push_back($urandom());
          reg_write(start, sent, -1);
          foreach (sent[k]) begin
            address = start + 32'(4 * k);
            unit    = unit_of(address);
            if (unit >= 0) shadow[unit][index_of(address)] = sent[k];
          end
          writes++;
        end else begin
          reg_read(8'h0C, start, words, -1, data);
          foreach (data[k]) begin
            address  = start + 32'(4 * k);
            unit     = unit_of(address);
            expected = unit >= 0 ? shadow[unit][index_of(address)] : 32'h0;
            check(data[k] == expected, $sformatf("transaction %0d, burst from %08h, word %0d (%08h): %08h, expected %08h",
                  t, start, k, address, data[k], expected));
          end
          reads++;
        end
      end
      $display("  %0d write and %0d read transactions", writes, reads);
    end
    check(underruns_seen == underruns_before, $sformatf("%0d underruns", underruns_seen - underruns_before));
    status1(st);
    check(!st[3] && !st[1], $sformatf("status %02h", st));
    unit_delay = 4;
    cs_high = 20.0;
    restore_units();
    clear_status();
    end_test();

    begin_test("a write refused by a domain in reset sets the error bit in time");
    cs_high = 50.0;
    clear_status();
    link_a_reset_in = 1;
    #200;
    check(!dut.access_error, "error level set before the write into link A");
    error_rise = 0;
    write1(32'h0108, 32'h0BAD_0001);
    #2000;
    $display("  error level %0.1f ns after the word's last clock, unit clock running", error_rise - commit_time);
    check(error_rise > commit_time && error_rise - commit_time <= 250.0,
          $sformatf("error level %0.1f ns after the word, more than 250 ns", error_rise - commit_time));
    link_a_reset_in = 0;
    #500;
    clear_status();
    link_b_running = 0;
    #100;
    check(!dut.access_error, "error level set before the write into link B");
    error_rise = 0;
    write1(32'h014C, 32'h0BAD_0002);
    #3000;
    $display("  error level %0.1f ns after the word's last clock, unit clock stopped", error_rise - commit_time);
    check(error_rise > commit_time && error_rise - commit_time <= 1400.0,
          $sformatf("error level %0.1f ns after the word, more than 1400 ns", error_rise - commit_time));
    link_b_running = 1;
    #1000;
    clear_status();
    cs_high = 20.0;
    end_test();

    begin_test("read in the first transaction after a register-bus reset");
    reg_reset_in = 1;
    #100;
    status1(st);
    check(st_ok(st) && !st[0], $sformatf("ready during reset, %02h", st));
    read1(32'h0000, value);
    check(value == 32'h0, $sformatf("read during reset %08h", value));
    write1(32'h001C, 32'h7);
    reg_reset_in = 0;
    #60;
    read1(32'h0000, value);
    check(value == ID, $sformatf("first read after reset %08h", value));
    read1(32'h001C, value);
    check(value == 32'h0, $sformatf("write during reset took effect: %08h", value));
    clear_status();
    end_test();

    begin_test("read in the first transaction after the CONTROL self-reset");
    write1(32'h0010, 32'h20);
    #1000;
    wait_ready();
    read1(32'h0000, value);
    check(value == ID, $sformatf("first read after self-reset %08h", value));
    end_test();

    begin_test("status transaction cut short at every clock");
    for (int cut = 1; cut <= 7; cut++) begin
      status_read(2, cut, sts);
      read1(32'h0000, value);
      check(value == ID, $sformatf("cut %0d: ID %08h", cut, value));
    end
    end_test();

    begin_test("write transaction cut short at every clock");
    for (int cut = 1; cut <= 27; cut++) begin
      logic [31:0] expected;
      write1(32'h001C, 32'h0);
      reg_write(32'h001C, '{32'h0000_0003, 32'h0000_0001}, cut);
      expected = cut >= 18 ? 32'h3 : 32'h0;
      read1(32'h001C, value);
      check(value == expected, $sformatf("cut %0d: IRQ_ENABLE %08h, expected %08h", cut, value, expected));
    end
    write1(32'h001C, 32'h0);
    end_test();

    begin_test("register read cut short at every clock");
    for (int cut = 1; cut <= 43; cut++) begin
      reg_read(8'h0C, 32'h0104, 1, cut, data);
      read1(32'h0000, value);
      check(value == ID, $sformatf("cut %0d: ID %08h", cut, value));
      status1(st);
      check(st_ok(st) && st[0], $sformatf("cut %0d: status %02h", cut, st));
    end
    clear_status();
    end_test();

    begin_test("capture read cut short at every clock");
    cap_records = 3;
    #100;
    for (int cut = 1; cut <= 353; cut += (cut < 44 ? 1 : 31)) begin
      int seq_before;
      seq_before = cap_seq;
      reg_read(8'h0D, 32'h0, 40, cut, data);
      check(cap_seq == seq_before, $sformatf("cut %0d consumed the record", cut));
      read1(32'h0000, value);
      check(value == ID, $sformatf("cut %0d: ID %08h", cut, value));
    end
    end_test();

    begin_test("capture reads");
    begin
      int seq_before;
      seq_before = cap_seq;
      status1(st);
      check(st[2], "capture available bit");
      reg_read(8'h0D, 32'h0, 20, -1, data);
      foreach (data[k]) check(data[k] == cap_word(seq_before, 6'(k)), $sformatf("short read word %0d", k));
      check(cap_seq == seq_before, "short read consumed");
      reg_read(8'h0D, 32'h0, 40, -1, data);
      foreach (data[k]) check(data[k] == cap_word(seq_before, 6'(k)), $sformatf("full read word %0d %08h", k, data[k]));
      #50;
      check(cap_seq == seq_before + 1, "full read did not consume");
      reg_read(8'h0D, 32'h0, 40, -1, data);
      foreach (data[k]) check(data[k] == cap_word(seq_before + 1, 6'(k)), $sformatf("next record word %0d", k));
      reg_read(8'h0D, 32'h0, 44, -1, data);
      #50;
      check(cap_records == 0, $sformatf("%0d records left", cap_records));
      for (int k = 40; k < 44; k++) check(data[k] == 32'h0, "words after the record");
      reg_read(8'h0D, 32'h0, 40, -1, data);
      foreach (data[k]) check(data[k] == 32'h0, "empty read returns zero words");
      check(cap_records == 0, "empty read consumed");
      status1(st);
      check(!st[2], "capture available bit with no record");
    end
    end_test();

    begin_test("stream snapshot, read-and-clear and clear-all");
    for (int port = 0; port < 2; port++) begin
      logic [31:0] command;
      logic [31:0] status;
      tpa_pkg::stream_record_t expected;
      logic [7:0][26:0] expected_bins;
      command = {4'd1, 11'h0, 1'(port), 5'h0, 11'd77 + 11'(port)};
      write1(32'h2000, command);
      wait_stream_done(status);
      check(status == 32'h2, $sformatf("port %0d STREAM_STATUS %08h", port, status));
      reg_read(8'h0C, 32'h2100, 32, -1, data);
      expected = port ? tracker_b.make_record(11'd78) : tracker_a.make_record(11'd77);
      for (int i = 0; i < 8; i++) expected_bins[i] = {1'(port), 10'h0, 8'(i), 8'(77 + port)};
      foreach (data[k])
        check(data[k] == record_word(expected, k, 6'd13, 1'b1, expected_bins),
              $sformatf("port %0d word %0d %08h", port, k, data[k]));
    end
    write1(32'h2000, {4'd2, 11'h0, 1'b1, 5'h0, 11'd0});
    wait_stream_done(value);
    check(value == 32'h2, $sformatf("read-and-clear STREAM_STATUS %08h", value));
    check(tracker_b.last_op == 2, "read-and-clear code at the tracker");
    read1(32'h2150, value);
    check(value == 32'h0, "empty flag of stream 0");
    write1(32'h2000, {4'd3, 28'h0});
    wait_stream_done(value);
    check(value == 32'h2, $sformatf("clear-all STREAM_STATUS %08h", value));
    check(tracker_a.last_op == 3, "clear-all code at the tracker");
    read1(32'h2150, value);
    check(value == 32'h0, "clear-all rewrote the record buffer");
    end_test();

    begin_test("stream operation with the tracker in reset");
    track_reset_in = 1;
    #100;
    write1(32'h2000, {4'd1, 28'h5});
    wait_stream_done(value);
    check(value == 32'h6, $sformatf("STREAM_STATUS %08h, expected done and error", value));
    track_reset_in = 0;
    #200;
    write1(32'h2000, {4'd1, 28'h5});
    wait_stream_done(value);
    check(value == 32'h2, $sformatf("STREAM_STATUS after reset %08h", value));
    end_test();

    begin_test("tracker reset during a stream operation ends it by the timeout");
    write1(32'h2000, {4'd1, 28'h9});
    #20;
    track_reset_in = 1;
    #1000;
    track_reset_in = 0;
    read1(32'h2004, value);
    check(value == 32'h1, $sformatf("STREAM_STATUS %08h during the timeout, expected busy", value));
    #1320us;
    read1(32'h2004, value);
    check(value == 32'h6, $sformatf("STREAM_STATUS %08h after the timeout, expected done and error", value));
    write1(32'h2000, {4'd1, 28'h9});
    wait_stream_done(value);
    check(value == 32'h2, $sformatf("STREAM_STATUS %08h of the next operation", value));
    end_test();

    begin_test("register-bus reset during a stream operation");
    write1(32'h2000, {4'd2, 28'h11});
    #60;
    reg_reset_in = 1;
    #200;
    reg_reset_in = 0;
    wait_ready();
    wait_stream_done(value);
    check(value == 32'h0, $sformatf("STREAM_STATUS %08h after the reset", value));
    write1(32'h2000, {4'd1, 28'h11});
    wait_stream_done(value);
    check(value == 32'h2, $sformatf("STREAM_STATUS %08h of the next operation", value));
    begin
      tpa_pkg::stream_record_t expected;
      expected = tracker_a.make_record(11'h11);
      read1(32'h2100, value);
      check(value == expected.frames[31:0], $sformatf("record word 0 %08h", value));
    end
    clear_status();
    end_test();

    begin_test("interrupt on link state change");
    write1(32'h0018, 32'h7);
    write1(32'h001C, 32'h2);
    #100;
    check(qspi_irq_n, "IRQ_N low with nothing pending");
    link_up_a = 1;
    #200;
    check(!qspi_irq_n, "IRQ_N not asserted");
    read1(32'h0018, value);
    check(value[1], $sformatf("IRQ_STATUS %08h", value));
    read1(32'h0014, value);
    check(value[1] && !value[0], $sformatf("STATUS %08h, link A up in bit 1", value));
    write1(32'h0018, 32'h2);
    #100;
    check(qspi_irq_n, "IRQ_N after clear");
    write1(32'h001C, 32'h0);
    end_test();

    begin_test("histogram edge registers");
    for (int k = 1; k < 8; k++) begin
      write1(32'h4000 + 32'(4 * k), 32'h100 * k);
      write1(32'h4040 + 32'(4 * k), 32'h1000 * k);
    end
    for (int k = 1; k < 8; k++) begin
      read1(32'h4000 + 32'(4 * k), value);
      check(value == (UPGRADE ? 32'h100 * k : 32'h0), $sformatf("E%0d of port A %08h", k, value));
      read1(32'h4040 + 32'(4 * k), value);
      check(value == (UPGRADE ? 32'h1000 * k : 32'h0), $sformatf("E%0d of port B %08h", k, value));
      check(hist_edges_a[k-1] == (UPGRADE ? 32'h100 * k : 32'h0), "edge output A");
      check(hist_edges_b[k-1] == (UPGRADE ? 32'h1000 * k : 32'h0), "edge output B");
    end
    read1(32'h4000, value);
    check(value == 32'h0, "0x4000 reads zero");

    // write the edges back to back, and with the tracker in reset
    for (int k = 1; k < 8; k++) reg_write(32'h4000 + 32'(4 * k), '{32'h200 * k}, -1);
    reg_write(32'h4044, '{32'h11, 32'h22, 32'h33, 32'h44, 32'h55, 32'h66, 32'h77}, -1);
    track_reset_in = 1;
    #200;
    write1(32'h4004, 32'h5A5A);
    read1(32'h4004, value);
    check(value == (UPGRADE ? 32'h5A5A : 32'h0), $sformatf("E1 of port A written in reset %08h", value));
    track_reset_in = 0;
    #2000;
    check(hist_edges_a[0] == (UPGRADE ? 32'h5A5A : 32'h0), "edge output A after the tracker reset");
    for (int k = 2; k < 8; k++) check(hist_edges_a[k-1] == (UPGRADE ? 32'h200 * k : 32'h0), "edge output A");
    for (int k = 1; k < 8; k++) check(hist_edges_b[k-1] == (UPGRADE ? 32'h11 * k : 32'h0), "edge output B");
    write1(32'h4004, 32'h100);
    for (int k = 1; k < 8; k++) write1(32'h4040 + 32'(4 * k), 32'h1000 * k);
    check(edge_violations == 0, $sformatf("%0d edge changes with the copy in flight", edge_violations));
    $display("  %0d edge register changes, %0d with the copy in flight", edge_changes, edge_violations);
    end_test();

    begin_test("slow SCK, 10 MHz");
    tck = 100.0;
    read1(32'h0000, value);
    check(value == ID, "ID");
    reg_read(8'h0C, 32'h1000, 16, -1, data);
    foreach (data[k]) check(data[k] == (32'hC0A0_0000 ^ (32'h0101_0101 * k)), $sformatf("word %0d", k));
    link_a_reset_in = 1;
    #100;
    clear_status();
    read1(32'h0100, value);
    check(value == 32'h0, $sformatf("refused read at 10 MHz %08h", value));
    status1(st);
    check(st[1] && !st[3], $sformatf("status %02h after a refused read", st));
    link_a_reset_in = 0;
    #200;
    tck = 16.0;
    clear_status();
    end_test();

    // checks that run throughout
    begin_test("bus contention, ring order and unit protocol");
    check(contention == 0, $sformatf("%0d contention events", contention));
    check(ring_violations == 0, $sformatf("%0d words sent unwritten or wrong", ring_violations));
    check(sent_words > 100, $sformatf("only %0d ring words checked", sent_words));
    check(requests_sck == requests_reg, $sformatf("%0d requests sent, %0d seen", requests_sck, requests_reg));
    check(link_a_unit.protocol_errors + link_b_unit.protocol_errors + cnt_a_unit.protocol_errors +
          cnt_b_unit.protocol_errors + cap_unit.protocol_errors == 0, "overlapping csr_req");
    check(unheld_acks == 0, $sformatf("%0d bridge acknowledges with no request held", unheld_acks));
    $display("  %0d ring words checked, %0d underruns seen", sent_words, underruns_seen);
    $display("  longest time from a read request to its first good ring write: %0.1f ns", first_latency_max);
    end_test();

    $display("host_tb UPGRADE=%0d: %0d passed, %0d failed", UPGRADE, passed, failed);
    $finish;
  end

  int unit_delay_list [4] = '{1, 2, 3, 4};

  initial begin
    #40ms;
    $display("host_tb: time-out");
    $display("host_tb UPGRADE=%0d: %0d passed, %0d failed", UPGRADE, passed, failed + 1);
    $finish;
  end

endmodule
