// Register bridge into a unit clock

module host_bridge #(
  parameter int TIMEOUT = 64
) (
  // register bus
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        bus_cancel,
  input  logic        bus_flush,
  input  logic        bus_park,
  input  logic        bus_prefetch,
  input  logic [7:0]  prefetch_addr,
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic        bus_err,
  output logic [31:0] bus_rdata,
  output logic        write_error,

  // unit register port
  input  logic        clk_unit,
  input  logic        rst_unit,
  output logic        csr_req,
  output logic        csr_we,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  // Requests go to the unit side through a four-entry queue, each with a
  // serial, and the unit side answers through a four-entry result ring, one
  // entry per write and one per read word, tagged with the request's serial.
  // A write is answered on the bus as soon as it is queued. Its result comes
  // back later and raises write_error if the unit side refused it. After a
  // read the unit side goes on reading the following offsets into the ring
  // until the ring is full or the next request is queued, so a burst costs
  // one crossing for its first word only.
  //
  // The bus side expects the first entry of its oldest request still
  // unanswered, keeps the words of its open read stream for the reads that
  // follow, and drops everything else. At most nine requests can have
  // entries on their way (four queued, one in the unit, four in the ring),
  // so the 4-bit serials never alias. When nothing arrives for the timeout,
  // every request still on its way is given up, a read in hand ends with an
  // error, and a posted write among them raises write_error.
  //
  // A flush closes the stream. A prefetch opens one at a given offset
  // without a bus request, so that the first read of a burst's next window
  // finds its word ready. At the end of a transaction an open stream is
  // parked: a park entry stops the unit side's read-ahead, so that side is
  // idle when the next transaction's first request arrives.
  //
  // Counts, serials and the queue have no reset, so a reset of one side
  // neither replays a request nor fakes an answer. A unit side in reset
  // answers every request, and every word read ahead, with an error entry.

  function automatic logic [2:0] to_gray(input logic [2:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [2:0] to_bin(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // crossing state, with power-up values only
  /* verilator lint_off PROCASSINIT */
  logic [2:0]  put_bin    = 3'd0;
  logic [2:0]  put_gray   = 3'd0;
  logic [2:0]  take_bin   = 3'd0;
  logic [2:0]  take_gray  = 3'd0;
  logic [2:0]  read_bin   = 3'd0;
  logic [2:0]  read_gray  = 3'd0;
  logic [2:0]  write_bin  = 3'd0;
  logic [2:0]  write_gray = 3'd0;
  logic [3:0]  issue      = 4'd0;
  logic [3:0]  answered   = 4'd15;
  logic [3:0]  writes_out = 4'd0;
  /* verilator lint_on PROCASSINIT */

  // request queue {park, we, serial, addr, wdata}, written by the bus side
  logic [45:0] queue [4];

  // result ring {serial, we, err, data}, written by the unit side
  logic [37:0] ring [4];

  // Each side's two counts cross in one synchronizer, each count a Gray code
  // of its own.
  logic [2:0] write_seen, taken_seen, read_seen, put_seen;

  sync_bit #(.WIDTH(6)) write_sync (.clk(clk_reg), .rst(1'b0), .d({write_gray, take_gray}),
                                    .q({write_seen, taken_seen}));
  sync_bit #(.WIDTH(6)) read_sync (.clk(clk_unit), .rst(1'b0), .d({read_gray, put_gray}),
                                   .q({read_seen, put_seen}));

  // The bus side has a reset but also starts at its reset values. At the
  // first clock the queue, which has no reset, acts on this state whether or
  // not the reset has been seen.
  /* verilator lint_off PROCASSINIT */
  logic        pending       = 1'b0;
  logic        stream        = 1'b0;
  logic [3:0]  stream_serial = '0;
  logic [7:0]  expect_addr   = '0;
  logic [6:0]  timer         = '0;
  logic        park_wanted   = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic [37:0] entry;
  logic        entry_ready, outstanding, first, again, word_ready;
  logic        want, follow, answer, expire, space;
  logic        push_write, push_read, push_prefetch, push_park, push;

  assign entry       = ring[read_bin[1:0]];
  assign entry_ready = to_bin(write_seen) != read_bin;
  assign outstanding = issue != answered + 1'b1;
  assign first       = entry_ready && outstanding && entry[37:34] == answered + 1'b1;
  assign again       = entry_ready && entry[37:34] == answered;
  assign word_ready  = (first || again) && stream && !entry[33] && entry[37:34] == stream_serial;
  assign space       = put_bin - to_bin(taken_seen) != 3'd4;

  // The bus holds we, addr and wdata from bus_req until bus_ack. A read of
  // the stream's next offset takes the stream's next word, and any other
  // access is queued. A flush that comes with a request is older than it,
  // and one that comes while a read is in hand ends the stream after it.
  assign want          = bus_req || (pending && !bus_cancel);
  assign follow        = want && !bus_we && stream && !(bus_req && bus_flush) && bus_addr == expect_addr;
  assign answer        = follow && word_ready;
  assign expire        = (want || outstanding) && timer == 7'(TIMEOUT - 1);
  assign push_write    = want && bus_we && space && !expire;
  assign push_read     = want && !bus_we && !follow && space && !expire;
  assign push_prefetch = bus_prefetch && !want && space && !expire;
  assign push_park     = park_wanted && !want && !bus_prefetch && space && !expire;
  assign push          = push_write || push_read || push_prefetch || push_park;

  always_ff @(posedge clk_reg or posedge rst_reg) begin
    if (rst_reg) begin
      pending       <= 1'b0;
      stream        <= 1'b0;
      stream_serial <= '0;
      park_wanted   <= 1'b0;
      expect_addr   <= '0;
      timer         <= '0;
      bus_ack       <= 1'b0;
      bus_err       <= 1'b0;
      bus_rdata     <= '0;
      write_error   <= 1'b0;
    end else begin
      bus_ack     <= 1'b0;
      bus_err     <= 1'b0;
      bus_rdata   <= '0;
      write_error <= 1'b0;

      // Time out after TIMEOUT cycles in which something was due and nothing
      // arrived. A request that finds the bridge busy does not restart the
      // count, so a unit whose clock has stopped is found out once for all
      // the requests waiting for it.
      if (first || answer || expire || !(want || outstanding)) timer <= '0;
      else timer <= timer + 1'b1;

      if (bus_req) pending <= 1'b1;

      if (expire) begin
        pending     <= 1'b0;
        stream      <= 1'b0;
        bus_ack     <= want;
        bus_err     <= want;
        write_error <= writes_out != 4'd0;
      end else if (bus_cancel) begin
        pending <= 1'b0;
      end else if (push_write) begin
        pending <= 1'b0;
        stream  <= 1'b0;
        bus_ack <= 1'b1;
      end else if (answer) begin
        pending     <= 1'b0;
        bus_ack     <= 1'b1;
        bus_err     <= entry[32];
        bus_rdata   <= entry[32] ? 32'h0 : entry[31:0];
        expect_addr <= expect_addr + 8'd4;
      end

      if (first && entry[33] && entry[32] && !expire) write_error <= 1'b1;

      // open a stream at a queued read, after a flush in the same cycle
      if (bus_flush && !(want && !bus_we)) stream <= 1'b0;
      if (push_read || push_prefetch) begin
        stream        <= 1'b1;
        stream_serial <= issue;
        expect_addr   <= push_read ? bus_addr : prefetch_addr;
      end

      // park the unit side once
      if (bus_park && stream) park_wanted <= 1'b1;
      else if (push) park_wanted <= 1'b0;
    end
  end

  // Queue requests, count the posted writes, and take ring entries. A
  // stream word stays in the ring until its read comes or the stream ends.
  always_ff @(posedge clk_reg) begin
    if (push) begin
      queue[put_bin[1:0]] <= {push_park, push_write, issue, push_prefetch ? prefetch_addr : bus_addr, bus_wdata};
      put_bin             <= put_bin + 1'b1;
      put_gray            <= to_gray(put_bin + 1'b1);
    end
    if (push_write || push_read || push_prefetch) issue <= issue + 1'b1;

    if (expire) begin
      answered   <= issue - 1'b1;
      writes_out <= '0;
    end else begin
      if (first) answered <= answered + 1'b1;
      writes_out <= writes_out + 4'(push_write) - 4'(first && entry[33]);
    end

    if (entry_ready && (answer || !word_ready)) begin
      read_bin  <= read_bin + 1'b1;
      read_gray <= to_gray(read_bin + 1'b1);
    end
  end

  // unit side
  typedef enum logic [1:0] {IDLE, WAIT, RESULT} unit_state_t;

  /* verilator lint_off PROCASSINIT */
  logic        primed = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        ring_space;
  logic        request_ready;
  logic        take;
  logic [45:0] request;
  unit_state_t state;
  logic        spare;
  logic [2:0]  wait_count;
  logic        cur_we;
  logic [3:0]  cur_serial;
  logic [37:0] result;

  assign request       = queue[take_bin[1:0]];
  assign request_ready = to_bin(put_seen) != take_bin;
  assign ring_space    = write_bin - to_bin(read_seen) != 3'd4;

  // A word read ahead gives way to the next request, and any other answer
  // goes to the ring first.
  assign take = request_ready &&
                (state == IDLE || (spare && (state == RESULT || (state == WAIT && csr_ack))));

  // A unit reads csr_we only with csr_req. The read-ahead runs only after a
  // read, so it always reads, also after a request taken in reset.
  assign csr_we = cur_we;

  (* keep *) always_ff @(posedge clk_unit or posedge rst_unit) begin  // one flag per bridge, never merged
    if (rst_unit) primed <= 1'b0;
    else          primed <= 1'b1;
  end

  // The unit side runs without a reset of its own. While the unit is in
  // reset, plus one cycle because a unit clock stopped during the reset
  // gives the synchronizer only two edges, it answers every request and an
  // access in progress with an error entry.
  always_ff @(posedge clk_unit) begin
    csr_req <= 1'b0;

    if (take) begin
      take_bin   <= take_bin + 1'b1;
      take_gray  <= to_gray(take_bin + 1'b1);
      cur_we     <= request[44];
      cur_serial <= request[43:40];
      spare      <= 1'b0;
      if (request[45]) begin
        state <= IDLE;
      end else if (!primed) begin
        result <= {request[43:40], request[44], 1'b1, 32'h0};
        state  <= RESULT;
      end else begin
        csr_req    <= 1'b1;
        csr_addr   <= request[39:32];
        csr_wdata  <= request[31:0];
        wait_count <= '0;
        state      <= WAIT;
      end
    end else begin
      case (state)
        IDLE: ;

        // write an answer to the ring at once when there is room for it
        WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (!primed) begin
            result <= {cur_serial, cur_we, 1'b1, 32'h0};
            state  <= RESULT;
          end else if (csr_ack && ring_space) begin
            ring[write_bin[1:0]] <= {cur_serial, cur_we, 1'b0, csr_rdata};
            write_bin            <= write_bin + 1'b1;
            write_gray           <= to_gray(write_bin + 1'b1);
            if (!cur_we && !request_ready) begin
              csr_req    <= 1'b1;
              csr_addr   <= csr_addr + 8'd4;
              wait_count <= '0;
              spare      <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end else if (csr_ack || wait_count == 3'd6) begin
            result <= {cur_serial, cur_we, !csr_ack, csr_rdata};
            state  <= RESULT;
          end
        end

        default: begin
          if (ring_space) begin
            ring[write_bin[1:0]] <= result;
            write_bin            <= write_bin + 1'b1;
            write_gray           <= to_gray(write_bin + 1'b1);
            spare                <= 1'b1;

            // go on past a refused word too, as single reads would
            if (cur_we || request_ready) begin
              state <= IDLE;
            end else if (primed) begin
              csr_req    <= 1'b1;
              csr_addr   <= csr_addr + 8'd4;
              wait_count <= '0;
              state      <= WAIT;
            end else begin
              csr_addr <= csr_addr + 8'd4;
              result   <= {cur_serial, 1'b0, 1'b1, 32'h0};
            end
          end
        end
      endcase
    end
  end

  initial begin
    csr_req     = 1'b0;
    state       = IDLE;
    spare       = 1'b0;
    bus_ack     = 1'b0;
    bus_err     = 1'b0;
    bus_rdata   = '0;
    write_error = 1'b0;
  end

endmodule
