# ALIGN lane by lane, at four candidate taps

With the IDDR71B setup and hold check active in every build (bb6dab7), ALIGN
in `link_rx` trained only when all 18 lanes read clean at one common tap, 64
or 32 (runs/align-setup-hold.md). Lanes whose sub-bit phases lie about half a
UI apart, or a link whose eye centre lies near tap 14.5, never came up, and the
link unit test passed 13 of its 46 checks.

## Fix

Each lane now looks for its boundary at taps 64, 48, 80 and 32 in turn, then
64 again. At the end of each ALIGN window (`ALIGN_LIMIT`, now 6,143, a window
of 6,144 word clocks) the lanes that have not aligned are marked in `retry`,
move on to the next candidate, and only they get `align_reset` (now one bit a
lane). Aligned lanes keep their tap and their boundary. The retrying lanes have
failed every window so far, so one candidate index (`candidate`) and one bump
count and direction serve them all. Modulo one UI the candidates lie at 64, 48,
13.3 and 32 taps, no more than 18.7 taps (467 ps) apart.

The first version kept 8 good headers for alignment. Its train-only run of
lanes half a UI apart trained lane 9 at tap 121 with a width of 15, in the eye
one UI above the one that holds tap 64. One bit off the boundary, bit 0 of the
word is the header's second bit, which alternates as the first one does, so a
header there passes whenever the next payload bit differs from it, half the
time. The lane then trains on the copy of its eye one UI away, which the end of
the delay line may cut short. A lane now needs 16 good headers (`good_run` of
4 bits). The sweep below shows the difference:

| Good headers | Runs with every lane within 4 taps of its eye's centre | Lanes off centre (cut eye) | Runs restarted once | Runs not up in 1 ms |
| --- | --- | --- | --- | --- |
| 8 | 36 of 64 | 14 of 1,134 | 13 | 1 |
| 16 | 64 of 64 | 0 of 1,152 | 0 | 0 |

The sweep ran `eye_tb +scenario=train` at 34 common phases (lane delay 0 to
1,650 ps in steps of 50, closure 200 ps) and 30 seeds of lanes spread over the
whole UI (`+lane_ps=0 +spread_ps=1666 +skew_bits`), from a scratch script,
three at a time.

The window length comes from a clean lane that starts just past its boundary:
111 wrong positions at 5/3 headers each on average and 16 good headers, about
3,216 word clocks with a standard deviation of about 140. Four whole windows,
the moves between candidates and the longest SCAN, LOCK and DESKEW take about
37,630 word clocks, inside TRAIN_LIMIT (40,000).

## Unit test

The new scenarios of `tb/unit/link/eye.sh` train from power-up and check link
up within 1 ms, RETRAINS 0 and every lane within 4 taps of its own eye's
centre, with the eye taken from the model's 365 ps setup, 55 ps hold and the
testbench's random level around each edge:

- `phase_groups`: even lanes at 745 ps, odd lanes 832 ps later (0.499 UI),
  whole-bit skews of (7 l mod 18) bits, so 17.5 UI in all. The even lanes are
  clean only at tap 32.
- `phase_low`: every lane at 1,149 ps with 250 ps of random level, an eye of
  747 ps whose centre lies at tap 14.5. Neither tap 32 nor tap 64 lies in it.

`bash tb/unit/link/run.sh` (EYE_JOBS=1), on the tree's test set of this change:

| Link unit test | bb6dab7's link_rx and link_lane | After |
| --- | --- | --- |
| checks | 14 passed, 34 failed | 48 passed, 0 failed |
| `link_tb`, main run | never up, time-out | up at 262.4 us, 24 checks pass |
| `link_tb`, 19.1 UI at divider start 6 | up at 258.8 us | up at 262.3 us |
| `link_tb`, 29.9 UI at divider start 0 | refused twice in 600 us | refused twice in 600 us |
| eye tests | 0 of 9 (link not up within 1 ms) | 9 of 9 |
| `phase_groups`, `phase_low` | not up, restarted every 467 us | up at 404.8 and 318.4 us |

    eye_tb: FAIL, link up after training            (bb6dab7, both scenarios)
    eye_tb: pass, link up 404.8 us after power-up   (phase_groups)
    eye_tb: lane 0 delay 745 ps trained tap 32 width 34, 33 ps from its eye's centre
    eye_tb: lane 1 delay 13244 ps trained tap 65 width 33, 24 ps from its eye's centre
    eye_tb: pass, link up 318.4 us after power-up   (phase_low, all lanes at tap 82 or 83)

The "before" column ran the tree's tests against bb6dab7's RTL in an exported
copy. `link_tb` drives random lane delays over the whole UI, so some lane's eye
never holds tap 64 and every training there aligns its last lanes at tap 48.
Its trainings now take 236 to 262 us instead of about 150 us, and the parts of
its block stream that hold a training ran out before the retrain request. The
stream now leaves 2,600 to 2,700 blocks for each training, enough for a good
attempt near TRAIN_LIMIT. The 29.9 UI point waits 600 us instead of 200 for
its skew judgement. Its lanes align after the first window, at tap 48 now and
at tap 32 at bb6dab7, and were judged at 247.3 and 270.6 us, both past the
former limit.

Link up from power-up, by the candidate at which the last lanes align (sweep
above): 190.8 to 191.6 us at tap 64, 250.2 to 254.2 us at 48, 313.6 to 319.1 us
at 80, and 404.8 to 405.4 us at 32.

## Shortest attempt

