# Event write timing check in the core unit test

Since commit 041b69e, `core_port` registers the track event and its write one
cycle ahead of the event FIFO. The core testbench compared only the events that
leave the FIFO in the tracker clock, in order, so a write at the result edge
and a write one edge later looked the same to it, and EVENT_DROPS was only
bounded by the number of missing events. The testbench of commit 78c942c
passes 19 of 19 tests on a copy of `core_port.sv` that takes the event write
and its fields straight from the result, the form before 041b69e.

`tb/unit/core/core_tb.sv` now watches the event FIFO's write port in the core
clock through `dut.event_queue` and `dut.counters`. At every core edge outside
a core reset it requires:

- `wr_en` set exactly when `result_valid` was set with class good at the edge
  before, and clear otherwise,
- `wr_data` equal to the event that the track event table and the latency
  rules of the specification give from that result,
- the counters' `event_drop` equal to `wr_en && wr_full`,
- and, at every counter check, EVENT_DROPS (index 11) equal to the number of
  writes into a full FIFO since the last core reset.

A mismatch goes through `fail` and fails the test that is running. A last
test, `event_write`, fails when any mismatch was seen, or when no write or no
write into a full FIFO was seen. `run.sh` takes `CORE_PORT_FILE` to build every
step from another `core_port.sv`. The netlist build (`NETLIST=1`) has no FIFO
hierarchy, so it leaves the check out and prints `test event_write not run`.

## Runs

Every run used seed 1, the RTL of commit 78c942c (no change under `rtl/`) and
`BUILD_DIR=build/evcheck`, under `taskset -c 13,14`:

    BUILD_DIR=build/evcheck bash tb/unit/core/run.sh
    BUILD_DIR=build/evcheck CORE_PORT_FILE=build/evcheck/unregistered/core_port.sv bash tb/unit/core/run.sh

The copies under `build/evcheck` differ from `rtl/core/core_port.sv` only as
named in the first column. The 78c942c testbench on the unregistered copy was
built and run by hand with the same Verilator options, without lint or planted
faults.

| core_port.sv | Testbench | run.sh tally | Failing | `event_write` line |
| --- | --- | --- | --- | --- |
| rtl/ | 78c942c | 29 passed, 0 failed | none | not in that testbench |
| rtl/ | with the check | 30 passed, 0 failed | none | 12838 event writes, 37 into a full FIFO, 0 mismatches |
| unregistered write and fields | 78c942c | 19 of 19 tests passed | none | not in that testbench |
| unregistered write and fields | with the check | 13 passed, 17 failed | 16 of 19 tests and `event_write` | 12839 event writes, 36 into a full FIFO, 25677 mismatches |
| `latency_bad` by the version 1 rule | with the check | 26 passed, 4 failed | lint, `latency_edges`, `mixed_versions`, `event_write` | 190 mismatches |
| `event_drop = event_full` | with the check | 10 passed, 20 failed | all 20 tests | 230 mismatches |

From the unregistered run, where every write comes one edge early:

    test offsets
        FAIL offsets: event write 1, expected 0 from the result one edge earlier (edge 53)
        FAIL offsets: event write 0, expected 1 from the result one edge earlier (edge 54)
    test event_write
        456471 core edges checked, 12839 event writes, 36 into a full FIFO, 25677 mismatches
        FAIL event_write: 25677 mismatches in the tests above (edge 456580)

The three tests that still pass there (`same_word_candidates`, `errors`,
`tiny_frames`) send no good frame. The other two copies show the field and
drop comparisons failing:

    FAIL latency_edges: event offered stream 200 seq a8449e45 latency 80000000 bad 1 length 92 epoch 0003, from the result stream 200 seq a8449e45 latency 80000000 bad 0 length 92 epoch 0003 (edge 334044)
    FAIL tracker_reset: event drop flag 1 with write 0 and full 1 (edge 100713)
    FAIL event_write: event_drops reads 201, 37 writes into a full FIFO since the core reset (edge 456758)

With `NETLIST=1` the real RTL gave 31 passed, 0 failed, the netlist part 19
passed, 0 failed.

## Not checked

Only seed 1 was run. Every write into a full FIFO fell in `tracker_reset`
(every other test reports 0 drops), where the FIFO shows full because its
write side is held during the clear after the tracker reset. No test fills the
16 entries, so a write against a full flag from the pointer compare was not
seen. The lint failure of the `latency_bad` copy is its unused `latency_bad`
net, not the check. A first run of the unregistered copy under another file
name failed lint on the file name alone, and the figures above come from the
rerun as `core_port.sv`. The last change to the testbench, the wording of the
netlist's `not run` line, came after the planted runs and the `NETLIST=1` run.
The final `run.sh` (30 passed, 0 failed) used it, and the netlist build was
checked with it only by `+only=event_write`.
