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
