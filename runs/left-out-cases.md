# Cases left out of release 1.2

Release 1.2 left four gaps in its cases. `stalls` named lane skew above the
specification's limit. The line-rate size case ran 8 frames a size on the
shipping image only. The capture case at the clock limits kept the core,
tracker and SDRAM clocks at nominal. No stall began with events already in
the event FIFO.

## Stalls within the skew limit

`stalls` named 20 whole bits on both links, 20.00 and 20.16 UI at the pins,
above the 19.1 UI of the specification. Its purpose is short frames back to
back and idle gaps on drifting link clocks with large skew, on the upgrade
image, and none of that needs skew beyond the limit, so it was brought within
it rather than renamed. The 20-bit lanes now take 19 bits and the sub-bit
delays at most 100 ps (`sub_bit_skew_ps: 100`), which gives 18.99 and
19.05 UI. The case stays in CI under its name.

## Line rate at every size, 16 frames a size

`line_rate_sizes` now sends 16 frames of each of its 352 sizes, and
`line_rate_sizes_upgrade` is the same case on the upgrade image, with
histogram edges named on both ports. The model prints, for a group with
`repeat`, how many sizes met all 16 start lanes of the core word, taking a
frame's lane as its header's link byte position modulo 16.

At line rate the lanes a size meets are fixed by the size. A frame of L bytes
takes (L + 20) × 1.0286 link bytes of line time, so 64-byte frames step
86.4 bytes and return to their first lane after 5 frames, whatever the count.
With 16 frames a size, 22 sizes on port A and 13 on port B met all 16 lanes
(none with 8), and some size met only one. A third case,
`link_rate_sizes_lanes`, sends the same sizes 16 at a time at link rate, with
one idle byte ahead of each frame of even length, so that every frame steps
an odd number of bytes and each size meets all 16 lanes.
`tools/lane_sizes_case.py` writes it from `line_rate_sizes.yaml` and checks
the lanes from the model's header positions. `--check` fails when the
committed case differs. With the idle byte left out it failed as follows:

    lanes: port A: 217 of 352 sizes met all 16 start lanes, fewest 1
    lanes: tests/cases/link_rate_sizes_lanes.yaml differs from the generator
    lanes: FAIL

## Capture at the clock limits on the upgrade image

The case key `ref_ppm` moves the testbench's 25 MHz oscillator, and with it
every clock of the two PLLs, because the PLL model measures its reference.
The model passes it to the simulation as `+ref_ppm` and fills the token
buckets at the core clock's rate. The specification gives no oscillator
tolerance, so the case takes −200 ppm, the largest offset the specification
names between any two clocks (section Overhead and capacity, link clock
against line clock). `line_rate_64_slow_clocks_capture_upgrade` is
`line_rate_64_slow_clocks_capture` on the upgrade image with the oscillator
200 ppm slow and histogram edges named. Three model tests cover the key: the
plusarg reaches `sim_args`, a fractional value is refused, and a bucket at
−5,000 ppm earns its first token 5 us late. With the scaling left out of the
bucket the last test failed (`assert not True`).

## Event FIFO full from a queue that holds entries

The core unit test `event_fifo_full_held` (`tb/unit/core/core_tb.sv`,
`+only=event_fifo_full_held`) begins each stall with events queued. It stalls
the tracker from an empty FIFO, sends good frames, lets the tracker take a
set number of events and stops it again, then sends more good frames with
nothing in flight when EVENT_DROPS is read. The drops must equal what is held
beyond the 18 events of the FIFO and its slots, exactly.

| Round | Good frames, then taken | Held at the stall (in the FIFO) | Good frames in the stall | Drops required and counted |
| --- | --- | --- | --- | --- |
| 1 | 10, 4 | 6 (4) | 20 | 8 |
| 2 | 18, 1 | 17 (15) | 3 | 2 |
| 3 | 6, 3 | 3 (1) | 15 | 0 |
| 4 | 17, 12 | 5 (3) | 30 | 17 |

    test event_fifo_full_held
        stall begins with 6 events held, 4 in the FIFO
        stall from 6 held with 20 good frames: 52 events delivered, 8 dropped, 8 expected
        stall begins with 17 events held, 15 in the FIFO
        stall from 17 held with 3 good frames: 49 events delivered, 2 dropped, 2 expected
        27 writes met the pointer-compare full flag, event_drops rose by 27

Each round also requires the FIFO full by its pointers where anything was
dropped, the missing events equal to the drops, the held events in order
after the release, and the writes that met the pointer-compare full flag
equal to the rise of EVENT_DROPS (27 of 27).

A planted copy of `async_fifo.sv` (`FIFO_FILE`) that sets `wr_full` after 16
writes since the writer last saw the FIFO empty failed the new test, and four
others:

    FAIL event_fifo_full_held: stall from 6 held with 20 good frames: event_drops rose by 14, expected 8 (edge 482292)
    18 passed, 5 failed

## Runs

