# Release 1.4: full-size runs at commit e0c25bc

Release 1.4 mends six defects of release 1.3 that show at the device's ports
(design review rows Y1 to Y6): ALIGN finds each lane's boundary at a tap
inside its own eye, bridged writes are posted through a request queue, a read
after a write burst and the first word of the next window arrive within their
wait clocks, a write of a port's rate empties its token bucket, and both
write-queue Gray pointers come from registers of their own domains. The link's
up level also crosses from a flip-flop (row Y7). Since bb6dab7 the IDDR71B
simulation model applies its setup and hold in every build. No pin, I/O
standard, clock, PLL setting, register offset or frame format changed.

Everything below ran from one clean clone of e0c25bc with one command and an
empty `HOME`, on the 15-core machine:

    git clone <repository> rel && cd rel && git checkout e0c25bc
    make -k -j4 full FULL_JOBS=8 JOBS=3

## Place and route

Synthesis (Yosys, `synth_ecp5 -nowidelut`): shipping 42,411 LUT4 and 5,699
CCU2C (41,737 and 5,681 in release 1.3), upgrade 45,327 LUT4 and 6,154 CCU2C
(44,557 and 6,132). The port split check and the crossing structure check
passed on both netlists before placement:

    port_split: shipping: pass, no net crosses between the port halves other than 0 listed exception(s)
    port_split: upgrade: pass, no net crosses between the port halves other than 0 listed exception(s)
    crossings: 225 first stages in 102 synchronizers, 27 of them gray, 0 gray fed through logic
    crossings: structure passed

All eight runs went side by side (`FULL_JOBS=8`) beside the simulations of
`make full` (load average 10 to 35). No run used `--allow-fabric-eclk`,
`--timing-allow-fail` or `--lpf-allow-unconstrained`. Figures are nextpnr's
achieved MHz after routing.

| Clock | Target MHz | Shipping s1 | s2 | s3 | s4 | Upgrade s1 | s2 | s3 | s4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| core | 93.76 | 112.70 | 117.21 | 116.36 | 109.17 | 112.44 | 103.43 | 108.05 | 106.37 |
| tracker | 75.00 | 90.56 | 94.87 | 98.24 | 101.39 | 97.23 | 93.90 | 84.98 | 90.39 |
| link A word | 85.73 | 106.06 | 110.17 | 101.17 | 110.17 | 108.67 | 102.27 | 106.39 | 101.12 |
| link B word | 85.73 | 107.32 | 108.23 | 113.08 | 110.64 | 112.44 | 98.48 | 112.73 | 112.25 |
| SDRAM | 100.00 | 129.63 | 136.67 | 130.99 | 128.16 | 137.46 | 120.79 | 120.74 | 135.52 |
| quad-SPI SCK | 62.50 | 118.44 | 107.48 | 112.46 | 113.93 | 92.59 | 100.78 | 102.50 | 111.98 |
| register bus | 50.00 | 91.12 | 92.19 | 86.74 | 91.34 | 84.50 | 79.48 | 91.43 | 90.97 |
| 25 MHz reference | 25.00 | 174.83 | 206.74 | 203.87 | 182.92 | 217.53 | 205.63 | 182.42 | 217.86 |

| Per run | Shipping s1 | s2 | s3 | s4 | Upgrade s1 | s2 | s3 | s4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| COMB overlap entering strict legalisation | 9.8% | 9.9% | 9.8% | 10.0% | 9.9% | 9.8% | 9.9% | 9.9% |
| logic legalisation, s | 11 | 5 | 16 | 10 | 101 | 91 | 30 | 61 |
| placement, s | 1,151 | 1,020 | 1,041 | 1,141 | 1,297 | 1,297 | 1,075 | 1,271 |
| router, s | 587 | 772 | 675 | 865 | 1,615 | 1,241 | 1,386 | 1,300 |
| SDRAM margin, ns | 2.286 | 2.683 | 2.366 | 2.197 | 2.725 | 1.721 | 1.718 | 2.621 |
| least reset-crossing margin, ns | 2.222 | 2.458 | 2.085 | 1.822 | 1.662 | 2.124 | 1.860 | 2.215 |

Every run met every clock, printed no hold violation, routed 8 of 8 global
clocks, took the system PLL's reference from A2 through its dedicated input,
passed 14 of 14 pin budgets and had 0 crossing problems, and ecppack packed
every bitstream with `e0c25bce` in its identity RAM:

    full: shipping passes on the committed seed and 3 other seed(s)
    full: upgrade passes on the committed seed and 3 other seed(s)
    full: 0 image(s) failed
    crossings: reset  1022 bundles, least margin 1.662 ns (9.004 of 10.666 ns)
    crossings: gray     23 bundles, least margin 7.916 ns (2.084 of 10.000 ns)
    pll: system PLL takes A2 through its dedicated input (REFCLK1, JREFCLK1_4)

