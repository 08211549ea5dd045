# Quad-SPI write and read timing and the rate write, cases on the RTL of bb6dab7

The interface document requires that a read's first word is ready 22 clocks
after its last address nibble whatever came before it (section Wait clocks),
that a burst writes every word (section Quad-SPI protocol) and that a burst
reads every word as a single read would across any window boundary (section
Read-ahead). The specification empties a port's token bucket at every write of
its rate, and a rate of 0 captures nothing (section Capture path). Eight
top-level cases check these from the pins, four rules in both images. They use
the `transactions` operation and the `at_clock_stop` host step of
`tb/top/README.md` (section Back-to-back transactions).

| Case | What it does |
| --- | --- |
| `host_write_read`, `_upgrade` | writes of 2 to 8 words into the eye and capture windows (and, in the upgrade image, the histogram edges) with CS_N high for 50 to 60 ns, each followed at once by a read with 24 wait clocks and a status read, 17 sequences (20 in the upgrade image) that read a register of every window |
| `host_write_queue`, `_upgrade` | one 18-word write from 0x0184 to 0x01C8, four 8-word writes from 0x0184 50 ns apart, two 8-word writes into eye B and two into the capture window ending at MEMTEST_ROWS, three 8-word eye writes with IRQ_STATUS, IRQ_ENABLE and SNAPSHOT behind them (and three 7-word writes of the edges), each followed by a status read, and every word read back singly 10 us later |
| `readahead_stopped_clocks`, `_upgrade` | both link clocks stopped for 50 us, then 3-word bursts from 0x013C, 0x017C, 0x01BC and 0x00FC, each followed by a status read and single reads of its words |
| `capture_rate_write`, `_upgrade` | RATE_A written with 25,439 over a full bucket at 1,000,000, four 100-byte checksum-error frames 2.2 to 8.6 us after the write and one 47.8 us after it, then RATE_A at 1,000,000 for 40 us, RATE_A written with 0 and five more such frames |

The model needed no change for the rate write. Its limiter already starts an
empty bucket at every rate write and never fills one at a rate of 0, and its
first token after the write of 25,439 comes 39.31 us later. The cases expect
capture_requests to count every frame of a selected class, dropped or not, as
the capture header's sequence number does (section Capture record).

## Runs

Every run took `rtl/` and `sim/` of bb6dab7 from the working tree, with the
testbench and model of the branch, three simulations at a time:

    OUT=build/tb JOBS=3 bash tb/top/run.sh tests/cases/<case>.yaml ...

The last run of the eight cases was made at commit 01aabcb and ended with
`0 passed, 8 failed`. Each failure is the one that the defect gives.

| Case | Result | Simulated | Wall |
| --- | --- | --- | --- |
| host_write_read | FAILED, 15 of 17 reads FFFFFFFF with the underrun bit, 29 mismatches | 340 us | 75 s |
| host_write_read_upgrade | FAILED, 16 of 20 reads FFFFFFFF with the underrun bit, 31 mismatches | 347 us | 72 s |
| host_write_queue | FAILED, the error bit after four sequences, EYE_DWELL B and EYE_INDEX A old | 427 us | 92 s |
| host_write_queue_upgrade | FAILED, the same 6 mismatches | 451 us | 96 s |
| readahead_stopped_clocks | FAILED, word 2 of three bursts FFFFFFFF, status A9 | 741 us | 145 s |
| readahead_stopped_clocks_upgrade | FAILED, the same 9 mismatches | 741 us | 137 s |
| capture_rate_write | FAILED, 10 records taken where 1 is expected, no rate drop | 586 us | 101 s |
| capture_rate_write_upgrade | FAILED, the same 11 mismatches | 586 us | 96 s |

A read right after a bridged write burst (`host_write_read`):

    tb_top: transactions eye_a_link_a: 3 transactions, CS_N high 52 ns between them, FFFFFFFF read at 00000100
    MISMATCH /reads/eye_a_link_a.1@0x0100/value: 4294967295 (0xffffffff), expected 65541 (0x10005)
    MISMATCH /reads/eye_a_link_a.2.status/underrun: 1 (0x1), expected 0 (0x0)
    MISMATCH /reads/capture_ctrl.1@0x3000/value: 4294967295 (0xffffffff), expected 0 (0x0)
    MISMATCH /reads/eye_4_general_status.1@0x0014/value: 4294967295 (0xffffffff), expected 15 (0xf)

