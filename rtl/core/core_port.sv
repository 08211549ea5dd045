// Port core path

module core_port (
  input  logic                   clk_core,
  input  logic                   rst_core,

  // core stream from the core-clock FIFO
  input  tpa_pkg::core_word_t    in_word,

  // frame result, one per frame in frame order
  output logic                   result_valid,
  output tpa_pkg::frame_result_t result,

  // counter inputs
  input  logic                   snapshot,
  input  logic                   capture_request,
  input  logic                   capture_rate_drop,
  input  logic                   capture_fifo_drop,
  input  logic [31:0]            link_lost_add,

  // local register port
  input  logic                   csr_req,
  input  logic                   csr_we,
  input  logic [7:0]             csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic                   csr_ack,
  output logic [31:0]            csr_rdata,

  // track events in the tracker clock
  input  logic                   clk_track,
  input  logic                   rst_track,
  output logic                   event_valid,
  input  logic                   event_ready,
  output tpa_pkg::track_event_t  event_data
);

  import tpa_pkg::*;

  // The end lane is not needed, because the frame length locates every field.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_eof_lane;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_eof_lane = in_word.eof_lane;

  // locate the signature
  logic         located_valid, located_sof, located_eof, located_link_error, located_hit;
  logic [127:0] located_data;
  logic [15:0]  located_pos, located_stream_id, located_fill_end, located_sum_end;
  logic [13:0]  located_offset;
  logic         located_version;
  logic [31:0]  located_seq;
  logic [35:0]  located_tx_time;
  logic [30:0]  located_state;

  core_locator locator (
    .clk            (clk_core),
    .rst            (rst_core),
    .in_valid       (in_word.valid),
    .in_data        (in_word.data),
    .in_byte_valid  (in_word.byte_valid),
    .in_sof         (in_word.sof),
    .in_sof_lane    (in_word.sof_lane),
    .in_eof         (in_word.eof),
    .in_link_error  (in_word.link_error),
    .in_length      (in_word.meta.length),
    .out_valid      (located_valid),
    .out_data       (located_data),
    .out_sof        (located_sof),
    .out_eof        (located_eof),
    .out_link_error (located_link_error),
    .out_pos        (located_pos),
    .out_hit        (located_hit),
    .out_offset     (located_offset),
    .out_version    (located_version),
    .out_stream_id  (located_stream_id),
    .out_seq        (located_seq),
    .out_tx_time    (located_tx_time),
    .out_fill_end   (located_fill_end),
    .out_sum_end    (located_sum_end),
    .out_state      (located_state)
  );

  // check fill and checksum
  logic         checked_done, checked_link_error, checked_found, checked_fill_ok, checked_sum_ok;
  logic [13:0]  checked_offset;
  logic [15:0]  checked_stream_id;
  logic         checked_version;
  logic [31:0]  checked_seq;
  logic [35:0]  checked_tx_time;

  core_verifier verifier (
    .clk            (clk_core),
    .rst            (rst_core),
    .in_valid       (located_valid),
    .in_data        (located_data),
    .in_sof         (located_sof),
    .in_eof         (located_eof),
    .in_link_error  (located_link_error),
    .in_pos         (located_pos),
    .in_hit         (located_hit),
    .in_offset      (located_offset),
    .in_version     (located_version),
    .in_stream_id   (located_stream_id),
    .in_seq         (located_seq),
    .in_tx_time     (located_tx_time),
    .in_fill_end    (located_fill_end),
    .in_sum_end     (located_sum_end),
    .in_state       (located_state),
    .out_done       (checked_done),
    .out_link_error (checked_link_error),
    .out_found      (checked_found),
    .out_fill_ok    (checked_fill_ok),
    .out_sum_ok     (checked_sum_ok),
    .out_offset     (checked_offset),
    .out_version    (checked_version),
    .out_stream_id  (checked_stream_id),
    .out_seq        (checked_seq),
    .out_tx_time    (checked_tx_time)
  );

  // queue the metadata of every frame start until its result
  //
  // Every start gives exactly one result within the pipeline's 21 cycles, so at
  // most 22 frames are in flight and 32 entries never fill.
  (* ram_style = "distributed" *) frame_meta_t meta_queue [32];
  logic [4:0]  meta_write, meta_read, meta_read_after;
  frame_meta_t meta;

  always_ff @(posedge clk_core)
    if (in_word.valid && in_word.sof) meta_queue[meta_write] <= in_word.meta;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      meta_write      <= '0;
      meta_read       <= '0;
      meta_read_after <= 5'd1;
    end else begin
      if (in_word.valid && in_word.sof) meta_write <= meta_write + 5'd1;
      if (checked_done) begin
        meta_read       <= meta_read_after;
        meta_read_after <= meta_read_after + 5'd1;
      end
    end

  // Reload the head from the queue every cycle, so that the classifier reads a
  // register and an entry written a cycle ago is already seen.
  always_ff @(posedge clk_core)
    meta <= meta_queue[checked_done ? meta_read_after : meta_read];

  // classify the frame
  frame_class_t frame_class;

  always_comb begin
    if (checked_link_error)                       frame_class = CLASS_LINK_ERROR;
    else if (meta.length > 14'(MAX_FRAME))        frame_class = CLASS_OVERSIZE;
    else if (meta.length < 14'(MIN_FRAME))        frame_class = CLASS_UNDERSIZE;
    else if (meta.fcs_error || meta.fe_error)     frame_class = CLASS_FCS_ERROR;
    else if (!checked_found)                      frame_class = CLASS_NO_SIGNATURE;
    else if (!checked_fill_ok)                    frame_class = CLASS_FILL_ERROR;
    else if (!checked_sum_ok)                     frame_class = CLASS_CHECKSUM_ERROR;
    else if (checked_stream_id >= 16'(STREAMS))   frame_class = CLASS_UNKNOWN_STREAM;
    else                                          frame_class = CLASS_GOOD;
  end

  // latency by version, the range test follows in the event cycle
  logic [35:0] difference;
  logic        difference_v2;
  logic        latency_bad;

  assign latency_bad = difference_v2 ? difference[35] || |difference[34:32] || &difference[31:0]
                                     : difference[31];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) result_valid <= 1'b0;
    else          result_valid <= checked_done;

  always_ff @(posedge clk_core) begin
    result.cls        <= frame_class;
    result.sig_found  <= checked_found;
    result.sig_offset <= checked_found ? checked_offset : 14'd0;
    result.stream_id  <= checked_found ? checked_stream_id : 16'd0;
    result.seq        <= checked_found ? checked_seq : 32'd0;
    result.sig_version <= checked_found && checked_version;
    result.tx_time    <= checked_found ? checked_tx_time : 36'd0;
    result.length     <= meta.length;
    result.fcs_error  <= meta.fcs_error;
    result.fe_error   <= meta.fe_error;
    result.epoch      <= meta.epoch;
    result.rx_time    <= meta.rx_time;
    result.link_seq   <= meta.link_seq;
    difference        <= meta.rx_time[35:0] - checked_tx_time;
    difference_v2     <= checked_version;
  end

  // send good frames to the tracker, dropping them while it cannot take them
  //
  // The event and its write are registered one cycle ahead of the FIFO, so
  // that the class compare and the latency range test sit on their own cycle
  // and the FIFO's write enable starts at a flip-flop next to the FIFO. The
  // drop is judged against the FIFO's full flag in the write cycle itself.
  track_event_t track_event;
  logic         event_write, event_full, event_drop;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) event_write <= 1'b0;
    else          event_write <= result_valid && result.cls == CLASS_GOOD;

  always_ff @(posedge clk_core) begin
    track_event.stream      <= result.stream_id[STREAM_BITS-1:0];
    track_event.seq         <= result.seq;
    track_event.latency     <= difference[31:0];
    track_event.latency_bad <= latency_bad;
    track_event.length      <= result.length;
    track_event.epoch       <= result.epoch;
  end

  assign event_drop = event_write && event_full;

  logic                      queue_read, queue_valid, queue_empty;
  logic [$bits(track_event_t)-1:0] queue_data;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH($bits(track_event_t)), .ADDR_BITS(4)) event_queue (
    .wr_clk   (clk_core),
    .wr_rst   (rst_core),
    .wr_en    (event_write),
    .wr_data  (track_event),
    .wr_full  (event_full),
    .wr_empty (),
    .wr_ready (),
    .rd_clk   (clk_track),
    .rd_rst   (rst_track),
    .rd_en    (queue_read),
    .rd_data  (queue_data),
    .rd_valid (queue_valid),
    .rd_empty (queue_empty),
    .rd_ready ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // turn the registered FIFO read into valid and ready
  //
  // Two output slots let a read be in flight while the tracker takes the other
  // slot, so events leave at one per tracker cycle.
  track_event_t slot [2];
  logic [1:0]   slot_count;
  logic         slot_head, slot_tail, taken;

  assign taken       = event_valid && event_ready;
  assign queue_read  = !queue_empty && (32'(slot_count) - 32'(taken) + 32'(queue_valid) < 2);
  assign event_valid = slot_count != 2'd0;
  assign event_data  = slot[slot_head];

  always_ff @(posedge clk_track or posedge rst_track)
    if (rst_track) begin
      slot_count <= '0;
      slot_head  <= 1'b0;
      slot_tail  <= 1'b0;
    end else begin
      slot_count <= slot_count + 2'(queue_valid) - 2'(taken);
      if (queue_valid) slot_tail <= !slot_tail;
      if (taken)       slot_head <= !slot_head;
    end

  always_ff @(posedge clk_track)
    if (queue_valid) slot[slot_tail] <= queue_data;

  // count
  core_counters counters (
    .clk               (clk_core),
    .rst               (rst_core),
    .result_valid      (result_valid),
    .result_class      (result.cls),
    .result_length     (result.length),
    .event_drop        (event_drop),
    .capture_request   (capture_request),
    .capture_rate_drop (capture_rate_drop),
    .capture_fifo_drop (capture_fifo_drop),
    .link_lost_add     (link_lost_add),
    .snapshot          (snapshot),
    .csr_req           (csr_req),
    .csr_we            (csr_we),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata)
  );

endmodule
