// Port capture engine

module capture_port #(
  parameter logic PORT     = 1'b0,
  parameter int   CLOCK_HZ = 93_750_000,
  parameter int   BURST    = 8
) (
  input  logic                   clk_core,
  input  logic                   rst_core,

  // tap of the port's core stream and frame results
  input  tpa_pkg::core_word_t    in_word,
  input  logic                   result_valid,
  input  tpa_pkg::frame_result_t result,

  // static configuration from the SDRAM clock
  input  logic [8:0]             cfg_mask,
  input  logic [19:0]            cfg_rate,
  input  logic                   cfg_toggle,
  input  logic                   cfg_rate_toggle,

  // port counter increments
  output logic                   capture_request,
  output logic                   capture_rate_drop,
  output logic                   capture_fifo_drop,

  // record FIFO, read side in the SDRAM clock
  input  logic                   clk_sdram,
  input  logic                   rst_sdram,
  output logic                   rec_ready,
  output logic                   rec_clear,
  input  logic [5:0]             rec_index,
  output logic [31:0]            rec_data,
  input  logic                   rec_pop
);

  import tpa_pkg::*;

  localparam logic [29:0] TOKEN    = 30'(CLOCK_HZ);
  localparam logic [29:0] CAPACITY = 30'(BURST * CLOCK_HZ);

  // Load the configuration a few cycles after each change, and also in the
  // first cycle after a reset, so that a core reset keeps it whichever way
  // the toggles stand. A write that meets that first load is loaded again at
  // its own toggle. CAPTURE_CTRL and the port's rate have a toggle each,
  // because only a rate write empties the token bucket, whatever its value.
  logic        cfg_toggle_seen, cfg_toggle_last, cfg_loaded;
  logic        rate_toggle_seen, rate_toggle_last, rate_written;
  logic [8:0]  mask;
  logic [19:0] rate;

  sync_bit cfg_sync (.clk(clk_core), .rst(rst_core), .d(cfg_toggle), .q(cfg_toggle_seen));
  sync_bit rate_sync (.clk(clk_core), .rst(rst_core), .d(cfg_rate_toggle), .q(rate_toggle_seen));

  // Keep both flags. Synthesis would otherwise merge them with the other
  // port's, and the floorplan would hold the one copy in one port half.
  (* keep *) always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      cfg_toggle_last <= 1'b0;
      cfg_loaded      <= 1'b0;
    end else begin
      cfg_toggle_last <= cfg_toggle_seen;
      cfg_loaded      <= 1'b1;
    end
  end

  // Register the rate write, so that the token loop below sees it from a
  // flip-flop. The bridge hands the SDRAM side its writes at least three
  // SDRAM cycles apart, longer than a core period, so a toggle never flips
  // back before the synchronizer has taken it.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      rate_toggle_last <= 1'b0;
      rate_written     <= 1'b0;
    end else begin
      rate_toggle_last <= rate_toggle_seen;
      rate_written     <= rate_toggle_seen != rate_toggle_last;
    end
  end

  // load the configuration
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      mask <= '0;
      rate <= '0;
    end else begin
      if (!cfg_loaded || cfg_toggle_seen != cfg_toggle_last) mask <= cfg_mask;
      if (!cfg_loaded || rate_written) rate <= cfg_rate;
    end
  end

  function automatic logic [4:0] count_bytes(input logic [15:0] lanes);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) total += 5'(lanes[i]);
    return total;
  endfunction

  // register the tap with its byte count
  logic         tap_valid, tap_sof, tap_eof;
  logic [127:0] tap_data;
  logic [4:0]   tap_bytes;
  logic [3:0]   tap_sof_lane;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) tap_valid <= 1'b0;
    else          tap_valid <= in_word.valid;
  end

  always_ff @(posedge clk_core) begin
    tap_data       <= in_word.data;
    tap_bytes      <= count_bytes(in_word.byte_valid);
    tap_sof        <= in_word.sof;
    tap_sof_lane   <= in_word.sof_lane;
    tap_eof        <= in_word.eof;
  end

  // Frame store: a ring of 512 core words, holding the first nine words of
  // every frame unrotated. A frame takes only the words it fills, so the ring
  // turns over no faster than one word a core cycle, however short the frames.
  localparam int STORE_WORDS = 512;

  // Let a read that meets a write at the same address return anything, to
  // keep Yosys from adding an address compare and a 128-bit bypass register
  // to the read path. Such a read is either past the frame's last stored
  // word, where the copy masks every byte, or of a stale job, which is
  // dropped.
  (* no_rw_check *) logic [127:0] store [STORE_WORDS];
  logic [127:0] store_q;
  logic [8:0]   store_read_addr;
  logic [9:0]   store_next;

  logic       frame_open;
  logic [5:0] frame_count;
  logic [4:0] frame_slot;
  logic [3:0] word_index;
  logic [7:0] received;
  logic       store_write;
  logic [8:0] received_sum;
  logic [7:0] received_kept;

  assign store_write   = tap_valid && (tap_sof || (frame_open && word_index <= 4'd8));
  assign received_sum  = (tap_sof ? 9'd0 : {1'b0, received}) + 9'(tap_bytes);
  assign received_kept = received_sum > 9'd128 ? 8'd128 : received_sum[7:0];

  always_ff @(posedge clk_core) begin
    if (store_write) store[store_next[8:0]] <= tap_data;
    store_q <= store[store_read_addr];
  end

  // Slot metadata, 32 frames deep, rewritten with every word of the frame so
  // that a frame cut without an end word still has its start and byte count.
  logic [9:0] meta_start    [32];
  logic [3:0] meta_lane     [32];
  logic [7:0] meta_received [32];
  logic [9:0] slot_start;
  logic [3:0] slot_lane;

  always_ff @(posedge clk_core) begin
    if (tap_valid && (tap_sof || frame_open)) begin
      meta_start[tap_sof ? frame_count[4:0] : frame_slot]    <= tap_sof ? store_next : slot_start;
      meta_lane[tap_sof ? frame_count[4:0] : frame_slot]     <= tap_sof ? tap_sof_lane : slot_lane;
      meta_received[tap_sof ? frame_count[4:0] : frame_slot] <= received_kept;
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      frame_open  <= 1'b0;
      frame_count <= '0;
      frame_slot  <= '0;
      word_index  <= '0;
      received    <= '0;
      slot_start  <= '0;
      slot_lane   <= '0;
      store_next  <= '0;
    end else begin
      if (store_write) store_next <= store_next + 1'b1;
      if (tap_valid && (tap_sof || frame_open)) begin
        frame_open <= !tap_eof;
        received   <= received_kept;
        if (word_index != 4'hF || tap_sof) word_index <= tap_sof ? 4'd1 : word_index + 1'b1;
        if (tap_sof) begin
          frame_count <= frame_count + 1'b1;
          frame_slot  <= frame_count[4:0];
          slot_start  <= store_next;
          slot_lane   <= tap_sof_lane;
        end
      end
    end
  end

  // register the result
  logic          res_valid;
  frame_result_t res;

  // Decide the class mask with the result register, so the capture decision
  // starts from a flip-flop; the mask is static configuration.
  logic          res_requested;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      res_valid     <= 1'b0;
      res_requested <= 1'b0;
    end else begin
      res_valid     <= result_valid;
      res_requested <= result_valid && mask[result.cls];
    end
  end

  always_ff @(posedge clk_core) res <= result;

  // Token bucket, emptied by a reset and by every rate write. Every
  // threshold is set from the static rate a cycle ahead, so the loop through
  // take is one compare and one add in parallel. A request in the cycle of a
  // rate write is still judged by the old bucket.
  logic [30:0] tokens;
  logic [30:0] full_level, full_level_take, ready_level, ready_level_take;
  logic        token_ready, requested, take;
  logic [30:0] tokens_kept, tokens_taken;
  logic        full_kept, full_taken, ready_kept, ready_taken;

  always_ff @(posedge clk_core) begin
    full_level       <= 31'(CAPACITY) - 31'(rate);
    full_level_take  <= 31'(CAPACITY) - 31'(rate) + 31'(TOKEN);
    ready_level      <= 31'(TOKEN) - 31'(rate);
    ready_level_take <= 31'(TOKEN) + 31'(TOKEN) - 31'(rate);
  end

  assign requested    = res_requested;
  assign take         = requested && token_ready;
  assign tokens_kept  = tokens + 31'(rate);
  assign tokens_taken = tokens + 31'(rate) - 31'(TOKEN);
  assign full_kept    = tokens >= full_level;
  assign full_taken   = tokens >= full_level_take;
  assign ready_kept   = tokens >= ready_level;
  assign ready_taken  = tokens >= ready_level_take;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      tokens      <= '0;
      token_ready <= 1'b0;
    end else if (rate_written) begin
      tokens      <= '0;
      token_ready <= 1'b0;
    end else if (take) begin
      tokens      <= full_taken ? 31'(CAPACITY) : tokens_taken;
      token_ready <= full_taken || ready_taken;
    end else begin
      tokens      <= full_kept ? 31'(CAPACITY) : tokens_kept;
      token_ready <= full_kept || ready_kept;
    end
  end

  // jobs: the one being copied and up to 8 queued behind it
  typedef struct packed {
    logic [3:0]  cls;
    logic [3:0]  flags;
    logic [13:0] length;
    logic [15:0] epoch;
    logic [63:0] rx_time;
    logic [31:0] link_seq;
    logic [15:0] stream_id;
    logic [15:0] offset;
    logic [31:0] sig_seq;
    logic [31:0] capture_seq;
    logic [9:0]  start;
    logic [3:0]  lane;
    logic [7:0]  kept;
  } job_t;

  localparam int QUEUE_BITS = 3;

  (* ram_style = "distributed" *) job_t queue [1 << QUEUE_BITS];
  logic [QUEUE_BITS:0] queue_write, queue_read;
  logic        queue_empty, queue_full;

  job_t        job;
  logic        job_valid, job_load;
  logic [31:0] capture_seq;
  logic [5:0]  result_count;
  logic [5:0]  result_age;
  logic        fifo_ready, fifo_full;
  logic        accept, copy_done, copy_abort;
  job_t        incoming;

  // A refused request and an aborted copy can fall in one cycle, so drops
  // are owed and paid one pulse a cycle. A burst of stale jobs meeting
  // refused requests can owe up to about 18. Both are registered before the
  // sum, which keeps the job queue's accept decision off the adder.
  logic [4:0]  drops_owed;
  logic        drop_refused, drop_aborted;

  assign queue_empty = queue_write == queue_read;
  assign queue_full  = queue_write == {~queue_read[QUEUE_BITS], queue_read[QUEUE_BITS-1:0]};
  assign job_load    = copy_done || copy_abort || !job_valid;
  assign result_age  = frame_count - result_count;
  assign accept      = take && fifo_ready && !queue_full &&
                       result_age != 6'd0 && !result_age[5];

  always_comb begin
    incoming.cls         = res.cls;
    incoming.flags       = {res.sig_version, res.sig_found, res.fe_error, res.fcs_error};
    incoming.length      = res.length;
    incoming.epoch       = res.epoch;
    incoming.rx_time     = res.rx_time;
    incoming.link_seq    = res.link_seq;
    incoming.stream_id   = res.sig_found ? res.stream_id : 16'hFFFF;
    incoming.offset      = res.sig_found ? {2'b00, res.sig_offset} : 16'hFFFF;
    incoming.sig_seq     = res.sig_found ? res.seq : 32'd0;
    incoming.capture_seq = capture_seq;
    incoming.start       = meta_start[result_count[4:0]];
    incoming.lane        = meta_lane[result_count[4:0]];
    incoming.kept        = meta_received[result_count[4:0]];
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      capture_seq       <= '0;
      result_count      <= '0;
      queue_write       <= '0;
      queue_read        <= '0;
      job_valid         <= 1'b0;
      capture_request   <= 1'b0;
      capture_rate_drop <= 1'b0;
      capture_fifo_drop <= 1'b0;
      drops_owed        <= '0;
      drop_refused      <= 1'b0;
      drop_aborted      <= 1'b0;
    end else begin
      capture_request   <= requested;
      capture_rate_drop <= requested && !take;
      capture_fifo_drop <= drops_owed != 5'd0;
      drop_refused      <= take && !accept;
      drop_aborted      <= copy_abort;
      drops_owed        <= drops_owed + 5'(drop_refused) + 5'(drop_aborted) - 5'(drops_owed != 5'd0);

      if (res_valid) result_count <= result_count + 1'b1;
      if (requested) capture_seq  <= capture_seq + 1'b1;

      // queue the job, and take the next when the copy ends
      if (accept) queue_write <= queue_write + 1'b1;
      if (job_load) begin
        job_valid <= !queue_empty;
        if (!queue_empty) queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept)   queue[queue_write[QUEUE_BITS-1:0]] <= incoming;
    if (job_load) job <= queue[queue_read[QUEUE_BITS-1:0]];
  end

  // copy engine: 8 header words, then 32 data words from the store
  logic        copying;
  logic [5:0]  step;
  logic [3:0]  position;
  logic [4:0]  data_step;
  logic [3:0]  entry;
  logic [127:0] window_low, window_high;
  logic [255:0] window;
  logic [31:0] header_word, data_word;
  logic [9:0]  job_age;
  logic        job_stale, crossing;
  logic        fifo_write;
  logic [5:0]  fifo_index;
  logic [31:0] fifo_data;
  logic        fifo_commit;

  // A job is stale once the store has taken 512 words since its frame began,
  // because the next write lands on its first entry. The age of the job at
  // the head grows by at most one a cycle and it is dropped at 512, so the
  // 10-bit difference cannot wrap.
  assign job_age       = store_next - job.start;
  assign job_stale     = job_age >= 10'(STORE_WORDS);
  assign copy_abort    = job_valid && (job_stale || !fifo_ready);
  assign copy_done     = copying && !copy_abort && step == 6'd39;
  assign data_step     = step[4:0] - 5'd8;
  assign position      = job.lane + {data_step[1:0], 2'b00};
  assign crossing      = position[3:2] == 2'b11;
  assign window        = {window_high, window_low};

  // Register the store address, a step ahead of the copy. Entries 0 and 1
  // fill the window, entry 2 is read ahead through the header words, and the
  // read moves on by one entry after each step whose bytes end a core word.
  logic [3:0] entry_next;

  always_comb begin
    if (!copying)           entry_next = 4'd0;
    else if (step == 6'd0)  entry_next = 4'd1;
    else if (step < 6'd8)   entry_next = 4'd2;
    else                    entry_next = entry + 4'(crossing);
  end

  always_ff @(posedge clk_core) begin
    entry           <= entry_next;
    store_read_addr <= job.start[8:0] + 9'(entry_next);
  end

  always_comb begin
    case (step[2:0])
      3'd0:    header_word = {8'hCA, 7'd0, PORT, 4'd0, job.cls, 4'd0, job.flags};
      3'd1:    header_word = {2'b00, job.length, job.epoch};
      3'd2:    header_word = job.rx_time[63:32];
      3'd3:    header_word = job.rx_time[31:0];
      3'd4:    header_word = job.link_seq;
      3'd5:    header_word = {job.stream_id, job.offset};
      3'd6:    header_word = job.sig_seq;
      default: header_word = job.capture_seq;
    endcase
  end

  // byte i of the word is frame byte 4 * data_step + i, big-endian
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] value;
      value = window[8 * (int'(position[3:0]) + i) +: 8];
      data_word[31 - 8 * i -: 8] = ({1'b0, data_step, 2'(i)} < job.kept) ? value : 8'h00;
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      copying     <= 1'b0;
      step        <= '0;
      fifo_write  <= 1'b0;
      fifo_commit <= 1'b0;
    end else begin
      fifo_write  <= 1'b0;
      fifo_commit <= 1'b0;
      if (copy_abort) begin
        copying <= 1'b0;
      end else if (copying) begin
        fifo_write  <= 1'b1;
        fifo_commit <= step == 6'd39;
        step        <= step + 1'b1;
        if (step == 6'd39) copying <= 1'b0;
      end else if (job_valid && !fifo_full && !fifo_commit) begin
        copying <= 1'b1;
        step    <= '0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    fifo_index <= step;
    fifo_data  <= step < 6'd8 ? header_word : data_word;
    if (copying && step == 6'd1) window_low  <= store_q;
    if (copying && step == 6'd2) window_high <= store_q;
    if (copying && step >= 6'd8 && crossing) begin
      window_low  <= window_high;
      window_high <= store_q;
    end
  end

  // record FIFO to the SDRAM clock
  capture_fifo fifo (
    .wr_clk    (clk_core),
    .wr_rst    (rst_core),
    .wr_ready  (fifo_ready),
    .wr_full   (fifo_full),
    .wr_en     (fifo_write),
    .wr_index  (fifo_index),
    .wr_data   (fifo_data),
    .wr_commit (fifo_commit),
    .rd_clk    (clk_sdram),
    .rd_rst    (rst_sdram),
    .rd_ready  (rec_ready),
    .rd_clear  (rec_clear),
    .rd_index  (rec_index),
    .rd_data   (rec_data),
    .rd_pop    (rec_pop)
  );

  // the tap needs no end lane, error flag or metadata, nor the result's signature time
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{in_word.eof_lane, in_word.link_error, in_word.meta, res.tx_time};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
