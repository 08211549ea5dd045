# Release 1.3: full-size runs at commit 42961db

Release 1.3 keeps the function, pins, clocks and register map of release 1.2
and changes the host's read-ahead (flushed when CS_N rises and on every
write, continued across window boundaries within a transaction), the link
receiver (one slip for the measured lane), the core's locator (a candidate is
passed over when another magic begins 4 to 12 bytes after it), the SDRAM
side's register read (a registered select), the per-port flip-flops that
synthesis merged across the ports (`keep`), and the floorplan (the upgrade
image's port halves hold only the links and cores). Its RTL is that of
6ea92d7; `git diff --stat 6ea92d7 42961db -- rtl sim constraints flow` is
empty.

Everything ran from one clean clone of 42961db with one command, with an
empty `HOME`, on the 15-core machine:

    git clone <repository> tpa-rel && cd tpa-rel && git checkout 42961db
    make -k -j4 full FULL_JOBS=8 JOBS=3

`.ci/run` ran beside it from a second clean clone of 42961db, also with an
empty `HOME`, during the first 23 minutes of the place and route.

## Place and route

Synthesis (Yosys, `synth_ecp5 -nowidelut`): shipping 41,737 LUT4 and 5,681
CCU2C, upgrade 44,557 LUT4 and 6,132 CCU2C. The port split check passed on
both netlists before placement, with no listed exception:

    port_split: shipping: 37961 cells held in port_a, 37869 cells held in port_b, 22 cells held in top, 13411 carry chain cells and 8006 others free
    port_split: shipping: pass, no net crosses between the port halves other than 0 listed exception(s)
    port_split: upgrade: 26331 cells held in port_a, 26255 cells held in port_b, 38 cells held in top, 13862 carry chain cells and 38824 others free
    port_split: upgrade: pass, no net crosses between the port halves other than 0 listed exception(s)

All eight runs went side by side (`FULL_JOBS=8`), beside the simulations of
`make full` and, for its first 23 minutes, CI (load average 8 to 36 on 15
cores). No run used `--allow-fabric-eclk`, `--timing-allow-fail` or
`--lpf-allow-unconstrained`. Figures are nextpnr's achieved MHz after routing.

| Clock | Target MHz | Shipping s1 | s2 | s3 | s4 | Upgrade s1 | s2 | s3 | s4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| core | 93.76 | 116.66 | 105.24 | 121.11 | 107.20 | 116.62 | 102.30 | 115.55 | 115.51 |
| tracker | 75.00 | 90.59 | 87.72 | 83.99 | 101.94 | 91.04 | 81.54 | 92.02 | 96.48 |
| link A word | 85.73 | 109.33 | 112.02 | 110.40 | 109.97 | 105.81 | 103.40 | 112.31 | 107.64 |
| link B word | 85.73 | 114.84 | 116.80 | 107.27 | 110.75 | 111.04 | 103.19 | 110.12 | 109.52 |
| SDRAM | 100.00 | 143.84 | 143.41 | 133.87 | 142.67 | 131.80 | 128.60 | 124.86 | 132.19 |
| quad-SPI SCK | 62.50 | 120.73 | 112.33 | 120.34 | 107.64 | 106.54 | 109.78 | 105.41 | 97.16 |
| register bus | 50.00 | 90.14 | 91.66 | 90.01 | 92.20 | 76.52 | 78.52 | 82.84 | 80.69 |
| 25 MHz reference | 25.00 | 249.07 | 234.96 | 223.61 | 242.31 | 214.32 | 185.01 | 207.04 | 181.06 |

Every run met every clock, and `flow/full.sh` judged both images passed on the
committed seed and three others:

    full: shipping passes on the committed seed and 3 other seed(s)
    full: upgrade passes on the committed seed and 3 other seed(s)
    full: 0 image(s) failed

The thinnest figures are upgrade seed 2's: core 102.30 MHz (9.1% over its
target), tracker 81.54 (8.7%) and a reset crossing bundle with 0.156 ns of
its 10.666 ns bound left (`crossings: reset 993 bundles, least margin 0.156
ns (10.510 of 10.666 ns)`). Its router took 3,240 s, against 1,611 to 1,893 s
for the other upgrade seeds; router1 printed 22,625 and then 23,370 overused
wires at iterations 564,000 and 568,000 and reached 0 at 645,748. A router2 run of the same
seed was started as a fallback and was stopped unfinished when router1
completed.