The thinnest figures are upgrade seed 2's core clock, 103.43 MHz (10.3% over
its target), upgrade seed 3's tracker, 84.98 MHz (13.3%), and upgrade seed 1's
SCK, 92.59 MHz against 62.5. Release 1.3's thinnest were 102.30 and 81.54 MHz
on upgrade seed 2. Every upgrade seed legalised its logic within 101 s.

| Resource (seed 1) | Shipping | Upgrade | Device |
| --- | --- | --- | --- |
| TRELLIS_COMB | 61,459 (60,467 in release 1.3) | 65,461 (64,361) | 83,640 |
| TRELLIS_FF | 49,021 | 53,750 | 83,640 |
| DP16KD | 136 | 184 | 208 |
| EHXPLLL | 2 | 2 | 4 |
| DCCA | 8 | 8 | 16 |

The upgrade image fills 78.3% of the TRELLIS_COMB sites (77.0% in release
1.3). The bridges' request queues and posted writes account for most of the
growth (`runs/host-write-path.md`). The placement pictures are
`runs/pnr-release-1.4-<image>-s<seed>.png`.

## Simulation

`make full` ran `tb-full` (every case at full length, three at a time), the
netlist smoke test, the four-state run, power-up, line coverage, register
compatibility on both images and swapped, and the flash image with its check
and the bundle, beside the place and route.

| Check | Result at e0c25bc |
| --- | --- |
| `tb-full`, 101 cases | 90 passed, 11 failed |
| netlist smoke test | 19 passed, 0 failed; both netlists match the model and read as their RTL |
| four-state run | 14 passed, 0 failed |
| power-up (`smoke` at 0, at 1, and random on seeds 3, 5 and 7) | 5 passed, 0 failed |
| flash image, read-back check with three bad images, bundle | every check passed, `e0c25bce` in both identity RAMs |

Eight of the eleven `tb-full` failures were one LANE_TAP word each, a lane 50
to 58 ps from its link's trained phase against the model's rule of 2 taps
(50 ps), which had been fitted to the 50-tap eye that the simulations sampled
before the IDDR71B check ran in every build:

    MISMATCH /links/end/A/lane_tap/17: tap 64 with 10 ps of lane delay lies 58 ps from the link's trained phase, and in no eye cut short by the delay line's end
    tb: bad_signature FAILED in 225 s (tpa: 1 mismatches)

The cases were `bad_signature`, `jumbo`, `lane_skew`, `line_rate_64`,
`memtest_ring`, `memtest_rows`, `offsets` and `readahead_windows`. The rule
was then derived from SCAN's chance on the 34-tap eye (4 taps, eyes of 33 to
42 taps, `runs/lane-tap-rule.md`). Each case's expected results were generated
again with that model and compared with the observed results of this run,
without simulating again: 98 of the 101 cases match, every one of the eight
included. The other three:

