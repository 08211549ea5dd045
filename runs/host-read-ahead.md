# Host read-ahead: one transaction only, across windows, and the host area

## Cause

A bridge kept its stream flag and expected offset after CS_N rose, so the
first read of a later transaction at that offset followed the old stream and
took ring entries fetched before it. The new unit checks reproduce this on
commit fb1eaad. After a single read of a bridge's first register, a read that
starts at the fifth or sixth offset returned the previous transaction's words
on every bridge, also after a register write and with link A held in reset:

    error at 91845.1 ns in read-ahead words dropped when CS_N rises: 00000114: a4a40505, a word fetched in the previous transaction
    error at 262153.1 ns in read-ahead words dropped when the unit enters reset: 00000114 in reset: a4a40505
    error at 391801.1 ns in burst through a window in reset answers for that window only: 00003000 in reset: cafe0000

The same run shows the mechanism of known issue 16 without any window
crossing. A single read right after a single read of the previous offset
underran (0x011C after 0x0118, and with EYE_CMD in the bridge 0x0198 after
0x0194). The unit side of the bridge was still reading ahead for the old
transaction, with the ring full, and finished that access before it took the
new request. Its first word reached the read ring 332.9 ns after the request,
and with the cycle that publishes it and the two SCK clocks that see it, that
is past the 384 ns of 24 wait clocks at 62.5 MHz. After a bridged window in
reset, the burst fell behind by one crossing per word and the first words of the
next window underran as well.

## Changes

The master drives a flush to every bridge while CS_N is seen high, in the
cycle after a new read request (which covers a CS_N high time too short for
the synchronizer) and with every write. A flush clears the stream, so the
next read sends a new request with a new serial and every entry of the old
serial is dropped, including answers still in flight. At the end of a
transaction a bridge with an open stream also sends an empty request, which
stops the unit side's read-ahead, so that side is idle when the next
transaction begins. The unit side now takes a new request straight from its
RESULT state.

Within a transaction the master already reads ahead into the next window. A
bridge now goes on reading ahead past an error entry, with one error entry
per word while its unit is in reset or refuses, and the bus side follows
those entries. A window in reset is then read at the rate of a window that
answers, and the next window is served normally.

With the single-read cause removed, EYE_CMD reads are served by the link
bridges again, and the master's read-ahead runs into the eye windows.

The histogram edge copies into the tracker clock (upgrade image) held a
224-bit word each beside the edge registers they copy. They now sample the
edge registers directly, and an edge write waits for a cycle in which its
copy is idle, when the copy's next request leaves with it. The write does not
wait while the tracker is seen in reset, or after 63 cycles with the tracker
clock stopped, since the copy samples nothing then.

## Tests

`make lint` passes. `bash tb/unit/host/run.sh` (`make unit-host`) gives
89 passed, 0 failed at commit 11f30d2. The host testbench has five new
tests, run on both images at 11f30d2 and with `UPGRADE=0` on the RTL of
fb1eaad:

| Test | fb1eaad | 11f30d2 |
| --- | --- | --- |
| read-ahead words dropped when CS_N rises (5 bridges, 8 start offsets) | FAIL, 8 errors | pass |
| read-ahead words dropped at a register write | FAIL, 10 errors | pass |
| read-ahead words dropped when the unit enters reset | FAIL, 2 errors | pass |
| bursts across every window boundary read as single reads (12 boundaries, 11 without the stream window on fb1eaad) | FAIL, single read of 0x011C underran | pass |
| burst through a window in reset answers for that window only (link B, capture) | FAIL, 7 errors | pass |

The longest time from a read request to its first good ring write in the
testbench fell from 332.9 ns to 276.9 ns. The edge check (no edge register
changes while its copy is in flight and armed) was seen to fail on a copy of
`host_regs.sv` with the wait removed (`hist_idle` tied high):

    error at 1994417.1 ns in histogram edge registers: 28 edge changes with the copy in flight
    host_tb UPGRADE=1: 35 passed, 1 failed

Top-level cases (`tb/top/run.sh`, two at a time at most, load average near 35):

| Case | Commit | Result |
| --- | --- | --- |
| register_map | 839906f | pass, 272 s, 0 underruns |
| register_map_upgrade | 839906f | pass, 273 s, 0 underruns |
| smoke | 8b57c22 | pass, 172 s |
| memtest_pass | 8b57c22 | pass, 301 s |
| histogram (upgrade, edge writes) | 11f30d2 | pass, 246 s, 0 underruns |
| register_map with EYE_CMD in the link bridge | fb1eaad, decode of 839906f | FAIL, EYE_CMD@0x0180 read FFFFFFFF, 1 underrun |

The only RTL change after 839906f is the removal of the expected offset's
clear at a flush, which no read uses while the stream flag is clear.

### EYE_CMD

