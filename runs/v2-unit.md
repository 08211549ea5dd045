# Unit testbenches for the second signature version

The unit testbenches of core, tracker, host and capture were extended to the
second signature version and run on the RTL of commit 4d9686e (no change to
`rtl/` in the working tree at the time). Core, tracker, capture and link ran
with `BUILD_DIR=build/v2unit`, host with its own script's fixed folder, each
under `taskset -c 13,14` on a shared machine (load 12 to 26 on 15 cores).
Every unit passes, and no test showed an RTL fault.

| Unit | Testbench of 4d9686e | Extended testbench |
| --- | --- | --- |
| core | 14 passed, 1 failed (`chance_matches`) | 29 passed, 0 failed |
| tracker | 62 passed, 0 failed | 82 passed, 0 failed |
| host | 60 passed, 2 failed (general-register burst read, both images) | 62 passed, 0 failed |
| capture | 15 of 15 named tests passed, cases and four-state run not rerun | 25 passed, 0 failed |
| link | not run | 32 passed, 0 failed (unchanged) |

The core figure is lint, the Yosys parse, 19 tests and 8 planted-fault checks.
The tracker figure is, per image, 29 cases, 6 random cases, 2 random cases
with version 2 latencies and 4 planted-fault checks.

## Causes of the two failures

`chance_matches` changed the last magic byte of 20 true version 1 signatures
to 02 and expected no signature, as release 1.0 gives. Release 1.1 takes
them as version 2 signatures whose checksum fails:

    FAIL chance_matches: result, last word at edge 39764
      got      class 7 found 1 offset 51 stream 1250 seq aa25fc0b tx 0c0b57af2 length 200
      expected class 5 found 0 offset 0 stream 0 seq 00000000 tx 000000000 length 200

The testbench's own model now accepts both magics, splits bytes 4 and 5 for
version 2 and forms the fill seed from them as sent. The test keeps its
version 1 chance matches with their release 1.0 results and adds the same
five cases with 7A5C1E02 ahead of a version 1 signature. Rejected candidates
(odd fill length, too long) are passed over and the frame is good, as in
release 1.0. A 7A5C1E02 candidate that fits wins and is a fill error with a
fill of 4 bytes, or a checksum error with none, reported as version 2. The
changed-magic frames are now expected as version 2 checksum errors. The
test checks the model's class and version for each of these frames against
the class it states.

The host burst read expected 0 at 0x0C:

    error at 10928.0 ns in burst read of the general registers at 62.5 MHz: reserved 0x0C

It now expects SIGNATURES = 3 and also checks CONTROL and IRQ_ENABLE. A single
read after a write to 0x0C checks that the write is ignored. That added
transaction moved the SCK phase of the next test, and its check of the
retrain pulses 40 ns after the write failed. The pulses rise 35 ns after the
write in the old phase and 43 ns in the new one, and no latency is specified,
so the check now waits up to 100 ns for them.

## New checks

| Unit | Check | Covers |
| --- | --- | --- |
| core | `v2_offsets`: version 2 at 64 offsets from 16 start lanes, results 21 edges after the last word, and 20 after the start that closes one of 146 open frames | V4 |
| core | every test: the 20-edge timing of frames closed by a start, unchecked before | V4 |
| core | `v2_high_lanes`: signature at lanes 11, 13, 14 and 15 from every start lane, nibble F with IDs 7FF, FFF and 000, version 1 with 07FF and FFFF | V5 |
| core | `mixed_versions_in_word`: accepted version 2 at lane 2 and version 1 at lane 8 of one word and the reverse, as true signature and as chance match | V7 |
| core | `back_to_back_versions`: 64-byte frames back to back from every start lane, versions alternating | |
| core | `latency_edges`: differences 0, 2^31 − 1, 2^31, 2^32 − 2, 2^32 − 1, 2^32, 2^32 + 5, 2^35 − 1, 2^35, −1, −5000 and two across the 2^36 wrap, both versions, 16 lanes, in the track events | |
| core | `mixed_versions`: 1,500 frames of both versions with errors, cuts, stalls and random 36-bit differences | |
| tracker | `v2_latency_bad`, `v2_jitter_wide`, `v2_histogram_wide` (bins also stated in the case), `v2_latency_sum_wrap` | V6, V10 |
| tracker | `random_versions_1` and `_2`: the random cases with half the events given version 2 latencies and edges above 2^31 | |
| host | SIGNATURES, CONTROL and IRQ_ENABLE in the burst read, SIGNATURES after a write, both images | V9 |
| capture | flag bit 3 in word 0 of every record read, with version 2 on a third of the results and transmit-time bits 35 to 32 set | V5 |

The tracker reference takes latency_bad from the event, with the version 1
rule when a case gives no `bad` key, and takes the jitter's transit
difference over 33 bits. The latency-sum case preloads a record with a sum
within 3 × 2^31 of 2^56. `tracker_tb` writes it into `record_mem` once the
sweep has ended and the pipeline is empty, and three events follow back to
back, so the wrap is taken by the adder of the apply stage and the later
events forward the sum. The four new cases were also run through the
reference model's tracker case runner as it stood in the working tree, which
gave no miss in either image.

## Planted faults

Each new check was seen to fail on a planted bad expectation. Core and
tracker plant theirs in every run (`+plant=` and `--plant`). Host and capture
were planted once in copies under `build/v2unit/before`.

| Unit | Planted expectation | Run on | Result |
| --- | --- | --- | --- |
| core | result one edge late (`late_result`) | `v2_offsets` | fails, and every other test |
| core | closed frame one edge late (`late_closed`) | `v2_offsets` | fails |
| core | 7A5C1E02 is no candidate (`v1_only`) | `chance_matches`, `back_to_back_versions` | fail |
| core | nibble not taken into transmit time (`no_high_time`) | `v2_high_lanes` | fails |
| core | version as OR over magics in the signature (`version_or`) | `mixed_versions_in_word` | fails, the only test that does |
| core | fill seed from the split stream ID (`split_seed`) | `mixed_versions` | fails |
| core | version 1 latency rule for version 2 (`v1_latency_rule`) | `latency_edges` | fails (192 errors) |
| tracker | latency_bad from latency bit 31 | `v2_latency_bad`, `v2_histogram_wide` | fail in both images |
| tracker | 32-bit transit difference | `v2_jitter_wide` | fails, jitter 2 against 268435455 |
| tracker | sum without the 2^56 wrap | `v2_latency_sum_wrap` | fails |
| host | SIGNATURES 2, CONTROL 1, IRQ_ENABLE 1, SIGNATURES 2 after a write | whole testbench | 29 passed, 2 failed in each image, all four checks reported |
| capture | flag bit 3 always clear | 15 named tests | 0 passed, 15 failed |

`split_seed` does not fail `back_to_back_versions`, because a 64-byte frame
with its signature at offset 42 has no fill.

## Not checked

* The preloaded record stands in for 2^24 events. A record built by that many
  events, and the read interval of the design notes, were not run.
* The core checks latency_bad at its event port and the tracker cases take it
  as given. The two meet only in the top-level cases, which were not run
  here.
* The core tests also passed on seeds 2, 3 and 4 (19 passed each), but the
  planted faults ran on seed 1 only, and no core run was made on the netlist
  (`NETLIST=1`).
* `tracker_update` takes bit 31 of the 33-bit transit difference as its sign.
  This is correct only because every difference where bits 31 and 32 differ
  is at least 2^31 and saturates. The cases pass, and 2 million sampled
  differences gave the specified step in a Python copy of the expression.
