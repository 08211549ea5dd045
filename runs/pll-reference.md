# System PLL reference and the global clocks

The oscillator is on A2, the upper left PLL's dedicated input, but every
full-device run so far routed the system PLL's reference over the primary
clock network:

    pll: system PLL takes its input from the primary clock network (JREFCLK0_0 <- JCLK0 <- G_HPBX0000), not from A2's dedicated input (JREFCLK0_4)

## Cause

clk25 clocked the reference domain (55 flip-flops) as well as both PLLs. The
nextpnr log of every run of the last batch shows it promoted like any other
clock:

    Info:     promoting clock net clk25$TRELLIS_IO_IN to global network
    Info:     routing clock net $glbnet$clk25$TRELLIS_IO_IN using global 0

nextpnr's ECP5 global promotion (`ecp5/globals.cc` of the nextpnr repository,
read in an older revision than the installed 0.11, whose source is not on
this machine) promotes a net with five or more flip-flop clock loads, inserts
a DCCA and moves every load of the net to the DCCA's output except a PLL's
CLKFB. The system PLL's CLKI went with them, so it could only be reached from
the global.

## First fix: a DCCA for the reference domain

`clocks` now buffers clk25 through its own DCCA (`reference_buffer`) into
clk_ref, and the system PLL takes clk25 itself. clk25 then has no flip-flop
load and is not promoted. A small design with the same pin, PLL and buffer
(`build/flowfix/pllexp`) was routed first, and the PLL took the pad. Each PLL
has two reference inputs joined by a select in its routing tile, and the
router took the second:

    arc: E1_REFCLK1 E1_JREFCLK1_4              (MIB_R4C0:PLL0_UL)
    arc: PLLCSOUT_PLLREFCS CLK1_PLLREFCS       (CIB_R4C1:CIB_PLL0)

`flow/pll_input.py` decoded only REFCLK0 and failed on that, so it now decodes
the select first and fails unless the PLL takes the A2 pad. Before, it only
printed the route.

The shipping image of commit 4072fed's RTL with this change and a DCCA
simulation model (`sim/ecp5/DCCA.v`) was synthesized from an export in
`build/flowfix/source` (`SYNTH_OUT=build/flowfix/shipping flow/synth.sh
shipping`) and placed and routed on seed 1 with the options of `flow/pnr.sh`
(`build/flowfix/pnr-shipping-s1`, 32 min). The PLL took the pad, every clock
met its target and no hold violation was printed:

    pll: system PLL takes A2 through its dedicated input (REFCLK1, JREFCLK1_4)

But clk_ref was never routed. The log has no routing line for it, the slice of
`clocks.power_count` (R8C33) has no clock arc, and the left DCC that the buffer
was placed in feeds no global network. The bitstream leaves the reference
domain without a clock and the memory PLL without a reference, and nextpnr
printed no warning.

## The ninth global

The same nextpnr source assigns each DCCA the lowest free of its 16 global
networks, but a global with any load that is not a flip-flop, LUT RAM or I/O
register clock (a PLL input, a block RAM clock) must take one of networks 0
to 7. When those are taken it is skipped. This design has nine globals, six of
them with such loads (clk_ref with the memory PLL's input, clk_core, clk_track,
clk_reg, clk_sdram and qspi_sck, all with block RAM), and the DCCA routed last
is dropped when it is one of those six.

The committed runs were hit the same way. In every one of the eight runs of
the last batch (shipping f74aea4, upgrade 1555578), nextpnr placed nine DCCAs
and routed eight, and clk_core is the one missing:

    Info:     routing clock net $glbnet$clk25$TRELLIS_IO_IN using global 0
    ... eight lines, none for $glbnet$clk_core
    Info: 	                DCCA:       9/     56    16%

