// FIFO high-water monitors

`timescale 1ns/1ps

module fifo_high_water #(
  parameter int ADDR_BITS = 4
) (
  input logic                 wr_clk,
  input logic                 rd_clk,
  input logic                 wr_rst,
  input logic                 wr_ok,
  input logic                 rd_ok,
  input logic                 wr_try,
  input logic                 wr_full,
  input logic [ADDR_BITS:0]   wr_bin,
  input logic [ADDR_BITS:0]   rd_bin,
  input logic [ADDR_BITS:0]   rd_gray_at_wr
);

  localparam int DEPTH = 1 << ADDR_BITS;

  int held;
  int seen;
  int held_high;
  int seen_high;
  int refused;
  realtime first_refused;

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    value[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  initial begin
    held_high = 0;
    seen_high = 0;
    refused   = 0;
  end

  // Count entries only while neither side is clearing, because the two
  // pointers return to zero at different times during a clear.
  always @(posedge wr_clk) begin
    if (wr_ok && rd_ok) begin
      held = int'(wr_bin - rd_bin);
      seen = int'(wr_bin - from_gray(rd_gray_at_wr));
      if (held > held_high) held_high = held;
      if (seen > seen_high) seen_high = seen;
    end

    // Skip edges with the write side in reset. The write register starts at
    // random before the first reset edge, and the design's drop counter is held
    // in reset on that edge too.
    if (wr_try && wr_full && !wr_rst) begin
      if (refused == 0) first_refused = $realtime;
      refused++;
    end
  end

  always @(posedge rd_clk) begin
    if (wr_ok && rd_ok) begin
      held = int'(wr_bin - rd_bin);
      if (held > held_high) held_high = held;
    end
  end

  final
    if (refused > 0)
      $display("tb_monitors: %m high water %0d of %0d entries, %0d as the writer sees it, %0d writes while full, the first at %0t",
               held_high, DEPTH, seen_high, refused, first_refused);
    else
      $display("tb_monitors: %m high water %0d of %0d entries, %0d as the writer sees it, 0 writes while full",
               held_high, DEPTH, seen_high);

endmodule

module deskew_high_water #(
  parameter int LANES = 18
) (
  input logic              clk,
  input logic [2:0]        state,
  input logic [4:0]        deskew_lane,
  input logic signed [4:0] latest,
  input logic signed [4:0] earliest,
  input logic [1:0]        delay [LANES]
);

  localparam logic [2:0] UP = 3'd5;

  int spread_high;
  int delay_high;
  int checks;
  int refused;
  realtime first_refused;

  initial begin
    spread_high = 0;
    delay_high  = 0;
    checks      = 0;
    refused     = 0;
  end

  // Log every skew judgement of the training sequence
  always @(posedge clk) begin
    if (state == 3'd4 && deskew_lane == 5'(LANES) + 5'd1) begin
      checks++;
      if (int'(latest - earliest) > spread_high) spread_high = int'(latest - earliest);
      if (latest - earliest > 5'sd3) refused++;
      if (latest - earliest > 5'sd3)
        $display("tb_monitors: %m lane skew %0d words at %0t, training restarts", latest - earliest, $time);
      else
        $display("tb_monitors: %m lane skew %0d words at %0t, within 3 words", latest - earliest, $time);
    end
    if (state == UP)
      foreach (delay[l]) if (int'(delay[l]) > delay_high) delay_high = int'(delay[l]);
  end

  final
    $display("tb_monitors: %m deskew high water %0d of 3 words, largest lane skew %0d words, %0d of %0d judgements refused",
             delay_high, spread_high, refused, checks);

endmodule

// Core-clock FIFOs and event FIFOs
bind async_fifo fifo_high_water #(.ADDR_BITS(ADDR_BITS)) high_water (
  .wr_clk, .rd_clk, .wr_rst, .wr_ok(wr_ready), .rd_ok(rd_ready), .wr_try(wr_en), .wr_full,
  .wr_bin, .rd_bin, .rd_gray_at_wr
);

// Capture FIFOs, counted in records
bind capture_fifo fifo_high_water #(.ADDR_BITS(RECORD_BITS)) high_water (
  .wr_clk, .rd_clk, .wr_rst, .wr_ok(wr_ready), .rd_ok(!rd_clear), .wr_try(wr_commit), .wr_full,
  .wr_bin, .rd_bin, .rd_gray_at_wr
);

// Lane deskew delay lines
bind link_rx deskew_high_water #(.LANES(LANES)) high_water (
  .clk, .state, .deskew_lane, .latest, .earliest, .delay
);
