# Capture ring at its end, top level

Until these runs the top-level testbench had never seen RING_DROPS or
RING_OVERWRITES other than 0, because a case cannot write and read back the
196,608 slots of the ring. The cases `ring_end_stop` and `ring_end_overwrite`
now reach the last slot by a testbench deposit into the ring registers of
`capture_memctl`, with the model loaded the same way (`tb/top/README.md`, Ring
deposits). The ring itself keeps its full size.

Both cases were run on rtl/ and sim/ of commit 4072fed (`RTL_FROM=HEAD`) with
`tb/top` and `model/` from the working tree:

    RTL_FROM=HEAD OUT=build/tbreset/tb JOBS=2 bash tb/top/run.sh \
      tests/cases/ring_end_stop.yaml tests/cases/ring_end_overwrite.yaml

Both passed, every ring register at every read and every capture record equal
to the model's. They were run again with the final testbench, together with
`first_access` and `retrain_first_word`, and passed again with the same figures.

| Case | Time, first and second run | RING_COUNT full | RING_DROPS | RING_OVERWRITES | Records read |
| --- | --- | --- | --- | --- | --- |
| ring_end_stop | 202 s, 183 s | 196,610 | 4 | 0 | 12 (7 A, 5 B) |
| ring_end_overwrite | 194 s, 170 s | 196,610 | 0 | 4 | 16 (9 A, 7 B) |

From the overwrite run's `sim.log`:

    tb_top: ring load load: write slot 2 to 196603, read slot 2 to 5, 196598 stale slots, at 421365000
    tb_top: ring full: RING_COUNT 196610, RING_DROPS 0, RING_OVERWRITES 4
    tb_top: ring skip skip: read slot 9 to 196603, past 196594 stale slots, 14 records left, write slot 9, at 477565000
    tb_top: 9 captures of port A, 7 of port B, RING_COUNT 16

The write slot passed the last slot (bank 3, row 4,095, position 11) and wrapped
to slot 0, the read slot moved from 5 to 9 with the four overwrites, and the
host then read the records across the same wrap.

## Model change

The model's ring counted the prefetch buffers among its slots, so it would have
reported a full ring two records early. The specification gives that a full
ring replaces the oldest record still in the SDRAM and that RING_COUNT reads at
most 196,610. The model now keeps the two oldest records in the buffers, outside
the slots, and its unit test of the ring was rewritten for that (`model/tests`,
20 passed in `test_analyzer.py`, and the whole suite, 164 tests at the last run, passed).

| Ring figure at a full ring | Model before | Model now, and the RTL |
| --- | --- | --- |
| records when the first is dropped or overwritten | 196,608 | 196,610 |
| record overwritten | the oldest, in a buffer | the oldest in the SDRAM |

## Check seen to fail

The stop case was run once more from its generated files with the script line
`ring_load load 196603 196598` changed to `196599`, one stale slot more than the
model loads (scratch run under `build/tbreset/scratch`). The comparison failed
with 8 mismatches, among them:

    MISMATCH /deposits/skip: 'ok, 196599 stale', expected 'ok, 196598 stale'
    MISMATCH /ring/full/drops: 5 (0x5), expected 4 (0x4)
    MISMATCH /ring/loaded/count: 196601 (0x2fff9), expected 196600 (0x2fff8)
    MISMATCH /captures/end/B: 4 entries, expected 5

## Not checked

The deposit bypasses the path by which the ring fills in service, so these
cases show the wrap, the full test and the stop and overwrite decisions at the
end of the ring, not 196,608 real writes. Stale slots are never read, so the
SDRAM rows behind them are not read back. Only the shipping image was run.
