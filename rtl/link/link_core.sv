// Link port logic behind the I/O primitives

module link_core (
  // link word clock and lane words
  input  logic                clk_link,
  input  logic [125:0]        lane_words,
  output logic [17:0]         alignwd,
  output logic                loadn,
  output logic [17:0]         move,
  output logic                direction,

  // reference clock
  input  logic                clk_ref,
  input  logic                rst_ref,

  // core clock
  input  logic                clk_core,
  input  logic                rst_core,
  output tpa_pkg::core_word_t core_word,
  output logic                link_up,
  output logic [15:0]         epoch,
  output logic [31:0]         lost_add,

  // register bus
  input  logic                clk_reg,
  input  logic                rst_reg,
  input  logic                retrain_req,
  input  logic                csr_req,
  input  logic                csr_we,
  input  logic [7:0]          csr_addr,
  input  logic [31:0]         csr_wdata,
  output logic                csr_ack,
  output logic [31:0]         csr_rdata
);

  localparam int WORD_BITS = $bits(tpa_pkg::core_word_t);

  // link resets
  /* verilator lint_off PROCASSINIT */
  logic clock_lost = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic rst_link_por;
  logic rst_link;

  reset_sync por_sync   (.clk(clk_link), .rst_in(rst_ref), .rst(rst_link_por));
  reset_sync train_sync (.clk(clk_link), .rst_in(rst_ref || clock_lost), .rst(rst_link));

  // Clock monitor in the reference domain. The heartbeat starts at its reset
  // value, as on the device, because a link clock that never runs gives its
  // reset no edge.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] heartbeat = '0;
  /* verilator lint_on PROCASSINIT */
  logic       beat;
  logic       beat_last;
  logic [6:0] quiet;
  logic [4:0] seen;

  always_ff @(posedge clk_link or posedge rst_link_por) begin
    if (rst_link_por) heartbeat <= '0;
    else              heartbeat <= heartbeat + 1'b1;
  end

  sync_bit beat_sync (.clk(clk_ref), .rst(rst_ref), .d(heartbeat[3]), .q(beat));

  // Declare the clock lost after 64 quiet reference cycles (2.56 us), and
  // back after 16 heartbeat changes, so a clock that stutters stays down.
  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) begin
      beat_last  <= 1'b0;
      quiet      <= '0;
      seen       <= '0;
      clock_lost <= 1'b1;
    end else begin
      beat_last <= beat;
      if (beat != beat_last) begin
        quiet <= '0;
        if (seen != 5'd31) seen <= seen + 1'b1;
      end else if (quiet != 7'd127) begin
        quiet <= quiet + 1'b1;
      end
      if (quiet >= 7'd64) begin
        clock_lost <= 1'b1;
        seen       <= '0;
      end else if (seen >= 5'd16) begin
        clock_lost <= 1'b0;
      end
    end
  end

  // register retrain request
  logic retrain_link;
  logic retrain_busy;

  pulse_sync retrain_sync (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_pulse(retrain_req), .src_busy(retrain_busy),
    .dst_clk(clk_link), .dst_rst(rst_link), .dst_pulse(retrain_link)
  );

  // receiver
  logic           fifo_drained;
  logic           fifo_clear;
  logic [2:0]     state;
  logic [17:0]    lane_lock;
  logic [125:0]   lane_taps;
  logic           retrain_start;
  logic           resume;
  logic           crc_error;
  logic           flush;
  logic           block_valid;
  logic           block_first;
  logic           block_ok;
  logic [7:0]     block_pointer;
  logic [127:0]   block_data;
  logic [125:0]   lane_widths;

  // eye measurement commands from the register side, notes back to it
  localparam int COMMAND_BITS = 1 + 8 + 5 + 21;
  localparam int NOTE_BITS    = 8 + 2 + 1 + 7 + 21;

  logic                    command_valid;
  logic                    command_ready;
  logic [COMMAND_BITS-1:0] command;
  logic                    command_seen;
  logic [COMMAND_BITS-1:0] command_link;
  logic                    note_valid;
  logic                    note_ready;
  logic [NOTE_BITS-1:0]    note;
  logic                    note_seen;
  logic [NOTE_BITS-1:0]    note_reg;

  handshake_sync #(.WIDTH(COMMAND_BITS)) command_sync (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_valid(command_valid), .src_data(command), .src_ready(command_ready),
    .dst_clk(clk_link), .dst_rst(rst_link), .dst_valid(command_seen), .dst_data(command_link)
  );

  handshake_sync #(.WIDTH(NOTE_BITS)) note_sync (
    .src_clk(clk_link), .src_rst(rst_link_por), .src_valid(note_valid), .src_data(note), .src_ready(note_ready),
    .dst_clk(clk_reg), .dst_rst(rst_reg), .dst_valid(note_seen), .dst_data(note_reg)
  );

  link_rx rx (
    .clk(clk_link), .rst(rst_link),
    .lane_words, .alignwd, .loadn, .move, .direction,
    .retrain_req(retrain_link), .fifo_drained, .fifo_clear,
    .state, .lane_lock, .lane_taps, .retrain_start, .resume, .crc_error, .flush, .lane_widths,
    .eye_start(command_seen && !command_link[34]), .eye_abort(command_seen && command_link[34]),
    .eye_serial_in(command_link[33:26]), .eye_lane_in(command_link[25:21]), .eye_dwell_in(command_link[20:0]),
    .note_ready, .note_valid, .note,
    .out_valid(block_valid), .out_first(block_first), .out_ok(block_ok),
    .out_pointer(block_pointer), .out_data(block_data)
  );

  // link counters, kept through retraining
  logic [15:0] link_epoch;
  logic [31:0] retrains;
  logic [31:0] crc_errors;
  logic [31:0] retrain_time;
  logic [31:0] train_cycles;
  logic        out_of_reset;
  logic        out_of_reset_last;
  logic        reset_seen;
  logic        first_training;
  logic [3:0]  crc_steps;

  // mark the first clock after every receiver reset
  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) out_of_reset <= 1'b0;
    else          out_of_reset <= 1'b1;
  end

  assign reset_seen = out_of_reset && !out_of_reset_last;

  always_ff @(posedge clk_link or posedge rst_link_por) begin
    if (rst_link_por) begin
      out_of_reset_last <= 1'b0;
      link_epoch     <= '0;
      retrains       <= '0;
      crc_errors     <= '0;
      retrain_time   <= '0;
      train_cycles   <= '0;
      first_training <= 1'b1;
      crc_steps      <= '0;
    end else begin
      out_of_reset_last <= out_of_reset;
      // Step the epoch for a dropped block four clocks after its verdict, once
      // the words before the block have entered the unpacker, so that only
      // the frames after the block carry the step.
      crc_steps  <= {crc_steps[2:0], crc_error};
      link_epoch <= link_epoch + {15'd0, resume} + {15'd0, crc_steps[3]};
      if (crc_error) crc_errors <= crc_errors + 1'b1;

      // a lost clock resets the receiver, a trigger restarts it
      if (reset_seen) first_training <= 1'b0;
      if (retrain_start || (reset_seen && !first_training)) retrains <= retrains + 1'b1;

      if (retrain_start || reset_seen) train_cycles <= '0;
      else if (state != 3'd5)          train_cycles <= train_cycles + 1'b1;
      if (resume) retrain_time <= train_cycles;
    end
  end

  // unpacker
  tpa_pkg::core_word_t unpacked;
  logic [31:0]         lost_frames;
  logic [31:0]         framing_errors;

  link_unpack unpack (
    .clk(clk_link), .rst(rst_link), .rst_counters(rst_link_por),
    .in_valid(block_valid), .in_first(block_first), .in_ok(block_ok),
    .in_pointer(block_pointer), .in_data(block_data), .flush, .epoch(link_epoch),
    .out(unpacked), .lost_frames, .framing_errors
  );

  // the port's epoch, with one step for every framing error
  logic [15:0] epoch_total;

  assign epoch_total = link_epoch + framing_errors[15:0];

  // FIFO writer, which drops whole frames while the core side cannot take them
  logic        wr_full;
  logic        wr_empty;
  logic        wr_ready;
  logic        wr_en;
  logic        dropping;
  logic        drop_word;
  logic [31:0] core_drops;

  assign drop_word    = unpacked.sof ? wr_full : (dropping || wr_full);
  assign wr_en        = unpacked.valid && !drop_word;
  assign fifo_drained = wr_empty;

  always_ff @(posedge clk_link or posedge rst_link_por) begin
    if (rst_link_por) begin
      dropping   <= 1'b0;
      core_drops <= '0;
    end else if (unpacked.valid) begin
      if (drop_word && (unpacked.sof || !dropping)) core_drops <= core_drops + 1'b1;
      dropping <= drop_word && !unpacked.eof;
    end
  end

  // core-clock FIFO
  tpa_pkg::core_word_t fifo_word;
  logic                rd_valid;
  logic                rd_empty;
  logic                rd_ready;

  async_fifo #(.WIDTH(WORD_BITS), .ADDR_BITS(4)) fifo (
    .wr_clk(clk_link), .wr_rst(rst_link_por || fifo_clear), .wr_en, .wr_data(unpacked),
    .wr_full, .wr_empty, .wr_ready,
    .rd_clk(clk_core), .rd_rst(rst_core), .rd_en(!rd_empty), .rd_data(fifo_word),
    .rd_valid, .rd_empty, .rd_ready(rd_ready)
  );

  // Hold link_up for a few clocks after the receiver leaves the up state, so
  // that the core side sees the unpacker's last word before the link drops.
  logic [4:0] up_history;
  /* verilator lint_off PROCASSINIT */
  logic       up_link = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // Register the OR of the next history, so that the synchronizer sees a
  // flip-flop. A lone up clock moving along the history would make the OR
  // of two changing bits pulse low.
  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      up_history <= '0;
      up_link    <= 1'b0;
    end else begin
      up_history <= {up_history[3:0], state == 3'd5};
      up_link    <= |{up_history[4:0], state == 3'd5};
    end
  end

  // core side
  logic       link_up_core;
  logic       core_frame_open;
  logic [1:0] down_count;

  logic epoch_ready;
  logic epoch_valid;

  sync_bit up_sync (.clk(clk_core), .rst(rst_core), .d(up_link), .q(link_up_core));

  handshake_sync #(.WIDTH(16)) epoch_sync (
    .src_clk(clk_link), .src_rst(rst_link_por), .src_valid(1'b1), .src_data(epoch_total), .src_ready(epoch_ready),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_valid(epoch_valid), .dst_data(epoch)
  );

  assign link_up = link_up_core;

  // lost frames as an amount per core cycle for the port counters
  logic        lost_ready;
  logic        lost_valid;
  logic [31:0] lost_seen;
  logic [31:0] lost_last;
  logic        lost_primed;

  handshake_sync #(.WIDTH(32)) lost_count_sync (
    .src_clk(clk_link), .src_rst(rst_link_por), .src_valid(1'b1), .src_data(lost_frames), .src_ready(lost_ready),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_valid(lost_valid), .dst_data(lost_seen)
  );

  // The first copy after a core reset only primes the difference, because the
  // port counters restart from zero with that reset.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      lost_add    <= '0;
      lost_last   <= '0;
      lost_primed <= 1'b0;
    end else begin
      lost_add <= '0;
      if (lost_valid) begin
        lost_last   <= lost_seen;
        lost_primed <= 1'b1;
        if (lost_primed) lost_add <= lost_seen >= lost_last ? lost_seen - lost_last : lost_seen;
      end
    end
  end

  // Close a frame that the link left open once the link is down and the FIFO
  // has stayed empty for three clocks.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      core_word       <= '0;
      core_frame_open <= 1'b0;
      down_count      <= '0;
    end else begin
      core_word <= '0;
      if (!link_up_core && rd_empty && !rd_valid && core_frame_open) down_count <= down_count + 1'b1;
      else                                                           down_count <= '0;

      if (rd_valid && (core_frame_open || fifo_word.sof)) begin
        core_word       <= fifo_word;
        core_frame_open <= fifo_word.eof ? 1'b0 : 1'b1;
      end else if (down_count == 2'd3) begin
        core_word.valid      <= 1'b1;
        core_word.eof        <= 1'b1;
        core_word.link_error <= 1'b1;
        core_frame_open      <= 1'b0;
        down_count           <= '0;
      end
    end
  end

  // status for the register bus
  localparam int STATUS_BITS = 3 + 16 + 18 + 6*32 + 126 + 126;

  logic [STATUS_BITS-1:0] status_link;
  logic [STATUS_BITS-1:0] status;
  logic                   link_in_reset;
  logic                   status_ready;
  logic                   status_valid;

  assign status_link = {state, epoch_total, lane_lock, retrains, lost_frames, crc_errors,
                        framing_errors, retrain_time, core_drops, lane_taps, lane_widths};

  handshake_sync #(.WIDTH(STATUS_BITS)) status_sync (
    .src_clk(clk_link), .src_rst(rst_link_por), .src_valid(1'b1), .src_data(status_link), .src_ready(status_ready),
    .dst_clk(clk_reg), .dst_rst(rst_reg), .dst_valid(status_valid), .dst_data(status)
  );

  sync_bit lost_sync (.clk(clk_reg), .rst(rst_reg), .d(clock_lost), .q(link_in_reset));

  // register window
  logic [2:0]   status_state;
  logic [15:0]  status_epoch;
  logic [17:0]  status_lock;
  logic [31:0]  status_count [6];
  logic [125:0] status_taps;
  logic [125:0] status_widths;
  logic [7:0]   tap_byte [20];
  logic [7:0]   width_byte [20];

  always_comb begin
    {status_state, status_epoch, status_lock, status_count[0], status_count[1], status_count[2],
     status_count[3], status_count[4], status_count[5], status_taps, status_widths} = status;
    for (int l = 0; l < 20; l++) begin
      tap_byte[l]   = (l < 18) ? {1'b0, status_taps[7*(l % 18) +: 7]} : 8'd0;
      width_byte[l] = (l < 18) ? {1'b0, status_widths[7*(l % 18) +: 7]} : 8'd0;
    end
  end

  // Eye measurement, kept in the register-bus domain so that its results
  // outlive the retrain that ends it and answer while the link clock is stopped.
  localparam logic [1:0] NOTE_BEGIN = 2'd0;
  localparam logic [1:0] NOTE_FLOOR = 2'd1;
  localparam logic [1:0] NOTE_COUNT = 2'd2;

  logic [7:0]  eye_index;

  // the eye serial, which has no reset, samples these at the first clock
  /* verilator lint_off PROCASSINIT */
  logic [4:0]  eye_lane    = '0;
  logic [20:0] eye_dwell   = 21'h01_0000;
  logic        eye_running = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        eye_done;
  logic        eye_aborted;
  logic        eye_found;
  logic        eye_closing;
  logic [7:0]  eye_position;
  logic [20:0] eye_floor;
  logic [6:0]  edge_opening;
  logic [6:0]  edge_closing;
  logic [6:0]  edge_copy;
  logic        eye_results;
  logic        start_pending;
  logic        abort_pending;
  logic [4:0]  command_lane;
  logic [20:0] command_dwell;

  // The serial tells this measurement's notes and counts from those of an
  // earlier one. It has no reset, so a register-bus reset cannot make an old
  // measurement's notes look current.
  /* verilator lint_off PROCASSINIT */
  logic [7:0]  eye_serial = 8'd0;
  /* verilator lint_on PROCASSINIT */

  // notes of the running measurement
  logic [7:0]  note_serial;
  logic [1:0]  note_kind;
  logic        note_sweep;
  logic [6:0]  note_tap;
  logic [20:0] note_count;
  logic        note_current;

  assign {note_serial, note_kind, note_sweep, note_tap, note_count} = note_reg;
  assign note_current = note_seen && eye_running && note_serial == eye_serial;

  // commands, an abort never overtaking the start before it
  logic command_taken;
  logic start_leaving;
  logic eye_write;
  logic start_write;
  logic abort_write;
  logic start_fits;

  assign command_valid = start_pending || abort_pending;
  assign command       = abort_pending ? {1'b1, eye_serial, 5'd0, 21'd0} : {1'b0, eye_serial, command_lane, command_dwell};
  assign command_taken = command_valid && command_ready;
  assign start_leaving = command_taken && !abort_pending;

  assign eye_write   = csr_req && csr_we && csr_addr[7:6] == 2'b10;
  assign start_write = eye_write && csr_addr[5:0] == 6'h00 && csr_wdata[0] && !csr_wdata[1];
  assign abort_write = eye_write && csr_addr[5:0] == 6'h00 && csr_wdata[1];
  assign start_fits  = !link_in_reset && status_state == 3'd5 && eye_lane < 5'd18 &&
                       eye_dwell != '0 && eye_dwell <= 21'h10_0000;

  // longest error-free run of each sweep
  logic [6:0]  run_start;
  logic [7:0]  run_length;
  logic [7:0]  run_before;
  logic [7:0]  run_next;
  logic [6:0]  run_next_start;
  logic [6:0]  best_start  [2];
  logic [7:0]  best_length [2];
  logic [6:0]  window_end  [2];
  logic        trained_edges_count;
  logic        opening_copy_counts;
  logic        closing_copy_counts;
  logic        use_closing;

  assign run_before     = (note_tap == '0) ? 8'd0 : run_length;
  assign run_next       = (note_count == '0) ? run_before + 1'b1 : 8'd0;
  assign run_next_start = (run_before == '0) ? note_tap : run_start;

  always_comb begin
    for (int i = 0; i < 2; i++) window_end[i] = best_start[i] + best_length[i][6:0] - 1'b1;
  end

  // An edge counts when the tap beyond it lies in the range, where it had
  // errors. The copy of the opening edge is taken when it counts.
  assign trained_edges_count = best_length[0] != '0 && best_start[0] != '0 && window_end[0] != 7'd127;
  assign opening_copy_counts = best_length[1] != '0 && best_start[1] != '0;
  assign closing_copy_counts = best_length[1] != '0 && window_end[1] != 7'd127;
  assign use_closing         = !opening_copy_counts && closing_copy_counts;

  // per-tap counts of both sweeps, tagged with their measurement's serial
  logic [28:0] eye_counts [256];
  logic [28:0] count_word;
  logic [7:0]  eye_index_next;

  // read the count of a newly written EYE_INDEX in the same cycle as the index
  assign eye_index_next = eye_write && csr_addr[5:0] == 6'h14 ? csr_wdata[7:0] : eye_index;

  initial for (int i = 0; i < 256; i++) eye_counts[i] = '0;

  always_ff @(posedge clk_reg) begin
    if (note_current && note_kind == NOTE_COUNT) eye_counts[{note_sweep, note_tap}] <= {note_serial, note_count};
    count_word <= eye_counts[eye_index_next];
  end

  always_ff @(posedge clk_reg) begin
    if (start_write && !eye_running && start_fits) eye_serial <= eye_serial + 1'b1;
  end

  always_ff @(posedge clk_reg or posedge rst_reg) begin
    if (rst_reg) begin
      eye_lane      <= '0;
      eye_dwell     <= 21'h01_0000;
      eye_index     <= '0;
      eye_running   <= 1'b0;
      eye_done      <= 1'b0;
      eye_aborted   <= 1'b0;
      eye_found     <= 1'b0;
      eye_closing   <= 1'b0;
      eye_position  <= '0;
      eye_floor     <= '0;
      edge_opening  <= '0;
      edge_closing  <= '0;
      edge_copy     <= '0;
      eye_results   <= 1'b0;
      start_pending <= 1'b0;
      abort_pending <= 1'b0;
      command_lane  <= '0;
      command_dwell <= '0;
      run_start     <= '0;
      run_length    <= '0;
      for (int i = 0; i < 2; i++) begin
        best_start[i]  <= '0;
        best_length[i] <= '0;
      end
    end else begin
      if (command_taken) begin
        if (abort_pending) abort_pending <= 1'b0;
        else               start_pending <= 1'b0;
      end

      // registers
      if (eye_write && csr_addr[5:0] == 6'h04) eye_lane  <= csr_wdata[4:0];
      if (eye_write && csr_addr[5:0] == 6'h08) eye_dwell <= csr_wdata[20:0];
      if (eye_write && csr_addr[5:0] == 6'h14) eye_index <= csr_wdata[7:0];

      // A start clears the last results. One that cannot run ends as aborted
      // at once, and one during a measurement is ignored.
      if (start_write && !eye_running) begin
        eye_done     <= 1'b0;
        eye_found    <= 1'b0;
        eye_closing  <= 1'b0;
        eye_position <= '0;
        eye_floor    <= '0;
        edge_opening <= '0;
        edge_closing <= '0;
        edge_copy    <= '0;
        eye_results  <= start_fits;
        eye_running  <= start_fits;
        eye_aborted  <= !start_fits;
        if (start_fits) begin
          start_pending <= 1'b1;
          command_lane  <= eye_lane;
          command_dwell <= eye_dwell;
        end
        for (int i = 0; i < 2; i++) begin
          best_start[i]  <= '0;
          best_length[i] <= '0;
        end
      end

      // An abort of a start still waiting here cancels it. Otherwise the
      // abort follows the start over the same channel.
      if (abort_write && eye_running) begin
        eye_running <= 1'b0;
        eye_aborted <= 1'b1;
        if (start_pending && !start_leaving) start_pending <= 1'b0;
        else                                 abort_pending <= 1'b1;
      end

      // take the notes of the running measurement
      if (note_current) begin
        case (note_kind)
          NOTE_BEGIN: eye_position <= {1'b0, note_tap};
          NOTE_FLOOR: begin
            eye_floor    <= note_count;
            eye_position <= '0;
          end
          NOTE_COUNT: begin
            if ({note_sweep, note_tap} != 8'hFF) eye_position <= {note_sweep, note_tap} + 1'b1;
            run_length <= run_next;
            run_start  <= run_next_start;
            if (run_next > best_length[note_sweep]) begin
              best_length[note_sweep] <= run_next;
              best_start[note_sweep]  <= run_next_start;
            end
          end
          default: begin
            eye_running <= 1'b0;
            eye_done    <= note_count[0];
            eye_aborted <= !note_count[0];
            if (note_count[0]) begin
              eye_found    <= trained_edges_count && (opening_copy_counts || closing_copy_counts);
              eye_closing  <= use_closing;
              edge_opening <= best_length[0] != '0 ? best_start[0] : 7'd0;
              edge_closing <= best_length[0] != '0 ? window_end[0] : 7'd0;
              edge_copy    <= best_length[1] == '0 ? 7'd0 : use_closing ? window_end[1] : best_start[1];
            end
          end
        endcase
      end

      // a lost link clock ends the measurement here, since the link side is held in reset
      if (eye_running && link_in_reset) begin
        eye_running   <= 1'b0;
        eye_aborted   <= 1'b1;
        start_pending <= 1'b0;
        abort_pending <= 1'b0;
      end
    end
  end

  // the bridge's unit side, which has no reset, samples the answer from the start
  initial csr_ack = 1'b0;

  always_ff @(posedge clk_reg or posedge rst_reg) begin
    if (rst_reg) begin
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack   <= csr_req;
      csr_rdata <= '0;
      if (csr_req && !csr_we) begin
        case (csr_addr)
          8'h00: csr_rdata <= {status_epoch, 13'd0, link_in_reset ? 3'd0 : status_state};
          8'h04: csr_rdata <= {14'd0, status_lock & {18{!link_in_reset}}};
          8'h08: csr_rdata <= status_count[0];
          8'h0C: csr_rdata <= status_count[1];
          8'h10: csr_rdata <= status_count[2];
          8'h14: csr_rdata <= status_count[3];
          8'h18: csr_rdata <= status_count[4];
          8'h1C: csr_rdata <= status_count[5];
          8'h20: csr_rdata <= {tap_byte[3],  tap_byte[2],  tap_byte[1],  tap_byte[0]};
          8'h24: csr_rdata <= {tap_byte[7],  tap_byte[6],  tap_byte[5],  tap_byte[4]};
          8'h28: csr_rdata <= {tap_byte[11], tap_byte[10], tap_byte[9],  tap_byte[8]};
          8'h2C: csr_rdata <= {tap_byte[15], tap_byte[14], tap_byte[13], tap_byte[12]};
          8'h30: csr_rdata <= {tap_byte[19], tap_byte[18], tap_byte[17], tap_byte[16]};
          // eye window
          8'h84: csr_rdata <= {27'd0, eye_lane};
          8'h88: csr_rdata <= {11'd0, eye_dwell};
          8'h8C: csr_rdata <= {16'd0, eye_position, 4'd0, eye_found, eye_aborted, eye_done, eye_running};
          8'h90: csr_rdata <= {eye_found, 6'd0, eye_closing, 1'b0, edge_copy, 1'b0, edge_closing, 1'b0, edge_opening};
          8'h94: csr_rdata <= {24'd0, eye_index};
          8'h98: csr_rdata <= (eye_results && count_word[28:21] == eye_serial) ? {11'd0, count_word[20:0]} : 32'd0;
          8'h9C: csr_rdata <= {11'd0, eye_floor};
          8'hA0: csr_rdata <= {width_byte[3],  width_byte[2],  width_byte[1],  width_byte[0]};
          8'hA4: csr_rdata <= {width_byte[7],  width_byte[6],  width_byte[5],  width_byte[4]};
          8'hA8: csr_rdata <= {width_byte[11], width_byte[10], width_byte[9],  width_byte[8]};
          8'hAC: csr_rdata <= {width_byte[15], width_byte[14], width_byte[13], width_byte[12]};
          8'hB0: csr_rdata <= {width_byte[19], width_byte[18], width_byte[17], width_byte[16]};
          default: ;
        endcase
      end
    end
  end

  wire unused = &{1'b0, csr_wdata[31:21], wr_ready, rd_ready, retrain_busy, epoch_ready, epoch_valid, lost_ready,
                  status_ready, status_valid};

endmodule
