# Capture bursts at line rate

## Cause

A burst of 8 errored 64-byte frames at 14.88 Mpps lost its last four records
at the top level as counted FIFO drops, although the token bucket had passed
them and the record FIFO was empty. The frame store in `capture_port` was indexed by
frame number modulo 32, 16 entries a frame, so every frame took a slot however
short it was. 64-byte frames arrive one every 6.3 core cycles, so frame 32 + k
overwrote frame k about 202 cycles after it. A copy takes 42 cycles, and the
jobs behind the fourth or fifth copy found their slot reused and were dropped as
stale. The record FIFO (8 records a port) and the SDRAM side (2.22 million
records a second written back to back) were not involved.

## Fix

The store is now a ring of 512 core words (`STORE_WORDS`, still 4 DP16KD a
port). A frame takes only the words it fills, at most its first nine, so the
store advances by at most one word a core cycle at any frame size. Each frame's
start address, start lane and byte count are kept in 32 entries of LUT RAM and
copied into the job when the limiter passes it. They are rewritten with
every word of the frame, so a frame cut without an end word still has its
start and byte count. A job is stale when the store
has taken 512 words since its frame's first word. The worst job of a full queue
is copied within 409 cycles of its frame's start (9 + 22 + 8 × 42 + 42), so the
store keeps 103 words in hand. No block RAM is added. Both images keep 133 and
181 DP16KD. The reference model needed no change, because it already passes
every record that the bucket allows. `cd model && python3 -m pytest -q tests`
gave 164 passed.

The first build of the fix missed 125 MHz out of context (121.79 and 119.72
MHz). Yosys had put an address compare and a 128-bit bypass register on the
store's read port to give read-before-write across the two ports, and the new
read address adder sat in front of it. The store is now marked `no_rw_check`,
because a read that meets a write is either past the frame's last stored word,
where every byte is masked, or of a stale job. That gave 137.57 and 125.60 MHz.
The read address is now also registered a step ahead of the copy.

## Runs

Top level, `OUT=build/capburst/tb JOBS=2 bash tb/top/run.sh
tests/cases/capture_burst.yaml` with the other capture cases, run through a copy
of the script pinned to two cores. The before run took the RTL of 4072fed
(`RTL_FROM=HEAD`) and the testbench of the working tree, so the case was
seen to fail on the old store.

```
    MISMATCH /captures/end/A: 8 entries, expected 16
    MISMATCH /counters/end/A/capture_fifo_drops: 8 (0x8), expected 0 (0x0)
    MISMATCH /ring/bursts/count: 16 (0x10), expected 32 (0x20)
tb: capture_burst FAILED in 208 s (tpa: 46 mismatches)
```

| Case `capture_burst`, each port | Before (4072fed) | After |
|---|---|---|
| capture requests | 16 | 16 |
| rate drops | 0 | 0 |
| FIFO drops | 8 | 0 |
| records in the ring | 8 (4 of 8 a burst) | 16 |
| mismatches with the model, both ports | 46 | 0 |

| Top-level case | Result after the fix | Time (s) |
|---|---|---|
| capture_burst | passed, 0 mismatches | 287 |
| capture_rate | passed | 272 |
| ring_stop | passed | 287 |
| ring_overwrite | passed | 250 |
| frame_errors | passed | 134 |

Capture unit testbench, `CAPTURE_TB_OUT=build/capburst/unit bash tb/unit/capture/run.sh`:
27 passed, 0 failed. The burst tests now drive both ports at once at 500,000
records a second each, and `burst_64_long` and `store_overrun` are new. The
before column is the same testbench built with the `capture_port.sv` of
4072fed. Frame results arrive 12 core cycles after the frame's end in this
testbench, against 21 in the core, which is why it kept 5 of 8 where the top
level kept 4.

| Unit test | Before (4072fed) | After |
|---|---|---|
| burst_64, records a port | 5 of 8, 3 FIFO drops, failed | 8 of 8, passed |
| burst_128, records a port | 8 of 8, passed | 8 of 8, passed |
| burst_64_long (64 errored frames), records a port | 7 of 10, 3 FIFO drops, failed | 10 of 10, passed |
| tiny_frames (one-byte frames, one a word) | 0 of 8, 8 FIFO drops, failed | 8 of 8, passed |
| store_overrun (FIFO held full, store turned over) | 9 drops, 8 whole records, passed | the same, passed |
| fifo_full | 13 drops, passed | 13 drops, passed |

`store_overrun` passes on both designs because both drop a job whose frame
has gone. It checks the new staleness rule, and fails with `job_stale` tied to
0 in a copy of the new `capture_port.sv`:

```
store_overrun: requests 17, FIFO drops 0
FAIL store_overrun: 0 FIFO drops, expected the 9 waiting jobs
FAIL store_overrun: port 0 frame 8 word 8: 29364350, expected 3845525f
FAIL store_overrun: 17 records after the stall, expected 8
```

Out of context, `flow/ooc.sh capture_port 125 build/capburst/<run> <seed>
rtl/lib/sync_bit.sv rtl/capture/capture_fifo.sv rtl/capture/capture_port.sv`.

```
Info: Max frequency for clock  'clk_core': 140.71 MHz (PASS at 125.00 MHz)   (seed 1)
Info: Max frequency for clock  'clk_core': 145.60 MHz (PASS at 125.00 MHz)   (seed 2)
Info: Max frequency for clock  'clk_core': 136.82 MHz (PASS at 125.00 MHz)   (seed 3)
```

| Design | Seed 1 clk_core (MHz) | Seed 2 clk_core (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| 32-frame store, d0d06a6 | 136.13 | 135.45 | 2,014 (8-job queue run) | 1,434 (same) | 5 |
| word store | 121.79 | 119.72 | 2,100 | 1,459 | 5 |
| word store, `no_rw_check` | 137.57 | 125.60 | 1,962 | 1,192 | 5 |
| word store, registered read address | 140.71 | 145.60 | 1,953 | 1,205 | 5 |

The first row is taken from `runs/ooc-capture-port-burst.md`, whose resource
figures come from the run before d0d06a6. The resource columns are seed 1.
The worst path of the last design runs 7.11 ns from `res_valid` through the
accept decision to the job queue's write enable. `capture_memctl` and
`capture_sdram` did not change and were not rerun.

## Not checked

Hold was not reported by the script. Seed 3 was run only on the last design.
The full device was
not placed and routed with the new store. The top-level runs built the
working tree, which held other uncommitted RTL edits in the core, link, tracker
and host units. `make mutants` was not run. Row 3 of the planted-fault table
names line 143 of `capture_port.sv`, which the new store moved to line 159, so
that row no longer holds its line.
