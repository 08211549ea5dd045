# Quad-SPI and SDRAM pin budgets from the routed design

`flow/io_budget.py` was run on the four full-device shipping runs of commit
f74aea4 (record pnr-final-shipping), with that commit's synthesized netlist:

    python3 flow/io_budget.py build/pnr-shipping-s<seed> --netlist build/shipping/tpa_top.json --enable-lead 0
    python3 flow/io_budget.py build/pnr-shipping-s<seed> --netlist build/shipping/tpa_top.json

It takes the routed arrivals from `report.json`, the I/O standard and output
source of every pin from `nextpnr.log` and `tpa_top.config`, the SDRAM read
phase from the netlist, and the buffer and I/O register delays from the
speed grade 7 cell data of the Trellis database. The board traces, the clock
duty cycles, the SCK clock network, the host and every SDRAM figure are
assumed. `--enable-lead 0` judges the netlist of f74aea4 as it was, with the
quad-SPI output enable beside the first nibble. The documents take their
figures from seed 1 run that way. The upgrade runs of
that batch stopped in the legaliser and left no report, so the upgrade image
was not judged.

## Quad-SPI read data

In mode 0 the read nibble missed by 7.4 ns on seed 1. From the falling edge of
SCK at the host, the nibble needs 11.65 ns to reach the host's pins: the SCK
input buffer (1.055 ns), the clock network (3.0 ns, assumed), the routed path
to the pin (2.810 ns for the enable of IO1), the output buffer (2.783 ns
enabling) and 2.0 ns of board. The rising edge comes 7.2 ns after the falling
edge at 45% duty.

    io-budget:   read nibble at the host pins, after the launching falling edge    7.452 to 11.648
    io-budget:   sampling on the rising edge would need SCK at or below 30.7 MHz
    io-budget: quad-SPI  read setup, host samples on the rising edge (mode 0)   -4.448   3.000  -7.448  missed

Two changes were made. The host now samples each read nibble on the next
falling edge (doc/interface.rst), which gives the path a whole period, adds no
clock and keeps the 28.2 MB/s of a capture read. Sampling on the rising edge
would hold only up to 30.7 MHz, 13.9 MB/s, below the 25 MB/s the host must
read. The target also turns the pins around one clock before the first nibble
(`turn_around` in `host_qspi`), because the enable reaches its pin through the
inverter that nextpnr adds in the fabric and was the slowest output on every
seed. The first nibble is then timed by the data path alone.

Output registers in the pin cells were tried and dropped. nextpnr packs a
falling-edge flip-flop marked `syn_useioff` into the IOLOGIC (CLKOMUX INV) in a
small probe, but the enable cannot follow it, because the pin's tristate input
is driven through that inverter, and `flow/ooc.sh` then stops on the host unit,
which has no pins out of context:

    ERROR: Failed to pack flipflop 'io_out_TRELLIS_FF_Q_3' with 'syn_useioff' set into IOLOGIC.

| Read setup margin at the host, ns | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Before: mode 0, rising edge | −7.448 | −8.212 | −8.036 | −8.877 |
| Next falling edge, enable with the first nibble (`--enable-lead 0`) | 1.352 | 0.588 | 0.764 | −0.077 |
| Next falling edge, enable a clock ahead (`--enable-lead 1`, the default) | 2.038 | 1.267 | 1.715 | 1.626 |

The last row applies the changed RTL's rule to the routes of f74aea4. It is not
a run of the changed RTL. The read hold margin is 6.185 ns or more on every
seed.

The changed RTL was then placed and routed on seeds 1, 2 and 3 from an export
of commit 4072fed with this record's `host_qspi.sv`, `io_budget.py` and
`pnr.sh` copied in:

    git archive 4072fed | tar -x -C build/iobudget/head
    bash flow/synth.sh shipping
    bash flow/pnr.sh shipping <seed>

On every seed every clock met, the log printed no hold violation, every
crossing stayed within its bound and every quad-SPI budget passed. `pnr.sh`
ended with `pnr: FAIL: shipping-s<seed>` on the two SDRAM write misses, as it
should. Seed 1:

    io-budget:   read nibble at the host pins, after the launching falling edge    7.283 to 10.938
    io-budget:   output enable at the host pins, after its falling edge                  12.198, 1 clock(s) ahead of the first nibble
    io-budget: quad-SPI  read setup, host samples on the next falling edge       5.062   3.000   2.062  pass
    io-budget: quad-SPI  pins driven before the first nibble is sampled         19.802   3.000  16.802  pass
    io-budget: quad-SPI  IO setup at the target's rising edge                    0.412   0.000   0.412  pass
    io-budget: SDRAM     write data setup, first beat with its enable           -0.229   1.500  -1.729  FAIL
    io-budget: SDRAM     write data setup, later beats                           0.627   1.500  -0.873  FAIL

