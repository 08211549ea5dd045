// Capture ring and SDRAM sequencer

module capture_memctl #(
  parameter int INIT_CYCLES    = 20_000,
  parameter int REFRESH_CYCLES = 1_500,
  parameter int CAS_LATENCY    = 3,
  parameter int READ_DELAY     = 8,
  parameter int RING_SLOTS     = 196_608
) (
  input  logic        clk_sdram,
  input  logic        rst_sdram,

  // static configuration to the ports' capture engines
  output logic [8:0]  cfg_mask_a,
  output logic [8:0]  cfg_mask_b,
  output logic [19:0] cfg_rate_a,
  output logic [19:0] cfg_rate_b,
  output logic        cfg_toggle,
  output logic        cfg_rate_toggle_a,
  output logic        cfg_rate_toggle_b,

  // record FIFOs of ports A and B
  input  logic        rec_ready_a,
  input  logic        rec_clear_a,
  output logic [5:0]  rec_index_a,
  input  logic [31:0] rec_data_a,
  output logic        rec_pop_a,
  input  logic        rec_ready_b,
  input  logic        rec_clear_b,
  output logic [5:0]  rec_index_b,
  input  logic [31:0] rec_data_b,
  output logic        rec_pop_b,

  // local register port
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // SDRAM test commands in and end message out, both through handshakes
  input  logic        memtest_command_valid,
  input  logic        memtest_command_abort,
  output logic        memtest_report_valid,
  output logic        memtest_report_pass,
  input  logic        memtest_report_ready,
  output logic        memtest_mode,

  output logic        capture_available,

  // host read of the head record in the SCK clock; every change of
  // host_consume consumes the head record, for a full read or a release
  input  logic        clk_sck,
  input  logic [5:0]  host_index,
  output logic [31:0] host_data,
  output logic        host_available,
  input  logic        host_consume,

  // to the pin cells, one register before the pins
  output logic        phy_cke,
  output logic        phy_cs_n,
  output logic        phy_ras_n,
  output logic        phy_cas_n,
  output logic        phy_we_n,
  output logic [1:0]  phy_ba,
  output logic [11:0] phy_a,
  output logic [3:0]  phy_dqm,
  output logic [31:0] phy_dq_out,
  output logic        phy_dq_oe,
  input  logic [31:0] phy_dq_in
);

  localparam int LAST_ROW  = (RING_SLOTS - 1) / 12;
  localparam int LAST_POS  = (RING_SLOTS - 1) % 12;
  localparam int ROW_BITS  = LAST_ROW > 0 ? $clog2(LAST_ROW + 1) : 1;
  localparam int T_RFC     = 7;
  localparam int MAX_RATE  = 1_000_000;

  localparam int WRITE_LAST = 44;
  localparam int READ_LAST  = 43;
  localparam int FILL_LAST  = 2 + READ_DELAY + 39;

  // command encodings {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;

  localparam logic [11:0] MODE_WORD = {5'b00000, 3'(CAS_LATENCY), 1'b0, 3'b011};

  typedef enum logic [2:0] {
    S_POWER_UP, S_INIT, S_IDLE, S_WRITE, S_READ, S_REFRESH, S_DROP, S_TEST
  } state_t;

  state_t      state;
  logic [14:0] power_up_count;
  logic [6:0]  tick;

  // Capture configuration has power-up values and no reset, so the capture
  // engines keep capturing, and count their FIFO drops, while this domain is
  // in reset.
  /* verilator lint_off PROCASSINIT */
  logic [8:0]  mask_a     = '0;
  logic [8:0]  mask_b     = '0;
  logic        overwrite  = 1'b0;
  logic [19:0] rate_a     = '0;
  logic [19:0] rate_b     = '0;
  logic        config_toggle = 1'b0;
  logic        rate_toggle_a = 1'b0;
  logic        rate_toggle_b = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic [31:0] ring_drops, ring_overwrites;
  logic        ring_drop_seen;

  // ring
  logic [ROW_BITS-1:0] write_row, read_row;
  logic [3:0]          write_pos, read_pos;
  logic [17:0]         count;
  logic                ring_full, ring_empty;

  // buffers
  logic [1:0] buffer_valid;
  logic       head;
  logic       filling;
  logic       fill_target;
  logic [6:0] fill_tick;
  logic       consume;

  // current operation
  logic       op_port;
  logic       op_aborted;
  logic       write_clear;
  logic       commit_due;
  logic [ROW_BITS-1:0] op_row;
  logic [3:0] op_pos;
  logic       last_port;
  logic       prefer_fetch;
  logic [10:0] refresh_timer;
  logic       refresh_due;

  // SDRAM test control
  logic        test_mode;
  logic        test_flushed;
  logic        test_run;
  logic        test_abort;
  logic        test_read;
  logic [1:0]  test_pattern;
  logic [23:0] test_word;
  logic [13:0] test_visit;
  logic [12:0] test_limit;
  logic        test_phase_end;
  logic [12:0] test_rows;
  logic [1:0]  generation;
  logic        report_busy;

  // SDRAM test data
  logic [22:0] word_index;
  logic [31:0] word_walk;
  logic [READ_DELAY-1:0] read_pipe;
  logic        error_valid;
  logic [31:0] error_bits;
  logic [22:0] error_index;
  logic        word_error;
  logic [22:0] word_error_index;
  logic        test_failed;
  logic [22:0] first_fail;
  logic [31:0] test_errors;
  logic [31:0] test_drops;
  logic [31:0][15:0] dq_errors;
  logic        drain_pop_a, drain_pop_b, drop_seen_a, drop_seen_b;
  logic        results_clear;
  logic        phase_started;

  // Register the ring's fill flags to keep the count compares off the idle
  // decision. Every change of count is followed by at least one cycle outside
  // S_IDLE, so the flags are current whenever the sequencer decides.
  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      ring_full  <= 1'b0;
      ring_empty <= 1'b1;
    end else begin
      ring_full  <= count == 18'(RING_SLOTS);
      ring_empty <= count == '0;
    end
  end

  // Register the FIFO ready flags too, so the write decision starts from
  // flip-flops here and not from the FIFOs' pointer compares. A flag cannot
  // show a pop until the cycle after it, so it is held low for that cycle.
  logic ready_a, ready_b, drain_a, drain_b;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      ready_a <= 1'b0;
      ready_b <= 1'b0;
    end else begin
      ready_a <= rec_ready_a && !rec_pop_a && !drain_a;
      ready_b <= rec_ready_b && !rec_pop_b && !drain_b;
    end
  end

  // ring positions, 12 slots a row, wrapping after RING_SLOTS
  function automatic logic row_end(input logic [ROW_BITS-1:0] row, input logic [3:0] pos);
    return pos == 4'd11 || (row == ROW_BITS'(LAST_ROW) && pos == 4'(LAST_POS));
  endfunction

  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row);
    return row == ROW_BITS'(LAST_ROW) ? '0 : row + 1'b1;
  endfunction

  // two-bit Gray count
  function automatic logic [1:0] next_generation(input logic [1:0] value);
    return {value[0], !value[1]};
  endfunction

  // test data of word index w: w, NOT w, 1 << (w mod 32), NOT (1 << (w mod 32))
  function automatic logic [31:0] pattern_word(input logic [1:0] pattern, input logic [22:0] index,
                                               input logic [31:0] walk);
    return (pattern[1] ? walk : {9'd0, index}) ^ {32{pattern[0]}};
  endfunction

  // pick the next operation
  logic want_write, want_fetch, pick_port, buffer_free, free_buffer;

  assign want_write  = ready_a || ready_b;
  assign pick_port   = (ready_a && ready_b) ? !last_port : ready_b;
  assign buffer_free = !(buffer_valid[head] || (filling && fill_target == head)) ||
                       !(buffer_valid[!head] || (filling && fill_target == !head));
  assign free_buffer = (buffer_valid[head] || (filling && fill_target == head)) ? !head : head;
  assign want_fetch  = !filling && buffer_free && !ring_empty;

  // test steps taken in the idle state
  logic test_start, test_idle, test_flush, phase_advance, test_leave, test_continue;
  logic test_drained;
  logic test_beat;

  assign test_start    = memtest_command_valid && !memtest_command_abort && !test_mode;
  assign test_idle     = state == S_IDLE && !refresh_due && test_mode;
  assign test_flush    = test_idle && !test_flushed;
  assign phase_advance = test_idle && test_flushed && test_run && !test_abort && test_phase_end && test_drained;

  // Register the empty compare pipeline. Beats enter it only in S_TEST, so a
  // flag taken one cycle before an idle cycle still holds in that cycle.
  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) test_drained <= 1'b1;
    else           test_drained <= read_pipe == '0 && !error_valid && !word_error && !test_beat;
  end
  assign test_leave    = test_idle && test_flushed && (!test_run || test_abort) && test_drained &&
                         (test_abort || memtest_report_ready);
  assign test_continue = test_word[8:3] != '0 && !refresh_due && !test_abort;

  // Decide a cycle ahead whether a test beat follows, so that the word count
  // and the next test word start from a flip-flop. Beats run at ticks 2 to 9.
  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) test_beat <= 1'b0;
    else           test_beat <= state == S_TEST && ((tick >= 7'd1 && tick <= 7'd8) || (tick == 7'd9 && test_continue));
  end

  // Drain the capture FIFOs in test mode, a whole record a pop, except while
  // the write or drop that the start met still owns the FIFO.
  assign drain_a = test_mode && state != S_WRITE && state != S_DROP && ready_a;
  assign drain_b = test_mode && state != S_WRITE && state != S_DROP && ready_b;

  // command for the next cycle
  logic [3:0]  command;
  logic [1:0]  command_ba;
  logic [11:0] command_a;
  logic [8:0]  column_base;
  logic [8:0]  burst_column;
  logic        write_beat;

  assign column_base = {op_pos, 5'd0} + {2'b00, op_pos, 3'd0};

  // Compute a record's burst column a cycle ahead, to keep the adder off the
  // command decode. It is valid at ticks 2, 10, 18, 26 and 34.
  always_ff @(posedge clk_sdram) begin
    burst_column <= column_base + 9'(tick - 7'd1);
  end

  assign write_beat  = (state == S_WRITE && tick >= 7'd2 && tick <= 7'd41) || (test_beat && !test_read);

  always_comb begin
    command    = CMD_NOP;
    command_ba = 2'(op_row);
    command_a  = '0;
    case (state)
      S_POWER_UP: command = CMD_INHIBIT;
      S_INIT: begin
        // precharge all, eight refreshes eight cycles apart, mode register
        if (tick == 7'd0) begin
          command   = CMD_PRECHARGE;
          command_a = 12'h400;
        end else if (tick >= 7'd2 && tick < 7'd66 && tick[2:0] == 3'd2) begin
          command = CMD_REFRESH;
        end else if (tick == 7'd66) begin
          command    = CMD_MODE;
          command_ba = 2'b00;
          command_a  = MODE_WORD;
        end
      end
      S_WRITE, S_READ: begin
        if (tick == 7'd0) begin
          command   = CMD_ACTIVE;
          command_a = 12'(op_row >> 2);
        end else if (tick >= 7'd2 && tick <= 7'd34 && tick[2:0] == 3'd2) begin
          command   = state == S_WRITE ? CMD_WRITE : CMD_READ;
          command_a = {3'b000, burst_column};
        end else if ((state == S_WRITE && tick == 7'd43) || (state == S_READ && tick == 7'd42)) begin
          command = CMD_PRECHARGE;
        end
      end
      S_TEST: begin
        // one row of one bank, a burst every 8 cycles from tick 2
        command_ba = test_visit[1:0];
        if (tick == 7'd0) begin
          command   = CMD_ACTIVE;
          command_a = test_visit[13:2];
        end else if (tick == 7'd2) begin
          command   = test_read ? CMD_READ : CMD_WRITE;
          command_a = {3'b000, test_word[8:0]};
        end else if (tick == (test_read ? 7'd10 : 7'd11)) begin
          command = CMD_PRECHARGE;
        end
      end
      S_REFRESH: if (tick == 7'd0) command = CMD_REFRESH;
      default: ;
    endcase
  end

  // FIFO word addresses run two cycles ahead of the beat
  assign rec_index_a = 6'(tick);
  assign rec_index_b = 6'(tick);

  // The command registers start at their reset values. Without them they
  // start at 0 on the device, which is a LOAD MODE command handed to the pin
  // cells at the first clock, before the power-up wait.
  initial begin
    phy_cke   = 1'b0;
    {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} = CMD_INHIBIT;
    phy_ba    = '0;
    phy_a     = '0;
    phy_dqm   = '1;
    phy_dq_oe = 1'b0;
  end

  // the status synchronizer samples the test mode from the start
  initial memtest_mode = 1'b0;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      phy_cke    <= 1'b0;
      {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} <= CMD_INHIBIT;
      phy_ba     <= '0;
      phy_a      <= '0;
      phy_dqm    <= '1;
      phy_dq_oe  <= 1'b0;
    end else begin
      phy_cke    <= state != S_POWER_UP || power_up_count >= 15'(INIT_CYCLES - 16);
      {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} <= command;
      phy_ba     <= command_ba;
      phy_a      <= command_a;
      phy_dqm    <= state == S_POWER_UP || state == S_INIT ? 4'hF : 4'h0;
      phy_dq_oe  <= write_beat;
    end
  end

  // Count the words of a phase, written or compared, and keep the test word
  // of the next one a cycle ahead. A read phase is compared to its end
  // before the next write phase starts, so both share one count.
  logic        compare_valid, word_step;
  logic [22:0] word_index_next;
  logic [31:0] word_walk_next;

  assign compare_valid   = read_pipe[READ_DELAY-1];
  assign word_step       = (test_beat && !test_read) || compare_valid;
  assign word_index_next = word_step ? word_index + 1'b1 : word_index;
  assign word_walk_next  = word_step ? {word_walk[30:0], word_walk[31]} : word_walk;

  // Register the record word and the test word apart, so that the FIFO's
  // block RAM output meets one LUT before a flip-flop, as it did before the
  // test mode.
  logic [31:0] record_word, test_data;

  always_ff @(posedge clk_sdram) begin
    record_word <= op_port ? rec_data_b : rec_data_a;
    test_data   <= pattern_word(test_pattern, word_index_next, word_walk_next);
    phy_dq_out  <= state == S_TEST ? test_data : record_word;
  end

  // sequencer
  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      state           <= S_POWER_UP;
      power_up_count  <= '0;
      tick            <= '0;
      op_port         <= 1'b0;
      op_aborted      <= 1'b0;
      write_clear     <= 1'b0;
      commit_due      <= 1'b0;
      op_row          <= '0;
      op_pos          <= '0;
      last_port       <= 1'b0;
      prefer_fetch    <= 1'b0;
      write_row       <= '0;
      write_pos       <= '0;
      read_row        <= '0;
      read_pos        <= '0;
      count           <= '0;
      ring_drops      <= '0;
      ring_drop_seen  <= 1'b0;
      ring_overwrites <= '0;
      rec_pop_a       <= 1'b0;
      rec_pop_b       <= 1'b0;
      filling         <= 1'b0;
      fill_target     <= 1'b0;
      fill_tick       <= '0;
      buffer_valid    <= '0;
      head            <= 1'b0;
      refresh_timer   <= 11'(REFRESH_CYCLES);
      refresh_due     <= 1'b0;
      test_mode       <= 1'b0;
      test_flushed    <= 1'b0;
      test_run        <= 1'b0;
      test_abort      <= 1'b0;
      test_read       <= 1'b0;
      test_pattern    <= '0;
      test_word       <= '0;
      test_visit      <= '0;
      test_limit      <= '0;
      test_phase_end  <= 1'b0;
      generation      <= '0;
      word_index      <= '0;
      word_walk       <= 32'd1;
      phase_started   <= 1'b0;
      read_pipe       <= '0;
      drain_pop_a     <= 1'b0;
      drain_pop_b     <= 1'b0;
      memtest_report_valid <= 1'b0;
      memtest_report_pass  <= 1'b0;
    end else begin
      rec_pop_a <= 1'b0;
      rec_pop_b <= 1'b0;
      tick      <= tick + 1'b1;
      memtest_report_valid <= 1'b0;

      // refresh timer
      if (state == S_REFRESH && tick == 7'd0) begin
        refresh_timer <= 11'(REFRESH_CYCLES);
        refresh_due   <= 1'b0;
      end else if (state != S_POWER_UP && state != S_INIT) begin
        if (refresh_timer == '0) refresh_due <= 1'b1;
        else                     refresh_timer <= refresh_timer - 1'b1;
      end

      // A FIFO clear during a write spoils the record. The clear and the end
      // of the write are registered to keep rec_clear off the commit path. A
      // clear first seen in the commit cycle itself is ignored, because the
      // last word was read from the FIFO four cycles before.
      write_clear <= state == S_WRITE && (op_port ? rec_clear_b : rec_clear_a);
      commit_due  <= state == S_WRITE && tick == 7'(WRITE_LAST - 2);
      if (write_clear) op_aborted <= 1'b1;

      // Count a drop only when the FIFO really gave up a record in the pop
      // cycle, because a registered ready flag can be one cycle late on a
      // FIFO clear.
      ring_drop_seen <= state == S_DROP && (op_port ? rec_ready_b : rec_ready_a);
      if (ring_drop_seen) ring_drops <= ring_drops + 1'b1;

      // Count the test words, and restart the count a cycle after a start or
      // a phase change, which is still two cycles ahead of the first beat or
      // compare.
      phase_started <= phase_advance;
      if (phase_started || results_clear) begin
        word_index <= '0;
        word_walk  <= 32'd1;
      end else begin
        word_index <= word_index_next;
        word_walk  <= word_walk_next;
      end

      // take a test command
      if (test_start) begin
        test_mode    <= 1'b1;
        test_flushed <= 1'b0;
        test_run     <= 1'b1;
        test_abort   <= 1'b0;
        test_read    <= 1'b0;
        test_pattern <= '0;
        test_word    <= '0;
        test_limit   <= test_rows;
      end
      if (memtest_command_valid && memtest_command_abort && test_mode) test_abort <= 1'b1;
      test_phase_end <= !phase_advance && !test_start && test_word[23:11] == test_limit;

      case (state)
        S_POWER_UP: begin
          tick <= '0;
          power_up_count <= power_up_count + 1'b1;
          if (power_up_count == 15'(INIT_CYCLES)) state <= S_INIT;
        end
        S_INIT: if (tick == 7'd68) begin
          state <= S_IDLE;
          tick  <= '0;
        end
        S_IDLE: begin
          tick       <= '0;
          op_aborted <= 1'b0;
          if (refresh_due) begin
            state <= S_REFRESH;
          end else if (test_mode) begin
            if (test_flush) begin
              // empty the ring; the buffers are flushed at the end of this block
              test_flushed <= 1'b1;
              generation   <= next_generation(generation);
              count        <= '0;
              write_row    <= '0;
              write_pos    <= '0;
              read_row     <= '0;
              read_pos     <= '0;
            end else if (phase_advance) begin
              // next phase: read back, or the next pattern, or the end
              if (!test_read) begin
                test_read <= 1'b1;
                test_word <= '0;
              end else if (test_pattern != 2'd3) begin
                test_read    <= 1'b0;
                test_pattern <= test_pattern + 1'b1;
                test_word    <= '0;
              end else begin
                test_run <= 1'b0;
              end
            end else if (test_run && !test_abort && !test_phase_end) begin
              state      <= S_TEST;
              test_visit <= test_word[22:9];
            end else if (test_leave) begin
              // back to capture with the ring empty
              test_mode            <= 1'b0;
              generation           <= next_generation(generation);
              memtest_report_valid <= !test_abort;
              memtest_report_pass  <= !test_failed;
            end
          end else if (want_fetch && (prefer_fetch || !want_write)) begin
            // the record leaves the ring for a buffer
            state        <= S_READ;
            prefer_fetch <= 1'b0;
            op_row       <= read_row;
            op_pos       <= read_pos;
            filling      <= 1'b1;
            fill_target  <= free_buffer;
            fill_tick    <= '0;
            count        <= count - 1'b1;
            read_pos     <= row_end(read_row, read_pos) ? 4'd0 : read_pos + 1'b1;
            if (row_end(read_row, read_pos)) read_row <= next_row(read_row);
          end else if (want_write) begin
            op_port      <= pick_port;
            last_port    <= pick_port;
            prefer_fetch <= 1'b1;
            if (ring_full && !overwrite) begin
              // stop mode drops the record
              rec_pop_a  <= !pick_port;
              rec_pop_b  <= pick_port;
              state      <= S_DROP;
            end else begin
              state  <= S_WRITE;
              op_row <= write_row;
              op_pos <= write_pos;
              if (ring_full) begin
                // overwrite the oldest record
                ring_overwrites <= ring_overwrites + 1'b1;
                count           <= count - 1'b1;
                read_pos        <= row_end(read_row, read_pos) ? 4'd0 : read_pos + 1'b1;
                if (row_end(read_row, read_pos)) read_row <= next_row(read_row);
              end
            end
          end
        end
        S_WRITE: begin
          if (tick == 7'(WRITE_LAST)) state <= S_IDLE;

          // pop in the last cycle, so the ready flag is current one cycle into idle
          if (commit_due && !op_aborted && !write_clear) begin
            rec_pop_a <= !op_port;
            rec_pop_b <= op_port;
            count     <= count + 1'b1;
            write_pos <= row_end(write_row, write_pos) ? 4'd0 : write_pos + 1'b1;
            if (row_end(write_row, write_pos)) write_row <= next_row(write_row);
          end
        end
        S_READ: if (tick == 7'(READ_LAST)) state <= S_IDLE;
        S_REFRESH: if (tick == 7'(T_RFC)) state <= S_IDLE;
        S_DROP: state <= S_IDLE;
        S_TEST: begin
          // Keep the row open and burst on until the row ends, a refresh is
          // due or an abort arrives, then precharge after the last burst.
          if (tick == 7'd2) test_word <= test_word + 24'd8;
          if (tick == 7'd9 && test_continue) tick <= 7'd2;
          if (tick == (test_read ? 7'd11 : 7'd12)) state <= S_IDLE;
        end
        default: state <= S_IDLE;
      endcase

      // test read beats reach phy_dq_in after the fixed read delay
      read_pipe <= {read_pipe[READ_DELAY-2:0], test_beat && test_read};

      // drain records arriving in test mode
      drain_pop_a <= drain_a;
      drain_pop_b <= drain_b;
      if (drain_a) rec_pop_a <= 1'b1;
      if (drain_b) rec_pop_b <= 1'b1;

      // read beats land in the buffer after the fixed read delay
      if (filling) begin
        fill_tick <= fill_tick + 1'b1;
        if (fill_tick == 7'(FILL_LAST)) begin
          filling                   <= 1'b0;
          buffer_valid[fill_target] <= 1'b1;
        end
      end

      // the host consumes the head record
      if (consume && buffer_valid[head]) begin
        buffer_valid[head] <= 1'b0;
        head               <= !head;
      end

      // The test start drops the buffers and any copy still landing, after
      // the updates above so that a copy ending in this cycle is dropped too.
      if (test_flush) begin
        buffer_valid <= '0;
        filling      <= 1'b0;
      end
    end
  end

  // Hold bit 4 of MEMTEST_STATUS from the start until the end message has
  // crossed, so the register-bus side never takes a new start while the
  // message of the last test is still on its way.
  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      report_busy  <= 1'b0;
      memtest_mode <= 1'b0;
    end else begin
      report_busy  <= memtest_report_valid || (report_busy && !memtest_report_ready);
      memtest_mode <= test_mode || memtest_report_valid || report_busy;
    end
  end

  // compare the read beats with their test words, in three stages
  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      error_valid      <= 1'b0;
      word_error       <= 1'b0;
      drop_seen_a      <= 1'b0;
      drop_seen_b      <= 1'b0;
      results_clear    <= 1'b1;
    end else begin
      error_valid <= compare_valid;
      word_error  <= error_valid && error_bits != '0;

      // count drained records that the FIFO really gave up
      drop_seen_a <= drain_pop_a && rec_ready_a;
      drop_seen_b <= drain_pop_b && rec_ready_b;

      results_clear <= test_start;
    end
  end

  always_ff @(posedge clk_sdram) begin
    error_bits       <= phy_dq_in ^ test_data;
    error_index      <= word_index;
    word_error_index <= error_index;
  end

  // Saturate on the carry out of each increment, which the carry chain gives
  // for free.
  logic [32:0] errors_increment;

  assign errors_increment = 33'(test_errors) + 33'd1;

  for (genvar i = 0; i < 32; i++) begin : dq_counts
    logic [15:0] errors;
    logic [16:0] increment;

    assign increment    = 17'(errors) + 17'd1;
    assign dq_errors[i] = errors;

    always_ff @(posedge clk_sdram) begin
      if (results_clear)                                       errors <= '0;
      else if (error_valid && error_bits[i] && !increment[16]) errors <= increment[15:0];
    end
  end

  // The results are cleared synchronously, at the start and through a reset
  // of this domain, which leaves the flip-flops' set and reset inputs to the
  // clear and spares a multiplexer a bit.
  always_ff @(posedge clk_sdram) begin
    if (results_clear) begin
      test_failed <= 1'b0;
      first_fail  <= '0;
      test_errors <= '0;
      test_drops  <= '0;
    end else begin
      test_drops <= test_drops + 32'(drop_seen_a) + 32'(drop_seen_b);
      if (word_error) begin
        test_failed <= 1'b1;
        if (!test_failed) first_fail <= word_error_index;
        if (!errors_increment[32]) test_errors <= errors_increment[31:0];
      end
    end
  end

  // record buffers, written here and read in the SCK clock; each ring
  // generation bit 1 has its own pair, so a read that straddles a test keeps
  // its record even if capture fills the buffers again after the test
  logic [31:0] buffer [256];
  logic        fill_beat;
  logic [5:0]  fill_word;

  assign fill_beat = filling && fill_tick >= 7'(2 + READ_DELAY) && fill_tick <= 7'(FILL_LAST);
  assign fill_word = 6'(fill_tick - 7'(2 + READ_DELAY));

  always_ff @(posedge clk_sdram) begin
    if (fill_beat) buffer[{generation[1], fill_target, fill_word}] <= phy_dq_in;
  end

  // Head, generation and availability cross to SCK together. Head and
  // generation change only while availability is published low, and each
  // change waits four cycles, so the SCK side never sees a new availability
  // with a stale head or generation.
  /* verilator lint_off PROCASSINIT */
  logic       publish_available  = 1'b0;
  logic       publish_head       = 1'b0;
  logic [1:0] publish_generation = '0;
  /* verilator lint_on PROCASSINIT */
  logic [2:0] publish_wait;
  logic       consume_taken;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      publish_available  <= 1'b0;
      publish_head       <= 1'b0;
      publish_generation <= '0;
      publish_wait       <= '0;
    end else begin
      if (publish_wait != 3'd4) publish_wait <= publish_wait + 1'b1;
      if (publish_available) begin
        if (!buffer_valid[head] || publish_head != head || publish_generation != generation || consume_taken) begin
          publish_available <= 1'b0;
          publish_wait      <= '0;
        end
      end else if (publish_wait == 3'd4) begin
        if (publish_head != head || publish_generation != generation) begin
          publish_head       <= head;
          publish_generation <= generation;
          publish_wait       <= '0;
        end else if (buffer_valid[head] && !consume_taken) begin
          publish_available <= 1'b1;
        end
      end
    end
  end

  assign capture_available = !ring_empty || buffer_valid != '0 || filling;

  // SCK side
  logic        sck_available, sck_head, sck_available_q;
  logic [1:0]  sck_generation;
  logic [31:0] sck_word;

  // The SDRAM reset also clears the SCK side, asynchronously. Every input is
  // low from the reset on, so the release of this reset never meets a
  // changing input.
  sync_bit #(.WIDTH(4)) publish_sync (
    .clk(clk_sck), .rst(rst_sdram), .d({publish_available, publish_head, publish_generation}),
    .q({sck_available, sck_head, sck_generation}));

  // Take availability, head and generation for a capture read at the clock
  // that loads its first word, and hold them to the end of the read. The
  // host's word index is 0 up to that clock and while CS_N is high.
  //
  // The generation that labels a read or a release passes two more flops
  // here, so that it is exactly as late as the availability that the
  // quad-SPI target decides on (two flops here and two in the target). Taken
  // earlier, a read could load a flushed record under the new generation.
  logic       held_available, held_head, held_half;
  logic [1:0] generation_meta, generation_seen;
  /* verilator lint_off PROCASSINIT */
  logic [1:0] held_generation = '0;
  /* verilator lint_on PROCASSINIT */
  logic       read_available, read_head, read_half;

  assign read_available = host_index == '0 ? sck_available_q : held_available;
  assign read_head      = host_index == '0 ? sck_head : held_head;
  assign read_half      = host_index == '0 ? sck_generation[1] : held_half;

  always_ff @(posedge clk_sck or posedge rst_sdram) begin
    if (rst_sdram) begin
      sck_available_q <= 1'b0;
      generation_meta <= '0;
      generation_seen <= '0;
      held_available  <= 1'b0;
      held_head       <= 1'b0;
      held_half       <= 1'b0;
      held_generation <= '0;
    end else begin
      sck_available_q <= sck_available;
      generation_meta <= sck_generation;
      generation_seen <= generation_meta;
      if (host_index == '0) begin
        held_available  <= sck_available_q;
        held_head       <= sck_head;
        held_half       <= sck_generation[1];
        held_generation <= generation_seen;
      end
    end
  end

  always_ff @(posedge clk_sck) begin
    sck_word <= buffer[{read_half, read_head, host_index}];
  end

  assign host_data      = read_available ? sck_word : 32'd0;
  assign host_available = sck_available;

  // Consume toggle from SCK, with the generation of the read or release that
  // flipped it. The generation is settled at least one SCK clock before the
  // toggle. A consume of another generation is followed and ignored.
  logic       consume_seen, consume_last;
  logic [1:0] consume_generation;
  logic [1:0] consume_armed;

  sync_bit #(.WIDTH(3)) consume_sync (
    .clk(clk_sdram), .rst(rst_sdram), .d({held_generation, host_consume}),
    .q({consume_generation, consume_seen}));

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      consume_last  <= 1'b0;
      consume_armed <= '0;
    end else begin
      consume_last <= consume_seen;
      if (consume_armed != 2'd3) consume_armed <= consume_armed + 1'b1;
    end
  end

  assign consume_taken = consume_armed == 2'd3 && consume_seen != consume_last &&
                         consume_generation == generation;
  assign consume       = consume_taken;

  // register port
  logic [31:0] rate_limit_a, rate_limit_b;
  logic [17:0] ring_count;

  assign rate_limit_a = 32'(MAX_RATE) - 32'(rate_b);
  assign rate_limit_b = 32'(MAX_RATE) - 32'(rate_a);
  assign ring_count   = count + 18'(buffer_valid[0]) + 18'(buffer_valid[1]) + 18'(filling);

  // CAPTURE_RELEASE (0x1C) is taken in the SCK domain by the quad-SPI
  // target, which changes host_consume, so its write here does nothing.
  always_ff @(posedge clk_sdram) begin
    if (csr_req && csr_we) begin
      case (csr_addr)
        8'h00: begin
          mask_a        <= csr_wdata[8:0];
          mask_b        <= csr_wdata[24:16];
          overwrite     <= csr_wdata[31];
          config_toggle <= !config_toggle;
        end
        8'h04: begin
          rate_a        <= csr_wdata > rate_limit_a ? rate_limit_a[19:0] : csr_wdata[19:0];
          rate_toggle_a <= !rate_toggle_a;
        end
        8'h08: begin
          rate_b        <= csr_wdata > rate_limit_b ? rate_limit_b[19:0] : csr_wdata[19:0];
          rate_toggle_b <= !rate_toggle_b;
        end
        default: ;
      endcase
    end
  end

  // MEMTEST_ROWS keeps its value on a write outside 1 to 4096
  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      test_rows <= 13'd4096;
    end else if (csr_req && csr_we && csr_addr == 8'h40 && csr_wdata != '0 && csr_wdata <= 32'd4096) begin
      test_rows <= csr_wdata[12:0];
    end
  end

  // Reads take three cycles. The address is registered here first, the
  // per-DQ count as a one-hot select, so the bridge's address register and
  // the 32-count multiplexer are separate paths. A binary index drove a
  // 32:1 multiplexer of seven LUT levels from one register and missed
  // 133 MHz out of context.
  logic        read_due, read_ready;
  logic [7:0]  read_addr;
  logic [31:0] count_select;
  logic [31:0] read_main, read_memtest;
  logic [15:0] read_count, count_word;

  // merge the selected count
  always_comb begin
    count_word = '0;
    for (int i = 0; i < 32; i++) count_word |= dq_errors[i] & {16{count_select[i]}};
  end

  // the bridge's unit side, which has no reset, samples the answer from the start
  initial csr_ack = 1'b0;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      read_due     <= 1'b0;
      read_ready   <= 1'b0;
      read_addr    <= '0;
      count_select <= '0;
      read_main    <= '0;
      read_memtest <= '0;
      read_count   <= '0;
      csr_ack      <= 1'b0;
      csr_rdata    <= '0;
    end else begin
      // take the address
      read_due  <= csr_req && !csr_we;
      read_addr <= csr_addr;
      for (int i = 0; i < 32; i++) count_select[i] <= csr_addr[7] && csr_addr[6:2] == 5'(i);

      // select the word
      read_ready <= read_due;
      read_count <= count_word;

      read_main <= '0;
      case (read_addr)
        8'h00: read_main <= {overwrite, 6'd0, mask_b, 7'd0, mask_a};
        8'h04: read_main <= {12'd0, rate_a};
        8'h08: read_main <= {12'd0, rate_b};
        8'h10: read_main <= {14'd0, ring_count};
        8'h14: read_main <= ring_drops;
        8'h18: read_main <= ring_overwrites;
        default: ;
      endcase

      read_memtest <= '0;
      case (read_addr)
        8'h40: read_memtest <= {19'd0, test_rows};
        8'h44: read_memtest <= {7'd0, first_fail, 2'b00};
        8'h48: read_memtest <= test_errors;
        8'h4C: read_memtest <= test_drops;
        8'h50: read_memtest <= {4'd0, test_word, 1'b0, test_read, test_pattern};
        default: ;
      endcase

      // answer, at most one source nonzero
      csr_ack   <= (csr_req && csr_we) || read_ready;
      csr_rdata <= !read_ready ? '0 : read_main | read_memtest | {16'd0, read_count};
    end
  end

  assign cfg_toggle = config_toggle;
  assign cfg_rate_toggle_a = rate_toggle_a;
  assign cfg_rate_toggle_b = rate_toggle_b;
  assign cfg_mask_a = mask_a;
  assign cfg_mask_b = mask_b;
  assign cfg_rate_a = rate_a;
  assign cfg_rate_b = rate_b;

endmodule
