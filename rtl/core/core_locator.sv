// Signature locator

module core_locator (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_byte_valid,
  input  logic         in_sof,
  input  logic [3:0]   in_sof_lane,
  input  logic         in_eof,
  input  logic         in_link_error,
  input  logic [13:0]  in_length,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_sof,
  output logic         out_eof,
  output logic         out_link_error,
  output logic [15:0]  out_pos,
  output logic         out_hit,
  output logic [13:0]  out_offset,
  output logic         out_version,
  output logic [15:0]  out_stream_id,
  output logic [31:0]  out_seq,
  output logic [35:0]  out_tx_time,
  output logic [15:0]  out_fill_end,
  output logic [15:0]  out_sum_end,
  output logic [30:0]  out_state
);

  // word in flight
  typedef struct packed {
    logic [127:0] data;
    logic         sof;
    logic         eof;
    logic         link_error;
    logic [15:0]  pos;
  } flow_t;

  // signature fields after the crossbar
  typedef struct packed {
    logic        version;
    logic [15:0] stream_id;
    logic [31:0] seq;
    logic [31:0] tx_time;
    logic [15:0] fill_length;
  } fields_t;

  typedef struct packed {
    logic        version;
    logic [15:0] stream_id;
    logic [31:0] seq;
    logic [35:0] tx_time;
  } signature_t;

  // PRBS31 rewind by a number of bits, row i gives the bits that form state bit i
  typedef logic [30:0][30:0] lfsr_map_t;

  function automatic lfsr_map_t rewind_map(int steps);
    lfsr_map_t current, previous;
    for (int i = 0; i < 31; i++) current[i] = 31'(1) << i;
    for (int s = 0; s < steps; s++) begin
      for (int i = 0; i < 30; i++) previous[i] = current[i+1];
      previous[30] = current[0] ^ current[28];
      current = previous;
    end
    return current;
  endfunction

  function automatic logic [30:0] apply_map(lfsr_map_t map, logic [30:0] state);
    logic [30:0] mapped;
    for (int i = 0; i < 31; i++) mapped[i] = ^(map[i] & state);
    return mapped;
  endfunction

  localparam logic [960:0] REWIND_64 = rewind_map(64);
  localparam logic [960:0] REWIND_32 = rewind_map(32);
  localparam logic [960:0] REWIND_16 = rewind_map(16);
  localparam logic [960:0] REWIND_8  = rewind_map(8);

  // register the input
  logic         s0_valid;
  logic [127:0] s0_data;
  logic [15:0]  s0_byte_valid;
  logic         s0_sof, s0_eof, s0_link_error;
  logic [3:0]   s0_sof_lane;
  logic [13:0]  s0_length;

  always_ff @(posedge clk or posedge rst)
    if (rst) s0_valid <= 1'b0;
    else     s0_valid <= in_valid;

  always_ff @(posedge clk) begin
    s0_data       <= in_data;
    s0_byte_valid <= in_byte_valid;
    s0_sof        <= in_sof;
    s0_eof        <= in_eof;
    s0_link_error <= in_link_error;
    s0_sof_lane   <= in_sof_lane;
    s0_length     <= in_length;
  end

  // hold the last word until its successor completes the window
  logic         hold_valid;
  flow_t        hold;
  logic [15:0]  hold_byte_valid;
  logic [15:0]  hold_room;

  logic in_frame, accept, flush, emit;
  assign in_frame = hold_valid && !hold.eof;
  assign accept   = s0_valid && (s0_sof || in_frame);
  assign flush    = hold_valid && hold.eof && !accept;
  assign emit     = hold_valid && (accept || hold.eof);

  always_ff @(posedge clk or posedge rst)
    if (rst)         hold_valid <= 1'b0;
    else if (accept) hold_valid <= 1'b1;
    else if (flush)  hold_valid <= 1'b0;

  // room is length - 22 - pos, so lane l fits a signature of fill F when F <= room - l
  always_ff @(posedge clk)
    if (accept) begin
      hold.data       <= s0_data;
      hold.sof        <= s0_sof;
      hold.eof        <= s0_eof;
      hold.link_error <= s0_link_error;
      hold_byte_valid <= s0_byte_valid;
      if (s0_sof) begin
        hold.pos  <= -16'({12'd0, s0_sof_lane});
        hold_room <= 16'({2'b00, s0_length}) - 16'd22 + 16'({12'd0, s0_sof_lane});
      end else begin
        hold.pos  <= hold.pos + 16'd16;
        hold_room <= hold_room - 16'd16;
      end
    end

  // emit the held word with the head of its successor
  logic         s1_valid;
  flow_t        s1;
  logic [15:0]  s1_byte_valid;
  logic [15:0]  s1_room;
  logic [119:0] s1_next;
  logic [14:0]  s1_next_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) s1_valid <= 1'b0;
    else     s1_valid <= emit;

  // A start of frame while a frame is still open closes the open frame with a link
  // error, so every frame start gives exactly one result.
  always_ff @(posedge clk) begin
    s1               <= hold;
    s1.eof           <= hold.eof || (accept && s0_sof);
    s1.link_error    <= hold.link_error || (accept && s0_sof && !hold.eof);
    s1_byte_valid    <= hold_byte_valid;
    s1_room          <= hold_room;
    s1_next          <= s0_data[119:0];
    s1_next_valid    <= accept && !s0_sof ? s0_byte_valid[14:0] : 15'd0;
  end

  // match the magic and take the fill length at every lane
  //
  // A window at lane 0 lies in the held word alone, so only the others need the
  // next word to continue the same frame.
  logic [31:0][7:0] window;
  logic [15:0]      next_covers;
  assign window      = {8'd0, s1_next, s1.data};
  assign next_covers = {s1_next_valid, 1'b1};

  function automatic logic [7:0] window_byte(logic [31:0][7:0] bytes, int lane, int index);
    return bytes[lane + index];
  endfunction

  // either magic, 7A5C1E01 or 7A5C1E02, whose last byte has bits 7 to 2 clear
  // and bits 1 and 0 different
  function automatic logic magic_at(logic [31:0][7:0] bytes, int lane);
    logic [7:0] last;
    last = bytes[lane + 3];
    return {bytes[lane], bytes[lane + 1], bytes[lane + 2]} == tpa_pkg::MAGIC_V1[31:8] &&
           last[7:2] == 6'd0 && last[1] != last[0];
  endfunction

  logic         s2_valid;
  flow_t        s2;
  logic [31:0][7:0] s2_window;
  logic [27:0]  s2_magic;
  logic [15:0]  s2_even, s2_inside;
  logic [15:0][15:0] s2_room, s2_fill_length;

  always_ff @(posedge clk or posedge rst)
    if (rst) s2_valid <= 1'b0;
    else     s2_valid <= s1_valid;

  always_ff @(posedge clk) begin
    s2        <= s1;
    s2_window <= window;
    for (int lane = 0; lane < 28; lane++)
      s2_magic[lane] <= magic_at(window, lane);
    for (int lane = 0; lane < 16; lane++) begin
      s2_even[lane]  <= !1'(window_byte(window, lane, 15));
      s2_inside[lane] <= s1_byte_valid[lane] && (lane == 0 ? s1_byte_valid[15] : !s1.eof && next_covers[lane]);
      s2_room[lane]  <= s1_room - 16'(lane);
      s2_fill_length[lane] <= {window_byte(window, lane, 14), window_byte(window, lane, 15)};
    end
  end

  // accept lanes whose fill and checksum end ahead of the FCS
  //
  // A lane with another magic 4 to 12 bytes on is passed over, so that a header
  // field holding a magic does not read the true magic's bytes as its fill
  // length. Magics up to lane 27 lie in the window, and lanes past 15 are only
  // used here.
  logic         s3_valid;
  flow_t        s3;
  logic [31:0][7:0] s3_window;
  logic [15:0]  s3_accept;

  always_ff @(posedge clk or posedge rst)
    if (rst) s3_valid <= 1'b0;
    else     s3_valid <= s2_valid;

  function automatic logic fits(input logic [15:0] room, input logic [15:0] fill_length);
    return $signed({room[15], room}) >= $signed({1'b0, fill_length});
  endfunction

  always_ff @(posedge clk) begin
    s3        <= s2;
    s3_window <= s2_window;
    for (int lane = 0; lane < 16; lane++) begin
      s3_accept[lane] <= s2_magic[lane] && !(|s2_magic[lane + 4 +: 9]) && s2_even[lane] && s2_inside[lane] &&
                         fits(s2_room[lane], s2_fill_length[lane]);
    end
  end

  // take the lowest accepted lane of the first window that has one
  logic found, found_before, s3_any;
  logic [15:0] lowest;
  logic [3:0]  lowest_lane;

  assign found_before = found && !s3.sof;
  assign s3_any       = |s3_accept;

  always_comb begin
    lowest      = '0;
    lowest_lane = '0;
    for (int lane = 15; lane >= 0; lane--)
      if (s3_accept[lane]) begin
        lowest      = 16'd1 << lane;
        lowest_lane = 4'(lane);
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)           found <= 1'b0;
    else if (s3_valid) found <= found_before || s3_any;

  logic         s4_valid;
  flow_t        s4;
  logic [31:0][7:0] s4_window;
  logic         s4_hit;
  logic [15:0]  s4_select;
  logic [3:0]   s4_lane;

  always_ff @(posedge clk or posedge rst)
    if (rst) s4_valid <= 1'b0;
    else     s4_valid <= s3_valid;

  always_ff @(posedge clk) begin
    s4        <= s3;
    s4_window <= s3_window;
    s4_hit    <= s3_valid && s3_any && !found_before;
    s4_select <= found_before ? 16'd0 : lowest;
    s4_lane   <= lowest_lane;
  end

  // gather the fields of the selected lane, eight lanes per half
  function automatic fields_t lane_fields(logic [31:0][7:0] bytes, int lane);
    fields_t f;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] last;
    /* verilator lint_on UNUSEDSIGNAL */
    last          = bytes[lane+3];
    f.version     = last[1];
    f.stream_id   = {bytes[lane+4], bytes[lane+5]};
    f.seq         = {bytes[lane+6], bytes[lane+7], bytes[lane+8], bytes[lane+9]};
    f.tx_time     = {bytes[lane+10], bytes[lane+11], bytes[lane+12], bytes[lane+13]};
    f.fill_length = {bytes[lane+14], bytes[lane+15]};
    return f;
  endfunction

  logic         s5_valid;
  flow_t        s5;
  logic         s5_hit;
  logic [3:0]   s5_lane;
  fields_t      s5_half [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) s5_valid <= 1'b0;
    else     s5_valid <= s4_valid;

  always_ff @(posedge clk) begin
    s5      <= s4;
    s5_hit  <= s4_hit;
    s5_lane <= s4_lane;
    for (int half = 0; half < 2; half++) begin
      fields_t gathered;
      gathered = '0;
      for (int lane = 8 * half; lane < 8 * half + 8; lane++)
        gathered = gathered | (s4_select[lane] ? lane_fields(s4_window, lane) : '0);
      s5_half[half] <= gathered;
    end
  end

  // merge the halves and find the offset
  logic         s6_valid;
  flow_t        s6;
  logic         s6_hit;
  logic [3:0]   s6_lane;
  fields_t      s6_fields;
  logic [15:0]  s6_offset;
  logic [30:0]  s6_seed;

  always_ff @(posedge clk or posedge rst)
    if (rst) s6_valid <= 1'b0;
    else     s6_valid <= s5_valid;

  always_ff @(posedge clk) begin
    fields_t merged;
    merged    = s5_half[0] | s5_half[1];
    s6        <= s5;
    s6_hit    <= s5_hit;
    s6_lane   <= s5_lane;
    s6_fields <= merged;
    s6_offset <= s5.pos + 16'({12'd0, s5_lane});
    s6_seed   <= {1'b1, merged.stream_id[13:0] ^ merged.seq[29:16], merged.seq[15:0]};
  end

  // split bytes 4 and 5 of version 2 into stream ID and transmit time 35:32
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic signature_t split_fields(fields_t f);
    signature_t split;
    split.version   = f.version;
    split.stream_id = f.version ? {4'd0, f.stream_id[11:0]} : f.stream_id;
    split.seq       = f.seq;
    split.tx_time   = {f.version ? f.stream_id[15:12] : 4'd0, f.tx_time};
    return split;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // find the fill ends and rewind the seed to the word's lane 0
  //
  // The verifier compares a whole word at once, so it starts from the PRBS state
  // 8 * lane bits ahead of the fill, where lane 0 of the first fill word sits.
  logic         s7_valid;
  flow_t        s7;
  logic         s7_hit;
  logic [2:0]   s7_lane;
  signature_t   s7_fields;
  logic [13:0]  s7_offset;
  logic [15:0]  s7_fill_end, s7_sum_end;
  logic [30:0]  s7_state;

  always_ff @(posedge clk or posedge rst)
    if (rst) s7_valid <= 1'b0;
    else     s7_valid <= s6_valid;

  always_ff @(posedge clk) begin
    s7          <= s6;
    s7_hit      <= s6_hit;
    s7_lane     <= s6_lane[2:0];
    s7_fields   <= split_fields(s6_fields);
    s7_offset   <= s6_offset[13:0];
    s7_fill_end <= s6_offset + 16'd16 + s6_fields.fill_length;
    s7_sum_end  <= s6_offset + 16'd18 + s6_fields.fill_length;
    s7_state    <= s6_lane[3] ? apply_map(REWIND_64, s6_seed) : s6_seed;
  end

  logic         s8_valid;
  flow_t        s8;
  logic         s8_hit;
  logic [1:0]   s8_lane;
  signature_t   s8_fields;
  logic [13:0]  s8_offset;
  logic [15:0]  s8_fill_end, s8_sum_end;
  logic [30:0]  s8_state;

  always_ff @(posedge clk or posedge rst)
    if (rst) s8_valid <= 1'b0;
    else     s8_valid <= s7_valid;

  always_ff @(posedge clk) begin
    s8          <= s7;
    s8_hit      <= s7_hit;
    s8_lane     <= s7_lane[1:0];
    s8_fields   <= s7_fields;
    s8_offset   <= s7_offset;
    s8_fill_end <= s7_fill_end;
    s8_sum_end  <= s7_sum_end;
    s8_state    <= s7_lane[2] ? apply_map(REWIND_32, s7_state) : s7_state;
  end

  logic         s9_valid;
  flow_t        s9;
  logic         s9_hit;
  logic         s9_lane;
  signature_t   s9_fields;
  logic [13:0]  s9_offset;
  logic [15:0]  s9_fill_end, s9_sum_end;
  logic [30:0]  s9_state;

  always_ff @(posedge clk or posedge rst)
    if (rst) s9_valid <= 1'b0;
    else     s9_valid <= s8_valid;

  always_ff @(posedge clk) begin
    s9          <= s8;
    s9_hit      <= s8_hit;
    s9_lane     <= s8_lane[0];
    s9_fields   <= s8_fields;
    s9_offset   <= s8_offset;
    s9_fill_end <= s8_fill_end;
    s9_sum_end  <= s8_sum_end;
    s9_state    <= s8_lane[1] ? apply_map(REWIND_16, s8_state) : s8_state;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) out_valid <= 1'b0;
    else     out_valid <= s9_valid;

  always_ff @(posedge clk) begin
    out_data       <= s9.data;
    out_sof        <= s9.sof;
    out_eof        <= s9.eof;
    out_link_error <= s9.link_error;
    out_pos        <= s9.pos;
    out_hit        <= s9_hit;
    out_offset     <= s9_offset;
    out_version    <= s9_fields.version;
    out_stream_id  <= s9_fields.stream_id;
    out_seq        <= s9_fields.seq;
    out_tx_time    <= s9_fields.tx_time;
    out_fill_end   <= s9_fill_end;
    out_sum_end    <= s9_sum_end;
    out_state      <= s9_lane ? apply_map(REWIND_8, s9_state) : s9_state;
  end

endmodule