| Changed RTL, 4072fed | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| quad-SPI SCK, MHz (target 62.50) | 107.14 | 117.40 | 99.29 |
| SDRAM, MHz (target 100.00) | 134.66 | 145.05 | 133.21 |
| core, MHz (target 93.76) | 96.73 | 120.44 | 120.45 |
| tracker, MHz (target 75.00) | 84.95 | 85.39 | 85.29 |
| Read setup margin, next falling edge, ns | 2.062 | 2.157 | 1.700 |
| Read hold margin, ns | 6.283 | 6.283 | 6.594 |
| IO setup margin at the target, ns | 0.412 | 1.369 | 1.194 |
| Write data setup margin, first beat, later beats, ns | −1.729, −0.873 | −1.859, −1.356 | −1.869, −1.281 |
| nextpnr time, s | 1940 | 1688 | 1600 |

That floorplan has the smaller top band of the upgrade runs, so these are also
the first shipping runs with the committed band. Seed 4 was not run.

## Other quad-SPI checks

The inputs meet on seeds 1, 3 and 4 and miss on seed 2, where the longest path
from a data pin to the SCK logic is 5.829 ns (4.617 ns on seed 1), through the
LUTs that decode the last nibble of a word before CS_N can rise. The miss is
open and is not fixed by the changes above.

| Check margin, ns | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| IO setup at the target's rising edge | 1.083 | −0.129 | 0.488 | 0.637 |
| IO hold at the target's rising edge | 4.204 | 4.075 | 3.832 | 4.150 |
| CS_N lead before the first rising edge (8 ns stated) | 3.907 | 4.452 | 3.979 | 4.138 |

## SDRAM

Command and address meet with the margins the document had assumed, because
clock and command leave through the same ODDRX1F cell and buffer. The read
window centre lies 0.014 ns from the capture edge, so the read phase stays at
0 degrees and `READ_DELAY` at 8. The crossing from `clk_sdram_rd` into
`clk_sdram` (R11) takes 2.309 ns at most on seed 1, setup included, against
10 ns.

Write data miss. The data and enable registers sit in the fabric, up to
3.638 ns and 5.341 ns from their pins on seed 1, and the SDRAM clock rises only
a high time (4.5 ns at 45%) after the launch:

    io-budget:   write data registers to DQ buffers           1.200  3.638  routed, slowest sdram_dq[19]
    io-budget:   output enable registers to DQ buffers        2.203  5.341  routed, slowest sdram_dq[11]
    io-budget: SDRAM     write data setup, first beat with its enable           -0.826   1.500  -2.326  FAIL
    io-budget: SDRAM     write data setup, later beats                           1.227   1.500  -0.273  FAIL

| SDRAM margin, ns | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Command and address setup, hold | 2.500, 3.200 | 2.500, 3.200 | 2.500, 3.200 | 2.500, 3.200 |
| Write data setup, first beat with its enable | −2.326 | −1.682 | −2.098 | −1.948 |
| Write data setup, later beats | −0.273 | −1.069 | 0.189 | −0.311 |
| Write data hold | 3.539 | 4.653 | 3.872 | 3.679 |
| Read capture setup, hold | 1.894, 2.005 | 1.894, 2.005 | 1.894, 2.005 | 1.894, 2.005 |
| Read crossing setup, hold | 7.191, 0.435 | 7.108, 0.490 | 6.822, 0.572 | 6.815, 0.780 |

The fix belongs to `capture_phy`. With `clk_sdram_rd` at 0 degrees the DQ
pins could capture on `clk_sdram`, and write data and enable could then join
the capture registers in the pin cells, which nextpnr refuses today only
because the two clocks differ. It was not tried here.

## Tests of the changed RTL

| Test | Result |
|---|---|
| `make lint` | passed |
| `bash tb/unit/host/run.sh` | 78 passed, 0 failed in the working tree, 62 passed, 0 failed on the export of 4072fed |
| `OUT=build/iobudget/tb JOBS=1 bash tb/top/run.sh --ci` | 6 passed, 0 failed |
| `flow/ooc.sh host_qspi 83.33`, seeds 1, 2, 3 | SCK 144.47, 141.84, 133.71 MHz after routing (140.71, 138.85, 141.76 before the change) |

The top-level cases ran one at a time, not two, because the full-device run
held the other job.

## The check on bad input

The script was run on a copy of the seed 1 folder whose report lacked the
enable endpoint of IO2, and on seed 1 with a Trellis cell file that lacked the
LVCMOS33 PADDT entry. Both stopped with status 1:

    io-budget: FAIL: Missing: no qspi_io[2] enable arrival from the falling edge of SCK in the report
    io-budget: FAIL: Missing: no IOPath {'from_pin': 'PADDT', 'to_pin': 'PAD'} for PIO:IOTYPE=LVCMOS33 in build/iobudget/bad-trellis/ECP5/timing/speed_7/cells.json

On the upgrade folders, which have no report, it stopped the same way.

## Not checked

- The primary clock network from the SCK buffer to the flip-flops has no figure
  in nextpnr or the Trellis data. 0.5 ns to 3.0 ns is assumed, and the read
  setup on seed 1 holds up to 4.35 ns.
- The Trellis buffer delays do not depend on drive strength or slew rate.
- Variation between pins at one corner is covered only by the assumed 0.5 ns
  SDRAM skew. The quad-SPI budget has none beyond the clock network range.
- The time from CS_N rising to the target releasing IO, and IRQ_N, have no
  budget.
- nextpnr treats the transfer from `clk_sdram_rd` as unrelated, so its 2.309 ns
  is a routed delay checked here, not a nextpnr verdict.
