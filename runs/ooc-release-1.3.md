# Units changed in release 1.3, out of context at 4/3 of their clocks

Release 1.3 changed four units: the link receiver (one slip for the measured
lane), the core's locator (the candidate passed over when another magic begins
4 to 12 bytes after it), the host (read-ahead flush and bursts across windows,
edge copies removed, `keep` on the bridges' per-port flip-flops) and the
capture port (`keep` on its configuration synchronizer). The SDRAM side's
registered select was run out of context at 133 MHz in
`runs/sdram-register-select.md`. Every run below took the RTL of commit
42961db, which equals that of 6ea92d7 (`git diff --stat 6ea92d7 42961db -- rtl`
is empty), from an exported tree, beside the release place and route (load
average 23 to 36 on 15 cores):

    flow/ooc.sh capture_port 125 <out> <seed> rtl/lib/sync_bit.sv rtl/capture/capture_fifo.sv rtl/capture/capture_port.sv
    flow/ooc.sh link_core 114 <out> <seed> rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/pulse_sync.sv \
      rtl/lib/handshake_sync.sv rtl/lib/async_fifo.sv rtl/link/link_lane.sv rtl/link/link_rx.sv \
      rtl/link/link_unpack.sv rtl/link/link_core.sv
    flow/ooc.sh core_port 125 <out> <seed> rtl/core/*.sv rtl/lib/*.sv
    flow/ooc.sh host_top 83 <out> <seed> rtl/lib/*.sv rtl/host/*.sv

`flow/ooc.sh` applies one frequency to every clock of the unit. Every run
ended with "Program finished normally". Figures are nextpnr's achieved MHz
after routing.

| Unit | Target | Seed | Clock of the target | Other clocks | TRELLIS_COMB / FF |
| --- | --- | --- | --- | --- | --- |
| capture_port | 125 (4/3 of the core clock) | 1 | core 139.35 | SDRAM 251.38 | 1,953 / 1,207 |
| capture_port | 125 | 2 | core 138.03 | SDRAM 259.47 | 1,953 / 1,207 |
| link_core | 114 (4/3 of the word clock) | 3 | word 117.95 | core 169.66, register bus 93.40 | 12,870 / 8,101 |
| link_core | 114 | 4 | word 120.00 | core 158.40, register bus 96.48 | 12,870 / 8,101 |
| core_port | 125 | 1 | core 174.76 | | 6,570 / 8,280 |
| core_port | 125 | 2 | core 164.69 | | 6,570 / 8,280 |
| host_top | 83 (4/3 of SCK) | 1 | SCK 108.55 | register bus 95.33, core 128.83, tracker 170.15, SDRAM 154.94, link A 134.14, link B 156.69 | 2,910 / 3,457 |
| host_top | 83 | 2 | SCK 107.25 | register bus 98.95, core 129.02, tracker 178.51, SDRAM 144.65, link A 124.05, link B 133.08 | 2,910 / 3,457 |

The register-bus clock of `link_core` is judged against its own 4/3 target,
66.7 MHz, and passes; nextpnr prints it as a miss of 114 MHz because the
script applies one frequency to every clock.

Seeds 1 and 2 of `link_core` on the same link RTL (commit 80699ab) gave a word
clock of 112.84 and 118.22 MHz (`runs/link-area.md`), and the receiver before
the change gave 113.56 and 114.06 on the same seeds. Of four seeds, seed 1
misses 114 MHz by 1.0%, as it missed by 0.4% before the change. The full
device's link word clocks are in `runs/release-1.3.md`.

The core figures equal those of `runs/v2-chance-match.md` to the hundredth of
a MHz, so the `keep` attributes, which the core does not use, changed nothing
there. The capture port gave 131.72 and 132.05 MHz before the `keep` on its
synchronizer (`runs/ooc-capture-port-burst.md`); the host gave SCK 105.60 and
108.48 MHz at 11f30d2 before its `keep` (`runs/host-read-ahead.md`).

Worst paths:

```
capture_port s1: capture_fifo_drop ... CCU2C carry into the drop count   2.68 ns logic, 4.49 ns routing
link_core s3:    unpack.word_nonzero -> ...                              1.71 ns logic, 6.77 ns routing
link_core s4:    unpack.word_nonzero -> ...                              2.12 ns logic, 6.21 ns routing
core_port s1:    event_queue.wr_gray -> ...                              1.29 ns logic, 4.43 ns routing
core_port s2:    locator.s3 -> ...                                       1.65 ns logic, 4.42 ns routing
host_top s1, s2: qspi.count_sync.chain -> ... (SCK)                      3.08 ns logic, 6.13 and 6.24 ns routing
```

## Not checked

Hold is not judged out of context (`flow/ooc.sh` passes
`--timing-allow-fail`), and one frequency on every clock does not check the
clocks' real relations. Seeds 3 and 4 of the capture port, core and host were
not run. The link's word clock was not brought above 114 MHz on seed 1.
