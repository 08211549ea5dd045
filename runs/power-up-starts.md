# Power-up starts of reset flip-flops

On the device every flip-flop with a reset starts at its reset value, because
Yosys sets its REGSET from that value. In Verilator a flip-flop without a
declared start starts at a random value and keeps it until its reset is seen.
A reset that is already high at time 0 gives no edge, so at the first clock
the domain's flip-flops act on their random starts, and a domain whose clock
has not started never takes its reset at all.

In release 1.4 this let the capture bridge write the capture registers at
power-up in simulation. `pending` in `host_bridge` started at 1, so the bus
side pushed a read into its queue, which has no reset, at the first clk_reg
edge. The unit side took it while the SDRAM domain was in reset, answered
with an error entry and read ahead. The read-ahead reused `csr_we` from the
last request that had been performed, and none had, so once the SDRAM domain
left reset it wrote the random `csr_wdata` into offsets 0x48, 0x4C, ... and
on round to 0x00 (CAPTURE_CTRL) and 0x04 (RATE_A).

## Fix

Every reset flip-flop whose start can reach state that relies on a declared
start now starts at its reset value in the RTL: the bus side of every
bridge and its answer outputs, `host_master`'s bus outputs, the register
ports' answers, every `reset_sync` chain, the toggles and Gray registers of
`async_fifo`, `capture_fifo`, `handshake_sync` and `pulse_sync`, and the
levels that other clocks sample (link up, clock lost, heartbeat, eye
command, CONTROL, the tracker's sweep flag, the SDRAM test mode and the
capture head publication), and the controls of the link lanes' delay lines
and gearboxes (LOADN, DIRECTION, MOVE and ALIGNWD). Synthesis maps the declared starts to the REGSET
that the flip-flops had before, so they add no logic.

The unit side's `csr_we` is now the taken request's write flag (`cur_we`),
which every take loads, in reset or not. A read-ahead follows only a read, so
it always reads. The first form of this fix (22245f9) kept `csr_we` as a
register of its own and cleared it with every read-ahead. That register's
enable then lay on the unit side's longest path in both clocks, which the
full-device runs and `host_top` out of context showed (below), and 24f90a8
replaced it.

## The check

`flow/start_values.py --image <image>` elaborates `tpa_top` with `read_slang`,
`proc` and `flatten`, and follows through logic, back to the flip-flops that
drive them, the data of every declared flip-flop without a reset, the reset
of every declared flip-flop, the data of every declared flip-flop that
samples another clock, and every input of a device cell that has state of its
own (all but block RAM, pads and clock buffers). A reset flip-flop without a
declared start found there fails the check, and so does a declared start that
differs from its flip-flop's reset value. `make start-values` runs it on both
images in `make test`, in about 6 s each.

On the RTL of e0c25bc (`--rtl-from e0c25bc`) it fails:

    start_values: shipping: host.cap_bridge.pending (reset 0) has no declared start and feeds host.cap_bridge.answered, host.cap_bridge.issue, host.cap_bridge.put_bin and 4 more
    start_values: shipping: bus_reset (reset 1) has no declared start and feeds host.master.burst, host.master.burst_addr, host.master.busy and 33 more
    start_values: shipping: link_a.alignwd (reset 0) has no declared start and feeds link_a.lanes[0].gearing.ALIGNWD, link_a.lanes[10].gearing.ALIGNWD, link_a.lanes[11].gearing.ALIGNWD and 15 more
    start_values: shipping: 164 reset flip-flops without a declared start feed declared state, 0 declared starts differ from their reset
    start_values: upgrade: 168 reset flip-flops without a declared start feed declared state, 0 declared starts differ from their reset

`bus_reset` is the chain of `host_top`'s `bus_reset_sync`, so the register-bus
master's reset itself could start low at the first clock. The check first
looked at flip-flops only. In that form it passed 22245f9 and 24f90a8 and
failed e0c25bc on 156 and 160 groups. Taking in the device cells' inputs (at
0980364) added the lanes' ALIGNWD and MOVE and the delay lines' LOADN and
DIRECTION, 8 groups, on which it failed 24f90a8. A random ALIGNWD at the first
clock slips a gearbox by one bit, which README known issue 21 had seen as a
RETRAIN_TIME of link B differing between the netlist (13,091) and the RTL
(13,043) in release 1.3's netlist smoke test. At 0980364 both images pass with
0 and 0.

## Top-level cases

