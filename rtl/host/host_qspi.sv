// Quad-SPI target, SCK side

module host_qspi (
  // pins
  input  logic        sck,
  input  logic        cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic        io_oe,

  // status from the register bus, any clock
  input  logic        ready,
  input  logic        reset_epoch,
  input  logic        access_error,
  input  logic [3:0]  access_error_gen,

  // status read report, held beside its toggle
  output logic        report_toggle,
  output logic        report_access_error,
  output logic [3:0]  report_gen,

  // write queue, read by the register bus
  output logic [3:0]  wq_wptr,
  input  logic [3:0]  wq_rptr,
  input  logic [2:0]  wq_raddr,
  output logic [46:0] wq_rdata,

  // register read request, held beside its toggle
  output logic        rd_toggle,
  output logic [31:0] rd_addr,
  output logic [4:0]  rd_taken,

  // read ring, written by the register bus
  input  logic        clk_reg,
  input  logic        ring_we,
  input  logic [3:0]  ring_waddr,
  input  logic [32:0] ring_wdata,
  input  logic [4:0]  ring_count,

  // capture head record
  output logic [5:0]  cap_rd_index,
  input  logic [31:0] cap_rd_word,
  input  logic        cap_available,
  output logic        cap_consume
);

  localparam logic [7:0] CMD_STATUS = 8'h05;
  localparam logic [7:0] CMD_WRITE  = 8'h02;
  localparam logic [7:0] CMD_READ   = 8'h0C;
  localparam logic [7:0] CMD_CREAD  = 8'h0D;

  function automatic logic [4:0] gray_to_bin5(input logic [4:0] gray);
    logic [4:0] bin;
    bin[4] = gray[4];
    for (int i = 3; i >= 0; i--) bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  function automatic logic [3:0] gray_to_bin4(input logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int i = 2; i >= 0; i--) bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  // synchronizers, clocked by SCK edges of the current transaction
  logic       ready_seen;
  logic       werr_seen;
  logic [3:0] gen_seen;
  logic [4:0] count_seen;
  logic [3:0] rptr_seen;
  logic       avail_seen;

  sync_bit ready_sync (.clk(sck), .rst(1'b0), .d(ready), .q(ready_seen));

  logic       epoch_seen;
  sync_bit epoch_sync (.clk(sck), .rst(1'b0), .d(reset_epoch), .q(epoch_seen));
  sync_bit werr_sync (.clk(sck), .rst(1'b0), .d(access_error), .q(werr_seen));
  sync_bit #(.WIDTH(4)) gen_sync (.clk(sck), .rst(1'b0), .d(access_error_gen), .q(gen_seen));
  sync_bit #(.WIDTH(5)) count_sync (.clk(sck), .rst(1'b0), .d(ring_count), .q(count_seen));
  sync_bit #(.WIDTH(4)) rptr_sync (.clk(sck), .rst(1'b0), .d(wq_rptr), .q(rptr_seen));
  sync_bit avail_sync (.clk(sck), .rst(1'b0), .d(cap_available), .q(avail_seen));

  // command state, cleared while CS_N is high
  // The power-up values equal the reset values. The reset is a level on the
  // device, but a simulation that starts with CS_N high sees no rising edge,
  // so without them the first transaction would begin from undefined state.
  /* verilator lint_off PROCASSINIT */
  logic [5:0]  count            = '0;
  logic [7:0]  cmd              = '0;
  logic [27:0] shift            = '0;
  logic [2:0]  nibble           = '0;
  logic [5:0]  word             = '0;
  logic [29:0] waddr            = '0;
  logic [31:0] out_shift        = '0;
  logic        out_enable       = 1'b0;
  logic        cap_take         = 1'b0;
  logic        cap_done         = 1'b0;
  logic        cap_spent        = 1'b0;
  logic        loaded           = 1'b0;
  logic        loaded_unwritten = 1'b0;
  logic        loaded_failed    = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic is_status, is_write, is_read, is_cread;
  assign is_status = cmd == CMD_STATUS;
  assign is_write  = cmd == CMD_WRITE;
  assign is_read   = cmd == CMD_READ;
  assign is_cread  = cmd == CMD_CREAD;

  logic [31:0] shift_in;
  assign shift_in = {shift, io_in};

  // Edges are numbered from 0 at the first rising edge after CS_N falls.
  // Status bytes are loaded at edge 3 and then every second edge, read
  // words at edge 33 and then every eighth edge. You sample the last nibble
  // before a load on the falling edge just after the load edge.
  logic nibble_run;
  logic turn_around;
  logic load_status, load_word, commit_status, commit_write;
  assign nibble_run    = (is_status && count >= 6'd4) || (is_write && count >= 6'd10) ||
                         ((is_read || is_cread) && count == 6'd34);
  assign turn_around   = (is_status && count == 6'd2) || ((is_read || is_cread) && count == 6'd32);
  assign load_status   = is_status && (count == 6'd3 || (count >= 6'd4 && nibble[0]));
  assign commit_status = is_status && count >= 6'd4 && nibble[0];
  assign load_word     = (is_read || is_cread) && (count == 6'd33 || (count == 6'd34 && nibble == 3'd7));
  assign commit_write  = is_write && count >= 6'd10 && nibble == 3'd7;

  // sticky state, kept across transactions, with power-up values only
  /* verilator lint_off PROCASSINIT */
  logic        underrun     = 1'b0;
  logic        sck_error    = 1'b0;
  logic        clear_armed  = 1'b0;
  logic        clear_under  = 1'b0;
  logic        clear_error  = 1'b0;
  logic        sent_under   = 1'b0;
  logic        sent_error   = 1'b0;
  logic        sent_werr    = 1'b0;
  logic [3:0]  sent_gen     = 4'h0;
  logic [3:0]  wptr_bin     = 4'h0;
  logic [3:0]  wptr_gray    = 4'h0;
  logic        report_q     = 1'b0;
  logic        report_werr  = 1'b0;
  logic [3:0]  report_g     = 4'h0;
  logic        request_q    = 1'b0;
  logic [31:0] request_addr = 32'h0;
  logic        consume_q    = 1'b0;
  logic        hidden_valid = 1'b0;
  logic [3:0]  hidden_gen   = 4'h0;
  logic        reset_wait   = 1'b0;
  logic        reset_next   = 1'b0;
  logic [5:0]  reset_clocks = 6'h0;
  /* verilator lint_on PROCASSINIT */

  assign report_toggle      = report_q;
  assign report_access_error = report_werr;
  assign report_gen         = report_g;
  assign rd_toggle          = request_q;
  assign rd_addr            = request_addr;
  assign cap_consume        = consume_q;

  // The release bit of a write to 0x301C arrives on the pins at the very edge
  // that commits the write. The rest of the consume condition is decoded from
  // flip-flops into two kept nets, so the pin meets one LUT before consume_q.
  (* keep *) logic consume_read;
  (* keep *) logic release_armed;
  assign consume_read  = load_word && is_cread && word == 6'd40 && cap_take && !cap_spent;
  assign release_armed = commit_write && waddr == 30'(32'h301C >> 2) && avail_seen;

  // A reported access error stays set on the register bus until it sees the
  // end of the status transaction, so hide it from a status read that
  // follows at once, for as long as no newer error has arrived.
  logic werr_live;
  assign werr_live = werr_seen && !(hidden_valid && gen_seen == hidden_gen);

  // status byte
  logic [7:0] status;
  assign status = {4'b1010, underrun, avail_seen, sck_error | werr_live, ready_seen && !reset_wait};

  // read word
  logic [32:0] ring_q;
  logic [4:0]  count_bin;
  logic [4:0]  ahead;
  logic        written;
  logic [31:0] read_word;

  assign count_bin = gray_to_bin5(count_seen);

  assign ahead   = count_bin - word[4:0];
  assign written = ahead != 5'd0 && ahead <= 5'd16;

  always_comb begin
    if (is_cread) begin
      read_word = ((count == 6'd33 ? avail_seen : cap_take) && !cap_done) ? cap_rd_word : 32'h0;
    end else if (!ready_seen) begin
      read_word = 32'h0;
    end else if (!written) begin
      read_word = 32'hFFFF_FFFF;
    end else begin
      read_word = ring_q[31:0];
    end
  end

  // write queue
  logic [3:0] rptr_bin;
  logic       wq_full;
  logic       push;
  logic [46:0] wq_mem [8];

  assign rptr_bin = gray_to_bin4(rptr_seen);

  assign wq_full = (wptr_bin - rptr_bin) >= 4'd8;
  assign push    = commit_write && !wq_full;
  assign wq_wptr = wptr_gray;

  always_ff @(posedge sck) begin
    if (push) wq_mem[wptr_bin[2:0]] <= {waddr[29:14] == 16'h0, waddr[13:0], shift_in};
  end

  assign wq_rdata = wq_mem[wq_raddr];

  // command, address and data
  always_ff @(posedge sck or posedge cs_n) begin
    if (cs_n) begin
      count      <= '0;
      cmd        <= '0;
      shift      <= '0;
      nibble     <= '0;
      word       <= '0;
      waddr      <= '0;
      out_shift  <= '0;
      out_enable <= 1'b0;
      cap_take   <= 1'b0;
      cap_done   <= 1'b0;
      cap_spent  <= 1'b0;
      rd_taken   <= '0;
      loaded           <= 1'b0;
      loaded_unwritten <= 1'b0;
      loaded_failed    <= 1'b0;
    end else begin
      if (count != 6'd34) count <= count + 1'b1;
      shift <= shift_in[27:0];
      if (count == 6'd0) cmd[7:4] <= io_in;
      if (count == 6'd1) cmd[3:0] <= io_in;
      if (nibble_run) nibble <= nibble + 1'b1;

      // A loaded word counts as taken at the next edge, which is always
      // followed by the falling edge at which you sample its first nibble, so
      // a word loaded at the last edge of a transaction neither sets a flag
      // nor counts.
      loaded           <= load_word;
      loaded_unwritten <= load_word && is_read && ready_seen && !written;
      loaded_failed    <= load_word && is_read && ready_seen && written && ring_q[32];
      if (loaded) rd_taken <= word[4:0] ^ (word[4:0] >> 1);

      if (is_write && count == 6'd9) waddr <= shift_in[31:2];
      if (commit_write) waddr <= waddr + 1'b1;

      // Turn the pins around one clock before the first nibble, while the
      // host has let go of them, so the enable has a period more than the data.
      if (turn_around) out_enable <= 1'b1;

      // load or shift the outgoing nibbles
      if (load_status) begin
        out_shift  <= {status, 24'h0};
        out_enable <= 1'b1;
      end else if (load_word) begin
        out_shift  <= read_word;
        out_enable <= 1'b1;
        word       <= word + 1'b1;
        if (count == 6'd33) cap_take <= avail_seen;
        if (word == 6'd39) cap_done <= 1'b1;
        if (word == 6'd40) cap_spent <= 1'b1;
      end else begin
        out_shift <= {out_shift[27:0], 4'h0};
      end
    end
  end

  // sticky flags, requests and reports
  always_ff @(posedge sck) begin
    // clear what the last status read reported, at the next first edge
    if (count == 6'd0 && clear_armed) begin
      clear_armed <= 1'b0;
      if (clear_under) underrun <= 1'b0;
      if (clear_error) sck_error <= 1'b0;
    end

    if (load_status) begin
      sent_under <= underrun;
      sent_error <= sck_error;
      sent_werr  <= werr_live;
      sent_gen   <= gen_seen;
      if (!werr_seen) hidden_valid <= 1'b0;
    end

    if (commit_status) begin
      clear_armed        <= 1'b1;
      clear_under        <= sent_under;
      clear_error        <= sent_error;
      report_q    <= ~report_q;
      report_werr <= sent_werr;
      report_g    <= sent_gen;
      if (sent_werr) begin
        hidden_valid <= 1'b1;
        hidden_gen   <= sent_gen;
      end
    end

    if (is_read && count == 6'd9) begin
      request_q    <= ~request_q;
      request_addr <= shift_in;
    end

    if (loaded_unwritten) underrun <= 1'b1;
    if (loaded_failed) sck_error <= 1'b1;

    // The register bus samples the Gray count, so it comes from a register
    // of its own.
    if (commit_write) begin
      if (wq_full) begin
        sck_error <= 1'b1;
      end else begin
        wptr_bin  <= wptr_bin + 1'b1;
        wptr_gray <= (wptr_bin + 1'b1) ^ ((wptr_bin + 1'b1) >> 1);
      end
    end

    // A register-bus reset requested by a CONTROL write has not started when
    // this side queues the write, so hold the ready bit clear until the
    // register bus has been through a reset since then. The wait also ends
    // after 64 clocks (1 us at 62.5 MHz, twice the write's way through the
    // reset), in case two resets have flipped the epoch back.
    if (push && waddr == 30'(32'h0010 >> 2) && shift_in[5]) begin
      reset_wait   <= 1'b1;
      reset_next   <= !epoch_seen;
      reset_clocks <= '0;
    end else if (reset_wait) begin
      reset_clocks <= reset_clocks + 1'b1;
      if (epoch_seen == reset_next || &reset_clocks) reset_wait <= 1'b0;
    end

    // release in the SCK domain, so full reads and releases share one consume toggle
    if (consume_read || (release_armed && io_in[0]))
      consume_q <= ~consume_q;
  end

  // Read ring crossing. The register bus writes a word one cycle before it
  // advances the Gray count that publishes it, and this side reads the ring
  // at the edge after the count has passed both synchronizer stages, so a
  // word sent as written was written at least one SCK period earlier.
  //
  // A new request zeroes the count in one jump. This side first looks at
  // the count at edge 31, 22 clocks (352 ns at 62.5 MHz) after the request
  // at edge 9, and the register bus takes the request within 4 cycles
  // (80 ns), so the jump is never sampled. The same 352 ns bound the first
  // word. The request takes up to 60 ns to cross and 20 ns to issue, and
  // up to 40 ns more behind a local read still in flight when CS_N was high
  // for less than two register-bus cycles. A local register answers in 20 to
  // 40 ns. A bridged one answers in at most 9 unit cycles (synchronizer,
  // csr_req, csr_ack after 4, result ring) plus 100 ns (toggle, synchronizer
  // back, answer), and publishing takes 20 ns. That is at most 180 ns for a
  // local word and 345 ns for a link register at 85.7 MHz, 305 ns without a
  // read in flight. Later words of a bridged burst come from the bridge's
  // own read-ahead, and the first word of the next window from a prefetch
  // that the burst's first word starts. Writes are posted in the bridges and
  // leave the register bus within 100 ns of their last clock, before a read
  // of the next transaction can arrive. A word not written in time is sent
  // as FFFFFFFF with the underrun bit.
  (* ram_style = "block" *) logic [32:0] ring [16];

  always_ff @(posedge clk_reg) begin
    if (ring_we) ring[ring_waddr] <= ring_wdata;
  end

  always_ff @(posedge sck) ring_q <= ring[word[3:0]];

  // Drive on the falling edge. The host samples each nibble on the next
  // falling edge, so the path to the pads has a whole period.
  always_ff @(negedge sck or posedge cs_n) begin
    if (cs_n) begin
      io_out <= 4'h0;
      io_oe  <= 1'b0;
    end else begin
      io_out <= out_shift[31:28];
      io_oe  <= out_enable;
    end
  end

  assign cap_rd_index = word;

  // power-up values of the output registers, as their reset values
  initial begin
    rd_taken = '0;
    io_out   = 4'h0;
    io_oe    = 1'b0;
  end

endmodule
