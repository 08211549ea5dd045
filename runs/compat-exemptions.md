# Register compatibility with exemptions that the model checks

`tb/top/compat.sh` used to print the links' training outcomes (RETRAINS,
RETRAIN_TIME, LANE_TAP) and compare no other word loosely, so `resets` and
`retrain_first_word` failed against release 1.0 on event drops and on port B's
counts after the retrain, while the model checked those counts only as deltas
or as a range as wide as the frames sent. On the upgrade image
`retrain_first_word` also failed against the model itself, with `ok, 0 lost in
the partial block` where 1 was expected.

## Cause

The upgrade failure was not in the come-up word. A run of the case on both
images (a copy of the case with `image: upgrade` and the edges set, as
`--swap-images` writes it) showed the receiver up at word 3 of its block on
both, and RETRAIN_TIME shorter by 9 word clocks on the upgrade image, where
the edge writes moved the request 7 words earlier:

    shipping: tb_top: resetting retrain_b at 404132000, link A word 34622
    shipping: tb_top: link B receiver up at 554716000, first word 3 of block 2970, frame 1648 from word 0 of block 2971
    shipping: tb_top: link B LOST_FRAMES 0 before the retrain, 1612 after it, last frame before it 35, 1611 frames sent after it before the receiver was up
    shipping: tb_top: link B state 5, retrains 1, last retrain 12867 word clocks
    upgrade:  tb_top: resetting retrain_b at 404052000, link A word 34615
    upgrade:  tb_top: link B receiver up at 554529000, first word 3 of block 2969, frame 1646 from word 0 of block 2970
    upgrade:  tb_top: link B LOST_FRAMES 0 before the retrain, 1611 after it, last frame before it 33, 1611 frames sent after it before the receiver was up
    upgrade:  tb_top: link B state 5, retrains 1, last retrain 12858 word clocks

