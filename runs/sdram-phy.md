# SDRAM write data in the pin cells

The routed pin budget (record io-budget) showed SDRAM write data missing setup
on every seed judged. Write data and the DQ output enables came from fabric
registers, up to 4.238 ns and 4.744 ns from their pins on seed 1 of the last
run of that design, and the SDRAM clock, sent inverted through an ODDRX1F,
rises only a high time (4.5 ns at 45%) after the launch. The data could not go
into the I/O cells, because those cells captured read data on `clk_sdram_rd`
and an ECP5 I/O cell has one clock for all of its registers. `clk_sdram_rd`
ran at 0 degrees, so it had the phase of `clk_sdram` anyway.

## Change

`capture_phy` now gives every DQ pin three registers in its own I/O cell, all
on `clk_sdram`: an ODDRX1F with D0 = D1 for the write data, an OFS1P3BX for
the output enable and the IDDRX1F that captures read data. The buffer is an
instantiated BB whose T input is driven straight from the OFS1P3BX. The
register holds the inverse of `phy_dq_oe` and presets to 1, so the pins float
from configuration on. A tristate assignment would have put an inverter LUT
between register and T, and nextpnr then leaves the register in the fabric.

`clk_sdram_rd` and the `SDRAM_READ_PHASE` parameter are gone, and the memory
PLL drives CLKOP only. The design has eight globals, which all fit networks 0
to 7 (record pll-reference). `READ_DELAY` stays 8, because capture happens
at the same edge as before (t + 6 after the READ decision) and the register
after the IDDRX1F cells is kept. Command and address cells are unchanged.

Files: `rtl/capture/capture_phy.sv`, `capture_sdram.sv` (port removed),
`rtl/top/clocks.sv` (memory PLL), `rtl/top/tpa_top.sv` (wiring), the models
`sim/ecp5/BB.v` and `OFS1P3BX.v` with `sim/ecp5/tests/pin_tb.sv`,
`flow/synth.sh`, `flow/io_budget.py`, `flow/crossings.py` (phase 0 when CLKOS
is disabled), `tb/release/four_state.sh`, the capture unit testbench,
`doc/sdram_timing.rst` and `doc/clocks_resets.rst`.

`flow/synth.sh` had to change as well. The Yosys Lattice black-box library
declares neither BB nor OFS1P3BX, so `read_slang` stopped with "unknown module".
The script now also reads the `sim/ecp5` model of any primitive that the
library does not declare, still as a black box, and its summary counts
TRELLIS_IO instead of the BB, which synthesis maps to it. The Yosys
elaboration of `tb/release/four_state.sh` stopped the same way and has the
same change.

The capture unit testbench ran the read clock 3.333 ns late with
`READ_DELAY = 7` because its board had no delays. It now has the top-level
testbench's board model (5.0 ns out, 1.0 ns back) and runs with the hardware
value 8.

## Run

The shipping image was synthesized from an export of f7a77e2 with the
working tree's `clocks.sv` (the reference DCCA, not yet committed) and this
change copied in, because `host_top.sv` in the working tree did not elaborate
in `read_slang` at the time (`bus_edges_a` used before its declaration).

    git archive f7a77e2 | tar -x -C build/sdramphy/tree   # then the changed files copied in
    SYNTH_OUT=build/sdramphy/shipping bash flow/synth.sh shipping
    PNR_NETLIST=build/sdramphy/shipping/tpa_top.json bash flow/pnr.sh shipping 1 sdramphy-s1
    python3 flow/io_budget.py build/pnr-sdramphy-s1 --netlist build/sdramphy/shipping/tpa_top.json
    python3 flow/timing.py build/pnr-sdramphy-s1/report.json build/pnr-sdramphy-s1/nextpnr.log
    python3 flow/crossings.py build/pnr-sdramphy-s1/report.json --netlist build/sdramphy/shipping/tpa_top.json
    python3 flow/pll_input.py build/pnr-sdramphy-s1/tpa_top.config

nextpnr finished with status 0 after 1712 s. `pnr.sh` ended with
`pnr: FAIL: sdramphy-s1`, because the export held the `io_budget.py` of
before this change, which stopped on the new pins
(`no placed top-edge pin sdram_dq[0]`). The changed script was then run on the
same folder by hand, and it passed. Every other step of `pnr.sh` passed.

nextpnr placed every enable register in its pin's IOLOGIC, 32 lines like

    Info: IOLOGIC component capture_sdram.phy.dq_cells[0].enable_cell connected to PIO Bel X76/Y0/PIOA

and the routed configuration of every DQ pin has `DATAMUX_ODDR IOLDO`,
`TRIMUX_TSREG IOLTO` and `MODE IDDRX1_ODDRX1`, which `io_budget.py` now
requires. The budget:

    io-budget:   controller registers to DQ ODDRX1F inputs    1.862  4.249  routed
    io-budget:   controller registers to DQ enable registers  2.631  5.042  routed
    io-budget:   IDDRX1F Q0 to phy_dq_in                      1.269  3.541  routed
    io-budget:   read window at the IDDRX1F inputs 17.253 to 22.720, captured at 20.000, centre -0.014 from the edge
    io-budget: SDRAM     write data setup, first beat with its enable            3.617   1.500   2.117  pass
    io-budget: SDRAM     write data setup, later beats                           4.000   1.500   2.500  pass
    io-budget: 14 budgets checked, 0 missed