Every finished run printed no hold violation, routed 8 of 8 global clocks,
took the system PLL's reference from A2 through its dedicated input, passed
14 of 14 pin budgets and reported 0 crossing problems (31 clock pairs and
1,629 bundles shipping, 30 and 2,224 upgrade). Each bitstream holds commit
42961db6 in its identity RAM (block RAM 126 shipping, 174 upgrade).

    place: strict legalisation 2 of 74058 cells entered at iteration 537 with overlap COMB=10.0%, FF=4.1%, RAM=0.0%, finished, 110 s
    timing: hold: 0 violation(s) in the log
    pll: 8 global clocks routed, one for every DCCA
    pll: system PLL takes A2 through its dedicated input (REFCLK0, JREFCLK0_4)
    crossings: 30 clock pairs, 2224 crossing bundles
    io-budget: 14 budgets checked, 0 missed
    identity: commit 42961db6 written into block RAM 174 of build/pnr-upgrade-s1/tpa_top_identity.config
    pnr: upgrade-s1 meets every clock

### Placement

`flow/place_stats.py` on each run's log. The first strict legalisation step
is the block RAMs and I/O-bound cells, the second the logic, whose entry
overlap is the figure that review row X4 asks for. Placement time is from the
start of nextpnr to its first routing line.

| Run | Logic entered at iteration | Entry overlap COMB / FF | Logic legalisation | Placement | nextpnr in all |
| --- | --- | --- | --- | --- | --- |
| shipping s1 | 517 | 9.8% / 4.1% | finished, not timed (within one 5 s poll) | 1,610 s | 2,430 s |
| shipping s2 | 517 | 9.9% / 4.0% | finished, not timed | 1,756 s | 2,691 s |
| shipping s3 | 515 | 9.9% / 4.3% | finished, not timed | 1,755 s | 2,706 s |
| shipping s4 | 513 | 9.9% / 4.2% | finished, not timed | 1,665 s | 2,515 s |
| upgrade s1 | 537 | 10.0% / 4.1% | finished, 110 s | 2,077 s | 3,970 s |
| upgrade s2 | 530 | 10.0% / 3.9% | finished, 191 s | 2,138 s | 5,378 s |
| upgrade s3 | 531 | 9.6% / 3.7% | finished, 177 s | 1,977 s | 3,780 s |
| upgrade s4 | 531 | 10.0% / 3.7% | finished, 176 s | 2,113 s | 3,724 s |

