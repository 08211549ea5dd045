// Four-state run of the top level after reset

`timescale 1ns/1ps

module four_state_tb;

  // Pins
  reg         clk25;
  reg         lvds_a_clk;
  reg  [17:0] lvds_a_data;
  reg         lvds_b_clk;
  reg  [17:0] lvds_b_data;
  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [11:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  reg         qspi_sck;
  reg         qspi_cs_n;
  wire [3:0]  qspi_io;
  wire        qspi_irq_n;

  tpa_top dut (
    .clk25(clk25),
    .lvds_a_clk(lvds_a_clk), .lvds_a_data(lvds_a_data),
    .lvds_b_clk(lvds_b_clk), .lvds_b_data(lvds_b_data),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io), .qspi_irq_n(qspi_irq_n)
  );

  // The elaborated netlist has its image built in and takes no parameter.
`ifdef UPGRADE_IMAGE
  defparam dut.UPGRADE = 1'b1;
`endif

  // Oscillator, link A's clock running at 300 MHz and link B's stopped. Every
  // lane, the SDRAM data bus and the quad-SPI data lines are left as the board
  // leaves them with nobody driving.
  initial begin
    clk25 = 1'b0;
    forever #20.0 clk25 = !clk25;
  end

  initial begin
    lvds_a_clk = 1'b0;
    #(100.0);
    forever #(5.0 / 3.0) lvds_a_clk = !lvds_a_clk;
  end

  initial begin
    lvds_a_data = 18'd0;
    lvds_b_data = 18'd0;
    lvds_b_clk  = 1'b0;
    qspi_sck    = 1'b0;
    qspi_cs_n   = 1'b1;
  end

  // Control outputs must be 0 or 1. The data buses may float, but a driven
  // bit or an unknown output enable shows as X on the pin. The quad-SPI
  // output enable is read inside the top level as well, so that an unknown
  // enable is named as the cause and not only seen on the data lines.
  localparam int CONTROLS = 26;

  wire [CONTROLS-1:0] control = {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                                 sdram_ba, sdram_a, sdram_dqm, qspi_irq_n, dut.qspi_io_oe};
  wire [35:0]         buses   = {qspi_io, sdram_dq};

  string control_names [CONTROLS] = '{"sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n",
                                      "sdram_we_n", "sdram_ba[1]", "sdram_ba[0]", "sdram_a[11]", "sdram_a[10]",
                                      "sdram_a[9]", "sdram_a[8]", "sdram_a[7]", "sdram_a[6]", "sdram_a[5]",
                                      "sdram_a[4]", "sdram_a[3]", "sdram_a[2]", "sdram_a[1]", "sdram_a[0]",
                                      "sdram_dqm[3]", "sdram_dqm[2]", "sdram_dqm[1]", "sdram_dqm[0]",
                                      "qspi_irq_n", "qspi_io_oe"};

  // Resets of the top level's domains
  wire resets = dut.rst_ref | dut.rst_core | dut.rst_track | dut.rst_reg | dut.rst_sdram;

  string     image;
  real       after_us;
  real       limit_us;
  real       released_ns;
  bit        checking;
  bit [CONTROLS-1:0] control_seen;
  bit [35:0] bus_seen;

  // Note the first time each pin shows an unknown after the resets
  task automatic look(input string when);
    for (int i = 0; i < CONTROLS; i++)
      if (control[CONTROLS-1 - i] !== 1'b0 && control[CONTROLS-1 - i] !== 1'b1 && !control_seen[CONTROLS-1 - i]) begin
        control_seen[CONTROLS-1 - i] = 1'b1;
        $display("four_state: %s is %b %s, at %0.3f us", control_names[i], control[CONTROLS-1 - i], when,
                 $realtime / 1000.0);
      end
    for (int i = 0; i < 36; i++)
      if (buses[i] === 1'bx && !bus_seen[i]) begin
        bus_seen[i] = 1'b1;
        $display("four_state: %s[%0d] is x %s, at %0.3f us", i >= 32 ? "qspi_io" : "sdram_dq",
                 i >= 32 ? i - 32 : i, when, $realtime / 1000.0);
      end
  endtask

  always @(control or buses) if (checking) look("after the resets");

  initial begin
    if (!$value$plusargs("after_us=%f", after_us)) after_us = 5.0;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 200.0;
    checking = 1'b0;
    control_seen = '0;
    if (!$value$plusargs("image=%s", image)) image = "shipping";
    $display("four_state: %s image", image);
    bus_seen = '0;

    // Wait for every domain to leave reset
    #(1.0);
    fork
      wait (resets === 1'b0);
      #(limit_us * 1000.0);
    join_any
    disable fork;
    if (resets !== 1'b0) begin
      $display("four_state: FAIL resets still %b after %0.0f us", resets, limit_us);
      $display("0 passed, 1 failed");
      $finish;
    end
    released_ns = $realtime;
    $display("four_state: every domain reset released at %0.3f us", released_ns / 1000.0);

    // Check the pins at the release, then every change for the window
    look("at the release");
    checking = 1'b1;
    for (int step = 1; step <= 5; step++) begin
      #(after_us * 200.0);
      $display("four_state: %0.1f us after the release, %0d control outputs and %0d data bus bits seen unknown",
               ($realtime - released_ns) / 1000.0, $countones(control_seen), $countones(bus_seen));
    end

    if (control_seen == '0) $display("four_state: PASS every control output known for %0.1f us", after_us);
    else $display("four_state: FAIL %0d control outputs unknown after the resets", $countones(control_seen));
    if (bus_seen == '0) $display("four_state: PASS no data bus bit driven unknown for %0.1f us", after_us);
    else $display("four_state: FAIL %0d data bus bits driven unknown after the resets", $countones(bus_seen));
    $display("%0d passed, %0d failed", int'(control_seen == '0) + int'(bus_seen == '0),
             int'(control_seen != '0) + int'(bus_seen != '0));
    $finish;
  end

endmodule
