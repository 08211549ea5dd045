// General and histogram registers

module host_regs #(
  parameter bit UPGRADE = 1'b0
) (
  input  logic             clk_reg,
  input  logic             rst_reg,

  // register bus, general and histogram windows and undefined offsets
  input  logic             bus_req,
  input  logic             bus_we,
  input  logic [31:0]      bus_addr,
  // the shipping image uses only the low control bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             bus_ack,
  output logic [31:0]      bus_rdata,

  // status levels, any clock
  input  logic             link_up_a,
  input  logic             link_up_b,
  input  logic             sys_pll_lock,
  input  logic             mem_pll_lock,
  input  logic             core_in_reset,
  input  logic             track_in_reset,
  input  logic             sdram_in_reset,
  input  logic             sweep_busy_a,
  input  logic             sweep_busy_b,
  input  logic             cap_available,
  input  logic             memtest_mode,

  // controls
  output logic             ctrl_core_reset,
  output logic             ctrl_track_reset,
  output logic             ctrl_sdram_reset,
  output logic             ctrl_retrain_a,
  output logic             ctrl_retrain_b,
  output logic             bus_reset_request,
  output logic             snapshot_toggle,
  output logic             irq_n,

  // SDRAM test command and end message, this side of their handshakes
  output logic             memtest_command_valid,
  output logic             memtest_command_abort,
  input  logic             memtest_command_ready,
  input  logic             memtest_report_valid,
  input  logic             memtest_report_pass,

  // histogram edges E1 to E7, their copies' idle flags, and a hold on the
  // copies while written edges wait
  output logic [6:0][31:0] hist_edges_a,
  input  logic             edges_idle_a,
  input  logic             edges_idle_b,
  output logic [6:0][31:0] hist_edges_b,
  output logic             edges_hold_a,
  output logic             edges_hold_b
);

  localparam logic [31:0] VERSION    = 32'h0000_0100;
  localparam logic [31:0] SIGNATURES = 32'h0000_0003;
  localparam logic [31:0] RELEASE    = 32'h0000_0102;

  // image identity
  logic [31:0] commit;

  host_identity identity (.clk_reg(clk_reg), .commit(commit));

  // status synchronizers
  logic [10:0] status_seen;

  sync_bit #(.WIDTH(11)) status_sync (
    .clk(clk_reg), .rst(1'b0),
    .d({memtest_mode, cap_available, sweep_busy_b, sweep_busy_a, sdram_in_reset, track_in_reset, core_in_reset,
        mem_pll_lock, sys_pll_lock, link_up_b, link_up_a}),
    .q(status_seen));

  logic link_a_seen, link_b_seen, avail_seen;
  assign link_a_seen = status_seen[0];
  assign link_b_seen = status_seen[1];
  assign avail_seen  = status_seen[9];

  logic [31:0] status;
  assign status = {23'h0, status_seen[8] | status_seen[7], 1'b0, status_seen[4], status_seen[5],
                   status_seen[6], status_seen[3], status_seen[2], link_a_seen, link_b_seen};

  // decode
  logic general, histogram, write;
  logic [7:0] offset;
  assign general    = bus_addr[31:8] == 24'h0;
  assign histogram  = UPGRADE && bus_addr[31:8] == 24'h40 && !bus_addr[7] && !bus_addr[5] &&
                      bus_addr[4:2] != 3'd0;
  assign offset     = bus_addr[7:0];
  assign write      = bus_req && bus_we;

  // Control, interrupts and pulses. The domain resets that control drives
  // are sampled in other clocks from the start, so it starts at its reset
  // value.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] control = '0;
  /* verilator lint_on PROCASSINIT */
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] retrain_a_count;
  logic [2:0] retrain_b_count;
  logic       avail_last;
  logic       link_a_last;
  logic       link_b_last;

  always_ff @(posedge clk_reg) begin
    avail_last  <= avail_seen;
    link_a_last <= link_a_seen;
    link_b_last <= link_b_seen;
  end

  always_ff @(posedge clk_reg or posedge rst_reg) begin
    if (rst_reg) begin
      control           <= '0;
      irq_status        <= '0;
      irq_enable        <= '0;
      retrain_a_count   <= '0;
      retrain_b_count   <= '0;
      bus_reset_request <= 1'b0;
      irq_n             <= 1'b1;
    end else begin
      bus_reset_request <= 1'b0;
      if (retrain_a_count != 3'd0) retrain_a_count <= retrain_a_count + 1'b1;
      if (retrain_b_count != 3'd0) retrain_b_count <= retrain_b_count + 1'b1;

      // set interrupt sources ahead of a clear in the same cycle
      if (write && general && offset == 8'h18) irq_status <= irq_status & ~bus_wdata[2:0];
      if (avail_seen && !avail_last) irq_status[0] <= 1'b1;
      if (link_a_seen != link_a_last) irq_status[1] <= 1'b1;
      if (link_b_seen != link_b_last) irq_status[2] <= 1'b1;

      if (write && general) begin
        case (offset)
          8'h10: begin
            control <= bus_wdata[2:0];
            if (bus_wdata[3]) retrain_a_count <= 3'd1;
            if (bus_wdata[4]) retrain_b_count <= 3'd1;
            bus_reset_request <= bus_wdata[5];
          end
          8'h1C: irq_enable <= bus_wdata[2:0];
          default: ;
        endcase
      end

      irq_n <= (irq_status & irq_enable) == 3'b000;
    end
  end

  assign ctrl_core_reset  = control[0];
  assign ctrl_track_reset = control[1];
  assign ctrl_sdram_reset = control[2];
  assign ctrl_retrain_a   = retrain_a_count != 3'd0;
  assign ctrl_retrain_b   = retrain_b_count != 3'd0;

  // The snapshot toggle has no reset, so that a reset here never sends a
  // snapshot to the core clock.
  /* verilator lint_off PROCASSINIT */
  logic snapshot_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_reg) begin
    if (write && general && offset == 8'h20 && bus_wdata[0]) snapshot_q <= ~snapshot_q;
  end

  assign snapshot_toggle = snapshot_q;

  // Histogram edges keep their values through a reset of this domain. They
  // are read back from a LUT RAM copy, which costs far less than a
  // multiplexer over the fourteen registers.
  //
  // The copies into the tracker clock sample the edge registers directly, so
  // a write goes to the LUT RAM at once, is answered at once, and marks its
  // edge. Marked edges stop their port's copy, and move into the edge
  // registers one a cycle once the copy is idle, borrowing the LUT RAM's read
  // port from the bus. They move without waiting while the tracker is seen
  // in reset, or after 63 cycles with the tracker clock stopped, since the
  // copy samples nothing then.
  logic [31:0] edge_read;

  generate
    if (UPGRADE) begin : g_edges
      logic [6:0][31:0] edges_a;
      logic [6:0][31:0] edges_b;
      logic [31:0]      edge_copy [16];
      logic [15:0]      marked;
      logic [15:0]      ready;
      logic             reading;
      logic             move;
      logic [3:0]       move_index;
      logic [3:0]       read_index;
      logic [5:0]       move_wait;
      logic             go_a, go_b;

      assign go_a    = edges_idle_a || status_seen[5] || move_wait == 6'd63;
      assign go_b    = edges_idle_b || status_seen[5] || move_wait == 6'd63;
      assign ready   = marked & {{8{go_b}}, {8{go_a}}};
      assign reading = bus_req && !bus_we && histogram;
      assign move    = ready != 16'h0 && !reading;

      // lowest marked edge that may move
      always_comb begin
        move_index = 4'd0;
        for (int i = 15; i >= 0; i--) if (ready[i]) move_index = 4'(i);
      end

      assign read_index = reading ? {bus_addr[6], bus_addr[4:2]} : move_index;
      assign edge_read  = edge_copy[read_index];

      always_ff @(posedge clk_reg) begin
        if (write && histogram) edge_copy[{bus_addr[6], bus_addr[4:2]}] <= bus_wdata;
        if (move) begin
          for (int k = 1; k < 8; k++) begin
            if (move_index == 4'(k)) edges_a[k-1] <= edge_read;
            if (move_index == 4'(8 + k)) edges_b[k-1] <= edge_read;
          end
        end
      end

      // a new write marks its edge again even as the old value moves
      always_ff @(posedge clk_reg or posedge rst_reg) begin
        if (rst_reg) begin
          marked    <= '0;
          move_wait <= '0;
        end else begin
          marked <= (marked & ~(16'(move) << move_index)) |
                    (16'(write && histogram) << {bus_addr[6], bus_addr[4:2]});
          if (marked == 16'h0) move_wait <= '0;
          else if (move_wait != 6'd63) move_wait <= move_wait + 1'b1;
        end
      end

      assign edges_hold_a = marked[7:0] != 8'h0;
      assign edges_hold_b = marked[15:8] != 8'h0;
      assign hist_edges_a = edges_a;
      assign hist_edges_b = edges_b;
    end else begin : g_no_edges
      /* verilator lint_off UNUSEDSIGNAL */
      logic unused_idle;
      /* verilator lint_on UNUSEDSIGNAL */
      assign unused_idle  = edges_idle_a ^ edges_idle_b;
      assign edge_read    = 32'h0;
      assign edges_hold_a = 1'b0;
      assign edges_hold_b = 1'b0;
      assign hist_edges_a = '0;
      assign hist_edges_b = '0;
    end
  endgenerate

  // SDRAM test flags. Start and abort share one handshake to the SDRAM
  // side with one command outstanding, so an abort written while the start
  // is still crossing waits for it and arrives second.
  logic memtest_running, memtest_done, memtest_pass, memtest_aborted, memtest_refused;
  logic command_pending, command_abort, command_sent;
  logic sdram_reset_seen, memtest_mode_seen;
  logic start_request, abort_request, start_free;

  assign sdram_reset_seen  = status_seen[6];
  assign memtest_mode_seen = status_seen[10];
  assign start_request     = write && general && offset == 8'h40 && bus_wdata[0] && !bus_wdata[1];
  assign abort_request     = write && general && offset == 8'h40 && bus_wdata[1];
  assign start_free        = !memtest_running && !command_pending && !command_sent && !memtest_mode_seen;

  assign memtest_command_valid = command_pending && memtest_command_ready;
  assign memtest_command_abort = command_abort;

  always_ff @(posedge clk_reg or posedge rst_reg) begin
    if (rst_reg) begin
      memtest_running <= 1'b0;
      memtest_done    <= 1'b0;
      memtest_pass    <= 1'b0;
      memtest_aborted <= 1'b0;
      memtest_refused <= 1'b0;
      command_pending <= 1'b0;
      command_abort   <= 1'b0;
      command_sent    <= 1'b0;
    end else begin
      // the command in flight ends when the handshake is ready again
      if (memtest_command_valid) begin
        command_pending <= 1'b0;
        command_sent    <= 1'b1;
      end else if (memtest_command_ready) begin
        command_sent <= 1'b0;
      end

      // end of the test, abort, or an SDRAM reset, whichever comes first
      if (memtest_running) begin
        if (memtest_report_valid) begin
          memtest_running <= 1'b0;
          memtest_done    <= 1'b1;
          memtest_pass    <= memtest_report_pass;
        end else if (sdram_reset_seen) begin
          memtest_running <= 1'b0;
          memtest_aborted <= 1'b1;
          command_pending <= 1'b0;
        end else if (abort_request) begin
          // a start that has not left yet is withdrawn instead
          memtest_running <= 1'b0;
          memtest_aborted <= 1'b1;
          command_pending <= !command_pending || memtest_command_valid;
          command_abort   <= 1'b1;
        end
      end

      // a start while the SDRAM domain is in reset ends at once as aborted
      if (start_request) begin
        if (!start_free) begin
          memtest_refused <= 1'b1;
        end else begin
          memtest_running <= !sdram_reset_seen;
          memtest_done    <= 1'b0;
          memtest_pass    <= 1'b0;
          memtest_aborted <= sdram_reset_seen;
          memtest_refused <= 1'b0;
          command_pending <= !sdram_reset_seen;
          command_abort   <= 1'b0;
        end
      end
    end
  end

  // start the answer at its reset value for the sequencer's first clock
  initial bus_ack = 1'b0;

  // read, answered one cycle after the request
  always_ff @(posedge clk_reg or posedge rst_reg) begin
    if (rst_reg) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack   <= bus_req;
      bus_rdata <= '0;
      if (bus_req && !bus_we && general) begin
        case (offset)
          8'h00: bus_rdata <= tpa_pkg::ID_VALUE;
          8'h04: bus_rdata <= {31'h0, UPGRADE};
          8'h08: bus_rdata <= VERSION;
          8'h0C: bus_rdata <= SIGNATURES;
          8'h10: bus_rdata <= {29'h0, control};
          8'h14: bus_rdata <= status;
          8'h18: bus_rdata <= {29'h0, irq_status};
          8'h1C: bus_rdata <= {29'h0, irq_enable};
          8'h30: bus_rdata <= UPGRADE ? 32'd2 : 32'd1;
          8'h34: bus_rdata <= RELEASE;
          8'h38: bus_rdata <= commit;
          8'h44: bus_rdata <= {26'h0, memtest_refused, memtest_mode_seen, memtest_aborted, memtest_pass,
                               memtest_done, memtest_running};
          default: ;
        endcase
      end else if (bus_req && !bus_we && histogram) begin
        bus_rdata <= edge_read;
      end
    end
  end

endmodule