Every run passed strict legalisation, well inside the 1,800 s limit. On the
release 1.2 netlist with the release 1.2 floorplan, seeds 2 and 3 of the
upgrade image stalled there and seeds 1 and 4 took 670 and 573 s
(`runs/legalise-trials.md`). The entry overlap does not separate a pass from
a stall: seeds 1 and 4 enter at 10.0% here and legalise in under three
minutes, where 10.0% stalled on the release 1.2 netlist. The change that
ended the stall is the floorplan that holds only the links and cores in the
port halves (commit a1821c2), which leaves the trackers and capture engines
to the placer (38,824 of the upgrade netlist's cells are free of a region,
against 8,006 of the shipping netlist's, whose halves hold all four units);
with it the release 1.2 netlist's seeds 2 and 3 also legalised
(`runs/legalise-trials.md`).

`flow/pnr.sh` timed a strict legalisation step only when a 5 s poll of the
log saw it entered and not yet left. The shipping runs' logic steps started
and ended between two polls and printed no time; commit 1b97660 now prints
such a step as finished within one poll.

| Resource (seed 1) | Shipping | Upgrade | Device | Release 1.2 shipping / upgrade |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 60,467 | 64,361 | 83,640 | 61,003 / 64,898 |
| TRELLIS_FF | 48,827 | 53,541 | 83,640 | 48,636 / 53,791 |
| DP16KD | 136 | 184 | 208 | 136 / 184 |
| EHXPLLL | 2 | 2 | 4 | 2 / 2 |
| DCCA, all routed | 8 | 8 | 16 | 8 / 8 |

The upgrade image fills 77.0% of the TRELLIS_COMB sites (77.6% in release
1.2).

Placement pictures, from `flow/placement.py` (cells coloured by unit):
`runs/pnr-release-1.3-shipping-s1.png` to `-s4.png` and
`runs/pnr-release-1.3-upgrade-s1.png` to `-s4.png`. The upgrade pictures show
the port halves holding only the links and cores; on seed 1 the placer put
the trackers across the middle and lower rows and the capture engines in the
upper rows near the SDRAM controller.

## SDRAM clock before and after the registered select

Margin against the 10 ns period, from the achieved `clk_sdram` figure, and
nextpnr's worst `clk_sdram` path:

| Run | Release 1.2 margin | Release 1.3 margin | Release 1.3 worst path |
| --- | --- | --- | --- |
| shipping s1 | 1.679 ns | 3.048 ns | capture FIFO B block RAM output to the record word register |
| shipping s2 | 2.023 ns | 3.027 ns | the same |
| shipping s3 | 1.629 ns | 2.530 ns | `fill_target` to the write beat's clock enable, 1.71 ns logic and 5.76 ns routing |
| shipping s4 | 1.481 ns | 2.991 ns | capture FIFO B block RAM output to the record word register |
| upgrade s1 | 0.580 ns | 2.413 ns | capture bridge read synchronizer to the bridge's result register reset, 2.48 ns logic and 5.11 ns routing |
| upgrade s2 | not routed | 2.224 ns | capture bridge read synchronizer to the bridge's distributed RAM write data, 1.71 ns logic and 6.07 ns routing |
| upgrade s3 | not routed | 1.991 ns | capture bridge read synchronizer to the bridge's result register reset, 2.48 ns logic and 5.53 ns routing |
| upgrade s4 | 0.498 ns | 2.435 ns | `fill_target` to the SDRAM test word, 1.71 ns logic and 5.86 ns routing |

No worst path runs through the per-DQ count multiplexer or the capture
bridge's address any more. The least margin rose from 0.498 ns (upgrade s4,
release 1.2) to 1.991 ns (upgrade s3). The block RAM path of the shipping
runs is 5.25 ns of logic, most of it the block RAM's clock to output.

## CI beside the place and route

`.ci/run` from a clean clone of 42961db with an empty `HOME`, started a
minute after `make full`, while all eight place and route runs, the
testbench and coverage builds and the netlist syntheses ran (load average 25
to 36):

    ci: make test took 1374 s
    real	22m59.637s
    tb: retrain passed in 551 s
    rc=0

The retrain case took 551 s of its 900 s limit, against 897 s beside the
release 1.2 runs (`runs/ci-retrain-time.md`). The whole script took 23 min,
three over the 20 minutes that CI aims at, on a machine more than twice
loaded.

`.ci/run` ran again from a clean clone of 41bd700, which adds to 42961db the
records, the legalisation-time print, the netlist smoke test's word
comparison and the compatibility recipe, beside the line-coverage and
swapped compatibility runs (load average 8 to 22):

    tb: retrain passed in 256 s
    ci: make test took 968 s
    real	16m14.835s
    rc=0

It ran a third time from a clean clone of 8acd7df with an empty `HOME`,
beside one coverage case and two top-level smoke runs, 1 to 3 jobs beside
its own (load average not recorded):

    tb: retrain passed in 136 s
    ci: make test took 460 s
    real	7m43.346s
    rc=0

## Simulation

| Check | Result |
| --- | --- |
| `make tb-full`, 89 cases, three at a time | 89 passed, 0 failed, each compared with the reference model (21:00 to 23:06 beside the place and route) |
| `make release-four-state`, both images | 14 passed, 0 failed |
| `make release-power-up`, `smoke` at 0, at 1 and at random on seeds 3, 5 and 7 | 5 passed, 0 failed |
| `make release-netlist`, both images | 17 passed, 2 failed: each netlist and its RTL match the model, and the byte comparison of the netlist's reads with the RTL's failed on link B's training words |
| `make release-netlist` from a clean clone of 824761a, word comparison under the model's checks | 19 passed, 0 failed in 51 min: both netlists and their RTL match the model, and the netlists read the same as their RTL except link B's training words, which the model checks |
| `make release-coverage`, 89 cases of both images | 93 passed, 0 failed: 97.5% of 3,181 RTL lines, over the 90% target; 85 of the 89 cases match the model, and `eye_tap_high`, `eye_tap_low`, `line_rate_64_slow_clocks_capture` and its upgrade form do not |
| `make release-compat`, 34 version 1 cases on the image each names | 33 passed, 1 failed (`lane_skew_beyond`); every case passed against the model on both sides |
| the same 34 cases on the other image (`--swap-images`), clean clone of 42961db | 33 passed, 1 failed (`lane_skew_beyond`, the same six words); every case passed against the model on both sides, `retrain_first_word` on the upgrade image included; 39 min |

