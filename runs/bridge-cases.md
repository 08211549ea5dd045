# Stream-bridge cases on the RTL

The four stream-bridge cases with a `disturb` key
(`tests/cases/tracker/register_bus_reset_mid_request`,
`request_after_reset_seen_late`, `request_not_replayed_after_reset` and
`stale_ack_after_reset`) had only ever run on the Python reference model, which
ignores the reset. They now run on the RTL in `tb/unit/host/bridge_tb.sv`, which
holds `host_stream`, a `tracker_port` for each port and the reset chains that
`clocks` and `host_top` put in front of them. The register bus runs at 50 MHz and
the tracker clock at 75 MHz, locked 2:3 as the system PLL makes them. The runner
`tb/unit/host/bridge_cases.py` compares every record read with the case's
`expect` and with the tracker reference model (`tb/unit/tracker/tracker_ref.py`),
and `tb/unit/host/run.sh` runs it for both images, so `make unit` includes it.

The harness drives register-bus transfers straight into `host_stream`. The
quad-SPI target and `host_master` are left out, and so is `host_bridge`, because
`host_top` sends the stream window (0x2000 to 0x21FF) to `host_stream` alone and
`host_bridge` serves only the link, counter and capture windows. Events are
offered at the tracker's event port and each is taken before the next step, so
the event FIFO of `core_port` is not needed and no event is in flight at a reset.

## Placing the reset

The models guide defines `at: request` as a reset asserted before the tracker
takes the request and `at: reply` as one asserted after the tracker has raised
`ack`. A request point is placed from outside exactly, as an offset from the
rising edge that samples the STREAM_CMD write. A reply point cannot be placed
from outside, because `ack` is internal to `host_stream`, so the harness waits
for `ack` to rise and adds the offset. Each disturbance is swept over these
trials, and every offset is 0.5 ns off the grid of both clocks:

| Disturbance | Offsets (ns) | Widths | Tracker clock phase | Trials |
|---|---|---|---|---|
| tracker reset at request | −39.5 to +24.5, step 4 | 1 ns, 1 µs | 0, 5 ns | 68 |
| register-bus reset at request | +0.5 to +24.5, step 2 | 1 ns, 1 µs | 0, 5 ns | 52 |
| tracker reset at reply | +0.5 to +60.5, step 4 | 1 ns, 1 µs | 0, 5 ns | 64 |

A negative request offset is the case "asserted just before a read-and-clear
is written, while the register side still sees the tracker ready". Every trial
asserts that it met its point (the command was accepted and the tracker half had
not taken it, or `ack` was high), and the runner fails a case when a sub-point
below is never reached. Throughout every trial the harness also checks that the
register side takes only the `ack` of its own request, that the tracker half
never takes a request twice or after `req` has fallen, and that `req` and the
seen `ack` are low while the register side is idle.

The host polls STREAM_STATUS until busy clears before every command and after
it, and starts the next step 1 µs after the reset is released. That is about
the shortest time in which a quad-SPI host can release the reset through
CONTROL, read STATUS and write STREAM_CMD.

## Results

Run on `rtl/` of commit 4072fed (exported with `git archive`), image `UPGRADE=0`:

```
pass head/u0/register_bus_reset_mid_request (52 trials; 52 ended 0)
pass head/u0/request_after_reset_seen_late (68 trials; 68 ended 6)
pass head/u0/request_not_replayed_after_reset (64 trials; 48 ended 2, 16 ended 6)
pass head/u0/stale_ack_after_reset (64 trials; 48 ended 2, 16 ended 6)
counts 4 0
```

The disturbed step ends with STREAM_STATUS 2 (done), 6 (done with the error
bit, after the 1.31 ms timeout) or 0 (cleared by the register-bus reset). The
`UPGRADE=1` run gives the same lines. `tb/unit/host/run.sh` on the working tree
(with uncommitted Icarus rewrites in `rtl/tracker`) gave 78 passed, 0 failed in
3 min 54 s: 31 and 31 of `host_tb`, 4 and 4 cases and 4 and 4 planted checks.

| Sub-point reached (trials, `UPGRADE=0`) | bus reset, request | tracker reset, request | tracker reset, reply (each case) |
|---|---|---|---|
| written after the reset, tracker still seen ready | | 40 | |
| `req` raised, not yet in the tracker half's flops | 12 | 8 | |
| `req` in the tracker half's first flop | 28 | 12 | |
| `req` seen by the tracker half, not yet taken | 12 | 8 | |
| `ack` raised, not yet in the register side's flops | | | 16 |
| `ack` in the register side's first flop | | | 20 |
| `ack` in the second flop, access open | | | 20 |
| access closed, `ack` still raised | | | 8 |
| access ended by the timeout | | 68 | 16 |
| `req` still raised when the tracker half left reset | | 68 | 16 |

