# Line rate with both link clocks slow

The release cases `line_rate_64` and `line_rate_jumbo` run their link clocks at
the nominal 600 Mb/s, or with the triangular drift of `drift_ppm` in other
cases, and place frames at exactly 10 Gb/s. The worst corner for the buffers
is a link clock held at its slow limit while the line runs fast. Two case keys
were added for it. `clock_ppm` holds a link clock off nominal by a constant
offset in the testbench (`tb/top/tb_link.sv`), and `line_ppm` makes the line
deliver its bytes faster in the model. `line_rate_64_slow_clocks` and
`line_rate_jumbo_slow_clocks` are the release cases with both link clocks at
-200 ppm and both lines at +100 ppm. The existing cases are unchanged.

Fills come from `tb/top/tb_monitors.sv`, which is bound into every
`async_fifo`, `capture_fifo` and `link_rx` and prints a high-water line per
buffer at the end of the run. A FIFO's fill is the difference of its binary
pointers, sampled on both clocks while neither side is clearing. The writer's
view subtracts the read pointer as the write side has synchronized it, which
is what the full flag compares, so it is the figure that decides a drop. The
lane deskew has no FIFO. Each lane passes a delay line of 3 words whose tap is
set once per training, and its high water is the largest tap in use.

All four runs took rtl/ from commit 4072fed (unchanged since d0d06a6) with the
IDDR71B model, testbench and model of this change, shipping image,
`tb/top/run.sh` with `JOBS=2` and `CASE_TIMEOUT=7200` on two pinned cores.
Every run matched the model (0 mismatches), with no error line, so no frame,
event or capture was dropped.

    tpa: port A: 5000 frames in 335.9 us, 14.8824 Mpps, 952.5 MB/s of frames
    tb_link a: 66096 words, drift 0 ppm, clock -200 ppm, bit 1.667000 ns, 0 clock stops
    tb_monitors: tb_top.dut.link_a.core.fifo.high_water high water 4 of 16 entries, 6 as the writer sees it, 0 writes while full
    tb_monitors: tb_top.dut.core_a.event_queue.high_water high water 1 of 16 entries, 2 as the writer sees it, 0 writes while full
    tb: line_rate_64_slow_clocks passed in 306 s

## High water against depth

Each cell gives the fill, then the writer's view, against the depth. The two
ports gave the same figures in every run.

| Buffer | Depth | `line_rate_64` | `line_rate_64_slow_clocks` | `line_rate_jumbo` | `line_rate_jumbo_slow_clocks` |
| --- | --- | --- | --- | --- | --- |
| Lane deskew, A and B (words) | 3 | 3 | 3 | 3 | 3 |
| Core-clock FIFO, A and B (words) | 16 | 4, 6 | 4, 6 | 4, 6 | 4, 6 |
| Event FIFO, A and B (events) | 16 | 1, 2 | 1, 2 | 1, 1 | 1, 1 |
| Capture FIFO, A and B (records) | 8 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |

| Run | Frame rate per port | Link bit time | Result | Time |
| --- | --- | --- | --- | --- |
| `line_rate_64` | 14.8810 Mpps | 1.666667 ns | passed | 306 s |
| `line_rate_64_slow_clocks` | 14.8824 Mpps | 1.667000 ns | passed | 306 s |
| `line_rate_jumbo` | 1,247.4 MB/s of frames | 1.666667 ns | passed | 511 s |
| `line_rate_jumbo_slow_clocks` | 1,247.5 MB/s of frames | 1.667000 ns | passed | 508 s |

The slow corner changes no fill. The core side reads one word per core clock,
93.75 MHz from the oscillator, against at most 80.36 million words a second
from the link, and the link slows down by 200 ppm, so the core-clock FIFO holds
only the words whose pointers are still crossing. The design notes derive 9
entries for the worst crossing, and the writer saw at most 6. The link's payload
capacity at -200 ppm is 1,285.5 MB/s against 1,249.6 MB/s of demand for
9,600-byte frames at +100 ppm, a margin of 2.8%. In the model no frame of
either case waits on the link behind the one before it. The deskew delay lines are full in all four runs, because the
lane skews of these cases reach 3 words (17.0 to 20.0 UI, from the random
default, and link A of both jumbo cases is at 19.96 UI, above the 19.1 UI
limit).

## Not checked

No capture class is selected in these cases, so the capture FIFOs stayed empty
and their high water at line rate is not measured here. The event FIFO's two
output slots in `core_port` are not counted. The block times of the model stay
nominal under `clock_ppm`, which no compared value of these cases depends on,
and the model refuses `clock_ppm` together with a capture rate limit for that
reason. Only the shipping image ran.