Every top-level case ran at full length, among them the six read-ahead cases,
`resets` and `retrain_first_word` with their counter snapshots before the
reset or retrain, the eye cases at resets and near the tap ends,
`v2_chance_long` and `v2_chance_matches`, `stalls` within 19.1 UI, the
line-rate size cases of both images and the upgrade capture case at the
slowest clocks.

The netlist smoke test of 42961db compared the two `observed.json` files
byte for byte, and they differ only in link B's training words:

    netlist shipping: PASS smoke matches the model on the netlist
    netlist shipping: PASS smoke matches the model on the RTL (build 384 run 118 s)
    netlist shipping: FAIL the host read the same on the netlist as on the RTL, see build/release/netlist/shipping/rtl_diff.txt
    exempt /links/end/B/lane_tap: RTL [1027685187, 1061043004, ...], netlist [1027685187, 1044265788, ...], both checked by the model
    exempt /links/end/B/retrain_time: RTL 13043, netlist 13091, both checked by the model

The last two lines are `tb/release/observed_diff.py` of commit 824761a on the
same files. It compares word by word and exempts a training word only where
the model checks it; a changed counter and a training word that the model
does not check each fail it. The upgrade image differs in RETRAIN_TIME alone
(13,043 against 13,091). Neither the netlist build nor the RTL build ran the
IDDR71B setup and hold check (`runs/train-width-coverage.md`).

The RETRAIN_TIME difference follows the power-up value of the RTL's
undeclared flip-flops. `tb/top/run.sh tests/cases/smoke.yaml` at 8acd7df,
seed 1, read link B's RETRAIN_TIME as follows (link A read 13,091 in both):

| Power-up of undeclared flip-flops | Link B RETRAIN_TIME | Link B LANE_TAP word 1 |
| --- | --- | --- |
| random, seed 1 (`+verilator+rand+reset+2`, as the netlist smoke test runs the RTL) | 13,043 | 0x3f3e3b3c |
| 0 (`+verilator+rand+reset+0`) | 13,091 | 0x3f3e3b3c |
| netlist of 42961db, from the record above | 13,091 | 0x3e3e3b3c |

The netlist's flip-flops start at 0, and with the same start the RTL trains
in the same 13,091 word clocks. `alignwd` in `link_lane` has no declared
power-up value (README known issue 21). The LANE_TAP word differs in one lane
(tap 63 on the RTL, 62 on the netlist) at either power-up, and that was not
traced.

In `lane_skew_beyond` link B must fail to train. It reads LANE_TAP 0x53 on
every lane where release 1.0 reads 0x40:

    compat: MISMATCH 0x0160 link B LANE_TAP: old 40404040, new 53535353
    compat: lane_skew_beyond FAIL, 6 mismatches

The register map gives LANE_TAP no value while the link is down (volatile),
and the model does not check it there, so the word is not exempted and the
case fails. `resets` compared 135 words with 18 exempted and
`retrain_first_word` 126 with 27 exempted, all equal.

`make release-compat` stopped after the first run, because its recipe ran the
swapped run as a second command after the failing first one. Commit 965c00c
runs both and fails if either fails. The swapped run was started by hand from
a clean clone of 42961db:

    OUT=build/compat-swapped JOBS=3 bash tb/top/compat.sh --all-v1 --swap-images e1ea3f0

### Line coverage

The coverage build is the only one that ran the IDDR71B model's setup and
hold check (`runs/train-width-coverage.md`), so its lanes trained on a
narrower eye, and four cases did not match the model:

    coverage: cases that do not match the model: eye_tap_high eye_tap_low line_rate_64_slow_clocks_capture line_rate_64_slow_clocks_capture_upgrade
    MISMATCH /eye/tap_high: trained tap 82, the case needs 83 to 93
    MISMATCH /eye/tap_low: trained tap 23, the case needs 24 to 34
    MISMATCH /links/end/A/lane_tap/1: tap 50 with 240 ps of lane delay lies -53 ps from the link's trained phase, and in no eye cut short by the delay line's end
    coverage: 97.5% of 3181 RTL lines hit, meets the 90% target