A tracker reset that the register side has not yet seen always meets `req` in
the tracker half's WAIT_LOW state, so in all 68 trials of
`request_after_reset_seen_late` the tracker half never took the request and the
access ended by the timeout. The case's "may take the request" is not reached
on this RTL. In the reply trials the `ack` is lost when the reset comes before
the register side's first flop samples it, and those 16 trials end by the
timeout with `req` still high when the tracker leaves reset. No trial ran an
operation twice.

## Planted wrong expectation

A copy of `stale_ack_after_reset.yaml` in the build folder expected
`frames: 2` for stream 1 at the end. The runner failed it:

```
FAIL stale_ack_after_reset (64 trials; 48 ended 2, 16 ended 6)
     offset +0.5 ns, width 1 ns, phase 0 ns: final read of stream 1: frames is 1, case expects 2
counts 0 1
```

with exit status 1. `run.sh` repeats this on every run with `--plant`, which
raises the first final expectation of each case by one and counts the case as
passed only when that expectation is reported as missed.

## Variants of host_stream

To see whether the harness finds the faults that the model found, each model
variant was rebuilt as a copy of `host_stream.sv` in the build folder with one
decision undone, and all four cases were run on it (`UPGRADE=0`).

| Variant | Change | Result |
|---|---|---|
| `req` flops reset to low | `req_sync` RESET_VALUE 0 | caught in `request_not_replayed_after_reset` and `stale_ack_after_reset`, 16 of 64 trials each: "tracker half took request 1 a second time" |
| tracker half kept through a register-bus reset | `half_reset_sync` without `rst_reg` | caught in `register_bus_reset_mid_request`, 40 of 52 trials: "took request 1 after req fell", then a seen `ack` while idle |
| handshake closed on the second `ack` flop alone | CLOSING ignores `ack_meta` | not caught, see below |
| access ended at the first sight of the tracker's reset | BUSY also ends when ready is seen low | not caught, the WAIT_LOW rule alone keeps the request from being taken |

The case expectations alone miss both caught variants. In the RTL a tracker
reset wipes every record, and the replayed read-and-clear waits for the wipe
and then runs ahead of the next event, because host operations take the slot
before events. The frames counts the cases expect therefore come out right, and
only the handshake checks and the reference comparison of the disturbed reply
fail.

The exact point of `stale_ack_after_reset`, an `ack` still in the register
side's synchronizer when the access ends by the timeout, cannot be reached with
the design's timeout. An `ack` leaves the two flops in two register-bus cycles,
and a running tracker answers within 4,096 register-bus cycles against the
65,536 of the timeout. To reach it, both `host_stream` and the second-flop
variant were also built with TIMEOUT 29, so that the timeout falls in the cycle
in which the first flop takes the snapshot's `ack`. The second-flop variant let
the stale `ack` into the idle state at the disturbed step in 48 of the 64 trials
(the other 16 lost the `ack` to the reset) and at a later step in all 64, and
`host_stream` did so in none.
Both builds fail the case anyway, because at that timeout every later operation
times out and takes the `ack` of the request before it ("register side took
the ack of request 2 for request 3"), which is the model's early-timeout fault.

## Before and after

| Item | Before | After |
|---|---|---|
| Stream-bridge cases applied to the RTL | 0 of 4 | 4 of 4 pass, 248 trials per image |
| `tb/unit/host/run.sh` | 62 passed | 78 passed, 0 failed |
| Time of `tb/unit/host/run.sh` | not measured | 3 min 54 s, 2 jobs |

## Not checked

- Metastability. A flop takes the old or the new value at its edge, and no
  reset edge lands on a clock edge.
- The point of `stale_ack_after_reset` with the design's own timeout, which is
  unreachable as shown above.
- The quad-SPI path, `host_master` and the STATUS register through which a host
  would see the tracker reset. The 1 µs gap after a release stands for them.
- A command written in the first register-bus cycle after a reset ends. Such a
  command is refused with the error bit while the tracker half is not yet ready,
  which the specification allows, and no case expects it.
- Port B. Every case names no port, so every operation goes to port A, and the
  harness only checks that port B takes none.
- The event FIFO and events in flight at a reset.

Commands (in `build/bridgecases`, sources from the export of 4072fed):

```
verilator --binary --timing --timescale-override 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY --top-module bridge_tb -GUPGRADE=0 -Mdir obj_head_u0 -o bridge_tb <sources>
python3 tb/unit/host/bridge_cases.py --simulator obj_head_u0/bridge_tb --upgrade 0 \
  --work head_u0 --label head/u0/ tests/cases/tracker/<the four cases>.yaml
HOST_TB_OUT=build/bridgecases/host bash tb/unit/host/run.sh
```
