# Eye measurement cases at resets, on both links and near the tap ends

These cases add what the first eye measurement tests left out (known issue
14): a core or tracker reset during a measurement, a measurement on each link
at once, a start followed at once by an abort, and trained taps near the ends
of the range. Each expectation comes from the specification (section Link eye
measurement and its table of mode changes and resets) and the interface
document's eye registers, not from the RTL. The RTL of the link is that of
fb1eaad, and the runs took the working tree, whose only RTL change is in the
core locator.

## Testbench and model

An eye item now takes the events `core` and `tracker`, which reset that domain
by CONTROL bit 0 or 1 through the testbench's ordinary reset sequence during
the measurement, and `abort_next`, which writes EYE_CMD bit 1 in the quad-SPI
transaction after the start. After a core or tracker reset the measurement
must run to its end and is judged like a full one, with the port's counters
taken after the reset (a core reset clears them). The model treats the step
as a reset step, so counters are compared as differences and records of
streams that had frames in it are left out. Measurements on both links whose
times overlap run as one `eye_pair` command, each judged alone without the
other link being up. The key `tap` gives the range that the trained tap must
lie in.

## Trained taps near the ends

Training takes the lowest of the widest windows (`link_lane`, strictly wider
replaces), and with the nominal 25 ps tap one UI is about 67 taps and the
training width 50 or 51. A full window therefore always lies inside the range,
and the trained tap lies between about 25 (window starting at tap 0) and 91
(window ending at tap 116, whose lower copy is cut by tap 0). Taps below 25 or
above 91 cannot be reached by training at this tap size. The top-level lane
delays were found with a short scratch case that read LANE_TAP and TRAIN_WIDTH
(no eye measurement).

| Lane delay at the pins | Trained tap | TRAIN_WIDTH |
| --- | --- | --- |
| 5 ps | 68 | 50 |
| 500 ps | 48 | 51 |
| 700 ps | 40 | 51 |
| 975 ps | 29 | 51 |
| 1,175 ps | 88 | 50 |
| 1,640 ps | 69 | 51 |

Each 25 ps lowers the tap by one, and the window switches to the upper copy
between 975 and 1,175 ps.

## Results

`OUT=build/tb-new JOBS=1 tb/top/run.sh <cases>`, one case at a time beside
one other job, on a machine with a load average of 30 to 50. The reruns of
`eye_core_reset` and `eye_both_links` took the testbench of ae629ec
(`OUT=build/tb-fix`) with the same RTL. All six passed, 6 of 6.

| Case | Result | Wall time (s) |
| --- | --- | --- |
| `eye_core_reset` | passed: lane 4 trained at 57, core reset 30 us into the sweep with its first access 304 ns after the reset's end, done after 294 us, window 31 to 81 and opening copy at 98 (one UI 67 taps), EYE_FLOOR 0, port A's counters still from the reset to the second sweep, back 149 us after the end, 40 frames lost and counted | 865 |
| `eye_tracker_reset` | passed: lane 11 of link B trained at 61, tracker reset with its first access 301 ns after the end, done after 294 us, window 35 to 85, copy at 102, counters still, back 149 us after the end | 902 |
| `eye_both_links` | passed: link A lane 2 and, 40 us later, link B lane 15 both done after 293 and 294 us, windows 34 to 83 and 33 to 82 with opening copies at 100 and 99, EYE_FLOOR 0, each port's counters still, back 150 and 149 us after each end, 40 frames lost and counted on each link | 727 |
| `eye_abort_next` | passed: abort written 324 ns (16 register-bus cycles) after the start, EYE_STATUS 0x3E04 (aborted at the trained tap 62) 3.9 us after the start, back 151.5 us after the abort with the status kept, 20 frames lost and counted | 787 |
| `eye_tap_low` | passed: lane 9 trained at 30, window 3 to 53, second sweep one UI up with the opening copy at 70 (67 taps), EYE_FLOOR 0, back 282 us after the end | 501 |
| `eye_tap_high` | passed: lane 13 of link B trained at 88, window 62 to 111, second sweep one UI down with the closing copy at 45 (66 taps), EYE_FLOOR 0, back 148 us after the end | 390 |

The link unit's trained-tap sweep is now `make unit-link-taps`
(`EYE_JOBS=1`, 1,080 s): 17 passed, 0 failed. It holds the six scenarios of
`unit-link`, a new start and abort one register-bus cycle apart, eight lane
delays and two tap sizes.

| Scenario | Trained tap | Window | Copy | One UI (taps) |
| --- | --- | --- | --- | --- |
| delay 180 ps | 61 | 35 to 84 | 101, opening | 66 |
| delay 430 ps | 51 | 25 to 74 | 91, opening | 66 |
| delay 680 ps | 41 | 15 to 64 | 81, opening | 66 |
| delay 930 ps | 31 | 5 to 54 | 71, opening | 66 |
| delay 1,180 ps | 87 | 61 to 111 | 44, closing | 67 |
| delay 1,430 ps | 77 | 51 to 101 | 34, closing | 67 |
| delay 1,680 ps | 67 | 41 to 91 | 24, closing | 67 |
| delay 1,830 ps | 61 | 35 to 85 | 102, opening | 67 |
| tap 20 ps | 51 | 18 to 81 | 102, opening | 84 |
| tap 30 ps | 34 | 12 to 54 | 68, opening | 56 |
| start and abort one cycle apart | | aborted, back within 1 ms, one retrain | | |

The unit delay of 1,830 ps is more than one UI and lands next to the 180 ps
one, so it adds no new tap.

## Faults found

None in the RTL so far.

## Faults in the tests, fixed

The first run of `eye_core_reset` failed on its counters: the host step after
the measurement was overrun, because reading the 256 counts takes about 250 us
after the return, and 600 us of out-of-service time did not cover the
measurement (294 us), the return (149 us) and the reads. The eye entry itself
matched. Both reset cases now keep the port out of service for 900 us. The
first run of `eye_both_links` failed with "link-up status set during the
measurement" for link A: the pair command read the other link's bit of STATUS
(bit 1 is link A). Both cases were rerun on the fixed testbench.

## Each new check seen to fail

`tpa compare` was run on the expected and observed files of `eye_tap_low`
with one side edited.

| Bad input | Result |
| --- | --- |
| tap range 40 to 50 | `trained tap 30, the case needs 40 to 50` |
| event `core`, EYE_STATUS at the end 0x104 | `EYE_STATUS 0x104 at the end, expected done` and two more |
| event `abort_next`, LINK_STATE 5 after the start | `LINK_STATE 5 after the start and the abort`, and done where aborted was expected |
| paired, other link down | 0 mismatches, as intended for a pair |

The up-bit check of a pair failed on the first `eye_both_links` run, on the
testbench fault above. The unit scenario `start_abort` was not seen to fail,
since no faulty RTL was run against it.

## Not simulated or not checked

A start and an abort one register-bus cycle apart cannot be placed from the
quad-SPI pins: a register write is 18 SCK clocks (288 ns, about 14
register-bus cycles) plus the CS_N gap. The top-level case writes them in
consecutive transactions, and the one-cycle spacing is made only in the link
unit test. The same spacing for the SDRAM test (review finding W4) was not
tested. Trained taps below about 25 and above about 91 were not reached, for
the reason above. The longest dwell (2^20 blocks, 50 s) was not simulated.