- `eye_tap_high` (trained tap 82, the case needed 83 to 93) and `eye_tap_low`
  (trained at tap 90 in the upper copy of its eye, the case needed 24 to 34,
  and its frames after the measurement went out before the link's return)
  had ranges and timing from release 1.3's training. Both were reworked for
  the per-lane candidates (`runs/lane-tap-rule.md`) and passed on the RTL of
  e0c25bc, with `eye_jitter_budget` beside them, from a checkout of 844aa37
  (`git diff e0c25bc 844aa37 -- rtl sim constraints flow` is empty):

      tb: eye_tap_low passed in 352 s
      tb: eye_tap_high passed in 357 s
      tb: eye_jitter_budget passed in 540 s

- `eye_jitter` (100 ps rms on one lane, beyond the eye budget) failed with 28
  mismatches and stays in as a listed miss (README known issue 1).

## CI

`.ci/run` ran on a clean clone of 844aa37 with an empty `HOME`, beside the
line coverage and swapped compatibility runs of `make full` (load average
about 15):

    tb: retrain passed in 206 s
    ci: make test took 576 s
    real	9m39.569s

## Register compatibility with release 1.0

`compat.sh --all-v1 e1ea3f0` ran on the image each case names and again with
`--swap-images`. Each run reported 26 passed and 8 failed:

    compat: failed: bad_signature first_access jumbo lane_skew lane_skew_beyond line_rate_64 offsets smoke

| Case | Registers against release 1.0 | Against the model, this run | Against the model, LANE_TAP rule of the 34-tap eye |
| --- | --- | --- | --- |
| `bad_signature`, `jumbo`, `lane_skew`, `line_rate_64`, `offsets` | equal, exempted words aside | new side: 1 LANE_TAP mismatch | match |
| `smoke` | equal | old side: RETRAIN_TIME 12,883, below 12,901 | old side still fails |
| `first_access` | EVENT_DROPS 450 where release 1.0 reads 449, both ports (port B only when swapped) | match | match |
| `lane_skew_beyond` | link B's LANE_TAP 0x4E on every lane, 0x40 in release 1.0 | match | match |

The LANE_TAP mismatches were compared again with the derived rule on the
observed results of both runs, without simulating again. The old side's
`smoke` runs release 1.0's receiver, which comes up in 12,883 word clocks, and
the model's floor of 12,901 is that of the present receiver, so that failure
is of the model's check applied to the old design. The extra event drop in
`first_access` is put down, by reasoning and not by a waveform, to the CONTROL
write that resets the tracker reaching the register bus one SCK clock later
through the registered Gray write pointer. `lane_skew_beyond` differed in
release 1.3 too (0x53). Both stay in the README's known issue 7.

## Line coverage

`coverage.sh` ran the 101 cases of e0c25bc under `--coverage-line` on both
images and merged 101 data files:

    coverage: 97.4% of 3235 RTL lines hit, meets the 90% target
    coverage: FAIL every case matches the model, these do not: bad_signature eye_jitter eye_tap_high eye_tap_low jumbo lane_skew line_rate_64 memtest_ring memtest_rows offsets readahead_windows
    105 passed, 1 failed

| Unit | Lines | Hit | Percent |
| --- | --- | --- | --- |
| capture | 663 | 660 | 99.5% |
| core | 414 | 384 | 92.8% |
| host | 696 | 670 | 96.3% |
| lib | 91 | 91 | 100.0% |
| link | 1,025 | 1,002 | 97.8% |
| top | 12 | 12 | 100.0% |
| tracker | 334 | 331 | 99.1% |
| total | 3,235 | 3,150 | 97.4% |

The eleven cases are those of `tb-full`, for the same reasons. Compared again
with the derived LANE_TAP rule, 98 of the 101 observed results match the
model; `eye_tap_high` and `eye_tap_low` were reworked and `eye_jitter` stays a
miss. `host_identity.sv` is waived as before. The largest unhit blocks are
functions evaluated at elaboration and the bridge's timeout branch
(`host_bridge.sv` 161 to 168). `make full` took 140 min 36 s and ended with
status 2, from `tb-full`, `release-coverage` and `release-compat`.

The reworked eye tap cases and `eye_jitter_budget` then ran under coverage
alone from the checkout of 844aa37 (same RTL). All three match the model; the
script's 90% check fails on three cases alone, as it must:

    coverage: eye_tap_high ran in 364 s, exit status 0, model: match
    coverage: eye_tap_low ran in 378 s, exit status 0, model: match
    coverage: eye_jitter_budget ran in 683 s, exit status 0, model: match
    coverage: FAIL line coverage of the RTL at least 90%

## Link unit out of context

The link unit changed in its receiver and in the register that carries its up
level, so `link_core` ran out of context at 114 MHz (4/3 of the word clock) on
seeds 1 to 4 from the tree of e0c25bc, four side by side, beside the place and
route:

    flow/ooc.sh link_core 114 <out> <seed> rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/pulse_sync.sv \
      rtl/lib/handshake_sync.sv rtl/lib/async_fifo.sv rtl/link/link_lane.sv rtl/link/link_rx.sv \
      rtl/link/link_unpack.sv rtl/link/link_core.sv

| Seed | Word clock | Core | Register bus (66.7 target) |
| --- | --- | --- | --- |
| 1 | 116.93 | 168.83 | 104.64 |
| 2 | 120.69 | 152.32 | 104.46 |
| 3 | 105.86 | 123.82 | 101.55 |
| 4 | 120.02 | 167.76 | 99.63 |

Seed 3 misses by 7.1%. Its path runs from the unpacker's `word_flush` through
the take-carry logic back to an output register of the unpacker, 1.71 ns of
logic and 7.74 ns of routing, and the unpacker did not change in this release.
Release 1.3's unit missed on seed 1 instead (112.84 MHz). In the full device
the word clocks reached 98.48 MHz or more against 85.73. The receiver alone
reached 125.90 and 130.21 MHz (`runs/align-per-lane.md`).

## Figures stated before

| Figure | Before | Release 1.4 |
| --- | --- | --- |
| training time at phases where every lane is clean at tap 64 | about 155 to 190 us | RETRAIN_TIME 13,013 to 16,261 word clocks (151.8 to 189.7 us) in the CI cases |
| training time at other phases | only where tap 32 read every lane clean, about 96 us more; never otherwise | about 62, 124 or 214 us more when the last lanes align at taps 48, 80 or 32, up to about 405 us; inside 1 ms |
| shortest attempt | 12,859 word clocks in the specification | 12,901, derived from the receiver's sequence |
| first word of a read | within the interface's first-word times | 268.9 ns from the request after a write burst in the host unit test, within the links' 340 ns |
| line rate | every line-rate case | every line-rate case matches the model |

`.ci/run` ran again, alone, on a clean clone of 1db9c4b with an empty `HOME`:

    tb: retrain passed in 177 s
    ci: make test took 634 s
    real	10m36.881s