`power_up_capture` and `power_up_capture_upgrade` name a simulator seed
(`sim_seed`). Verilator 5.046 draws each undeclared start from the seed, the
scope and the name, so the seed gives the same starts on any RTL that keeps
these names. The cases read CAPTURE_CTRL, RATE_A, RATE_B and MEMTEST_ROWS once
the ready bit is set, never write the capture configuration and send 20 good
frames on port A. `+start_csr_we=1` fails the run if the capture bridge's
`csr_we`, which has no declared start, does not start at 1, so a case cannot
pass by losing its premise.

The fault needs `bus_cancel` at 0 and the master's reset chain still high at
the first clock as well, so it is rare: 2 of the seeds 1 to 600 showed it on
the RTL of release 1.4, and 8 of the 317 seeds from 601 to 6000 that start
`pending` and `csr_we` at 1 and `bus_req` and `bus_we` at 0.

The cases first ran on seed 2596. They failed on the RTL of release 1.4 with
CAPTURE_CTRL 811F0117 and RATE_A 000F4240 and passed at 22245f9 in 66 s each.
At 24f90a8 `csr_we` follows `cur_we`, which starts at 0 on that seed, and the
premise check failed both cases as it must:

    %Error: tb_top: cap_bridge csr_we started at 0, not 1, so the case does not start as it must

Of the eight seeds from 601 to 6000 that showed it, 1492, 1957, 2268, 2714
and 5666 also start `cur_we` at 1. The cases now use 5666, at which the fault
shows on both images in the capture registers, the capture counters and the
ring:

| Case, seed 5666 | Release 1.4 RTL (e0c25bc) | 0980364 |
| --- | --- | --- |
| `power_up_capture` | 6 mismatches: CAPTURE_CTRL 008800A9, RATE_A 000F4240, port A capture_requests 20 and capture_rate_drops 11 where 0 are expected, 9 records in the ring | passed in 89 s, `pending 0 csr_we 1, master bus_req 0 bus_we 0` |
| `power_up_capture_upgrade` | the same 6 mismatches | passed in 72 s |

The release 1.4 runs called testbenches built from e0c25bc directly with the
case's plusargs, as did a run of both cases at 24f90a8, which passed. The
runs at 0980364 went through `tb/top/run.sh` on a clean clone with an empty
`HOME`. The
upgrade case writes the histogram edges after the four reads, because the
edges have no start value and an unwritten edge gives the model a different
bin.

## Random power-up runs

`tb/release/power_up.sh` now runs `smoke`, `register_map` and
`register_map_upgrade` under each of its five settings (undeclared
flip-flops at 0, at 1, and at random on seeds 3, 5 and 7) and judges every
case of every setting. On the RTL of release 1.4 it passed 15 of 15, because
none of its seeds reaches the fault. On a clean clone of 0980364 with an empty
`HOME` it passed 15 of 15 in 13 min 47 s.

## The testbench's SDRAM wires

A scan of seeds 1 to 600 (the `smoke` case stopped at 3 us) showed the SDRAM
model failing at time 0 on 49 seeds, with the RTL of release 1.4 and with that
of 22245f9 alike:

    [0] %Error: sdram_model.sv:188: Assertion failed in tb_top.sdram.fail: sdram_model: tRFC between refreshes at 0

The cause was the testbench's board model, not the design: the delayed copy
of the command pins (`chip_command`) and the SDRAM's drive flag had no start
value, so the SDRAM model saw a random clock edge and command at time 0. They
now start as the pins leave configuration (8491515), and the same scan gives
0 of 600.

## Synthesis

| Image | LUT4 | TRELLIS_FF |
| --- | --- | --- |
| shipping, e0c25bc | 42,411 | 49,053 |
| shipping, 22245f9 | 42,426 | 49,064 |
| upgrade, e0c25bc | 45,327 | 53,782 |
| upgrade, 22245f9 | 45,638 | 53,793 |
| shipping, 0980364 | 42,433 | 49,061 |
| upgrade, 0980364 | 45,319 | 53,790 |