Release 1.2 moved EYE_CMD reads to the general registers after
`register_map` read EYE_CMD as FFFFFFFF. With EYE_CMD back in the link
bridge, the shipping case fails again on fb1eaad with exactly that miss,
and both cases pass on 839906f. The register case makes single reads, so
the cause was the leftover read-ahead of the previous transaction, not the
window crossing, and EYE_CMD stays in its link bridge.

## Out of context

`flow/ooc.sh host_top 83 <out> <seed> rtl/lib/*.sv rtl/host/*.sv`, seeds 1
and 2, on exported trees of fb1eaad and 11f30d2. Every clock runs at 83 MHz,
which is 4/3 of SCK and above 4/3 of the register bus (66.7 MHz). Every run
ended normally. Achieved MHz after routing:

| Run | SCK | register bus | core | tracker | SDRAM | link A | link B |
| --- | --- | --- | --- | --- | --- | --- | --- |
| fb1eaad seed 1 | 108.85 | 99.11 | 152.04 | 145.79 | 145.37 | 136.28 | 124.60 |
| fb1eaad seed 2 | 113.29 | 104.22 | 133.96 | 122.91 | 139.96 | 140.92 | 168.69 |
| 11f30d2 seed 1 | 105.60 | 105.55 | 150.94 | 154.51 | 136.52 | 144.32 | 154.61 |
| 11f30d2 seed 2 | 108.48 | 96.65 | 146.01 | 154.68 | 153.49 | 153.61 | 164.85 |

The fb1eaad runs repeat the release 1.2 record's figures for these seeds.
The unit alone is the shipping configuration (no edge copies): 2,161 to
2,216 LUT4, 3,436 to 3,448 flip-flops, 2,859 to 2,914 TRELLIS_COMB.

## Size

`flow/hier_size.py` on the upgrade image's netlist (`flow/synth.sh
upgrade`), release 1.2 against 11f30d2:

| Instance | LUT4 before | LUT4 after | FF before | FF after |
| --- | --- | --- | --- | --- |
| host | 3,054 | 3,440 | 4,915 | 4,526 |
| host.g_edge_copy (both) | 6 | 8 | 462 | 14 |
| host bridges (five) | 912 | 1,028 | 721 | 738 |
| host.regs | 134 | 144 | 514 | 517 |
| whole design | 45,114 | 45,122 | 53,823 | 53,394 |

The whole design lost 429 flip-flops and gained 8 LUT4 and 2 CCU2C. The
host's own LUT4 figure rose by 386 although the design's rose by 8, because
`hier_size.py` places some cells by their neighbours and by source, and that
placement differs between the two netlists. The whole-design figures are the
ones to judge by. An intermediate netlist (8b57c22) gave the host 3,151 LUT4
and 4,495 flip-flops, with 45,151 LUT4 and 53,394 flip-flops in all.

The edge copies' held words were the only flip-flops found without a
function of their own. The rest of the host's flip-flops are mostly the
stream record path in `host_stream` (2,589): each port's reply is captured
for one cycle, because the tracker loads its reply registers on every cycle,
and a 32-word chain writes the record buffer one word a cycle. Loading the
chain straight from both ports would need a second LUT4 per chain bit, and
the upgrade image is bound by TRELLIS_COMB, so it was left.

## What was not checked

Hold was not judged out of context, since `flow/ooc.sh` passes
`--timing-allow-fail`, and every clock ran at 83 MHz, so the clocks' real
relations were not checked. No full-device place and route was run,
so the changes were not judged by their effect on the COMB overlap. The edge
write's 63-cycle escape with the tracker clock stopped was not exercised. The
write flush was seen only together with the CS_N flush, since every write
ends its own transaction. The bridge cases of the top level were not written
here, and the other top-level cases (v2_histogram among them) were not run.

## Planted fault row 2 retired, row 16 drawn

CI on a clean clone of 6ea92d7 failed on `make mutants`: row 2's line
(`write_gray <= to_gray(write_bin + 1'b1);`, line 238) now stands twice in
`host_bridge.sv`, in the answer path and in the result path, so the row can no
longer name one line. It is retired with that reason, and row 16 was drawn
from `host_bridge.sv` in its place (`tools/mutants.py draw --seed 13`): the
bus side's timeout leaves `pending` set (`pending <= 1'b1` at line 143).

The host unit test passed with that fault planted (89 passed), because a
bridge that times out again later only sends acknowledges that the idle
master ignores. Such an acknowledge, arriving while the master waits on
another window, would be taken for that window's word. The unit test now
counts every bridge acknowledge with no request held (a request counts as
held from the bridge's `bus_req` until its acknowledge or a cancel) and
requires none, and the refused write to a unit in reset is read back after
5 us instead of 200 ns, past several timeouts.

    mutants: 16 caught in 158 s (87 passed, 2 failed)
    host_tb UPGRADE=1: 36 passed, 0 failed        (RTL as committed)
    89 passed, 0 failed
