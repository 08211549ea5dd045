# LANE_TAP rule and eye cases on the 34-tap eye

The release run of the top-level cases at e0c25bc (RTL as b2aa05c, the
per-lane ALIGN and the IDDR71B setup and hold in every build) failed four cases
on the model's LANE_TAP rule so far and three eye cases. Since bb6dab7 the simulated
eye is 846.7 ps (33.9 taps), where the rule and the eye cases were written for
about 1,266.7 ps (50 taps).

    bad_signature: MISMATCH /links/end/A/lane_tap/17: tap 64 with 10 ps of lane delay lies 58 ps from the link's trained phase, and in no eye cut short by the delay line's end
    lane_skew:     MISMATCH /links/end/A/lane_tap/5: tap 53 with 166 ps of lane delay lies -53 ps from the link's trained phase, ...
    jumbo:         MISMATCH /links/end/B/lane_tap/10: tap 58 with 41 ps of lane delay lies -52 ps from the link's trained phase, ...
    line_rate_64:  MISMATCH /links/end/A/lane_tap/2: tap 62 with 48 ps of lane delay lies 54 ps from the link's trained phase, ...
    eye_tap_high:  MISMATCH /eye/tap_high: trained tap 82, the case needs 83 to 93
    eye_tap_low:   MISMATCH /eye/tap_low: trained tap 90, the case needs 24 to 34 (and 23 more, the 40 frames after the measurement lost)
    eye_jitter:    MISMATCH /links/end/A/crc_errors: 99 (0x63), expected 0 (0x0) (and 27 more)

The rule allowed 2 taps between a lane's trained phase and the link's, and
eyes of 36 to 60 taps. Across the 918 lanes of the first 51 links of the run,
the offsets spread from -53 to +58 ps.

`eye_tap_high` puts every lane of link B at 1,175 ps, an eye clean from tap
63.2 to 97.1 (centre 80.1). Tap 64 lies inside it, so the lanes align there and
train near tap 80, below the case's 83 to 93. `eye_tap_low` puts link A at
975 ps, clean from tap 4.5 to 38.4 and from 71.2 to 105.1. Neither 64 nor 48
lies in a copy, tap 80 comes before 32, and the lanes train in the upper copy at
tap 90. That retrain took 317.9 us after the measurement's end (295.5 us), so
the port came back 613 us after the start, past the case's 600 us, and the
40 frames of the last step went out with the link down.

`eye_jitter` gives lane 7 of link A 100 ps rms of edge jitter. The measurement
ran (window 52 to 65 at a dwell of 8), and after its return lane 7 trained at
tap 65, the top of that window, and 99 CRC errors followed.
`memtest_ring` later failed the same way (lane 11 of link A, 57 ps).

## LANE_TAP rule

SCAN judges four headers at each tap. In the 200 ps (8 taps) of random level
beside each edge of the clean eye, header bit 0 is misread with chance 1/8 and
bit 1 with 1/4, so such a tap passes with chance 0.1797, and 0.0618 in the next
200 ps. The widest run grows by k taps at an edge with chance 0.18^k, and the
trained tap (run start plus half the width) moves by half the difference.
`python3 -m tpa.scan` sums this over every tap phase:

    scan: a lane beyond 2.0 taps of its link's mean with chance 2.11e-03
    scan: a lane beyond 3.5 taps of its link's mean with chance 8.16e-06
    scan: a lane beyond 4.0 taps of its link's mean with chance 2.09e-06
    scan: a whole eye more than 8 taps above its clean taps with chance 1.43e-06
    scan: trained tap less eye centre 8.5 ps on average

A full run checks 3,330 lanes (185 links), so 4 taps keeps a false miss to
under 1% of full runs, where 3.5 taps would give 2.7%. The rule is now 4 taps
and whole eyes of 33 to 42 taps. The 2-tap rule predicts 2.1e-3 a lane, about
2 of the 918 lanes above, and the run showed 4. A Monte Carlo of the
testbench's waveform and the IDDR71B model (scratch script) gave the same
0.18 and 2.2e-3. The model test moves one lane by 4 taps (passes) and by 5
taps (miss, `tap 72 with 16 ps of lane delay lies 120 ps from the link's
trained phase`).

