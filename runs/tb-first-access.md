# First access after a reset and after a retrain

The top-level testbench now judges two kinds of first access. A reset marked
`first_cycle` must meet a transfer on the first clock edge of its domain after
the release, and a retrain with `first_word` must pass on the frame whose header
begins in the first word that the receiver takes when it comes up. The link unit
testbench makes the second check on its requested retrain. Both checks fail on
the current design, and the cases that make them are kept as listed misses.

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