Two sequences read correctly on this RTL, the 2-word write with CS_N high for
60 ns (`eye_a_link_a_60`) and the 3-word write followed by a read of ID
(`eye_3_general_id`). They stay in the case. In the upgrade image the read of
LINK_STATE A after the 7 edge words (`edges_link_a`) fails, and the reads of
the edges after 7 edge words (`edges_edges`) and after 3 eye words
(`eye_3_edges`) pass.

Writes refused at a full write queue (`host_write_queue`):

    tb_top: transactions eighteen: status a3 after transaction 1
    MISMATCH /reads/eighteen.1.status/error: 1 (0x1), expected 0 (0x0)
    MISMATCH /reads/eighteen.check@0x01c8/value: 65536 (0x10000), expected 2000 (0x7d0)
    MISMATCH /reads/four_by_eight.check@0x0194/value: 103 (0x67), expected 104 (0x68)
    MISMATCH /reads/eye_b_capture.4.status/error: 1 (0x1), expected 0 (0x0)
    MISMATCH /reads/eye_general.5.status/error: 1 (0x1), expected 0 (0x0)

In the two last sequences the refused words were ones whose loss the read-back
cannot show (read-only and undefined offsets), so only the error bit fails.
The first version of `eye_general` had two 8-word eye writes ahead of the
general words and passed on this RTL; the sequence now has three.

Bursts from the last word of a bridged window with both clocks stopped
(`readahead_stopped_clocks`):

    tb_top: burst link_a_link_b of 3 words from 0000013c, first 00000000, last 00000000, status a9
    MISMATCH /same_reads/link_a_link_b@0x0140: 0xffffffff, read singly 0x00010000
    MISMATCH /same_reads/link_b_eye_a@0x0180: 0xffffffff, read singly 0x00000000
    MISMATCH /same_reads/eye_a_eye_b@0x01c0: 0xffffffff, read singly 0x00000000
    tb_top: burst general_link_a of 3 words from 000000fc, first 00000000, last 00000000, status a1

The burst from 0x00FC, one word before link A, reads right.

The rate writes (`capture_rate_write`):

    MISMATCH /counters/after_25439/A/capture_rate_drops: 0 (0x0), expected 4 (0x4)
    MISMATCH /counters/after_0/A/capture_rate_drops: 0 (0x0), expected 9 (0x9)
    MISMATCH /ring/end/count: 10 (0xa), expected 1 (0x1)
    tb_top: 10 captures of port A, 0 of port B, RING_COUNT 10

The first upgrade runs of `host_write_read`, `host_write_queue`,
`readahead_stopped_clocks` and `capture_rate_write` also failed on histogram
bins, because the cases set no edges. They now set the edges of
`readahead_windows_upgrade`.

## Existing cases with the new testbench and model

The same run on bb6dab7 passed every case that the testbench and model changes
could touch:

| Case | Result | Wall |
| --- | --- | --- |
| readahead_reset, readahead_reset_upgrade | passed | 146 s, 131 s |
| readahead_snapshot, readahead_snapshot_upgrade | passed | 121 s, 118 s |
| readahead_windows, readahead_windows_upgrade | passed | 110 s, 101 s |
| register_map, register_map_upgrade | passed | 90 s, 85 s |
| capture_rate | passed | 85 s |

The model tests (`cd model && python3 -m pytest -q tests`, with
`/usr/bin/python3`) passed 370 of 370, 18 of them new in
`model/tests/test_host_timing.py`. They include a check that an observed
FFFFFFFF with the underrun bit, a lost write and a burst word unlike its single
read each fail the comparison.

No case was run on mended RTL, which did not exist on this branch, so none is
yet seen to pass. The CI set (`--ci`) was not run.
