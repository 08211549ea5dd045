# Link training at every lane phase: top-level cases on the RTL of bb6dab7

Four top-level cases check that a link trains at every sub-bit phase of its
lanes within the 1 ms of the requirements. They were run on `rtl/` and `sim/`
of commit bb6dab7, whose ALIGN step moves all 18 lanes to one tap (64, then
32) and leaves ALIGN only when every lane has aligned there. Every case
failed as expected. The cases must pass unchanged once ALIGN lets each lane
align at a tap inside its own eye.

| Case | Link | Lanes | Bound checked |
| --- | --- | --- | --- |
| `train_phase_split`, `_upgrade` | A | 9 lanes at 725 to 755 ps, 9 at 1,560 to 1,590 ps (805 to 865 ps apart), 0 to 17 whole bits, 17.01 UI at the pins, 200 ps of random level | `training`: the first frame is due at link A word 85,696, 999.99 us after power-up |
| `retrain_phase_step`, `_upgrade` | B | all lanes at 1,364 ps, 250 ps of random level, then a step of −215 ps and a host retrain 20 us later | LINK_STATE read 993.6 us after the retrain request, and RETRAINS exactly 1 at the end (`one_attempt`) |

## Where the eyes lie

A transition lags the sampling edge by d + 25 t − 833.3 ps, modulo
1,666.7 ps, for lane delay d and tap t (runs/align-setup-hold.md). With r of
random level on either side of each data edge, D changes at the lag − r, the
lag and the lag + r, and the IDDR71B model reads a random bit when a change
falls between 365 ps before and 55 ps after the edge. The lane reads clean
for a lag between 55 + r and 1,301.7 − r ps.

| r | Clean lag | Eye | Centre |
| --- | --- | --- | --- |
| 200 ps | 255 to 1,101.7 ps | 846.7 ps, 33.9 taps | lag 678.3 ps |
| 250 ps | 305 to 1,051.7 ps | 746.7 ps, 29.9 taps | lag 678.3 ps |

The centre does not depend on r. It lies at tap (1,511.7 − d) / 25 modulo
66.7 taps, so a delay 25 ps later moves it one tap lower.

In `retrain_phase_step`, d = 1,364 ps puts the centre at tap 72.6 (and 5.9,
an image that tap 0 cuts to 21 taps). Tap 64 lies 8.6 taps inside the eye,
so ALIGN on bb6dab7 trains, and the scan should centre the lanes in the whole
eye around tap 72.6. The step to d = 1,149 ps moves the centre to tap 14.5
(eye −0.4 to 29.4) and 81.2 (66.2 to 96.1). A tap near 72.6 then lies 8.6
taps inside the new eye, so the link stays up through the step. Tap 64 gives a lag of 249 ps
and tap 32 a lag of 1,116 ps, both outside the eye, so no lane is clean at
either tap at the retrain. Both taps lie within r of the eye's edge, where a
bit next to a transition is misread with probability 1/4.

In `train_phase_split` the lanes at 1,560 to 1,590 ps have their centres at
taps 63.5 to 64.7 and read clean only at tap 64, those at 725 to 755 ps at
taps 30.3 to 31.5 and read clean only at tap 32. Each group lies in the
misread core of the other tap (3/8 or more), so ALIGN on bb6dab7 can never
see all 18 lanes aligned.

`python3 -m tpa gen` prints the same figures in each case's `gen.log`:

    tpa: port A from word 0: eye centres at taps 30.3, 30.4, 30.5, 30.7, 30.9, 31.1, 31.3, 31.5, 63.5, 63.6, 63.7, 63.9, 64.1, 64.3, 64.5, 64.7 (and 66.7 taps higher), lanes clean at tap 64: 9, at tap 32: 9, at neither: 0
    tpa: port B from word 0: eye centres at taps 5.9 (and 66.7 taps higher), lanes clean at tap 64: 18, at tap 32: 0, at neither: 0
    tpa: port B from word 22064: eye centres at taps 14.5 (and 66.7 taps higher), lanes clean at tap 64: 0, at tap 32: 0, at neither: 18

## Runs

Verilator 5.046, working tree at commit e32bcef with the new cases, `rtl/`
and `sim/` unchanged from bb6dab7:

    OUT=build/tb JOBS=2 bash tb/top/run.sh tests/cases/train_phase_split.yaml \
      tests/cases/retrain_phase_step.yaml tests/cases/train_phase_split_upgrade.yaml \
      tests/cases/retrain_phase_step_upgrade.yaml

| Case | Result | Time (s) |
| --- | --- | --- |
| `train_phase_split` | FAILED, 27 mismatches | 225 |
| `retrain_phase_step` | FAILED, 14 mismatches | 187 |
| `train_phase_split_upgrade` | FAILED, 28 mismatches | 191 |
| `retrain_phase_step_upgrade` | FAILED, 15 mismatches | 167 |

