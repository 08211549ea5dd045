// Link lane alignment

module link_lane (
  input  logic       clk,
  input  logic       rst,
  input  logic       restart,
  input  logic [2:0] phase,
  input  logic [6:0] word_in,

  // word alignment
  input  logic       align_reset,
  output logic       alignwd,
  output logic       aligned,

  // eye scan, sequenced for every lane at once
  input  logic       loadn,
  input  logic       move,
  input  logic       direction,
  input  logic       scan_check,
  input  logic       scan_judge,
  input  logic [6:0] scan_tap,
  input  logic       centering,
  input  logic       eye_move,
  output logic       move_out,
  output logic       centred,
  output logic [6:0] tap,
  output logic [6:0] eye_width,

  // lock
  output logic       locked,
  output logic       lock_lost,

  // aligned word
  output logic [6:0] word,
  output logic [3:0] word_index
);

  localparam logic [2:0] ALIGN = 3'd1;
  localparam logic [2:0] SCAN  = 3'd2;
  localparam logic [2:0] LOCK  = 3'd3;

  logic [3:0] count;
  logic       at_header;
  logic       header_valid;
  logic       header_good;
  logic       previous_bit;
  logic       have_previous;

  assign at_header    = (count == 4'd0);
  assign header_valid = word_in[0] ^ word_in[1];
  assign header_good  = header_valid && (!have_previous || word_in[0] != previous_bit);

  // word count and header history
  logic [2:0] bit_position;
  logic [3:0] good_run;
  logic       word_slip;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count         <= '0;
      previous_bit  <= 1'b0;
      have_previous <= 1'b0;
      bit_position  <= '0;
      good_run      <= '0;
      aligned       <= 1'b0;
      alignwd       <= 1'b0;
    end else if (restart || align_reset) begin
      count         <= count + 1'b1;
      have_previous <= 1'b0;
      good_run      <= '0;
      aligned       <= 1'b0;
      alignwd       <= 1'b0;
    end else begin
      alignwd <= 1'b0;
      count   <= count + (word_slip ? 4'd2 : 4'd1);
      if (at_header) begin
        previous_bit  <= word_in[0];
        have_previous <= header_valid;
      end

      // Slip one bit on every bad header, and one word after every seventh
      // slip, because seven slips bring the IDDR71B back to its first boundary.
      // Ask for 16 good headers in a row. One bit off the boundary, bit 0 is
      // the header's second bit, which alternates as well, so a header there
      // passes with a chance of 1/2, and 8 in a row would let one lane in 256
      // train on the eye one UI away, which the delay line's end can cut short.
      if (phase == ALIGN && !aligned && at_header) begin
        if (header_good) begin
          good_run <= good_run + 1'b1;
          if (good_run == 4'd15) aligned <= 1'b1;
        end else begin
          good_run      <= '0;
          have_previous <= 1'b0;
          alignwd       <= 1'b1;
          bit_position  <= (bit_position == 3'd6) ? 3'd0 : bit_position + 1'b1;
        end
      end
    end
  end

  assign word_slip = phase == ALIGN && !aligned && at_header && !header_good && bit_position == 3'd6;

  // eye scan
  logic       tap_bad;
  logic [6:0] run_start;
  logic [6:0] run_length;
  logic [6:0] best_start;
  logic [6:0] target;

  assign centred = tap <= target;

  // The delay line and the gearbox take these at the first clock, so they
  // start at their reset values, as on the device.
  initial begin
    move_out = 1'b0;
    alignwd  = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      move_out   <= 1'b0;
      tap        <= '0;
      tap_bad    <= 1'b0;
      run_start  <= '0;
      run_length <= '0;
      best_start <= '0;
      eye_width  <= '0;
      target     <= '0;
    end else if (restart) begin
      tap_bad    <= 1'b0;
      run_length <= '0;
      eye_width  <= '0;
    end else begin
      // Register the target. It lags the scan by a clock, and centring
      // starts later than that.
      target <= best_start + {1'b0, eye_width[6:1]};

      // register MOVE, because DELAYF acts on its edge
      move_out <= (move && (!centering || !centred)) || eye_move;

      // follow the DELAYF tap
      if (!loadn)        tap <= '0;
      else if (move_out) tap <= direction ? tap - 1'b1 : tap + 1'b1;

      if (phase == SCAN) begin
        if (scan_check && at_header && !header_good) tap_bad <= 1'b1;
        if (scan_judge) begin
          tap_bad <= 1'b0;
          if (tap_bad) begin
            run_length <= '0;
          end else begin
            run_length <= run_length + 1'b1;
            if (run_length == '0) run_start <= scan_tap;
            if (run_length + 1'b1 > eye_width) begin
              eye_width  <= run_length + 1'b1;
              best_start <= (run_length == '0) ? scan_tap : run_start;
            end
          end
        end
      end
    end
  end

  // lock and its loss
  logic [6:0] lock_count;
  logic [5:0] window;
  logic [4:0] bad_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lock_count <= '0;
      locked     <= 1'b0;
      window     <= '0;
      bad_count  <= '0;
      lock_lost  <= 1'b0;
    end else if (restart || phase < LOCK) begin
      lock_count <= '0;
      locked     <= 1'b0;
      window     <= '0;
      bad_count  <= '0;
      lock_lost  <= 1'b0;
    end else if (at_header) begin
      if (phase == LOCK) begin
        lock_count <= header_good ? lock_count + {6'd0, !lock_count[6]} : '0;
        locked     <= lock_count[6];
      end else begin
        // count bad headers in windows of 64 blocks
        window <= window + 1'b1;
        if (window == 6'd63) bad_count <= {4'd0, !header_good};
        else if (!header_good) bad_count <= bad_count + 1'b1;
        if (bad_count == 5'd16) lock_lost <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    word       <= word_in;
    word_index <= count;
  end

endmodule
