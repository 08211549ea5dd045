// Stream record access

module host_stream #(
  parameter bit UPGRADE = 1'b0,
  parameter int TIMEOUT = 65536
) (
  // register bus, STREAM_CMD to RECORD
  input  logic                    clk_reg,
  input  logic                    rst_reg,
  input  logic                    bus_req,
  input  logic                    bus_we,
  input  logic [8:0]              bus_addr,
  // reserved STREAM_CMD bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    bus_ack,
  output logic [31:0]             bus_rdata,

  // tracker ports
  input  logic                    clk_track,
  input  logic                    rst_track,
  output logic                    a_op_valid,
  input  logic                    a_op_ready,
  output logic [3:0]              a_op_code,
  output logic [10:0]             a_op_stream,
  input  logic                    a_reply_valid,
  input  tpa_pkg::stream_record_t a_reply_record,
  input  logic [5:0]              a_reply_pending,
  input  logic                    a_reply_empty,
  input  logic [7:0][26:0]        a_reply_bins,
  output logic                    b_op_valid,
  input  logic                    b_op_ready,
  output logic [3:0]              b_op_code,
  output logic [10:0]             b_op_stream,
  input  logic                    b_reply_valid,
  input  tpa_pkg::stream_record_t b_reply_record,
  input  logic [5:0]              b_reply_pending,
  input  logic                    b_reply_empty,
  input  logic [7:0][26:0]        b_reply_bins
);

  localparam logic [3:0] OP_CLEAR_ALL = 4'd3;

  // The operation crosses by a four-phase handshake on levels. req is high
  // with the command held beside it, and ack rises once the reply is in the
  // record buffer. The tracker half is reset by either domain's reset and
  // then waits to see req low before it takes a request.
  logic [3:0]  hold_op;
  logic        hold_port;
  logic [10:0] hold_stream;
  logic        rst_half;

  // start the levels that cross at their reset values, as the device does
  /* verilator lint_off PROCASSINIT */
  logic req        = 1'b0;
  logic ack        = 1'b0;
  logic half_ready = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // bus side
  typedef enum logic [1:0] {BUS_IDLE, BUS_BUSY, BUS_CLOSING} bus_state_t;

  bus_state_t  bus_state;
  logic        ack_meta;
  logic        ack_seen;
  logic        ready_seen;
  logic        finished;
  logic        failed;
  logic [16:0] timer;
  logic        command;
  logic [3:0]  cmd_op;
  logic        read_pending;
  logic        read_record;
  logic [31:0] record_q;

  // A reset of this side sets both ack stages, so it closes only after it
  // has seen the tracker half drop ack.
  sync_bit #(.STAGES(1), .RESET_VALUE(1'b1)) ack_sync_1 (.clk(clk_reg), .rst(rst_reg), .d(ack), .q(ack_meta));
  sync_bit #(.STAGES(1), .RESET_VALUE(1'b1)) ack_sync_2 (.clk(clk_reg), .rst(rst_reg), .d(ack_meta), .q(ack_seen));
  sync_bit ready_sync (.clk(clk_reg), .rst(rst_reg), .d(half_ready), .q(ready_seen));

  assign cmd_op  = bus_wdata[31:28];
  assign command = bus_req && bus_we && !bus_addr[8] && bus_addr[7:2] == 6'd0 &&
                   cmd_op >= 4'd1 && cmd_op <= 4'd3;

  // A command written while busy is discarded, and one written while the
  // tracker half is not ready ends at once with the error bit. The timeout
  // is longer than any answer of a running tracker.
  always_ff @(posedge clk_reg or posedge rst_reg) begin
    if (rst_reg) begin
      bus_state <= BUS_CLOSING;
      req       <= 1'b0;
      finished  <= 1'b0;
      failed    <= 1'b0;
      timer     <= '0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (command && !ready_seen) begin
            finished <= 1'b1;
            failed   <= 1'b1;
          end else if (command) begin
            req       <= 1'b1;
            finished  <= 1'b0;
            failed    <= 1'b0;
            timer     <= '0;
            bus_state <= BUS_BUSY;
          end
        end
        BUS_BUSY: begin
          timer <= timer + 1'b1;
          if (ack_seen) begin
            req       <= 1'b0;
            finished  <= 1'b1;
            bus_state <= BUS_CLOSING;
          end else if (timer == 17'(TIMEOUT - 1)) begin
            req       <= 1'b0;
            finished  <= 1'b1;
            failed    <= 1'b1;
            bus_state <= BUS_CLOSING;
          end
        end
        default: begin
          if (!ack_meta && !ack_seen && ready_seen) bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (bus_state == BUS_IDLE && command && ready_seen) begin
      hold_op     <= cmd_op;
      hold_port   <= bus_wdata[16];
      hold_stream <= bus_wdata[10:0];
    end
  end

  // registers and record buffer, answered two cycles after the request
  (* ram_style = "block" *) logic [31:0] record_buffer [32];

  always_ff @(posedge clk_reg) record_q <= record_buffer[bus_addr[6:2]];

  // start the answer at its reset value for the sequencer's first clock
  initial bus_ack = 1'b0;

  always_ff @(posedge clk_reg or posedge rst_reg) begin
    if (rst_reg) begin
      read_pending <= 1'b0;
      read_record  <= 1'b0;
      bus_ack      <= 1'b0;
      bus_rdata    <= '0;
    end else begin
      read_pending <= bus_req;
      read_record  <= bus_req && !bus_we && bus_addr[8] && !bus_addr[7];
      bus_ack      <= read_pending;
      bus_rdata    <= '0;
      if (read_record) begin
        bus_rdata <= record_q;
      end else if (read_pending && !bus_we && bus_addr == 9'h004) begin
        bus_rdata <= {29'h0, failed, finished, bus_state != BUS_IDLE};
      end
    end
  end

  // tracker side
  typedef enum logic [2:0] {WAIT_LOW, IDLE, OFFER, REPLY, WRITE, REPLIED} track_state_t;

  logic         req_seen;
  track_state_t state;
  logic [3:0]   op;
  logic [3:0]   a_op, b_op;
  logic [4:0]   index;
  logic         finish;

  reset_sync half_reset_sync (.clk(clk_track), .rst_in(rst_track || rst_reg), .rst(rst_half));

  sync_bit #(.RESET_VALUE(1'b1)) req_sync (.clk(clk_track), .rst(rst_half), .d(req), .q(req_seen));

  // capture the reply, cleared outside its cycle so that the two ports'
  // captures can be ORed into the record chain
  tpa_pkg::stream_record_t a_record_q, b_record_q;
  logic [5:0]              a_pending_q, b_pending_q;
  logic                    a_full_q, b_full_q;
  logic [7:0][26:0]        a_bins_q, b_bins_q;
  logic                    a_valid_q, b_valid_q;

  always_ff @(posedge clk_track) begin
    a_valid_q   <= a_reply_valid;
    b_valid_q   <= b_reply_valid;
    a_record_q  <= a_reply_valid ? a_reply_record : '0;
    b_record_q  <= b_reply_valid ? b_reply_record : '0;
    a_pending_q <= a_reply_valid ? a_reply_pending : '0;
    b_pending_q <= b_reply_valid ? b_reply_pending : '0;
    a_full_q    <= a_reply_valid && !a_reply_empty;
    b_full_q    <= b_reply_valid && !b_reply_empty;
    a_bins_q    <= (UPGRADE && a_reply_valid) ? a_reply_bins : '0;
    b_bins_q    <= (UPGRADE && b_reply_valid) ? b_reply_bins : '0;
  end

  // record words in buffer order
  function automatic logic [31:0][31:0] pack(input tpa_pkg::stream_record_t record,
                                             input logic [5:0] pending, input logic full,
                                             input logic [7:0][26:0] histogram);
    logic [31:0][31:0] words;
    words      = '0;
    words[0]   = record.frames[31:0];
    words[1]   = {24'h0, record.frames[39:32]};
    words[2]   = record.bytes[31:0];
    words[3]   = {16'h0, record.bytes[47:32]};
    words[4]   = record.lost;
    words[5]   = record.duplicate;
    words[6]   = record.reordered;
    words[7]   = {record.resyncs, record.late};
    words[8]   = {16'h0, record.latency_error};
    words[9]   = record.latency_min;
    words[10]  = record.latency_max;
    words[11]  = record.latency_sum[31:0];
    words[12]  = {8'h0, record.latency_sum[55:32]};
    words[13]  = record.jitter;
    words[14]  = record.highest;
    words[15]  = record.window;
    words[16]  = {26'h0, pending};
    words[17]  = record.last_transit;
    words[18]  = {record.generation, 3'h0, record.candidate_ok, 2'h0, record.depth, record.epoch};
    words[19]  = record.candidate;
    words[20]  = {31'h0, full};
    for (int i = 0; i < 8; i++) words[24+i] = {5'h0, histogram[i]};
    return words;
  endfunction

  logic [31:0][31:0] chain;
  logic              load;

  assign load = state == REPLY && op != OP_CLEAR_ALL && (a_valid_q || b_valid_q);

  always_ff @(posedge clk_track) begin
    if (load) begin
      chain <= pack(a_record_q, a_pending_q, a_full_q, a_bins_q) |
               pack(b_record_q, b_pending_q, b_full_q, b_bins_q);
    end else if (state == WRITE) begin
      chain <= {32'h0, chain[31:1]};
    end
  end

  always_ff @(posedge clk_track) begin
    if (state == WRITE) record_buffer[index] <= chain[0];
  end

  assign finish = (state == REPLY && op == OP_CLEAR_ALL && (a_valid_q || b_valid_q)) ||
                  (state == WRITE && index == 5'd31);

  always_ff @(posedge clk_track or posedge rst_half) begin
    if (rst_half) begin
      state      <= WAIT_LOW;
      index      <= '0;
      ack        <= 1'b0;
      half_ready <= 1'b0;
      a_op_valid <= 1'b0;
      b_op_valid <= 1'b0;
    end else begin
      half_ready <= state != WAIT_LOW;
      case (state)
        WAIT_LOW: begin
          if (!req_seen) state <= IDLE;
        end
        IDLE: begin
          if (req_seen) begin
            a_op_valid <= !hold_port;
            b_op_valid <= hold_port;
            state      <= OFFER;
          end
        end
        OFFER: begin
          if ((a_op_valid && a_op_ready) || (b_op_valid && b_op_ready)) begin
            a_op_valid <= 1'b0;
            b_op_valid <= 1'b0;
            state      <= REPLY;
          end
        end
        REPLY: begin
          if (load) begin
            index <= '0;
            state <= WRITE;
          end else if (finish) begin
            ack   <= 1'b1;
            state <= REPLIED;
          end
        end
        WRITE: begin
          index <= index + 1'b1;
          if (finish) begin
            ack   <= 1'b1;
            state <= REPLIED;
          end
        end
        default: begin
          if (!req_seen) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Give each tracker its own copy of the operation, and this side a third.
  // Both trackers decode it alike, and from one register synthesis would
  // merge the two decoders into one cell that drives both port halves.
  (* keep *) always_ff @(posedge clk_track or posedge rst_half) begin
    if (rst_half) begin
      op   <= '0;
      a_op <= '0;
      b_op <= '0;
    end else if (state == IDLE && req_seen) begin
      op   <= hold_op;
      a_op <= hold_op;
      b_op <= hold_op;
    end
  end

  assign a_op_code   = a_op;
  assign a_op_stream = hold_stream;
  assign b_op_code   = b_op;
  assign b_op_stream = hold_stream;

endmodule
