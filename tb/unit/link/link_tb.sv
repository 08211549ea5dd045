// Link port testbench

`timescale 1ns/1ps

module link_tb;

  localparam real BIT = 1.0 / 0.6;
  localparam int  MAX_WORDS = 300000;

  // clocks
  logic clk_ref = 0, clk_core = 0, clk_reg = 0;
  logic rst_ref = 1, rst_core = 1, rst_reg = 1;

  always #20.0    clk_ref  = ~clk_ref;
  always #5.3333  clk_core = ~clk_core;
  always #10.0    clk_reg  = ~clk_reg;

  // link pins
  logic        lvds_clk = 0;
  logic [17:0] lvds_data;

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

  // stream
  logic [125:0] stream [MAX_WORDS];
  int           words, stop_word, train_word, lock_word, request_word;
  real          lane_delay [18];
  int           word_now;
  bit           clock_stopped = 0;
  int           out_file, event_file;

  logic [17:0] lane_source = '0;

  for (genvar l = 0; l < 18; l++) begin : lines
    lane_line line (.delay(lane_delay[l]), .a(lane_source[l]), .z(lvds_data[l]));
  end

  // Serialize every lane at 600 Mb/s with its own delay. The clock pin
  // toggles on every bit edge, so it is a 300 MHz clock edge-aligned to the
  // data, as the front end sends it.
  initial begin : serializer
    logic [125:0] word;
    wait (words > 0);
    for (int n = 0; n < words; n++) begin
      word_now = n;
      word = stream[n];
      for (int b = 0; b < 7; b++) begin
        if (!clock_stopped) lvds_clk = ~lvds_clk;
        for (int l = 0; l < 18; l++) lane_source[l] = word[7*l + b];
        #(BIT);
      end
    end
    $display("link_tb: stream ended");
  end

  // register access
  task automatic csr_read(input logic [7:0] address, output logic [31:0] value, output int cycles);
    @(posedge clk_reg);
    csr_req <= 1; csr_we <= 0; csr_addr <= address;
    @(posedge clk_reg);
    csr_req <= 0;
    cycles = 1;
    while (!csr_ack && cycles < 20) begin @(posedge clk_reg); cycles++; end
    value = csr_rdata;
  endtask

  task automatic dump_registers(input string label);
    logic [31:0] value;
    int cycles;
    string names [13] = '{"LINK_STATE", "LANE_LOCK", "RETRAINS", "LOST_FRAMES", "CRC_ERRORS",
                          "FRAMING_ERRORS", "RETRAIN_TIME", "CORE_DROPS", "LANE_TAP0", "LANE_TAP1",
                          "LANE_TAP2", "LANE_TAP3", "LANE_TAP4"};
    for (int i = 0; i < 13; i++) begin
      csr_read(8'(4 * i), value, cycles);
      $fdisplay(event_file, "register %s %s %0d %0d", label, names[i], value, cycles);
    end
  endtask

  // frame collector
  byte  frame_bytes [$];
  bit   in_frame = 0;
  tpa_pkg::frame_meta_t frame_meta;
  int   frame_sof_lane;

  // A core reset clears the frame in flight without an end.
  always @(posedge rst_core) in_frame = 0;

  always @(posedge clk_core) begin
    if (core_word.valid) begin
      if (core_word.sof) begin
        if (in_frame) $fdisplay(event_file, "error sof inside an open frame at %0t", $time);
        in_frame = 1;
        frame_bytes.delete();
        frame_meta = core_word.meta;
        frame_sof_lane = core_word.sof_lane;
      end
      if (!in_frame) $fdisplay(event_file, "error word outside a frame at %0t", $time);
      for (int i = 0; i < 16; i++)
        if (core_word.byte_valid[i]) frame_bytes.push_back(core_word.data[8*i +: 8]);
      if (core_word.eof && in_frame) begin
        $fwrite(out_file, "%0d %0d %0d %0d %0d %0d %0d %0t ", frame_meta.link_seq, frame_meta.length,
                {frame_meta.fe_error, frame_meta.fcs_error}, frame_meta.rx_time, frame_meta.epoch,
                core_word.link_error, frame_sof_lane, $time);
        foreach (frame_bytes[i]) $fwrite(out_file, "%02x", frame_bytes[i]);
        $fwrite(out_file, "\n");
        in_frame = 0;
      end
    end
  end

  // link state changes
  always @(link_up) $fdisplay(event_file, "link %0d %0t", link_up, $time);

  // Lane skew judgements, as the receiver makes them at the end of its sweep
  int skew_judgements = 0;
  int skew_refusals   = 0;

  always @(posedge dut.clk_link) begin
    if (dut.core.rx.state == 3'd4 && dut.core.rx.deskew_lane == 5'd19) begin
      skew_judgements++;
      if (dut.core.rx.latest - dut.core.rx.earliest > 5'sd3) skew_refusals++;
      $display("link_tb: lane skew %0d words at %0t, %s", dut.core.rx.latest - dut.core.rx.earliest, $time,
               (dut.core.rx.latest - dut.core.rx.earliest > 5'sd3) ? "refused" : "accepted");
    end
  end

  // Train once at a set skew and report the outcome. The run ends at link up,
  // or at limit_us when the link never comes up.
  task automatic train_verdict();
    real limit_us;
    real started;
    int  start;
    string outcome;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 1000.0;
    if (!$value$plusargs("clkdivf_start=%d", start)) start = 0;
    started = $realtime;
    fork
      wait (link_up);
      #(limit_us * 1000.0);
    join_any
    disable fork;
    $fdisplay(event_file, "verdict skew %0.3f start %0d up %0d time %0.1f judgements %0d refusals %0d",
              skew_ui, start, link_up, ($realtime - started) / 1000.0, skew_judgements, skew_refusals);
    outcome = link_up ? "up" : "not up";
    $display("link_tb: skew %0.3f UI, divider start %0d, %s at %0.1f us, %0d skew judgements, %0d refused",
             skew_ui, start, outcome, ($realtime - started) / 1000.0, skew_judgements, skew_refusals);
    $fclose(out_file);
    $fclose(event_file);
  endtask

  string directory;
  string out_directory;
  real   restart_time;
  real   skew_ui;
  bit    train_only;

  initial begin
    logic [31:0] value;
    int cycles;

    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    if (!$value$plusargs("out_dir=%s", out_directory)) out_directory = directory;
    train_only = $test$plusargs("train_only");
    void'($value$plusargs("stop_word=%d", stop_word));
    void'($value$plusargs("train_word=%d", train_word));
    void'($value$plusargs("lock_word=%d", lock_word));
    void'($value$plusargs("request_word=%d", request_word));
    out_file   = $fopen({out_directory, "/received.txt"}, "w");
    event_file = $fopen({out_directory, "/events.txt"}, "w");

    // random lane delays, within three words of each other
    for (int l = 0; l < 18; l++) lane_delay[l] = ($urandom % 20000) * 0.001 * 1.5;

    // or a set skew, odd lanes late by skew_ui against even ones
    if ($value$plusargs("skew_ui=%f", skew_ui))
      for (int l = 0; l < 18; l++) lane_delay[l] = (l % 2) ? skew_ui * BIT : 0.0;
    for (int l = 0; l < 18; l++) $fdisplay(event_file, "lane %0d delay %0.3f", l, lane_delay[l]);

    $display("link_tb: loading the stream");
    $readmemh({directory, "/stream.hex"}, stream);
    if (!$value$plusargs("words=%d", words)) words = 0;
    $display("link_tb: %0d words", words);

    #100 rst_ref = 0; rst_reg = 0;
    #200 rst_core = 0;

    // training
    $display("link_tb: training");
    if (train_only) begin
      train_verdict();
      $finish;
    end
    wait (link_up);
    $fdisplay(event_file, "trained %0t word %0d", $time, word_now);
    $display("link_tb: link up at %0t, word %0d of %0d reserved for training", $time, word_now, train_word);
    dump_registers("trained");

    // core reset in mid-traffic
    wait (word_now == train_word + 3000);
    $display("link_tb: core reset in mid-traffic");
    @(posedge clk_core) rst_core <= 1;
    repeat (40) @(posedge clk_core);
    rst_core <= 0;
    $fdisplay(event_file, "core_reset %0t", $time);

    // clock stop in mid-frame
    wait (word_now == stop_word);
    $display("link_tb: stopping the link clock at %0t", $time);
    clock_stopped = 1;
    $fdisplay(event_file, "clock_stop %0t", $time);
    #10000;
    csr_read(8'h00, value, cycles);
    $fdisplay(event_file, "register stopped LINK_STATE %0d %0d", value, cycles);
    #10000;
    clock_stopped = 0;
    restart_time = $realtime;
    $fdisplay(event_file, "clock_start %0t", $time);
    $display("link_tb: clock restarted at %0t", $time);
    wait (link_up);
    $display("link_tb: link up again after %0.1f us", ($realtime - restart_time) / 1000.0);
    dump_registers("after_stop");

    // CRC errors and the burst that forces a retrain
    wait (!link_up);
    $display("link_tb: link dropped at %0t", $time);
    wait (link_up);
    $display("link_tb: link up again at %0t", $time);
    dump_registers("after_burst");

    // a lane that loses its lock
    wait (word_now == lock_word);
    $display("link_tb: invalid sync headers on one lane from %0t", $time);
    $fdisplay(event_file, "lock_loss %0t", $time);
    wait (!link_up);
    $display("link_tb: link dropped at %0t", $time);
    wait (link_up);
    $display("link_tb: link up again at %0t", $time);
    dump_registers("after_lock");

    // retrain request from the register bus
    wait (word_now == request_word);
    dump_registers("before_request");
    @(posedge clk_reg) retrain_req <= 1;
    @(posedge clk_reg) retrain_req <= 0;
    $display("link_tb: retrain requested at %0t", $time);
    $fdisplay(event_file, "retrain_request %0t", $time);
    wait (!link_up);
    $display("link_tb: link dropped at %0t", $time);
    wait (link_up);
    $display("link_tb: link up again at %0t", $time);

    // Read the counters once the first frames after the retrain have passed
    #5000;
    dump_registers("after_request");

    wait (word_now >= words - 40);
    #2000;
    dump_registers("end");
    $display("link_tb: done at %0t", $time);
    $fclose(out_file);
    $fclose(event_file);
    $finish;
  end

  // Block and word that the receiver takes first each time it enters the up
  // state. The block is the sequence number of the last block start that the
  // descrambler passed, or the next one when the first word is a block start.
  logic [15:0] block_seen;
  logic [2:0]  state_seen = 3'd0;

  always @(posedge dut.clk_link) begin
    if (dut.core.rx.plain_index == 4'd0)
      for (int j = 0; j < 16; j++) block_seen[15 - j] = dut.core.rx.plain[8 + j];
    if (dut.core.rx.state == 3'd5 && state_seen != 3'd5) begin
      $fdisplay(event_file, "rx_up %0t %0d %0d", $time,
                dut.core.rx.global_index == 4'd0 ? block_seen + 16'd1 : block_seen, dut.core.rx.global_index);
      $display("link_tb: receiver up at %0t, first word %0d of block %0d", $time, dut.core.rx.global_index,
               dut.core.rx.global_index == 4'd0 ? block_seen + 16'd1 : block_seen);
    end
    state_seen = dut.core.rx.state;
  end

  // eye scan results
  always @(posedge dut.core.rx.centering) begin
    #100 $display("link_tb: eye scan done, lanes with a wide eye %b", dut.core.rx.eye_ok);
  end

  always @(dut.core.rx.state) $display("link_tb: training state %0d at %0t", dut.core.rx.state, $time);

  // The centring verdict and each lane's target are registered. Check that
  // both equal their live values whenever centring uses them.
  logic centring_live;

  assign centring_live = &dut.core.rx.centred && dut.core.rx.move == '0;

  always @(posedge dut.clk_link) begin
    if (dut.core.rx.state == 3'd2 && dut.core.rx.centering && dut.core.rx.timer > 14'd4 &&
        !dut.core.rx.move_phase && dut.core.rx.settled != centring_live) begin
      $fdisplay(event_file, "error centring verdict differs from the live one at %0t", $time);
      $fflush(event_file);
    end
  end

  for (genvar l = 0; l < 18; l++) begin : targets
    logic [6:0] live_target;

    assign live_target = dut.core.rx.lanes[l].lane.best_start + {1'b0, dut.core.rx.lanes[l].lane.eye_width[6:1]};

    always @(posedge dut.clk_link) begin
      if (dut.core.rx.centering && dut.core.rx.move_all && dut.core.rx.lanes[l].lane.target != live_target) begin
        $fdisplay(event_file, "error lane %0d centring target is stale at %0t", l, $time);
        $fflush(event_file);
      end
    end
  end

  // progress
  initial begin
    forever begin
      #50_000;
      $display("link_tb: %0t ns, word %0d, training state %0d, link up %0d", $time, word_now,
               dut.core.rx.state, link_up);
    end
  end

  // stop a run that hangs
  initial begin
    #5_000_000;
    $display("link_tb: time-out");
    $fdisplay(event_file, "error time-out");
    $fclose(out_file);
    $fclose(event_file);
    $finish;
  end

endmodule

// Lane delay line

module lane_line (
  input  real  delay,
  input  logic a,
  output logic z
);

  real    due_time  [0:63];
  logic   due_value [0:63];
  int     head = 0;
  int     tail = 0;
  event   queued;

  initial z = 0;

  always @(a) begin
    due_time[tail]  = $realtime + delay;
    due_value[tail] = a;
    tail = (tail + 1) % 64;
    -> queued;
  end

  initial begin
    forever begin
      if (head == tail) begin
        @(queued);
      end else begin
        if (due_time[head] > $realtime) #(due_time[head] - $realtime);
        z    = due_value[head];
        head = (head + 1) % 64;
      end
    end
  end

endmodule
