// Quad-SPI target, register-bus side

module host_master (
  input  logic        clk_reg,
  input  logic        rst_reg,

  // SCK side
  input  logic        cs_n,
  input  logic [3:0]  wq_wptr,
  output logic [3:0]  wq_rptr,
  output logic [2:0]  wq_raddr,
  input  logic [46:0] wq_rdata,
  input  logic        rd_toggle,
  input  logic [31:0] rd_addr,
  input  logic [4:0]  rd_taken,
  output logic        ring_we,
  output logic [3:0]  ring_waddr,
  output logic [32:0] ring_wdata,
  output logic [4:0]  ring_count,
  input  logic        report_toggle,
  input  logic        report_access_error,
  input  logic [3:0]  report_gen,
  output logic        access_error,
  output logic [3:0]  access_error_gen,

  // register bus
  output logic [31:0] next_addr,
  input  logic        next_bridged,
  output logic        bus_cancel,
  output logic        bus_flush,
  output logic        bus_park,
  output logic        bus_prefetch,
  output logic [31:6] prefetch_addr,
  output logic        bus_req,
  output logic        bus_we,
  output logic [31:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic        bus_err,
  input  logic [31:0] bus_rdata,
  input  logic        write_error
);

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

  // synchronizers
  logic       cs_seen;
  logic [3:0] wptr_seen;
  logic       rd_seen;
  logic [4:0] taken_seen;
  logic       report_seen;

  sync_bit cs_sync (.clk(clk_reg), .rst(1'b0), .d(cs_n), .q(cs_seen));
  sync_bit #(.WIDTH(4)) wptr_sync (.clk(clk_reg), .rst(1'b0), .d(wq_wptr), .q(wptr_seen));
  sync_bit rd_sync (.clk(clk_reg), .rst(1'b0), .d(rd_toggle), .q(rd_seen));
  // The taken count crosses in three stages and CS_N in two, so the count's
  // jump to zero at the end of a transaction is never seen as a step.
  sync_bit #(.WIDTH(5), .STAGES(3)) taken_sync (.clk(clk_reg), .rst(1'b0), .d(rd_taken), .q(taken_seen));
  sync_bit report_sync (.clk(clk_reg), .rst(1'b0), .d(report_toggle), .q(report_seen));

  // State seen by the SCK side has power-up values and no reset, so that a
  // reset of this domain never moves it while the SCK side samples it.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] rptr_bin     = 4'h0;
  logic [3:0] rptr_gray    = 4'h0;
  logic       rd_served    = 1'b0;
  logic [4:0] count_bin    = 5'h0;
  logic [4:0] count_gray   = 5'h0;
  logic       report_done  = 1'b0;
  logic       werr         = 1'b0;
  logic [3:0] werr_gray    = 4'h0;
  logic       clear_armed  = 1'b0;
  logic [4:0] taken_last   = 5'h0;
  logic [4:0] taken_hold   = 5'h0;
  logic [15:0] word_failed = 16'h0;
  logic [3:0] clear_gen    = 4'h0;
  /* verilator lint_on PROCASSINIT */

  // The sequencer has a reset, but it also starts at its reset values. Its
  // reset rises at time 0, which a simulation sees as no edge, and the state
  // above would sample unknowns at the first clock.
  /* verilator lint_off PROCASSINIT */
  logic        primed       = 1'b0;
  logic        busy         = 1'b0;
  logic        busy_read    = 1'b0;
  logic        busy_bridged = 1'b0;
  logic        discard      = 1'b0;
  logic        burst        = 1'b0;
  logic [31:0] burst_addr   = '0;
  /* verilator lint_on PROCASSINIT */

  initial begin
    bus_cancel    = 1'b0;
    bus_flush     = 1'b1;
    bus_park      = 1'b0;
    bus_prefetch  = 1'b0;
    prefetch_addr = '0;
    bus_req       = 1'b0;
    bus_we        = 1'b0;
    bus_addr      = '0;
    bus_wdata     = '0;
  end

  logic queued, new_request, new_report;
  logic [4:0] ahead;
  logic read_slot;

  assign queued      = wptr_seen != rptr_gray;
  assign new_request = rd_seen != rd_served;
  assign new_report  = report_seen != report_done;
  assign ahead       = count_bin - gray_to_bin5(taken_seen);
  // Read ahead freely in local windows, but in a bridged window by three
  // words only, which the bridge has mostly fetched already. Reading further
  // there would only leave slow accesses in flight when the next transaction
  // begins.
  assign read_slot   = burst && !cs_seen && !new_request &&
                       (next_bridged ? (ahead <= 5'd3 || ahead >= 5'd17) : ahead < 5'd14);
  assign next_addr   = burst_addr;

  assign wq_rptr         = rptr_gray;
  assign wq_raddr        = rptr_bin[2:0];
  assign ring_count      = count_gray;
  assign access_error     = werr;
  assign access_error_gen = werr_gray;

  // An access error is flagged for a failed write, posted or not, and for a
  // failed read word once the SCK side has taken it. A failed word taken on
  // time is also flagged by the SCK side from the ring, which is harmless.
  logic [4:0] taken_bin;
  logic [4:0] taken_written;
  logic [4:0] late;
  logic       write_failed, read_failed_late, read_failed_taken, access_failed;

  assign taken_bin         = gray_to_bin5(taken_seen);
  assign taken_written     = count_bin - taken_last;
  assign late              = count_bin - taken_hold;
  assign write_failed      = busy && !busy_read && bus_ack && bus_err;
  assign read_failed_late  = busy && busy_read && bus_ack && bus_err && !discard && !new_request &&
                             late >= 5'd17;
  assign read_failed_taken = !cs_seen && taken_bin == taken_last + 1'b1 &&
                             taken_written != 5'd0 && taken_written <= 5'd16 &&
                             word_failed[taken_last[3:0]];
  assign access_failed     = write_failed || write_error || read_failed_late || read_failed_taken;

  // access sequencer
  always_ff @(posedge clk_reg or posedge rst_reg) begin
    if (rst_reg) begin
      primed     <= 1'b0;
      busy       <= 1'b0;
      busy_read  <= 1'b0;
      busy_bridged <= 1'b0;
      bus_cancel <= 1'b0;
      bus_flush  <= 1'b1;
      bus_park   <= 1'b0;
      bus_prefetch  <= 1'b0;
      prefetch_addr <= '0;
      discard    <= 1'b0;
      burst      <= 1'b0;
      burst_addr <= '0;
      bus_req    <= 1'b0;
      bus_we     <= 1'b0;
      bus_addr   <= '0;
      bus_wdata  <= '0;
    end else begin
      primed     <= 1'b1;
      bus_req    <= 1'b0;
      bus_cancel <= 1'b0;

      // Flush the bridges while CS_N is seen high, at a new read request and
      // with every write. The request covers a CS_N high time too short for
      // the synchronizer to see.
      bus_flush  <= cs_seen || (primed && new_request);
      bus_park   <= cs_seen;

      // Open the next window's stream along with the first word when a
      // burst starts in the last four words before a 64-byte boundary, since
      // a bridged window's first word leaves too little time for a second
      // crossing. The decode ignores boundaries that are no window's base.
      bus_prefetch  <= primed && new_request && rd_addr[5:4] == 2'b11;
      prefetch_addr <= rd_addr[31:6] + 1'b1;

      // A new read request restarts the burst at once. A bridged read still
      // outstanding is cancelled, and the answer of a local one dropped.
      if (primed && new_request) begin
        burst      <= 1'b1;
        burst_addr <= rd_addr;
        if (busy && busy_read) discard <= 1'b1;
      end else if (cs_seen) begin
        burst <= 1'b0;
      end

      if (busy && busy_read && busy_bridged && primed && new_request) begin
        busy       <= 1'b0;
        discard    <= 1'b0;
        bus_cancel <= 1'b1;
      end else if (busy) begin
        if (bus_ack) begin
          busy    <= 1'b0;
          discard <= 1'b0;
          if (busy_read && !discard && !new_request) burst_addr <= burst_addr + 32'd4;
        end
      end else if (primed && queued && !new_request) begin
        busy      <= 1'b1;
        busy_read <= 1'b0;
        bus_req   <= 1'b1;
        bus_flush <= 1'b1;
        bus_we    <= 1'b1;
        bus_addr  <= {wq_rdata[46] ? 16'h0 : 16'hFFFF, wq_rdata[45:32], 2'b00};
        bus_wdata <= wq_rdata[31:0];
      end else if (primed && read_slot) begin
        busy      <= 1'b1;
        busy_read <= 1'b1;
        busy_bridged <= next_bridged;
        bus_req   <= 1'b1;
        bus_we    <= 1'b0;
        bus_addr  <= burst_addr;
      end
    end
  end

  // Write a read result to the ring as it arrives and publish it with the
  // count one cycle later. A new request restarts the count and drops a
  // result arriving in the same cycle.
  /* verilator lint_off PROCASSINIT */
  logic ring_written = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign ring_we    = busy && busy_read && bus_ack && !discard && !new_request;
  assign ring_waddr = count_bin[3:0];
  assign ring_wdata = {bus_err, bus_rdata};

  always_ff @(posedge clk_reg) begin
    taken_last   <= taken_bin;
    ring_written <= ring_we;

    // keep the taken count of this request after its transaction ends, so a
    // word that fails late is still flagged
    if (new_request) taken_hold <= '0;
    else if (!cs_seen) taken_hold <= taken_bin;

    if (new_request) begin
      rd_served   <= rd_seen;
      count_bin   <= '0;
      count_gray  <= '0;
      word_failed <= '0;
    end else begin
      if (ring_we) word_failed[count_bin[3:0]] <= bus_err;
      if (ring_written) begin
        count_bin  <= count_bin + 1'b1;
        count_gray <= (count_bin + 1'b1) ^ ((count_bin + 1'b1) >> 1);
      end
    end

    // Step past a served write, or drop it while in reset. The SCK side
    // samples the Gray count, so it comes from a register of its own.
    if ((!primed && queued) || (busy && !busy_read && bus_ack)) begin
      rptr_bin  <= rptr_bin + 1'b1;
      rptr_gray <= (rptr_bin + 1'b1) ^ ((rptr_bin + 1'b1) >> 1);
    end

    // clear the write error that a status read reported, at the end of its
    // transaction, unless a later error has arrived
    if (new_report) begin
      report_done <= report_seen;
      clear_armed <= report_access_error && primed;
      clear_gen   <= report_gen;
    end else if (clear_armed && cs_seen) begin
      clear_armed <= 1'b0;
      if (werr_gray == clear_gen) werr <= 1'b0;
    end

    if (access_failed) begin
      werr      <= 1'b1;
      werr_gray <= gray_next(werr_gray);
    end
  end

  function automatic logic [3:0] gray_next(input logic [3:0] gray);
    logic [3:0] bin;
    bin = gray_to_bin4(gray) + 1'b1;
    return bin ^ (bin >> 1);
  endfunction

endmodule