The slice that holds `capture_a.step` (R32C42, a core-clock register on
nextpnr's critical path for clk_core) has clock enable and reset arcs but no
clock arc, and every slice clock arc of the shipping seed 1 bitstream takes
one of G_HPBX0000 to G_HPBX0700, none of which carries clk_core. The figures
those runs report for the core clock are nextpnr's estimate of a clock that
the bitstream does not have.

A small design with the same nine clocks (`build/flowfix/glbexp`, block RAMs
on five of them) gave the same result in seconds:

| Memory PLL reference | Globals placed | Routed | Left unrouted |
|---|---|---|---|
| clk_ref (global) | 9 | 8 | clk_ref |
| clk25 (pin net) | 9 | 9 | none, clk_ref on global 8 |

## Second fix: the memory PLL on the pin net

The memory PLL now takes clk25 as well, so clk_ref clocks flip-flops only and
can use global 8. The DCCA instantiated in the RTL has been routed last in
every run here, after the eight that nextpnr inserts. The memory PLL's
reference now crosses the top of the die on general routing, where it used to
go from A2 to a left DCC on general routing and on from there over the
primary network.

`flow/pll_input.py` also reads the nextpnr log beside the configuration and
fails when fewer globals were routed than DCCAs placed:

    pll: FAIL: 9 DCCA placed, 8 routed onto a global ($glbnet$clk25$TRELLIS_IO_IN, ... $glbnet$clk_track), so a clock is left unrouted

It fails on all eight runs of the last batch, on the four shipping runs
recorded in commit f7a77e2 and on the first run above, and passes the second
small design.

The changed RTL was synthesized again (`build/flowfix/shipping2`) and placed
and routed on seed 1 in the same way (`build/flowfix/pnr-shipping-s1-b`, 28
min). All nine globals were routed, clk_ref on global 8, and the system PLL
took the pad, this time through REFCLK0:

    Info:     routing clock net $glbnet$clk_core using global 7
    Info:     routing clock net clk_ref using global 8
    pll: 9 global clocks routed, one for every DCCA
    pll: system PLL takes A2 through its dedicated input (REFCLK0, JREFCLK0_4)

The slices of `clocks.power_count` (R9C44) and of a core register (R15C83)
now take their clocks from G_HPBX0800 and G_HPBX0700. The memory PLL takes
REFCLK1 from JCLK1, which its routing tile drives from general routing
(V00B0100).

| Seed 1, shipping | Committed run (f74aea4) | First fix | Second fix |
|---|---|---|---|
| System PLL reference | primary network | A2 pad, REFCLK1 | A2 pad, REFCLK0 |
| Memory PLL reference | primary network | none | A2 pin net, general routing |
| Globals routed of DCCAs placed | 8 of 9, no clk_core | 8 of 9, no clk_ref | 9 of 9 |
| core MHz (93.76) | 105.16 | 112.06 | 112.28 |
| tracker MHz (75.00) | 95.68 | 93.14 | 86.74 |
| link A word MHz (85.73) | 101.66 | 109.64 | 103.54 |
| link B word MHz (85.73) | 108.86 | 111.26 | 105.93 |
| SDRAM MHz (100.00) | 112.32 | 140.39 | 137.65 |
| quad-SPI SCK MHz (62.50) | 91.19 | 105.89 | 104.38 |
| register bus MHz (50.00) | 91.40 | 93.13 | 87.77 |
| reference MHz (25.00) | 197.63 | 202.43 | 211.01 |
| hold violations printed | 0 | 0 | 0 |
| `flow/crossings.py` | pass | pass | pass, 1,689 bundles |
| `flow/pll_input.py` | FAIL | FAIL | pass |

The figures of a clock that was left unrouted (core in the committed run,
reference in the first fix) are nextpnr's, for a clock the bitstream does not
have. Both fixes ran with the committed floorplan, whose top band holds only
the clock unit, while the committed run had the wider band. ecppack packed both bitstreams. Resources of the second run: 55,301
TRELLIS_COMB, 45,515 TRELLIS_FF, 133 DP16KD, 9 DCCA, 2 EHXPLLL.

The top-level testbench's CI cases passed with each version of `clocks`
(`OUT=build/flowfix/tb2 JOBS=1 bash tb/top/run.sh --ci`, 6 passed, 0 failed),
and so did the ECP5 model tests with the new DCCA model in Icarus and
Verilator (`sim/ecp5/tests/run.sh`, clocks_tb 13 passed in each).

## Not checked

The jitter that the general routing adds to the memory PLL's reference was not
estimated. The reference documents on hand include no ECP5 data sheet, so no
PLL input jitter tolerance could be cited, and the SDRAM and link budgets were
not revisited. Only seed 1 of the shipping image was run. The upgrade image was
not rerun. The order in which nextpnr routes the globals was observed, not read
from the installed source. Nothing was tried on hardware.
