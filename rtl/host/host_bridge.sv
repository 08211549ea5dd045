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
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic        bus_err,
  output logic [31:0] bus_rdata,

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

  // A request is a toggle of req with the held request and its serial
  // beside it. The unit side answers through a four-entry result ring with a
  // Gray count, one entry per write and one per read word, each tagged with
  // the serial. After a read it goes on reading the following offsets into
  // the ring until the ring is full or a new request comes, so a burst costs
  // one crossing for its first word only. Entries of an older serial are
  // dropped by the bus side. Toggles, serials and counts have no reset, so a
  // reset of one side neither replays a request nor fakes an answer. A unit
  // side in reset answers every request, and every word read ahead, with an
  // error entry.
  //
  // A flush ends the stream, so the next read sends a new request with a
  // new serial, and every entry still in the ring or still to come for the
  // old serial is dropped. Read-ahead words thus never outlive the host
  // transaction that fetched them. At the end of a transaction an open
  // stream is also parked: an empty request stops the unit side's
  // read-ahead, so that side is idle when the next transaction's first
  // read arrives, instead of finishing a read-ahead access first.

  function automatic logic [2:0] to_gray(input logic [2:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [2:0] to_bin(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // crossing state, with power-up values only
  /* verilator lint_off PROCASSINIT */
  logic        req        = 1'b0;
  logic [2:0]  serial     = 3'd0;
  logic        taken      = 1'b1;
  logic [2:0]  read_bin   = 3'd0;
  logic [2:0]  read_gray  = 3'd0;
  logic        served     = 1'b0;
  logic [2:0]  write_bin  = 3'd0;
  logic [2:0]  write_gray = 3'd0;
  /* verilator lint_on PROCASSINIT */
  logic        hold_we;
  logic        hold_park;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [2:0]  hold_serial;

  // result ring, written by the unit side
  logic [35:0] ring [4];
  logic [35:0] entry;

  assign entry = ring[read_bin[1:0]];

  // bus side
  logic [2:0]  write_seen;
  logic        pending;
  logic        issued;
  logic        stream;
  logic [7:0]  expect_addr;
  logic [6:0]  timer;
  logic        arrived;
  logic        start;
  logic        follow;
  logic        park_wanted;
  logic        park;

  sync_bit #(.WIDTH(3)) write_sync (.clk(clk_reg), .rst(1'b0), .d(write_gray), .q(write_seen));

  // The bus holds we, addr and wdata from bus_req until bus_ack. A read of
  // the offset after the last word takes the next ring entry, and anything
  // else sends a new request, once the previous one has been taken.
  assign arrived = issued && to_bin(write_seen) != read_bin;
  assign follow  = (bus_req || (pending && !issued)) && !bus_we && stream && !bus_flush &&
                   bus_addr == expect_addr;
  assign start   = (bus_req || (pending && !issued)) && !follow && taken;
  assign park    = park_wanted && taken && !bus_req && !pending;

  always_ff @(posedge clk_reg or posedge rst_reg) begin
    if (rst_reg) begin
      pending     <= 1'b0;
      issued      <= 1'b0;
      stream      <= 1'b0;
      park_wanted <= 1'b0;
      expect_addr <= '0;
      timer       <= '0;
      bus_ack     <= 1'b0;
      bus_err     <= 1'b0;
      bus_rdata   <= '0;
    end else begin
      bus_ack   <= 1'b0;
      bus_err   <= 1'b0;
      bus_rdata <= '0;

      if (bus_req) begin
        pending <= 1'b1;
        timer   <= '0;
      end else if (pending) begin
        timer <= timer + 1'b1;
      end

      if (follow || start) issued <= 1'b1;
      if (start) stream <= 1'b0;

      if (bus_cancel) begin
        pending <= 1'b0;
        issued  <= 1'b0;
      end else if (arrived && entry[35:33] == serial && pending) begin
        pending     <= 1'b0;
        issued      <= 1'b0;
        bus_ack     <= 1'b1;
        bus_err     <= entry[32];
        bus_rdata   <= entry[32] ? 32'h0 : entry[31:0];
        stream      <= !bus_we;
        expect_addr <= bus_addr + 8'd4;
      end else if (pending && timer == 7'(TIMEOUT - 2)) begin
        pending <= 1'b0;
        issued  <= 1'b0;
        stream  <= 1'b0;
        bus_ack <= 1'b1;
        bus_err <= 1'b1;
      end

      // drop the read-ahead, and park the unit side once
      if (bus_flush) stream <= 1'b0;
      if (bus_park && stream) park_wanted <= 1'b1;
      else if (start || park) park_wanted <= 1'b0;
    end
  end

  // Take ring entries, dropping those of older requests, and note when the
  // current request has been taken by the unit side. An entry of the current
  // request that arrives after a timeout or a cancel stays for a following
  // read.
  always_ff @(posedge clk_reg) begin
    if (start || park) begin
      req         <= ~req;
      serial      <= serial + 1'b1;
      taken       <= 1'b0;
      hold_park   <= park;
      hold_we     <= bus_we;
      hold_addr   <= bus_addr;
      hold_wdata  <= bus_wdata;
      hold_serial <= serial + 1'b1;
    end

    if (to_bin(write_seen) != read_bin && entry[35:33] == serial && !start && !park) taken <= 1'b1;

    if (to_bin(write_seen) != read_bin &&
        (entry[35:33] != serial || (arrived && pending && !bus_cancel))) begin
      read_bin  <= read_bin + 1'b1;
      read_gray <= to_gray(read_bin + 1'b1);
    end
  end

  // unit side
  typedef enum logic [1:0] {IDLE, WAIT, RESULT} unit_state_t;

  logic        req_seen;
  logic [2:0]  read_seen;
  logic        primed;
  logic        space;
  unit_state_t state;
  logic [2:0]  wait_count;
  logic        cur_we;
  logic [2:0]  cur_serial;
  logic [35:0] result;

  sync_bit req_sync (.clk(clk_unit), .rst(1'b0), .d(req), .q(req_seen));
  sync_bit #(.WIDTH(3)) read_sync (.clk(clk_unit), .rst(1'b0), .d(read_gray), .q(read_seen));

  assign space = (write_bin - to_bin(read_seen)) < 3'd4;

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

    // Take a new request at once from RESULT too, since a read-ahead
    // waiting there for ring space is no longer wanted.
    if (state != WAIT && req_seen != served) begin
      served     <= req_seen;
      cur_we     <= hold_we || hold_park;
      cur_serial <= hold_serial;
      if (hold_park) begin
        result <= {hold_serial, 1'b0, 32'h0};
        state  <= RESULT;
      end else if (!primed) begin
        result <= {hold_serial, 1'b1, 32'h0};
        state  <= RESULT;
      end else begin
        csr_req    <= 1'b1;
        csr_we     <= hold_we;
        csr_addr   <= hold_addr;
        csr_wdata  <= hold_wdata;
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
            result <= {cur_serial, 1'b1, 32'h0};
            state  <= RESULT;
          end else if (csr_ack && space && req_seen == served) begin
            ring[write_bin[1:0]] <= {cur_serial, 1'b0, csr_rdata};
            write_bin            <= write_bin + 1'b1;
            write_gray           <= to_gray(write_bin + 1'b1);
            if (!cur_we) begin
              csr_req    <= 1'b1;
              csr_addr   <= csr_addr + 8'd4;
              wait_count <= '0;
            end else begin
              state <= IDLE;
            end
          end else if (csr_ack || wait_count == 3'd6) begin
            result <= {cur_serial, !csr_ack, csr_rdata};
            state  <= RESULT;
          end
        end

        default: begin
          if (space) begin
            ring[write_bin[1:0]] <= result;
            write_bin            <= write_bin + 1'b1;
            write_gray           <= to_gray(write_bin + 1'b1);

            // go on past a refused word too, as single reads would
            if (cur_we) begin
              state <= IDLE;
            end else if (primed) begin
              csr_req    <= 1'b1;
              csr_addr   <= csr_addr + 8'd4;
              wait_count <= '0;
              state      <= WAIT;
            end else begin
              csr_addr <= csr_addr + 8'd4;
              result   <= {cur_serial, 1'b1, 32'h0};
            end
          end
        end
      endcase
    end
  end

  initial begin
    csr_req = 1'b0;
    state   = IDLE;
  end

endmodule
