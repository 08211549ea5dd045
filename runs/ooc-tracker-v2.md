# Out-of-context timing of the tracker with latency_bad and the 33-bit transit difference

`tracker_port` of the upgrade image at commit c7e534a of the version 2 work
(latency_ok from the event's latency_bad, the transit difference widened to 33
bits, its sign from bit 32) was timed alone at 100 MHz, 4/3 of the 75 MHz
tracker clock, on seeds 1 to 3 side by side:

    flow/ooc.sh tracker_port 100 build/ooc-track/u1-s<seed> <seed> rtl/tracker/tracker_pkg.sv rtl/tracker/tracker_update.sv rtl/tracker/tracker_port.sv -GUPGRADE=1

| Seed | clk_track, release 1.0 (MHz) | clk_track, version 2 (MHz) | Result |
|---|---|---|---|
| 1 | 105.45 | 104.09 | pass |
| 2 | 103.30 | 114.97 | pass |
| 3 | not recorded | 114.81 | pass |

The release 1.0 column is the upgrade image of ooc-tracker-registered-address.
Every seed meets 100 MHz, the worst with 4.1% of margin. The shipping image,
whose tracker is smaller, was not rerun. Hold is not reported by the
out-of-context run.
Utilisation (seed 1): 7,878 TRELLIS_COMB, 6,263 TRELLIS_FF, 84 DP16KD, against 7,897, 6,258 and 84 in release 1.0.