On both images one frame was passed on cut by the retrain (`link_error` 1 in
port B's counters). On the upgrade image it was frame 34, whose start left the
unpacker after the state had left up, so the testbench, which sampled frame
starts only in the up state, took 33 as the last frame passed and counted 34
among the lost. The receiver comes up three word clocks after the deskew
check of word 0 (header check, check, promote), so word 3 is fixed by
`link_rx`. What moves is the block, which the model did not place at all: it
kept the link down for the whole 500 µs of the retrain.

## Fix

The testbench samples frame starts until the receiver is up again. The model
places a first-word retrain from the training: the link goes down in the block
after the request word, with the frame in the unpacker cut at any place the
host's timing allows, and comes up RETRAIN_TIME / 16 plus one to three blocks
later. It runs the case at each place and at two training lengths, and every
count that differs becomes a rule that `tpa compare` turns into a range from
the RETRAIN_TIME read at the end (and fails when RETRAINS shows a restarted
training). For 12,867 word clocks LOST_FRAMES must lie in 1,610 to 1,615 and
port B's frames at the first snapshot in 3,811 to 3,816.

The model now also checks, at the end of every case, RETRAINS (from the
case's triggers), RETRAIN_TIME (12,858 to 40,000) and LANE_TAP (each lane's tap
times 25 ps plus its own sub-bit delay within 2 taps of the link's phase), and
in `resets` the event drops of the tracker wipe at every snapshot (428 to 489).
The testbench reads the 13 link words for this.

`compat.sh` takes the exempted words of each case, with their reasons, from
`tests/cases/compat/exemptions.yaml`, looks up the model's check of each in
both sides' `expected.json`, and fails a case whose exempted word has none or
has a range as wide as the register. Every other word is compared exactly, and
a differing observed link or counter field is skipped only where the word is
exempted and the model checks that field.

## Runs

The RTL is that of main at fb1eaad (release 1.2, no change under `rtl/` or
`sim/`). Each new side ran from an export of the branch commit named, so that
edits made meanwhile reached neither side, on a machine with a load average of
21 to 34. `JOBS=1` runs one simulation a side, two at a time.

    OUT=build/compat-run/named JOBS=1 bash tb/top/compat.sh -c tests/cases/resets.yaml \
        -c tests/cases/retrain_first_word.yaml -c tests/cases/smoke.yaml -c tests/cases/bad_signature.yaml \
        e1ea3f0 build/compat-run/tree-2c8fc2f
    OUT=build/compat-run/named JOBS=1 bash tb/top/compat.sh -c tests/cases/retrain_first_word.yaml \
        -c tests/cases/bad_signature.yaml e1ea3f0 build/compat-run/tree-f2fc5d9
    OUT=build/compat-run/swapped JOBS=1 bash tb/top/compat.sh -c tests/cases/resets.yaml \
        -c tests/cases/retrain_first_word.yaml -c tests/cases/smoke.yaml --swap-images \
        e1ea3f0 build/compat-run/tree-f2fc5d9

The first run (2c8fc2f) passed `resets` and `smoke`, with every word outside
the exemptions equal. `retrain_first_word` and `bad_signature` failed against
the model on both sides in LANE_TAP alone: lane 1 of link A settled at tap
119 (and at 117 in `bad_signature`), the middle of the eye that tap 127 cuts
short, which the first form of the lane rule did not allow:

    MISMATCH /links/end/A/lane_tap/1: tap 119 with 3 ps of lane delay lies -370 ps from the link's trained phase

The rule now also takes the middle of an eye cut short by either end of the
delay line, for eye widths of 36 to 60 taps (47 here). Both cases ran again
with it (f2fc5d9) and passed on both sides (`compat: 2 passed, 0 failed`). In
`retrain_first_word` every word outside the exemptions read the same, and the
training rules held on both sides:

    compat: exempt 0x014c link B LOST_FRAMES       old 000007c8, new 0000064c, differs
    compat: exempt 0x0158 link B RETRAIN_TIME      old 00003e23, new 00003243, differs
    compat: exempt 0x1100 port B frames            old 00000d9c, new 00000f18, differs
    compat: 126 registers compared, 0 differ, 27 exempted, 16 observed fields exempted

Release 1.0 retrains link B in 15,907 word clocks and loses 1,992 frames,
release 1.2 in 12,867 and 1,612. Both lie in the range that the rule takes
from each side's own RETRAIN_TIME (1,990 to 1,995 and 1,610 to 1,615).
In `resets` the event drops were 449 on the old side and 450 on the new, in
428 to 489.

With `--swap-images` all three cases ran on the upgrade image, with the
histogram edges written at the start, and passed on both sides with every
word outside the exemptions equal (`compat: 3 passed, 0 failed`).
`retrain_first_word` now passes against the model there too. The edge writes
still move the request (the link goes down after frame 34 instead of 35), the
frame cut by it is now taken as the last passed, and the receiver comes up
with word 3 on both sides:

    new: tb_top: link B receiver up at 554529000, first word 3 of block 2969, frame 1646 from word 0 of block 2970
    new: tb_top: link B LOST_FRAMES 0 before the retrain, 1611 after it, last frame before it 34, 1610 frames sent after it before the receiver was up
    new: tb_top: first frame after the link B retrain: ok, 1 lost in the partial block
    old: tb_top: first frame after the link B retrain: ok, 1 lost in the partial block

`line_rate_64`, in which release 1.0 restarted a training, ran alone on each
side with `tb/top/run.sh` (the old side with `RTL_FROM=e1ea3f0`) and passed
against the model on both, RETRAINS of link A being 1 on release 1.0 and 0 on
release 1.2, in the allowed 0 to 1.

Before is the release 1.2 record at 9e99df9, in which the training outcomes
were printed and not compared. After counts the 153 words less SIGNATURES.

| Case | Image | Before | After: compared / differing / exempted | After |
| --- | --- | --- | --- | --- |
| `resets` | shipping | failed, EVENT_DROPS of both ports | 135 / 0 / 18 | passed |
| `retrain_first_word` | shipping | failed, LOST_FRAMES and port B counters | 126 / 0 / 27 | passed (second run) |
| `smoke` | shipping | passed | 139 / 0 / 14 | passed |
| `bad_signature` | shipping | passed | 139 / 0 / 14 | passed (second run) |
| `resets` | upgrade | failed, EVENT_DROPS of port B | 135 / 0 / 18 | passed |
| `retrain_first_word` | upgrade | failed, LOST_FRAMES, and against the model on both sides | 126 / 0 / 27 | passed |
| `smoke` | upgrade | passed | 139 / 0 / 14 | passed |
| `lane_skew` | shipping | passed | 139 / 0 / 14 | passed (third run) |
| `frame_errors` | shipping | passed | 139 / 0 / 14 | passed (third run) |
| `swaps` | shipping | passed | 139 / 0 / 14 | passed (third run) |

The third run was the second command with `-c tests/cases/lane_skew.yaml -c
tests/cases/frame_errors.yaml -c tests/cases/swaps.yaml` (`compat: 3 passed, 0
failed`).

## Planted exemption

Two words that the model does not check in `resets` were added to a copy of
the exemption list: port A's frames, of which the model checks only the
deltas after the resets, and link A's CORE_DROPS, which the model allows over
the whole register. The first run's folders were judged again:

    EXEMPTIONS=build/compat-run/plant/exemptions.yaml OUT=build/compat-run/named \
        bash tb/top/compat.sh --compare-only -c tests/cases/resets.yaml e1ea3f0 build/compat-run/tree-2c8fc2f
    compat: MISMATCH exempted word port A frames is not checked by the model in resets (old: /counters/end/A/frames absent)
    compat: MISMATCH exempted word link A CORE_DROPS is not checked by the model in resets (old: /links/end/A/core_drops holds no absolute value)
    compat: resets FAIL, 4 mismatches
    compat: 0 passed, 1 failed

With the committed list the same call passes (`compat: 1 passed, 0
failed`). The model's new checks were each seen to fail on an edited copy of
the new side's `observed.json` of `resets`: EVENT_DROPS of 0 and of 900
(`0, expected 428 to 489`), RETRAINS of 5 and RETRAIN_TIME of 0. The model
tests also fail the lane rule on one lane moved by 3 taps and on all taps at
0, and the training rule on 1,992 lost frames at 12,867 word clocks and on a
second retrain.

## Not run or not checked

`make release-compat` was not run: the 34 version 1 cases take about 3 hours
a side at one simulation a side, longer than this run was allowed. Only the cases
above ran, so 27 cases on their own image and 31 on the other are unchecked
under the new rules. The release run of all 34 cases on the merged RTL is recorded apart.

The case files were not changed. `resets` already snapshots the counters
after its four resets and again after the following traffic, and
`retrain_first_word` after the retrain and later, and the model now checks the
exempted words at each of these snapshots. Neither case takes a snapshot before
its reset or retrain, so the words are not checked ahead of it.

The netlist smoke test compares the netlist's `observed.json` with the RTL's
and now also sees RETRAINS, RETRAIN_TIME and LANE_TAP. It was not run. The
lane rule is fitted to the front-end model's 25 ps taps and to eye widths seen
in these runs, not to silicon. RETRAINS is allowed up to twice a link's
triggers and one, so a second restart in a training would pass if the link
has other triggers. The come-up word is still 3, fixed by `link_rx`, and the
model takes it as such. The link unit testbench (`tb/unit/link`) keeps its
own fixed come-up word and was not run.
