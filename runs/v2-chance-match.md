# Version 2 chance match ahead of the signature

A candidate 12 bytes ahead of a version 2 signature reads the magic's last two
bytes, 1E02, as an even fill length of 7,682. A header field that holds either
magic there (the IPv4 destination 122.92.30.1 or 122.92.30.2 with Ethernet,
IPv4 and UDP) was accepted in every frame of 7,734 bytes or more, and each such
frame was a fill error (review finding V1). The frame format and the magic
7A5C1E02 are kept.

## Fix

Two fixes that keep the format were weighed. Checking the fill and checksum of
two overlapping candidates and keeping the one that passes needs a second
verifier a port, and its verdict comes only at the frame's end, so the
crossbar and fields would have to wait for it. The core unit is 6,414
TRELLIS_COMB alone, and the upgrade image already fills 77.6% of the device,
so this was not tried.

The rule taken instead needs only the bytes that the locator already holds. A
candidate is passed over when another magic lies wholly inside its 16 bytes,
that is, begins 4 to 12 bytes after it (specification, section Locating the
signature). The locator's window is the held word and 15 bytes of the next, so
magics at lanes 16 to 27 are matched beside the existing 16, registered with
them, and a lane's accept term takes the OR of the nine magic bits above it.
The true magic then rejects the candidate at the address, and also a candidate
4 to 11 bytes ahead, which reads its fill length from the signature's stream
ID, sequence number or transmit time (8 bytes ahead, any sequence number below
65,536 reads as a fill length of 0). The cost is a signature whose own fields
hold a magic at bytes 4 to 15, which is then passed over, about one frame in
2.4 × 10^8 with random fields.

The specification was changed first, then the model (`find_signature`), then
the case `v2_chance_long`, which was run on the RTL of fb1eaad, and then
`core_locator.sv`. `core_verifier.sv` and `core_port.sv` are unchanged.

## Results

| Check | Before (fb1eaad) | After |
| --- | --- | --- |
| model tests of the locator (`test_payload.py`, 3 new) | 3 failed, 14 passed | 17 passed |
| `make unit-core` | not run as a whole | 34 passed, 0 failed (8 min 26 s) |
| core unit tests `inner_magic`, `same_word_candidates`, `mixed_versions_in_word` on the old locator | each 0 passed, 1 failed | passed |
| `v2_chance_long` | FAILED, 50 mismatches (351 s) | passed (358 s) |
| `v2_chance_matches` (model now expects the frames behind the addresses good) | not run | passed (413 s) |
| `v2_offsets`, `v2_corrupt`, `v2_fill_seed`, `v2_jumbo` | not run | passed (314, 260, 363 and 492 s) |
| `make model-test` | not run | 320 passed |
| core_port at 125 MHz, seed 1 | clk_core 178.92 MHz | 174.76 MHz |
| core_port at 125 MHz, seed 2 | clk_core 179.21 MHz | 164.69 MHz |
| TRELLIS_COMB / LUT4 / TRELLIS_FF of core_port | 6,414 / 3,426 / 8,268 | 6,570 / 3,582 / 8,280 |

On the old RTL, `v2_chance_long` counted what the old rule predicts:

```
MISMATCH /counters/end/A/fill_error: 16 (0x10), expected 0 (0x0)
MISMATCH /counters/end/A/good: 6 (0x6), expected 22 (0x16)
MISMATCH /counters/end/B/checksum_error: 4 (0x4), expected 0 (0x0)
MISMATCH /counters/end/B/fill_error: 12 (0xc), expected 0 (0x0)
```

The old locator in the new core unit test took the candidate at the address:

```
FAIL inner_magic: result, last word at edge 586
  got      class 6 found 1 offset 30 v2 0 stream 4791 seq 12b71e10 tx 000007a5c length 7734
  expected class 0 found 1 offset 42 v2 1 stream 648 seq 00002ece tx 277d6b1ad length 7734 (edge 606)
```

The out-of-context runs used `flow/ooc.sh core_port 125 build/ooc-core-<run>/s<seed>
<seed> rtl/core/*.sv rtl/lib/*.sv`. The worst core-clock path after the change
on seed 1 is in the event FIFO's write side (5.72 ns, 1.29 ns logic and 4.43 ns
routing). On seed 2 it runs in the locator from the start flag of stage 3
through `found_before` into the reset of the stage 4 lane select (6.07 ns, 1.65
ns logic and 4.42 ns routing), which the change did not touch, and seed 2 keeps
31.8% over 125 MHz. Each run took about 260 s. The change adds 156 TRELLIS_COMB and 12
flip-flops a port. Both ports together add 312, which would take the upgrade
image from 64,898 to about 65,210 TRELLIS_COMB (78.0% of the sites) if the
rest of the netlist packed the same.

The top-level cases ran one at a time with `OUT=build/tb-fix JOBS=1
tb/top/run.sh <case>` on the working tree of ae629ec, beside one other job on
a machine with a load average of 30 to 50. The first full model run failed
`test_every_case_is_present`, because the new case was not in the test's list.

## Not run or not checked

The full-device place and route of either image was not run, so the effect of
the 312 cells on the upgrade image's placement (known issue 1) is not known.
The core netlist test (`NETLIST=1`) was not run. Of the version 2 cases,
`v2_mixed_line_rate`, `v2_latency` and `v2_histogram` (upgrade image) were not
run after the change.
The register compatibility check with release 1.0 was not rerun. A release
1.0 frame with a magic 4 to 12 bytes inside a signature now classifies
differently, and the version 1 cases were not searched for one.
