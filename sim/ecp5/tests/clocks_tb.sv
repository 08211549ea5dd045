// Clock and reset generation test

`timescale 1ns / 1ps

module clocks_tb;

  logic clk25 = 1'b0;
  logic oscillator_on = 1'b1;
  logic ctrl_core_reset = 1'b0;
  logic ctrl_track_reset = 1'b0;
  logic ctrl_sdram_reset = 1'b0;
  logic clk_ref, rst_ref, clk_core, rst_core, clk_track, rst_track, clk_reg, rst_reg;
  logic clk_sdram, rst_sdram, sys_pll_lock, mem_pll_lock;
  int passes = 0;
  int failures = 0;

  always #20 if (oscillator_on) clk25 = ~clk25;

  clocks dut (.*);

  task automatic expect_true(input bit condition, input string what);
    if (condition) begin
      passes++;
      $display("clocks_tb: pass: %s", what);
    end else begin
      failures++;
      $display("clocks_tb: FAIL: %s", what);
    end
  endtask

  // count register-bus cycles in reset after a one-cycle request
  function automatic bit all_domains_in_reset();
    return rst_core && rst_track && rst_reg && rst_sdram;
  endfunction

  // a reset must change only just after an edge of its own clock
  realtime core_edge = 0;
  realtime core_release = -1;
  always @(posedge clk_core) core_edge = $realtime;
  always @(negedge rst_core) core_release = $realtime;

  initial begin
    realtime start;

    // power-up
    #1;
    expect_true(rst_ref === 1'b1, "reference reset asserted at power-up");
    repeat (15) @(posedge clk25);
    #1 expect_true(rst_ref === 1'b1, "reference reset held for 15 oscillator cycles");
    repeat (2) @(posedge clk25);
    #1 expect_true(rst_ref === 1'b0, "reference reset released after 16 oscillator cycles");
    expect_true(all_domains_in_reset(), "every PLL domain in reset before lock");

    // lock, qualification and release
    wait (!rst_core && !rst_track && !rst_reg && !rst_sdram);
    $display("clocks_tb: every domain out of reset at %0t", $realtime);
    expect_true(sys_pll_lock && mem_pll_lock, "both locks reported");
    expect_true(core_release - core_edge < 0.01, "core reset released on a core clock edge");

    // core reset alone
    repeat (3) @(posedge clk_reg);
    ctrl_core_reset <= 1'b1;
    #1;
    @(posedge clk_reg);
    #0.1 expect_true(rst_core && !rst_track && !rst_reg && !rst_sdram, "CONTROL core reset asserts the core reset alone");
    ctrl_core_reset <= 1'b0;
    @(negedge rst_core);
    expect_true(core_release - core_edge < 0.01, "core reset released on a core clock edge");

    // tracker and SDRAM resets alone
    @(posedge clk_reg);
    ctrl_track_reset <= 1'b1;
    @(posedge clk_reg);
    #0.1 expect_true(rst_track && !rst_core && !rst_sdram, "CONTROL tracker reset asserts the tracker reset alone");
    ctrl_track_reset <= 1'b0;
    ctrl_sdram_reset <= 1'b1;
    @(posedge clk_reg);
    #0.1 expect_true(rst_sdram && !rst_core && !rst_reg, "CONTROL SDRAM reset asserts the SDRAM reset alone");
    ctrl_sdram_reset <= 1'b0;
    wait (!rst_track && !rst_sdram);

    // nothing but the reference and the lock resets the register bus
    expect_true(!rst_reg, "register bus stays out of reset through the other domains' resets");

    // a stopped oscillator drops both locks and resets every PLL domain
    oscillator_on = 1'b0;
    start = $realtime;
    wait (rst_core && rst_track && rst_reg && rst_sdram);
    expect_true($realtime - start < 1000.0, $sformatf("every domain in reset %0.0f ns after the oscillator stopped", $realtime - start));
    oscillator_on = 1'b1;
    wait (!rst_core && !rst_track && !rst_reg && !rst_sdram);
    expect_true(1'b1, "every domain out of reset after the oscillator returned");

    $display("clocks_tb: %0d passed, %0d failed", passes, failures);
    $finish;
  end

  initial begin
    #500us;
    $display("clocks_tb: timed out");
    $display("clocks_tb: %0d passed, %0d failed", passes, failures + 1);
    $finish;
  end

endmodule
