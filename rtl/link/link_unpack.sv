// Frame unpacker

module link_unpack (
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_counters,

  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_ok,
  input  logic [7:0]          in_pointer,
  input  logic [127:0]        in_data,
  input  logic                flush,
  input  logic [15:0]         epoch,

  output tpa_pkg::core_word_t out,
  output logic [31:0]         lost_frames,
  output logic [31:0]         framing_errors
);

  // The parse takes three clocks. The first registers the word's lane flags
  // and, for every lane where a header may have begun in the word before, the
  // checks of its length. The second works out where each of those frames
  // ends and where the next header begins. The third only selects among the
  // answers with the one-hot lane of the header in flight, so the word-to-word
  // loop stays a few LUTs deep.

  // lane flags
  logic [15:0] nonzero;
  logic [15:0] marker;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      nonzero[i] = in_data[8*i +: 8] != 8'h00;
      marker[i]  = in_data[8*i +: 8] == tpa_pkg::HEADER_MARKER;
    end
  end

  // block position and frame pointer
  logic [3:0] block_word;
  logic [3:0] word_index;
  logic       armed;
  logic [3:0] target_word;
  logic [3:0] target_lane;
  logic       point;
  logic [3:0] point_lane;

  assign word_index = in_first ? 4'd0 : block_word + 1'b1;
  assign point      = in_ok && (in_first ? in_pointer[7:4] == 4'd0 : armed && word_index == target_word);
  assign point_lane = in_first ? in_pointer[3:0] : target_lane;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      block_word  <= '0;
      armed       <= 1'b0;
      target_word <= '0;
      target_lane <= '0;
    end else if (flush) begin
      armed <= 1'b0;
    end else if (in_valid) begin
      block_word <= word_index;
      if (in_first) begin
        armed       <= in_ok && in_pointer[7:4] != 4'hF;
        target_word <= in_pointer[7:4];
        target_lane <= in_pointer[3:0];
      end
      if (!in_ok) armed <= 1'b0;
    end
  end

  // Comparisons against small constants are written as tables, so that
  // synthesis makes single LUTs of them instead of carry chains.
  function automatic logic [255:0] at_most_table();
    logic [255:0] table_bits;
    for (int d = 0; d < 16; d++)
      for (int v = 0; v < 16; v++) table_bits[16*d + v] = v <= d;
    return table_bits;
  endfunction

  localparam logic [255:0] AT_MOST = at_most_table();

  function automatic logic at_most(input logic [3:0] limit, input logic [3:0] value);
    return AT_MOST[{limit, value}];
  endfunction

  // Find the lowest set lane in groups of four, which keeps the search two
  // or three LUTs deep where a lane-by-lane chain would take eight.
  function automatic logic [3:0] groups_of(input logic [15:0] bits);
    logic [3:0] any;
    for (int g = 0; g < 4; g++) any[g] = |bits[4*g +: 4];
    return any;
  endfunction

  function automatic logic [15:0] first_of(input logic [15:0] bits);
    logic [3:0]  any;
    logic [15:0] found;
    any = groups_of(bits);
    for (int j = 0; j < 16; j++) begin
      found[j] = bits[j];
      for (int k = 4 * (j / 4); k < j; k++) found[j] = found[j] && !bits[k];
      for (int g = 0; g < j / 4; g++) found[j] = found[j] && !any[g];
    end
    return found;
  endfunction

  function automatic logic [3:0] first_lane(input logic [15:0] bits);
    logic [2:0]      any;
    logic [1:0]      group;
    logic [3:0][1:0] low;
    for (int g = 0; g < 3; g++) any[g] = |bits[4*g +: 4];
    for (int g = 0; g < 4; g++)
      low[g] = bits[4*g] ? 2'd0 : bits[4*g + 1] ? 2'd1 : bits[4*g + 2] ? 2'd2 : 2'd3;
    group = any[0] ? 2'd0 : any[1] ? 2'd1 : any[2] ? 2'd2 : 2'd3;
    return {group, low[group]};
  endfunction

  function automatic logic [3:0] lane_of(input logic [15:0] one_hot);
    logic [3:0] lane;
    lane = '0;
    for (int j = 0; j < 16; j++) if (one_hot[j]) lane = lane | 4'(j);
    return lane;
  endfunction

  // lanes at or after a lane
  function automatic logic [15:0] from_lane(input logic [3:0] lane);
    logic [15:0] mask;
    for (int j = 0; j < 16; j++) mask[j] = at_most(4'(j), lane);
    return mask;
  endfunction

  // lanes past the end of a frame that started at a header lane
  function automatic logic [15:0] lanes_beyond(input logic [3:0] lane, input logic [3:0] low_length);
    logic [15:0] mask;
    // Keep this and bitwise. Verilator 5.046 crashes in its life pass under
    // --coverage-line when the right side of a && here calls at_most.
    for (int j = 0; j < 16; j++) mask[j] = (j >= lane) & at_most(4'(j - lane), low_length);
    return mask;
  endfunction

  // Register the word with its lane flags, the pointer lane and the length
  // fields of a header at every lane of the word before.
  logic         word_valid;
  logic         word_first;
  logic         word_ok;
  logic         word_flush;
  logic [15:0]  word_epoch;
  logic [127:0] word_data;
  logic [15:0]  word_nonzero;
  logic [15:0]  word_marker;
  logic         word_point;
  logic [15:0]  word_point_lane;
  logic [15:0]  word_point_from;

  logic [15:0]       word_good;
  logic [15:0]       word_short;
  logic [15:0]       word_two;
  logic [15:0]       word_bad_marker;
  logic [15:0]       word_bad_length;
  logic [15:0][3:0]  word_eof;
  logic [15:0][1:0]  word_carry;
  logic [15:0][15:0] word_beyond;

  logic [255:0]      window;
  logic [15:0][13:0] length;
  logic [15:0][3:0]  low;
  logic [15:0][9:0]  high;
  logic [15:0]       length_ok;
  logic [15:0]       carry_up;
  logic [15:0]       carry_down;
  logic [15:0][15:0] beyond;

  assign window = {in_data, word_data};

  // A frame of length L whose header starts at lane h of the previous word
  // ends before lane h + L of this word. With L = 16 high + low, the frame
  // ends in this word when high is zero and low <= 16 - h, or at h = 0 for
  // L = 16 exactly.
  always_comb begin
    for (int h = 0; h < 16; h++) begin
      length[h]     = {window[8*(h+2) +: 6], window[8*(h+3) +: 8]};
      low[h]        = 4'(length[h]);
      high[h]       = 10'(length[h] >> 4);
      length_ok[h]  = window[8*(h+2) + 6 +: 2] == 2'b00 && length[h] != 14'd0;
      carry_up[h]   = h != 0 && !at_most(4'(16 - h), low[h]);
      carry_down[h] = h == 0 && low[h] == 4'd0;

      // lanes after the frame's end, where the next header is searched
      beyond[h] = high[h] == 10'd0 ? lanes_beyond(4'(h), low[h]) : '0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_ok    <= 1'b0;
      word_flush <= 1'b0;
      word_epoch <= '0;
    end else begin
      word_valid <= in_valid;
      word_first <= in_first;
      word_ok    <= in_ok;
      word_flush <= flush;
      word_epoch <= epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      word_data       <= in_data;
      word_nonzero    <= nonzero;
      word_marker     <= marker;
      word_point      <= point;
      word_point_from <= from_lane(point_lane);
      for (int j = 0; j < 16; j++) word_point_lane[j] <= point_lane == 4'(j);

      for (int h = 0; h < 16; h++) begin
        word_good[h]       <= word_marker[h] && length_ok[h];
        word_short[h]      <= (high[h] == 10'd0 && !carry_up[h]) || (high[h] == 10'd1 && carry_down[h]);
        word_two[h]        <= (high[h] == 10'd0 && carry_up[h]) ||
                              (high[h] == 10'd1 && !carry_up[h] && !carry_down[h]) ||
                              (high[h] == 10'd2 && carry_down[h]);
        word_bad_marker[h] <= !word_marker[h];
        word_bad_length[h] <= word_marker[h] && !length_ok[h];
        word_eof[h]        <= low[h] + 4'(h - 1);
        word_carry[h]      <= carry_up[h] ? 2'b01 : carry_down[h] ? 2'b11 : 2'b00;
        word_beyond[h]     <= beyond[h];
      end
    end
  end

  // The header at a pointer must begin exactly there. A zero byte at the
  // pointer with a non-zero byte after it is a framing error, and a zero
  // byte with nothing after it leaves the search to the next word.
  logic [15:0] point_first;
  logic        point_here;
  logic        point_later;
  logic        point_go;
  logic [15:0] scan_first;

  assign point_first = word_point_lane & word_nonzero;
  assign point_here  = |point_first;
  assign point_later = |(word_nonzero & word_point_from);
  assign point_go    = word_point && (point_here || !point_later);
  assign scan_first  = first_of(word_nonzero);

  // answers for the next clock
  logic         a_valid;
  logic         a_first;
  logic         a_ok;
  logic         a_flush;
  logic [15:0]  a_epoch;
  logic [127:0] a_data;
  logic [127:0] a_previous;
  logic [15:0]  a_nonzero;
  logic [15:0]  a_marker;

  logic [15:0] a_point_next;
  logic [3:0]  a_point_lane;
  logic        a_point_scan;
  logic        a_point_go;
  logic        a_point_error;
  logic [15:0] a_scan_next;
  logic [3:0]  a_scan_lane;
  logic        a_scan_none;

  // answers for a header at each lane of the previous word
  logic [15:0]       a_start;
  logic [15:0]       a_finish;
  logic [15:0]       a_long;
  logic [15:0]       a_two;
  logic [15:0]       a_rescan;
  logic [15:0]       a_rehunt;
  logic [15:0]       a_resume;
  logic [15:0]       a_skip;
  logic [15:0]       a_bad_length;
  logic [15:0][15:0] a_follow;
  logic [15:0][3:0]  a_follow_lane;
  logic [15:0][15:0] a_mask;
  logic [15:0][3:0]  a_eof;
  logic [15:0][1:0]  a_carry;

  logic [15:0][15:0] follow;
  logic [15:0]       finish;
  logic [15:0]       resume;

  // A framing error found in this word belongs to the previous word's block
  // when its last byte lay there: a wrong marker, or a wrong length of a header
  // at lane 0. If this word opens a new block, its pointer can be taken now.
  always_comb begin
    for (int h = 0; h < 16; h++) begin
      follow[h] = first_of(word_nonzero & word_beyond[h]);
      finish[h] = word_good[h] && word_short[h];
      resume[h] = word_first && (word_bad_marker[h] || (h == 0 && word_bad_length[h]));
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_ok    <= 1'b0;
      a_flush <= 1'b0;
      a_epoch <= '0;
    end else begin
      a_valid <= word_valid;
      a_first <= word_first;
      a_ok    <= word_ok;
      a_flush <= word_flush;
      a_epoch <= word_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      a_data     <= word_data;
      a_previous <= a_data;
      a_nonzero  <= word_nonzero;
      a_marker   <= word_marker;

      a_point_next  <= word_point ? point_first : '0;
      a_point_lane  <= lane_of(word_point_lane);
      a_point_scan  <= word_point && !point_later;
      a_point_go    <= point_go;
      a_point_error <= word_point && !point_here && point_later;
      a_scan_next   <= scan_first;
      a_scan_lane   <= first_lane(word_nonzero);
      a_scan_none   <= word_nonzero == '0;

      for (int h = 0; h < 16; h++) begin
        a_start[h]      <= word_good[h];
        a_finish[h]     <= finish[h];
        a_long[h]       <= word_good[h] && !word_short[h];
        a_two[h]        <= word_good[h] && word_two[h];
        a_resume[h]     <= resume[h];
        a_bad_length[h] <= word_bad_length[h];
        a_eof[h]        <= word_eof[h];
        a_carry[h]      <= word_carry[h];

        // A header whose marker is wrong is only found out here, one word
        // late, so a word that opens a new block also acts as a hunting word.
        // An error inside this word's block skips the rest of the block.
        a_follow[h]      <= (finish[h] ? follow[h] : '0) | (resume[h] && word_point ? point_first : '0);
        a_follow_lane[h] <= finish[h] ? first_lane(word_nonzero & word_beyond[h]) : lane_of(word_point_lane);
        a_rescan[h]      <= (finish[h] && follow[h] == '0) || (resume[h] && word_point && !point_later);
        a_rehunt[h]      <= (word_bad_length[h] || word_bad_marker[h]) && !(resume[h] && point_go);
        a_skip[h]        <= (word_bad_length[h] || word_bad_marker[h]) && !resume[h] ||
                            (resume[h] && word_point && !point_go);

        a_mask[h] <= word_good[h] ? from_lane(4'(h)) & ~word_beyond[h] : '0;
      end
    end
  end

  // parse state
  logic         hunt;
  logic         scan;
  logic [15:0]  header;
  logic [3:0]   header_lane;
  logic         open;
  logic         last;
  logic         fresh;
  logic         skip;
  logic [9:0]   left;
  logic [3:0]   eof_lane;
  logic [15:0]  after;
  logic [1:0]   carry;
  logic [9:0]   length_high;
  logic [15:0]  prior_marker;

  // select the answers of the header in flight
  logic        take_start;
  logic        take_finish;
  logic        take_long;
  logic        take_two;
  logic        take_rescan;
  logic        take_rehunt;
  logic        take_skip;
  logic [15:0] take_follow;
  logic [3:0]  take_follow_lane;
  logic [15:0] take_mask;
  logic [3:0]  take_eof;
  logic [1:0]  take_carry;

  always_comb begin
    take_start       = |(header & a_start);
    take_finish      = |(header & a_finish);
    take_long        = |(header & a_long);
    take_two         = |(header & a_two);
    take_rescan      = |(header & a_rescan);
    take_rehunt      = |(header & a_rehunt);
    take_skip        = |(header & a_skip);
    take_follow      = '0;
    take_follow_lane = '0;
    take_mask        = '0;
    take_eof         = '0;
    take_carry       = '0;
    for (int h = 0; h < 16; h++) begin
      take_follow      = take_follow | (header[h] ? a_follow[h] : '0);
      take_follow_lane = take_follow_lane | (header[h] ? a_follow_lane[h] : '0);
      take_mask        = take_mask | (header[h] ? a_mask[h] : '0);
      take_eof         = take_eof | (header[h] ? a_eof[h] : '0);
      take_carry       = take_carry | (header[h] ? a_carry[h] : '0);
    end
  end

  // search the frame's last word after its end lane
  logic [15:0] tail_first;
  logic [3:0]  tail_lane;
  logic        ending;

  assign tail_first = first_of(a_nonzero & after);
  assign tail_lane  = first_lane(a_nonzero & after);
  assign ending     = open && last;

  // next state
  logic        word;
  logic [15:0] header_next;
  logic [3:0]  header_lane_next;
  logic        scan_next;
  logic        hunt_next;
  logic        hunt_ok;

  // After a framing error the receiver waits for the next block's pointer.
  assign hunt_ok = hunt && (!skip || a_first);

  assign word = a_valid && a_ok && !a_flush;

  always_comb begin
    header_next      = take_follow | (hunt_ok ? a_point_next : '0) | (scan ? a_scan_next : '0) |
                       (ending ? tail_first : '0);
    header_lane_next = take_follow_lane | (hunt_ok ? a_point_lane : '0) | (scan ? a_scan_lane : '0) |
                       (ending ? tail_lane : '0);
    scan_next        = take_rescan || (hunt_ok && a_point_scan) || (scan && a_scan_none) ||
                       (ending && tail_first == '0);
    hunt_next        = take_rehunt || (hunt && !(hunt_ok && a_point_go));
  end

  // header fields, wherever the header started
  //
  // The marker byte and the spare bits of the header are not read here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] header_bytes;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0]  length_field;
  logic [9:0]   words_field;

  assign header_bytes = 128'({a_data, a_previous} >> {header_lane, 3'b000});
  assign length_field = {header_bytes[21:16], header_bytes[31:24]};
  assign words_field  = length_high + {{8{carry[1]}}, carry};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hunt         <= 1'b1;
      scan         <= 1'b0;
      header       <= '0;
      header_lane  <= '0;
      open         <= 1'b0;
      last         <= 1'b0;
      fresh        <= 1'b0;
      skip         <= 1'b0;
      left         <= '0;
      eof_lane     <= '0;
      after        <= '0;
      carry        <= '0;
      length_high  <= '0;
      prior_marker <= '0;
    end else if (a_flush || (a_valid && !a_ok)) begin
      hunt   <= 1'b1;
      scan   <= 1'b0;
      header <= '0;
      open   <= 1'b0;
      last   <= 1'b0;
      fresh  <= 1'b0;
      skip   <= 1'b0;
    end else if (a_valid) begin
      hunt         <= hunt_next;
      scan         <= scan_next;
      header       <= header_next;
      header_lane  <= header_lane_next;
      prior_marker <= a_marker;
      fresh        <= 1'b0;
      skip         <= (skip && !a_first) || take_skip || (hunt_ok && a_point_error);

      // open a frame that runs past this word
      if (take_long) begin
        open        <= 1'b1;
        last        <= take_two;
        fresh       <= 1'b1;
        carry       <= take_carry;
        length_high <= length_field[13:4];
        eof_lane    <= take_eof;
        for (int j = 0; j < 16; j++) after[j] <= j != 0 && at_most(4'(j - 1), take_eof);
      end else if (open) begin
        // Load the word count one word late, to keep the header length's
        // select and the adder in separate cycles.
        open <= !last;
        if (fresh) begin
          left <= words_field - 10'd2;
          last <= words_field == 10'd2;
        end else begin
          left <= left - 1'b1;
          last <= left == 10'd1;
        end
      end
    end
  end

  // framing errors
  logic [1:0] error_count;
  logic       marker_error;
  logic       length_error;
  logic       pointer_error;

  assign marker_error  = (a_valid || a_flush) && |(header & ~prior_marker);
  assign length_error  = word && |(header & a_bad_length);
  assign pointer_error = word && (hunt_ok || |(header & a_resume)) && a_point_error;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) error_count <= '0;
    else     error_count <= 2'(marker_error || length_error) + 2'(pointer_error);
  end

  // core word
  tpa_pkg::frame_meta_t meta;

  always_comb begin
    meta.length    = length_field[13:0];
    meta.fcs_error = header_bytes[8];
    meta.fe_error  = header_bytes[9];
    meta.link_seq  = {header_bytes[39:32], header_bytes[47:40], header_bytes[55:48], header_bytes[63:56]};
    meta.rx_time   = {header_bytes[71:64], header_bytes[79:72], header_bytes[87:80], header_bytes[95:88],
                      header_bytes[103:96], header_bytes[111:104], header_bytes[119:112], header_bytes[127:120]};
    // Framing errors advance the epoch as dropped blocks do. Those still in
    // error_count have not reached framing_errors yet.
    meta.epoch     = a_epoch + framing_errors[15:0] + {14'd0, error_count};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out <= '0;
    end else begin
      out <= '0;
      if ((a_flush || (a_valid && !a_ok && a_first)) && open) begin
        // end the open frame with a link error and no byte
        out.valid      <= 1'b1;
        out.eof        <= 1'b1;
        out.link_error <= 1'b1;
      end else if (word && take_start) begin
        out.valid      <= 1'b1;
        out.data       <= a_data;
        out.byte_valid <= take_mask;
        out.sof        <= 1'b1;
        out.sof_lane   <= header_lane;
        out.eof        <= take_finish;
        out.eof_lane   <= take_finish ? take_eof : '0;
        out.meta       <= meta;
      end else if (word && open) begin
        out.valid      <= 1'b1;
        out.data       <= a_data;
        out.byte_valid <= last ? ~after : '1;
        out.eof        <= last;
        out.eof_lane   <= last ? eof_lane : '0;
      end
    end
  end

  // lost frames from the link frame sequence
  logic [31:0] last_sequence;
  logic [31:0] gap;
  logic        gap_valid;
  logic        have_sequence;

  always_ff @(posedge clk or posedge rst_counters) begin
    if (rst_counters) begin
      last_sequence  <= '0;
      have_sequence  <= 1'b0;
      gap            <= '0;
      gap_valid      <= 1'b0;
      lost_frames    <= '0;
      framing_errors <= '0;
    end else begin
      gap_valid <= out.sof && have_sequence;
      if (out.sof) begin
        last_sequence <= out.meta.link_seq;
        have_sequence <= 1'b1;
        gap           <= out.meta.link_seq + ~last_sequence;
      end
      // count forward gaps only, so a restarted front end adds nothing
      if (gap_valid && !gap[31]) lost_frames <= lost_frames + gap;
      framing_errors <= framing_errors + {30'd0, error_count};
    end
  end

endmodule
