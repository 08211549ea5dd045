# Host write path: posted bridge writes, reads after writes, and the next window's first word

## Causes

A bridged write held `host_master` for a whole round trip into its unit,
about 300 ns, while a word arrives every 128 ns at 62.5 MHz. The SCK side's
queue of eight words filled during a long burst or a run of short
transactions and refused words with the error bit. A read after a write
burst then waited behind the backlog, because the master serves queued writes
first, and missed its 352 ns. The new unit checks reproduce both on the RTL of
bb6dab7, with the testbench's unit answer delay of 4 cycles:

    error at 406271.1 ns in back-to-back bridged writes at 62.5 MHz: burst from 00000184: 000001b8 holds 8f8f2e2e, written 5d0d01b8
    error at 443615.1 ns in read right after a write burst within its first-word time: CAPTURE_CTRL ffffffff, written 22003001
    error at 445603.1 ns in read right after a write burst within its first-word time: 00000100 after the capture burst: ffffffff, expected a1a10000
      longest time from a read request to its first good ring write: 744.9 ns

A burst from the last word of link A, link B or eye A needed a second crossing
for the next window's first word, which the master started only after the
first word's answer, 128 ns before that word was due:

    error at 574447.1 ns in bursts from the last words of every window read as single reads: burst from 0000013c, word 1 (00000140): ffffffff, single read b1b10000
    error at 591815.1 ns in bursts from the last words of every window read as single reads: burst from 0000017c, word 1 (00000180): ffffffff, single read 81812020

Both write-queue pointers were Gray-coded through a LUT (`bin ^ (bin >> 1)`)
ahead of the other domain's `sync_bit`, so a carry could pulse a bit that
should not change. No simulation can show that; it was read in the RTL.

## Changes

57c253d drives `wq_wptr` and `wq_rptr` from `wptr_gray` and `rptr_gray`,
loaded with the binary counts.

d4aec8b gives every bridge a four-entry request queue in LUT RAM, with its
write count crossing in `read_sync` and its read count in `write_sync`,
beside the result ring's counts, each count a Gray code from its own
register. A write is answered as soon as it is queued. The unit side performs
the queue in order and answers each request through the ring with a 4-bit
serial and a write flag, and a refused write raises `write_error`, which the
master counts as an access error. The bus side waits for the oldest unanswered
request's first entry, keeps the words of its open stream, and drops the rest.
The timeout counts cycles in which something is due and nothing arrives, and
then gives up every request on its way, ending a read in hand with the error
and reporting posted writes among them once. When a read request starts in the
last four words before a 64-byte boundary, the master sends a prefetch that
opens the stream of the next window's bridge at its base. The upgrade image's
edge writes go to the LUT RAM and are answered at once, and marked edges move
into the edge registers one a cycle while their copy is held idle.

A first version pushed a read again on every cycle while CS_N was high,
because the flush ended the stream that the read in hand was following
(`read-ahead words dropped when CS_N rises`, 14 errors, FFFFFFFF words). A
flush now ends the stream only once no read is in hand.

The bridge rewrite put the line of planted-fault row 16 on two lines. It is
retired, and row 17 was drawn from `host_bridge.sv` (e8baf0e).

## Unit results

`host_tb` with the first four new tests, run on each tree (`tb/unit/host/host_tb.sv`
of c3c5bcf, built as `tb/unit/host/run.sh` builds it; the 57c253d row was
run with that of d4aec8b):

| RTL | UPGRADE=0 | UPGRADE=1 |
| --- | --- | --- |
| bb6dab7 | 37 passed, 3 failed | 37 passed, 3 failed |
| 57c253d, Gray registers only | 37 passed, 3 failed | not run |
| d4aec8b | 40 passed, 0 failed | 40 passed, 0 failed |

The three failures are the write burst (62 errors), the read after writes (53
and 55 errors) and the bursts from a window's last words (7 errors). With the
posted writes the longest time from a read request to its first ring word is
268.9 ns in that test and 278.9 ns over the whole run.
`bash tb/unit/host/run.sh` on d4aec8b and again on c3c5bcf: 97 passed, 0
failed. The three new tests also pass with the unit answer delay at 1, 2 and 3
cycles and CS_N high 53.3, 56.6 and 59.9 ns (probe copies of the testbench,
not committed).
`tools/mutants.py run --only 14 17`: both caught (17 in 160 s with 63 passed
and 34 failed, 14 in 163 s).

The fourth test times the error level from a refused word's last clock: 194.9 ns
with link A in reset and its clock running (bound 250 ns), 1356.9 ns with link
B's clock stopped (bound 1,400 ns). bb6dab7 gives the same times. The bounds
were seen to fail on a planted tree with a bridge timeout of 96 cycles and a
six-stage write-pointer synchronizer (`host_tb UPGRADE=0: 34 passed, 6 failed`):

    error at 785754.4 ns in a write refused by a domain in reset sets the error bit in time: error level 261.6 ns after the word, more than 250 ns
    error at 790032.4 ns in a write refused by a domain in reset sets the error bit in time: error level 2063.6 ns after the word, more than 1400 ns

