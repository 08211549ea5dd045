// Fill and checksum verifier

module core_verifier (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_sof,
  input  logic         in_eof,
  input  logic         in_link_error,
  input  logic [15:0]  in_pos,
  input  logic         in_hit,
  input  logic [13:0]  in_offset,
  input  logic         in_version,
  input  logic [15:0]  in_stream_id,
  input  logic [31:0]  in_seq,
  input  logic [35:0]  in_tx_time,
  input  logic [15:0]  in_fill_end,
  input  logic [15:0]  in_sum_end,
  input  logic [30:0]  in_state,

  output logic         out_done,
  output logic         out_link_error,
  output logic         out_found,
  output logic         out_fill_ok,
  output logic         out_sum_ok,
  output logic [13:0]  out_offset,
  output logic         out_version,
  output logic [15:0]  out_stream_id,
  output logic [31:0]  out_seq,
  output logic [35:0]  out_tx_time
);

  typedef struct packed {
    logic [13:0] offset;
    logic        version;
    logic [15:0] stream_id;
    logic [31:0] seq;
    logic [35:0] tx_time;
  } signature_t;

  // flags that travel with every word
  typedef struct packed {
    logic       sof;
    logic       eof;
    logic       link_error;
    logic       found;
    signature_t signature;
  } tag_t;

  typedef struct packed {
    logic       link_error;
    logic       found;
    signature_t signature;
  } end_tag_t;

  // PRBS31 maps, row i gives the state bits that form result bit i
  typedef logic [30:0][30:0] lfsr_map_t;
  typedef logic [127:0][30:0] output_map_t;

  function automatic lfsr_map_t advance_map(int steps);
    lfsr_map_t current, next;
    for (int i = 0; i < 31; i++) current[i] = 31'(1) << i;
    for (int s = 0; s < steps; s++) begin
      next[0] = current[30] ^ current[27];
      for (int i = 1; i < 31; i++) next[i] = current[i-1];
      current = next;
    end
    return current;
  endfunction

  // Output bit k of a word lands in lane k / 8, most significant bit first.
  function automatic output_map_t word_map();
    output_map_t bits;
    lfsr_map_t current;
    current = advance_map(0);
    for (int k = 0; k < 128; k++) begin
      bits[8 * (k / 8) + 7 - k % 8] = current[30];
      current = {current[29:0], current[30] ^ current[27]};
    end
    return bits;
  endfunction

  // Icarus builds no packed two-dimensional parameter, so the maps are kept
  // flat, 31 bits a row.
  localparam logic [960:0]  ADVANCE_128 = advance_map(128);
  localparam logic [3967:0] WORD_BITS   = word_map();

  // keep the signature of the open frame
  logic         found;
  signature_t   frame_signature;
  logic [13:0]  frame_offset;
  logic [15:0]  frame_fill_end, frame_sum_end;

  logic         found_now, prbs_word;
  signature_t   signature_now;
  logic [15:0]  fill_end_now, sum_end_now, offset_now;

  assign found_now     = in_hit || (found && !in_sof);
  assign prbs_word     = found && !in_sof && !in_hit;
  assign signature_now = in_hit ? {in_offset, in_version, in_stream_id, in_seq, in_tx_time} : frame_signature;
  assign offset_now    = {2'b00, in_hit ? in_offset : frame_offset};
  assign fill_end_now  = in_hit ? in_fill_end : frame_fill_end;
  assign sum_end_now   = in_hit ? in_sum_end : frame_sum_end;

  always_ff @(posedge clk or posedge rst)
    if (rst)           found <= 1'b0;
    else if (in_valid) found <= found_now;

  always_ff @(posedge clk)
    if (in_valid && in_hit) begin
      frame_signature <= {in_offset, in_version, in_stream_id, in_seq, in_tx_time};
      frame_offset    <= in_offset;
      frame_fill_end  <= in_fill_end;
      frame_sum_end   <= in_sum_end;
    end

  // step the PRBS one word per fill word
  logic [30:0] state;

  always_ff @(posedge clk)
    if (in_valid && in_hit)
      state <= in_state;
    else if (in_valid && prbs_word)
      for (int i = 0; i < 31; i++) state[i] <= ^(ADVANCE_128[31*i +: 31] & state);

  // expand the word and place the region bounds relative to lane 0
  logic         v1_valid;
  tag_t         v1_tag;
  logic [127:0] v1_data, v1_expected;
  logic [15:0]  v1_sum_first, v1_sum_last, v1_fill_first, v1_fill_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) v1_valid <= 1'b0;
    else     v1_valid <= in_valid;

  always_ff @(posedge clk) begin
    v1_tag        <= {in_sof, in_eof, in_link_error, found_now, signature_now};
    v1_data       <= in_data;
    for (int i = 0; i < 128; i++) v1_expected[i] <= ^(WORD_BITS[31*i +: 31] & state);
    v1_sum_first  <= offset_now - in_pos;
    v1_sum_last   <= sum_end_now - in_pos;
    v1_fill_first <= offset_now + 16'd16 - in_pos;
    v1_fill_last  <= fill_end_now - in_pos;
  end

  // lanes at or above a signed bound, and lanes below one
  function automatic logic [15:0] lanes_from(logic [15:0] first);
    if (first[15])              return 16'hFFFF;
    else if (|first[14:4])      return 16'h0000;
    else                        return 16'hFFFF << first[3:0];
  endfunction

  function automatic logic [15:0] lanes_below(logic [15:0] last);
    if (last[15])               return 16'h0000;
    else if (|last[14:4])       return 16'hFFFF;
    else                        return ~(16'hFFFF << last[3:0]);
  endfunction

  // find lane masks and fill mismatches
  logic         v2_valid;
  tag_t         v2_tag;
  logic [127:0] v2_data;
  logic [15:0]  v2_sum_mask, v2_fill_mask, v2_mismatch;

  always_ff @(posedge clk or posedge rst)
    if (rst) v2_valid <= 1'b0;
    else     v2_valid <= v1_valid;

  always_ff @(posedge clk) begin
    v2_tag       <= v1_tag;
    v2_data      <= v1_data;
    v2_sum_mask  <= v1_tag.found ? lanes_from(v1_sum_first) & lanes_below(v1_sum_last) : 16'd0;
    v2_fill_mask <= v1_tag.found ? lanes_from(v1_fill_first) & lanes_below(v1_fill_last) : 16'd0;
    for (int lane = 0; lane < 16; lane++)
      v2_mismatch[lane] <= v1_data[8*lane +: 8] != v1_expected[8*lane +: 8];
  end

  // sum the masked lane pairs
  //
  // Lane 2m is the high byte of each pair. When the signature starts at an odd
  // lane every byte sits in the other half of its pair, which multiplies the sum
  // by 256 modulo FFFF and leaves a sum of FFFF unchanged, so no swap is needed.
  logic         v3_valid;
  tag_t         v3_tag;
  logic         v3_fill_bad;
  logic [3:0][16:0] v3_sum;

  always_ff @(posedge clk or posedge rst)
    if (rst) v3_valid <= 1'b0;
    else     v3_valid <= v2_valid;

  always_ff @(posedge clk) begin
    logic [7:0][15:0] pairs;
    for (int pair = 0; pair < 8; pair++)
      pairs[pair] = {v2_sum_mask[2*pair]   ? v2_data[16*pair +: 8]     : 8'd0,
                     v2_sum_mask[2*pair+1] ? v2_data[16*pair+8 +: 8]   : 8'd0};
    v3_tag      <= v2_tag;
    v3_fill_bad <= |(v2_mismatch & v2_fill_mask);
    for (int i = 0; i < 4; i++)
      v3_sum[i] <= {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
  end

  logic         v4_valid;
  tag_t         v4_tag;
  logic         v4_fill_bad;
  logic [1:0][17:0] v4_sum;

  always_ff @(posedge clk or posedge rst)
    if (rst) v4_valid <= 1'b0;
    else     v4_valid <= v3_valid;

  always_ff @(posedge clk) begin
    v4_tag      <= v3_tag;
    v4_fill_bad <= v3_fill_bad;
    for (int i = 0; i < 2; i++)
      v4_sum[i] <= {1'b0, v3_sum[2*i]} + {1'b0, v3_sum[2*i+1]};
  end

  logic         v5_valid;
  tag_t         v5_tag;
  logic         v5_fill_bad;
  logic [18:0]  v5_sum;

  always_ff @(posedge clk or posedge rst)
    if (rst) v5_valid <= 1'b0;
    else     v5_valid <= v4_valid;

  always_ff @(posedge clk) begin
    v5_tag      <= v4_tag;
    v5_fill_bad <= v4_fill_bad;
    v5_sum      <= {1'b0, v4_sum[0]} + {1'b0, v4_sum[1]};
  end

  // accumulate over the frame
  //
  // A frame of 16,383 bytes sums at most 8,192 pairs, so 32 bits never carry out
  // and the end-around carries are folded once at the frame end.
  logic [31:0] total, total_now;
  logic        fill_bad, fill_bad_now;

  assign total_now    = (v5_tag.sof ? 32'd0 : total) + 32'(v5_sum);
  assign fill_bad_now = (v5_tag.sof ? 1'b0 : fill_bad) || v5_fill_bad;

  always_ff @(posedge clk)
    if (v5_valid) begin
      total    <= total_now;
      fill_bad <= fill_bad_now;
    end

  logic         v6_done;
  end_tag_t     v6_tag;
  logic         v6_fill_bad;
  logic [31:0]  v6_total;

  always_ff @(posedge clk or posedge rst)
    if (rst) v6_done <= 1'b0;
    else     v6_done <= v5_valid && v5_tag.eof;

  always_ff @(posedge clk) begin
    v6_tag      <= {v5_tag.link_error, v5_tag.found, v5_tag.signature};
    v6_fill_bad <= fill_bad_now;
    v6_total    <= total_now;
  end

  // fold the end-around carries
  logic         v7_done;
  end_tag_t     v7_tag;
  logic         v7_fill_bad;
  logic [16:0]  v7_folded;

  always_ff @(posedge clk or posedge rst)
    if (rst) v7_done <= 1'b0;
    else     v7_done <= v6_done;

  always_ff @(posedge clk) begin
    v7_tag      <= v6_tag;
    v7_fill_bad <= v6_fill_bad;
    v7_folded   <= {1'b0, v6_total[31:16]} + {1'b0, v6_total[15:0]};
  end

  // A folded sum of FFFF, or of 1FFFE before its last carry, is a good checksum.
  always_ff @(posedge clk or posedge rst)
    if (rst) out_done <= 1'b0;
    else     out_done <= v7_done;

  always_ff @(posedge clk) begin
    out_link_error <= v7_tag.link_error;
    out_found      <= v7_tag.found;
    out_fill_ok    <= !v7_fill_bad;
    out_sum_ok     <= v7_folded == 17'h0FFFF || v7_folded == 17'h1FFFE;
    out_offset     <= v7_tag.signature.offset;
    out_version    <= v7_tag.signature.version;
    out_stream_id  <= v7_tag.signature.stream_id;
    out_seq        <= v7_tag.signature.seq;
    out_tx_time    <= v7_tag.signature.tx_time;
  end

endmodule
