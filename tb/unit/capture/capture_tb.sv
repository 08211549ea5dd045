// Capture path testbench

`timescale 1ns / 1ps

module capture_tb #(
  parameter int RING_SLOTS = 48
);

  import tpa_pkg::*;

  localparam real SDRAM_PERIOD = 10.0;
  localparam int  SLOTS        = RING_SLOTS;

  string test;
  int    failures = 0;
  int    model_errors_expected = 0;

  // clocks
  logic clk_core = 0, clk_sdram = 0, clk_sck_free = 0;
  logic rst_core = 1, rst_sdram = 1;

  always #(5.333) clk_core = !clk_core;
  always #(SDRAM_PERIOD / 2) clk_sdram = !clk_sdram;
  always #(8.0) clk_sck_free = !clk_sck_free;

  // SCK runs only while CS_N is low, as from a real host
  logic sck_want = 0, sck_enable = 0;
  logic clk_sck;

  always @(negedge clk_sck_free) sck_enable <= sck_want;
  assign clk_sck = clk_sck_free && sck_enable;

  // ports
  core_word_t    word [2];
  logic          result_valid [2];
  frame_result_t result [2];
  logic          capture_request [2], capture_rate_drop [2], capture_fifo_drop [2];
  logic [8:0]    cfg_mask_a, cfg_mask_b;
  logic [19:0]   cfg_rate_a, cfg_rate_b;
  logic          cfg_toggle, cfg_rate_toggle_a, cfg_rate_toggle_b;
  logic          rec_ready [2], rec_clear [2], rec_pop [2];
  logic [5:0]    rec_index [2];
  logic [31:0]   rec_data [2];

  for (genvar p = 0; p < 2; p++) begin : ports
    capture_port #(.PORT(1'(p))) dut_port (
      .clk_core, .rst_core,
      .in_word           (word[p]),
      .result_valid      (result_valid[p]),
      .result            (result[p]),
      .cfg_mask          (p == 0 ? cfg_mask_a : cfg_mask_b),
      .cfg_rate          (p == 0 ? cfg_rate_a : cfg_rate_b),
      .cfg_toggle,
      .cfg_rate_toggle   (p == 0 ? cfg_rate_toggle_a : cfg_rate_toggle_b),
      .capture_request   (capture_request[p]),
      .capture_rate_drop (capture_rate_drop[p]),
      .capture_fifo_drop (capture_fifo_drop[p]),
      .clk_sdram, .rst_sdram,
      .rec_ready         (rec_ready[p]),
      .rec_clear         (rec_clear[p]),
      .rec_index         (rec_index[p]),
      .rec_data          (rec_data[p]),
      .rec_pop           (rec_pop[p])
    );
  end

  // the ring manager may be stalled by the test
  logic stall_a = 0;

  logic        csr_req = 0, csr_we = 0, csr_ack;
  logic [7:0]  csr_addr = 0;
  logic [31:0] csr_wdata = 0, csr_rdata;
  logic        capture_available;
  logic [5:0]  host_index = 0;
  logic [31:0] host_data;
  logic        host_available;
  logic        host_consume = 0;

  // SDRAM test command and end message, at the SDRAM side of their handshakes
  logic        memtest_command_valid = 0, memtest_command_abort = 0;
  logic        memtest_report_valid, memtest_report_pass, memtest_report_ready = 1;
  logic        memtest_mode;

  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [11:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  capture_sdram #(
    .INIT_CYCLES (150),
    .RING_SLOTS  (RING_SLOTS)
  ) dut_sdram (
    .clk_sdram, .rst_sdram,
    .cfg_mask_a, .cfg_mask_b, .cfg_rate_a, .cfg_rate_b, .cfg_toggle, .cfg_rate_toggle_a, .cfg_rate_toggle_b,
    .rec_ready_a (rec_ready[0] && !stall_a),
    .rec_clear_a (rec_clear[0]),
    .rec_index_a (rec_index[0]),
    .rec_data_a  (rec_data[0]),
    .rec_pop_a   (rec_pop[0]),
    .rec_ready_b (rec_ready[1]),
    .rec_clear_b (rec_clear[1]),
    .rec_index_b (rec_index[1]),
    .rec_data_b  (rec_data[1]),
    .rec_pop_b   (rec_pop[1]),
    .csr_req, .csr_we, .csr_addr, .csr_wdata, .csr_ack, .csr_rdata,
    .memtest_command_valid, .memtest_command_abort, .memtest_report_valid, .memtest_report_pass,
    .memtest_report_ready, .memtest_mode,
    .capture_available,
    .clk_sck, .host_index, .host_data, .host_available, .host_consume,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // Delay the pins by the timing budget's pad and trace figures. Read data is
  // captured on clk_sdram itself, so a board without them reads the wrong beat.
  localparam real COMMAND_NS  = 4.0 + 1.0;
  localparam real WRITE_DQ_NS = 4.0 + 1.0;
  localparam real READ_DQ_NS  = 1.0;

  logic [23:0] command_pins;
  logic [23:0] chip_command;
  wire  [31:0] chip_dq;
  logic [31:0] dq_to_chip;
  logic [31:0] dq_to_fpga;
  logic        chip_drives = 0;

  assign command_pins = {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                         sdram_ba, sdram_a, sdram_dqm};
  always @(command_pins) chip_command <= #(COMMAND_NS) command_pins;
  always @(sdram_dq) dq_to_chip <= #(WRITE_DQ_NS) sdram_dq;
  always @(chip_dq or memory.drive_en) begin
    dq_to_fpga  <= #(READ_DQ_NS) chip_dq;
    chip_drives <= #(READ_DQ_NS) memory.drive_en;
  end
  assign chip_dq  = memory.drive_en ? 32'bz : dq_to_chip;
  assign sdram_dq = chip_drives ? dq_to_fpga : 32'bz;

  sdram_model #(.T_INIT(1_000.0)) memory (
    .clk (chip_command[23]), .cke (chip_command[22]), .cs_n (chip_command[21]), .ras_n (chip_command[20]),
    .cas_n (chip_command[19]), .we_n (chip_command[18]), .ba (chip_command[17:16]), .a (chip_command[15:4]),
    .dqm (chip_command[3:0]), .dq (chip_dq)
  );

  // writes that the SDRAM side gave up because the record FIFO was cleared
  int aborted_writes = 0;

  always @(posedge clk_sdram) begin
    if (dut_sdram.memctl.state == 3'd3 && dut_sdram.memctl.tick == 7'd44 && dut_sdram.memctl.op_aborted)
      aborted_writes++;
  end

  // When a record write and a copy to a free buffer both wait, the one that
  // did not go last must go
  int  contested = 0, unfair = 0;
  bit  decided = 0, expect_fetch = 0, last_fetch = 1;

  // The rule is one of capture, so decisions in test mode are not judged.
  always @(posedge clk_sdram) begin
    if (decided && memtest_mode === 1'b1) begin
      decided <= 0;
    end else if (decided) begin
      if (expect_fetch ? dut_sdram.memctl.state != 3'd4 : dut_sdram.memctl.state == 3'd4) begin
        if (unfair < 4)
          $display("capture_tb: decision at %0t went to the %s, test mode %0d", $time,
                   expect_fetch ? "write" : "copy", memtest_mode);
        unfair++;
      end
      decided <= 0;
    end
    if (dut_sdram.memctl.state == 3'd2 && !dut_sdram.memctl.refresh_due && memtest_mode !== 1'b1 &&
        dut_sdram.memctl.want_fetch && dut_sdram.memctl.want_write) begin
      contested++;
      decided      <= 1;
      expect_fetch <= !last_fetch;
    end
    if (rst_sdram)
      last_fetch <= 1;
    else if (dut_sdram.memctl.state == 3'd2 && !dut_sdram.memctl.refresh_due &&
             (dut_sdram.memctl.want_fetch || dut_sdram.memctl.want_write))
      last_fetch <= dut_sdram.memctl.want_fetch && (!dut_sdram.memctl.want_write || !last_fetch);
  end

  // counters of the port counter pulses
  int requests [2], rate_drops [2], fifo_drops [2];

  always @(posedge clk_core) begin
    for (int p = 0; p < 2; p++) begin
      if (capture_request[p])   requests[p]++;
      if (capture_rate_drop[p]) rate_drops[p]++;
      if (capture_fifo_drop[p]) fifo_drops[p]++;
    end
  end

  // frames sent, by port and identifier
  int frame_length [2][8192];
  int frame_sent   [2][8192];
  int frame_class  [2][8192];
  int next_id [2];

  function automatic logic [7:0] pattern(int port, int id, int k);
    return 8'((id * 7) + (k * 13) + (port * 101) + (k >> 3));
  endfunction

  // word stream of each port
  core_word_t    word_queue [2][$];
  frame_result_t result_of  [2][$];
  int            result_due [2][$];
  int            word_cursor [2];
  int            byte_cursor [2];
  longint        core_cycle = 0;
  int            result_delay = 12;

  // signature found in two frames of three, of version 2 in half of those
  function automatic bit found_of(int id);
    return (id % 3) != 0;
  endfunction

  function automatic bit version2_of(int id);
    return found_of(id) && (id % 4) >= 2;
  endfunction

  function automatic frame_result_t make_result(int port, int id, int length, int cls);
    frame_result_t r;
    r = '0;
    r.cls        = frame_class_t'(cls);
    r.sig_found  = found_of(id);
    r.sig_offset = 14'(id % 50);
    r.sig_version = version2_of(id);
    r.stream_id  = 16'(id & 16'h0FFF);
    r.seq        = 32'(id * 3);
    r.tx_time    = version2_of(id) ? 36'hF_1234_5678 : 36'h0_1234_5678;
    r.length     = 14'(length);
    r.fcs_error  = cls == 4;
    r.fe_error   = (id % 5) == 0;
    r.epoch      = 16'(16'h0100 + port);
    r.rx_time    = {32'hABCD_0000, 32'(id)};
    r.link_seq   = 32'(id);
    return r;
  endfunction

  // queue a frame; a cut frame carries half its bytes and ends in an empty word
  task automatic queue_frame(int port, int length, int cls, bit cut = 0);
    int id, first, sent, last, first_word, last_word;
    id = next_id[port]++;
    sent = cut ? (length + 1) / 2 : length;
    first = byte_cursor[port] + 16;
    if (first < word_cursor[port] * 16) first = word_cursor[port] * 16 + (first % 16);
    last = first + sent - 1;
    first_word = first / 16;
    last_word  = last / 16;
    frame_length[port][id] = length;
    frame_sent[port][id]   = sent;
    frame_class[port][id]  = cls;
    for (int w = word_cursor[port]; w <= last_word + (cut ? 1 : 0); w++) begin
      core_word_t cw;
      cw = '0;
      if (w >= first_word) begin
        cw.valid = 1;
        for (int lane = 0; lane < 16; lane++) begin
          int b;
          b = w * 16 + lane;
          if (b >= first && b <= last) begin
            cw.byte_valid[lane] = 1;
            cw.data[8*lane +: 8] = pattern(port, id, b - first);
          end
        end
        if (w == first_word) begin
          cw.sof = 1;
          cw.sof_lane = 4'(first % 16);
          cw.meta.length = 14'(length);
        end
        if (w == last_word + (cut ? 1 : 0)) begin
          cw.eof = 1;
          cw.eof_lane = 4'(last % 16);
          cw.link_error = cut;
        end
      end
      word_queue[port].push_back(cw);
    end
    word_cursor[port] = last_word + (cut ? 2 : 1);
    byte_cursor[port] = last + 1;
    result_of[port].push_back(make_result(port, id, length, cls));
  endtask

  // Queue a frame at 10 Gb/s. With 20 bytes of preamble and gap a byte takes
  // 0.075 core cycles, so 64-byte frames come one in 6.3 cycles.
  real line_word [2];

  task automatic queue_line_rate(int port, int length, int cls);
    int start;
    start = int'($ceil(line_word[port]));
    if (start < word_cursor[port]) start = word_cursor[port];
    while (word_cursor[port] < start) begin
      word_queue[port].push_back('0);
      word_cursor[port]++;
    end
    byte_cursor[port] = start * 16 - 16;
    queue_frame(port, length, cls);
    line_word[port] = real'(start) + real'(length + 20) * 0.075;
  endtask

  // drive words and results
  int words_left [2];
  int eof_seen [2];

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    for (int p = 0; p < 2; p++) begin
      word[p] <= '0;
      result_valid[p] <= 0;
      if (!rst_core && word_queue[p].size() > 0) begin
        core_word_t cw;
        cw = word_queue[p].pop_front();
        word[p] <= cw;
        if (cw.eof) result_due[p].push_back(int'(core_cycle) + result_delay);
      end
      if (result_due[p].size() > 0 && result_due[p][0] <= int'(core_cycle)) begin
        void'(result_due[p].pop_front());
        result_valid[p] <= 1;
        result[p] <= result_of[p].pop_front();
      end
    end
  end

  task automatic wait_stream_idle();
    while (word_queue[0].size() > 0 || word_queue[1].size() > 0 ||
           result_due[0].size() > 0 || result_due[1].size() > 0)
      @(posedge clk_core);
    repeat (20) @(posedge clk_core);
  endtask

  // register port
  task automatic fill_buckets();
    repeat (1000) @(posedge clk_core);
  endtask

  // the test and a posted CAPTURE_RELEASE write share the port
  bit csr_busy = 0;

  task automatic csr_claim();
    while (csr_busy) @(posedge clk_sdram);
    csr_busy = 1;
  endtask

  task automatic csr_write(logic [7:0] addr, logic [31:0] data);
    csr_claim();
    @(posedge clk_sdram);
    csr_req <= 1; csr_we <= 1; csr_addr <= addr; csr_wdata <= data;
    @(posedge clk_sdram);
    csr_req <= 0; csr_we <= 0;
    while (!csr_ack) @(posedge clk_sdram);
    repeat (8) @(posedge clk_sdram);
    csr_busy = 0;
  endtask

  task automatic csr_read(logic [7:0] addr, output logic [31:0] data);
    csr_claim();
    @(posedge clk_sdram);
    csr_req <= 1; csr_we <= 0; csr_addr <= addr;
    @(posedge clk_sdram);
    csr_req <= 0;
    while (!csr_ack) @(posedge clk_sdram);
    data = csr_rdata;
    csr_busy = 0;
  endtask

  task automatic check(bit condition, string text);
    if (!condition) begin
      failures++;
      $display("FAIL %s: %s", test, text);
    end
  endtask

  // The quad-SPI target's SCK side: availability through its own two flops,
  // a read decision at edge 33, a word every eight edges, and a consume
  // toggle at the last clock of the last word or of a release.
  logic avail_meta = 0, avail_seen = 0;

  always @(posedge clk_sck) begin
    avail_meta <= host_available;
    avail_seen <= avail_meta;
  end

  logic [31:0] record_words [40];
  bit          taken, released;

  task automatic cs_low();
    @(posedge clk_sck_free);
    sck_want <= 1;
  endtask

  task automatic cs_high();
    @(posedge clk_sck_free);
    sck_want <= 0;
    repeat (3) @(posedge clk_sck_free);
  endtask

  task automatic host_read(int words);
    int w;
    taken = 0;
    for (int i = 0; i < 40; i++) record_words[i] = 32'd0;
    host_index <= 0;
    cs_low();
    for (int e = 0; e <= 33 + 8 * words; e++) begin
      if (e >= 33 && (e - 33) % 8 == 0) begin
        w = (e - 33) / 8;
        @(negedge clk_sck_free);
        if (e == 33) taken = avail_seen;
        if (w < words && w < 40) record_words[w] = taken ? host_data : 32'd0;
        @(posedge clk_sck);
        host_index <= 6'(w + 1);
        if (w == 40 && taken) host_consume <= !host_consume;
      end else begin
        @(posedge clk_sck);
      end
    end
    cs_high();
  endtask

  // status read, the third status byte
  task automatic host_status(output bit available);
    available = 0;
    cs_low();
    for (int e = 0; e <= 8; e++) begin
      if (e == 7) begin
        @(negedge clk_sck_free);
        available = avail_seen;
      end
      @(posedge clk_sck);
    end
    cs_high();
  endtask

  task automatic wait_available(int polls = 200);
    bit available;
    host_status(available);
    while (!available && polls > 0) begin
      repeat (50) @(posedge clk_sck_free);
      host_status(available);
      polls--;
    end
    check(available, "no record became available");
  endtask

  // The release takes effect in the SCK domain. The same write also travels
  // through the register bus, later, and must do nothing there.
  task automatic host_release();
    released = 0;
    cs_low();
    for (int e = 0; e <= 17; e++) begin
      if (e == 17) begin
        @(negedge clk_sck_free);
        released = avail_seen;
      end
      @(posedge clk_sck);
      if (e == 17 && released) host_consume <= !host_consume;
    end
    cs_high();
    fork
      begin
        #(3000);
        csr_write(8'h1C, 1);
      end
    join_none
  endtask

  // expected word k of the record of a frame, the capture sequence excepted
  function automatic logic [31:0] expected_word(int port, int id, int k);
    int cls, length, sent;
    logic [31:0] value;
    cls    = frame_class[port][id];
    length = frame_length[port][id];
    sent   = frame_sent[port][id];
    case (k)
      0: value = {8'hCA, 7'd0, 1'(port), 4'd0, 4'(cls), 4'd0, version2_of(id), found_of(id), (id % 5) == 0, cls == 4};
      1: value = {2'b00, 14'(length), 16'(16'h0100 + port)};
      2: value = 32'hABCD_0000;
      3: value = 32'(id);
      4: value = 32'(id);
      5: value = found_of(id) ? {16'(id & 16'h0FFF), 16'(id % 50)} : 32'hFFFF_FFFF;
      6: value = found_of(id) ? 32'(id * 3) : 32'd0;
      7: value = 32'd0;
      default: begin
        for (int i = 0; i < 4; i++) begin
          int b;
          b = 4 * (k - 8) + i;
          value[31 - 8 * i -: 8] = b < sent ? pattern(port, id, b) : 8'h00;
        end
      end
    endcase
    return value;
  endfunction

  // check the first words of a record against the frame it names
  task automatic check_words(int port, int id, int words);
    for (int k = 0; k < words; k++) begin
      if (k != 7 && record_words[k] !== expected_word(port, id, k)) begin
        check(0, $sformatf("port %0d frame %0d word %0d: %h, expected %h", port, id, k,
                           record_words[k], expected_word(port, id, k)));
        break;
      end
    end
  endtask

  // check one whole record, and the capture sequence of its port
  int  last_seq [2];
  int  records_seen [2];
  int  version2_records = 0;
  bit  sequence_restart [2];
  bit  seen [2][8192];

  task automatic check_record();
    int port, id, seq;
    check(record_words[0][31:24] == 8'hCA, $sformatf("format byte %h", record_words[0][31:24]));
    port = int'(record_words[0][23:16]);
    id   = int'(record_words[4]);
    if (port > 1 || id >= next_id[port & 1]) begin
      check(0, $sformatf("record names port %0d frame %0d", port, id));
      return;
    end
    check_words(port, id, 40);
    if (record_words[0][3]) version2_records++;
    check(!seen[port][id], $sformatf("port %0d frame %0d read twice", port, id));
    seen[port][id] = 1;
    seq = int'(record_words[7]);
    if (records_seen[port] > 0 && seq <= last_seq[port] && sequence_restart[port]) begin
      sequence_restart[port] = 0;
    end else begin
      check(records_seen[port] == 0 || seq > last_seq[port],
            $sformatf("capture sequence %0d after %0d", seq, last_seq[port]));
    end
    last_seq[port] = seq;
    records_seen[port]++;
  endtask

  // drain every record through the host port
  int drained [2];
  int drained_class [2][9];

  task automatic drain(int limit = 100000);
    int idle;
    bit available;
    idle = 0;
    while (idle < 30 && limit > 0) begin
      host_status(available);
      if (available) begin
        host_read(40);
        check(taken, "status showed a record but the read returned none");
        if (taken) begin
          check_record();
          drained[record_words[0][16]]++;
          drained_class[record_words[0][16]][record_words[0][11:8]]++;
        end
        idle = 0;
        limit--;
      end else begin
        repeat (100) @(posedge clk_sck_free);
        idle++;
      end
    end
  endtask

  logic [31:0] ring_drops_start, ring_overwrites_start;

  task automatic clear_tallies();
    csr_read(8'h14, ring_drops_start);
    csr_read(8'h18, ring_overwrites_start);
    for (int p = 0; p < 2; p++) begin
      requests[p] = 0; rate_drops[p] = 0; fifo_drops[p] = 0; drained[p] = 0;
      for (int c = 0; c < 9; c++) drained_class[p][c] = 0;
    end
  endtask

  task automatic check_conservation();
    logic [31:0] value;
    int total, ring_dropped, ring_overwritten;
    csr_read(8'h14, value);
    ring_dropped = int'(value - ring_drops_start);
    csr_read(8'h18, value);
    ring_overwritten = int'(value - ring_overwrites_start);
    csr_read(8'h10, value);
    check(value == 0, $sformatf("ring count %0d after the drain", value));
    total = 0;
    for (int p = 0; p < 2; p++)
      total += requests[p] - rate_drops[p] - fifo_drops[p] - drained[p];
    check(total == ring_dropped + ring_overwritten,
          $sformatf("requests %0d+%0d, rate drops %0d+%0d, FIFO drops %0d+%0d, drained %0d+%0d, ring %0d+%0d",
                    requests[0], requests[1], rate_drops[0], rate_drops[1], fifo_drops[0], fifo_drops[1],
                    drained[0], drained[1], ring_dropped, ring_overwritten));
  endtask

  task automatic reset_all();
    rst_core = 1; rst_sdram = 1;
    repeat (5) @(posedge clk_sdram);
    rst_core = 0; rst_sdram = 0;
    repeat (400) @(posedge clk_sdram);
  endtask

  // tests
  task automatic test_masks();
    for (int c = 0; c < 9; c++) begin
      int c_b;
      c_b = (c + 4) % 9;
      $display("masks: port A class %0d, port B class %0d", c, c_b);
      clear_tallies();
      csr_write(8'h00, {7'd0, 9'(1 << c_b), 7'd0, 9'(1 << c)});
      csr_write(8'h04, 500_000);
      csr_write(8'h08, 500_000);
      fill_buckets();
      for (int f = 0; f < 18; f++) begin
        for (int p = 0; p < 2; p++) begin
          int length;
          length = 20 + ((f * 37 + c * 11 + p * 5) % 180);
          queue_frame(p, length, f % 9, (f % 9) == 1 && (f & 1));
        end
        repeat (200) @(posedge clk_core);
      end
      wait_stream_idle();
      drain();
      for (int cls = 0; cls < 9; cls++) begin
        check(drained_class[0][cls] == (cls == c ? 2 : 0), $sformatf("port A class %0d: %0d records", cls, drained_class[0][cls]));
        check(drained_class[1][cls] == (cls == c_b ? 2 : 0), $sformatf("port B class %0d: %0d records", cls, drained_class[1][cls]));
      end
      check_conservation();
    end
  endtask

  task automatic test_limiter();
    logic [31:0] value;
    int passed, passed_before;
    real expected, duration;
    longint start_cycle;
    $display("limiter: rate clamp");
    csr_write(8'h04, 900_000);
    csr_write(8'h08, 300_000);
    csr_read(8'h08, value);
    check(value == 100_000, $sformatf("RATE_B reads %0d after 900,000 and 300,000", value));
    csr_write(8'h04, 2_000_000);
    csr_read(8'h04, value);
    check(value == 900_000, $sformatf("RATE_A reads %0d after 2,000,000", value));

    $display("limiter: 200,000 records a second on port A, 0 on port B");
    csr_write(8'h08, 0);
    csr_write(8'h04, 200_000);
    csr_write(8'h00, 32'h01FF_01FF);
    // empty the bucket first
    clear_tallies();
    for (int f = 0; f < 100; f++) queue_frame(0, 64, 2);
    wait_stream_idle();
    passed_before = requests[0] - rate_drops[0];
    start_cycle = core_cycle;
    for (int f = 0; f < 2000; f++) begin
      queue_frame(0, 64, 2);
      queue_frame(1, 64, 2);
    end
    wait_stream_idle();
    duration = real'(core_cycle - start_cycle) * 10.667e-9;
    passed = requests[0] - rate_drops[0] - passed_before;
    expected = 200_000.0 * duration;
    $display("limiter: port A passed %0d of %0d requests in %.1f us, %.1f expected; port B passed %0d",
             passed, requests[0], duration * 1e6, expected, requests[1] - rate_drops[1]);
    check(requests[1] - rate_drops[1] == 0, "port B at rate 0 passed records");
    check(real'(passed) >= expected - 1.0 && real'(passed) <= expected + 1.0, $sformatf("port A passed %0d", passed));
    drain();
    check_conservation();
  endtask

  // Requests of port A with their limiter decision, and the SDRAM edge that
  // took the last write of RATE_A
  real request_time [$];
  bit  request_passed [$];
  real rate_a_write_time = 0.0;

  always @(posedge clk_core) begin
    if (capture_request[0]) begin
      request_time.push_back($realtime);
      request_passed.push_back(!capture_rate_drop[0]);
    end
  end

  always @(posedge clk_sdram) begin
    if (csr_req && csr_we && csr_addr == 8'h04) rate_a_write_time = $realtime;
  end

  task automatic send_spaced(int frames, real spacing_ns);
    for (int f = 0; f < frames; f++) begin
      #(spacing_ns);
      queue_frame(0, 100, 7);
    end
    wait_stream_idle();
  endtask

  // A write of RATE_A empties port A's full bucket, whatever the value: the
  // limiter drops every request until one record interval after the write.
  task automatic test_rate_write();
    int  fill [3]  = '{1_000_000, 1_000_000, 200_000};
    int  value [3] = '{25_439, 0, 200_000};
    int  frames [3] = '{21, 21, 4};
    int  mark, requested, passed, early_passed, first;
    real interval, elapsed, first_ns;

    // checksum errors on port A only
    csr_write(8'h08, 0);
    csr_write(8'h00, 32'h0000_0080);
    clear_tallies();

    for (int step = 0; step < 3; step++) begin
      $display("rate_write: RATE_A %0d, idle 45 us, then RATE_A %0d and %0d frames 2 us apart",
               fill[step], value[step], frames[step]);
      csr_write(8'h04, fill[step]);
      #(45_000.0);
      mark = request_time.size();
      csr_write(8'h04, value[step]);
      send_spaced(frames[step], 2000.0);

      // judge each request against the interval from the write
      interval = value[step] == 0 ? 1.0e12 : 1.0e9 / real'(value[step]);
      requested = request_time.size() - mark;
      passed = 0; early_passed = 0; first = -1; first_ns = 0.0;
      for (int i = mark; i < request_time.size(); i++) begin
        elapsed = request_time[i] - rate_a_write_time;
        if (request_passed[i]) begin
          passed++;
          if (elapsed < interval) early_passed++;
          if (first < 0) begin
            first = i - mark;
            first_ns = elapsed;
          end
        end
      end
      $display("rate_write: %0d requests, %0d passed, %0d of them within %s of the write; first taken %s",
               requested, passed, early_passed,
               value[step] == 0 ? "any time" : $sformatf("%.2f us", interval / 1000.0),
               first < 0 ? "never" : $sformatf("%.2f us after the write (request %0d)", first_ns / 1000.0, first + 1));
      check(requested == frames[step], $sformatf("%0d requests for %0d frames", requested, frames[step]));
      check(early_passed == 0, $sformatf("%0d records taken within one interval of the write of %0d",
                                         early_passed, value[step]));
      if (value[step] == 0) begin
        check(passed == 0, $sformatf("%0d records taken at rate 0", passed));
      end else begin
        check(first >= 0 && first_ns < interval + 2200.0,
              $sformatf("no record taken within 2.2 us after one interval of the write of %0d", value[step]));
      end
    end

    // writes of CAPTURE_CTRL and of the other port's rate keep the bucket
    $display("rate_write: RATE_A 200000, idle 45 us, then RATE_B and CAPTURE_CTRL and 4 frames 0.5 us apart");
    csr_write(8'h04, 200_000);
    #(45_000.0);
    mark = request_time.size();
    csr_write(8'h08, 0);
    csr_write(8'h00, 32'h0000_0080);
    send_spaced(4, 500.0);
    passed = 0;
    for (int i = mark; i < request_time.size(); i++) passed += int'(request_passed[i]);
    $display("rate_write: %0d requests, %0d passed", request_time.size() - mark, passed);
    check(request_time.size() - mark == 4 && passed == 4,
          $sformatf("%0d of %0d requests passed from a full bucket", passed, request_time.size() - mark));

    drain();
    check_conservation();
  endtask

  task automatic test_fifo_full();
    $display("fifo_full: ring manager stalled on port A");
    clear_tallies();
    csr_write(8'h00, 32'h0000_01FF);
    csr_write(8'h08, 0);
    csr_write(8'h04, 1_000_000);
    fill_buckets();
    stall_a = 1;
    repeat (2000) @(posedge clk_core);
    for (int f = 0; f < 30; f++) begin
      queue_frame(0, 100, 6);
      repeat (150) @(posedge clk_core);
    end
    wait_stream_idle();
    $display("fifo_full: requests %0d, FIFO drops %0d", requests[0], fifo_drops[0]);
    // eight records fit the FIFO, one more waits in the copy engine and eight in the queue
    check(fifo_drops[0] == 30 - 17, $sformatf("FIFO drops %0d", fifo_drops[0]));
    stall_a = 0;
    drain();
    check(drained[0] == 17, $sformatf("%0d records after the stall", drained[0]));
    check_conservation();
  endtask

  task automatic test_ring(bit overwrite);
    logic [31:0] value;
    int sent;
    sent = SLOTS + 2 + 10;
    $display("ring_%s: %0d records into %0d slots and two buffers", overwrite ? "overwrite" : "stop", sent, SLOTS);
    clear_tallies();
    csr_write(8'h00, {overwrite, 6'd0, 9'd0, 7'd0, 9'h1FF});
    csr_write(8'h08, 0);
    csr_write(8'h04, 1_000_000);
    fill_buckets();
    for (int f = 0; f < sent; f++) begin
      queue_frame(0, 80, 7);
      repeat (150) @(posedge clk_core);
    end
    wait_stream_idle();
    repeat (2000) @(posedge clk_sdram);
    csr_read(8'h10, value);
    check(value == SLOTS + 2, $sformatf("RING_COUNT %0d", value));
    csr_read(overwrite ? 8'h18 : 8'h14, value);
    check(value == 10, $sformatf("%s %0d", overwrite ? "RING_OVERWRITES" : "RING_DROPS", value));
    csr_read(overwrite ? 8'h14 : 8'h18, value);
    check(value == 0, "the other ring counter moved");
    // order: the two buffered records, then the ring oldest first
    for (int r = 0; r < SLOTS + 2; r++) begin
      int want;
      want = r < 2 ? r : (overwrite ? r + 10 : r);
      wait_available();
      host_read(40);
      check_record();
      drained[0]++;
      check(int'(record_words[7]) == want, $sformatf("record %0d has capture sequence %0d, expected %0d", r, record_words[7], want));
    end
    drain();
    check_conservation();
  endtask

  task automatic test_partial();
    logic [31:0] first [40];
    int seq0, seq1;
    $display("partial: short reads, a full read and a release");
    clear_tallies();
    csr_write(8'h00, 32'h0000_01FF);
    csr_write(8'h08, 0);
    csr_write(8'h04, 1_000_000);
    fill_buckets();
    for (int f = 0; f < 4; f++) begin
      queue_frame(0, 150, 5);
      repeat (150) @(posedge clk_core);
    end
    wait_stream_idle();
    wait_available();
    host_read(7);
    for (int i = 0; i < 7; i++) first[i] = record_words[i];
    host_read(40);
    for (int i = 0; i < 7; i++) check(record_words[i] == first[i], $sformatf("word %0d changed after a short read", i));
    check_record();
    seq0 = int'(record_words[7]);
    host_read(12);
    seq1 = int'(record_words[7]);
    check(seq1 == seq0 + 1, "the next record after a consume");
    host_release();
    check(released, "the release saw no record");
    host_read(40);
    check_record();
    check(int'(record_words[7]) == seq0 + 2, $sformatf("record %0d after the release, expected %0d", record_words[7], seq0 + 2));
    drained[0] = 3;
    drain();
    check(drained[0] == 4, $sformatf("%0d records", drained[0]));
    check_conservation();
  endtask

  task automatic test_refresh_load(bit both);
    int refreshes_before;
    $display("%s: captures at the limit with the host reading", both ? "contend" : "refresh_load");
    clear_tallies();
    refreshes_before = memory.refreshes;
    memory.refresh_gap_max = 0.0;
    csr_write(8'h00, 32'h01FF_01FF);
    csr_write(8'h04, both ? 500_000 : 1_000_000);
    csr_write(8'h08, both ? 500_000 : 0);
    fork
      begin
        for (int f = 0; f < 1400; f++) begin
          queue_frame(0, 64 + (f % 7) * 9, f % 9);
          if (both) queue_frame(1, 70 + (f % 5) * 13, (f + 3) % 9);
        end
        wait_stream_idle();
      end
      begin
        repeat (3000) @(posedge clk_sck_free);
        drain(both ? 600 : 300);
      end
    join
    drain();
    $display("%s: %0d and %0d records, %0d refreshes, FIFO drops %0d and %0d", both ? "contend" : "refresh_load",
             drained[0], drained[1], memory.refreshes - refreshes_before, fifo_drops[0], fifo_drops[1]);
    check(memory.refreshes - refreshes_before >= 3, "fewer than three refreshes under load");
    check(memory.refresh_gap_max > 0.0 && memory.refresh_gap_max <= 15_625.0,
          $sformatf("refreshes up to %.1f ns apart", memory.refresh_gap_max));
    check(drained[0] > 20 && (!both || drained[1] > 20), "too few records");
    check_conservation();
  endtask

  // A reset of the SDRAM domain keeps the capture configuration, so the
  // capture engines drop every record that passes the limiter meanwhile and
  // count it as a FIFO drop.
  task automatic test_reset_sdram();
    logic [31:0] value;
    int requests_mark [2], rate_mark [2], drops_mark [2];
    int offered, passed, dropped, refreshes;
    $display("reset_sdram: SDRAM domain reset under traffic");
    csr_write(8'h00, 32'h01FF_01FF);
    csr_write(8'h04, 500_000);
    csr_write(8'h08, 500_000);
    fill_buckets();
    clear_tallies();
    for (int f = 0; f < 4; f++) begin
      queue_frame(0, 64, 4);
      queue_frame(1, 64, 4);
      repeat (250) @(posedge clk_core);
    end

    // reset just after a refresh, for less than a refresh interval
    refreshes = memory.refreshes;
    while (memory.refreshes == refreshes) @(posedge clk_sdram);
    rst_sdram = 1;
    repeat (20) @(posedge clk_sdram);
    wait_stream_idle();
    for (int p = 0; p < 2; p++) begin
      requests_mark[p] = requests[p]; rate_mark[p] = rate_drops[p]; drops_mark[p] = fifo_drops[p];
    end
    for (int f = 0; f < 6; f++) begin
      queue_frame(0, 64, 4);
      queue_frame(1, 64, 4);
      repeat (100) @(posedge clk_core);
    end
    wait_stream_idle();
    for (int p = 0; p < 2; p++) begin
      offered = requests[p] - requests_mark[p];
      passed  = offered - (rate_drops[p] - rate_mark[p]);
      dropped = fifo_drops[p] - drops_mark[p];
      $display("reset_sdram: port %0d during the reset: %0d requests, %0d passed the limiter, %0d FIFO drops",
               p, offered, passed, dropped);
      check(offered == 6, $sformatf("port %0d made %0d capture requests in the reset, expected 6", p, offered));
      check(passed == 6 && dropped == passed, $sformatf("port %0d dropped %0d of %0d records", p, dropped, passed));
    end

    // an access in the first cycle after the reset ends
    @(posedge clk_sdram);
    rst_sdram <= 0;
    csr_req <= 1; csr_we <= 0; csr_addr <= 8'h00;
    @(posedge clk_sdram);
    csr_req <= 0;
    while (!csr_ack) @(posedge clk_sdram);
    check(csr_rdata == 32'h01FF_01FF, $sformatf("CAPTURE_CTRL reads %h after the reset", csr_rdata));
    csr_read(8'h10, value);
    check(value == 0, $sformatf("RING_COUNT reads %0d after the reset", value));
    csr_read(8'h14, value);
    check(value == 0, $sformatf("RING_DROPS reads %0d after the reset", value));

    // capture resumes with the kept configuration
    clear_tallies();
    repeat (300) @(posedge clk_core);
    for (int f = 0; f < 20; f++) begin
      queue_frame(0, 90, 3);
      queue_frame(1, 90, 3);
      repeat (400) @(posedge clk_core);
    end
    wait_stream_idle();
    drain();
    check(drained[0] == 20 && drained[1] == 20, $sformatf("%0d and %0d records after the reset", drained[0], drained[1]));
    check_conservation();
  endtask

  // A core reset in the middle of a record write: the SDRAM side drops the
  // spoiled record, and capture resumes with the configuration kept.
  task automatic test_reset_core();
    logic [31:0] value;
    int cut_tick, first_after, earlier [2], requests_mark, rate_mark;
    bit traffic_stop;
    traffic_stop = 0;
    $display("reset_core: core domain reset under traffic");
    // Two writes of each register leave every configuration toggle low,
    // where a reset of the synchronizers also puts them, so a reload needs
    // more than a toggle edge.
    for (int i = 0; i < 2; i++) begin
      csr_write(8'h00, 32'h01FF_01FF);
      csr_write(8'h04, 500_000);
      csr_write(8'h08, 500_000);
    end
    fill_buckets();
    clear_tallies();
    fork
      for (int f = 0; f < 120 && !traffic_stop; f++) begin
        queue_frame(0, 1 + (f * 29) % 200, f % 9);
        queue_frame(1, 1 + (f * 41) % 200, (f + 5) % 9);
        repeat (60) @(posedge clk_core);
      end
      begin
        // wait for the SDRAM side to be in the middle of a write
        repeat (3000) @(posedge clk_core);
        while (!(dut_sdram.memctl.state == 3'd3 && dut_sdram.memctl.tick == 7'd20)) @(posedge clk_sdram);
        cut_tick = int'(dut_sdram.memctl.tick);
        traffic_stop = 1;
        rst_core = 1;
        for (int p = 0; p < 2; p++) begin
          word_queue[p].delete(); result_due[p].delete(); result_of[p].delete();
          sequence_restart[p] = 1;
        end
        repeat (30) @(posedge clk_core);
        // a frame whose first word comes in the first cycle after the reset
        first_after = next_id[0];
        queue_frame(0, 64, 4);
        requests_mark = requests[0];
        rate_mark = rate_drops[0];
        rst_core = 0;
      end
    join
    wait_stream_idle();
    $display("reset_core: reset at write cycle %0d, %0d writes aborted", cut_tick, aborted_writes);
    check(aborted_writes == 1, $sformatf("%0d writes aborted, expected the one the reset met", aborted_writes));

    // The frame in the first cycle after the reset is requested. The reset
    // empties the token bucket, so the limiter refuses it.
    check(requests[0] - requests_mark == 1 && rate_drops[0] - rate_mark == 1,
          $sformatf("the frame after the reset made %0d requests and %0d rate drops, expected 1 and 1",
                    requests[0] - requests_mark, rate_drops[0] - rate_mark));
    drain();
    check(drained[0] > 0 && drained[1] > 0, $sformatf("%0d and %0d records around the reset", drained[0], drained[1]));
    check(!seen[0][first_after], "a record of the frame the limiter refused");

    // capture after the reset, configuration unchanged
    for (int p = 0; p < 2; p++) earlier[p] = drained[p];
    for (int f = 0; f < 10; f++) begin
      queue_frame(0, 100, 6);
      queue_frame(1, 100, 6);
      repeat (400) @(posedge clk_core);
    end
    wait_stream_idle();
    drain();
    check(drained[0] - earlier[0] == 10 && drained[1] - earlier[1] == 10,
          $sformatf("%0d and %0d records after the reset, expected 10", drained[0] - earlier[0], drained[1] - earlier[1]));
    csr_read(8'h10, value);
    check(value == 0, $sformatf("RING_COUNT %0d after the drain", value));
  endtask

  // One-byte frames, one a core word, and then one in six words. Each frame
  // takes one word of the frame store, so the 8 records that a full bucket
  // passes are all copied.
  task automatic test_tiny_frames();
    int first;
    $display("tiny_frames: 64 one-byte frames back to back on both ports");
    csr_write(8'h00, 32'h0000_01FF);
    csr_write(8'h08, 0);
    csr_write(8'h04, 1_000_000);
    fill_buckets();
    clear_tallies();
    for (int f = 0; f < 64; f++) begin
      queue_frame(0, 1, 3);
      queue_frame(1, 1, 3);
    end
    wait_stream_idle();
    drain();
    $display("tiny_frames: requests %0d, rate drops %0d, FIFO drops %0d, records %0d",
             requests[0], rate_drops[0], fifo_drops[0], drained[0]);
    check(requests[0] == 64 && requests[1] == 0, $sformatf("%0d and %0d capture requests", requests[0], requests[1]));
    check(requests[0] - rate_drops[0] == 8, $sformatf("%0d records passed a full bucket of 8", requests[0] - rate_drops[0]));
    check(fifo_drops[0] == 0 && drained[0] == 8, $sformatf("%0d FIFO drops and %0d records", fifo_drops[0], drained[0]));
    check_conservation();

    $display("tiny_frames: 64 one-byte frames, one in six words");
    fill_buckets();
    clear_tallies();
    first = next_id[0];
    for (int f = 0; f < 64; f++) begin
      queue_frame(0, 1, 3);
      repeat (5) word_queue[0].push_back('0);
    end
    wait_stream_idle();
    drain();
    $display("tiny_frames: requests %0d, rate drops %0d, FIFO drops %0d, records %0d",
             requests[0], rate_drops[0], fifo_drops[0], drained[0]);
    check(fifo_drops[0] == 0, $sformatf("%0d FIFO drops", fifo_drops[0]));
    for (int f = 0; f < 8; f++) check(seen[0][first + f], $sformatf("no record of frame %0d", f));
    check_conservation();
  endtask

  // Errored frames at line rate on both ports at once, followed by frames of
  // a class that is not captured, so the frame store keeps turning over
  // behind the copies. Each bucket is full at the start and every record
  // that it passes must reach the ring.
  task automatic test_burst(int length, int errored);
    int first [2], passed [2];
    $display("burst: %0d captures of %0d-byte frames at line rate on both ports, then %0d frames not captured",
             errored, length, 64 - errored);
    csr_write(8'h00, 32'h0008_0008);
    csr_write(8'h04, 500_000);
    csr_write(8'h08, 500_000);
    repeat (2) fill_buckets();
    clear_tallies();
    for (int p = 0; p < 2; p++) first[p] = next_id[p];
    for (int f = 0; f < 64; f++) begin
      queue_line_rate(0, length, f < errored ? 3 : 2);
      queue_line_rate(1, length, f < errored ? 3 : 2);
    end
    wait_stream_idle();
    drain();
    for (int p = 0; p < 2; p++) begin
      passed[p] = requests[p] - rate_drops[p];
      $display("burst: port %0d requests %0d, rate drops %0d, FIFO drops %0d, records %0d",
               p, requests[p], rate_drops[p], fifo_drops[p], drained[p]);
      check(requests[p] == errored, $sformatf("port %0d made %0d requests, expected %0d", p, requests[p], errored));
      check(passed[p] >= 8, $sformatf("port %0d: the full bucket passed %0d records", p, passed[p]));
      check(fifo_drops[p] == 0, $sformatf("port %0d: %0d FIFO drops", p, fifo_drops[p]));
      check(drained[p] == passed[p], $sformatf("port %0d: %0d records of %0d passed", p, drained[p], passed[p]));
      for (int f = 0; f < 8; f++)
        check(seen[p][first[p] + f], $sformatf("port %0d: no record of burst frame %0d", p, f));
    end
    check_conservation();
  endtask

  // Jobs held behind a full record FIFO while the frame store turns over.
  // Frames of 160 bytes fill nine store words each, so 64 of them overwrite
  // every waiting job's frame. Those jobs are dropped, and the eight records
  // in the FIFO must come out whole.
  task automatic test_store_overrun();
    $display("store_overrun: 17 jobs behind a stalled ring manager, then 64 frames of 160 bytes");
    clear_tallies();
    csr_write(8'h00, 32'h0000_0040);
    csr_write(8'h08, 0);
    csr_write(8'h04, 1_000_000);
    fill_buckets();
    stall_a = 1;
    repeat (2000) @(posedge clk_core);
    for (int f = 0; f < 17; f++) begin
      queue_frame(0, 100, 6);
      repeat (150) @(posedge clk_core);
    end
    wait_stream_idle();
    check(fifo_drops[0] == 0, $sformatf("%0d FIFO drops before the store turned over", fifo_drops[0]));
    for (int f = 0; f < 64; f++) queue_frame(0, 160, 2);
    wait_stream_idle();
    $display("store_overrun: requests %0d, FIFO drops %0d", requests[0], fifo_drops[0]);
    check(fifo_drops[0] == 9, $sformatf("%0d FIFO drops, expected the 9 waiting jobs", fifo_drops[0]));
    stall_a = 0;
    drain();
    check(drained[0] == 8, $sformatf("%0d records after the stall, expected 8", drained[0]));
    check_conservation();
  endtask

  // put six records in the ring, two of them in the prefetch buffers
  task automatic fill_ring_six();
    csr_write(8'h00, 32'h0000_01FF);
    csr_write(8'h08, 0);
    csr_write(8'h04, 1_000_000);
    fill_buckets();
    for (int f = 0; f < 6; f++) begin
      queue_frame(0, 100, 5);
      repeat (150) @(posedge clk_core);
    end
    wait_stream_idle();
    repeat (1000) @(posedge clk_sdram);
  endtask

  // A reset of the SDRAM domain stops refresh for 300 us and the SDRAM model
  // loses its data. The reset empties the ring, so no lost word is read.
  task automatic test_refresh_reset();
    logic [31:0] value;
    $display("refresh_reset: six records in the ring, then the SDRAM domain in reset for 300 us");
    fill_ring_six();
    rst_sdram = 1;
    #(300_000);
    @(posedge clk_sdram);
    rst_sdram = 0;
    repeat (400) @(posedge clk_sdram);
    csr_read(8'h10, value);
    check(value == 0, $sformatf("RING_COUNT reads %0d after the reset", value));

    $display("refresh_reset: six records after the reset");
    clear_tallies();
    for (int f = 0; f < 6; f++) begin
      queue_frame(0, 100, 5);
      repeat (150) @(posedge clk_core);
    end
    wait_stream_idle();
    drain();
    $display("refresh_reset: %0d lapses, %0d lost reads, %0d records", memory.lapses, memory.lost_reads, drained[0]);
    check(memory.lapses == 1, $sformatf("the model lost its data %0d times, expected once", memory.lapses));
    check(memory.lost_reads == 0, $sformatf("%0d reads of lost data", memory.lost_reads));
    check(drained[0] == 6, $sformatf("%0d records after the reset", drained[0]));
    check_conservation();
  endtask

  // Refresh held off inside the controller for 300 us, with four records in
  // the SDRAM. Each of their 160 words read afterwards must be reported by
  // the model, and those reports are its only errors.
  task automatic test_refresh_lost();
    $display("refresh_lost: six records in the ring, then no refresh for 300 us");
    fill_ring_six();
    clear_tallies();
    force dut_sdram.memctl.refresh_due = 1'b0;
    #(300_000);
    release dut_sdram.memctl.refresh_due;
    drain();
    $display("refresh_lost: %0d lapses, %0d lost reads, %0d records", memory.lapses, memory.lost_reads, drained[0]);
    check(memory.lapses == 1, $sformatf("the model lost its data %0d times, expected once", memory.lapses));
    check(memory.lost_reads == 4 * 40, $sformatf("%0d reads of lost data, expected 160", memory.lost_reads));
    check(drained[0] == 6, $sformatf("%0d records", drained[0]));
    model_errors_expected = memory.lost_reads;
  endtask

  // SDRAM test
  //
  // The testbench drives the SDRAM side of the command handshake and takes
  // its end messages. A word index w is taken as the byte address 4w in the
  // ring's layout (column, then bank, then row), which is the layout the
  // pattern table's byte addresses need in order to name a place.
  localparam logic [7:0] MEMTEST_ROWS       = 8'h40;
  localparam logic [7:0] MEMTEST_FIRST_FAIL = 8'h44;
  localparam logic [7:0] MEMTEST_ERRORS     = 8'h48;
  localparam logic [7:0] MEMTEST_DROPS      = 8'h4C;
  localparam logic [7:0] MEMTEST_PROGRESS   = 8'h50;
  localparam logic [7:0] MEMTEST_DQ         = 8'h80;
  localparam real        REFRESH_NS         = 15_625.0;

  longint sdram_cycle = 0;
  int     memtest_reports = 0;
  bit     memtest_last_pass = 0;
  longint memtest_report_cycle = 0;
  int     memtest_mode_rises = 0;
  int     memtest_mode_falls = 0;
  longint memtest_fall_cycle = 0;
  logic   mode_before = 0;

  always @(posedge clk_sdram) begin
    sdram_cycle <= sdram_cycle + 1;
    if (memtest_report_valid && memtest_report_ready) begin
      memtest_reports++;
      memtest_last_pass = memtest_report_pass;
      memtest_report_cycle = sdram_cycle;
    end
    if (memtest_mode === 1'b1 && mode_before !== 1'b1) memtest_mode_rises++;
    if (memtest_mode !== 1'b1 && mode_before === 1'b1) begin
      memtest_mode_falls++;
      memtest_fall_cycle = sdram_cycle;
    end
    mode_before <= memtest_mode;
  end

  // Commands at the SDRAM model while a test is watched: the rows opened in
  // each bank and the first data word of every write burst against the four
  // patterns
  bit          watch_test = 0;
  bit          row_seen [4][4096];
  int          rows_seen;
  int          rows_high [4];
  int          pattern_bursts [4];
  int          odd_bursts;
  logic [11:0] open_row [4];

  task automatic clear_watch();
    for (int b = 0; b < 4; b++) begin
      rows_high[b] = 0;
      pattern_bursts[b] = 0;
      for (int r = 0; r < 4096; r++) row_seen[b][r] = 0;
    end
    rows_seen = 0;
    odd_bursts = 0;
  endtask

  function automatic logic [31:0] memtest_pattern(int number, int word);
    case (number)
      0: return 32'(word);
      1: return ~32'(word);
      2: return 32'(1) << (word % 32);
      default: return ~(32'(1) << (word % 32));
    endcase
  endfunction

  always @(posedge chip_command[23]) begin
    if (watch_test && !chip_command[21]) begin
      int bank, row, word, kind;
      bank = int'(chip_command[17:16]);
      if (chip_command[20:18] == 3'b011) begin
        row = int'(chip_command[15:4]);
        open_row[bank] = chip_command[15:4];
        if (!row_seen[bank][row]) rows_seen++;
        row_seen[bank][row] = 1;
        if (row + 1 > rows_high[bank]) rows_high[bank] = row + 1;
      end else if (chip_command[20:18] == 3'b100) begin
        word = (int'(open_row[bank]) * 4 + bank) * 512 + int'(chip_command[12:4]);
        kind = -1;
        for (int p = 3; p >= 0; p--) if (chip_dq === memtest_pattern(p, word)) kind = p;
        if (kind < 0) begin
          if (odd_bursts < 3)
            $display("memtest: write burst at bank %0d row %0d column %0d (word %0d) carries %h, no pattern of that word",
                     bank, open_row[bank], chip_command[12:4], word, chip_dq);
          odd_bursts++;
        end else begin
          pattern_bursts[kind]++;
        end
      end
    end
  end

  task automatic memtest_send(bit abort);
    @(posedge clk_sdram);
    memtest_command_valid <= 1;
    memtest_command_abort <= abort;
    @(posedge clk_sdram);
    memtest_command_valid <= 0;
    memtest_command_abort <= 0;
  endtask

  task automatic wait_mode(bit level, int limit, output bit seen);
    seen = 0;
    for (int c = 0; c < limit && !seen; c++) begin
      @(posedge clk_sdram);
      seen = memtest_mode === level;
    end
  endtask

  task automatic wait_report(int reports_before, int limit, output bit seen);
    seen = 0;
    for (int c = 0; c < limit && !seen; c++) begin
      @(posedge clk_sdram);
      seen = memtest_reports > reports_before;
    end
  endtask

  // Run one test of rows rows from the start command to the end message
  task automatic memtest_run_rows(int rows, string name, output bit passed, output longint cycles);
    bit seen;
    int reports_before;
    longint started;
    reports_before = memtest_reports;
    memtest_send(0);
    started = sdram_cycle;
    wait_mode(1, 2000, seen);
    check(seen, $sformatf("%s: the SDRAM side did not enter test mode within 2,000 cycles", name));
    wait_report(reports_before, 40_000 * rows + 20_000, seen);
    check(seen, $sformatf("%s: no end message within %0d cycles", name, 40_000 * rows + 20_000));
    check(memtest_reports == reports_before + 1, $sformatf("%s: %0d end messages", name, memtest_reports - reports_before));
    passed = memtest_last_pass;
    cycles = memtest_report_cycle - started;
    wait_mode(0, 2000, seen);
    check(seen, $sformatf("%s: still in test mode 2,000 cycles after the end message", name));
  endtask

  task automatic read_memtest(output logic [31:0] rows, output logic [31:0] first_fail, output logic [31:0] errors,
                              output logic [31:0] drops, output logic [31:0] progress, output logic [31:0] dq [32]);
    csr_read(MEMTEST_ROWS, rows);
    csr_read(MEMTEST_FIRST_FAIL, first_fail);
    csr_read(MEMTEST_ERRORS, errors);
    csr_read(MEMTEST_DROPS, drops);
    csr_read(MEMTEST_PROGRESS, progress);
    for (int i = 0; i < 32; i++) csr_read(MEMTEST_DQ + 8'(4 * i), dq[i]);
  endtask

  // Results of a whole test on a memory whose DQ bits read stuck
  task automatic expected_stuck(int rows, logic [31:0] stuck0, logic [31:0] stuck1, output longint errors,
                                output int dq [32], output longint first_fail);
    errors = 0;
    first_fail = -1;
    for (int i = 0; i < 32; i++) dq[i] = 0;
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < rows * 2048; w++) begin
        logic [31:0] wrong;
        wrong = ((memtest_pattern(p, w) & ~stuck0) | stuck1) ^ memtest_pattern(p, w);
        if (wrong != 0) begin
          if (errors < 64'hFFFF_FFFF) errors++;
          if (first_fail < 0) first_fail = 4 * w;
          for (int i = 0; i < 32; i++) if (wrong[i] && dq[i] < 65535) dq[i]++;
        end
      end
    end
  endtask

  // A test covers rows 0 to rows - 1 of every bank, writes the four patterns
  // and leaves the last one in every word
  task automatic check_coverage(int rows, string name);
    int wrong;
    for (int b = 0; b < 4; b++)
      check(rows_high[b] == rows, $sformatf("%s: bank %0d opened rows up to %0d, expected %0d", name, b,
                                            rows_high[b] - 1, rows - 1));
    check(rows_seen == 4 * rows, $sformatf("%s: %0d rows opened, expected %0d", name, rows_seen, 4 * rows));
    for (int p = 0; p < 4; p++)
      check(pattern_bursts[p] > 0, $sformatf("%s: no write burst of pattern %0d", name, p));
    check(odd_bursts == 0, $sformatf("%s: %0d write bursts with no pattern of their word", name, odd_bursts));
    wrong = 0;
    for (int w = 0; w < rows * 2048; w++) begin
      int place;
      place = ((w / 512) % 4) << 21 | (w / 2048) << 9 | (w % 512);
      if (memory.mem[place] !== memtest_pattern(3, w)) begin
        if (wrong == 0)
          $display("%s: word %0d holds %h after the test, expected %h", name, w, memory.mem[place], memtest_pattern(3, w));
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d words do not hold pattern 3 after the test", name, wrong));
  endtask

  task automatic check_results(string name, logic [31:0] rows, longint errors, int dq [32], longint first_fail,
                               int drops);
    logic [31:0] got_rows, got_first, got_errors, got_drops, got_progress;
    logic [31:0] got_dq [32];
    read_memtest(got_rows, got_first, got_errors, got_drops, got_progress, got_dq);
    $display("%s: MEMTEST_ROWS %0d, FIRST_FAIL %h, ERRORS %0d, DROPS %0d, PROGRESS %h", name, got_rows, got_first,
             got_errors, got_drops, got_progress);
    check(got_rows == rows, $sformatf("%s: MEMTEST_ROWS %0d, expected %0d", name, got_rows, rows));
    check(got_errors == 32'(errors), $sformatf("%s: MEMTEST_ERRORS %0d, expected %0d", name, got_errors, errors));
    if (first_fail >= 0)
      check(got_first == 32'(first_fail), $sformatf("%s: MEMTEST_FIRST_FAIL %h, expected %h", name, got_first,
                                                    first_fail));
    if (drops >= 0)
      check(got_drops == 32'(drops), $sformatf("%s: MEMTEST_DROPS %0d, expected %0d", name, got_drops, drops));
    for (int i = 0; i < 32; i++)
      check(got_dq[i] == 32'(dq[i]), $sformatf("%s: MEMTEST_DQ_ERRORS of DQ%0d %0d, expected %0d", name, i,
                                               got_dq[i], dq[i]));
  endtask

  // MEMTEST_ROWS bounds and latching, a test of two rows with refresh
  // watched, and capture afterwards
  task automatic test_memtest_run();
    logic [31:0] value;
    int    zeros [32];
    int    refreshes, lapses;
    bit    passed, seen;
    longint cycles;
    $display("memtest_run: MEMTEST_ROWS after reset and writes of 0, 4,097 and 8,191");
    csr_read(MEMTEST_ROWS, value);
    check(value == 4096, $sformatf("MEMTEST_ROWS reads %0d after reset", value));
    foreach (zeros[i]) zeros[i] = 0;
    for (int k = 0; k < 3; k++) begin
      int wrong;
      wrong = k == 0 ? 0 : k == 1 ? 4097 : 8191;
      csr_write(MEMTEST_ROWS, wrong);
      csr_read(MEMTEST_ROWS, value);
      check(value == 4096, $sformatf("MEMTEST_ROWS reads %0d after a write of %0d", value, wrong));
    end
    csr_write(MEMTEST_ROWS, 2);

    $display("memtest_run: a test of 2 rows, with MEMTEST_ROWS written 1 while it runs");
    clear_watch();
    refreshes = memory.refreshes;
    lapses = memory.lapses;
    memory.refresh_gap_max = 0.0;
    watch_test = 1;
    fork
      memtest_run_rows(2, "memtest_run", passed, cycles);
      begin
        wait_mode(1, 2000, seen);
        repeat (3000) @(posedge clk_sdram);
        csr_write(MEMTEST_ROWS, 1);
        csr_read(8'h10, value);
        check(value == 0, $sformatf("RING_COUNT %0d during the test", value));
      end
    join
    watch_test = 0;
    $display("memtest_run: end message after %0d cycles, pass %0d, %0d refreshes, longest gap %.1f ns, %0d rows opened",
             cycles, passed, memory.refreshes - refreshes, memory.refresh_gap_max, rows_seen);
    check(passed, "the end message of a good memory carries no pass");
    check_coverage(2, "memtest_run");
    check(memory.refresh_gap_max > 0.0 && memory.refresh_gap_max <= REFRESH_NS,
          $sformatf("refreshes up to %.1f ns apart during the test", memory.refresh_gap_max));
    check(memory.refreshes - refreshes >= int'(real'(cycles) * 10.0 / REFRESH_NS),
          $sformatf("%0d refreshes in %0d cycles", memory.refreshes - refreshes, cycles));
    check(memory.lapses == lapses && memory.lost_reads == 0, "the SDRAM model lost data during the test");
    check_results("memtest_run", 1, 0, zeros, -1, 0);

    $display("memtest_run: capture after the test");
    csr_write(8'h00, 32'h01FF_01FF);
    csr_write(8'h04, 500_000);
    csr_write(8'h08, 500_000);
    fill_buckets();
    clear_tallies();
    for (int f = 0; f < 4; f++) begin
      queue_frame(0, 120, 5);
      queue_frame(1, 90, 6);
      repeat (300) @(posedge clk_core);
    end
    wait_stream_idle();
    drain();
    check(drained[0] == 4 && drained[1] == 4, $sformatf("%0d and %0d records after the test", drained[0], drained[1]));
    check_conservation();
  endtask

  // Stuck DQ bits, each counted on its own bit
  task automatic test_memtest_fault();
    longint errors, first_fail, cycles;
    int     dq [32];
    bit     passed;
    for (int k = 0; k < 2; k++) begin
      logic [31:0] stuck0, stuck1;
      stuck0 = k == 0 ? 32'h0000_0008 : 32'h0;
      stuck1 = k == 0 ? 32'h0 : 32'h4000_0000;
      $display("memtest_fault: DQ stuck at 0 %h, at 1 %h, one row", stuck0, stuck1);
      memory.fault_dq_stuck0 = stuck0;
      memory.fault_dq_stuck1 = stuck1;
      csr_write(MEMTEST_ROWS, 1);
      memtest_run_rows(1, "memtest_fault", passed, cycles);
      memory.fault_dq_stuck0 = '0;
      memory.fault_dq_stuck1 = '0;
      expected_stuck(1, stuck0, stuck1, errors, dq, first_fail);
      check(!passed, "the end message carries pass with failing words");
      check_results("memtest_fault", 1, errors, dq, first_fail, 0);
    end
  endtask

  // DQ30 stuck at 1 over 17 rows fails 69,632 words on that bit, so its
  // 16-bit count saturates
  task automatic test_memtest_saturate();
    longint errors, first_fail, cycles;
    int     dq [32];
    bit     passed;
    $display("memtest_saturate: DQ30 stuck at 1, 17 rows");
    memory.fault_dq_stuck1 = 32'h4000_0000;
    csr_write(MEMTEST_ROWS, 17);
    memtest_run_rows(17, "memtest_saturate", passed, cycles);
    memory.fault_dq_stuck1 = '0;
    expected_stuck(17, 32'h0, 32'h4000_0000, errors, dq, first_fail);
    $display("memtest_saturate: %0d failing words expected, DQ30 count %0d", errors, dq[30]);
    check(dq[30] == 65535, "the expected DQ30 count does not saturate");
    check(!passed, "the end message carries pass with failing words");
    check_results("memtest_saturate", 17, errors, dq, first_fail, 0);
  endtask

  // Start then abort from 14 cycles to 5 us apart: at most one test, which
  // stops, and a later test runs whole. The command handshake needs a round
  // trip of about 14 SDRAM cycles between two commands, so closer ones
  // cannot reach the SDRAM side.
  task automatic test_memtest_abort();
    int     gaps [9] = '{14, 15, 16, 18, 21, 40, 100, 250, 500};
    int     rises, reports;
    longint abort_cycle, stop_max;
    bit     seen, passed;
    longint cycles;
    stop_max = 0;
    csr_write(MEMTEST_ROWS, 64);
    foreach (gaps[g]) begin
      rises = memtest_mode_rises;
      reports = memtest_reports;
      // the start is taken on one edge and the abort gaps[g] edges later
      @(posedge clk_sdram);
      memtest_command_valid <= 1;
      memtest_command_abort <= 0;
      @(posedge clk_sdram);
      memtest_command_valid <= 0;
      repeat (gaps[g] - 1) @(posedge clk_sdram);
      memtest_command_valid <= 1;
      memtest_command_abort <= 1;
      @(posedge clk_sdram);
      memtest_command_valid <= 0;
      memtest_command_abort <= 0;
      abort_cycle = sdram_cycle;
      wait_mode(0, 5000, seen);
      repeat (300) @(posedge clk_sdram);
      check(memtest_mode === 1'b0, $sformatf("abort %0d cycles after the start: still in test mode", gaps[g]));
      check(memtest_mode_rises - rises <= 1, $sformatf("abort %0d cycles after the start: %0d entries to test mode",
                                                       gaps[g], memtest_mode_rises - rises));
      if (memtest_mode_rises > rises && memtest_fall_cycle - abort_cycle > stop_max)
        stop_max = memtest_fall_cycle - abort_cycle;
      $display("memtest_abort: abort %0d cycles after the start, %0d entries to test mode, %0d end messages, out of test mode %0d cycles after the abort",
               gaps[g], memtest_mode_rises - rises, memtest_reports - reports, memtest_fall_cycle - abort_cycle);
      check(memtest_reports == reports || !memtest_last_pass,
            $sformatf("abort %0d cycles after the start: an end message with pass", gaps[g]));
    end
    $display("memtest_abort: out of test mode at most %0d cycles after an abort", stop_max);

    $display("memtest_abort: a test of one row after the aborts");
    csr_write(MEMTEST_ROWS, 1);
    memtest_run_rows(1, "memtest_abort", passed, cycles);
    check(passed, "the test after the aborts did not pass");

    $display("memtest_abort: capture after the aborts");
    csr_write(8'h00, 32'h0000_01FF);
    csr_write(8'h08, 0);
    csr_write(8'h04, 1_000_000);
    fill_buckets();
    clear_tallies();
    for (int f = 0; f < 3; f++) begin
      queue_frame(0, 150, 2);
      repeat (300) @(posedge clk_core);
    end
    wait_stream_idle();
    drain();
    check(drained[0] == 3, $sformatf("%0d records after the aborts", drained[0]));
    check_conservation();
  endtask

  // Captured jumbo frames keep arriving while a test starts, runs, ends or is
  // aborted, at offsets across a record time. Records that arrive during the
  // test are drained whole and counted in MEMTEST_DROPS, the capture engines
  // count no FIFO drop, and every record read later is whole.
  task automatic test_memtest_drops();
    int offsets [6] = '{0, 9, 17, 26, 34, 43};
    logic [31:0] value;
    bit   seen, passed;
    longint cycles;
    for (int k = 0; k < 2 * $size(offsets); k++) begin
      bit abort;
      int offset, passed_records, memtest_drops;
      abort = k >= $size(offsets);
      offset = offsets[k % $size(offsets)];
      $display("memtest_drops: %s %0d cycles after a record is offered", abort ? "abort" : "start", offset);
      csr_write(8'h00, 32'h01FF_01FF);
      csr_write(8'h04, 500_000);
      csr_write(8'h08, 500_000);
      csr_write(MEMTEST_ROWS, 1);
      fill_buckets();
      clear_tallies();
      for (int p = 0; p < 2; p++) sequence_restart[p] = 0;
      for (int f = 0; f < 150; f++) begin
        queue_line_rate(0, 2000 + 37 * (f % 5), 4);
        queue_line_rate(1, 1800 + 53 * (f % 7), 7);
      end
      fork
        begin
          if (!abort) begin
            while (!rec_ready[k % 2]) @(posedge clk_sdram);
            repeat (offset) @(posedge clk_sdram);
            memtest_run_rows(1, "memtest_drops", passed, cycles);
            check(passed, "a test with records arriving did not pass");
          end else begin
            memtest_send(0);
            wait_mode(1, 2000, seen);
            repeat (5000) @(posedge clk_sdram);
            while (!rec_ready[k % 2]) @(posedge clk_sdram);
            repeat (offset) @(posedge clk_sdram);
            memtest_send(1);
            wait_mode(0, 5000, seen);
            check(seen, "still in test mode 5,000 cycles after an abort");
          end
        end
        wait_stream_idle();
      join
      drain();
      csr_read(MEMTEST_DROPS, value);
      memtest_drops = int'(value);
      passed_records = requests[0] + requests[1] - rate_drops[0] - rate_drops[1];
      $display("memtest_drops: %0d records passed the limiters, %0d dropped in the test, %0d read after it, FIFO drops %0d and %0d",
               passed_records, memtest_drops, drained[0] + drained[1], fifo_drops[0], fifo_drops[1]);
      check(fifo_drops[0] == 0 && fifo_drops[1] == 0,
            $sformatf("%0d and %0d FIFO drops around the test", fifo_drops[0], fifo_drops[1]));
      check(memtest_drops > 0, "no record was dropped in the test");
      check(drained[0] + drained[1] > 0, "no record after the test");
      check(drained[0] + drained[1] + memtest_drops <= passed_records,
            $sformatf("%0d records read and %0d dropped of %0d passed", drained[0] + drained[1], memtest_drops,
                      passed_records));
      csr_read(8'h10, value);
      check(value == 0, $sformatf("RING_COUNT %0d after the drain", value));
    end
  endtask

  // Both prefetch buffers full and SCK stopped when the test starts: the
  // first capture read after the start returns the empty ring
  task automatic test_memtest_flush();
    logic [31:0] value;
    bit   available, passed, seen;
    int   reports_before;
    longint cycles;
    $display("memtest_flush: six records, both buffers full, SCK stopped, then the start");
    fill_ring_six();
    csr_read(8'h10, value);
    check(value == 6, $sformatf("RING_COUNT %0d before the test", value));
    check(dut_sdram.memctl.buffer_valid == 2'b11, "the prefetch buffers are not both full");
    csr_write(8'h00, 32'h0);
    csr_write(MEMTEST_ROWS, 1);
    reports_before = memtest_reports;
    memtest_send(0);
    wait_mode(1, 2000, seen);
    check(seen, "the SDRAM side did not enter test mode");
    host_read(40);
    check(!taken, "a capture read during the test returned a record");
    check(record_words.sum() with (int'(item != 0)) == 0, "a capture read during the test returned data");
    host_status(available);
    check(!available, "the status shows a record during the test");
    csr_read(8'h10, value);
    check(value == 0, $sformatf("RING_COUNT %0d during the test", value));
    wait_report(reports_before, 60_000, seen);
    check(seen && memtest_last_pass, "the test did not end with pass");
    host_read(40);
    check(!taken, "a capture read after the test returned a record");

    $display("memtest_flush: two records after the test");
    csr_write(8'h00, 32'h0000_01FF);
    fill_buckets();
    clear_tallies();
    for (int f = 0; f < 2; f++) begin
      queue_frame(0, 100, 5);
      repeat (300) @(posedge clk_core);
    end
    wait_stream_idle();
    drain();
    check(drained[0] == 2, $sformatf("%0d records after the test", drained[0]));
    check_conservation();
  endtask

  // A consuming capture read that loads a record before the start and ends
  // after the test, when a record captured after the test is at the head. It
  // returns the record it loaded, and its consume must not take the new one.
  bit pause_done = 0;
  bit paused = 0;

  task automatic host_read_paused(int pause_edge);
    int w;
    taken = 0;
    for (int i = 0; i < 40; i++) record_words[i] = 32'd0;
    host_index <= 0;
    cs_low();
    for (int e = 0; e <= 33 + 8 * 40; e++) begin
      if (e == pause_edge) begin
        // stop SCK in the middle of a word, with CS_N still low
        @(posedge clk_sck_free);
        sck_want <= 0;
        pause_done = 0;
        paused = 1;
        while (!pause_done) @(posedge clk_sck_free);
        paused = 0;
        sck_want <= 1;
      end
      if (e >= 33 && (e - 33) % 8 == 0) begin
        w = (e - 33) / 8;
        @(negedge clk_sck_free);
        if (e == 33) taken = avail_seen;
        if (w < 40) record_words[w] = taken ? host_data : 32'd0;
        @(posedge clk_sck);
        host_index <= 6'(w + 1);
        if (w == 40 && taken) host_consume <= !host_consume;
      end else begin
        @(posedge clk_sck);
      end
    end
    cs_high();
  endtask

  task automatic test_memtest_consume();
    logic [31:0] value;
    bit   passed, seen;
    int   reports_before, first_id;
    $display("memtest_consume: a consuming read loads a record, SCK stops, a test of one row runs");
    clear_tallies();
    csr_write(8'h00, 32'h0000_01FF);
    csr_write(8'h08, 0);
    csr_write(8'h04, 1_000_000);
    csr_write(MEMTEST_ROWS, 1);
    fill_buckets();
    for (int f = 0; f < 2; f++) begin
      queue_frame(0, 100, 5);
      repeat (300) @(posedge clk_core);
    end
    wait_stream_idle();
    csr_write(8'h00, 32'h0);
    wait_available();
    first_id = 0;
    fork
      host_read_paused(33 + 8 * 3 + 4);
      begin
        // the read has loaded its record and stopped in word 3
        while (!paused) @(posedge clk_sck_free);
        reports_before = memtest_reports;
        memtest_send(0);
        wait_mode(1, 2000, seen);
        wait_report(reports_before, 60_000, seen);
        check(seen && memtest_last_pass, "the test did not end with pass");
        wait_mode(0, 2000, seen);

        // a record captured after the test waits in the head buffer when the read ends
        $display("memtest_consume: one frame captured after the test, then the read ends");
        csr_write(8'h00, 32'h0000_01FF);
        fill_buckets();
        first_id = next_id[0];
        queue_frame(0, 120, 3);
        wait_stream_idle();
        repeat (1000) @(posedge clk_sdram);
        csr_read(8'h10, value);
        check(value == 1, $sformatf("RING_COUNT %0d with the record captured after the test", value));
        check(dut_sdram.memctl.buffer_valid != 2'b00, "the record captured after the test is not in a buffer");
        pause_done = 1;
      end
    join
    check(taken, "the read before the start loaded no record");
    if (taken) begin
      check_record();
      drained[0]++;
    end
    repeat (200) @(posedge clk_sdram);
    csr_read(8'h10, value);
    check(value == 1, $sformatf("RING_COUNT %0d after the read that spanned the test, expected 1", value));
    wait_available();
    host_read(40);
    check(taken, "the record captured after the test is gone");
    if (taken) begin
      check_record();
      check(int'(record_words[4]) == first_id, $sformatf("read frame %0d, expected %0d", record_words[4], first_id));
    end
    repeat (200) @(posedge clk_sdram);
    csr_read(8'h10, value);
    check(value == 0, $sformatf("RING_COUNT %0d after reading it", value));
  endtask

  // A reset of the SDRAM domain in the middle of a test, with the test
  // registers read in the first cycle after it
  task automatic test_memtest_reset();
    logic [31:0] value;
    int   zeros [32];
    bit   seen, passed;
    longint cycles;
    foreach (zeros[i]) zeros[i] = 0;
    $display("memtest_reset: SDRAM domain reset in a test of 64 rows");
    csr_write(MEMTEST_ROWS, 64);
    memtest_send(0);
    wait_mode(1, 2000, seen);
    repeat (20_000) @(posedge clk_sdram);
    rst_sdram = 1;
    repeat (20) @(posedge clk_sdram);
    check(memtest_mode === 1'b0, "test mode shown during the reset");

    // MEMTEST_ERRORS in the first cycle after the reset ends
    @(posedge clk_sdram);
    rst_sdram <= 0;
    csr_req <= 1; csr_we <= 0; csr_addr <= MEMTEST_ERRORS;
    @(posedge clk_sdram);
    csr_req <= 0;
    while (!csr_ack) @(posedge clk_sdram);
    check(csr_rdata == 0, $sformatf("MEMTEST_ERRORS reads %0d in the first cycle after the reset", csr_rdata));
    check_results("memtest_reset", 4096, 0, zeros, 0, 0);
    csr_read(MEMTEST_PROGRESS, value);
    check(value == 0, $sformatf("MEMTEST_PROGRESS reads %h after the reset", value));

    $display("memtest_reset: a test of one row after the reset");
    repeat (400) @(posedge clk_sdram);
    csr_write(MEMTEST_ROWS, 1);
    memtest_run_rows(1, "memtest_reset", passed, cycles);
    check(passed, "the test after the reset did not pass");
  endtask

  // Accesses in the first cycle after the end: a register read in the first
  // SDRAM cycle after the end message and a capture read whose first word
  // loads on the first SCK edge after it
  task automatic test_memtest_first_cycle();
    int   zeros [32];
    bit   seen;
    int   reports_before;
    foreach (zeros[i]) zeros[i] = 0;
    $display("memtest_first_cycle: six records, a test of one row, reads in the first cycle after its end");
    fill_ring_six();
    csr_write(8'h00, 32'h0);
    csr_write(MEMTEST_ROWS, 1);
    reports_before = memtest_reports;
    memtest_send(0);
    wait_mode(1, 2000, seen);
    while (memtest_reports == reports_before) @(posedge clk_sdram);
    fork
      host_read(40);
      begin
        csr_req <= 1; csr_we <= 0; csr_addr <= 8'h10;
        @(posedge clk_sdram);
        csr_req <= 0;
        while (!csr_ack) @(posedge clk_sdram);
        check(csr_rdata == 0, $sformatf("RING_COUNT reads %0d in the first cycle after the end", csr_rdata));
      end
    join
    check(!taken, "a capture read begun in the first SCK cycle after the end returned a record");
    check(record_words.sum() with (int'(item != 0)) == 0, "that read returned data");
    check(memtest_last_pass, "the test did not pass");
    check_results("memtest_first_cycle", 1, 0, zeros, -1, 0);
  endtask

  // Every address of the 32 MB, outside CI
  task automatic test_memtest_full();
    int   zeros [32];
    bit   passed;
    longint cycles;
    foreach (zeros[i]) zeros[i] = 0;
    $display("memtest_full: a test of all 4,096 rows after reset");
    clear_watch();
    memory.refresh_gap_max = 0.0;
    watch_test = 1;
    fork
      memtest_run_rows(4096, "memtest_full", passed, cycles);
      // report the progress every 20 ms
      while (memtest_mode !== 1'b0 || memtest_reports == 0) begin
        logic [31:0] progress;
        #(20_000_000.0);
        csr_read(MEMTEST_PROGRESS, progress);
        $display("memtest_full: at %0t pattern %0d, %s phase, word %0d", $time, progress[1:0],
                 progress[2] ? "read" : "write", progress[27:4]);
        $fflush();
      end
    join
    watch_test = 0;
    $display("memtest_full: end message after %0d cycles (%.3f s), pass %0d, longest refresh gap %.1f ns",
             cycles, real'(cycles) * 1e-8, passed, memory.refresh_gap_max);
    check(passed, "the full test did not pass");
    check_coverage(4096, "memtest_full");
    check(memory.refresh_gap_max <= REFRESH_NS, $sformatf("refreshes up to %.1f ns apart", memory.refresh_gap_max));
    check_results("memtest_full", 4096, 0, zeros, -1, 0);
  endtask

  // capture cases from tests/cases/capture, converted by cases.py
  task automatic run_case(string path);
    int    file, number, value, spaced, first_id, offered, consumed, last_record;
    string line, key, name;
    logic [31:0] register;
    file = $fopen(path, "r");
    if (file == 0) begin
      check(0, $sformatf("cannot open %s", path));
      return;
    end
    first_id = next_id[0];
    offered = 0;
    consumed = 0;
    last_record = 0;
    csr_write(8'h08, 0);
    csr_write(8'h04, 1_000_000);
    fill_buckets();
    clear_tallies();
    while ($fgets(line, file) > 0) begin
      value = 0;
      spaced = 0;
      key = "";
      void'($sscanf(line, "%s %d %d", key, value, spaced));
      if (key == "slots") begin
        check(value == SLOTS, $sformatf("the case needs %0d slots, this build has %0d", value, SLOTS));
      end else if (key == "mode") begin
        void'($sscanf(line, "%s %s", key, name));
        csr_write(8'h00, {name == "overwrite", 6'd0, 9'd0, 7'd0, 9'h1FF});
      end else if (key == "capture") begin
        if (spaced) $display("case: capture %0d, spaced", value);
        else        $display("case: capture %0d", value);
        for (int r = 0; r < value; r++) begin
          offered++;
          // the class byte carries the record number
          queue_frame(0, 64, offered % 9);
          if (spaced) repeat (300) @(posedge clk_core);
          else        repeat (60) @(posedge clk_core);
        end
      end else if (key == "settle") begin
        wait_stream_idle();
        repeat (600) @(posedge clk_sdram);
      end else if (key == "read") begin
        void'($fgets(line, file));
        void'($sscanf(line, "%s %d", key, number));
        host_read(value);
        if (taken) begin
          int record;
          record = int'(record_words[0][11:8]);
          check_words(0, first_id + record - 1, value);
          if (value == 40) begin
            check(record > last_record, $sformatf("record %0d read in full after record %0d", record, last_record));
            last_record = record;
            consumed++;
          end
          $display("case: read %0d words: record %0d", value, record);
          check(key != "expect" || number == record, $sformatf("read returned record %0d, expected %0d", record, number));
        end else begin
          $display("case: read %0d words: no record", value);
          check(key != "expect" || number == 0, $sformatf("read returned no record, expected %0d", number));
        end
      end else if (key == "release") begin
        host_release();
        if (released) $display("case: release consumed the head record");
        else          $display("case: release found no record");
        if (released) consumed++;
      end else if (key == "drops" || key == "overwrites" || key == "count" || key == "total") begin
        repeat (300) @(posedge clk_sdram);
        csr_read(8'h14, register);
        if (key == "drops") check(register == value, $sformatf("RING_DROPS %0d, expected %0d", register, value));
        number = int'(register);
        csr_read(8'h18, register);
        if (key == "overwrites") check(register == value, $sformatf("RING_OVERWRITES %0d, expected %0d", register, value));
        number += int'(register);
        csr_read(8'h10, register);
        if (key == "count") check(register == value, $sformatf("RING_COUNT %0d, expected %0d", register, value));
        number += int'(register);
        if (key == "total") check(consumed + number == value, $sformatf("total %0d, expected %0d", consumed + number, value));
      end else if (key != "") begin
        check(0, $sformatf("unknown case line: %s", line));
      end
    end
    $fclose(file);
    check(rate_drops[0] == 0 && fifo_drops[0] == 0,
          $sformatf("%0d rate drops and %0d FIFO drops before the ring", rate_drops[0], fifo_drops[0]));
  endtask

  initial begin
    string case_path;
    for (int p = 0; p < 2; p++) begin
      word[p] = '0; result_valid[p] = 0; result[p] = '0;
      next_id[p] = 0; word_cursor[p] = 0; byte_cursor[p] = 0; last_seq[p] = 0; records_seen[p] = 0;
      sequence_restart[p] = 0; line_word[p] = 0.0;
    end
    if (!$value$plusargs("test=%s", test)) test = "masks";
    reset_all();
    if ($value$plusargs("case=%s", case_path)) begin
      if (!$value$plusargs("name=%s", test)) test = case_path;
      run_case(case_path);
    end else begin
      case (test)
        "masks":          test_masks();
        "limiter":        test_limiter();
        "rate_write":     test_rate_write();
        "fifo_full":      test_fifo_full();
        "ring_stop":      test_ring(0);
        "ring_overwrite": test_ring(1);
        "partial":        test_partial();
        "refresh_load":   test_refresh_load(0);
        "contend":        test_refresh_load(1);
        "reset_sdram":    test_reset_sdram();
        "reset_core":     test_reset_core();
        "tiny_frames":    test_tiny_frames();
        "burst_128":      test_burst(128, 8);
        "burst_64":       test_burst(64, 8);
        "burst_64_long":  test_burst(64, 64);
        "store_overrun":  test_store_overrun();
        "refresh_reset":  test_refresh_reset();
        "refresh_lost":   test_refresh_lost();
        "memtest_run":    test_memtest_run();
        "memtest_fault":  test_memtest_fault();
        "memtest_abort":  test_memtest_abort();
        "memtest_drops":  test_memtest_drops();
        "memtest_flush":  test_memtest_flush();
        "memtest_consume": test_memtest_consume();
        "memtest_reset":  test_memtest_reset();
        "memtest_first_cycle": test_memtest_first_cycle();
        "memtest_full":   test_memtest_full();
        "memtest_saturate": test_memtest_saturate();
        default: begin
          failures++;
          $display("FAIL unknown test %s", test);
        end
      endcase
    end
    if (unfair != 0) begin
      failures++;
      $display("FAIL %s: %0d of %0d contested decisions did not alternate between write and copy", test, unfair, contested);
    end
    if (test == "contend" && contested == 0) begin
      failures++;
      $display("FAIL %s: no decision found a write and a copy both waiting", test);
    end
    if (memory.errors != model_errors_expected) begin
      failures++;
      $display("FAIL %s: %0d SDRAM protocol errors, %0d expected", test, memory.errors, model_errors_expected);
    end
    $display("capture_tb: %0d records read with signature version 2", version2_records);
    if (failures == 0) $display("PASS %s", test);
    else               $display("FAIL %s: %0d checks failed", test, failures);
    $finish;
  end

  // watchdog, 20 ms unless +timeout_ms says otherwise
  initial begin
    real limit_ms;
    if (!$value$plusargs("timeout_ms=%f", limit_ms)) limit_ms = 20.0;
    #(limit_ms * 1_000_000.0);
    $display("FAIL %s: timeout", test);
    $finish;
  end

endmodule