`train_phase_split` (the upgrade image gives the same lines):

    tb_top: links not up at 1056652000, word 90448 of link A, traffic at word 85696
    tb_top: link A state 1, retrains 2, last retrain 0 word clocks
    MISMATCH /training/A: 'down', expected 'up'
    MISMATCH /links/end/A/epoch: 0 (0x0), expected 1 (0x1)
    MISMATCH /links/end/A/retrains: 2, expected 0 to 1
    MISMATCH /links/end/A/lane_tap/1: tap 32 with 740 ps of lane delay lies 832 ps from the link's trained phase, and in no eye cut short by the delay line's end
    MISMATCH /counters/end/A/frames: 0 (0x0), expected 40 (0x28)

Link A never came up. RETRAINS read 2 at about 1,060 us, which fits a restart
at each TRAIN_LIMIT (467 us), and LANE_TAP read every lane of both groups at
tap 32.
`/training/B` also reads `down`, because the testbench waits for both links
until the link files end and then judges both against the first frame's
word. Link B was up and carried its 40 frames (no counter mismatch on B).

`retrain_phase_step` (the upgrade image gives the same lines):

    tb_top: links     up at 190800000, word 16337 of link A, traffic at word 21424
    tb_top: resetting retrain_b at 279232000, link A word 23917
    tb_top: reset of retrain_b: link not up again within 1.1 ms, at 1486308000
    MISMATCH /links/end/B/retrains: 3, expected 1 to 1
    MISMATCH /reads/retrain_state_b/value: 65536 (0x10000), expected 131077 (0x20005)
    MISMATCH /resets/retrain_b: 'link not up again within 1.1 ms', expected 'ok'
    MISMATCH /steps/retrained: 'overrun', expected 'ok'
    MISMATCH /links/end/B/epoch: 1 (0x1), expected 2 (0x2)

The first training came up at 190.8 us with tap 64 in the eye. The monitor
logged one lane skew judgement and the link counted no CRC error, so the
step kept the link up until the request. After the request LINK_STATE stayed
below 5 through the testbench's 1,700 reads (1.2 ms), and RETRAINS rose by 3,
the request and a restart at each TRAIN_LIMIT. Because the testbench waits
out those reads, the host step that reads LINK_STATE at 993.6 us ran late
(`overrun`) and read state 0 at 1.49 ms. On a mended ALIGN it reads the up
state with epoch 2.

A first run of the two upgrade cases without `edges` also showed bin_0 and
bin_7 mismatches on the port that kept its link. The histogram edges have no
power-up value, so both upgrade cases now write them, as every other upgrade
case with traffic does. The table above gives the second run.

## Control runs

To show that the cases pass on a link that trains, two copies under
`build/control/` (not committed) moved the lanes to phases that suit tap 64
and ran on the same RTL. `control_phase_split` is `train_phase_split` with
every lane of link A between 1,560 and 1,590 ps. `control_phase_step` is
`retrain_phase_step` with a step of −100 ps, which leaves the eye's centre at
tap 76.6 and tap 64 inside it.

| Case | Result | Time (s) | Link under test |
| --- | --- | --- | --- |
| `control_phase_split` | passed | 217 | up at 190.8 us, RETRAINS 0, LANE_TAP 64 to 66 and one lane at 122 in an eye that tap 127 cuts |
| `control_phase_step` | passed | 188 | retrain request at 279.2 us, up again by 432.8 us, RETRAIN_TIME 12,821, RETRAINS 1, LINK_STATE 0x00020005 at 993.6 us, LANE_TAP 77 to 79 |

So the bound checks, the exact RETRAINS, the LINK_STATE read and the LANE_TAP
rule with a delay step pass when ALIGN finds the lanes' eyes.

## Generator and existing cases

The new keys are written to the link events file only when a case gives
them. Before and after the change, `python3 -m tpa gen` wrote every existing
case (89) into its own folder, and `cmp` found the link files, events files,
scripts, expected results and plusarg files the same, 539 files byte for
byte. Only `gen.log` gained the eye lines. `smoke` passed in 56 s and
`lane_skew` in 89 s with the changed `tb_link.sv`
(`OUT=build/tb JOBS=1 bash tb/top/run.sh tests/cases/smoke.yaml tests/cases/lane_skew.yaml`,
2 passed, 0 failed). `cd model && python3 -m pytest -q tests` passed 361
tests, 13 of them in `test_link_phase.py`. With the step check and the
`one_attempt` rule removed from `case.py`, 3 of those 13 failed (the refused
step, the exact RETRAINS rule and the expectations of `retrain_phase_step`).

## Not run or not checked

The cases were not run on a mended ALIGN, on the netlist or with any other
simulator seed. The other common phases of `retrain_phase_step` (eye centres
between taps 14.5 and 72.6) and other group spreads of `train_phase_split`
were not run. The LINK_STATE values seen during the testbench's reads after
the request are not logged, only that none read 5. The arithmetic takes the
IDDR71B model's 365 ps and 55 ps and 25 ps a tap as exact, and the clock path
as free of delay, as the measurements of runs/align-setup-hold.md bore out.
None of the four cases is in the `--ci` set.
