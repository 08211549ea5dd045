// Stream tracker of one port

module tracker_port
  import tpa_pkg::*;
  import tracker_pkg::*;
#(
  parameter bit UPGRADE = 1'b0
) (
  input  logic                    clk_track,
  input  logic                    rst_track,

  // events from the event FIFO
  input  logic                    event_valid,
  output logic                    event_ready,
  input  tpa_pkg::track_event_t   event_data,

  // host operations: 1 snapshot, 2 read-and-clear, 3 clear-all
  input  logic                    op_valid,
  output logic                    op_ready,
  input  logic [3:0]              op_code,
  input  logic [10:0]             op_stream,
  output logic                    sweep_busy,

  // one reply per host operation
  output logic                    reply_valid,
  output tpa_pkg::stream_record_t reply_record,
  output logic [5:0]              reply_pending,
  output logic                    reply_empty,
  output logic [7:0][26:0]        reply_bins,

  // histogram edges E1 to E7, in the tracker clock
  input  logic [6:0][31:0]        hist_edges
);

  localparam int RECORD_BITS = $bits(stream_record_t);
  localparam int HIST_BITS   = BINS * BIN_BITS;

  typedef struct packed {
    logic         valid;
    track_op_t    op;
    logic [10:0]  stream;
    track_event_t event_data;
  } slot_t;

  // merge sources, one-hot
  typedef struct packed {
    logic late;
    logic write;
    logic history1;
    logic history2;
  } source_t;

  function automatic logic has_stream(input logic valid, input track_op_t op);
    return valid && op != OP_CLEAR_ALL;
  endfunction

  function automatic logic host_op(input track_op_t op);
    return op == OP_SNAPSHOT || op == OP_READ_CLEAR || op == OP_CLEAR_ALL;
  endfunction

  function automatic logic same_stream(input logic a_valid, input track_op_t a_op, input logic [10:0] a_stream,
                                       input logic b_valid, input track_op_t b_op, input logic [10:0] b_stream);
    return has_stream(a_valid, a_op) && has_stream(b_valid, b_op) && a_stream == b_stream;
  endfunction

  // pipeline stages: issue, read, merge, analysis (c1), apply (c2), write
  // and two history registers
  slot_t                         choice, issue, r, m, c1, c2;
  logic                          issue_valid, r_valid, m_valid, c1_valid, c2_valid;
  logic                          w_valid, h1_valid;
  track_op_t                     w_op;
  logic [10:0]                   w_stream, h1_stream;
  stream_record_t                w_record, h1_record, h2_record;
  logic                          w_zero, h1_zero, h2_zero;
  logic [BINS-1:0][BIN_BITS-1:0] w_bins, h1_bins, h2_bins;
  logic [3:0]                    generation;

  // control state
  logic        stall;
  logic        wipe;
  logic [11:0] sweep_next;
  logic        sweep_turn;
  logic        host_busy;

  // arbitrate: the sweep after every other op, then host, events, sweep
  logic      sweep_ready, host_ready, events_ready;
  logic      take_sweep, take_host, take_event;
  track_op_t host_kind;

  always_comb begin
    case (op_code)
      4'd2:    host_kind = OP_READ_CLEAR;
      4'd3:    host_kind = OP_CLEAR_ALL;
      default: host_kind = OP_SNAPSHOT;
    endcase
  end

  assign sweep_ready  = sweep_busy && !sweep_next[11];
  assign host_ready   = op_valid && !wipe && !host_busy && !(host_kind == OP_CLEAR_ALL && sweep_busy);
  assign events_ready = event_valid && !wipe;

  assign take_sweep = !stall && sweep_ready && (sweep_turn || (!host_ready && !events_ready));
  assign take_host  = !stall && !take_sweep && host_ready;
  assign take_event = !stall && !take_sweep && !take_host && events_ready;

  assign op_ready    = take_host;
  assign event_ready = take_event;

  always_comb begin
    choice = '0;
    if (take_sweep) begin
      choice.valid = 1'b1;
      choice.op = track_op_t'(wipe ? OP_WIPE : OP_SWEEP);
      choice.stream = sweep_next[10:0];
    end else if (take_host) begin
      choice.valid = 1'b1;
      choice.op = host_kind;
      choice.stream = op_stream;
    end else if (take_event) begin
      choice.valid = 1'b1;
      choice.op = OP_EVENT;
      choice.stream = event_data.stream;
      choice.event_data = event_data;
    end
  end

  // The register bus samples the sweep flag from the start, so it starts at
  // its reset value, as on the device.
  initial sweep_busy = 1'b1;

  // sweep, clear generation and host state
  always_ff @(posedge clk_track or posedge rst_track) begin
    if (rst_track) begin
      wipe <= 1'b1;
      sweep_busy <= 1'b1;
      sweep_next <= '0;
      sweep_turn <= 1'b1;
      host_busy <= 1'b0;
      generation <= '0;
    end else begin
      if (take_sweep) begin
        sweep_next <= sweep_next + 12'd1;
        sweep_turn <= 1'b0;
        // the sweep ends with its last issue, later ops forward from it
        if (sweep_next[10:0] == 11'h7FF) begin
          sweep_busy <= 1'b0;
          wipe <= 1'b0;
        end
      end else if (take_host || take_event) begin
        sweep_turn <= 1'b1;
      end

      if (take_host && host_kind == OP_CLEAR_ALL) begin
        sweep_busy <= 1'b1;
        sweep_next <= '0;
      end

      if (take_host) host_busy <= 1'b1;
      else if (reply_valid) host_busy <= 1'b0;

      if (m.valid && m.op == OP_CLEAR_ALL) generation <= generation + 4'd1;
    end
  end

  // records with their frames-zero flag in the spare bit of the last RAM
  logic [10:0]            read_address;
  logic                   write_enable;
  logic [RECORD_BITS:0]   read_word;
  stream_record_t         ram_record;
  logic                   ram_zero;
  logic                   stall_next;

  // Register the read address so that the RAMs see it straight from a flop.
  // It is the issued op, or again the op in the read stage during a stall.
  always_ff @(posedge clk_track) begin
    read_address <= (stall || stall_next) ? issue.stream : choice.stream;
  end

  assign write_enable = has_stream(w_valid, w_op);

  (* syn_ramstyle = "block_ram" *)
  logic [RECORD_BITS:0] record_mem [0:STREAMS-1];

  always_ff @(posedge clk_track) begin
    if (write_enable) record_mem[w_stream] <= {w_zero, w_record};
    read_word <= record_mem[read_address];
  end

  // Register the RAM output in the fabric. Its clock to output is 5 ns
  // without the DP16KD output register, which the Yosys mapping never sets.
  always_ff @(posedge clk_track) {ram_zero, ram_record} <= read_word;

  logic [BINS-1:0][BIN_BITS-1:0] ram_bins;

  generate
    if (UPGRADE) begin : histogram
      (* syn_ramstyle = "block_ram" *)
      logic [HIST_BITS-1:0] hist_mem [0:STREAMS-1];
      logic [HIST_BITS-1:0] hist_word;

      always_ff @(posedge clk_track) begin
        if (write_enable) hist_mem[w_stream] <= w_bins;
        hist_word <= hist_mem[read_address];
      end

      always_ff @(posedge clk_track) ram_bins <= hist_word;
    end else begin : no_histogram
      assign ram_bins = '0;
    end
  endgenerate

  // pick the merge source of the op that enters the merge stage next cycle,
  // youngest first, from the stages as they stand now
  logic        entering_valid;
  track_op_t   entering_op;
  logic [10:0] entering_stream;
  source_t     source_next;

  always_comb begin
    entering_valid = stall ? m.valid : r.valid;
    entering_op = track_op_t'(stall ? m.op : r.op);
    entering_stream = stall ? m.stream : r.stream;
    source_next.late = same_stream(entering_valid, entering_op, entering_stream, c1.valid, c1.op, c1.stream);
    source_next.write = !source_next.late &&
                        same_stream(entering_valid, entering_op, entering_stream, c2.valid, c2.op, c2.stream);
    source_next.history1 = !source_next.late && !source_next.write &&
                           same_stream(entering_valid, entering_op, entering_stream, w_valid, w_op, w_stream);
    source_next.history2 = !source_next.late && !source_next.write && !source_next.history1 &&
                           same_stream(entering_valid, entering_op, entering_stream, h1_valid, OP_SWEEP, h1_stream);
    // hold an op one cycle while its stream is in the analysis stage
    stall_next = !stall && same_stream(r.valid, r.op, r.stream, m.valid, m.op, m.stream);
  end

  // Replicate the source select per field group to keep each fanout small.
  // keep stops Yosys from merging the copies.
  source_t    sequence_source, transit_source, window_source, compare_source;
  logic [2:0] counter_source, bins_source;

  (* keep *)
  always_ff @(posedge clk_track) begin
    sequence_source <= source_next;
    transit_source <= source_next;
    window_source <= source_next;
    compare_source <= source_next;
    counter_source <= source_next[2:0];
    bins_source <= source_next[2:0];
  end

  always_ff @(posedge clk_track or posedge rst_track) begin
    if (rst_track) begin
      stall <= 1'b0;
      issue_valid <= 1'b0;
      r_valid <= 1'b0;
      m_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      w_valid <= 1'b0;
      h1_valid <= 1'b0;
    end else begin
      stall <= stall_next;
      if (!stall) begin
        issue_valid <= choice.valid;
        r_valid <= issue.valid;
        m_valid <= r.valid;
      end
      c1_valid <= m.valid && !stall;
      c2_valid <= c1.valid;
      w_valid <= c2.valid;
      h1_valid <= has_stream(w_valid, w_op);
    end
  end

  // Copy the valid flags into the slots in a process, because Icarus
  // refuses a slot that is driven partly by assign and partly by always_ff.
  always_comb begin
    issue.valid = issue_valid;
    r.valid = r_valid;
    m.valid = m_valid;
    c1.valid = c1_valid;
    c2.valid = c2_valid;
  end

  always_ff @(posedge clk_track) begin
    if (!stall) begin
      issue.op <= choice.op;
      issue.stream <= choice.stream;
      issue.event_data <= choice.event_data;
      r.op <= issue.op;
      r.stream <= issue.stream;
      r.event_data <= issue.event_data;
      m.op <= r.op;
      m.stream <= r.stream;
      m.event_data <= r.event_data;
    end
  end

  // merge
  sequence_t                     late_sequence, merged_sequence, window_fields, transit_fields;
  stream_record_t                merged_counters;
  logic [BINS-1:0][BIN_BITS-1:0] merged_bins;
  logic                          merged_empty;
  logic                          same_seq, epoch_match, candidate_match;
  logic [2:0]                    bin;

  function automatic sequence_t pick_sequence(input source_t select, input sequence_t late,
                                              input sequence_t ram, input sequence_t write,
                                              input sequence_t history1, input sequence_t history2);
    logic from_ram;
    from_ram = !(select.late || select.write || select.history1 || select.history2);
    return ({$bits(sequence_t){select.late}} & late) | ({$bits(sequence_t){from_ram}} & ram) |
           ({$bits(sequence_t){select.write}} & write) |
           ({$bits(sequence_t){select.history1}} & history1) |
           ({$bits(sequence_t){select.history2}} & history2);
  endfunction

  function automatic logic [RECORD_BITS-1:0] pick_record(input logic [2:0] select, input stream_record_t ram,
                                                         input stream_record_t write,
                                                         input stream_record_t history1,
                                                         input stream_record_t history2);
    logic from_ram;
    from_ram = select == 3'b000;
    return ({RECORD_BITS{from_ram}} & ram) | ({RECORD_BITS{select[2]}} & write) |
           ({RECORD_BITS{select[1]}} & history1) | ({RECORD_BITS{select[0]}} & history2);
  endfunction

  function automatic logic [HIST_BITS-1:0] pick_bins(input logic [2:0] select, input logic [HIST_BITS-1:0] ram,
                                                     input logic [HIST_BITS-1:0] write,
                                                     input logic [HIST_BITS-1:0] history1,
                                                     input logic [HIST_BITS-1:0] history2);
    logic from_ram;
    from_ram = select == 3'b000;
    return ({HIST_BITS{from_ram}} & ram) | ({HIST_BITS{select[2]}} & write) |
           ({HIST_BITS{select[1]}} & history1) | ({HIST_BITS{select[0]}} & history2);
  endfunction

  always_comb begin
    sequence_t ram_fields, write_fields, history1_fields, history2_fields;

    ram_fields = sequence_of(ram_record, ram_zero);
    write_fields = sequence_of(w_record, w_zero);
    history1_fields = sequence_of(h1_record, h1_zero);
    history2_fields = sequence_of(h2_record, h2_zero);

    merged_sequence = pick_sequence(sequence_source, late_sequence, ram_fields, write_fields,
                                    history1_fields, history2_fields);
    transit_fields = pick_sequence(transit_source, late_sequence, ram_fields, write_fields,
                                   history1_fields, history2_fields);
    window_fields = pick_sequence(window_source, late_sequence, ram_fields, write_fields,
                                  history1_fields, history2_fields);
    merged_counters = stream_record_t'(pick_record(counter_source, ram_record, w_record, h1_record, h2_record));
    merged_bins = UPGRADE ? pick_bins(bins_source, ram_bins, w_bins, h1_bins, h2_bins) : '0;

    // compare the event with every source and select the results, so that
    // the wide compares do not wait for the select
    begin
      sequence_t  fields [5];
      /* verilator lint_off UNUSEDSIGNAL */
      sequence_t  source_fields;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [4:0] select, empty_hits, seq_hits, epoch_hits, candidate_hits;

      fields = '{late_sequence, write_fields, history1_fields, history2_fields, ram_fields};
      select = {compare_source.late, compare_source.write, compare_source.history1, compare_source.history2,
                compare_source == '0};
      for (int i = 0; i < 5; i++) begin
        source_fields = fields[i];
        empty_hits[4-i] = source_fields.zero || source_fields.generation != generation;
        seq_hits[4-i] = m.event_data.seq == source_fields.highest;
        epoch_hits[4-i] = m.event_data.epoch == source_fields.epoch;
        candidate_hits[4-i] = m.event_data.seq == source_fields.candidate;
      end
      merged_empty = |(empty_hits & select) || m.op == OP_CLEAR_ALL;
      same_seq = |(seq_hits & select);
      epoch_match = |(epoch_hits & select);
      candidate_match = |(candidate_hits & select);
    end
  end

  // histogram bin of the event
  always_comb begin
    bin = '0;
    for (int k = 0; k < 7; k++) begin
      if (m.event_data.latency >= hist_edges[k]) bin = bin + 3'd1;
    end
  end

  // analysis stage inputs
  sequence_t                     c1_sequence;
  stream_record_t                c1_counters;
  logic [BINS-1:0][BIN_BITS-1:0] c1_bins;
  logic                          c1_empty, c1_late;
  logic [3:0]                    c1_generation;
  logic [2:0]                    c1_bin;
  logic [31:0]                   c1_distance;
  logic [32:0]                   c1_transit;
  logic                          c1_epoch_match, c1_candidate_match;
  logic                          c1_same_seq, c1_in_run;
  logic [4:0]                    c1_back;
  logic [31:0]                   c1_back_bit, c1_leaving;

  // window positions from the low five bits of d: the position of a frame
  // behind the highest, and the bits that leave on a forward move
  logic [31:0] distance;
  logic [4:0]  back;
  logic [31:0] back_bit, leaving;

  always_comb begin
    distance = m.event_data.seq - merged_sequence.highest;
    back = merged_sequence.highest[4:0] - m.event_data.seq[4:0];
    for (int i = 0; i < 32; i++) begin
      back_bit[i] = back == 5'(i);
      leaving[i] = 6'(i) + {1'b0, distance[4:0]} >= 6'd32;
    end
  end

  always_ff @(posedge clk_track) begin
    c1.op <= m.op;
    c1.stream <= m.stream;
    c1.event_data <= m.event_data;
    c1_sequence <= {merged_sequence.highest, window_fields.window, window_fields.depth,
                    merged_sequence.epoch, merged_sequence.candidate, window_fields.candidate_ok,
                    transit_fields.last_transit, transit_fields.generation, transit_fields.zero};
    c1_counters <= merged_counters;
    c1_bins <= merged_bins;
    c1_empty <= merged_empty;
    c1_late <= sequence_source.late;
    c1_generation <= generation;
    c1_bin <= UPGRADE ? bin : 3'd0;
    c1_distance <= distance;
    c1_same_seq <= same_seq;
    c1_back <= back;
    c1_back_bit <= back_bit;
    c1_in_run <= {1'b0, back} < window_fields.depth;
    c1_leaving <= leaving;
    c1_transit <= {1'b0, m.event_data.latency} - {1'b0, transit_fields.last_transit};
    c1_epoch_match <= epoch_match;
    c1_candidate_match <= candidate_match;

    c2.op <= c1.op;
    c2.stream <= c1.stream;
    c2.event_data <= c1.event_data;
  end

  // compute
  stream_record_t                update_record, update_reply;
  logic [BINS-1:0][BIN_BITS-1:0] update_bins, update_reply_bins;
  logic                          update_zero;
  logic [5:0]                    update_pending;
  logic                          update_empty;

  tracker_update #(
    .UPGRADE(UPGRADE)
  ) update (
    .clk_track(clk_track),
    .in_op(c1.op),
    .in_event(c1.event_data),
    .in_bin(c1_bin),
    .in_empty(c1_empty),
    .in_late(c1_late),
    .in_generation(c1_generation),
    .in_sequence(c1_sequence),
    .in_counters(c1_counters),
    .in_bins(c1_bins),
    .in_distance(c1_distance),
    .in_same_seq(c1_same_seq),
    .in_back(c1_back),
    .in_back_bit(c1_back_bit),
    .in_in_run(c1_in_run),
    .in_leaving(c1_leaving),
    .in_transit(c1_transit),
    .in_epoch_match(c1_epoch_match),
    .in_candidate_match(c1_candidate_match),
    .late_counters(w_record),
    .late_bins(w_bins),
    .next_sequence(late_sequence),
    .out_record(update_record),
    .out_zero(update_zero),
    .out_bins(update_bins),
    .reply_record(update_reply),
    .reply_bins(update_reply_bins),
    .reply_pending(update_pending),
    .reply_empty(update_empty)
  );

  // write stage and history
  always_ff @(posedge clk_track) begin
    w_op <= c2.op;
    w_stream <= c2.stream;
    w_record <= update_record;
    w_bins <= update_bins;
    w_zero <= update_zero;

    h1_stream <= w_stream;
    h1_record <= w_record;
    h1_bins <= w_bins;
    h1_zero <= w_zero;

    h2_record <= h1_record;
    h2_bins <= h1_bins;
    h2_zero <= h1_zero;
  end

  // replies
  always_ff @(posedge clk_track or posedge rst_track) begin
    if (rst_track) reply_valid <= 1'b0;
    else reply_valid <= c2.valid && host_op(c2.op);
  end

  always_ff @(posedge clk_track) begin
    reply_record <= update_reply;
    reply_pending <= update_pending;
    reply_empty <= update_empty;
    reply_bins <= UPGRADE ? update_reply_bins : '0;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{c2.event_data, c2.valid, c2.op, c2.stream, c1.stream, c1.valid,
                    window_fields, transit_fields, merged_sequence};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
