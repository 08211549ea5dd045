// Core path unit testbench

`timescale 1ns / 1ps

module core_tb;

  import tpa_pkg::*;

  localparam int RESULT_LATENCY = 21;
  localparam int CLOSED_LATENCY = 20;

  // event FIFO entries and output slots
  localparam int EVENT_CAPACITY = 16 + 2;

  // Results up to this many core edges after a stall ends may still meet a
  // full FIFO, because the freed entry reaches the write side only once the
  // read pointer has crossed (about six edges).
  localparam int RELEASE_EDGES = 16;

  // A planted fault in the expectations (+plant=NAME), which the named test
  // must then fail: late_result, late_closed, v1_only, no_high_time,
  // version_or, split_seed, v1_latency_rule, reset_start_taken.
  string plant = "";

  // clocks, 93.75 MHz core and 75 MHz tracker
  logic clk_core = 1'b0, clk_track = 1'b0;
  always #5.333 clk_core = ~clk_core;
  always #6.667 clk_track = ~clk_track;

  logic rst_core = 1'b0, rst_track = 1'b0;
  initial #1 {rst_core, rst_track} = 2'b11;

  core_word_t    in_word;
  logic          result_valid;
  frame_result_t result;
  logic          snapshot = 1'b0;
  logic          capture_request = 1'b0, capture_rate_drop = 1'b0, capture_fifo_drop = 1'b0;
  logic [31:0]   link_lost_add = '0;
  logic          csr_req = 1'b0, csr_we = 1'b0;
  logic [7:0]    csr_addr = '0;
  logic [31:0]   csr_wdata = '0;
  logic          csr_ack;
  logic [31:0]   csr_rdata;
  logic          event_valid, event_ready = 1'b1;
  track_event_t  event_data;

  core_port dut (.*);

  initial in_word = '0;

  // ------------------------------------------------------------------
  // bookkeeping

  longint core_edge = 0;
  int     test_failures = 0;
  int     passed = 0, failed = 0;
  bit     trace = 1'b0;
  string  test_name = "";

  always @(posedge clk_core) core_edge <= core_edge + 1;

  function automatic void fail(string message);
    test_failures++;
    if (test_failures <= 10) $display("    FAIL %s: %s (edge %0d)", test_name, message, core_edge);
  endfunction

  // ------------------------------------------------------------------
  // generator payload from the specification

  function automatic logic [30:0] prbs_seed(logic [15:0] stream_id, logic [31:0] seq);
    return {1'b1, stream_id[13:0] ^ seq[29:16], seq[15:0]};
  endfunction

  function automatic void prbs_fill(logic [30:0] seed, int count, ref byte unsigned fill[]);
    logic [30:0] state = seed;
    fill = new[count];
    for (int i = 0; i < count; i++) begin
      byte unsigned value = 0;
      for (int b = 0; b < 8; b++) begin
        value = {value[6:0], state[30]};
        state = {state[29:0], state[30] ^ state[27]};
      end
      fill[i] = value;
    end
  endfunction

  function automatic logic [15:0] ones_sum(ref byte unsigned data[], input int first, input int count);
    int unsigned total = 0;
    for (int i = 0; i < count; i += 2) begin
      total += {data[first + i], data[first + i + 1]};
      total = (total & 32'hFFFF) + (total >> 16);
    end
    return 16'(total);
  endfunction

  class tb_frame;
    byte unsigned bytes[];
    int          length;
    int          deliver;
    bit          cut, empty_end, no_end;
    bit          fcs_error, fe_error;
    logic [31:0] link_seq;
    logic [63:0] rx_time;
    logic [15:0] epoch;
    int          idle;
  endclass

  logic [31:0] next_link_seq = 32'd1000;

  function automatic void put_magic(ref byte unsigned bytes[], input int at, input int version = 1);
    {bytes[at], bytes[at + 1], bytes[at + 2], bytes[at + 3]} = version == 2 ? MAGIC_V2 : MAGIC_V1;
  endfunction

  // Ethernet, IPv4 and UDP headers, 42 bytes
  function automatic void put_headers(ref byte unsigned bytes[], input int length);
    byte unsigned head[42] = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02,
                               8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h08, 8'h00,
                               8'h45, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h40, 8'h00,
                               8'h40, 8'h11, 8'h00, 8'h00, 8'h0A, 8'h00, 8'h00, 8'h01,
                               8'h0A, 8'h00, 8'h00, 8'h02,
                               8'h12, 8'hB7, 8'h12, 8'hB7, 8'h00, 8'h00, 8'h00, 8'h00};
    int ip_length = length - 18;
    head[16] = 8'(ip_length >> 8);
    head[17] = 8'(ip_length);
    head[38] = 8'((ip_length - 20) >> 8);
    head[39] = 8'(ip_length - 20);
    for (int i = 0; i < 42 && i < bytes.size(); i++) bytes[i] = head[i];
  endfunction

  // Write a signature at offset with the fill taking what is left ahead of the
  // padding. Version 2 puts transmit-time bits 35 to 32 above a 12-bit stream ID.
  function automatic void put_signature(tb_frame f, int offset, int padding, int version,
                                        logic [15:0] stream_id, logic [31:0] seq, logic [35:0] tx_time);
    int fill_length = f.length - 4 - padding - offset - 18;
    logic [15:0] id_field = version == 2 ? {tx_time[35:32], stream_id[11:0]} : stream_id;
    byte unsigned fill[];
    logic [15:0] sum;
    if (offset < 0 || fill_length < 0) return;
    fill_length = fill_length & ~1;
    put_magic(f.bytes, offset, version);
    {f.bytes[offset + 4], f.bytes[offset + 5]} = id_field;
    {f.bytes[offset + 6], f.bytes[offset + 7], f.bytes[offset + 8], f.bytes[offset + 9]} = seq;
    {f.bytes[offset + 10], f.bytes[offset + 11], f.bytes[offset + 12], f.bytes[offset + 13]} = tx_time[31:0];
    f.bytes[offset + 14]     = 8'(fill_length >> 8);
    f.bytes[offset + 15]     = 8'(fill_length);
    prbs_fill(prbs_seed(id_field, seq), fill_length, fill);
    for (int i = 0; i < fill_length; i++) f.bytes[offset + 16 + i] = fill[i];
    sum = ~ones_sum(f.bytes, offset, 16 + fill_length);
    f.bytes[offset + 16 + fill_length] = sum[15:8];
    f.bytes[offset + 17 + fill_length] = sum[7:0];
  endfunction

  // Build a frame of the given length with the signature at offset, sent 1 to
  // 51 us before the receive time. offset < 0 gives no signature.
  function automatic tb_frame make_frame(int length, int offset, int padding,
                                         logic [15:0] stream_id, logic [31:0] seq,
                                         bit headers = 1'b1, int version = 1);
    tb_frame f = new;
    logic [35:0] tx_time;
    f.length   = length;
    f.deliver  = length;
    f.bytes    = new[length];
    f.link_seq = next_link_seq++;
    f.rx_time  = {$urandom, $urandom};
    f.epoch    = 16'h0003;
    f.idle     = 0;
    for (int i = 0; i < length; i++) f.bytes[i] = 8'($urandom);
    if (headers) put_headers(f.bytes, length);
    if (offset < 0 || length - 4 - padding - offset - 18 < 0) return f;
    tx_time = f.rx_time[35:0] - 36'(1000 + $urandom_range(0, 50000));
    put_signature(f, offset, padding, version, stream_id, seq, tx_time);
    return f;
  endfunction

  // A frame whose transmit time lies a given difference (modulo 2^36) before
  // its receive time.
  function automatic tb_frame timed_frame(int length, int offset, int version, logic [15:0] stream_id,
                                          logic [31:0] seq, logic [63:0] rx_time, logic [35:0] difference);
    tb_frame f = make_frame(length, offset, 0, stream_id, seq, 1'b1, version);
    f.rx_time = rx_time;
    put_signature(f, offset, 0, version, stream_id, seq, rx_time[35:0] - difference);
    return f;
  endfunction

  // ------------------------------------------------------------------
  // reference result from the specification

  function automatic frame_result_t expected_result(tb_frame f);
    frame_result_t r = '0;
    int received = f.deliver;
    int p = -1, fill_length = 0;
    bit fill_ok = 1'b1, sum_ok;
    byte unsigned fill[];
    int unsigned total = 0;

    logic [31:0] magic;
    logic [31:0] inner_magic;
    logic [15:0] id_field;
    bit version2;
    bit inner;

    // lowest accepted candidate of either version among received bytes, with
    // no other magic 4 to 12 bytes after it
    for (int at = 0; at + 16 <= received; at++) begin
      magic = {f.bytes[at], f.bytes[at+1], f.bytes[at+2], f.bytes[at+3]};
      if (magic != MAGIC_V1 && (magic != MAGIC_V2 || plant == "v1_only")) continue;
      inner = 1'b0;
      for (int other = at + 4; other <= at + 12; other++) begin
        inner_magic = {f.bytes[other], f.bytes[other+1], f.bytes[other+2], f.bytes[other+3]};
        if (inner_magic == MAGIC_V1 || (inner_magic == MAGIC_V2 && plant != "v1_only")) inner = 1'b1;
      end
      if (inner) continue;
      fill_length = {f.bytes[at + 14], f.bytes[at + 15]};
      if (fill_length % 2 == 0 && at + 16 + fill_length + 2 <= f.length - 4) begin
        p = at;
        break;
      end
    end

    r.length    = 14'(f.length);
    r.fcs_error = f.fcs_error;
    r.fe_error  = f.fe_error;
    r.epoch     = f.epoch;
    r.rx_time   = f.rx_time;
    r.link_seq  = f.link_seq;
    if (p >= 0) begin
      version2     = f.bytes[p + 3] == MAGIC_V2[7:0];
      id_field     = {f.bytes[p + 4], f.bytes[p + 5]};
      r.sig_found  = 1'b1;
      r.sig_offset = 14'(p);
      r.sig_version = version2;
      r.stream_id  = version2 ? {4'd0, id_field[11:0]} : id_field;
      r.seq        = {f.bytes[p + 6], f.bytes[p + 7], f.bytes[p + 8], f.bytes[p + 9]};
      r.tx_time    = {f.bytes[p + 10], f.bytes[p + 11], f.bytes[p + 12], f.bytes[p + 13]};
      if (version2 && plant != "no_high_time") r.tx_time[35:32] = id_field[15:12];
      if (plant == "version_or")
        for (int at = (p > 15 ? p - 15 : 0); at < p + 16 && at + 4 <= received; at++)
          if ({f.bytes[at], f.bytes[at+1], f.bytes[at+2], f.bytes[at+3]} == MAGIC_V2)
            r.sig_version = 1'b1;
      prbs_fill(prbs_seed(plant == "split_seed" ? r.stream_id : id_field, r.seq), fill_length, fill);
      for (int i = 0; i < fill_length && p + 16 + i < received; i++)
        if (f.bytes[p + 16 + i] != fill[i]) fill_ok = 1'b0;
      for (int i = 0; i < 18 + fill_length && p + i < received; i++)
        total += i % 2 == 0 ? 32'(f.bytes[p + i]) << 8 : 32'(f.bytes[p + i]);
    end
    sum_ok = total != 0 && total % 65535 == 0;

    if (f.cut)                          r.cls = CLASS_LINK_ERROR;
    else if (f.length > MAX_FRAME)      r.cls = CLASS_OVERSIZE;
    else if (f.length < MIN_FRAME)      r.cls = CLASS_UNDERSIZE;
    else if (f.fcs_error || f.fe_error) r.cls = CLASS_FCS_ERROR;
    else if (p < 0)                     r.cls = CLASS_NO_SIGNATURE;
    else if (!fill_ok)                  r.cls = CLASS_FILL_ERROR;
    else if (!sum_ok)                   r.cls = CLASS_CHECKSUM_ERROR;
    else if (r.stream_id >= STREAMS)    r.cls = CLASS_UNKNOWN_STREAM;
    else                                r.cls = CLASS_GOOD;
    return r;
  endfunction

  // track event of a good frame, latency by the frame's version
  function automatic track_event_t expected_event(frame_result_t r);
    track_event_t ev;
    logic [35:0]  difference;
    if (r.sig_version && plant != "v1_latency_rule") begin
      difference     = r.rx_time[35:0] - r.tx_time;
      ev.latency_bad = difference[35] || difference >= 36'hFFFF_FFFF;
    end else begin
      difference     = {4'd0, r.rx_time[31:0] - r.tx_time[31:0]};
      ev.latency_bad = difference[31];
    end
    ev.stream  = r.stream_id[10:0];
    ev.seq     = r.seq;
    ev.latency = difference[31:0];
    ev.length  = r.length;
    ev.epoch   = r.epoch;
    return ev;
  endfunction

  // ------------------------------------------------------------------
  // core stream driver

  // A result is due a fixed number of edges after the word that ends its
  // frame, which is the next start for a frame left open.
  typedef struct {
    frame_result_t result;
    longint        end_edge;
    int            due;
  } expect_t;

  expect_t     expected_results[$];
  int          class_seen[9];
  longint      core_release_edge = 0;
  bit          release_core = 1'b0;
  int          word_serial = 0;
  bit          blank_lanes = 1'b0;
  int          gap_percent = 0, gap_max = 0;

  longint      link_pos = 0;
  core_word_t  word;
  longint      word_index = -1;
  bit          frame_waiting = 1'b0;
  expect_t     waiting;
  frame_result_t next_result;
  longint      waiting_sof_edge;

  function automatic core_word_t garbage_word();
    core_word_t w;
    w.valid      = 1'b0;
    w.data       = blank_lanes ? '0 : {$urandom, $urandom, $urandom, $urandom};
    w.byte_valid = '0;
    w.sof        = 1'b0;
    w.sof_lane   = 4'($urandom);
    w.eof        = 1'b0;
    w.eof_lane   = 4'($urandom);
    w.link_error = 1'b0;
    w.meta       = {$urandom, $urandom, $urandom, $urandom};
    return w;
  endfunction

  // queue the frame that ends with this word
  task automatic close_waiting(longint end_edge, int due);
    if (!frame_waiting) return;
    frame_waiting    = 1'b0;
    waiting.end_edge = end_edge;
    waiting.due      = plant == "late_result" || (plant == "late_closed" && due == CLOSED_LATENCY) ? due + 1 : due;
    if ((waiting_sof_edge > core_release_edge ||
         (plant == "reset_start_taken" && waiting_sof_edge == core_release_edge)) && !rst_core)
      expected_results.push_back(waiting);
  endtask

  task automatic drive(core_word_t w);
    longint sample_edge;
    if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
      int gaps = $urandom_range(1, gap_max);
      repeat (gaps) begin
        @(negedge clk_core);
        in_word = garbage_word();
      end
    end
    @(negedge clk_core);
    if (release_core) begin
      rst_core          = 1'b0;
      release_core      = 1'b0;
      core_release_edge = core_edge;
    end
    in_word = w;
    word_serial++;
    sample_edge = core_edge + 1;

    // offer the word for one cycle only, unless the next one follows at once
    fork
      begin
        int serial = word_serial;
        @(negedge clk_core);
        if (word_serial == serial) in_word = garbage_word();
      end
    join_none

    if (trace) $display("    word at edge %0d: valid %0d sof %0d lane %0d eof %0d lane %0d bytes %h link_error %0d",
                        sample_edge, w.valid, w.sof, w.sof_lane, w.eof, w.eof_lane, w.byte_valid, w.link_error);
    if (w.valid && w.sof) begin
      // a start while a frame is open closes that frame
      close_waiting(sample_edge, CLOSED_LATENCY);
      frame_waiting    = 1'b1;
      waiting.result   = next_result;
      waiting_sof_edge = sample_edge;
    end
    if (w.valid && w.eof) close_waiting(sample_edge, RESULT_LATENCY);
  endtask

  task automatic flush_word();
    if (word_index >= 0 && word.valid) drive(word);
    word_index = -1;
  endtask

  task automatic idle_cycles(int count);
    flush_word();
    repeat (count) begin
      @(negedge clk_core);
      in_word = garbage_word();
    end
  endtask

  task automatic send_frame(tb_frame f);
    frame_meta_t meta;
    meta.length    = 14'(f.length);
    meta.fcs_error = f.fcs_error;
    meta.fe_error  = f.fe_error;
    meta.link_seq  = f.link_seq;
    meta.rx_time   = f.rx_time;
    meta.epoch     = f.epoch;

    link_pos += f.idle + 16;
    for (int i = 0; i < f.deliver; i++) begin
      longint index = link_pos / 16;
      int     lane  = int'(link_pos % 16);
      if (index != word_index) begin
        flush_word();
        word       = garbage_word();
        word_index = index;
      end
      word.valid = 1'b1;
      word.data[8*lane +: 8] = f.bytes[i];
      word.byte_valid[lane]  = 1'b1;
      if (i == 0) begin
        word.sof      = 1'b1;
        word.sof_lane = 4'(lane);
        word.meta     = meta;
        next_result   = expected_result(f);
      end
      if (i == f.deliver - 1 && !f.empty_end && !f.no_end) begin
        word.eof        = 1'b1;
        word.eof_lane   = 4'(lane);
        word.link_error = f.cut;
      end
      link_pos++;
    end

    // a cut frame may end in a word with no frame byte
    if (f.empty_end) begin
      flush_word();
      word            = garbage_word();
      word.valid      = 1'b1;
      word.eof        = 1'b1;
      word.link_error = 1'b1;
      word_index      = link_pos / 16 + 1;
      link_pos        = (word_index + 1) * 16;
      flush_word();
    end
  endtask

  // ------------------------------------------------------------------
  // result and counter monitor

  typedef logic [63:0] counts_t [16];
  counts_t model_counts, counts_history [4], expected_shadow;
  bit      shadow_known = 1'b0;

  int unsigned results_seen = 0;
  bit          latency_checked = 1'b0;

  typedef struct {
    track_event_t data;
    bit           optional;
  } event_expect_t;

  event_expect_t expected_events[$];
  int            events_skipped = 0, events_seen = 0;
  logic [63:0]   drops_before = '0;
  longint        track_quiet_until = 0;

  // Good results of a tracker stall. Past the first EVENT_CAPACITY, those
  // before stall_until may be dropped.
  longint        stall_until = 0;
  int            stall_results = 0;

  function automatic string show_result(frame_result_t r);
    return $sformatf("class %0d found %0d offset %0d v2 %0d stream %0d seq %h tx %h length %0d",
                     r.cls, r.sig_found, r.sig_offset, r.sig_version, r.stream_id, r.seq, r.tx_time, r.length);
  endfunction

  // The edge counter advances after this block reads it, so this edge is one more.
  always @(posedge clk_core) begin
    automatic longint this_edge = core_edge + 1;
    if (rst_core) begin
      for (int i = 0; i < 16; i++) model_counts[i] = '0;
      drops_before = '0;
    end else begin
      if (snapshot) begin
        expected_shadow = counts_history[(this_edge - 2) % 4];
        shadow_known    = 1'b1;
      end
      if (result_valid) begin
        automatic frame_result_t basis = result;
        results_seen++;
        if (expected_results.size() == 0) fail($sformatf("unexpected result: %s", show_result(result)));
        else begin
          automatic expect_t e = expected_results.pop_front();
          basis = e.result;
          if (result !== e.result)
            fail($sformatf("result, last word at edge %0d\n      got      %s\n      expected %s",
                           e.end_edge, show_result(result), show_result(e.result)));
          if (this_edge - e.end_edge != e.due)
            fail($sformatf("result %0d edges after the word that ends its frame, expected %0d",
                           this_edge - e.end_edge, e.due));
          class_seen[e.result.cls]++;
        end
        model_counts[0] += 1;
        model_counts[1] += 64'(result.length);
        model_counts[2 + int'(result.cls)] += 1;

        // the event follows the expected result, so a wrong field shows twice
        if (basis.cls == CLASS_GOOD) begin
          automatic event_expect_t ev;
          ev.data     = expected_event(basis);
          ev.optional = rst_track || this_edge < track_quiet_until;
          if (this_edge < stall_until) begin
            if (stall_results >= EVENT_CAPACITY) ev.optional = 1'b1;
            stall_results++;
          end
          expected_events.push_back(ev);
        end
      end
      model_counts[12] += 64'(capture_request);
      model_counts[13] += 64'(capture_rate_drop);
      model_counts[14] += 64'(capture_fifo_drop);
      model_counts[15] += 64'(link_lost_add);
    end
    counts_history[this_edge % 4] = model_counts;
  end

  // events in the tracker clock
  always @(posedge clk_track) begin
    if (rst_track) begin
      if (event_valid) fail("event_valid while the tracker is in reset");
    end else if (event_valid && event_ready) begin
      automatic bit matched = 1'b0;
      events_seen++;
      while (expected_events.size() > 0 && !matched) begin
        automatic event_expect_t ev = expected_events.pop_front();
        if (ev.data == event_data) matched = 1'b1;
        else if (ev.optional) events_skipped++;
        else begin
          fail($sformatf("event stream %0d seq %h latency %h bad %0d, expected stream %0d seq %h latency %h bad %0d",
                         event_data.stream, event_data.seq, event_data.latency, event_data.latency_bad,
                         ev.data.stream, ev.data.seq, ev.data.latency, ev.data.latency_bad));
          matched = 1'b1;
        end
      end
      if (!matched) fail($sformatf("unexpected event, stream %0d seq %h", event_data.stream, event_data.seq));
    end
  end

  // ------------------------------------------------------------------
  // event write timing at the event FIFO

  longint event_cycles = 0, event_writes = 0, event_full_writes = 0, event_pointer_full_writes = 0;
  int     event_errors = 0;
  logic [63:0] drops_since_reset = '0;

  function automatic void event_fail(string message);
    event_errors++;
    fail(message);
  endfunction

`ifndef CORE_NETLIST
  // A good result must be offered to the FIFO at the next edge and nothing
  // else may be. Compare each edge with the result seen at the edge before.
  bit            good_before = 1'b0;
  frame_result_t result_before;

  always @(posedge clk_core) begin
    automatic logic         write   = dut.event_queue.wr_en;
    automatic logic         full    = dut.event_queue.wr_full;
    automatic logic         ready   = dut.event_queue.wr_ready;
    automatic logic         drop    = dut.counters.event_drop;
    automatic track_event_t offered = dut.event_queue.wr_data;
    if (rst_core) drops_since_reset = '0;
    else begin
      event_cycles++;
      if (write !== good_before)
        event_fail($sformatf("event write %b, expected %b from the result one edge earlier", write, good_before));
      else if (write === 1'b1 && offered !== expected_event(result_before)) begin
        automatic track_event_t ev = expected_event(result_before);
        event_fail($sformatf("event offered stream %0d seq %h latency %h bad %0d length %0d epoch %h, from the result stream %0d seq %h latency %h bad %0d length %0d epoch %h",
                             offered.stream, offered.seq, offered.latency, offered.latency_bad, offered.length, offered.epoch,
                             ev.stream, ev.seq, ev.latency, ev.latency_bad, ev.length, ev.epoch));
      end
      if (drop !== (write && full))
        event_fail($sformatf("event drop flag %b with write %b and full %b", drop, write, full));
      if (write === 1'b1) event_writes++;
      if (write === 1'b1 && full === 1'b1) begin
        event_full_writes++;
        drops_since_reset++;
      end

      // count drops against the pointer compare, outside a clear
      if (write === 1'b1 && full === 1'b1 && ready === 1'b1) event_pointer_full_writes++;
    end
    good_before   = !rst_core && dut.result_valid === 1'b1 && dut.result.cls == CLASS_GOOD;
    result_before = dut.result;
  end
`endif

  // ready with random stalls, and a limit on the events taken (-1 for none)
  int ready_percent = 100;
  int take_budget = -1;
  always @(negedge clk_track) event_ready <= $urandom_range(0, 99) < ready_percent && take_budget != 0;
  always @(posedge clk_track) if (take_budget > 0 && event_valid && event_ready) take_budget--;

  // capture and link-loss increments
  bit pulse_inputs = 1'b0;
  always @(negedge clk_core) begin
    capture_request   <= pulse_inputs && $urandom_range(0, 9) == 0;
    capture_rate_drop <= pulse_inputs && $urandom_range(0, 19) == 0;
    capture_fifo_drop <= pulse_inputs && $urandom_range(0, 49) == 0;
    link_lost_add     <= pulse_inputs && $urandom_range(0, 99) == 0 ? $urandom : 32'd0;
  end

  // ------------------------------------------------------------------
  // register port

  task automatic csr_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    int wait_cycles = 0;
    @(negedge clk_core);
    csr_req   = 1'b1;
    csr_we    = write;
    csr_addr  = address;
    csr_wdata = data;
    @(negedge clk_core);
    csr_req   = 1'b0;
    csr_we    = 1'b0;
    csr_addr  = 8'($urandom);
    csr_wdata = $urandom;
    while (!csr_ack) begin
      @(negedge clk_core);
      wait_cycles++;
      if (wait_cycles > 3) begin
        fail($sformatf("no acknowledge for offset %h", address));
        value = 'x;
        return;
      end
    end
    value = csr_rdata;
    @(negedge clk_core);
    if (csr_ack) fail("acknowledge longer than one cycle");
  endtask

  task automatic read_counter(int index, output logic [63:0] value);
    logic [31:0] low, high;
    csr_access(1'b0, 8'(8 * index), '0, low);
    csr_access(1'b0, 8'(8 * index + 4), '0, high);
    value = {high, low};
  endtask

  // snapshot now and read event_drops
  task automatic read_event_drops(output logic [63:0] value);
    @(negedge clk_core);
    snapshot = 1'b1;
    @(negedge clk_core);
    snapshot = 1'b0;
    repeat (2) @(negedge clk_core);
    read_counter(11, value);
  endtask

  // snapshot now and compare every shadow with the model
  task automatic check_counters(bit with_drops);
    logic [63:0] value;
    @(negedge clk_core);
    snapshot = 1'b1;
    @(negedge clk_core);
    snapshot = 1'b0;
    repeat (2) @(negedge clk_core);
    for (int i = 0; i < 16; i++) begin
      read_counter(i, value);
      if (i == 11) begin
        logic [63:0] drops = value - drops_before;
        if (!with_drops && drops != 0) fail($sformatf("%0d events dropped", drops));
        if (with_drops && (drops == 0 || drops > 64'(events_skipped)))
          fail($sformatf("%0d events dropped with %0d missing", drops, events_skipped));
`ifndef CORE_NETLIST
        if (value !== drops_since_reset)
          event_fail($sformatf("event_drops reads %0d, %0d writes into a full FIFO since the core reset",
                               value, drops_since_reset));
`endif
        drops_before = value;
        $display("    %0d events dropped, %0d missing", drops, events_skipped);
      end else if (value !== expected_shadow[i])
        fail($sformatf("counter %0d reads %0d, expected %0d", i, value, expected_shadow[i]));
    end
  endtask

  // ------------------------------------------------------------------
  // test flow

  task automatic drain();
    flush_word();
    idle_cycles(RESULT_LATENCY + 8);
    repeat (40) @(negedge clk_track);
  endtask

  task automatic begin_test(string name);
    test_name     = name;
    test_failures = 0;
    for (int i = 0; i < 9; i++) class_seen[i] = 0;
    results_seen  = 0;
    events_skipped = 0;
    $display("test %s", name);
  endtask

  task automatic end_test(bit with_drops = 1'b0);
    string classes = "";
    drain();
    if (expected_results.size() != 0) fail($sformatf("%0d results missing", expected_results.size()));
    foreach (expected_events[i])
      if (!expected_events[i].optional) begin
        fail($sformatf("%0d events missing", expected_events.size()));
        break;
      end
    expected_events.delete();
    check_counters(with_drops);
    for (int i = 0; i < 9; i++) classes = {classes, $sformatf(" %0d", class_seen[i])};
    $display("    %0d results, classes 0..8:%s", results_seen, classes);
    if (test_failures == 0) begin
      passed++;
      $display("    pass");
    end else begin
      failed++;
      $display("    FAIL (%0d errors)", test_failures);
    end
  endtask

  function automatic tb_frame good_frame(int length, int offset, int padding = 0);
    return make_frame(length, offset, padding, 16'($urandom_range(0, 2047)), $urandom);
  endfunction

  // every signature offset on every start lane
  task automatic test_offsets();
    begin_test("offsets");
    gap_percent = 20; gap_max = 3;
    for (int offset = 0; offset < 64; offset++)
      for (int lane = 0; lane < 16; lane++) begin
        tb_frame f = good_frame(64 + offset + 2 * (lane % 5), offset);
        f.idle = (lane - int'(link_pos % 16) + 16) % 16;
        send_frame(f);
      end
    end_test();
  endtask

  // 64-byte frames back to back
  task automatic test_minimum_frames();
    begin_test("minimum_frames");
    gap_percent = 0;
    for (int i = 0; i < 3000; i++) send_frame(good_frame(64, 42));
    end_test();
  endtask

  // 9,600-byte frames, then oversize ones
  task automatic test_jumbo();
    begin_test("jumbo");
    gap_percent = 5; gap_max = 2;
    for (int i = 0; i < 12; i++) send_frame(good_frame(9600, 42 + i, i % 3));
    send_frame(good_frame(9601, 42));
    send_frame(good_frame(16383, 42));
    send_frame(good_frame(12000, 100));
    end_test();
  endtask

  // padding the device under test may add after the checksum
  task automatic test_padding();
    begin_test("padding");
    gap_percent = 10; gap_max = 2;
    for (int padding = 1; padding < 48; padding++) begin
      send_frame(good_frame(64 + padding + 6, 42, padding));
      send_frame(good_frame(128, 46 + padding % 7, padding));
    end
    end_test();
  endtask

  // The model must give the class and version that a test states for a frame,
  // so that a fault in the model cannot pass unnoticed.
  task automatic expect_class(tb_frame f, frame_class_t cls, bit version2);
    frame_result_t r = expected_result(f);
    if (r.cls != cls || r.sig_version != version2)
      fail($sformatf("the model gives class %0d version 2 %0d, the test states class %0d version 2 %0d",
                     r.cls, r.sig_version, cls, version2));
  endtask

  // chance matches of a magic ahead of the true signature
  //
  // Version 1 frames keep their release 1.0 results. A 7A5C1E02 ahead of a
  // version 1 signature is a candidate since release 1.1: passed over when it
  // is rejected, and when it fits it wins and fails, as a fill error with fill
  // or a checksum error without.
  task automatic test_chance_matches();
    begin_test("chance_matches");
    gap_percent = 10; gap_max = 2;
    for (int version = 1; version <= 2; version++)
      for (int i = 0; i < 200; i++) begin
        tb_frame f = good_frame(100 + (i % 60), 60);
        int at = i % 40;
        put_magic(f.bytes, at, version);
        case (i % 5)
          0: begin f.bytes[at + 14] = 8'h00; f.bytes[at + 15] = 8'h03; end   // odd fill length
          1: begin f.bytes[at + 14] = 8'h40; f.bytes[at + 15] = 8'h00; end   // does not fit
          2: begin f.bytes[at + 14] = 8'h00; f.bytes[at + 15] = 8'(f.length - at - 20); end // one byte too long
          3: begin f.bytes[at + 14] = 8'h00; f.bytes[at + 15] = 8'h04; end   // fits, so it wins and fails
          4: begin f.bytes[at + 14] = 8'h00; f.bytes[at + 15] = 8'h00; end   // fits with no fill
        endcase
        case (i % 5)
          3:       expect_class(f, CLASS_FILL_ERROR, version == 2);
          4:       expect_class(f, CLASS_CHECKSUM_ERROR, version == 2);
          default: expect_class(f, CLASS_GOOD, 1'b0);
        endcase
        send_frame(f);
      end

    // A version 1 signature whose magic is changed to 7A5C1E02 was no signature
    // in release 1.0. It is now a version 2 signature whose checksum fails.
    for (int i = 0; i < 20; i++) begin
      tb_frame f = good_frame(200, 42 + i);
      f.bytes[42 + i + 3] = 8'h02;
      expect_class(f, CLASS_CHECKSUM_ERROR, 1'b1);
      send_frame(f);
    end

    // a magic of either version inside the fill is not examined, and it is
    // a fill error of the true signature
    for (int i = 0; i < 20; i++) begin
      tb_frame f = good_frame(300, 42 + i);
      put_magic(f.bytes, 42 + i + 40, 1 + i % 2);
      expect_class(f, CLASS_FILL_ERROR, 1'b0);
      send_frame(f);
      f = make_frame(300, 42 + i, 0, 16'($urandom_range(0, 4095)), $urandom, 1'b1, 2);
      put_magic(f.bytes, 42 + i + 40, 2 - i % 2);
      expect_class(f, CLASS_FILL_ERROR, 1'b1);
      send_frame(f);
    end
    end_test();
  endtask

  // two candidates in one word: the upper one wins when its magic lies inside
  // the lower one (distances 4 to 12), the lower one wins at 15
  task automatic test_same_word_candidates();
    int distances[10] = '{4, 5, 6, 7, 8, 9, 10, 11, 12, 15};
    begin_test("same_word_candidates");
    gap_percent = 10; gap_max = 2;
    foreach (distances[d])
      for (int first = 42; first < 74; first++) begin
        tb_frame f = good_frame(600, 200);
        int second = first + distances[d];
        put_magic(f.bytes, second);
        {f.bytes[second + 14], f.bytes[second + 15]} = 16'd20;
        put_magic(f.bytes, first);
        // the lower fill length overlaps the upper magic at distances 11 and 15
        if (distances[d] == 11)      f.bytes[first + 15] = 8'h00;
        else if (distances[d] == 15) f.bytes[first + 14] = 8'h00;
        else {f.bytes[first + 14], f.bytes[first + 15]} = 16'd30;
        send_frame(f);
      end
    end_test();
  endtask

  // a magic of either version 12 bytes ahead of a version 2 signature, where
  // 1E02 would be read as a fill length of 7,682, and 8 bytes ahead, where the
  // sequence number's high half would be read as the fill length, on every
  // start lane; the inner true magic rejects the outer candidate
  task automatic test_inner_magic();
    begin_test("inner_magic");
    gap_percent = 10; gap_max = 2;
    for (int lane = 0; lane < 16; lane++)
      for (int round = 0; round < 4; round++) begin
        int      distance = round < 2 ? 12 : 8;
        int      offset = 42 + lane;
        tb_frame f = make_frame(round < 2 ? 7734 + lane : 200, offset, 0, 16'($urandom_range(0, 2047)),
                                32'($urandom_range(0, 65535)), 1'b1, 2);
        put_magic(f.bytes, offset - distance, 1 + round % 2);
        expect_class(f, CLASS_GOOD, 1'b1);
        send_frame(f);
      end
    end_test();
  endtask

  // payload and header errors
  task automatic test_errors();
    begin_test("errors");
    gap_percent = 15; gap_max = 3;
    for (int i = 0; i < 400; i++) begin
      int      length = $urandom_range(64, 1600);
      int      offset = $urandom_range(0, 60);
      tb_frame f = good_frame(length, offset);
      int      fill_length = {f.bytes[offset + 14], f.bytes[offset + 15]};
      case (i % 10)
        0: if (fill_length > 0) f.bytes[offset + 16 + $urandom_range(0, fill_length - 1)] ^= 8'(1 << (i % 8));
        1: if (fill_length > 0) f.bytes[offset + 16] ^= 8'h80;
        2: if (fill_length > 0) f.bytes[offset + 15 + fill_length] ^= 8'h01;
        3: f.bytes[offset + 16 + fill_length + (i % 2)] ^= 8'h10;
        4: f.bytes[offset + 6 + (i % 8)] ^= 8'h04;
        5: f.fcs_error = 1'b1;
        6: f.fe_error = 1'b1;
        7: f = make_frame($urandom_range(1, 63), $urandom_range(0, 30), 0, 16'd5, $urandom);
        8: f = make_frame(length, offset, 0, 16'($urandom_range(2048, 65535)), $urandom);
        9: f = make_frame(length, offset, 0, 16'(2048 + i), $urandom);
      endcase
      send_frame(f);
    end
    end_test();
  endtask

  // frames of 1 to 20 bytes back to back, one result almost every cycle
  task automatic test_tiny_frames();
    begin_test("tiny_frames");
    gap_percent = 0;
    for (int i = 0; i < 600; i++) begin
      tb_frame f = make_frame(1 + i % 20, -1, 0, 16'd0, 32'd0);
      if (i % 7 == 3) begin
        f.cut = 1'b1;
        f.deliver = 1 + $urandom_range(0, f.length - 1);
        f.empty_end = i % 2 == 1;
      end
      send_frame(f);
    end
    end_test();
  endtask

  // frames cut by a link error
  task automatic test_link_errors();
    begin_test("link_errors");
    gap_percent = 15; gap_max = 3;
    for (int i = 0; i < 300; i++) begin
      tb_frame f = good_frame($urandom_range(64, 600), $urandom_range(0, 50));
      if (i % 3 != 2) begin
        f.cut     = 1'b1;
        f.deliver = $urandom_range(1, f.length);
        f.empty_end = i % 3 == 1;
      end
      send_frame(f);
    end
    // a cut inside a signature that starts at lane 0, in the same word or the next,
    // with the missing lanes blanked to zero so that they would read as a fill
    // length that fits
    blank_lanes = 1'b1;
    for (int cut_after = 1; cut_after < 32; cut_after++) begin
      tb_frame f = good_frame(300, 48);
      f.idle      = (16 - int'(link_pos % 16)) % 16;
      f.cut       = 1'b1;
      f.deliver   = 48 + cut_after;
      f.empty_end = cut_after % 3 == 0;
      send_frame(f);
    end
    flush_word();
    blank_lanes = 1'b0;

    // a start while a frame is open ends the open frame with a link error
    for (int i = 0; i < 40; i++) begin
      tb_frame f = good_frame(200, 42);
      f.cut     = 1'b1;
      f.no_end  = 1'b1;
      f.deliver = $urandom_range(1, 199);
      send_frame(f);
      send_frame(good_frame(100, 42));
    end
    end_test();
  endtask

  // a mixed stream with gaps and stalls
  task automatic test_mixed();
    begin_test("mixed");
    gap_percent = 30; gap_max = 6;
    ready_percent = 60;
    pulse_inputs = 1'b1;
    for (int i = 0; i < 2500; i++) begin
      int length = $urandom_range(0, 9) == 0 ? $urandom_range(1, 9700) : $urandom_range(40, 300);
      tb_frame f = make_frame(length, $urandom_range(0, 80), $urandom_range(0, 5),
                              16'($urandom_range(0, 2100)), $urandom, $urandom_range(0, 1) == 1);
      int r = $urandom_range(0, 99);
      if (r < 5) begin
        f.cut = 1'b1;
        f.deliver = $urandom_range(1, length);
        f.empty_end = r < 2;
      end else if (r < 8) f.fcs_error = 1'b1;
      else if (r < 12) f.bytes[$urandom_range(0, length - 1)] ^= 8'h20;
      f.idle = $urandom_range(0, 3) == 0 ? $urandom_range(0, 40) : 0;
      send_frame(f);
    end
    pulse_inputs = 1'b0;
    ready_percent = 100;
    end_test();
  endtask

  // counters snapshot in the middle of traffic
  task automatic test_snapshot();
    logic [31:0] value;
    begin_test("snapshot");
    gap_percent = 10; gap_max = 2;
    pulse_inputs = 1'b1;
    for (int i = 0; i < 300; i++) begin
      send_frame(good_frame($urandom_range(64, 200), 42));
      if (i % 50 == 25) begin
        logic [63:0] counter;
        flush_word();
        @(negedge clk_core);
        snapshot = 1'b1;
        @(negedge clk_core);
        snapshot = 1'b0;
        for (int c = 0; c < 16; c++)
          if (c != 11) begin
            read_counter(c, counter);
            if (counter !== expected_shadow[c])
              fail($sformatf("counter %0d reads %0d during traffic, expected %0d", c, counter, expected_shadow[c]));
          end
      end
    end
    pulse_inputs = 1'b0;
    // offsets beyond the counters read zero and writes change nothing
    for (int a = 128; a < 256; a += 20) begin
      csr_access(1'b0, 8'(a), '0, value);
      if (value != 0) fail($sformatf("offset %h reads %h", a, value));
    end
    csr_access(1'b1, 8'h00, 32'hFFFF_FFFF, value);
    csr_access(1'b1, 8'h84, 32'hFFFF_FFFF, value);
    end_test();
  endtask

  // words of a frame whose start was lost, which must give no result
  task automatic send_orphan_words(int count);
    flush_word();
    for (int i = 0; i < count; i++) begin
      core_word_t w = garbage_word();
      w.valid      = 1'b1;
      w.byte_valid = 16'hFFFF;
      w.eof        = i == count - 1;
      drive(w);
    end
    link_pos = (link_pos / 16 + count + 1) * 16;
  endtask

  // core reset in the middle of traffic
  task automatic test_core_reset();
    logic [31:0] value;
    begin_test("core_reset");
    pulse_inputs = 1'b1;
    for (int round = 0; round < 6; round++) begin
      tb_frame open_frame;
      gap_percent = 10; gap_max = 2;
      for (int i = 0; i < 40 + 7 * round; i++) send_frame(good_frame($urandom_range(64, 300), 42));

      // reset with a frame open and results in flight
      open_frame = good_frame(500, 42);
      open_frame.deliver = 100 + 30 * round;
      open_frame.no_end  = 1'b1;
      send_frame(open_frame);
      flush_word();
      #1.7 rst_core = 1'b1;
      expected_results.delete();
      foreach (expected_events[i]) expected_events[i].optional = 1'b1;
      frame_waiting = 1'b0;

      // words offered during reset are ignored
      for (int i = 0; i < 3; i++) send_frame(good_frame(64, 42));
      flush_word();
      gap_percent = 0;
      if (round % 2 == 0) begin
        // register access in the first cycle after reset
        @(negedge clk_core);
        rst_core = 1'b0;
        core_release_edge = core_edge;
        csr_req  = 1'b1;
        csr_addr = 8'h00;
        @(negedge clk_core);
        csr_req  = 1'b0;
        repeat (3) begin
          if (!csr_ack) @(negedge clk_core);
        end
        if (!csr_ack) fail("no acknowledge in the first cycle after reset");
        else if (csr_rdata != 0) fail("frames shadow not cleared by reset");
      end else begin
        // a frame start in the first cycle after reset
        release_core = 1'b1;
        send_frame(good_frame(64, 42));
      end

      // the rest of the open frame has no start, so it is dropped
      send_orphan_words(3 + round);
      gap_percent = 10;
      for (int i = 0; i < 20; i++) send_frame(good_frame($urandom_range(64, 300), 42));
    end
    pulse_inputs = 1'b0;
    end_test();
  endtask

  // Words of one frame, its first byte at a given lane of a new word
  function automatic void frame_words(tb_frame f, int lane, ref core_word_t words[$]);
    frame_meta_t meta;
    meta.length    = 14'(f.length);
    meta.fcs_error = f.fcs_error;
    meta.fe_error  = f.fe_error;
    meta.link_seq  = f.link_seq;
    meta.rx_time   = f.rx_time;
    meta.epoch     = f.epoch;
    words = {};
    for (int i = 0; i < f.deliver; i++) begin
      int index = (lane + i) / 16;
      int at    = (lane + i) % 16;
      if (index == words.size()) begin
        words.push_back(garbage_word());
        words[index].valid = 1'b1;
      end
      words[index].data[8*at +: 8] = f.bytes[i];
      words[index].byte_valid[at]  = 1'b1;
      if (i == 0) begin
        words[index].sof      = 1'b1;
        words[index].sof_lane = 4'(lane);
        words[index].meta     = meta;
      end
      if (i == f.deliver - 1) begin
        words[index].eof      = 1'b1;
        words[index].eof_lane = 4'(at);
      end
    end
  endfunction

  // Offer one word in the next cycle, ending the core reset first when asked.
  task automatic offer_word(core_word_t w, bit end_reset = 1'b0);
    release_core = end_reset;
    drive(w);
  endtask

  task automatic offer_idle(int count, bit end_reset = 1'b0);
    for (int i = 0; i < count; i++) offer_word(garbage_word(), end_reset && i == 0);
  endtask

  // Offer some of a frame's words in consecutive cycles
  task automatic offer_frame(tb_frame f, int lane, bit end_reset = 1'b0, int first_word = 0, int count = 64);
    core_word_t words[$];
    next_result = expected_result(f);
    frame_words(f, lane, words);
    for (int i = first_word; i < words.size() && i < first_word + count; i++)
      offer_word(words[i], end_reset && i == first_word);
  endtask

  // Core reset in mid-traffic, entered just after a frame end or with a frame
  // open, with frame starts and ends placed on the cycles around the release.
  // A word sampled by an edge that sees the reset is not taken, so a frame
  // whose start comes in the last reset cycle gives no result and its later
  // words are ignored. A start in the first cycle after the reset, or a few
  // cycles later, gives exactly one result at its usual latency.
  task automatic test_core_reset_edges();
    string exits[6] = '{"start before, end after", "start in the first cycle", "start before and after",
                        "one-word frame before", "one-word frame in the first cycle", "start later"};
    begin_test("core_reset_edges");
    pulse_inputs = 1'b1;
    for (int round = 0; round < 24; round++) begin
      bit      frame_open = round % 2 == 1;
      int      exit_kind  = (round / 2) % 6;
      int      later      = 1 + round % 4;
      int      lane       = (5 * round) % 16;
      tb_frame refused, taken;

      // traffic with results in flight
      gap_percent = 10; gap_max = 2;
      for (int i = 0; i < 12 + round % 5; i++) send_frame(good_frame($urandom_range(64, 300), 42));

      // enter the reset two or more edges after a frame end, or with a frame open
      if (frame_open) begin
        tb_frame open_frame = good_frame(400, 42);
        open_frame.deliver = 60 + 20 * (round % 7);
        open_frame.no_end  = 1'b1;
        send_frame(open_frame);
        flush_word();
      end else begin
        flush_word();
        idle_cycles(2 + round % 5);
      end
      #1.7 rst_core = 1'b1;
      expected_results.delete();
      foreach (expected_events[i]) expected_events[i].optional = 1'b1;
      frame_waiting = 1'b0;
      if (trace) $display("    round %0d: reset %s, %s", round, frame_open ? "with a frame open" : "after a frame end",
                          exits[exit_kind]);

      // words offered during the reset are ignored
      for (int i = 0; i < 2; i++) send_frame(good_frame(64, 42));
      flush_word();
      gap_percent = 0;
      idle_cycles(1 + round % 3);

      // the cycles around the release
      refused = good_frame(64, 42);
      taken   = good_frame($urandom_range(64, 200), 42);
      case (exit_kind)
        0: begin
          refused = make_frame(17 + 16 * (round % 3), -1, 0, 16'd0, 32'd0);
          offer_frame(refused, 0, 1'b0, 0, 1);
          offer_frame(refused, 0, 1'b1, 1);
          offer_idle(later);
          offer_frame(taken, lane);
        end
        1: offer_frame(taken, lane, 1'b1);
        2: begin
          offer_frame(refused, 0, 1'b0, 0, 1);
          offer_frame(taken, lane, 1'b1);
        end
        3: begin
          refused = make_frame(10, -1, 0, 16'd0, 32'd0);
          offer_frame(refused, 3);
          offer_idle(later, 1'b1);
          offer_frame(taken, lane);
        end
        4: begin
          tb_frame tiny = make_frame(1 + round % 16, -1, 0, 16'd0, 32'd0);
          offer_frame(tiny, 0, 1'b1);
          offer_frame(taken, lane);
        end
        default: begin
          offer_idle(later, 1'b1);
          offer_frame(taken, lane);
        end
      endcase
      if (rst_core) fail("the reset did not end in the planned cycle");
      link_pos = (link_pos / 16 + 4) * 16;

      // traffic after the reset, then every result must be out
      gap_percent = 10;
      for (int i = 0; i < 8; i++) send_frame(good_frame($urandom_range(64, 300), 42));
      drain();
      if (expected_results.size() != 0)
        fail($sformatf("round %0d (%s): %0d results missing", round, exits[exit_kind], expected_results.size()));
    end
    pulse_inputs = 1'b0;
    end_test();
  endtask

  // tracker reset in the middle of traffic
  task automatic test_tracker_reset();
    begin_test("tracker_reset");
    gap_percent = 5; gap_max = 2;
    ready_percent = 90;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 60; i++) send_frame(good_frame(64, 42));
      fork
        begin
          #3.1 rst_track = 1'b1;
          ready_percent = 100;
          foreach (expected_events[i]) expected_events[i].optional = 1'b1;
          track_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
          repeat (20 + 10 * round) @(posedge clk_track);
          @(negedge clk_track);
          rst_track = 1'b0;

          // the tracker takes in the first cycle after its reset, and nothing is offered yet
          @(posedge clk_track);
          if (!event_ready) fail("tracker not ready in the first cycle after its reset");
          if (event_valid) fail("event offered in the first cycle after the tracker reset");
          repeat (3) @(posedge clk_core);
          track_quiet_until = core_edge + 40;
          ready_percent = 90;
        end
        begin
          for (int i = 0; i < 40; i++) send_frame(good_frame(64, 42));
        end
      join
      for (int i = 0; i < 200; i++) send_frame(good_frame(64, 42));
    end
    ready_percent = 100;
    end_test(1'b1);
  endtask

  // idle bytes that start the next frame on a given lane
  function automatic int idle_for_lane(int lane);
    return (lane - int'(link_pos % 16) + 16) % 16;
  endfunction

  // version 2 on every signature offset and start lane, with the result timing
  task automatic test_v2_offsets();
    int closed = 0;
    begin_test("v2_offsets");
    gap_percent = 20; gap_max = 3;
    for (int offset = 0; offset < 64; offset++)
      for (int lane = 0; lane < 16; lane++) begin
        tb_frame f = make_frame(64 + offset + 2 * (lane % 5), offset, 0, 16'($urandom_range(0, 2600)),
                                $urandom, 1'b1, 2);
        f.idle = idle_for_lane(lane);
        // leave every seventh frame open, so that the next start closes it
        if ((16 * offset + lane) % 7 == 3) begin
          f.cut     = 1'b1;
          f.no_end  = 1'b1;
          f.deliver = $urandom_range(offset + 16, f.length - 1);
          closed++;
        end
        send_frame(f);
      end
    $display("    %0d frames closed by the next start", closed);
    end_test();
  endtask

  // Version 2 fields at signature lanes 11 and 13 to 15, where the version
  // byte or the stream ID field crosses into the next word, from every frame
  // start lane. Transmit-time nibble F sits above stream IDs 7FF and FFF.
  task automatic test_v2_high_lanes();
    int sig_lanes[4] = '{11, 13, 14, 15};
    begin_test("v2_high_lanes");
    gap_percent = 10; gap_max = 2;
    foreach (sig_lanes[k])
      for (int lane = 0; lane < 16; lane++)
        for (int kind = 0; kind < 6; kind++) begin
          int          offset = 42 + (sig_lanes[k] - lane - 42 + 64) % 16;
          int          length = offset + 22 + 2 * $urandom_range(0, 30);
          int          version = kind < 4 ? 2 : 1;
          logic [15:0] stream_id;
          logic [31:0] seq = kind == 1 ? 32'hFFFF_FFFF : $urandom;
          logic [35:0] tx_time = {4'hF, kind == 1 ? 32'hFFFF_FFF0 : 32'($urandom)};
          logic [35:0] difference = 36'(1000 + $urandom_range(0, 50000));
          tb_frame     f;
          case (kind)
            2:       stream_id = 16'h0FFF;
            3:       stream_id = 16'h0000;
            5:       stream_id = 16'hFFFF;
            default: stream_id = 16'h07FF;
          endcase
          f = timed_frame(length, offset, version, stream_id, seq,
                          {28'($urandom), tx_time + difference}, difference);
          f.idle = idle_for_lane(lane);
          expect_class(f, stream_id[11:0] == 12'hFFF || stream_id == 16'hFFFF ? CLASS_UNKNOWN_STREAM : CLASS_GOOD,
                       version == 2);
          send_frame(f);
        end
    end_test();
  endtask

  // One word with a version 2 candidate at lane 2 and a version 1 candidate at
  // lane 8, and the reverse, both with a fill that fits. The lane 8 magic lies
  // inside the lane 2 candidate, so lane 8 wins, gives the version and fails
  // its fill. Lane 2 is either a signature whose sequence number holds the
  // other magic or a chance match ahead of the true signature.
  task automatic test_mixed_versions_in_word();
    begin_test("mixed_versions_in_word");
    gap_percent = 10; gap_max = 2;
    for (int lane = 0; lane < 16; lane++)
      for (int round = 0; round < 8; round++) begin
        int      first_version = round % 2 == 0 ? 2 : 1;
        int      second_version = 3 - first_version;
        int      first = 42 + (2 - lane - 42 + 64) % 16;
        int      second = first + 6;
        tb_frame f;
        if (round < 4) begin
          int length = first + 18 + 4 + 16;
          f = make_frame(length, first, length - 4 - first - 18, 16'($urandom_range(0, 2047)),
                         second_version == 2 ? MAGIC_V2 : MAGIC_V1, 1'b1, first_version);
          {f.bytes[second + 14], f.bytes[second + 15]} = 16'd4;
          expect_class(f, CLASS_FILL_ERROR, second_version == 2);
        end else begin
          f = make_frame(600, 200, 0, 16'($urandom_range(0, 2047)), $urandom, 1'b1, 1 + round % 3 % 2);
          put_magic(f.bytes, second, second_version);
          {f.bytes[second + 14], f.bytes[second + 15]} = 16'd20;
          put_magic(f.bytes, first, first_version);
          {f.bytes[first + 14], f.bytes[first + 15]} = 16'd30;
          expect_class(f, CLASS_FILL_ERROR, second_version == 2);
        end
        f.idle = idle_for_lane(lane);
        send_frame(f);
      end
    end_test();
  endtask

  // 64-byte frames back to back from every start lane, the versions alternating
  task automatic test_back_to_back_versions();
    begin_test("back_to_back_versions");
    gap_percent = 0;
    for (int lane = 0; lane < 16; lane++)
      for (int i = 0; i < 120; i++) begin
        tb_frame f = make_frame(64, 42, 0, 16'($urandom_range(0, 2047)), $urandom, 1'b1, 1 + i % 2);
        if (i == 0) f.idle = idle_for_lane(lane);
        send_frame(f);
      end
    end_test();
  endtask

  // latency_bad of both versions at the edges of their ranges, seen in the
  // track events
  typedef struct {
    logic [35:0] difference;
    bit          bad_v1;
    bit          bad_v2;
    bit          wrap;
  } latency_case_t;

  task automatic test_latency_edges();
    latency_case_t cases[13] = '{
      '{36'h0_0000_0000, 1'b0, 1'b0, 1'b0},
      '{36'h0_7FFF_FFFF, 1'b0, 1'b0, 1'b0},
      '{36'h0_8000_0000, 1'b1, 1'b0, 1'b0},
      '{36'h0_FFFF_FFFE, 1'b1, 1'b0, 1'b0},
      '{36'h0_FFFF_FFFF, 1'b1, 1'b1, 1'b0},
      '{36'h1_0000_0000, 1'b0, 1'b1, 1'b0},
      '{36'h1_0000_0005, 1'b0, 1'b1, 1'b0},
      '{36'h7_FFFF_FFFF, 1'b1, 1'b1, 1'b0},
      '{36'h8_0000_0000, 1'b0, 1'b1, 1'b0},
      '{36'hF_FFFF_FFFF, 1'b1, 1'b1, 1'b0},
      '{36'hF_FFFF_EC78, 1'b1, 1'b1, 1'b0},
      '{36'h0_0000_03E8, 1'b0, 1'b0, 1'b1},
      '{36'h0_FFFF_FFFE, 1'b1, 1'b0, 1'b1}
    };
    begin_test("latency_edges");
    gap_percent = 10; gap_max = 2;
    foreach (cases[c])
      for (int version = 1; version <= 2; version++)
        for (int lane = 0; lane < 16; lane++) begin
          // a wrap case receives shortly after the 2^36 wrap of the receive time
          logic [63:0]  rx_time = cases[c].wrap ? {28'($urandom), 36'(300 + lane)} : {$urandom, $urandom};
          tb_frame      f = timed_frame(64 + $urandom_range(0, 40), 42, version, 16'(c * 100 + lane),
                                        $urandom, rx_time, cases[c].difference);
          track_event_t ev = expected_event(expected_result(f));
          bit           bad = version == 2 ? cases[c].bad_v2 : cases[c].bad_v1;
          if (ev.latency_bad != bad || ev.latency != cases[c].difference[31:0])
            fail($sformatf("the model gives latency %h bad %0d for version %0d, difference %h", ev.latency,
                           ev.latency_bad, version, cases[c].difference));
          f.idle = idle_for_lane(lane);
          send_frame(f);
        end
    end_test();
  endtask

  // a mixed stream of both versions with gaps, stalls and latencies of any size
  task automatic test_mixed_versions();
    begin_test("mixed_versions");
    gap_percent = 30; gap_max = 6;
    ready_percent = 60;
    pulse_inputs = 1'b1;
    for (int i = 0; i < 1500; i++) begin
      int          length = $urandom_range(0, 9) == 0 ? $urandom_range(1, 9700) : $urandom_range(40, 300);
      int          offset = $urandom_range(0, 80);
      int          padding = $urandom_range(0, 5);
      int          version = 1 + $urandom_range(0, 1);
      logic [15:0] stream_id = 16'($urandom_range(0, 2300));
      logic [31:0] seq = $urandom;
      tb_frame     f = make_frame(length, offset, padding, stream_id, seq, $urandom_range(0, 1) == 1, version);
      int          r = $urandom_range(0, 99);
      if ($urandom_range(0, 2) == 0)
        put_signature(f, offset, padding, version, stream_id, seq, f.rx_time[35:0] - 36'({$urandom, $urandom}));
      if (r < 5) begin
        f.cut = 1'b1;
        f.deliver = $urandom_range(1, length);
        f.empty_end = r < 2;
      end else if (r < 8) f.fcs_error = 1'b1;
      else if (r < 12) f.bytes[$urandom_range(0, length - 1)] ^= 8'h20;
      f.idle = $urandom_range(0, 3) == 0 ? $urandom_range(0, 40) : 0;
      send_frame(f);
    end
    pulse_inputs = 1'b0;
    ready_percent = 100;
    end_test();
  endtask

  // hold event_ready low from an empty FIFO and start counting stalled results
  task automatic stall_tracker();
    ready_percent = 0;
    repeat (2) @(negedge clk_track);
    if (event_ready !== 1'b0) fail("event_ready still high after the stall began");
    if (event_valid !== 1'b0) fail("an event is pending when the stall begins");
    stall_results = 0;
    stall_until   = 64'h7FFF_FFFF_FFFF_FFFF;
  endtask

  // Stall the tracker while good frames arrive. The event FIFO and its slots
  // hold EVENT_CAPACITY events, which must come out in order when the tracker
  // takes again. Every further good frame of the stall is dropped and counted.
  task automatic test_event_fifo_full();
    int          stall_goods[3] = '{EVENT_CAPACITY, EVENT_CAPACITY + 1, 40};
    logic [63:0] drops_start, drops_last, drops_now, drops_round;
    longint      pointer_full_start;
    int          seen_last, skipped_last, delivered, skipped;
    begin_test("event_fifo_full");
    pointer_full_start = event_pointer_full_writes;
    read_event_drops(drops_start);
    drops_last = drops_start;

    // end each of these stalls with no frame in flight, so the drops are exact
    gap_percent = 0;
    foreach (stall_goods[r]) begin
      stall_tracker();
      seen_last    = events_seen;
      skipped_last = events_skipped;
      for (int i = 0; i < stall_goods[r]; i++) send_frame(good_frame(64, 42));
      drain();
      if (events_seen != seen_last) fail($sformatf("%0d events taken during the stall", events_seen - seen_last));
      if (event_valid !== 1'b1) fail("no event offered at the end of the stall");
`ifndef CORE_NETLIST
      if (!(dut.event_queue.wr_full && dut.event_queue.wr_ready))
        fail("event FIFO not full by its pointers at the end of the stall");
`endif
      read_event_drops(drops_now);
      drops_round = drops_now - drops_last;
      if (drops_round != 64'(stall_goods[r] - EVENT_CAPACITY))
        fail($sformatf("stall of %0d good frames: event_drops rose by %0d, expected %0d",
                       stall_goods[r], drops_round, stall_goods[r] - EVENT_CAPACITY));

      // resume, and every later event must follow the held ones
      stall_until   = 0;
      ready_percent = 100;
      for (int i = 0; i < 30; i++) send_frame(good_frame(64, 42));
      drain();
      delivered = events_seen - seen_last;
      skipped   = events_skipped - skipped_last;
      if (delivered != stall_goods[r] + 30 - int'(drops_round))
        fail($sformatf("%0d events delivered, expected %0d", delivered, stall_goods[r] + 30 - int'(drops_round)));
      if (skipped != int'(drops_round))
        fail($sformatf("%0d events missing against %0d dropped", skipped, drops_round));
      $display("    stall of %0d good frames: %0d events delivered, %0d dropped", stall_goods[r], delivered, drops_round);
      drops_last = drops_now;
    end

    // end these stalls while frames, some of them errored, keep arriving
    gap_percent = 10; gap_max = 2;
    for (int r = 0; r < 2; r++) begin
      int held = 0, goods = 0, sure_drops;
      stall_tracker();
      seen_last    = events_seen;
      skipped_last = events_skipped;
      for (int i = 0; i < 150; i++) begin
        tb_frame       f = good_frame($urandom_range(64, 300), 42);
        frame_result_t model;
        if (i % 7 == 3) f.fcs_error = 1'b1;
        model = expected_result(f);
        if (model.cls == CLASS_GOOD) goods++;
        if (i == 60 + 25 * r) begin
          held          = stall_results;
          ready_percent = 100;
          stall_until   = core_edge + RELEASE_EDGES;
        end
        send_frame(f);
      end
      drain();
      read_event_drops(drops_now);
      drops_round = drops_now - drops_last;
      delivered   = events_seen - seen_last;
      skipped     = events_skipped - skipped_last;
      sure_drops  = held > EVENT_CAPACITY ? held - EVENT_CAPACITY : 0;
      if (drops_round < 64'(sure_drops) || drops_round > 64'(stall_results - EVENT_CAPACITY))
        fail($sformatf("event_drops rose by %0d, expected %0d to %0d", drops_round, sure_drops,
                       stall_results - EVENT_CAPACITY));
      if (skipped != int'(drops_round))
        fail($sformatf("%0d events missing against %0d dropped", skipped, drops_round));
      if (delivered != goods - int'(drops_round))
        fail($sformatf("%0d events delivered, expected %0d", delivered, goods - int'(drops_round)));
      $display("    stall ended under traffic: %0d good frames, %0d held at the release, %0d delivered, %0d dropped",
               goods, held, delivered, drops_round);
      drops_last = drops_now;
    end

`ifndef CORE_NETLIST
    $display("    %0d writes met the pointer-compare full flag, event_drops rose by %0d",
             event_pointer_full_writes - pointer_full_start, drops_last - drops_start);
    if (event_pointer_full_writes == pointer_full_start) fail("no write met the pointer-compare full flag");
    if (64'(event_pointer_full_writes - pointer_full_start) != drops_last - drops_start)
      fail("event drops differ from the writes that met the pointer-compare full flag");
`else
    $display("    pointer-compare full count not run, the netlist has no event FIFO hierarchy");
`endif
    end_test(1'b1);
  endtask

  // Start each stall with events queued. A stall fills the FIFO and its
  // slots from empty, the tracker takes a few, and the stall goes on while
  // more good frames arrive. The drops must equal what is held at the end
  // beyond EVENT_CAPACITY, exactly, because no frame is in flight when the
  // count is read.
  task automatic test_event_fifo_full_held();
    // good frames before, events taken, good frames after
    int          rounds[4][3] = '{'{10, 4, 20}, '{18, 1, 3}, '{6, 3, 15}, '{17, 12, 30}};
    logic [63:0] drops_start, drops_last, drops_now, drops_round;
    longint      pointer_full_start;
    int          seen_last, skipped_last, delivered, skipped, held, expected;
    begin_test("event_fifo_full_held");
    pointer_full_start = event_pointer_full_writes;
    read_event_drops(drops_start);
    drops_last = drops_start;
    gap_percent = 0;

    foreach (rounds[r]) begin
      // fill from empty with no drop
      stall_tracker();
      seen_last    = events_seen;
      skipped_last = events_skipped;
      for (int i = 0; i < rounds[r][0]; i++) send_frame(good_frame(64, 42));
      drain();

      // let the tracker take a few, then stall again
      take_budget   = rounds[r][1];
      ready_percent = 100;
      while (take_budget != 0) @(negedge clk_track);
      repeat (20) @(negedge clk_track);
      ready_percent = 0;
      take_budget   = -1;
      repeat (2) @(negedge clk_track);
      held = rounds[r][0] - (events_seen - seen_last);
      if (events_seen - seen_last != rounds[r][1])
        fail($sformatf("%0d events taken, expected %0d", events_seen - seen_last, rounds[r][1]));
`ifndef CORE_NETLIST
      if (dut.event_queue.wr_empty || dut.event_queue.rd_empty)
        fail($sformatf("event FIFO empty when the stall begins, %0d held", held));
      else
        $display("    stall begins with %0d events held, %0d in the FIFO", held,
                 int'(5'(dut.event_queue.wr_bin - dut.event_queue.rd_bin)));
`else
      $display("    stall begins with %0d events held", held);
`endif

      // The model marks results past the capacity less what was taken as optional.
      stall_results = held;
      for (int i = 0; i < rounds[r][2]; i++) send_frame(good_frame(64, 42));
      drain();
      if (events_seen - seen_last != rounds[r][1])
        fail($sformatf("%0d events taken during the stall", events_seen - seen_last - rounds[r][1]));
      expected = held + rounds[r][2] > EVENT_CAPACITY ? held + rounds[r][2] - EVENT_CAPACITY : 0;
`ifndef CORE_NETLIST
      if (expected > 0 && !(dut.event_queue.wr_full && dut.event_queue.wr_ready))
        fail("event FIFO not full by its pointers at the end of the stall");
`endif
      read_event_drops(drops_now);
      drops_round = drops_now - drops_last;
      if (drops_round != 64'(expected))
        fail($sformatf("stall from %0d held with %0d good frames: event_drops rose by %0d, expected %0d",
                       held, rounds[r][2], drops_round, expected));

      // resume, and every later event must follow the held ones
      stall_until   = 0;
      ready_percent = 100;
      for (int i = 0; i < 30; i++) send_frame(good_frame(64, 42));
      drain();
      delivered = events_seen - seen_last;
      skipped   = events_skipped - skipped_last;
      if (delivered != rounds[r][0] + rounds[r][2] + 30 - int'(drops_round))
        fail($sformatf("%0d events delivered, expected %0d", delivered,
                       rounds[r][0] + rounds[r][2] + 30 - int'(drops_round)));
      if (skipped != int'(drops_round))
        fail($sformatf("%0d events missing against %0d dropped", skipped, drops_round));
      $display("    stall from %0d held with %0d good frames: %0d events delivered, %0d dropped, %0d expected",
               held, rounds[r][2], delivered, drops_round, expected);
      drops_last = drops_now;
    end

`ifndef CORE_NETLIST
    $display("    %0d writes met the pointer-compare full flag, event_drops rose by %0d",
             event_pointer_full_writes - pointer_full_start, drops_last - drops_start);
    if (64'(event_pointer_full_writes - pointer_full_start) != drops_last - drops_start)
      fail("event drops differ from the writes that met the pointer-compare full flag");
`endif
    end_test(1'b1);
  endtask

  // Judge the event write check over the tests before it. A run that never
  // wrote into a full FIFO leaves the drop rule unexercised, so it fails.
  task automatic test_event_write();
    begin_test("event_write");
    $display("    %0d core edges checked, %0d event writes, %0d into a full FIFO (%0d by the pointer compare), %0d mismatches",
             event_cycles, event_writes, event_full_writes, event_pointer_full_writes, event_errors);
    if (event_errors > 0) fail($sformatf("%0d mismatches in the tests above", event_errors));
    if (event_writes == 0) fail("no event write seen");
    if (event_full_writes == 0) fail("no write into a full FIFO seen");
    end_test();
  endtask

  int seed_value;
  string only = "";

  function automatic bit selected(string name);
    return only == "" || only == name;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    trace = $test$plusargs("trace");
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("only=%s", only));
    if (plant != "") $display("core_tb: planted fault %s", plant);
    void'($urandom(seed_value));
    $display("core_tb: seed %0d", seed_value);

    repeat (5) @(negedge clk_core);
    rst_core  = 1'b0;
    rst_track = 1'b0;
    core_release_edge = core_edge;
    repeat (20) @(negedge clk_core);

    if (selected("offsets"))                test_offsets();
    if (selected("minimum_frames"))         test_minimum_frames();
    if (selected("jumbo"))                  test_jumbo();
    if (selected("padding"))                test_padding();
    if (selected("chance_matches"))         test_chance_matches();
    if (selected("same_word_candidates"))   test_same_word_candidates();
    if (selected("inner_magic"))            test_inner_magic();
    if (selected("errors"))                 test_errors();
    if (selected("link_errors"))            test_link_errors();
    if (selected("tiny_frames"))            test_tiny_frames();
    if (selected("snapshot"))               test_snapshot();
    if (selected("core_reset"))             test_core_reset();
    if (selected("core_reset_edges"))       test_core_reset_edges();
    if (selected("tracker_reset"))          test_tracker_reset();
    if (selected("mixed"))                  test_mixed();
    if (selected("v2_offsets"))             test_v2_offsets();
    if (selected("v2_high_lanes"))          test_v2_high_lanes();
    if (selected("mixed_versions_in_word")) test_mixed_versions_in_word();
    if (selected("back_to_back_versions"))  test_back_to_back_versions();
    if (selected("latency_edges"))          test_latency_edges();
    if (selected("mixed_versions"))         test_mixed_versions();
    if (selected("event_fifo_full"))        test_event_fifo_full();
    if (selected("event_fifo_full_held"))   test_event_fifo_full_held();
`ifdef CORE_NETLIST
    if (selected("event_write"))            $display("test event_write not run, the netlist has no event FIFO hierarchy");
`else
    if (selected("event_write"))            test_event_write();
`endif

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