Every top-level run took this change's tree with the model compiled at `-O2`,
seed 1, two or three simulations at once beside other work (load average 22
to 37 on 15 cores). The full list (`tb/top/run.sh --full`) takes every new
case. None is in CI.

    OUT=build/tb-final JOBS=2 bash tb/top/run.sh tests/cases/line_rate_sizes.yaml tests/cases/line_rate_sizes_upgrade.yaml
    OUT=build/tb-final JOBS=1 bash tb/top/run.sh tests/cases/stalls.yaml tests/cases/line_rate_64_slow_clocks_capture_upgrade.yaml
    OUT=build/tb-final JOBS=1 bash tb/top/run.sh tests/cases/link_rate_sizes_lanes.yaml
    BUILD_DIR=build/evheld bash tb/unit/core/run.sh
    BUILD_DIR=build/evheld-planted FIFO_FILE=build/evheld/planted/async_fifo.sv bash tb/unit/core/run.sh

| Case | Image | Simulated | CPU time | Case time | Result |
| --- | --- | --- | --- | --- | --- |
| `stalls` | upgrade | 518 us | 209 s | 355 s | passed, 0 mismatches |
| `line_rate_sizes`, 16 a size | shipping | 3.83 ms | 1,290 s | 2,044 s | passed, 0 mismatches |
| `line_rate_sizes_upgrade`, no edges named | upgrade | 3.83 ms | | 2,172 s | failed, 64 mismatches |
| `line_rate_sizes_upgrade` | upgrade | 3.83 ms | 1,432 s | 1,857 s | passed, 0 mismatches |
| `line_rate_64_slow_clocks_capture_upgrade`, no edges named | upgrade | 1.74 ms | | 1,132 s | failed, 10 mismatches |
| `line_rate_64_slow_clocks_capture_upgrade` | upgrade | 1.74 ms | 712 s | 946 s | passed, 0 mismatches |
| `link_rate_sizes_lanes` | shipping | 3.73 ms | 1,302 s | 1,745 s | passed, 0 mismatches |
| core unit test, `tb/unit/core/run.sh` | | | | 461 s with its build | 34 passed, 0 failed |

Both upgrade cases first ran without histogram edges and failed in the
histogram bins alone. HIST_EDGES has no reset value, the model takes the
edges at 0 and expects every event in bin 7, and the simulation put every
event in bin 0. Every counter, record field and capture matched. The cases
were at fault, as every other upgrade case with traffic names its edges, and
both now name seven edges a port across the 500 to 3,000 ns latencies:

    MISMATCH /records/end A 100/bin_0: 352 (0x160), expected 0 (0x0)
    MISMATCH /records/end A 100/bin_7: 0 (0x0), expected 352 (0x160)

`stalls` trained with judged skews of 3 words on link A and 2 on
link B, within the 3-word deskew. `line_rate_sizes` carried 5,632 frames a
port at 1.762 and 1.758 Mpps (1,214.8 MB/s of frames) with no frame held on
the link, every counter and all 32 records equal to the model, and the
core-clock FIFO at 4 of 16 (6 as the writer sees it) and the event FIFO at 1
(2), as with 8 frames. `line_rate_sizes_upgrade` gave the same counts and FIFO figures with its
histogram bins equal to the model. `link_rate_sizes_lanes` carried the same
5,632 frames a port at link rate with the same FIFO figures. The capture case on the
upgrade image gave the figures of its shipping form at nominal clocks: 100
capture requests, 20 rate drops, 0 FIFO drops and 0 event drops a port,
RING_COUNT 80 at each of the two reads, all 160 records equal to the model,
and the capture FIFOs at 6 of 8:

    tb_top: oscillator at -200.0 ppm, half period 20.004001 ns
    tb_top: 40 captures of port A, 40 of port B, RING_COUNT 80
    tb_monitors: tb_top.dut.capture_a.fifo.high_water high water 6 of 8 entries, 6 as the writer sees it, 0 writes while full
    tb: line_rate_64_slow_clocks_capture_upgrade passed in 946 s


The model tests pass (314 passed). Building the four long cases in
`test_case_builds` takes 37, 36 and 20 s for the two size cases and the lane
case, which adds about a minute to `make model-test` in CI.

## Not checked

The oscillator offset was not measured at the core, tracker or SDRAM clock.
That they follow it rests on the PLL model, which takes its output periods
from the measured reference. The bucket's 200 ppm changes no decision of the
capture case, whose bucket refills in 16.0 us of each 17 us. `line_rate_sizes`
at line rate still leaves most sizes short of all 16 start lanes (fewest 1),
which only `link_rate_sizes_lanes` covers, at link rate and on the shipping
image only. `tools/lane_sizes_case.py --check` is not in CI. The new unit
test ran on seed 1 only, and not on the netlist (`NETLIST=1`). The planted
FIFO fault fails four older core tests as well, so it does not show a fault
that only a stall from a queue that holds entries can find. Each top-level
case ran once, on seed 1. Of the cases that were not changed, only the eight
CI cases were rerun with this change's testbench (all passed).
