# Reference model and top-level cases of the second signature version

The reference model now accepts both signature versions. The locator takes the
lowest accepted candidate of either magic. A version 2 signature gives a 12-bit
stream ID and a 36-bit transmit time, and the fill seed takes bytes 4 and 5 as
sent for both versions. Each good frame's event carries latency_bad by the rule
of its version, and the tracker counts latency_error from that bit and takes a
33-bit transit difference for the jitter. The histogram bins only events
without latency_bad. The model also sets capture header flag bit 3 and reads
SIGNATURES (0x000C) as 3 in both images, with VERSION kept at 0x0100.
`python3 -m tpa gen --versions 1` predicts the analyzer of release 1.0 from the
same case, which reads SIGNATURES as 0 and finds no version 2 signature.

Case files select the version per frame group with `version` (1 by default, or
a list used in turn, so `[1, 2]` alternates and `[1, 1, 1, 2]` gives three to
one). New group keys set a transmit time directly (`tx_time`), the IPv4
destination (`ipv4_dst`), and bytes or a whole signature planted at a frame
offset (`plant`). New corruptions are `magic_00`, `magic_03`, `magic_81`,
`tx_time_35`, `tx_time_32`, `fill_odd` and `fill_long`, and an unknown
corruption is refused. The receive timestamp of a frame is `rx_origin_ns`
(10^9 unless the case sets it) plus the link position of its last byte, and
the transmit time is that minus the latency, modulo 2^32 or 2^36. Any latency
is therefore made without simulating it, and `rx_origin_ns` puts the receive
clock just ahead of the 2^36 wrap.

## Runs

| Command | Result |
|---|---|
| `cd model && python3 -m pytest -q tests` | 237 passed (144 before the change) |
| every existing case through the model of a30b783 and the new model | `expected.json` byte-identical for all 25 |
| six faults planted in copies of the model, `tests/test_version2.py` on each | 6 caught |
| `OUT=build/v2model/tb JOBS=3 bash tb/top/run.sh tests/cases/v2_*.yaml` | 8 passed, on the RTL of 4d9686e |
| `RTL_FROM=4072fed OUT=build/v2model/tb-r10 JOBS=1 bash tb/top/run.sh tests/cases/v2_*.yaml` | 8 failed, each with 0 mismatches against `tpa gen --versions 1` |
| `OUT=build/v2model/tb-ci JOBS=2 bash tb/top/run.sh --ci` | 6 passed, 0 failed, on the RTL of 4d9686e with the new model and testbench |
| `tb/top/compat.sh` | see "Register compatibility check, first runs" |

The version 2 cases were written to fail on the RTL of release 1.0, but the RTL
of the change landed (commit 4d9686e) while they were being written. The runs
on the working tree took exactly that RTL (the `rtl/` and `sim/` difference
from a30b783 was identical), and every case passed. To show that the cases fail
for the missing version 2 alone, they were run again on the RTL of 4072fed and
compared both with the version 2 expectation and with the release 1.0
prediction of the same case. Every difference from the version 2 expectation is
explained by the release 1.0 rule, because the release 1.0 prediction matched
every counter, record, capture and read:

    MISMATCH /counters/end/A/no_signature: 244 (0xf4), expected 0 (0x0)
    MISMATCH /reads/signatures/value: 0 (0x0), expected 3 (0x3)
    MISMATCH /captures/end/A/0 flags: 00, expected 04

| Case | What it carries | 4072fed, version 2 expectation | 4072fed, release 1.0 prediction | 4d9686e | Time on 4d9686e |
|---|---|---|---|---|---|
| v2_offsets | offsets 0 to 63, 64-byte IPv4, 68-byte VLAN, 84-byte IPv6 and 88-byte VLAN IPv6 minimum frames, every start lane, both ports | 137 mismatches | 0 | passed | 274 s |
| v2_jumbo | 9,600-byte frames back to back, latencies to 2^32 − 2, an oversize neighbour | 42 mismatches | 0 | passed | 326 s |
| v2_mixed_line_rate | 3,000 64-byte frames per port at 14.88 Mpps, versions alternating on one stream and apart on others | 86 mismatches | 0 | passed | 246 s |
| v2_chance_matches | candidates of either magic ahead of either version, near misses, two false streams counted good, 122.92.30.1 and .2 at 7,732 to 9,600 bytes, an IPv6 destination | 128 mismatches | 0 | passed | 338 s |
| v2_corrupt | every version 2 field corrupted, with and without fill, captured | 174 mismatches | 0 | passed | 161 s |
| v2_latency | version 2 and 1 latencies at the edges, receive times across the 2^36 wrap with the bits above 35 not zero | 99 mismatches | 0 | passed | 239 s |
| v2_fill_seed | F of 2, 100, 1,454 and 9,000, every nibble against sequence bits 29 and 28, IDs 0, 5, 2,047, 2,048 and 4,095 | 73 mismatches | 0 | passed | 277 s |
| v2_histogram | upgrade image, edges 2^31 − 1, 2^31, 3·10^9 and unordered ones, 2^32 − 1 in no bin | 49 mismatches | 0 | passed | 147 s |

## Existing cases and tracker step cases

The model's two release 1.0 assertions about 7A5C1E02 now state the new rule.
`test_classes` expects a frame whose magic was replaced by 7A5C1E02 to be a
checksum error, and the locator test expects the version 2 candidate to be
found, and each keeps the old result for `versions=(1,)`.

No case file `tests/cases/chance_matches.yaml` exists in this tree, and no
existing case places 7A5C1E02 ahead of a signature. The expected results of
all 25 existing cases are byte-identical between the two models, so no frame
of an existing case changes its class and no frame was moved.

The tracker step cases of the second version (`tests/cases/tracker/v2_*.yaml`)
use a `preload` operation, top-level `edges` and an expected `bins` list. The
model's case runner now takes all three, and the model tests run every tracker
case in both images, the shipping image expecting every bin to read zero.

## Faults planted in the model

Each fault was planted in a copy of `model/` under `build/v2model/mutants`, and
`tests/test_version2.py` was run on the copy.

| Fault | Result |
|---|---|
| latency_bad of version 2 from 2^32 instead of 2^32 − 1 | caught, 2 failed |
| fill seed from the 12-bit stream ID instead of bytes 4 and 5 | caught, 5 failed |
| locator accepts only the first magic | caught, 17 failed |
| 32-bit transit difference in the jitter | caught, 1 failed |
| capture flag bit 3 never set | caught, 1 failed |
| transmit-time bits 35 to 32 taken from bits 15 to 13 | caught, 3 failed |

## What failed or was not checked

The first run of `v2_corrupt` used 10 good frames per port around the errored
ones. It passed on 4d9686e, but the release 1.0 prediction of that case could
not be made, because 20 frames then become captured no_signature frames, whose
rate-limiter decisions fall too close to a token. The case now has 4 good frames
on each side of the errored ones, and was run again (passed, 161 s).

The start lanes of `v2_offsets` are checked in the model from the link
positions of the frames (all 16 on both ports, and all 16 lanes of the
signature's first byte), not from the RTL. No long variant of
`v2_mixed_line_rate` was written. The case keys above and `tb/top/compat.sh`
are not yet in `tb/top/README.md` or the verification guide. Neither line
coverage nor the netlist smoke test was run with the new cases.

Each testbench build runs Verilator with four jobs, so the builds used more
than the three parallel jobs that these runs were limited to. One check that `tb/top/compat.sh` fails on a
side without a testbench also ran a fourth simulation for about four minutes.
