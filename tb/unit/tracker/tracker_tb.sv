// Tracker unit testbench

`timescale 1ns / 1ps

module tracker_tb;

  localparam int TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.667 clk = ~clk;

  logic                    event_valid = 1'b0;
  logic                    event_ready;
  tpa_pkg::track_event_t   event_data = '0;
  logic                    op_valid = 1'b0;
  logic                    op_ready;
  logic [3:0]              op_code = '0;
  logic [10:0]             op_stream = '0;
  logic                    sweep_busy;
  logic                    reply_valid;
  tpa_pkg::stream_record_t reply_record;
  logic [5:0]              reply_pending;
  logic                    reply_empty;
  logic [7:0][26:0]        reply_bins;
  logic [6:0][31:0]        hist_edges = '0;

  tracker_port #(
    .UPGRADE(`UPGRADE)
  ) dut (
    .clk_track(clk),
    .rst_track(rst),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_data(event_data),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_code(op_code),
    .op_stream(op_stream),
    .sweep_busy(sweep_busy),
    .reply_valid(reply_valid),
    .reply_record(reply_record),
    .reply_pending(reply_pending),
    .reply_empty(reply_empty),
    .reply_bins(reply_bins),
    .hist_edges(hist_edges)
  );

  int          out_file;
  int unsigned cycle = 0;
  int unsigned replies = 0;
  logic        event_taken = 1'b0;
  logic        op_taken = 1'b0;

  // sample handshakes and replies at the clock edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    event_taken <= event_valid && event_ready;
    op_taken <= op_valid && op_ready;
    if (event_valid && event_ready) $fdisplay(out_file, "A %0d", cycle);
    if (reply_valid) begin
      replies <= replies + 1;
      $fdisplay(out_file, "R %h %0d %0d %h", reply_record, reply_pending, reply_empty, reply_bins);
    end
  end

  // no unknown value on a control output after reset
  always @(posedge clk) begin
    if (!rst && ($isunknown(event_ready) || $isunknown(op_ready) || $isunknown(reply_valid) ||
                 $isunknown(sweep_busy))) begin
      $display("tracker_tb: unknown control output at cycle %0d", cycle);
      $fatal(1);
    end
  end

  // The stall and the merge source are registered a cycle ahead of their use.
  // Check them against the stages they stand for.
  function automatic logic holds_stream(input logic valid, input logic [2:0] op);
    return valid && op != 3'd3;
  endfunction

  logic        shadow_h2_valid = 1'b0;
  logic [10:0] shadow_h2_stream = '0;

  always @(posedge clk) begin
    logic at_merge;
    logic [3:0] expected;

    shadow_h2_valid <= rst ? 1'b0 : dut.h1_valid;
    shadow_h2_stream <= dut.h1_stream;

    if (!rst) begin
      if (dut.stall !== (holds_stream(dut.m.valid, dut.m.op) && holds_stream(dut.c1.valid, dut.c1.op) &&
                         dut.m.stream == dut.c1.stream)) begin
        $display("tracker_tb: registered stall differs from its condition at cycle %0d", cycle);
        $fatal(1);
      end

      at_merge = holds_stream(dut.m.valid, dut.m.op) && !dut.stall;
      expected[3] = holds_stream(dut.c2.valid, dut.c2.op) && dut.c2.stream == dut.m.stream;
      expected[2] = !expected[3] && holds_stream(dut.w_valid, dut.w_op) && dut.w_stream == dut.m.stream;
      expected[1] = !expected[3] && !expected[2] && dut.h1_valid && dut.h1_stream == dut.m.stream;
      expected[0] = !expected[3] && !expected[2] && !expected[1] && shadow_h2_valid &&
                    shadow_h2_stream == dut.m.stream;
      if (at_merge && (dut.sequence_source !== expected || dut.compare_source !== expected ||
                       dut.counter_source !== expected[2:0])) begin
        $display("tracker_tb: registered merge source %b, stages give %b at cycle %0d",
                 dut.sequence_source, expected, cycle);
        $fatal(1);
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_handshake(input bit host);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $display("tracker_tb: no handshake within %0d cycles at cycle %0d", TIMEOUT, cycle);
        $fatal(1);
      end
    end while (!(host ? op_taken : event_taken));
  endtask

  initial begin
    string       stim_name, out_name, kind;
    int          stim_file, fields;
    int unsigned gap, stream, seq, latency, bad, length, epoch;
    int unsigned host_ops;
    int unsigned edges [7];
    logic [$bits(tpa_pkg::stream_record_t)-1:0] preload_record;

    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("out=%s", out_name)) begin
      $display("tracker_tb: +stim= and +out= are required");
      $fatal(1);
    end
    stim_file = $fopen(stim_name, "r");
    out_file = $fopen(out_name, "w");
    if (stim_file == 0 || out_file == 0) begin
      $display("tracker_tb: cannot open %s or %s", stim_name, out_name);
      $fatal(1);
    end

    fields = $fscanf(stim_file, "edges %d %d %d %d %d %d %d\n",
                     edges[0], edges[1], edges[2], edges[3], edges[4], edges[5], edges[6]);
    if (fields != 7) begin
      $display("tracker_tb: bad edges line");
      $fatal(1);
    end
    for (int k = 0; k < 7; k++) hist_edges[k] = edges[k];

    // reset, then wait for the records to be wiped
    wait_cycles(4);
    rst = 1'b0;
    host_ops = 0;

    while (!$feof(stim_file)) begin
      fields = $fscanf(stim_file, "%s", kind);
      if (fields <= 0) break;
      if (kind == "preload") fields = $fscanf(stim_file, "%d %d %h\n", gap, stream, preload_record) + 4;
      else fields = $fscanf(stim_file, "%d %d %d %d %d %d %d\n", gap, stream, seq, latency, bad, length, epoch);
      if (fields != 7) begin
        $display("tracker_tb: unparsed stimulus line after %s (%0d fields)", kind, fields);
        $fatal(1);
      end
      if (gap > 0) wait_cycles(gap);

      case (kind)
        "event": begin
          event_valid = 1'b1;
          event_data.stream = 11'(stream);
          event_data.seq = seq;
          event_data.latency = latency;
          event_data.latency_bad = bad[0];
          event_data.length = 14'(length);
          event_data.epoch = 16'(epoch);
          wait_handshake(1'b0);
          event_valid = 1'b0;
        end
        "snapshot", "read_clear", "clear_all": begin
          op_valid = 1'b1;
          op_code = kind == "snapshot" ? 4'd1 : kind == "read_clear" ? 4'd2 : 4'd3;
          op_stream = 11'(stream);
          wait_handshake(1'b1);
          op_valid = 1'b0;
          host_ops++;
        end
        "preload": begin
          // Write the record straight into its RAM once the sweep has ended
          // and the pipeline and its history registers are empty, so that no
          // stage forwards an older copy. This stands in for the 2^24 events
          // that would build such a record.
          while (sweep_busy || replies != host_ops) @(negedge clk);
          wait_cycles(12);
          dut.record_mem[stream] = {1'b0, preload_record};
        end
        "reset": begin
          // let the replies in flight arrive first
          while (replies != host_ops) @(negedge clk);
          rst = 1'b1;
          wait_cycles(3);
          rst = 1'b0;
        end
        default: begin
          $display("tracker_tb: unknown step %s", kind);
          $fatal(1);
        end
      endcase
    end

    // drain
    begin
      int waited;
      waited = 0;
      while (replies != host_ops) begin
        @(negedge clk);
        if (++waited > TIMEOUT) begin
          $display("tracker_tb: %0d of %0d replies", replies, host_ops);
          $fatal(1);
        end
      end
    end
    wait_cycles(8);
    $fdisplay(out_file, "D %0d", cycle);
    $fclose(out_file);
    $finish;
  end

endmodule