The design notes (section Retraining time) derive RETRAIN_TIME of the shortest
good attempt as 12,901 word clocks: 127 of DOWN, 371 of ALIGN, SCAN and LOCK
ending at a block start plus 1,024 clocks (11,344 for walks of 29 to 35 taps)
and 1,059 of DESKEW. The same rule gives 2,581 + x + 16 ceil((10,242 + C) / 16),
where x is the last lane's first header after the move to tap 64 and C the
centring clocks. A scratch probe bound into `link_rx` and `link_core` of
`eye_tb +scenario=retrain +lane_ps=1400` counted, for the training after the
request, DOWN 128 clocks from the restart, ALIGN 372 (x = 1), centring 119
(a walk of 56 taps), LOCK 1,033, DESKEW 1,059 and RETRAIN_TIME 12,950, which
the rule gives exactly. It also explains the 12,793 and 12,809 of link B in
`eye_tap_high` under the former 8-header alignment (x = 4 in both). The model's
floor (`ATTEMPT_WORDS`) is now 12,901, and its test of the first-word retrain
places the come-up at 12,915 and 12,906 word clocks and rejects 12,867.

## Out of context

`flow/ooc.sh link_rx 114 <out> <seed> rtl/link/link_lane.sv rtl/link/link_rx.sv`,
from this tree and from bb6dab7 exported, seeds 1 and 2, one run at a time
beside the simulations:

| RTL | Seed | Word clock, MHz | LUT4 / FF / CCU2C |
| --- | --- | --- | --- |
| bb6dab7 | 1 | 131.98 | 5,336 / 3,623 / 670 |
| bb6dab7 | 2 | 130.92 | 5,336 / 3,623 / 670 |
| this change | 1 | 125.90 | 5,418 / 3,678 / 670 |
| this change | 2 | 130.21 | 5,418 / 3,678 / 670 |

Both seeds meet 114 MHz with 10% to spare. The worst path of seed 1 runs from
a lane's eye-width register through a carry chain and six LUTs into a clock
enable (2.46 ns logic, 5.49 ns routing), the scan's width logic, not the new
retry or candidate registers. `link_core`, whose seed 1 gave 112.84 MHz in
release 1.3, was not run out of context.

## Top level

`OUT=build/tb JOBS=3 bash tb/top/run.sh --ci`: 8 passed, 0 failed. Links came
up 158 to 194 us into each case, and RETRAIN_TIME read 13,013 to 16,261 word
clocks, above the new floor.

`bash tb/top/run.sh tests/cases/eye_*.yaml tests/cases/retrain_first_word.yaml`
(JOBS=3): 10 passed, 3 failed.

    MISMATCH /eye/tap_high: trained tap 82, the case needs 83 to 93
    MISMATCH /eye/tap_low: trained tap 90, the case needs 24 to 34
    MISMATCH /links/end/A/crc_errors: 99 (0x63), expected 0 (0x0)        (eye_jitter)

- `eye_tap_high` trains 6 taps lower than the case allows, as at bb6dab7,
  because the setup and hold check moved the eye's centre
  (runs/train-width-coverage.md). The case's range needs the 34-tap eye.
- `eye_tap_low` puts every lane at 975 ps, whose eye holds tap 32 in its lower
  copy (taps 4.5 to 38.4) and tap 80 in its upper copy (71.2 to 105.1). Tap 80
  comes first, so the lanes train at 90 in the upper copy, and the second sweep
  goes one UI down. Each of its trainings aligns in the third window, so the
  return after the measurement took 318 us, and the case's 40 frames after
  the measurement were sent while the link was still down (frames 30 of 70,
  LOST_FRAMES 0 of 40, and 20 record fields). At bb6dab7 the same case trained
  at tap 23 and missed only the range (`trained tap 23, the case needs 24 to
  34`). The case's tap range and its timing after the measurement need the
  new candidate order.
- `eye_jitter` ends with lane 7 (100 ps rms of edge jitter) at tap 65 after
  the measurement's retrain, the last tap of its CRC-clean window 52 to 65, and
  link A counts 99 CRC errors. Its first training put it at 59, as at bb6dab7,
  where the case passed with the retrain at 59 as well. SCAN judges four sync
  headers at each tap, which pass at taps where most blocks of a jittered lane
  fail their CRC, so the retrain's centre follows the jitter draw, and the
  draw changed with the training's timing. Copies of the case with
  `jitter_seed` 4 and 5 in a scratch folder gave a pass (seed 5, tap 59) and a
  miss (seed 4, tap 57 inside the clean window 52 to 68, 2 CRC errors). ALIGN
  does not choose the tap; the case stays a listed miss.

`retrain_first_word` passed with the model's new floor.
`line_rate_64_slow_clocks_capture` and its upgrade version, which missed the
model's LANE_TAP rule under line coverage with the check (`tap 50 with 240 ps
of lane delay lies -53 ps from the link's trained phase`), both passed, so the
rule and its eye widths were left as they are.

`make unit-link-taps` (EYE_JOBS=3): 19 passed, 0 failed. A lane delay of 750
ps trains at tap 91 in the upper copy of its eye, the other delays at taps 35
to 81.

## Not run or not checked

The other top-level cases, line coverage, the skew sweep
(`tb/unit/link/skew_sweep.sh`), the receiver lockstep
(`tb/unit/link/lockstep.sh`, against a base whose ALIGN differs) and the
netlist builds were not run. The 8-header column of the sweep comes from a
scratch copy of the RTL. Lane groups whose phases differ by other amounts than
half a UI were covered only by the 30 random spreads.
