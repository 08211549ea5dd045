# Training width under --coverage-line

The release run of 42961db trained the lanes about 16 taps narrower in the
line-coverage build (`tb/release/coverage.sh`) than in the ordinary build
(`tb/top/run.sh`), and four cases failed the model only under coverage
(`eye_tap_high`, `eye_tap_low`, `line_rate_64_slow_clocks_capture` and its
upgrade version). The cause is not an edge race between the front-end model
and the sampling models. The IDDR71B model's setup and hold check never fired
in the ordinary build, and the coverage build is the one that simulates the
eye that the design notes derive.

## Cause

`sim/ecp5/IDDR71B.v` stamped every change of D with

    always @(D) last_change = $realtime;

and judges each sample against `last_change` once the hold time has passed.
The block reads no variable, so Verilator treats it as combinational logic
with no inputs, ignores the sensitivity list and never runs it on a change of
D. In the top-level build the assignment sits in the initial evaluation of
`link_port`, so it runs once at time 0. In the `eye_tb` build and in the
release netlist build it is removed, and `last_change` keeps its initial 0.
With `--coverage-line` the block also increments a coverage counter, and
Verilator keeps it as a process triggered by D. The generated code of the
release run shows the difference:

    tb/shipping/obj (ordinary), 18 of 18 lanes of link_port:
      Vtb_top_link_port___eval_initial__TOP__tb_top__DOT__dut__DOT__link_a
        lanes[0].gearing.last_change = VL_TIME_UNITED_D(1000);
    release/coverage/shipping/obj:
      Vtb_top_link_port___act_sequent__TOP__tb_top__DOT__dut__DOT__link_a__3
        ++__Vcoverage[4919]; lanes[0].gearing.last_change = VL_TIME_UNITED_D(1000);

In a scratch build of `eye_tb`, the ordinary build has no trigger on any
lane's `delayed` net, and the coverage build has `@( eye_tb.dut.lanes[7].delayed)`
and the like.

Without the check, the only errors come from the random values that the
testbench drives for 200 ps on either side of every data edge, so the eye is
1,666.7 − 400 = 1,266.7 ps, which is the 50 or 51 taps of the ordinary build.
With the check it is 1,666.7 − 400 − 420 = 846.7 ps (33.9 taps), as derived in
the design notes (section Eye at the IDDR71B sampling point), which is the 34
to 37 taps of the coverage build. The check closes 365 ps on one side of
each data edge and 55 ps on the other, so the centre of the window moves by
(365 − 55) / 2 = 155 ps, about 6 taps, which is the 6 or 7 taps by which
LANE_TAP falls in the table below.

## Fix, kept off the main line

Naming both edges, `always @(posedge D or negedge D)`, makes Verilator
schedule the block as an event-controlled process in every build. This
change is not on the main line. With it the link unit test, part of `make
test`, fails 33 of its 46 checks (below): ALIGN in `link_rx` did not bring up the
lanes of `link_tb`, whose phases spread across the unit interval, nor those
of the eye tests within 1 ms. Passing them needs a change to ALIGN (RTL) or
to the testbenches' lane delays and limits, and release 1.3 makes neither. Every simulation of
release 1.3 except line coverage therefore ran without the IDDR71B setup and
hold check, which the README lists as a known issue. The corrected model was
run from a scratch branch with the figures below. On that branch the
primitive model test (`tb/unit/link/models_tb.sv`) gained a check of the
window. At tap 12 the data arrive 533 ps ahead of the edge clock and must be
read exactly, and at tap 28 they arrive 133 ps ahead and must not be.

| Model | Icarus | Verilator |
| --- | --- | --- |
| IDDR71B of 42961db | 14 passed, 0 failed | 13 passed, 1 failed (tap 28 read exactly) |
| IDDR71B with edges named | 14 passed, 0 failed | 14 passed, 0 failed |

## Top-level cases

