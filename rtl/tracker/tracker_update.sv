// Stream record update

module tracker_update
  import tpa_pkg::*;
  import tracker_pkg::*;
#(
  parameter bit UPGRADE = 1'b0
) (
  input  logic                          clk_track,

  // op in the analysis stage, with what the merge stage worked out for it
  input  track_op_t                     in_op,
  input  track_event_t                  in_event,
  input  logic [2:0]                    in_bin,
  input  logic                          in_empty,
  input  logic                          in_late,
  input  logic [3:0]                    in_generation,
  input  sequence_t                     in_sequence,
  input  stream_record_t                in_counters,
  input  logic [BINS-1:0][BIN_BITS-1:0] in_bins,
  input  logic [31:0]                   in_distance,
  input  logic                          in_same_seq,
  input  logic [4:0]                    in_back,
  input  logic [31:0]                   in_back_bit,
  input  logic                          in_in_run,
  input  logic [31:0]                   in_leaving,
  input  logic [32:0]                   in_transit,
  input  logic                          in_epoch_match,
  input  logic                          in_candidate_match,

  // counters of the op ahead, from the write stage, for a late op
  input  stream_record_t                late_counters,
  input  logic [BINS-1:0][BIN_BITS-1:0] late_bins,

  // sequence fields of the op in the apply stage, registered
  output sequence_t                     next_sequence,

  output stream_record_t                out_record,
  output logic                          out_zero,
  output logic [BINS-1:0][BIN_BITS-1:0] out_bins,
  output stream_record_t                reply_record,
  output logic [BINS-1:0][BIN_BITS-1:0] reply_bins,
  output logic [5:0]                    reply_pending,
  output logic                          reply_empty
);

  typedef struct packed {
    track_op_t                     op;
    track_event_t                  event_data;
    logic [2:0]                    bin;
    logic                          empty;
    stream_record_t                base;
    logic [BINS-1:0][BIN_BITS-1:0] histogram;
    sequence_t                     next;
    logic [5:0]                    pending;
    logic                          latency_ok;
    logic                          had_transit;
    logic [27:0]                   transit_step;
    logic                          resync;
    logic                          duplicate;
    logic                          reorder;
    logic                          late;
    logic [31:0]                   lost_gap;
    logic                          add_pending;
    logic                          add_leaving;
    logic [5:0]                    leaving_zeros;
  } analysis_t;

  analysis_t a, b;

  // start an empty record from zero
  stream_record_t fresh;
  always_comb begin
    fresh = '0;
    fresh.latency_min = '1;
    fresh.generation = in_generation;
  end

  // window positions from the run's depth up to a frame's position
  function automatic logic [31:0] positions_between(input logic [5:0] depth, input logic [4:0] back);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) mask[i] = 6'(i) >= depth && 5'(i) < back;
    return mask;
  endfunction

  // analyse the event against the record
  always_comb begin
    stream_record_t counters;
    logic [31:0]    distance;
    logic [32:0]    transit_abs;
    logic           event_op;
    logic           sequenced;
    logic           ahead;
    logic           wide;
    logic           near;
    logic           restart;
    logic           run_start;
    logic           forward;
    logic [4:0]     low;
    logic           seen;
    logic [6:0]     depth_sum;

    a = '0;
    a.op = in_op;
    a.event_data = in_event;
    a.bin = in_bin;
    a.empty = in_empty;

    // counters of a late op come from the write stage
    counters = in_late ? late_counters : in_counters;
    a.base = in_empty ? fresh : with_sequence(counters, in_sequence);
    if (UPGRADE && !in_empty) a.histogram = in_late ? late_bins : in_bins;
    a.pending = in_empty ? 6'd0 : count_ones(~in_sequence.window);

    event_op = in_op == OP_EVENT;

    // latency and jitter
    a.latency_ok = !in_event.latency_bad;
    a.had_transit = a.base.latency_min != 32'hFFFF_FFFF;
    transit_abs = in_transit[32] ? -in_transit : in_transit;
    a.transit_step = (|transit_abs[32:28]) ? 28'hFFF_FFFF : transit_abs[27:0];

    // classify the sequence, d = seq - highest, from the record before the
    // empty substitution, which only the run start uses
    distance = in_distance;
    low = distance[4:0];
    sequenced = event_op && !in_empty && in_epoch_match;
    ahead = !distance[31] && (|distance[30:0]);
    wide = |distance[30:5];
    near = (&distance[31:5]) && (|distance[4:0]);
    seen = |(in_sequence.window & in_back_bit);
    restart = sequenced && distance[31] && !near && in_sequence.candidate_ok && in_candidate_match;

    run_start = event_op && in_empty;
    a.resync = (event_op && !in_empty && !in_epoch_match) || restart;
    forward = sequenced && ahead;
    a.duplicate = sequenced && (in_same_seq || (near && in_in_run && seen));
    a.reorder = sequenced && near && !(in_in_run && seen);
    a.late = sequenced && distance[31] && !near && !restart;

    // Window bits that leave on a forward move below 32 positions are counted
    // under the mask that the merge stage built from the low five bits of d.
    // A wider move takes every zero bit and the skipped sequences past it.
    a.leaving_zeros = count_ones(~in_sequence.window & in_leaving);
    a.add_pending = a.resync || (forward && wide);
    a.add_leaving = forward && !wide;
    a.lost_gap = (forward && wide) ? distance - 32'd32 : 32'd0;

    // sequence fields after the op
    a.next = sequence_of(a.base, in_empty);
    depth_sum = {1'b0, in_sequence.depth} + (wide ? 7'd32 : {2'b0, low});
    if (event_op) begin
      if (forward) begin
        a.next.window = (wide ? 32'd0 : in_sequence.window << low) | 32'd1;
        a.next.depth = depth_sum > 7'd32 ? 6'd32 : depth_sum[5:0];
      end else if (sequenced && near) begin
        // a frame ahead of the run's first frame clears the positions between
        if (!in_in_run) begin
          a.next.window = a.next.window & ~positions_between(in_sequence.depth, in_back);
          a.next.depth = {1'b0, in_back} + 6'd1;
        end
        a.next.window = a.next.window | in_back_bit;
      end else if (a.resync || run_start) begin
        a.next.window = '1;
        a.next.depth = restart ? 6'd2 : 6'd1;
      end

      if (run_start || a.resync || forward) a.next.highest = in_event.seq;
      if (run_start || a.resync) a.next.epoch = in_event.epoch;
      a.next.candidate_ok = a.late;
      if (a.late) a.next.candidate = in_event.seq + 32'd1;
      if (a.latency_ok) a.next.last_transit = in_event.latency;
      a.next.zero = 1'b0;
    end else if (in_op == OP_READ_CLEAR || in_op == OP_WIPE) begin
      a.next.zero = 1'b1;
    end
  end

  // analysis register
  always_ff @(posedge clk_track) b <= a;

  assign next_sequence = b.next;

  // apply the analysis
  always_comb begin
    stream_record_t                result;
    logic [BINS-1:0][BIN_BITS-1:0] result_bins;

    result = b.base;
    result_bins = b.histogram;

    case (b.op)
      OP_EVENT: begin
        result = with_sequence(b.base, b.next);
        result.frames = b.base.frames + 40'd1;
        result.bytes = b.base.bytes + 48'(b.event_data.length);
        result.lost = add3(b.base.lost, b.lost_gap,
                           b.add_pending ? 32'(b.pending) : b.add_leaving ? 32'(b.leaving_zeros) : 32'd0, 1'b0);

        if (b.latency_ok) begin
          if (b.event_data.latency < b.base.latency_min) result.latency_min = b.event_data.latency;
          if (b.event_data.latency > b.base.latency_max) result.latency_max = b.event_data.latency;
          result.latency_sum = b.base.latency_sum + 56'(b.event_data.latency);
          // jitter - (jitter >> 4) + step, the subtraction as ones' complement plus one
          if (b.had_transit)
            result.jitter = add3(b.base.jitter, ~(b.base.jitter >> 4), 32'(b.transit_step), 1'b1);
          if (UPGRADE) begin
            for (int k = 0; k < BINS; k++) begin
              if (b.bin == 3'(k)) result_bins[k] = result_bins[k] + 27'd1;
            end
          end
        end else if (b.base.latency_error != 16'hFFFF) begin
          result.latency_error = b.base.latency_error + 16'd1;
        end

        if (b.duplicate) result.duplicate = b.base.duplicate + 32'd1;
        if (b.reorder) result.reordered = b.base.reordered + 32'd1;
        if (b.resync && b.base.resyncs != 16'hFFFF) result.resyncs = b.base.resyncs + 16'd1;
        if (b.late && b.base.late != 16'hFFFF) result.late = b.base.late + 16'd1;
      end

      OP_READ_CLEAR, OP_WIPE: begin
        result = '0;
        result.latency_min = '1;
        result.generation = b.base.generation;
        result_bins = '0;
      end

      default: ;
    endcase

    out_record = result;
    out_zero = b.next.zero;
    out_bins = UPGRADE ? result_bins : '0;
  end

  // reply with the record as the operation read it
  always_comb begin
    reply_record = b.base;
    if (b.empty) reply_record.generation = '0;
    reply_bins = b.histogram;
    reply_pending = b.pending;
    reply_empty = b.empty;
  end

endmodule
