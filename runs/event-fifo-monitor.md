# Event FIFO monitor at power-up

Since `event_write` in `core_port` became a register (commit 041b69e), the
high-water monitor of port A's event FIFO printed one write while full in
every top-level case, even where the FIFO never held more than one entry.
EVENT_DROPS read 0 and matched the model in each case.

## Trace

A copy of `tb/top/tb_monitors.sv` that printed every counted write with its
signals was built on its own and run on `smoke` (shipping image, seed 1,
`OUT=build/tb-trace`). It printed one line for the whole case:

    TRACE tb_top.dut.core_a.event_queue.high_water write while full at 820000: try 1 full 1 ok 0 rd_ok 0 wr_rst 1 wr_bin 21 rd_at_wr 0
    tb_monitors: tb_top.dut.core_a.event_queue.high_water high water 1 of 16 entries, 1 as the writer sees it, 1 writes while full

The write was counted on the core clock edge at 820 ns, at power-up, with
`rst_core` asserted. The write pointer still held a random value (21), so the
asynchronous reset had not yet acted on the FIFO. The reset branch of
`event_write` clears it on every core edge while `rst_core` is high, so a 1 at
that edge can only be the simulator's random start value
(`--x-initial unique`), and 820 ns is the first core edge. The FIFO's clear
held `wr_ready` low, so `wr_full` was set. Port B's register started at 0 on
seed 1, which is why only port A printed it.

The design drops nothing at that edge. `event_drop` is set there too, but the
counter bank that would count it is held in reset by the same `rst_core`.
On the device the register starts at its reset value, 0, so the edge does not arise there.

## Fix

The monitor now skips edges on which the write side is in reset. It takes
`wr_rst` from both bound FIFO types (`async_fifo` and `capture_fifo`), and its
final line gives the time of the first counted write when there is one. A write
refused while the FIFO is cleared by the other side (`wr_ready` low, `wr_rst`
low) is still counted, because the design drops and counts that event. No RTL
was changed.

## Runs

The run before the change took commit fb1eaad as it stands. Every run after
it took this change's testbenches on the image each case names, seed 1, with
the model compiled at `-O2` (record "CI time of the retrain case").

| Case | Port A event FIFO before | After |
| --- | --- | --- |
| `smoke` | 1 write while full (trace above) | not rerun |
| `resets` | not run before | 450 on each port, equal to EVENT_DROPS |
| `retrain` | 1 write while full, high water 1 | 0, high water 1 |
| `line_rate_sizes` | 1 write while full, high water 1 (record "Line rate at every frame size") | 0, high water 1, 2 as the writer sees it |
| `stalls` (upgrade) | not run before | 0, high water 1, 2 as the writer sees it |

Apart from the event FIFOs in `resets`, every FIFO of both ports read 0
writes while full in these runs after the change. From the `retrain` run after the change:

    tb_monitors: tb_top.dut.core_a.event_queue.high_water high water 1 of 16 entries, 1 as the writer sees it, 0 writes while full
    tb_monitors: tb_top.dut.core_b.event_queue.high_water high water 1 of 16 entries, 1 as the writer sees it, 0 writes while full

Writes refused outside a reset are still counted. In `resets`, whose tracker
wipe fills the event FIFOs by design, each port's monitor counted 450 writes
while full, and each port's EVENT_DROPS read 450 and matched the model:

    tb_monitors: tb_top.dut.core_a.event_queue.high_water high water 16 of 16 entries, 16 as the writer sees it, 450 writes while full, the first at 457129333
    tb_monitors: tb_top.dut.core_b.event_queue.high_water high water 16 of 16 entries, 16 as the writer sees it, 450 writes while full, the first at 457129333
    tb: resets passed in 376 s

## Not checked

The monitor prints and does not fail a case, so the fix was judged by its
lines, not by a pass or fail. Only seed 1 was traced, and `resets` was not run
before the fix, so its port A count before it is not known. The five other CI
cases also read 0 writes while full on port A's event FIFO after the change.
The rest of the full list was not rerun with the new monitor.