A fifth test (e672f4d) makes 400 random read and write transactions of 1 to
12 words from any offset of the seven bridged windows, with the unit answer
delay at 1 to 4 and CS_N high 50 to 80 ns, and compares every read word with a
shadow of the unit registers. bb6dab7 fails it with 378 errors, the first
FFFFFFFF word in transaction 4; the current RTL passes it, and so do probe
copies with seeds 25 and 26 and 1,200 transactions. `bash tb/unit/host/run.sh`
with it: 99 passed, 0 failed.

In its first form the error-bit test ran its status reads 20 ns apart, below the
interface's 50 ns, and with the answer delay at 1 the register bus saw the two
as one. The error of the link A write was never cleared and the link B write
was timed from a level already set (a negative time). The test now keeps CS_N
high 50 ns and checks that the level is clear before each write (c3c5bcf).

A fence that held writes to the general registers until every posted write had
reached its unit was tried and dropped. Its test passed without the fence,
because a later transaction's word comes at least 338 ns after a bridged word,
which has reached its unit by then.

## Top level

`OUT=build/tb JOBS=3 RTL_FROM=HEAD bash tb/top/run.sh` on d4aec8b with the six
`readahead_*` cases, both `register_map` cases, `first_access` and `resets`:
10 passed, 0 failed, every case with 0 underruns and 0 access errors. The CI
set (`OUT=build/tb JOBS=3 RTL_FROM=HEAD bash tb/top/run.sh --ci`, on ea2d990,
whose RTL is that of d4aec8b): 8 passed, 0 failed, each with 0 underruns and 0
access errors.

    tb: clock_stop passed in 172 s
    tb: register_map_upgrade passed in 84 s
    8 passed, 0 failed

`bash tb/release/four_state.sh` on 61f6af2 (Icarus on the elaborated RTL of
both images, 5 us after the resets): 14 passed, 0 failed, no control output
or data bus bit unknown. `flow/port_split.py` on the upgrade netlist of
d4aec8b passes with no net between the port halves.

## Out of context

`flow/ooc.sh host_top 83 <out> <seed> rtl/lib/*.sv rtl/host/*.sv`, every clock
at 83 MHz (4/3 of SCK, above 4/3 of the register bus), on exported trees.
Achieved MHz after routing:

| Run | SCK | register bus | core | tracker | SDRAM | link A | link B |
| --- | --- | --- | --- | --- | --- | --- | --- |
| bb6dab7 seed 1 | 108.55 | 95.33 | 128.83 | 170.15 | 154.94 | 134.14 | 156.69 |
| bb6dab7 seed 2 | 107.25 | 98.95 | 129.02 | 178.51 | 144.65 | 124.05 | 133.08 |
| d4aec8b seed 1 | 109.16 | 99.86 | 119.69 | 148.74 | 147.08 | 132.50 | 136.89 |
| d4aec8b seed 2 | 111.09 | 99.58 | 122.07 | 151.10 | 132.26 | 120.22 | 124.04 |

The same flow with `-G UPGRADE=1` added to `read_slang` gave SCK 108.03 and
105.21 MHz and the register bus 99.17 and 100.59 MHz on seeds 1 and 2 of
d4aec8b.

## Size

The shipping unit alone grows from 2,212 to 2,637 LUT4, 57 to 122
TRELLIS_DPR16X4 and 119 to 141 CCU2C, and loses 20 flip-flops. nextpnr counts
2,910 and 3,785 TRELLIS_COMB, 875 more, about 1.0% of the device. The five
queues take 60 of the LUT RAMs, and each bridge grows from 192 to 298 LUT4 in
Yosys alone. The upgrade image's edge marking adds 63 LUT4 to `host_regs`
(183 to 246).

`flow/synth.sh upgrade` on the whole design:

| Tree | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 |
| --- | --- | --- | --- | --- |
| bb6dab7 | 44,557 | 6,132 | 53,573 | 659 |
| d4aec8b | 45,051 | 6,153 | 53,658 | 704 |

That is 494 LUT4, 21 CCU2C and 45 LUT RAMs more, roughly 700 TRELLIS_COMB
(0.8% of the device) if each LUT RAM takes four sites. Leaving the serial out
of the queue entries (the unit side can count it) and decoding the prefetch
from the read address without an adder would save about 50 sites; neither was
made.

## Not checked

No full-device place and route was run, so neither the routed crossing check
nor hold nor the COMB share of either image was judged. The out-of-context
runs pass `--timing-allow-fail` with every clock at 83 MHz, and the upgrade
run was not repeated on bb6dab7. The 10.3 us for a
word behind seven words for a stopped link is derived from the queue sizes and
the timeout and was not simulated. That the serials never alias rests on the
count of nine answers in flight, not on a proof. The flip-flop counts in the
clocks and resets document were taken on `host_top` alone and added to the
figures there as a difference. The new top-level cases for these defects are
written elsewhere and were not run here.
