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

  // Training gives up and starts again after this many word clocks, which
  // keeps a failed attempt and a good one together inside 1 ms.
  localparam int TRAIN_LIMIT  = 40000;
  localparam int ALIGN_LIMIT  = 8191;
  localparam int DWELL        = 80;
  localparam int MIN_EYE      = 8;
  localparam int CRC_BURST    = 32;

  localparam logic [31:0] CRC_POLY    = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_PRESET  = 32'h34BE_C429;
  localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;

  logic restart;
  logic restart_due;
  logic align_reset;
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

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : lanes
    logic [6:0] tap;
    logic [6:0] eye_width;

    link_lane lane (
      .clk, .rst, .restart, .phase(state),
      .word_in(lane_words[7*l +: 7]),
      .align_reset, .alignwd(alignwd[l]), .aligned(aligned[l]),
      .loadn, .move(move_all), .direction, .scan_check, .scan_judge, .scan_tap,
      .centering, .move_out(move[l]), .centred(centred[l]), .tap, .eye_width,
      .locked(locked[l]), .lock_lost(lock_lost[l]),
      .word(lane_word[l]), .word_index(lane_index[l])
    );

    assign lane_taps[7*l +: 7] = tap;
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

  assign restart_due = state != DOWN && (retrain_req ||
                   (state == UP && (|lock_lost || crc_burst)) ||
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
      align_reset   <= 1'b0;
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
    end else begin
      promote       <= 1'b0;
      loadn         <= 1'b1;
      move_all      <= 1'b0;
      align_reset   <= 1'b0;
      scan_judge    <= 1'b0;
      retrain_start <= 1'b0;
      resume        <= 1'b0;
      flush         <= 1'b0;
      timer         <= timer + 1'b1;
      train_time    <= (state == UP) ? '0 : train_time + 1'b1;

      // clear the core-clock FIFO once the core side has drained it
      fifo_clear <= clear_hold != 2'd0;
      if (clear_hold != 2'd0) clear_hold <= clear_hold - 1'b1;
      if (clear_pending && state != UP && fifo_drained) begin
        clear_pending <= 1'b0;
        clear_hold    <= 2'd3;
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
              align_reset <= 1'b1;
            end
          end

          // Align at tap 64, and switch between taps 64 and 32 when alignment
          // takes too long, because a lane sampled on a data edge never aligns.
          // Both taps leave at least 32 taps of the aligned eye inside the
          // scan range.
          //
          // Hold every lane in align reset while the taps move. On the way the
          // taps cross the eye edges, and one misread header there would slip
          // a lane off a boundary it had already found.
          ALIGN: begin
            if (bump != '0) begin
              align_reset <= 1'b1;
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
            end else if (timer == 14'(ALIGN_LIMIT)) begin
              timer      <= '0;
              move_phase <= 1'b0;
              bump       <= 7'd32;
              direction  <= lane_taps[6:0] >= 7'd64;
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

          UP: ;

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

  // deskew
  logic [6:0]   history [LANES][3];
  logic [125:0] deskewed;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      history[l][0] <= lane_word[l];
      history[l][1] <= history[l][0];
      history[l][2] <= history[l][1];
    end
  end

  // register the deskewed word with its position in the block
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      deskewed[7*l +: 7] <= (delay[l] == 2'd0) ? lane_word[l] : history[l][delay[l] - 2'd1];
    global_index <= lane_index[0] - {2'b00, delay[0]};
    header_check <= lane_index[0] == {2'b00, delay[0]};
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
    end else begin
      scrambled   <= header_check ? line[147:90] : line[183:126];
      plain_index <= global_index;
      plain_shift <= 4'd15 - global_index;
      plain_live  <= state == UP;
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

      crc_error    <= 1'b0;

      if (plain_index == 4'd0) begin
        stream_on <= plain_live && state == UP;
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
        if (crc_done_judge) begin
          crc_error <= crc != CRC_RESIDUE;
          bad_run   <= (crc != CRC_RESIDUE) ? bad_run + {5'd0, !crc_burst} : '0;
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