All were synthesized on the same machine with Yosys 0.69. The extra
flip-flops are mostly Gray-count bits that synthesis merged with the binary
count's top bit while neither had a start value. The upgrade image's 311 more
LUT4 at 22245f9 were not traced to one unit (the per-instance counts moved by
tens in both directions between units that did not change), and at 0980364,
with `csr_we` taken from `cur_we`, the image is 8 LUT4 smaller than at e0c25bc.
The flip-flops without reset, counted with `proc`, `flatten`, `opt_expr` and
`opt_dff`, are the same at e0c25bc and 22245f9 (34,833 and 38,749 in that
count), because a start value adds no reset. 24f90a8 removes `csr_we`, a
register without reset, from the three bridges whose units read it (the
counters ignore it, so synthesis had already dropped theirs), and the same
count gives 34,830 and 38,746 at 0980364. The host row and the totals of the
clocks and resets document were lowered by those 3 bits; their own method
counts 1,532 bits fewer in both images at every commit here, which was not
traced.

## First layout, at 22245f9

`make -k -j4 full FULL_JOBS=8 JOBS=3` ran from a clean clone of 22245f9 with
an empty `HOME`. All eight place and route runs met every clock, printed no
hold violation, routed 8 of 8 globals, took the PLL reference from A2, passed
14 of 14 pin budgets and had 0 crossing problems:

| Clock (MHz) | Target | Shipping s1 | s2 | s3 | s4 | Upgrade s1 | s2 | s3 | s4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| core | 93.76 | 106.12 | 112.88 | 107.00 | 104.37 | 98.02 | 104.87 | 100.93 | 100.58 |
| tracker | 75.00 | 94.29 | 89.13 | 87.13 | 89.08 | 96.37 | 92.71 | 94.39 | 95.17 |
| register bus | 50.00 | 83.90 | 79.53 | 84.20 | 86.27 | 77.63 | 89.55 | 83.44 | 83.48 |

The core clock fell from 103.43 MHz at least in release 1.4 to 98.02 MHz
(upgrade seed 1). In seven of the eight runs its critical path ran through a
counters bridge's unit side, from the ring or queue counts through `take` and
the enable of `csr_we` to the LSR of the `result` register, for example:

    Info:   clk-to-q  0.46  0.46 Source host.cnt_b_bridge.read_sync.chain_TRELLIS_FF_Q_3.Q
    Info:    routing  1.06  9.85 Net host.cnt_b_bridge.spare_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_LUT4_C_Z_LUT4_C_Z (72,13) -> (75,24)
    Info:      setup  0.36  10.20 Source host.cnt_b_bridge.result_TRELLIS_FF_Q_1.LSR
    Info: 2.90 ns logic, 7.31 ns routing

`host_top` alone (`flow/ooc.sh host_top 125 <out> <seed> rtl/lib/*.sv
rtl/host/*.sv`, every clock at 125 MHz, 4/3 of the core clock) showed the same
on both unit clocks of the bridges:

| Tree, seed | core | SDRAM | register bus | SCK |
| --- | --- | --- | --- | --- |
| e0c25bc, 1 | 119.69 | 147.08 | 99.86 | 109.16 |
| e0c25bc, 2 | 122.07 | 132.26 | 99.58 | 111.09 |
| 22245f9, 1 | 111.51 | 118.06 | 100.85 | 111.37 |
| 22245f9, 2 | 108.18 | 114.43 | 94.81 | 106.79 |
| 24f90a8, 1 | 122.04 | 131.35 | 103.44 | 114.74 |
| 24f90a8, 2 | 120.06 | 132.82 | 97.36 | 110.60 |

The SDRAM side's critical path at 22245f9 ran from `put_seen` through `take`
and `csr_we`'s enable to the `result` LSR in 13 LUTs. With `csr_we` taken from
`cur_we` (24f90a8) both unit clocks are back at the figures of e0c25bc. The
core clock of the unit is short of 125 MHz at every one of these commits,
release 1.4's included. The simulations of that run were stopped when 24f90a8
replaced its RTL. By then its netlist smoke test (19 of 19), four-state run
(14 of 14), power-up check (5 of 5) and flash checks had passed, and `tb-full`
had passed 77 cases and failed `eye_jitter` (README known issue 1). The
placement pictures of that run are
`runs/pnr-start-values-22245f9-<image>-s<seed>.png`. A run of 24f90a8 was
stopped 18 minutes in, during placement, when 0980364 changed the RTL again,
and the release runs are those of 0980364 (`runs/release-1.5.md`).

## Not checked

The start report of the
testbench is a print, and the premise check covers `csr_we` only. The cases
show the fault on one seed; the other starts that the check asks for were
declared from the check's list and the clocks and resets rules, not each
shown by a case of its own.