Three cases of the shipping image were run on the corrected model, seed 1,
in both builds: the ordinary build by `tb/top/run.sh`, and the coverage build
with the options and plusargs of `tb/release/coverage.sh`, from a scratch
script that builds and runs it without the merge. For every case the
`observed.json` of the two builds and that of the release run's coverage
build are byte for byte the same.

| Case, item | Ordinary, 42961db | Coverage, 42961db | Both builds, corrected model |
| --- | --- | --- | --- |
| `eye_tap_high`, TRAIN_WIDTH | 50 | 34 to 37 | 34 to 37 |
| `eye_tap_high`, LANE_TAP of link B | 88 | 81 to 82 | 81 to 82 |
| `eye_tap_high`, RETRAIN_TIME of link B | 12,793 | 12,809 | 12,809 |
| `eye_tap_low`, TRAIN_WIDTH | 51 to 52 | 34 to 36 | 34 to 36 |
| `eye_tap_low`, LANE_TAP of link A | 29 | 22 to 24 | 22 to 24 |
| `line_rate_64_slow_clocks_capture`, LANE_TAP of link A | 57 to 68 | 50 to 62 | 50 to 62 |
| Model verdict of the three cases | 3 match | 3 mismatches | 3 mismatches |

The mismatches are the ones that the coverage build already gave:

    MISMATCH /eye/tap_high: trained tap 82, the case needs 83 to 93
    MISMATCH /eye/tap_low: trained tap 23, the case needs 24 to 34
    MISMATCH /links/end/A/lane_tap/1: tap 50 with 240 ps of lane delay lies -53 ps from the link's trained phase, and in no eye cut short by the delay line's end

The tap ranges of the two eye cases and the lane delays behind them were
chosen with the training width of 50 or 51 (runs/eye-cases.md), and the
model's LANE_TAP rule was met only with the wider window.

## Link unit test

`tb/unit/link/run.sh` was run on 42961db and on the corrected model, each
from a scratch copy of the tree whose `run.sh` starts the eye tests after
`link_tb`, to keep to three simulations at a time. With the corrected model
the small benches and `unpack_tb` pass, and `link_tb` never leaves ALIGN.
Its lanes have random delays of up to 30 ns, so their phases spread over the
whole unit interval, and ALIGN holds every lane at tap 64 or at tap 32
together. The two taps are 800 ps apart, less than the closed region of
820 ps, so a lane can be inside its closed region at both, and with 18 lanes
some lane probably is at whichever tap is held. This was not probed lane by
lane. Training restarts every 467 us until the time-out:

    link_tb: training state 1 at 3256000
    link_tb: training state 0 at 468545000
    ...
    link_tb: training state 0 at 2119860000
    link_tb: time-out

The eye tests fail the same way with a smaller spread. Their lanes carry 100
to 400 ps of delay, ALIGN gives up twice, the third attempt reaches SCAN at
961.8 us and the link comes up at 1,002.5 us, after the 1 ms that every
scenario allows.

| Link unit test | 42961db | Corrected model |
| --- | --- | --- |
| `tb/unit/link/run.sh` | 46 passed, 0 failed | 13 passed, 33 failed |
| `link_tb`, main run | link up, `check.py` 24 passed, 0 failed | time-out in ALIGN at 5 ms |
| eye tests | 7 passed (sweep: trained 63, training width 46) | 0 passed, 7 failed (link up after 1 ms) |

The unit tests therefore cannot pass with the corrected model unless ALIGN in
`link_rx` changes, or the lane delays or time limits of the two testbenches
do.

## Not run or not checked

The upgrade image (`line_rate_64_slow_clocks_capture_upgrade`), the other
top-level cases, `tb/release/coverage.sh` itself, the netlist smoke test and
the four-state run were not run on the corrected model. In the release run's
netlist build `last_change` is never assigned after its initial value, so
that build had no check either, and this cause does not explain the
different RETRAIN_TIME and LANE_TAP reads of the netlist smoke test. Those
were not looked into. The expectations of the eye cases, the model's LANE_TAP
rule, the failing unit tests and the align taps in `link_rx` were not
changed.
