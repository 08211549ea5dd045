# Read-ahead cases on the release 1.2 RTL

The interface document (section Read-ahead) requires that a word read ahead
serves only the transaction that fetched it, and that a burst across window
boundaries reads what single reads return. Six top-level cases check this
from the pins, with every word compared with the model. They use the
register burst operations of `tb/top/README.md` (section Register bursts).

| Case | What it does |
| --- | --- |
| `readahead_snapshot`, `_upgrade` | traffic that moves every class of port A's counters, SNAPSHOT, a six-word burst from 0x1000, more traffic, SNAPSHOT, then a burst to the last counter from a following offset, nine times for the offsets 0x1018 to 0x1038 |
| `readahead_reset`, `_upgrade` | SNAPSHOT, the six-word burst, the core held by CONTROL bit 0, a burst from a following offset that must give the reset response, the core released and the same burst read as zero, for the same nine offsets |
| `readahead_windows`, `_upgrade` | 20 bursts across every window boundary of the map (general, link A, link B, eye A, eye B, counters A and B, streams, capture, histogram), each word also read singly, the link B to eye A sequence 0x0170 then 0x0180 as single reads and as one burst, one 72-word burst through all link and eye windows, then a 72-word burst from 0x2FF0 to 0x310C with the SDRAM domain held by CONTROL bit 2 and again after its release |

## Runs

All runs took `rtl/` and `sim/` of commit fb1eaad, which holds the release 1.2
RTL, with two simulations at a time on the shared machine:

    JOBS=2 tb/top/run.sh tests/cases/readahead_*.yaml

The first version of the snapshot and reset cases read only from 0x1018, the
second from 0x1018 and 0x1028. Neither showed a stale word on this RTL. A temporary probe of the port A
counter bridge, in a scratch copy of the testbench that was not kept, showed
why. The host master reads a bridged window three to four words ahead of the
words that the SCK side has taken, so after the six-word burst the bridge had
answered 0x1000 to 0x1028 and expected 0x102C next:

    probe 273580000 req 1 ack 0 err 0 addr 28 data 00000000 expect 28 stream 1 serial 1 cs_n 1 follow 1 start 0
    probe 306640000 req 1 ack 0 err 0 addr 18 data 00000000 expect 2c stream 1 serial 1 cs_n 0 follow 0 start 1

A burst from 0x1018 or 0x1028 therefore makes a new request and is served
fresh. Row X1 of the design review (Release 1.3 change) names 0x1028, one word
short of what this RTL does. How far a burst is read ahead is not fixed by the interface, so the
cases now take every offset from 0x1018 to 0x1038 in turn.

| Case | Bursts from 0x1018 | From 0x1018 and 0x1028 | From 0x1018 to 0x1038 | Time of the last run |
| --- | --- | --- | --- | --- |
| readahead_snapshot | passed | passed | FAILED at 0x102C | 404 s |
| readahead_snapshot_upgrade | failed, histogram bins (no edges in the case) | passed | FAILED at 0x102C | 399 s |
| readahead_reset | failed, `/host/errors: 1` | passed | FAILED at 0x102C | 472 s |
| readahead_reset_upgrade | not run | passed | FAILED at 0x102C | 439 s |
| readahead_windows | passed | passed | unchanged | 340 s |
| readahead_windows_upgrade | not run | passed | unchanged | 301 s |

The two failures of the first run came from the cases and the testbench, not
from the RTL. The upgrade cases now set the histogram edges, and the error bit
that a held burst leaves for the next status read is logged at the release
(see below) instead of being added to the `host` totals.

In `readahead_snapshot` the burst from 0x102C returned the low words of
fcs_error and no_signature from the eighth snapshot instead of the ninth:

    MISMATCH /reads/following_102c@0x1030/value: 6 (0x6), expected 7 (0x7)
    MISMATCH /reads/following_102c@0x1038/value: 6 (0x6), expected 7 (0x7)

In `readahead_reset` the burst from 0x102C, made with the core in reset,
returned the counts from before the reset for the same two words, while the
other words gave the reset response:

    MISMATCH /reads/held_102c@0x1030/value: 1, none of 2 allowed outcomes (... expected 0 (0x0); ... expected 4294967295 (0xffffffff))
    MISMATCH /reads/held_102c@0x1038/value: 1, none of 2 allowed outcomes (... expected 0 (0x0); ... expected 4294967295 (0xffffffff))
    tb_top: burst held_102c of 21 words from 0000102c, first 00000000, last ffffffff, status af

The upgrade image gave the same two mismatches in each case. Every other
offset passed in all four runs. The bursts across the window
boundaries, the X5 sequence and the held SDRAM window all matched the model
and their single reads on both images:

    tb_top: burst x5_single_0170 of 1 words from 00000170, first 00003c3c, last 00003c3c, status a1
    tb_top: burst x5_single_0180 of 1 words from 00000180, first 00000000, last 00000000, status a1
    tb_top: burst capture_held of 72 words from 00002ff0, first 00000000, last 00000000, status ab
    tb_top: burst capture_released of 72 words from 00002ff0, first 00000000, last 00000000, status a1

Known issue 16 does not show on this RTL, in which EYE_CMD reads are served by
the general registers. The windows cases must be run again once EYE_CMD is
served by its bridge.

## Checks of the checks

The comparison was seen to fail on bad input. In the observed results of a
passing `readahead_snapshot` run, the low word of link_error at 0x1018 was set
to its first-snapshot value and that of fill_error at 0x1040 to the
third-snapshot value, and `python3 -m tpa compare` reported both and exited
with 1. In `readahead_windows` a changed single read, FFFFFFFF at 0x0180, a
value of 0x12 in the held capture window and a clean status after the held
burst each gave a mismatch. `model/tests/test_readahead.py` repeats these
checks on the model's own results.

## What was not checked

No 64-bit counter was seen torn on this RTL. The stale words at 0x1030 and
0x1038 were low words whose high words read 0 in both snapshots, because no
count reaches 2^32 in a simulation, so a stale high word cannot be told from
a fresh one. A torn counter fails through its low word, which
`test_torn_counter_fails` shows on the model only.

The error and underrun bits are judged per burst, not per word. After a burst
into the held core window the next status read showed the error bit once more
(`status a7 before the release`), from read-ahead words that timed out after
the burst ended. The testbench logs it and does not judge it.

Only the core and SDRAM domains are held, because CONTROL holds no link
domain, and the stream registers are answered on the register-bus side
(`host_stream`), so a tracker reset does not put them behind a bridge. A burst of
the link registers is refused by the model in a case with link events.

Each case takes more than four minutes (301 s to 472 s with two at a time), so
none is in the `--ci` list. All six run in the `--full` list, which takes every
case in `tests/cases`.