Regenerated expected.json against the release run's observed.json, 73 cases
(`tpa gen`, then `tpa compare`, under build/):

| Case | Release verdict | New rule |
| --- | --- | --- |
| bad_signature, jumbo, lane_skew, line_rate_64, memtest_ring | failed, LANE_TAP only | pass |
| eye_tap_high, eye_tap_low | failed | case changed, run again below |
| eye_jitter | failed | fails, unchanged (28 mismatches) |
| the other 65 | passed | pass |

## Eye tap cases

A lane aligns at the first of taps 64, 48, 80 and 32 that its eye holds, so
eye centres reach from 30.2 to 96.9 taps. A candidate in the 8 taps of random
level beside another copy of the eye aligns there by chance in about 3% of
trainings (scratch simulation of ALIGN, 16 headers over 384; 3e-4 one zone
further). Every candidate is clean inside or more than 8 taps outside both
copies only for centres 88.9 to 89.7 (via tap 80) at the top, and above 31.1
(via tap 48) at the bottom. `eye_tap_high` now puts link B at 945 ps (centre
89.3), `eye_tap_low` link A at 710 ps (centre 32.1). The ranges are the centre
less 3.7 and plus 4.3 taps. Each port stays out of service 1,300 us (296 us of
measurement and 1 ms of return). The new ranges fail on the release run's
taps (`trained tap 82, the case needs 86 to 93`, `trained tap 90, the case
needs 29 to 36`).

| Case | Trained tap | Windows | Return | Result |
| --- | --- | --- | --- | --- |
| eye_tap_high | 91 (lanes 90 to 92) | 73 to 106, second 6 to 39 | 311.5 us | passed, 216 s |
| eye_tap_low | 33 (lanes 33 to 34) | 16 to 48, second 82 to 115 | 248.5 us | passed, 220 s |

## Jitter

The testbench cuts its Gaussian jitter at four sigma, so 100 ps rms spans
800 ps, 3.2 times the 250 ps of front-end jitter in the design notes' eye
budget, and leaves about 47 ps of the 846.7 ps eye free of errors. Inside the
eye a tap then fails four headers now and then, the widest run is split, and
its middle can lie near the edge of the 14-tap window that a dwell of 8
finds. With the four-header pass chance and block CRC rate from the waveform
model, the trained tap has a block error rate above 1e-3 in 33% of trainings
at 100 ps rms, 4% at 87, 0.1% at 75 and none in 4,000 at 62 or 31. Copies of
`eye_jitter` with jitter seeds 1 and 2 passed and seed 4 failed with 2 CRC
errors at tap 57, inside the window. The pass on bb6dab7 was most likely the draw, since a longer ALIGN shifts which jitter draws meet the scan. The case is
beyond the budget, and no SCAN weakness shows inside it.

`eye_jitter_budget` gives 31 ps rms (248 ps). Its port stays out of service
1,600 us (582 us and 1 ms).

| Jitter, seed | Window at dwell 8 | Trained, after return | CRC errors | Result |
| --- | --- | --- | --- | --- |
| 100 ps, 3 (release) | 52 to 65 | 59, 65 | 99 | failed |
| 100 ps, 1 | 51 to 66 | 59, 59 | 0 | passed |
| 100 ps, 2 | 52 to 64 | 57, 60 | 0 | passed |
| 100 ps, 4 | 52 to 68 | 60, 57 | 2 | failed |
| 31 ps, 3 | 46 to 71 | 61, 59 | 0 | passed (400 s) |
| 31 ps, 1 | 44 to 71 | 59, 59 | 0 | passed |
| 31 ps, 2 | 44 to 72 | 59, 59 | 0 | passed |

## Not run

The whole case set was not run again on the new rule. Only the compare above
stands for it. The budget case keeps the 200 ps of random level, so its eye
(599 ps) is narrower than the budget's 738 ps window, and no duty-cycle or
board term was simulated. The ALIGN chances come from a scratch model, not
from a sweep of the RTL.
