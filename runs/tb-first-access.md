# First access after a reset and after a retrain

The top-level testbench now judges two kinds of first access. A reset marked
`first_cycle` must meet a transfer on the first clock edge of its domain after
the release, and a retrain with `first_word` must pass on the frame whose header
begins in the first word that the receiver takes when it comes up. The link unit
testbench makes the second check on its requested retrain. Both checks fail on
the current design, and the cases that make them are kept as listed misses. The
rework at the end of this record settles both findings in the documents, and
the changed checks pass.

The top-level cases were run on rtl/ and sim/ of commit 4072fed
(`RTL_FROM=HEAD`), with `tb/top` and `model/` from the working tree. The link
unit test has no such option and ran on the working tree, which held
uncommitted changes of `rtl/link/link_rx.sv`, `rtl/link/link_unpack.sv` and
`sim/ecp5/IDDR71B.v` at the time.

| Run | Result |
| --- | --- |
| `tb/top/run.sh tests/cases/first_access.yaml` | failed, 3 mismatches (`first_cycle` core, tracker, SDRAM) |
| `tb/top/run.sh tests/cases/retrain_first_word.yaml` | failed, 1 mismatch (`first_word` B), everything else equal |
| `tb/unit/link/run.sh`, run twice | 33 passed, 1 failed (the frame offered in the first word arrives whole) |

## First cycle after a reset

`first_access` resets the core, tracker and SDRAM domains alone under 64-byte
frames at line rate. On the first edge after each release every valid was low:

    tb_top: first core cycle after its reset at 415145000: port A idle, port B idle
    tb_top: first transfer after the core reset offered on edge 18 after the release: port A core word, start 1, link sequence 218
    tb_top: first tracker cycle after its reset at 446073000: port A idle, port B idle
    tb_top: first transfer after the tracker reset offered on edge 14 after the release: port A event, stream 1, sequence 673, tracker ready 0
    tb_top: first sdram cycle after its reset at 479430000: port A idle, port B idle

This is not a timing accident that the stimulus could fix. Each of the three
valids comes from a register that the domain's own reset clears:

| Domain | Valid | Cleared by the reset |
| --- | --- | --- |
| core | `core_word_a.valid` | `core_word` in `link_core`, and the read side of its `async_fifo`, which then waits for the two-sided clear |
| tracker | `event_valid_a` | `slot_count` in `core_port`, behind the read side of the event `async_fifo` |
| SDRAM | `rec_ready_a` | `rd_req` of `capture_fifo`, so `rd_clear` holds `rec_ready` low through the clear |

