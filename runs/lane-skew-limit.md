# Lane skew at its limit

The IDDR71B simulation model sampled with 100 ps of setup and 100 ps of hold,
and the `lane_skew` case skewed both links by about 20.1 UI against the
19.1 UI that the design notes derive for the pins (section Lane skew). The
model now uses the figures of the Project Trellis timing database for the
ECP5 at speed grade 7. The database has no IDDR71B cell, so the entry of the
other ECLK-clocked input gearing, IDDRX2F, is taken, as the eye budget already
does. The entry read was cell `IOLOGIC:MODE=IDDRX2F` of the speed-7 cell data:

    {"type": "SetupHold", "pin": "DI", "clock": ["posedge", "ECLK"],
     "setup": [365, 365, 365], "hold": [55, 55, 55]}

Every run below took rtl/ from commit 4072fed (unchanged since d0d06a6) and
the model, testbench, cases and IDDR71B model of this change. The top-level
cases ran with `tb/top/run.sh`, `JOBS=2`, on two pinned cores.

## Model

A short Icarus check outside the repository moved a data edge toward a
sampling edge and counted the samples that differed from the new value, 200 of
each:

| Data edge before ECLK | 100/100 ps model | 365/55 ps model |
| --- | --- | --- |
| 200 ps | 0 wrong | 96 wrong |
| 300 ps | 0 wrong | 100 wrong |
| 400 ps | 0 wrong | 0 wrong |

With the 200 ps of random data that `tb_link` drives on either side of every
edge, the simulated eye shrinks from 1,066.7 ps to 846.7 ps (33.9 taps).

`tb/unit/link/run.sh` gave 32 passed, 0 failed with both models, and the same
training times (first up at 163.494 us, up 171.2 us after a stopped clock
returned, 187.0 us after a CRC burst). The link unit testbench drives clean
edges, so its eyes stay far wider than the 8-tap minimum either way.

## Cases

`lane_skew` now sets 19 whole bits and 166 ps between its earliest and latest
lane on both links, 19.0996 UI, through a new per-lane list for
`sub_bit_skew_ps`. `lane_skew_beyond` skews link B by 30 UI. By the receiver's
rule that is at least 28 UI at the word positions, four words, whatever the
taps and the word clock's phase (design notes, Lane skew). A new case key,
`link_down`, names a link that must fail to train. The model then expects that
link down when the first frame is due, no frame on it, LINK_STATE below the up
state with epoch 0 and RETRAINS of at least 1, and expects LINK_STATE of the
other link up with its epoch. The front end of the failing link stops 10 us
before the first frame, because the testbench waits for both links until the
first link file ends and must find the other link up by then.

The lane skew that the receiver saw comes from `tb/top/tb_monitors.sv`, which
prints every skew judgement of the training sequence:

    tb_monitors: tb_top.dut.link_b.core.rx.high_water lane skew 4 words at 176319000, training restarts
    tb_monitors: tb_top.dut.link_a.core.rx.high_water lane skew 2 words at 177649000, within 3 words
    tb_monitors: tb_top.dut.link_b.core.rx.high_water lane skew 4 words at 350293000, training restarts
    tb_top: link B state 0, retrains 2, last retrain 0 word clocks

| Case | IDDR71B setup, hold | Pin skew A, B (UI) | Skew seen A, B (words) | Result |
| --- | --- | --- | --- | --- |
| `lane_skew` before (README, d0d06a6) | 100, 100 ps | 20.13, 20.17 | not measured | passed |
| `lane_skew` before, new model | 365, 55 ps | 20.13, 20.17 | 3, 3 | passed, 179 s |
| `lane_skew` after | 365, 55 ps | 19.0996, 19.0996 | 3, 2 | passed, 164 s |
| `lane_skew_beyond`, first version | 365, 55 ps | 15.02, 30.00 | 2, 4 (3 refusals) | FAILED, `/steps/step1: 'overrun'` |
| `lane_skew_beyond` | 365, 55 ps | 15.02, 30.00 | 2, 4 (2 refusals) | passed, 140 s |
| `lane_skew_beyond` with link B unskewed | 365, 55 ps | 15.02, 0.00 | 2, 0 | FAILED as it must, 4 mismatches |

The 20 UI case still passes with the database figures. Setup and hold narrow
the eye but do not move a lane's word position, and the simulated lanes centre
within a fraction of a UI of each other, so 20.2 UI at the pins stays below the
21 UI that the receiver accepts. What made the old case optimistic was the
equal taps, not the sampling window. No simulation has yet produced the tap
difference of 1.9 UI that the limit allows for.

The first version of `lane_skew_beyond` read LINK_STATE in a host step. The
testbench reached it only after both link files had ended, so the step was
judged an overrun. The reads now belong to the final step, and the failing
link's file ends before the first frame, so link A's training is judged at
the right time as well.

## Check seen to fail

A copy of `lane_skew_beyond` with every lane of link B at 0 whole bits, kept
outside `tests/cases/`, lets link B train. The case failed on every
expectation that `link_down` adds:

    MISMATCH /links/end/B/epoch: 1 (0x1), expected 0 (0x0)
    MISMATCH /reads/end_link_state_b/value: 65536, expected 0 to 4
    MISMATCH /reads/end_retrains_b/value: 0, expected 1 to 4294967295
    MISMATCH /training/B: 'up', expected 'down'
    tb: lane_skew_beyond_inspec FAILED in 94 s (tpa: 4 mismatches)

LINK_STATE of link B reads 65536 there, state 0 with epoch 1, because its
clock had stopped 10 us before the read. The model unit tests
(`model/tests/test_link_limits.py`) also feed the comparison a link B that came
up and one with no refusal, and see both fail.

The six CI cases ran again with the new model and the monitors, and all passed
(`clock_stop` 384 s, `retrain` 343 s, `resets` 241 s, `bad_blocks` 183 s,
`frame_errors` 153 s, `stalls` 172 s). `stalls` skews link B by 20 whole bits.

## Not checked

Skews between 19.1 and 29.9 UI were not run. Their outcome depends on the word
clock's phase and the taps. The sub-bit skews are static, and `drift_ppm`
was 200 ppm in `lane_skew` only. A case that names no skew gets random whole
skews of 0 to 20 bits and up to 300 ps, and 22 of the other 32 case files then
have a link above 19.1 UI (up to 20.16 UI, `stalls` by its own setting). That
default was left as it is, because changing it changes the link files of every
case. The IDDR71B figures remain those of IDDRX2F, not of a measured
IDDR71B.
