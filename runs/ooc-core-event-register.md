# Out-of-context timing of core_port with the event write registered

The full-device runs of the second signature version (pnr-signature-v2) missed
the core clock on upgrade seed 1 through the path from the result register
through the class compare, the event FIFO's write enable and the counters'
drop flag into the FIFO's write pointer. `core_port` now registers the event
and its write one cycle before the FIFO, so the write enable starts at a
flip-flop and the drop flag is the AND of that flip-flop and the FIFO's full
flag. `core_port` of the working tree after commit 054adc9 with that change
was timed alone at 125 MHz, 4/3 of the 93.76 MHz core clock:

    flow/ooc.sh core_port 125 build/ooc-core-evreg/s<seed> <seed> rtl/core/*.sv rtl/lib/*.sv

| Seed | clk_core, version 2 (MHz, ooc-core-v2) | clk_core, event registered (MHz) | clk_track (MHz) | Result |
|---|---|---|---|---|
| 1 | 176.06 | 179.60 | 212.00 | pass |
| 2 | 126.41 | 172.74 | 192.05 | pass |
| 3 | 138.14 | 169.38 | 228.10 | pass |

No event path is the worst on any seed. The worst core paths are now in the
locator and the classifier:

    seed 1  Source locator.s1_TRELLIS_FF_Q_113.Q  ->  locator.s2_magic_TRELLIS_FF_Q_8.DI       5.57 ns
    seed 2  Source locator.s3_accept_TRELLIS_FF_Q_2.Q  ->  locator.s4_select_TRELLIS_FF_Q_13.LSR  5.79 ns
    seed 3  Source meta_TRELLIS_FF_Q_117.Q  ->  result_TRELLIS_FF_Q.LSR                    5.90 ns

Utilisation: 6,408 TRELLIS_COMB (6,409 before), 8,268 TRELLIS_FF (8,162
before, the 106 bits of the registered event and its write), 118 TRELLIS_RAMW.
Hold is not reported by the out-of-context run. The core unit test passed 29
of 29 with the change.
