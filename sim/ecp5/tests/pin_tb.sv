// Pin buffer and output flip-flop model test

`timescale 1ns / 1ps

module pin_tb;

  logic clk = 1'b0;
  logic preset = 1'b0;
  logic enable = 1'b1;
  logic d = 1'b0;
  logic q;
  logic out = 1'b0;
  logic far_drive = 1'b0;
  logic far_value = 1'b0;
  logic seen;
  wire  pad;
  int   errors = 0;
  int   checks = 0;

  OFS1P3BX flop (.D(d), .SP(enable), .SCLK(clk), .PD(preset), .Q(q));
  BB buffer (.I(out), .T(q), .O(seen), .B(pad));

  // A pull-up shows a released pad, because the buffer drives it low while released.
  pullup (pad);
  assign pad = far_drive ? far_value : 1'bz;

  always #5 clk = ~clk;

  task automatic expect_value(input logic actual, input logic wanted, input string what);
    checks++;
    if (actual !== wanted) begin
      errors++;
      $display("pin_tb: %s is %b, expected %b", what, actual, wanted);
    end
  endtask

  initial begin
    // check the power-up state
    #1 expect_value(q, 1'b1, "flip-flop at power-up");
    expect_value(pad, 1'b1, "pad released at power-up");

    // drive the pad from the buffer
    d = 1'b0;
    @(posedge clk) #1 expect_value(q, 1'b0, "flip-flop after loading 0");
    out = 1'b1;
    #1 expect_value(pad, 1'b1, "pad driven high");
    expect_value(seen, 1'b1, "O while driving high");
    out = 1'b0;
    #1 expect_value(pad, 1'b0, "pad driven low");

    // hold the flip-flop with SP low
    enable = 1'b0;
    d = 1'b1;
    @(posedge clk) #1 expect_value(q, 1'b0, "flip-flop held with SP low");

    // release the pad and read an outside driver
    enable = 1'b1;
    @(posedge clk) #1 expect_value(q, 1'b1, "flip-flop after loading 1");
    #1 expect_value(pad, 1'b1, "pad released");
    far_drive = 1'b1;
    #1 expect_value(seen, 1'b0, "O with the pad driven low from outside");
    far_value = 1'b1;
    #1 expect_value(seen, 1'b1, "O with the pad driven high from outside");
    far_drive = 1'b0;

    // preset at once, between clock edges
    d = 1'b0;
    @(posedge clk) #1 expect_value(q, 1'b0, "flip-flop after loading 0 again");
    #1 preset = 1'b1;
    #1 expect_value(q, 1'b1, "flip-flop preset without a clock edge");
    @(posedge clk) #1 expect_value(q, 1'b1, "flip-flop held set by PD");
    preset = 1'b0;

    $display("pin_tb: %0d checks, %0d mismatches", checks, errors);
    if (errors == 0) $display("pin_tb: 1 passed, 0 failed");
    else $display("pin_tb: 0 passed, 1 failed");
    $finish;
  end

endmodule
