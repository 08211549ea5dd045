# Capture rate write and the token bucket

The specification's capture path requires a port's token bucket to be empty
after a write of the port's rate, so that the first record is taken one record
interval later, and a rate of 0 to capture nothing. In the RTL of bb6dab7 the
bucket was cleared only by the core reset. The SDRAM side flipped one
configuration toggle on every write of CAPTURE_CTRL, RATE_A and RATE_B, and
each capture port reloaded its mask and rate at every change of that toggle
and kept its tokens. A port could not tell a write of its rate from any other
write, so a full bucket passed up to 8 records after a write of any value,
0 included.

## Fix

CAPTURE_CTRL keeps the old toggle, which now loads only the mask. RATE_A and
RATE_B each flip a toggle of their own port (`cfg_rate_toggle_a`, `_b`, carried
by `capture_sdram` and `tpa_top`). The port synchronizes it in `rate_sync`,
registers the change as `rate_written`, and in that cycle loads the rate and
clears the tokens and `token_ready`. Every write flips the toggle, so a write
of the same value, of 0 or of a clamped value empties the bucket as well. The
bridge hands the SDRAM side its writes at least three SDRAM cycles apart,
longer than a core period, so no toggle flips back before it is taken. A
request in the cycle of the write is still judged by the old bucket.

The reference model already follows the rule: `Limiter.set_rate` in
`model/tpa/analyzer.py` starts new empty buckets on every `write_rate`,
whatever the value, `write_control` keeps them, and a core reset empties
them. The model was read and not changed.

## Unit test `rate_write`

Port A captures checksum errors, RATE_B is 0. Each step writes the fill rate,
waits 45 us so that the bucket is full, writes RATE_A and sends 100-byte
frames 2 us apart. A request taken within one interval of the write fails the
test, and so does the lack of a taken request within 2.2 us after the
interval. The last step writes RATE_B and CAPTURE_CTRL instead, and all four
frames 0.5 us apart must pass from the full bucket.

| Step | bb6dab7 | After the fix |
| --- | --- | --- |
| 1,000,000, then 25,439 (39.31 us), 21 frames | 9 passed, 8 within the interval, first 2.33 us after the write | 1 passed, first 40.32 us after the write (request 20) |
| 1,000,000, then 0, 21 frames | 8 passed, first 2.32 us after the write | none passed |
| 200,000, then 200,000 (5 us), 4 frames | 4 passed, 2 within the interval | 1 passed, first 6.33 us after the write (request 3) |
| RATE_B and CAPTURE_CTRL, 4 frames | 4 of 4 passed | 4 of 4 passed |

    FAIL rate_write: 8 records taken within one interval of the write of 25439
    FAIL rate_write: 8 records taken at rate 0
    FAIL rate_write: 2 records taken within one interval of the write of 200000
    FAIL rate_write: 4 checks failed

The whole suite (`bash tb/unit/capture/run.sh`) then gave 37 passed, 0
failed. The 36 Verilator runs of that suite took the tree of the bucket fix,
and its Icarus unknowns run was built after the drop registers below were
added. The final tree's suite result is given at the end.

`reset_core` now writes every register twice, so that the mask toggle and both
rate toggles stand low before the core reset, as the test intends.

## Out of context

`flow/ooc.sh capture_port 125 <out> <seed> rtl/lib/sync_bit.sv
rtl/capture/capture_fifo.sv rtl/capture/capture_port.sv`, seeds 1 and 2 side by
side. bb6dab7 gives release 1.3's figures again.

| Tree | Seed 1 core MHz | Seed 2 core MHz | TRELLIS_COMB / FF |
| --- | --- | --- | --- |
| bb6dab7 | 139.35 | 138.03 | 1,953 / 1,207 |
| bucket fix | 114.44 (fail) | 112.21 (fail) | 1,972 / 1,211 |
| bucket fix and drop registers | 138.85 | 140.88 | 1,968 / 1,213 |

With the bucket fix the critical path ran from `result_count` through the job
queue's `accept` into the adder of `drops_owed`, 8.74 ns with five LUT levels
against three at bb6dab7. The logic is unchanged there, and the synthesis maps
it differently. The refused request and the aborted copy are now registered
before that sum, so the FIFO drop pulses come one core cycle later and their
count is the same. The critical path of seed 1 then runs from `store_next` to
the queue's read pointer, 7.20 ns.

## Final tree

`bash tb/unit/capture/run.sh` on the tree with the drop registers: 37 passed,
0 failed (every named test, the nine capture cases and the Icarus unknowns
run). Both images synthesize, and `flow/port_split.py` passes both netlists
with no listed exception. In them `capture_a.rate_sync` and
`capture_b.rate_sync` are fed straight from the SDRAM side's toggle registers.
`flow/pnr.sh shipping 1` on this tree's netlist meets every clock (core
102.72 MHz against 93.756, no hold violation) and fails only on the crossing
check's two Gray write-queue pointers of the host (see the crossing run
record). The upgrade image and seeds 2 to 4 were not placed and routed.

The two rate toggles of the SDRAM side have power-up values and no reset, like
the other capture configuration. `capture_memctl` elaborated alone with
`read_slang`, `proc`, `opt_expr` and `opt_dff` holds 877 bits of `$dff` and
`$dffe` against 875 at bb6dab7, so the SDRAM side's count in the clocks and
resets document goes from 220 to 222 in both images. The whole-design count of
that document was not run again.
