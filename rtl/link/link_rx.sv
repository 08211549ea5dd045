// Link receiver

module link_rx (
  input  logic           clk,
  input  logic           rst,

  // gearing and delays
  input  logic [125:0]   lane_words,
  output logic [17:0]    alignwd,
  output logic           loadn,
  output logic [17:0]    move,
  output logic           direction,

  // control and status
  input  logic           retrain_req,
  input  logic           fifo_drained,
  output logic           fifo_clear,
  output logic [2:0]     state,
  output logic [17:0]    lane_lock,
  output logic [125:0]   lane_taps,
  output logic           retrain_start,
  output logic           resume,
  output logic           crc_error,
  output logic           flush,
  output logic [125:0]   lane_widths,

  // eye measurement commands and notes
  input  logic           eye_start,
  input  logic           eye_abort,
  input  logic [7:0]     eye_serial_in,
  input  logic [4:0]     eye_lane_in,
  input  logic [20:0]    eye_dwell_in,
  input  logic           note_ready,
  output logic           note_valid,
  output logic [38:0]    note,

  // block payload, 15 words a block
  output logic           out_valid,
  output logic           out_first,
  output logic           out_ok,
  output logic [7:0]     out_pointer,
  output logic [127:0]   out_data
);

  localparam int LANES = 18;

  localparam logic [2:0] DOWN   = 3'd0;
  localparam logic [2:0] ALIGN  = 3'd1;
  localparam logic [2:0] SCAN   = 3'd2;
  localparam logic [2:0] LOCK   = 3'd3;
  localparam logic [2:0] DESKEW = 3'd4;
  localparam logic [2:0] UP     = 3'd5;
  localparam logic [2:0] EYE    = 3'd6;

  // Training gives up and starts again after this many word clocks, which
  // keeps a failed attempt and a good one together inside 1 ms.
  localparam int TRAIN_LIMIT  = 40000;
  localparam int ALIGN_LIMIT  = 6143;
  localparam int DWELL        = 80;
  localparam int MIN_EYE      = 8;
  localparam int CRC_BURST    = 32;

  // Skip four block verdicts after every tap move. The block in flight and
  // the next one may mix both taps, and the descrambler carries 58 bits over.
  localparam int SETTLE       = 4;

  localparam logic [31:0] CRC_POLY    = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_PRESET  = 32'h34BE_C429;
  localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;

  logic restart;
  logic restart_due;
  logic [17:0] align_reset;
  logic scan_check;
  logic scan_judge;
  logic centering;
  logic move_all;
  logic [6:0] scan_tap;

  logic [17:0] aligned;
  logic [17:0] locked;
  logic [17:0] lock_lost;
  logic [17:0] centred;
  logic [17:0] eye_ok;
  logic [6:0]  lane_word  [LANES];
  logic [3:0]  lane_index [LANES];
  logic [17:0] eye_moves;
  logic [17:0] retry;
  logic [1:0]  candidate;

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : lanes
    logic [6:0] tap;
    logic [6:0] eye_width;

    link_lane lane (
      .clk, .rst, .restart, .phase(state),
      .word_in(lane_words[7*l +: 7]),
      .align_reset(align_reset[l]), .alignwd(alignwd[l]), .aligned(aligned[l]),
      .loadn, .move(move_all && retry[l]), .direction, .scan_check, .scan_judge, .scan_tap,
      .centering, .eye_move(eye_moves[l]), .move_out(move[l]), .centred(centred[l]), .tap, .eye_width,
      .locked(locked[l]), .lock_lost(lock_lost[l]),
      .word(lane_word[l]), .word_index(lane_index[l])
    );

    assign lane_taps[7*l +: 7]   = tap;
    assign lane_widths[7*l +: 7] = eye_width;
    assign eye_ok[l]           = eye_width >= 7'(MIN_EYE);
  end

  assign lane_lock = locked | {18{state >= DESKEW}};

  // training sequence
  logic [15:0] train_time;
  logic [13:0] timer;
  logic [6:0]  dwell;
  logic        move_phase;
  logic [6:0]  bump;
  logic [6:0]  deskew_blocks;
  logic [4:0]  deskew_lane;
  logic        deskew_set;
  logic        skew_ok;
  logic        crc_burst;
  logic        clear_pending;
  logic [1:0]  clear_hold;
  logic        header_check;
  logic        checked;
  logic        agreed;
  logic        headers_agree;
  logic [3:0]  global_index;
  logic        promote;

  // eye measurement
  typedef enum logic [2:0] {
    E_BEGIN, E_ANNOUNCE, E_SETTLE, E_COUNT, E_REPORT, E_HOME, E_FINISH
  } eye_step_t;

  localparam logic [1:0] NOTE_BEGIN = 2'd0;
  localparam logic [1:0] NOTE_FLOOR = 2'd1;
  localparam logic [1:0] NOTE_COUNT = 2'd2;
  localparam logic [1:0] NOTE_END   = 2'd3;

  eye_step_t   eye_step;
  logic [7:0]  eye_serial;
  logic [4:0]  eye_lane;
  logic [17:0] eye_select;
  logic [20:0] eye_dwell;
  logic [20:0] eye_left;
  logic [20:0] eye_errors;
  logic [2:0]  eye_skip;
  logic [6:0]  eye_tap;
  logic        eye_sweep;
  logic        eye_up;
  logic        eye_floor;
  logic        eye_pace;
  logic        eye_finish;
  logic        eye_judged;
  logic        eye_bad;
  logic        eye_begin;
  logic        slip_word;
  logic [1:0]  slip_mode [LANES];

  logic        fsm_note;
  logic [38:0] fsm_note_data;
  logic        end_pending;
  logic [7:0]  end_serial;
  logic        refuse_pending;
  logic [7:0]  refuse_serial;

  assign eye_begin = eye_start && state == UP && !restart && eye_lane_in < 5'(LANES) && eye_dwell_in != '0;

  assign note_valid = fsm_note || end_pending || refuse_pending;
  assign note       = fsm_note ? fsm_note_data :
                      {end_pending ? end_serial : refuse_serial, NOTE_END, 1'b0, 7'd0, 21'd0};

  assign restart_due = state != DOWN && (retrain_req ||
                   (state == UP && (|lock_lost || crc_burst)) ||
                   (state == EYE && (eye_abort || eye_finish || |(lock_lost & ~eye_select))) ||
                   (state != UP && train_time == 16'(TRAIN_LIMIT)) ||
                   (state == SCAN && centering && timer > 14'd2 && !(&eye_ok)) ||
                   (state == DESKEW && ((deskew_set && checked && !agreed) ||
                                        (deskew_lane == 5'(LANES) + 5'd1 && !skew_ok))));

  // Judge the centring from the clock before. Moves come every other clock,
  // so the lanes cannot have changed in between.
  logic settled;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) settled <= 1'b0;
    else     settled <= &centred && move == '0;
  end

  // Act on a restart one clock after its cause, so that the wide cause logic
  // stays out of the paths into every lane's registers. The move to UP also
  // waits one clock, so a restart due in the same clock still wins over it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) restart <= 1'b0;
    else     restart <= restart_due && !restart;
  end

  // The core side samples the clear from the start, and the delay lines take
  // their controls at the first clock, so these start at their reset values.
  initial begin
    fifo_clear = 1'b0;
    loadn      = 1'b1;
    direction  = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= DOWN;
      train_time    <= '0;
      timer         <= '0;
      dwell         <= '0;
      move_phase    <= 1'b0;
      scan_tap      <= '0;
      centering     <= 1'b0;
      bump          <= '0;
      loadn         <= 1'b1;
      move_all      <= 1'b0;
      direction     <= 1'b0;
      align_reset   <= '0;
      retry         <= '1;
      candidate     <= '0;
      scan_check    <= 1'b0;
      scan_judge    <= 1'b0;
      deskew_blocks <= '0;
      deskew_set    <= 1'b0;
      retrain_start <= 1'b0;
      resume        <= 1'b0;
      flush         <= 1'b0;
      clear_pending <= 1'b1;
      clear_hold    <= '0;
      fifo_clear    <= 1'b0;
      promote       <= 1'b0;
      eye_step      <= E_BEGIN;
      eye_serial    <= '0;
      eye_lane      <= '0;
      eye_select    <= '0;
      eye_dwell     <= '0;
      eye_left      <= '0;
      eye_errors    <= '0;
      eye_skip      <= '0;
      eye_tap       <= '0;
      eye_sweep     <= 1'b0;
      eye_up        <= 1'b0;
      eye_floor     <= 1'b0;
      eye_pace      <= 1'b0;
      eye_finish    <= 1'b0;
      eye_moves     <= '0;
      slip_word     <= 1'b0;
      for (int l = 0; l < LANES; l++) slip_mode[l] <= 2'd0;
      fsm_note      <= 1'b0;
      fsm_note_data <= '0;
      end_pending   <= 1'b0;
      end_serial    <= '0;
      refuse_pending <= 1'b0;
      refuse_serial <= '0;
    end else begin
      promote       <= 1'b0;
      eye_moves     <= '0;
      loadn         <= 1'b1;
      move_all      <= 1'b0;
      align_reset   <= '0;
      scan_judge    <= 1'b0;
      retrain_start <= 1'b0;
      resume        <= 1'b0;
      flush         <= 1'b0;
      timer         <= timer + 1'b1;
      train_time    <= (state == UP || state == EYE) ? '0 : train_time + 1'b1;

      // clear the core-clock FIFO once the core side has drained it
      fifo_clear <= clear_hold != 2'd0;
      if (clear_hold != 2'd0) clear_hold <= clear_hold - 1'b1;
      if (clear_pending && state != UP && fifo_drained) begin
        clear_pending <= 1'b0;
        clear_hold    <= 2'd3;
      end

      // hand the oldest note to the register side
      if (note_valid && note_ready) begin
        if (fsm_note)         fsm_note       <= 1'b0;
        else if (end_pending) end_pending    <= 1'b0;
        else                  refuse_pending <= 1'b0;
      end

      // answer a start that cannot run at once, so the register side stops waiting
      if (eye_start && !eye_begin) begin
        refuse_pending <= 1'b1;
        refuse_serial  <= eye_serial_in;
      end

      if (restart) begin
        state         <= DOWN;
        timer         <= '0;
        train_time    <= '0;
        retrain_start <= 1'b1;
        flush         <= state == UP;
        clear_pending <= 1'b1;
        centering     <= 1'b0;
          deskew_set    <= 1'b0;
        scan_check    <= 1'b0;
        bump          <= '0;
        retry         <= '1;
        eye_select    <= '0;
        eye_sweep     <= 1'b0;
        eye_finish    <= 1'b0;
        slip_word     <= 1'b0;
        for (int l = 0; l < LANES; l++) slip_mode[l] <= 2'd0;
        if (state == EYE && !eye_finish) begin
          end_pending <= 1'b1;
          end_serial  <= eye_serial;
        end
      end else begin
        case (state)
          DOWN: begin
            if (timer == 14'd63) loadn <= 1'b0;
            if (timer == 14'd127) begin
              state       <= ALIGN;
              timer       <= '0;
              bump        <= 7'd64;
              direction   <= 1'b0;
              move_phase  <= 1'b0;
              candidate   <= '0;
              align_reset <= '1;
            end
          end

          // Try taps 64, 48, 80 and 32 in turn, then 64 again. Their phases
          // modulo one UI (66.7 taps) leave no gap above 18.7 taps, so every
          // eye of the budget holds one of them well inside its edges. A lane
          // that aligns keeps its tap and boundary, and only the others move
          // on at the end of each window. Those have failed every window so
          // far, so one candidate index serves all of them.
          //
          // Hold the moving lanes in align reset until their taps arrive. On
          // the way the taps cross the eye edges, where one misread header
          // would slip a lane off a boundary it had already found.
          ALIGN: begin
            if (bump != '0) begin
              align_reset <= retry;
              move_phase  <= !move_phase;
              move_all    <= !move_phase;
              if (move_phase) bump <= bump - 1'b1;
              if (bump == 7'd1 && move_phase) timer <= '0;
            end else if (&aligned) begin
              state       <= SCAN;
              timer       <= '0;
              dwell       <= '0;
              scan_tap    <= '0;
              direction   <= 1'b0;
              loadn       <= 1'b0;
              retry       <= '1;
            end else if (timer == 14'(ALIGN_LIMIT)) begin
              timer      <= '0;
              move_phase <= 1'b0;
              retry      <= ~aligned;
              candidate  <= candidate + 1'b1;
              case (candidate)
                2'd0:    begin bump <= 7'd16; direction <= 1'b1; end
                2'd1:    begin bump <= 7'd32; direction <= 1'b0; end
                2'd2:    begin bump <= 7'd48; direction <= 1'b1; end
                default: begin bump <= 7'd32; direction <= 1'b0; end
              endcase
            end
          end

          // Dwell five blocks at every tap, judge the last four headers of
          // each lane, then step every lane up by one tap.
          SCAN: begin
            if (!centering) begin
              dwell      <= (dwell == 7'(DWELL - 1)) ? '0 : dwell + 1'b1;
              scan_check <= dwell >= 7'd15 && dwell < 7'(DWELL - 1);
              scan_judge <= dwell == 7'(DWELL - 1);
              if (dwell == 7'(DWELL - 1)) begin
                if (scan_tap == 7'd127) begin
                  centering  <= 1'b1;
                  direction  <= 1'b1;
                  move_phase <= 1'b0;
                  timer      <= '0;
                end else begin
                  move_all  <= 1'b1;
                  direction <= 1'b0;
                end
              end
              if (move_all) scan_tap <= scan_tap + 1'b1;
            end else begin
              // walk each lane down to the middle of its widest eye
              move_phase <= !move_phase;
              move_all   <= !move_phase && timer > 14'd2;
              if (timer > 14'd4 && !move_phase && settled) begin
                state     <= LOCK;
                centering <= 1'b0;
                direction <= 1'b0;
                timer     <= '0;
              end
            end
          end

          LOCK: begin
            if (&locked) begin
              state <= DESKEW;
              timer <= '0;
            end
          end

          DESKEW: begin
            if (deskew_lane == 5'(LANES) + 5'd3) deskew_set <= 1'b1;
            if (deskew_set && checked && agreed) begin
              deskew_blocks <= deskew_blocks + 1'b1;
              if (deskew_blocks >= 7'd64 && !clear_pending && clear_hold == '0) promote <= 1'b1;
            end
            if (!deskew_set) deskew_blocks <= '0;
            if (promote) begin
              state  <= UP;
              resume <= 1'b1;
            end
          end

          // Take the port out of service for the eye measurement. The flush
          // ends a frame in progress with a link error, as a retrain does.
          UP: begin
            if (eye_begin) begin
              state      <= EYE;
              flush      <= 1'b1;
              eye_step   <= E_BEGIN;
              eye_serial <= eye_serial_in;
              eye_lane   <= eye_lane_in;
              eye_dwell  <= eye_dwell_in;
            end
          end

          // Count blocks with a CRC error over one dwell at the trained tap,
          // then at every tap of two sweeps of the measured lane, the second
          // one bit over. The other lanes keep their taps and alignment.
          EYE: begin
            case (eye_step)
              E_BEGIN: begin
                eye_tap  <= lane_taps[7*eye_lane +: 7];
                eye_step <= E_ANNOUNCE;
                for (int l = 0; l < LANES; l++) eye_select[l] <= eye_lane == 5'(l);
              end

              // Place the second sweep's window inside the taps, one UI (about
              // 67 taps) above a trained tap in the lower half, else below.
              E_ANNOUNCE: begin
                if (!fsm_note) begin
                  fsm_note      <= 1'b1;
                  fsm_note_data <= {eye_serial, NOTE_BEGIN, 1'b0, eye_tap, 21'd0};
                  eye_up        <= !eye_tap[6];
                  eye_floor     <= 1'b1;
                  eye_skip      <= '0;
                  eye_step      <= E_SETTLE;
                end
              end

              E_SETTLE: begin
                if (eye_judged) begin
                  eye_skip <= eye_skip + 1'b1;
                  if (eye_skip == 3'(SETTLE - 1)) begin
                    eye_left   <= eye_dwell;
                    eye_errors <= '0;
                    eye_step   <= E_COUNT;
                  end
                end
              end

              // Set the direction of the next move here, long after the last.
              E_COUNT: begin
                direction <= eye_floor || eye_tap == 7'd127;
                if (eye_judged) begin
                  eye_errors <= eye_errors + {20'd0, eye_bad};
                  eye_left   <= eye_left - 1'b1;
                  if (eye_left == 21'd1) eye_step <= E_REPORT;
                end
              end

              E_REPORT: begin
                if (!fsm_note) begin
                  fsm_note      <= 1'b1;
                  fsm_note_data <= {eye_serial, eye_floor ? NOTE_FLOOR : NOTE_COUNT, eye_sweep, eye_tap, eye_errors};
                  eye_skip      <= '0;
                  eye_floor     <= 1'b0;
                  eye_pace      <= 1'b0;
                  if (eye_floor) begin
                    eye_step <= E_HOME;
                  end else if (eye_tap != 7'd127) begin
                    eye_moves <= eye_select;
                    eye_tap   <= eye_tap + 1'b1;
                    eye_step  <= E_SETTLE;
                  end else if (!eye_sweep) begin
                    eye_sweep <= 1'b1;
                    slip_word <= eye_up;
                    for (int l = 0; l < LANES; l++)
                      slip_mode[l] <= eye_select[l] ? (eye_up ? 2'd2 : 2'd3) : {1'b0, eye_up};
                    eye_step  <= E_HOME;
                  end else begin
                    eye_step <= E_FINISH;
                  end
                end
              end

              // walk the lane down to tap 0, one move every other clock
              E_HOME: begin
                eye_pace <= !eye_pace;
                if (eye_tap == '0) begin
                  eye_step <= E_SETTLE;
                end else if (eye_pace) begin
                  eye_moves <= eye_select;
                  eye_tap   <= eye_tap - 1'b1;
                end
              end

              default: begin
                if (!fsm_note && !eye_finish) begin
                  fsm_note      <= 1'b1;
                  fsm_note_data <= {eye_serial, NOTE_END, 1'b0, 7'd0, 21'd1};
                  eye_finish    <= 1'b1;
                end
              end
            endcase
          end

          default: state <= DOWN;
        endcase
      end
    end
  end

  // Measure lane skew against lane 0 one lane a clock, so that the
  // comparison chain stays short.
  logic [3:0]        difference;
  logic signed [4:0] offset;
  logic signed [4:0] latest;
  logic signed [4:0] earliest;
  logic [1:0]        delay [LANES];

  function automatic logic signed [4:0] lane_offset(input logic [3:0] reference, input logic [3:0] index);
    logic [3:0] value;
    value = reference - index;
    return {value[3], value};
  endfunction

  // Sample the two indexes in one clock and compare them in the next.
  logic [3:0] sample_reference;
  logic [3:0] sample_index;
  logic       sample_valid;

  assign difference = sample_reference - sample_index;
  assign offset     = {difference[3], difference};
  assign skew_ok    = (latest - earliest) <= 5'sd3;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      deskew_lane      <= '0;
      latest           <= '0;
      earliest         <= '0;
      sample_reference <= '0;
      sample_index     <= '0;
      sample_valid     <= 1'b0;
      for (int l = 0; l < LANES; l++) delay[l] <= '0;
    end else if (state != DESKEW || restart) begin
      deskew_lane  <= '0;
      latest       <= '0;
      earliest     <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_reference <= lane_index[0];
      sample_index     <= lane_index[deskew_lane];
      sample_valid     <= deskew_lane < 5'(LANES);
      if (sample_valid) begin
        if (offset > latest)   latest   <= offset;
        if (offset < earliest) earliest <= offset;
      end

      if (deskew_lane <= 5'(LANES) + 5'd2) deskew_lane <= deskew_lane + 1'b1;
      if (deskew_lane == 5'(LANES) + 5'd1) begin
        for (int l = 0; l < LANES; l++) delay[l] <= 2'(latest - lane_offset(lane_index[0], lane_index[l]));
      end
    end
  end

  // deskew, with a fourth word kept for the eye measurement's second sweep
  logic [6:0]   history [LANES][4];
  logic [125:0] deskewed;
  logic [2:0]   depth [LANES];
  logic [5:0]   pick  [LANES];
  logic [3:0]   reference_delay;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      history[l][0] <= lane_word[l];
      history[l][1] <= history[l][0];
      history[l][2] <= history[l][1];
      history[l][3] <= history[l][2];
    end
  end

  assign reference_delay = {2'b00, delay[0]} + {3'd0, slip_word};

  // Only the measured lane slips, so one copy of its history serves every
  // lane. It is registered from the gearing outputs, as the lane registers
  // its own word, so measured[0] equals that word. The lane and its delay
  // settle long before the second sweep.
  logic [6:0] measured [5];
  logic [1:0] measured_delay;
  logic [6:0] measured_word;
  logic [6:0] measured_later;
  logic [6:0] slipped;

  always_ff @(posedge clk) begin
    measured[0]    <= lane_words[7*eye_lane +: 7];
    measured[1]    <= measured[0];
    measured[2]    <= measured[1];
    measured[3]    <= measured[2];
    measured[4]    <= measured[3];
    measured_delay <= delay[eye_lane];
  end

  // slip one bit later when eye_up, else one bit earlier
  assign measured_word  = measured[{1'b0, measured_delay}];
  assign measured_later = measured[{1'b0, measured_delay} + 3'd1];
  assign slipped        = slip_word ? {measured_word[0], measured_later[6:1]} :
                                      {measured_word[5:0], measured_later[6]};

  wire unused_slip = &{1'b0, measured_word[6], measured_later[0]};

  // Pick each lane's word one-hot: the word at the lane's delay (mode 0), one
  // word later (mode 1) or the slipped word (modes 2 and 3). The AND-OR form
  // takes fewer LUTs here than a case on the mode.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      depth[l] = {1'b0, delay[l]} + {2'd0, slip_mode[l] == 2'd1};
      for (int j = 0; j < 5; j++) pick[l][j] = !slip_mode[l][1] && depth[l] == 3'(j);
      pick[l][5] = slip_mode[l][1];
    end
  end

  // Register the deskewed word with its position in the block. For the eye
  // measurement's second sweep the measured lane takes its word one bit later
  // (mode 2) or earlier (mode 3). A bit later needs the next word, so every
  // other lane then waits one word more (mode 1).
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      deskewed[7*l +: 7] <= ({7{pick[l][0]}} & lane_word[l])    | ({7{pick[l][1]}} & history[l][0]) |
                            ({7{pick[l][2]}} & history[l][1]) | ({7{pick[l][3]}} & history[l][2]) |
                            ({7{pick[l][4]}} & history[l][3]) | ({7{pick[l][5]}} & slipped);
    end
    global_index <= lane_index[0] - reference_delay;
    header_check <= lane_index[0] == reference_delay;
  end

  always_comb begin
    headers_agree = 1'b1;
    for (int l = 0; l < LANES; l++)
      if (deskewed[7*l +: 2] != deskewed[1:0] || deskewed[7*l] == deskewed[7*l + 1])
        headers_agree = 1'b0;
  end

  // Judge the headers a clock later, so that the comparison across all lanes
  // ends in a register before it reaches the training sequence.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      checked <= 1'b0;
      agreed  <= 1'b0;
    end else begin
      checked <= header_check;
      agreed  <= headers_agree;
    end
  end

  // descramble
  logic [125:0] chunk;
  logic [57:0]  scrambled;
  logic [183:0] line;
  logic [125:0] plain;
  logic [3:0]   plain_index;
  logic [3:0]   plain_shift;
  logic         plain_live;
  logic         plain_eye;

  always_comb begin
    chunk = deskewed;
    if (header_check) begin
      chunk = '0;
      for (int l = 0; l < LANES; l++) chunk[5*l +: 5] = deskewed[7*l + 2 +: 5];
    end
    line = {chunk, scrambled};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scrambled   <= '0;
      plain       <= '0;
      plain_index <= '0;
      plain_shift <= '0;
      plain_live  <= 1'b0;
      plain_eye   <= 1'b0;
    end else begin
      scrambled   <= header_check ? line[147:90] : line[183:126];
      plain_index <= global_index;
      plain_shift <= 4'd15 - global_index;
      plain_live  <= state == UP || state == EYE;
      plain_eye   <= state == EYE;
      for (int m = 0; m < 126; m++) plain[m] <= line[58 + m] ^ line[19 + m] ^ line[m];
    end
  end

  // block CRC
  function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [125:0] bits);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 126; i++)
      value = {value[30:0], 1'b0} ^ ((value[31] ^ bits[i]) ? CRC_POLY : 32'd0);
    return value;
  endfunction

  // Build the update as one XOR mask per result bit, which synthesis turns
  // into balanced trees instead of the 126-step chain of the serial form.
  // The masks are one flat vector, 158 bits per result bit, because Icarus
  // cannot build a packed two-dimensional parameter.
  typedef logic [32*158-1:0] crc_mask_t;

  function automatic crc_mask_t crc_masks();
    crc_mask_t   masks;
    logic [31:0] column;
    for (int i = 0; i < 158; i++) begin
      column = (i < 32) ? crc_serial(32'd1 << i, '0) : crc_serial('0, 126'd1 << (i - 32));
      for (int j = 0; j < 32; j++) masks[158*j + i] = column[j];
    end
    return masks;
  endfunction

  localparam crc_mask_t CRC_MASKS = crc_masks();

  // The update is linear, so the term of the word's bits is formed a clock
  // ahead and only the term of the running CRC stays in the loop.
  function automatic logic [31:0] crc_feed(input logic [125:0] bits);
    logic [31:0] value;
    for (int j = 0; j < 32; j++) value[j] = ^(CRC_MASKS[158*j + 32 +: 126] & bits);
    return value;
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc);
    logic [31:0] value;
    for (int j = 0; j < 32; j++) value[j] = ^(CRC_MASKS[158*j +: 32] & crc);
    return value;
  endfunction

  localparam logic [31:0] CRC_START = crc_step(CRC_PRESET);

  logic [31:0]  crc;
  logic [125:0] crc_bits;
  logic [31:0]  crc_data;
  logic         crc_first;
  logic         crc_last;
  logic         crc_judge;
  logic         crc_done;
  logic         crc_done_judge;
  logic         crc_eye;
  logic         crc_done_eye;

  // Word 0 carries 90 payload bits. They enter after 36 zero bits from a
  // preset that those zeros turn into all ones, so one update serves every word.
  always_comb begin
    crc_bits = plain;
    if (plain_index == 4'd0) crc_bits = {plain[89:0], 36'd0};
  end

  // payload gearbox, serial bit order
  logic [127:0] pending;
  logic [191:0] placed;
  logic [127:0] serial;
  logic         serial_valid;
  logic [3:0]   serial_index;

  // Words 1 to 15 land at serial offsets 62 down to 34, two bits apart. The
  // shift has a clock of its own ahead of the merge with the pending bits.
  logic [191:0] shifted;
  logic [61:0]  shifted_lead;
  logic [3:0]   shifted_index;
  logic         shifted_valid;

  assign placed = ({66'd0, plain} << 34) << {plain_shift, 1'b0};

  logic        stream_on;
  logic        block_ok_next;
  logic [7:0]  pointer_next;
  logic [7:0]  pointer_hold;
  logic [5:0]  bad_run;

  assign crc_burst = bad_run >= 6'(CRC_BURST);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc            <= '1;
      crc_data       <= '0;
      crc_first      <= 1'b0;
      crc_last       <= 1'b0;
      crc_judge      <= 1'b0;
      crc_done       <= 1'b0;
      crc_done_judge <= 1'b0;
      crc_eye        <= 1'b0;
      crc_done_eye   <= 1'b0;
      eye_judged     <= 1'b0;
      eye_bad        <= 1'b0;
      shifted       <= '0;
      shifted_lead  <= '0;
      shifted_index <= '0;
      shifted_valid <= 1'b0;
      pending       <= '0;
      serial        <= '0;
      serial_valid  <= 1'b0;
      serial_index  <= '0;
      stream_on     <= 1'b0;
      block_ok_next <= 1'b0;
      pointer_next  <= 8'hFF;
      pointer_hold  <= 8'hFF;
      bad_run       <= '0;
      crc_error     <= 1'b0;
    end else begin
      serial_valid <= 1'b0;

      // block CRC, judged one clock after the last word's update
      crc_data       <= crc_feed(crc_bits);
      crc_first      <= plain_index == 4'd0;
      crc_last       <= plain_index == 4'd15;
      crc_judge      <= stream_on && plain_live;
      crc            <= (crc_first ? CRC_START : crc_step(crc)) ^ crc_data;
      crc_done       <= crc_last;
      crc_done_judge <= crc_judge;
      crc_eye        <= plain_eye;
      crc_done_eye   <= crc_eye;

      crc_error    <= 1'b0;
      eye_judged   <= 1'b0;

      if (plain_index == 4'd0) begin
        stream_on <= plain_live && (state == UP || state == EYE);
        for (int i = 0; i < 8; i++) pointer_next[7 - i] <= plain[i];
      end

      shifted       <= placed;
      shifted_lead  <= plain[89:28];
      shifted_index <= plain_index;
      shifted_valid <= stream_on && plain_live;

      if (shifted_index == 4'd0) begin
        pending <= {66'd0, shifted_lead};
      end else begin
        serial       <= pending | shifted[127:0];
        pending      <= {64'd0, shifted[191:128]};
        serial_valid <= shifted_valid;
        serial_index <= shifted_index - 1'b1;
      end

      if (!plain_live) stream_on <= 1'b0;

      if (plain_index == 4'd15) pointer_hold <= pointer_next;
      if (crc_done) begin
        block_ok_next <= crc == CRC_RESIDUE;
        if (crc_done_judge && !crc_done_eye) begin
          crc_error <= crc != CRC_RESIDUE;
          bad_run   <= (crc != CRC_RESIDUE) ? bad_run + {5'd0, !crc_burst} : '0;
        end
        if (crc_done_judge && crc_done_eye) begin
          eye_judged <= 1'b1;
          eye_bad    <= crc != CRC_RESIDUE;
        end
      end
      if (state != UP) bad_run <= '0;
    end
  end

  // Hold every word for sixteen clocks, so that its block's CRC is known
  // before the unpacker takes the block's first word.
  logic [129:0] delay_line [16];
  logic [3:0]   delay_slot;
  logic [129:0] delayed;

  always_ff @(posedge clk) begin
    delayed                <= delay_line[delay_slot];
    delay_line[delay_slot] <= {serial_valid, serial_index == 4'd0, serial};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      delay_slot  <= '0;
      out_valid   <= 1'b0;
      out_first   <= 1'b0;
      out_ok      <= 1'b0;
      out_pointer <= 8'hFF;
      out_data    <= '0;
    end else begin
      delay_slot <= delay_slot + 1'b1;
      out_valid  <= delayed[129] && state == UP;
      out_first  <= delayed[128];
      if (delayed[129] && delayed[128]) begin
        out_ok      <= block_ok_next;
        out_pointer <= pointer_hold;
      end
      // byte lane i holds serial bits 8i to 8i+7, most significant first
      for (int r = 0; r < 128; r++) out_data[r ^ 7] <= delayed[r];
    end
  end

endmodule