The paths in the first three lines stay inside `clk_sdram` and are timed by
nextpnr. The read window centre lies 0.014 ns before the capture edge, so
phase 0 holds and no second clock is needed.

| Margin, ns, seed 1 | Before | After |
|---|---|---|
| Command and address setup, hold | 2.500, 3.200 | 2.500, 3.200 |
| Write data setup, first beat with its enable | −1.729 | 2.117 |
| Write data setup, later beats | −0.873 | 2.500 |
| Write data hold | 3.812 | 3.200 |
| Read capture setup, hold | 1.894, 2.005 | 1.894, 2.005 |
| Read crossing into `clk_sdram`, setup, hold | 7.415, 0.452 | none, same clock |
| Quad-SPI read setup, next falling edge | 2.062 | 2.285 |
| Quad-SPI read hold | 6.283 | 6.297 |
| Quad-SPI pins driven before the first nibble | 16.802 | 16.855 |
| Quad-SPI IO setup, hold at the target | 0.412, 4.133 | 0.681, 4.367 |
| Quad-SPI CS_N lead (8 ns stated) | 5.705 | 5.528 |

| Seed 1 | Before | After |
|---|---|---|
| DCCAs placed, globals routed | 9, 8 | 8, 8 |
| Fabric flip-flops | 45,515 | 45,502 |
| clk_sdram, MHz (target 100.00) | 134.66 | 132.91 |
| clk_core, MHz (target 93.76) | 96.73 | 111.10 |
| clk_track, MHz (target 75.00) | 84.95 | 96.57 |
| link A, link B word clock, MHz (target 85.73) | 110.61, 111.12 | 110.38, 107.11 |
| qspi_sck, MHz (target 62.50) | 107.14 | 100.82 |
| clk_reg, MHz (target 50.00) | 96.88 | 101.76 |
| reference clock, MHz (target 25.00) | 200.76 | 196.73 |
| Hold violations in the log | 0 | 0 |
| nextpnr time, s | 1940 | 1712 |

"Before" is the seed 1 run of record io-budget (4072fed with its
`host_qspi.sv`), judged by the `io_budget.py` of before this change. The two
runs differ in more than `capture_phy` (base commit, the reference DCCA), so
the clock figures are not a controlled comparison. In the run before, the
ninth global was left unrouted (record pll-reference), so its core clock
figure is an estimate for a clock that the bitstream does not have. After,
`pll_input.py` found all eight routed, one for every DCCA, and the system PLL
on A2's dedicated input. `crossings.py` found 1,665 bundles on 31 clock pairs
within their bounds, least margin 1.360 ns (reset).

## Tests

| Test | Result |
|---|---|
| `make lint` | passed |
| `BUILD_DIR=build/sdramphy bash sim/ecp5/tests/run.sh` | every model test passed, `pin_tb` included, in Icarus and Verilator |
| `CAPTURE_TB_OUT=build/sdramphy/unit bash tb/unit/capture/run.sh` | 27 passed, 0 failed |
| `OUT=build/sdramphy/tb JOBS=2 bash tb/top/run.sh --ci` | 6 passed, 0 failed |
| `tb/top/run.sh` on capture_rate, ring_stop, ring_overwrite, capture_burst | 4 passed, 0 failed |
| `IMAGES=shipping OUT=build/sdramphy/four_state bash tb/release/four_state.sh` | 7 passed, 0 failed (RTL and elaborated RTL, no control output or data bus bit unknown for 5 us after the resets) |

The testbenches ran on the working tree, which held other edits in progress
(host, link, core, tracker and the top-level testbench). The upgrade image
was not run in `four_state.sh`.

## Checks on bad input

`io_budget.py` was run on the routed folder of the run before with the old
netlist, and with the new netlist. Both stopped with status 1:

    io-budget: FAIL: Missing: the 32 DQ capture cells are not all clocked by the memory PLL's CLKOP
    io-budget: FAIL: Missing: sdram_dq[0] is not a bidirectional pin with its data and enable in I/O registers

`pin_tb` was run in Icarus against an OFS1P3BX model that powers up 0, and
against a BB model with the T sense inverted. It reported 2 and 4 mismatches
and `0 passed, 1 failed` each time.

The capture unit testbench was built once with `READ_DELAY = 7` on its board
model and run on ring_stop. It printed 166 FAIL lines, beginning with
`FAIL ring_stop: format byte 00` and
`port 0 frame 0 word 0: 00000000, expected ca000702`, so a read delay one cycle
off is caught.

## Not checked

- Seeds 2 to 4 and the upgrade image were not placed and routed.
- The write and read margins rest on the same assumed SDRAM, board, duty and
  skew figures as before. Only the fabric paths at the pin cells are routed
  figures, and they no longer enter the pin budget.
- `tb/release/netlist_smoke.sh` was not run. Its netlist build reads the
  installed `cells_sim.v`, which also defines BB and OFS1P3BX, beside the
  models of `sim/ecp5`. The netlist itself holds TRELLIS_IO and TRELLIS_FF
  cells only.
- The power-up count of flip-flops without reset in the clocks and resets
  document was not recounted.
