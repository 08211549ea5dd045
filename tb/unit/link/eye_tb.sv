// Link eye measurement testbench

`timescale 1ns/1ps

module eye_tb;

  localparam real BIT        = 1.0 / 0.6;
  localparam int  MAX_WORDS  = 120000;
  localparam int  MAX_DWELL  = 1 << 20;

  // Eye registers on the link's register port
  localparam logic [7:0] LINK_STATE  = 8'h00;
  localparam logic [7:0] RETRAINS    = 8'h08;
  localparam logic [7:0] LANE_TAP    = 8'h20;
  localparam logic [7:0] EYE_CMD     = 8'h80;
  localparam logic [7:0] EYE_LANE    = 8'h84;
  localparam logic [7:0] EYE_DWELL   = 8'h88;
  localparam logic [7:0] EYE_STATUS  = 8'h8C;
  localparam logic [7:0] EYE_EDGES   = 8'h90;
  localparam logic [7:0] EYE_INDEX   = 8'h94;
  localparam logic [7:0] EYE_ERRORS  = 8'h98;
  localparam logic [7:0] EYE_FLOOR   = 8'h9C;
  localparam logic [7:0] TRAIN_WIDTH = 8'hA0;

  // clocks
  logic clk_ref = 0, clk_core = 0, clk_reg = 0;
  logic rst_ref = 1, rst_core = 1, rst_reg = 1;

  always #20.0    clk_ref  = ~clk_ref;
  always #5.3333  clk_core = ~clk_core;
  always #10.0    clk_reg  = ~clk_reg;

  // link pins
  logic        lvds_clk = 0;
  logic [17:0] lvds_data = '0;

  tpa_pkg::core_word_t core_word;
  logic        link_up;
  logic [15:0] epoch;
  logic        retrain_req = 0;
  logic        csr_req = 0, csr_we = 0;
  logic [7:0]  csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [31:0] lost_add;

  link_port dut (.*);

  // stream and front end
  logic [125:0] stream [MAX_WORDS];
  int           words;
  int           word_now = 0;
  bit           clock_stopped = 0;
  bit           stream_ended = 0;
  real          lane_delay [18];
  int           jitter_ps [18];
  real          closure = 0.2;

  function automatic real edge_jitter(input int lane, inout int seed);
    int draw;
    if (jitter_ps[lane] == 0) return 0.0;
    draw = $dist_normal(seed, 0, jitter_ps[lane]);
    if (draw > 4 * jitter_ps[lane]) draw = 4 * jitter_ps[lane];
    if (draw < -4 * jitter_ps[lane]) draw = -4 * jitter_ps[lane];
    return draw / 1000.0;
  endfunction

  task automatic wait_until(input real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // Serialize one lane at 600 Mb/s, with random bits around each transition
  // and the lane's own delay and edge jitter
  task automatic run_lane(input int lane, input real start);
    real t;
    bit  value;
    bit  next;
    int  seed;
    t = start;
    value = 0;
    seed = 11 * lane + 7;
    for (int word = 0; word < words; word++) begin
      for (int b = 0; b < 7; b++) begin
        real edge_time;
        next = stream[word][7 * lane + b];
        if (next != value) begin
          edge_time = t + lane_delay[lane] + edge_jitter(lane, seed);
          wait_until(edge_time - closure);
          lvds_data[lane] = 1'($urandom);
          wait_until(edge_time);
          lvds_data[lane] = 1'($urandom);
          wait_until(edge_time + closure);
          lvds_data[lane] = next;
          value = next;
        end
        t += BIT;
      end
    end
  endtask

  // Forwarded clock, its edges in the middle of each bit
  task automatic run_clock(input real start);
    real t;
    t = start;
    for (int word = 0; word < words; word++) begin
      word_now = word;
      for (int b = 0; b < 7; b++) begin
        wait_until(t + BIT / 2.0);
        if (!clock_stopped) lvds_clk = ~lvds_clk;
        t += BIT;
      end
    end
    stream_ended = 1;
    $display("eye_tb: stream ended at %0t", $time);
  endtask

  // register access
  task automatic csr_read(input logic [7:0] address, output logic [31:0] value);
    int cycles;
    @(posedge clk_reg);
    csr_req <= 1; csr_we <= 0; csr_addr <= address;
    @(posedge clk_reg);
    csr_req <= 0;
    cycles = 1;
    while (!csr_ack && cycles < 40) begin @(posedge clk_reg); cycles++; end
    value = csr_ack ? csr_rdata : 32'hDEAD_0000;
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] value);
    int cycles;
    @(posedge clk_reg);
    csr_req <= 1; csr_we <= 1; csr_addr <= address; csr_wdata <= value;
    @(posedge clk_reg);
    csr_req <= 0; csr_we <= 0;
    cycles = 1;
    while (!csr_ack && cycles < 40) begin @(posedge clk_reg); cycles++; end
  endtask

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) begin
      passed++;
      $display("eye_tb: pass, %s", text);
    end else begin
      failed++;
      $display("eye_tb: FAIL, %s", text);
    end
  endtask

  function automatic int lane_byte(input logic [31:0] words_in [5], input int lane);
    return (words_in[lane / 4] >> (8 * (lane % 4))) & 32'h7F;
  endfunction

  // Every longest run of error-free taps in one sweep, as first and last tap
  function automatic void longest_runs(input logic [31:0] counts [256], input int sweep,
                                       output int firsts [$], output int lasts [$]);
    int start;
    int best;
    firsts = {};
    lasts = {};
    best = -1;
    start = -1;
    for (int tap = 0; tap <= 128; tap++) begin
      bit clean;
      clean = tap < 128 && counts[128 * sweep + tap] == 0;
      if (clean && start < 0) start = tap;
      if (!clean && start >= 0) begin
        if (tap - 1 - start > best) begin
          best = tap - 1 - start;
          firsts = {};
          lasts = {};
        end
        if (tap - 1 - start == best) begin
          firsts.push_back(start);
          lasts.push_back(tap - 1);
        end
        start = -1;
      end
    end
  endfunction

  // EYE_EDGES against the counts: the trained sweep's longest window, and the
  // copy of an edge that counts on both sweeps, or edges-found clear
  function automatic string edges_verdict(input logic [31:0] counts [256], input logic [31:0] edges);
    int firsts [$], lasts [$], second_firsts [$], second_lasts [$];
    int opening, closing, copy;
    bit closing_chosen, found, window_ok, copy_ok, any_copy;
    opening = edges[6:0];
    closing = edges[14:8];
    copy = edges[22:16];
    closing_chosen = edges[24];
    found = edges[31];
    longest_runs(counts, 0, firsts, lasts);
    longest_runs(counts, 1, second_firsts, second_lasts);
    window_ok = 0;
    copy_ok = 0;
    any_copy = 0;
    foreach (firsts[i]) begin
      if (firsts[i] != opening || lasts[i] != closing) continue;
      window_ok = 1;
      foreach (second_firsts[j]) begin
        bit opening_counts, closing_counts;
        opening_counts = opening > 0 && second_firsts[j] > 0;
        closing_counts = closing < 127 && second_lasts[j] < 127;
        any_copy |= opening_counts || closing_counts;
        if (found && !closing_chosen && opening_counts && copy == second_firsts[j]) copy_ok = 1;
        if (found && closing_chosen && closing_counts && copy == second_lasts[j]) copy_ok = 1;
      end
    end
    if (firsts.size() == 0) return found ? "edges found with no error-free tap" : "";
    if (!window_ok)
      return $sformatf("window %0d to %0d, the counts give %0d to %0d", opening, closing, firsts[0], lasts[0]);
    if (found && !copy_ok)
      return $sformatf("copy %0d of the %s edge is not an edge of the second sweep's window (%0d to %0d)", copy,
                       closing_chosen ? "closing" : "opening", second_firsts.size() ? second_firsts[0] : -1,
                       second_lasts.size() ? second_lasts[0] : -1);
    if (!found && any_copy) return "edges-found clear, but an edge and its copy count";
    if (edges & ~32'h817F_7F7F) return $sformatf("undefined bits set in %08h", edges);
    return "";
  endfunction

  // frames that reach the core
  int frames_seen = 0;

  always @(posedge clk_core) if (core_word.valid && core_word.sof) frames_seen++;

  // progress
  always @(link_up) $display("eye_tb: link up %0d at %0t, word %0d", link_up, $time, word_now);
  always @(dut.core.rx.state) $display("eye_tb: receiver state %0d at %0t", dut.core.rx.state, $time);

  // Run sequence
  string       scenario;
  string       stream_file;
  string       directory;
  int          lane;
  int          dwell;
  int          start_word;
  real         after_us;
  real         stop_read_us;
  real         tap_ps;
  real         delay_ps;
  real         lane_ps;
  real         odd_ps;
  int          spread_ps;
  real         closure_ps;
  real         link_up_at;
  int          tap_size;
  real         ui_taps;
  real         started;
  real         trigger;
  real         ended;
  real         up_again;
  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] edges;
  logic [31:0] floor_count;
  logic [31:0] trained_taps [5];
  logic [31:0] train_widths [5];
  logic [31:0] counts [256];
  logic [31:0] retrains_before;
  logic [31:0] state_before;
  int          trained_tap;
  int          frames_before;
  bit          sweep_seen [2];
  int          longest_error_run;
  int          error_run;

  task automatic refused_start(input int start_lane, input int start_dwell, input string text);
    csr_write(EYE_LANE, start_lane);
    csr_write(EYE_DWELL, start_dwell);
    csr_write(EYE_CMD, 32'd1);
    csr_read(EYE_STATUS, value);
    check(value[2:0] == 3'b100, $sformatf("%s is refused at once, EYE_STATUS %08h", text, value));
  endtask

  // The read that follows an EYE_INDEX write must show the new index's count.
  // The second read is kept, so that the edge checks below judge the edges alone.
  task automatic read_counts();
    logic [31:0] first_read;
    int          stale;
    stale = 0;
    for (int index = 0; index < 256; index++) begin
      csr_write(EYE_INDEX, index);
      csr_read(EYE_ERRORS, first_read);
      csr_read(EYE_ERRORS, counts[index]);
      if (first_read != counts[index]) begin
        if (stale < 4) $display("eye_tb: EYE_ERRORS at index %0d read %0d, then %0d", index, first_read, counts[index]);
        stale++;
      end
    end
    check(stale == 0, $sformatf("EYE_ERRORS shows the count of the EYE_INDEX just written, %0d of 256 reads differ from a second read",
                                stale));
  endtask

  initial begin
    real start;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "sweep";
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    if (!$value$plusargs("words=%d", words)) words = 0;
    if (!$value$plusargs("start_word=%d", start_word)) start_word = 0;
    if (!$value$plusargs("lane=%d", lane)) lane = 7;
    if (!$value$plusargs("dwell=%d", dwell)) dwell = 4;
    if (!$value$plusargs("after_us=%f", after_us)) after_us = 60.0;
    if (!$value$plusargs("stop_read_us=%f", stop_read_us)) stop_read_us = 5.0;
    if ($value$plusargs("delayf_tap_ps=%d", tap_size)) tap_ps = tap_size;
    else tap_ps = 25.0;
    stream_file = scenario == "lock" ? "eye_stream_lock.hex" : "eye_stream.hex";

    // Lane delays of 100 to 400 ps, and a delay of every lane from
    // eye_delay_ps that moves the trained taps together
    if (!$value$plusargs("eye_delay_ps=%f", delay_ps)) delay_ps = 0.0;
    for (int l = 0; l < 18; l++) begin
      lane_delay[l] = (($urandom % 300) + 100 + delay_ps) / 1000.0;
      jitter_ps[l] = 0;
    end

    // or every lane at lane_ps, odd lanes odd_ps later, up to spread_ps more
    // at random, and whole-bit skews of 0 to 17 bits
    if ($value$plusargs("lane_ps=%f", lane_ps)) begin
      if (!$value$plusargs("odd_ps=%f", odd_ps)) odd_ps = 0.0;
      if (!$value$plusargs("spread_ps=%d", spread_ps)) spread_ps = 0;
      for (int l = 0; l < 18; l++)
        lane_delay[l] = (lane_ps + (l % 2) * odd_ps + $urandom % (spread_ps + 1)) / 1000.0 +
                        ($test$plusargs("skew_bits") ? (7 * l) % 18 : 0) * BIT;
    end
    if ($value$plusargs("closure_ps=%f", closure_ps)) closure = closure_ps / 1000.0;
    void'($value$plusargs("jitter_ps=%d", jitter_ps[lane]));
    $display("eye_tb: scenario %s, lane %0d, dwell %0d, lane delay %0.3f ns, jitter %0d ps, tap %0.1f ps",
             scenario, lane, dwell, lane_delay[lane], jitter_ps[lane], tap_ps);

    $readmemh({directory, "/", stream_file}, stream);
    if (words == 0 || words > MAX_WORDS) begin
      check(0, $sformatf("stream of %0d words loaded", words));
      $finish;
    end
    start = 200.0;
    for (int i = 0; i < 18; i++) begin
      automatic int l = i;
      fork
        run_lane(l, start);
      join_none
    end
    fork
      run_clock(start);
    join_none

    #100 rst_ref = 0; rst_reg = 0;
    #200 rst_core = 0;

    // a start before the link is up
    #2000;
    refused_start(lane, dwell, "a start while the link trains");

    // A disable fork here would also end the front end's processes
    for (int waits = 0; waits < 10_000 && !link_up; waits++) #100;
    if (!link_up) begin
      check(0, "link up after training");
      $display("eye_tb: %0d passed, %0d failed", passed, failed);
      $finish;
    end
    $display("eye_tb: link up at %0t", $time);
    link_up_at = $realtime;
    for (int i = 0; i < 5; i++) begin
      csr_read(LANE_TAP + 8'(4 * i), trained_taps[i]);
      csr_read(TRAIN_WIDTH + 8'(4 * i), train_widths[i]);
    end
    trained_tap = lane_byte(trained_taps, lane);
    $display("eye_tb: lane %0d trained at tap %0d, training width %0d", lane, trained_tap, lane_byte(train_widths, lane));
    check(lane_byte(train_widths, lane) >= 8, $sformatf("TRAIN_WIDTH of lane %0d reads %0d, at least the 8 taps training accepts",
                                                       lane, lane_byte(train_widths, lane)));

    // Training alone: up within 1 ms on the first attempt, and every lane
    // centred in its own eye. A lane reads clean while the last change of its
    // data lies outside the model's 365 ps of setup and 55 ps of hold, so the
    // eye's centre lies (1,666.7 - 310) / 2 ps after a transition.
    if (scenario == "train") begin
      real ui_ps, low_ps, high_ps, phase_ps, off_ps;
      int  tap, off_centre;
      ui_ps = 1000.0 * BIT;
      low_ps = 55.0 + 1000.0 * closure;
      high_ps = ui_ps - 365.0 - 1000.0 * closure;
      check(link_up_at <= 1_000_000.0, $sformatf("link up %0.1f us after power-up", link_up_at / 1000.0));
      csr_read(RETRAINS, value);
      check(value == 0, $sformatf("up on the first attempt, RETRAINS %0d", value));
      off_centre = 0;
      for (int l = 0; l < 18; l++) begin
        tap = lane_byte(trained_taps, l);
        phase_ps = 1000.0 * lane_delay[l] + tap * tap_ps - ui_ps / 2.0;
        phase_ps = phase_ps - ui_ps * $floor(phase_ps / ui_ps);
        off_ps = phase_ps - (low_ps + high_ps) / 2.0;
        $display("eye_tb: lane %0d delay %0.0f ps trained tap %0d width %0d, %0.0f ps from its eye's centre", l,
                 1000.0 * lane_delay[l], tap, lane_byte(train_widths, l), off_ps);
        if (off_ps > 4 * tap_ps || off_ps < -4 * tap_ps) off_centre++;
      end
      check(off_centre == 0, $sformatf("every lane within 4 taps of its own eye's centre (%0.0f to %0.0f ps), %0d lanes are not",
                                       low_ps, high_ps, off_centre));
      $display("eye_tb: %0d passed, %0d failed", passed, failed);
      $finish;
    end

    // out-of-range starts
    if (scenario == "sweep") begin
      refused_start(18, dwell, "a start with lane 18");
      refused_start(lane, 0, "a start with a dwell of 0");
      refused_start(lane, MAX_DWELL + 1, "a start with a dwell of 2^20 + 1");
      csr_read(LINK_STATE, value);
      check(value[2:0] == 3'd5 && link_up, $sformatf("the link stays up through refused starts, LINK_STATE %08h", value));
    end

    // the measurement
    while (word_now < start_word) #100;
    csr_read(RETRAINS, retrains_before);
    csr_read(LINK_STATE, state_before);
    csr_write(EYE_LANE, lane);
    csr_write(EYE_DWELL, dwell);
    trigger = 0;
    if (scenario == "start_abort") begin
      // Write the abort on the register-bus cycle after the start
      @(posedge clk_reg);
      csr_req <= 1; csr_we <= 1; csr_addr <= EYE_CMD; csr_wdata <= 32'd1;
      @(posedge clk_reg);
      csr_wdata <= 32'd2;
      started = $realtime;
      @(posedge clk_reg);
      csr_req <= 0; csr_we <= 0;
      trigger = started;
      repeat (2) @(posedge clk_reg);
    end else begin
      csr_write(EYE_CMD, 32'd1);
      started = $realtime;
    end
    if (scenario == "sweep") begin
      // EYE_LANE and EYE_DWELL are latched at the start
      csr_write(EYE_LANE, (lane + 1) % 18);
      csr_write(EYE_DWELL, dwell + 3);
    end
    #2000;
    csr_read(LINK_STATE, value);
    if (scenario == "start_abort")
      check(value[2:0] != 3'd5 && !link_up, $sformatf("out of service after the start and the abort, LINK_STATE %08h, link up %0d",
                                                       value, link_up));
    else
      check(value[2:0] == 3'd6 && !link_up, $sformatf("out of service during the measurement, LINK_STATE %08h, link up %0d",
                                                       value, link_up));
    frames_before = frames_seen;
    #3000;
    frames_before = frames_seen;

    // the event
    if (scenario != "sweep" && scenario != "lock" && scenario != "start_abort") begin
      wait_until(started + after_us * 1000.0);
      trigger = $realtime;
      if (scenario == "abort") csr_write(EYE_CMD, 32'd2);
      if (scenario == "retrain") begin
        @(posedge clk_reg) retrain_req <= 1;
        @(posedge clk_reg) retrain_req <= 0;
      end
      if (scenario == "regbus") begin
        @(posedge clk_reg) rst_reg <= 1;
        repeat (16) @(posedge clk_reg);
        rst_reg <= 0;
        repeat (4) @(posedge clk_reg);
        csr_read(EYE_LANE, value);
        check(value == 0, $sformatf("EYE_LANE reads %08h after a register-bus reset", value));
        csr_read(EYE_DWELL, value);
        check(value == 32'h0001_0000, $sformatf("EYE_DWELL reads %08h after a register-bus reset, its reset value", value));
        csr_read(EYE_STATUS, value);
        check(value == 0, $sformatf("EYE_STATUS reads %08h after a register-bus reset", value));
        csr_read(EYE_EDGES, value);
        check(value == 0, $sformatf("EYE_EDGES reads %08h after a register-bus reset", value));
        csr_read(EYE_FLOOR, value);
        check(value == 0, $sformatf("EYE_FLOOR reads %08h after a register-bus reset", value));
      end
      if (scenario == "clock") begin
        clock_stopped = 1;
        #(stop_read_us * 1000.0);
        csr_read(EYE_STATUS, value);
        check(value[2:0] == 3'b100, $sformatf("EYE_STATUS reads aborted with the link clock stopped, %08h", value));
        csr_write(EYE_CMD, 32'd1);
        csr_read(EYE_STATUS, value);
        check(value[2:0] == 3'b100, $sformatf("a start with the link clock stopped is refused at once, EYE_STATUS %08h",
                                              value));
        #((20.0 - stop_read_us) * 1000.0);
        clock_stopped = 0;
        trigger = $realtime;
      end
    end

    // The link side goes on to the end of a measurement whose results the reset lost
    if (scenario == "regbus") begin
      do csr_read(LINK_STATE, value); while (value[2:0] == 3'd6 && $realtime - started < 3_000_000.0);
      trigger = $realtime;
    end

    // follow the measurement
    sweep_seen = '{0, 0};
    do begin
      csr_read(EYE_STATUS, status);
      if (status[0]) sweep_seen[status[15]] = 1;
      if (scenario == "lock" && trigger == 0 && word_now >= start_word + 300 * 16) trigger = $realtime;
    end while (status[0] && !stream_ended && $realtime - started < 3_000_000.0);
    ended = $realtime;
    if (trigger == 0) trigger = ended;
    $display("eye_tb: measurement ended at %0t after %0.1f us, EYE_STATUS %08h", $time, (ended - started) / 1000.0, status);
    csr_read(EYE_EDGES, edges);
    csr_read(EYE_FLOOR, floor_count);
    check(frames_seen == frames_before, $sformatf("no frame reaches the core during the measurement, %0d did",
                                                  frames_seen - frames_before));

    if (scenario == "sweep") begin
      check(status[2:0] == 3'b010, $sformatf("the measurement ends done, EYE_STATUS %08h", status));
      check(sweep_seen[0] && sweep_seen[1], $sformatf("EYE_STATUS bit 15 shows both sweeps, trained %0d, second %0d",
                                                      sweep_seen[0], sweep_seen[1]));
    end else if (scenario == "regbus") begin
      check(status == 0, $sformatf("EYE_STATUS stays 0 after the measurement whose results were lost, %08h", status));
    end else begin
      check(status[2:0] == 3'b100, $sformatf("the measurement ends aborted after the %s, EYE_STATUS %08h", scenario, status));
      check(ended - trigger < 200_000.0 || scenario == "clock",
            $sformatf("abort seen %0.1f us after the %s", (ended - trigger) / 1000.0, scenario));
    end

    // A start during the retrain that follows is refused
    if (scenario == "abort") begin
      for (int polls = 0; polls < 200; polls++) begin
        csr_read(LINK_STATE, value);
        if (value[2:0] < 3'd5) break;
      end
      if (value[2:0] < 3'd5) refused_start(lane, dwell, "a start while the link retrains after an abort");
      else check(0, $sformatf("link retraining after the abort, LINK_STATE %08h", value));
      csr_read(EYE_STATUS, status);
    end

    // back in service through a retrain
    while (!link_up && $realtime - trigger < 1_500_000.0) #10;
    up_again = $realtime;
    for (int polls = 0; polls < 100; polls++) begin
      csr_read(LINK_STATE, value);
      if (value[2:0] == 3'd5) break;
    end
    check(link_up && up_again - trigger <= 1_000_000.0,
          $sformatf("link up again %0.1f us after the %s", (up_again - trigger) / 1000.0,
                    scenario == "sweep" ? "end" : scenario == "clock" ? "clock's return" : scenario));
    csr_read(RETRAINS, value);
    check(value == retrains_before + 1, $sformatf("one retrain counted, RETRAINS %0d to %0d", retrains_before, value));
    csr_read(LINK_STATE, value);
    check(value[2:0] == 3'd5 && value[31:16] == state_before[31:16] + 16'd1,
          $sformatf("LINK_STATE %08h after the return, epoch %0d before", value, state_before[31:16]));
    frames_before = frames_seen;
    #30000;
    check(frames_seen > frames_before, $sformatf("%0d frames reach the core after the return", frames_seen - frames_before));

    // every eye register after the return
    csr_read(EYE_STATUS, value);
    check(value == status, $sformatf("EYE_STATUS %08h after the return, %08h at the end", value, status));
    csr_read(EYE_EDGES, value);
    check(value == edges, $sformatf("EYE_EDGES %08h after the return, %08h at the end", value, edges));
    csr_read(EYE_FLOOR, value);
    check(value == floor_count, $sformatf("EYE_FLOOR %0d after the return, %0d at the end", value, floor_count));
    if (scenario != "regbus") begin
      csr_read(EYE_LANE, value);
      check(value == (scenario == "sweep" ? (lane + 1) % 18 : lane), $sformatf("EYE_LANE keeps the value written, %0d", value));
    end

    // the sweep's counts and edges
    if (scenario == "sweep") begin
      read_counts();
      ui_taps = 1000.0 / 0.6 / tap_ps;
      check(counts[trained_tap] == 0 && floor_count == 0,
            $sformatf("error-free at the trained tap %0d: count %0d, EYE_FLOOR %0d", trained_tap, counts[trained_tap],
                      floor_count));
      begin
        int worst, erroring;
        worst = 0;
        erroring = -1;
        foreach (counts[i]) if (counts[i] > worst) worst = counts[i];
        for (int tap = trained_tap; tap >= 0; tap--) if (counts[tap] != 0) begin erroring = tap; break; end
        check(worst <= dwell, $sformatf("no count above the dwell of %0d, largest %0d (dwell latched at the start)",
                                        dwell, worst));
        check(erroring >= 0 && counts[erroring] > 0,
              $sformatf("erroring tap %0d below the trained one counts %0d blocks", erroring,
                        erroring >= 0 ? counts[erroring] : 0));
      end
      longest_error_run = 0;
      error_run = 0;
      for (int index = 0; index < 256; index++) begin
        error_run = counts[index] == dwell ? error_run + dwell : 0;
        if (error_run > longest_error_run) longest_error_run = error_run;
      end
      check(longest_error_run >= 32, $sformatf("the sweep met %0d consecutive blocks with a CRC error, a retrain burst without the hold-off",
                                               longest_error_run));
      begin
        string verdict;
        int ui;
        verdict = edges_verdict(counts, edges);
        check(verdict == "", $sformatf("EYE_EDGES %08h follows the counts%s", edges, verdict == "" ? "" : {": ", verdict}));
        check(edges[31] && status[3], $sformatf("edges found, EYE_STATUS bit 3 %0d, EYE_EDGES bit 31 %0d", status[3], edges[31]));
        ui = edges[24] ? int'(edges[22:16]) - int'(edges[14:8]) : int'(edges[22:16]) - int'(edges[6:0]);
        if (ui < 0) ui = -ui;
        check(ui >= 0.9 * ui_taps && ui <= 1.1 * ui_taps,
              $sformatf("one UI is %0d taps, %0.1f ps a tap, the model's tap %0.1f ps", ui, ui ? 1666.7 / ui : 0.0, tap_ps));
        if (jitter_ps[lane] != 0)
          check(edges[14:8] - edges[6:0] + 1 < lane_byte(train_widths, lane),
                $sformatf("measured width %0d taps, narrower than the training width %0d", edges[14:8] - edges[6:0] + 1,
                          lane_byte(train_widths, lane)));
        $display("eye_tb: result lane %0d delay %0.0f ps tap %0.1f ps trained %0d train_width %0d window %0d to %0d copy %0d closing %0d ui %0d floor %0d",
                 lane, lane_delay[lane] * 1000.0, tap_ps, trained_tap, lane_byte(train_widths, lane), edges[6:0],
                 edges[14:8], edges[22:16], edges[24], ui, floor_count);
      end
      for (int sweep = 0; sweep < 2; sweep++) begin
        string text;
        text = "";
        for (int tap = 0; tap < 128; tap++) text = {text, $sformatf(" %0d", counts[128 * sweep + tap])};
        $display("eye_tb: counts of sweep %0d:%s", sweep, text);
      end
    end

    $display("eye_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #6_000_000;
    check(0, "finished within 6 ms of simulated time");
    $display("eye_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