The clocks and resets document requires that clear ("every asynchronous FIFO
clears both pointers only through its two-sided handshake"), and the tracker
then wipes its records for 2,048 cycles and the SDRAM side runs its 200 µs
power-up. A transfer on the first edge therefore contradicts the specification
as written, not only the RTL. Either the target is kept and the specification
changes (for example a FIFO whose reader keeps its words through a reset of the
reader's domain), or the target is restated. The case stays failing until then.
No capture was in flight at the SDRAM reset, because the model does not predict
records that meet an SDRAM reset, so the SDRAM row shows the register and not a
measured first record.

## First word after a retrain

`retrain_first_word` retrains link B from the host while its front end sends one
224-byte frame in every block, the header at payload byte 47 in word 3.

    tb_top: link B receiver up at 590743000, first word 3 of block 3163, frame 1026 offered
    tb_top: first word after the link B retrain: frame 1026 offered in the first word, frame 1027 reached the core first

The link unit testbench saw the same on every entry to the up state (blocks 875,
3736, 5942, 7824 and 9123, each at word 3):

    link: pass, a frame header begins in the first word that the receiver takes after the requested retrain, block 9123, word 3
    link: FAIL, the frame offered in that first word arrives whole, link sequence 4336, first whole frame from it on 4337

Cause, in `link_rx`: the move to UP is registered from `promote`, which follows
the header check of word 0, so the state reads UP while the deskew register
holds word 3 of block k. `plain_live` follows one clock later, but `stream_on`,
which lets words on towards the unpacker, is set only where `plain_index` is 0,
that is at word 0 of block k + 1. Words 3 to 15 of block k are never passed on,
and a frame whose header begins there is lost and counted in LOST_FRAMES. The
specification says that retraining "resumes at the first frame header that a
good block's pointer gives". Block k is good and its pointer names a header
that arrives after the link is up, so the RTL drops a frame that the front end
sent while the link was up. The RTL was not changed.

## Checks seen to fail and to pass

| Check | Input | Result |
| --- | --- | --- |
| `first_cycle` | the RTL, `first_access` | fails for all three domains (above) |
| `first_word`, top level | the RTL, `retrain_first_word` | fails, frame 1027 first |
| `first_word`, top level | the same run with the script's first frame moved by one (`first_word 1 2157 21`), scratch | `ok`, 0 mismatches |
| unit, header in the first word | `events.txt` with the word at up changed from 3 to 4, scratch | fails: `block 9123, word 4` |
| unit, offered frame arrives whole | the RTL | fails, 4337 first |
| unit, offered frame arrives whole | `events.txt` with the block at up moved to 9124, scratch | passes, 23 of 23 |

The `first_cycle` check was not seen to pass, because no input brings a
transfer to that edge in the current design. The log lines of the first
transfer show the same valids sampled high on later edges (18 and 14).

## Not checked

Only the shipping image was run. `first_access` has no capture in flight at the
SDRAM reset. The top-level retrain case covers link B and a host retrain, and
the unit testbench a register retrain request. Retrains after a stopped clock,
a lost lock or a CRC burst came up at word 3 too in the unit run, but no frame
was placed there for them.

## Rework: the earliest edge after a reset, and the retrain ruling

Both findings are now settled in the documents, and the checks were changed to
match. The RTL was not changed. The clocks and resets document (section First
transfer after a reset) gives the edge on which each domain takes its first
transfer when traffic waits, derived from the RTL. The specification (section
Training and retraining) rules that after a retrain the link resumes at the
first frame header of the first block that starts after the receiver is up, and
that a frame whose header lies in the block it comes up in is lost and counted
in LOST_FRAMES.

| Domain | First transfer | Why |
| --- | --- | --- |
| core | core edge b + 5, where b is the first core edge after the link edge that wrote the first frame start, and the write side is ready from link edge 4 after the clear request falls on core edge 3 (12 or 13 when a start waits) | two-flip-flop flags and three-flip-flop pointers of the two-sided clear, then the registered read and `core_word` |
| tracker | tracker edge 2,049, or 2,050 behind a waiting host stream operation | 2,048 wipe operations, and the host ahead of events in the arbiter |
| SDRAM | SDRAM edge 20,071 | 20,000 cycles of power-up wait, then initialization until edge 20,070 |

The core has no fixed edge because the link word clock and the core clock are
unrelated and the link side drops every word up to the next frame start. The
testbench therefore follows the chain on both clocks: it checks the edge on
which `rd_req` falls, the link edge from which `wr_ready` is set, that no frame
start offered to the ready write side is skipped, and that the word reaches the
core port exactly five core edges after the first core edge that follows its
write. The tracker and SDRAM edges are fixed and are checked exactly, both ways.
The tracker verdict also carries the stream of the event, which the model gives
as the port's stream at the release. `first_access` now captures four FCS errors
on port A about 20 µs after the SDRAM release, inside the 200 µs power-up, so a
record waits for edge 20,071, and the line then idles until the power-up is over.
The model expects the four records in the ring, and the run read them back equal.
A record that is in the capture FIFO when the SDRAM reset begins is cleared with
the FIFO and written nowhere, so no record is carried across the reset.

The host access to each domain is now made in the first quad-SPI transaction
after its reset ends. The testbench waits for `rst_core`, `rst_track` or
`rst_sdram` to fall and then makes the access, where it used to read STATUS
first. After power-up the first transaction reads the status byte (not ready)
and the first after ready reads the ID, as before.

The retrain case now sends two frames in every block, 31 bytes from payload byte
0 and 177 bytes from byte 47, in word 3. The testbench checks that the frame
from word 0 of block k + 1 is the next to reach the core, whole. It takes
LOST_FRAMES from `link_core` as the link goes down and after that frame, and
subtracts the frames sent after the last frame that the link passed before it
went down and ahead of the receiver's first word. The rest is the number lost in
the partial block, which the model gives as 1. The link unit testbench makes the
same three checks on its requested retrain, from LOST_FRAMES read before the
request and 5 µs after the link is up again.

The top-level runs used `rtl/` and `sim/` of the working tree at the time,
which held uncommitted edits of other units (capture, core, host, link, tracker,
clocks).

    tb_top: first core word of port A after the core reset on edge 18, link sequence 218, written on link edge 9 after the clear request fell on core edge 3: ok
    tb_top: tracker port A took a host stream operation on edge 2049, its first event is due one edge later
    tb_top: first tracker events after the tracker reset: port A ok, edge 2049, stream 1, port B ok, edge 2049, stream 2
    tb_top: first capture record after the SDRAM reset: ok, edge 20071
    tb_top: first access after the sdram reset (RING_COUNT read) arrives 170.0 ns, 17.0 cycles, after its end
    tb_top: link B receiver up at 589809000, first word 3 of block 3158, frame 2024 from word 0 of block 3159
    tb_top: link B LOST_FRAMES 0 before the retrain, 1988 after it, last frame before it 35, 1987 frames sent after it before the receiver was up
    tb_top: first frame after the link B retrain: ok, 1 lost in the partial block

| Check | Before | After |
| --- | --- | --- |
| `first_access` | failed, 3 mismatches (a transfer on edge 1) | passed, 0 mismatches, 266 s |
| `retrain_first_word` | failed, frame 1027 first where 1026 was required | passed, 0 mismatches, 357 s |
| `--ci` (6 cases, `JOBS=2`) | 6 passed | 6 passed (`resets` with the access in the first transaction, 170 to 406 ns after each reset ends) |

A first attempt of the tracker check failed port A with `no event taken on edge
2049, event waiting`. The testbench's own STREAM_CMD, now written in the first
transaction after the release, waited through the wipe and was taken on edge
2,049 ahead of the event, as the arbiter gives. The check now moves the required
edge by one when a host operation is taken on edge 2,049, and the document says
so. The first attempt of the retrain count reported -15, because 16 frames of
the retrain's layout passed before the link went down, and the count is now
taken from the last frame that the link passed.

## Checks seen to fail in the rework

The top-level checks were run once on a scratch copy of the tree with four
planted faults in `rtl/`: the core-clock FIFO's write pointer crosses through
four flip-flops instead of three, the SDRAM initialization lasts one cycle
longer, the tracker wipe starts at record 1, and the unpacker adds one to every
link sequence gap. The first-frame check was run on a copy of the passing
case's folder with the first link sequence in `script.txt` raised by one. The
unit checks were run on copies of the unit run's `events.txt`.

| Check | Bad input | Result |
| --- | --- | --- |
| core first word | pointer through four flip-flops | fails: `offered on core edge 19, expected 18 (5 after core edge 13, the first after the write)`, both ports |
| tracker first event | wipe one record short | fails: port B `event taken on edge 2048, stream 2, expected edge 2049`, port A `host stream operation taken on edge 2048, before the wipe ended` |
| SDRAM first record | initialization one cycle longer | fails: `no record taken on edge 20071, sequencer state 1, record waiting` |
| partial-block count, top level | one more per gap | fails: `ok, 2 lost in the partial block`, expected 1 |
| first frame, top level | `first_word 1 2157 21 ...` | fails: `frame 2025 from word 0 of block 3159 expected first, frame 2024 reached the core first` |
| first frame, unit | `rx_up` block 9123 changed to 9124 | fails: expected link sequence 5347, first arrival 5345 |
| partial-block count, unit | `after_request LOST_FRAMES` 2954 changed to 2955 | fails: 2 counted, 1 expected |

The tracker fault escaped on port A until the check also failed a host stream
operation taken before the wipe ends. Port A's own STREAM_CMD had moved into
the shortened wipe's last edge, and the event then came on the edge that the
check allowed behind a host operation.

The first unit run failed the partial-block count with -2. The checker took the
last frame before the retrain request, and 3 frames passed between the request
and the link going down. It now takes the last frame that arrived before the
receiver was up, and the second run passed.

## Commands

    OUT=build/firstaccess/tb JOBS=2 bash tb/top/run.sh tests/cases/first_access.yaml tests/cases/retrain_first_word.yaml
    OUT=build/firstaccess/tb JOBS=2 bash tb/top/run.sh --ci
    BUILD_DIR=build/firstaccess bash tb/unit/link/run.sh
    cd model && python3 -m pytest -q tests

Every run was confined to two processors (`taskset -c 13,14`), and the final
two-case run used `JOBS=1`.

| Run | Result |
| --- | --- |
| two cases, testbench as committed here | 2 passed |
| `--ci` | 6 passed, 0 failed |
| link unit test | first run 34 passed, 1 failed (the checker fault above), second run 35 passed, 0 failed |
| model unit tests | 164 passed |

## Not checked

The `--ci` run used the testbench before its last change, which only adds the
failure for a host stream operation taken during the tracker wipe. No CI case
marks a reset `first_cycle`, so that change does not reach them. The core check
pins the edge for the clock phases of the run, and only one phase of the two
clocks was seen (the start written on link edge 9, offered on core edge 18), so
the extremes 12 and 13 of the document were not produced. Only the shipping
image was run. The tracker event's stream is compared with the model, but not
its sequence number, because the model does not know which event of the
full FIFO survives. The first core word is not compared with the model either,
beyond its edge. A retrain with a stopped clock, a lost lane lock or a CRC burst
is not judged by the first-frame check at the top level.