`coverage.sh` listed them and passed. Since commit e750fc6 it fails when a
case does not match the model, as the release check requires. That check was
seen to fail once on a case that does not match: `JOBS=1 bash
tb/release/coverage.sh tests/cases/eye_tap_low.yaml` on a clean clone of
8acd7df built the shipping testbench in 99 s, ran the case in 257 s and ended
with status 1 (the one-case line figure misses 90% too, as one case must):

    coverage: eye_tap_low ran in 257 s, exit status 0, model: tpa: 1 mismatches
    coverage: FAIL every case matches the model, these do not: eye_tap_low
    coverage: 89.3% of 3163 RTL lines hit, misses the 90% target
    3 passed, 2 failed

| Unit | Lines | Hit | Percent |
| --- | --- | --- | --- |
| capture | 648 | 645 | 99.5% |
| core | 414 | 384 | 92.8% |
| host | 671 | 650 | 96.9% |
| lib | 91 | 91 | 100.0% |
| link | 1,011 | 989 | 97.8% |
| top | 12 | 12 | 100.0% |
| tracker | 334 | 331 | 99.1% |
| total | 3,181 | 3,102 | 97.5% |

The largest unhit blocks are functions evaluated at elaboration
(`core_verifier.sv` 62 to 82, `link_rx.sv` 687 to 708, `core_locator.sv` 61
to 69) and the bridge's timeout branch (`host_bridge.sv` 143 to 147).
`host_identity.sv` is waived as before. `make full` took 206 min 53 s in all
and ended with status 2, from `release-netlist` and `release-compat`.

## Flash image and bundle

`make full` built the flash image from seed 1 of each image after the place
and route, checked it, ran the three bad images of the self-check and wrote
the bundle:

    flash: primary  build/pnr-upgrade-s1/tpa_top.bit: 2354241 bytes at 0x000100, region 0x000000 to 0x7fffff
    flash: golden   build/pnr-shipping-s1/tpa_top.bit: 2242977 bytes at 0x800100, region 0x800000 to 0xfffeff
    flash-check: pass: both images hold the same commit (42961db6, 42961db6)
    flash-check: self-check: golden image shifted by 64 KiB fails (1 finding(s)), as required
    flash-check: self-check: primary image with one byte inverted at 0x100000 fails (1 finding(s)), as required
    flash-check: self-check: golden image packed for quad read fails (1 finding(s)), as required
    flash-check: every check passed

| Bundle file | SHA-256 |
| --- | --- |
| tpa_shipping.bit | 158f690c4a4482cf4a6b148ec2e1bc8c3f9b0f272381c0641c13b312e3708df3 |
| tpa_upgrade.bit | 18d43f8e0b791b68dd866ea90c601f5776676ddbc05b48b3f0e230f032fccaf3 |
| tpa_flash.bin | 629cbfadb332b613cddad62b55d4eae7bdd1d3db213f313b410c731f540cab96 |
| pinlist.csv | 76a470459e5eab65278c4d8fea6fff8db4ab518687be04a4dc62a32f068f8162 |
| tpa_regs.h | 7e9fd077df3da909b69514dcfd5dfb4550d9f7c296b60988c1bea27a410f97c0 |

## Not run or not checked

Every Verilator simulation of this run except line coverage, the netlist
smoke test included, ran without the IDDR71B model's setup and hold check,
which Verilator dropped from the ordinary builds; with the check the link
unit test passes 13 of its 46 checks (`runs/train-width-coverage.md`). The
protocol models (`make model`) and the ECP5 model tests
(`sim/ecp5/tests/run.sh`) were not run again, since `model/murphi` and
`sim/` did not change. The shipping image's logic legalisation was not timed.
No placer other than the static placer and no router other than router1
finished; the router2 run of upgrade seed 2 was stopped unfinished. Hold was
judged only from the absence of violation lines. The netlist's and the RTL's
different training words were not traced. CI ran only beside the release
runs, not on an idle machine.
