# Top-level testbench and reference model

The top-level testbench drives both links of `tpa_top` at the pins, talks to the
quad-SPI target as a host would, and compares every counter, stream record,
capture and register that it reads with the Python reference model in
`model/tpa`. The model is written from the specification and the interface
document alone.

The host runs SCK at 62.5 MHz in mode 0. It drives each nibble it sends on
the falling edge of SCK, and it samples each read nibble at the falling edge
that ends the nibble's clock, one period after the target changed it, which is
the read sample point of the interface document.

## Running

```
tb/top/run.sh --ci                       # the CI subset, six cases side by side
tb/top/run.sh --full                     # every case in tests/cases, release runs included
tb/top/run.sh tests/cases/loss.yaml      # one case
OUT=build/tb/mine tb/top/run.sh --ci     # a separate output folder
RTL_FROM=HEAD tb/top/run.sh --ci         # RTL and models from a commit, not the working tree
```

The script builds the shipping testbench, and the upgrade one when a case asks
for it, with Verilator (every `.sv` file under `rtl/`, packages first, the ECP5
models under `sim/ecp5` and `sim/sdram_model.sv`). A build is kept in
`$OUT/<image>/` with a stamp of its sources and options, and is reused until one
of them changes. For each case the script runs the model, the simulation and the
comparison, and prints the case's result lines as it finishes. It ends with the
line `N passed, M failed` and exits non-zero when any case failed. A case that
cannot be generated, built, simulated or compared counts as failed, and so does
a simulation that hits its time limit or the per-case wall-clock limit. A
case also ends at once, with the outcome `not ready`, when the quad-SPI status
shows no ready bit 200 us after power-up (normally 14.5 us; `+ready_limit_us`
sets another limit).

| Setting | `--ci` | `--full` or a list |
| --- | --- | --- |
| cases | `clock_stop`, `retrain`, `resets`, `bad_blocks`, `frame_errors`, `stalls`, `register_map`, `register_map_upgrade` | every `tests/cases/*.yaml`, or the ones named |
| simulations at once (`JOBS`, at most 6) | 6 | 4 |
| wall-clock limit per case (`CASE_TIMEOUT`) | 900 s | 7200 s |
| output (`OUT`) | `build/tb` | `build/tb` |

Between them the CI cases cover short frames back to back, idle gaps from one
byte to 20 µs, FCS, front-end, fill, checksum, signature, size and stream errors,
bad blocks and framing errors, a reset of the core, tracker, register-bus and
SDRAM domains alone under traffic, a stopped link clock, a host retrain of the
other link, and link clocks drifting by ±200 ppm. The two register cases read
every register of the C header at its offset with its reset value, in each
image, and zero at the unused offsets beside them. Every traffic case trains its links
for 400 µs and then carries between a few dozen and about two thousand frames
per port. The release cases
`line_rate_64` (5,000 frames of 64 bytes per port at 14.88 Mpps),
`line_rate_jumbo` (9,600-byte frames back to back at line rate) and their
`_slow_clocks` versions run only with `--full` or by name, like every other
case outside the CI set. The model prints the frame rate of every long group when it generates
a case, so the rate that a run carried is in its `gen.log`.

The simulation runs at 2 to 2.5 µs of simulated time per second with six at a
time on a loaded machine. A `--ci` run at commit 41f1632 took 5 min 50 s of wall
time, both builds included, on the 15-core machine with a load average near 28
from synthesis. A `--full` run takes about 20 minutes.

Outputs of a case go to `$OUT/cases/<case>/`: `gen.log`, the link files,
`script.txt`, `expected.json`, `sim.log`, `observed.json` and `compare.log`, with
the case's report in `$OUT/cases/<case>.report`.

The model is used on its own as follows.

```
PYTHONPATH=model python3 -m tpa gen tests/cases/loss.yaml build/model/loss
PYTHONPATH=model python3 -m tpa compare expected.json observed.json
PYTHONPATH=model python3 -m tpa tracker tests/cases/tracker/*.yaml
python3 -m pytest -q model/tests
```

`compare` prints one line per mismatch and exits with 1 on any mismatch and 2
on a missing or unreadable file.

## Generated files

| File | Contents |
| --- | --- |
| `link_a.txt`, `link_b.txt` | one line per 85.714 MHz word, 18 lane words in hex, lane 0 first, bit 0 sent first |
| `link_a.json`, `link_b.json` | word count, drift in ppm, constant clock offset in ppm, whole-bit skew per lane, sub-bit skew of every lane in ps, the random level at each data edge (`random_edge_ps`) and the delay steps (`step_word`, `ps`) when the case gives them, clock stops (`word`, `words`) |
| `script.txt` | host commands in order, with the link A word at which each step starts |
| `expected.json` | reads, counters, link registers, records as the 32 record buffer words, captures as 160-byte hex strings, ring registers and capture configuration |

A link file starts with idle blocks for training (`train_us`, 400 µs unless the
case says otherwise). The testbench fails the case when the links are not up by
the word at which the first frame is sent. It writes the capture configuration
at link A word 3,429 (40 µs) and reports `late` when it gets there after that
word, because the model starts the token buckets from that write.

## What is compared

| Section | Contents |
| --- | --- |
| `reads` | status nibble of the first transaction after power-up, ID, VERSION, FEATURES, and any `read` operation |
| `steps` | `ok` for the configuration write and every host step, `late` or `overrun` otherwise |
| `training` | both links up before the first frame |
| `links` | epoch, LOST_FRAMES, CRC_ERRORS, FRAMING_ERRORS, CORE_DROPS, RETRAINS, RETRAIN_TIME and the five LANE_TAP words of each link |
| `counters` | the 16 port counters of both ports, from one snapshot |
| `records` | the 32 record buffer words of every stream that a frame or operation touched |
| `ring`, `captures` | RING_COUNT, RING_DROPS and RING_OVERWRITES, then every capture record, oldest first |
| `deposits` | `ok` for every `ring_load`, and `ok` with the number of stale slots passed for every `ring_skip` (see Ring deposits) |
| `first_cycle` | per reset marked `first_cycle`, `ok` for each port of the core, `ok` with the edge and the stream for each port of the tracker, and `ok` with the edge for the SDRAM (see Resets) |
| `first_word` | `ok` with the number of frames lost in the partial block, for every port with a first-word retrain (see Resets) |
| `eye` | per eye measurement, the registers read at its start, end and return, and the 256 counts (see Link eye measurement) |
| `config` | CAPTURE_CTRL, RATE_A and RATE_B after a `config` operation and after each reset |
| `resets` | `ok` for every reset and for `regbus_read`, or what went wrong |
| `irq` | IRQ_STATUS bit 0 and the IRQ_N pin at each `irq` operation |
| `host` | underrun and error bits of the status byte, outside resets |

The testbench also logs, for the tracker and SDRAM domains, the first transfer
after every release of the domain's reset, the power-up release included. Only
resets marked `first_cycle` are compared.

The SDRAM model sits behind a board model with the pad and trace delays that
the SDRAM interface timing document assumes (5 ns from the FPGA's output cells
to the SDRAM, 1 ns back). The design's read phase and read delay are derived
from those figures, so with no delays the top level reads the wrong beats.

Run with `SIM_ARGS=+sdram_trace=FILE` to write every SDRAM command, with its
bank, row or column and write data, and every word the SDRAM model drives.

## Traffic cases

A case is a YAML file in `tests/cases/`. Both ports share one timeline of steps.
A traffic step lays out each port's items one after the other, and the step
ends when both ports are done. A host step idles both links for long enough to
run its operations (the testbench reports an overrun otherwise). After the last
step the testbench reads the link registers, the counters, every stream record
that any frame or operation touched, and every capture.

| Key | Meaning |
| --- | --- |
| `description` | what the case shows |
| `image` | `shipping` (default) or `upgrade` |
| `seed` | seed of the random choices |
| `train_us` | idle time before the first frame |
| `drift_ppm` | per port, amplitude of the link clock's triangular drift |
| `clock_ppm` | per port, constant offset of the link clock from 600 Mb/s in whole ppm (−1000 to 1000), refused together with a capture `rate` |
| `line_ppm` | per port, how many ppm faster than 10 Gb/s the line delivers its bytes |
| `ref_ppm` | offset of the 25 MHz oscillator in whole ppm (−1000 to 1000), which moves the core, tracker, SDRAM and register-bus clocks with it; passed to the simulation as `+ref_ppm` |
| `skew_bits` | per port, 18 whole-bit lane delays from 0 to 20, or `random` (default) |
| `sub_bit_skew_ps` | per port, the largest random extra delay of a lane (300 ps unless given), or a list of 18 lane delays below one bit |
| `random_edge_ps` | per port, how long the front end drives random values on either side of every data edge, 200 ps unless given (0 to 500, see Lane phase) |
| `link_down` | list of ports whose link must fail to train (see Links that must not train) |
| `one_attempt` | list of ports whose every training must come up at its first attempt, so that RETRAINS must equal the host's retrains and CRC bursts exactly |
| `link_seq` | per port, link frame sequence number of the first frame |
| `capture` | `mask` per port (class names), `rate` per port (records per second), `overwrite` |
| `edges` | per port, the seven histogram edges in ns |
| `steps` | list of `traffic`, `host` and optional `resets` entries |

Frame groups are port items with a `frames` count.

| Key | Meaning |
| --- | --- |
| `size` | frame length with FCS, or a list used in turn |
| `stream`, `streams` | stream ID, a list used in turn, or `streams: N` for N IDs from `stream` in turn |
| `seq`, `order`, `skip` | explicit sequence numbers, a permutation of the group's own sequences, or sequences skipped before the group |
| `encap` | `ipv4` (default), `vlan-ipv4`, `ipv6`, `vlan-ipv6` or `raw` |
| `offset` | bytes between the headers and the signature, a list, or `sweep` (0 to 15) |
| `padding` | bytes between the checksum and the FCS |
| `corrupt` | any of `magic`, `magic_v2`, `stream`, `seq`, `tx_time`, `fill`, `checksum` |
| `fcs_error`, `fe_error` | set the header flag (the FCS bytes are damaged too for `fcs_error`) |
| `latency` | ns, a list used in turn, or `{min, max}` for random values |
| `rate` | `line` (default, the frames arrive at 10 Gb/s) or `link` (back to back on the link, with `gap` idle bytes) |

Link events are port items that act on the next frame.

| Item | Effect |
| --- | --- |
| `{idle_us: T}` | idle bytes for T µs |
| `{bad_blocks: N, at: K}` | N blocks with a CRC error from the block that holds byte K of the next frame |
| `{framing_error: marker}` or `length` | the next frame header gets marker 5A or length 0 |
| `{clock_stop: {at: K, words: M, retrain_us: R, dropped: D}}` | the clock stops for M words in the block that holds byte K of the next frame, the line stays idle for R µs after it, and the front end drops the next D frames |
| `{retrain: {idle_us: T}}` | the host retrains the link (CONTROL bit 3 or 4) while the line is idle for T µs |
| `{retrain: {idle_us: T, first_word: S}}` | the same, but for T µs the front end sends two frames of stream S in every block, of 31 bytes from payload byte 0 and of 177 bytes from byte 47 |
| `{delay_step_ps: P}` | every lane's delay moves by P ps, later for a positive P, from the start of the next block; P and twice `random_edge_ps` must stay below one bit |

Host operations are `snapshot` and `read_clear` (with `port` and `stream`),
`clear_all` (with `port`), `counters`, `links`, `captures`, `config` (reads
CAPTURE_CTRL, RATE_A and RATE_B), `rate` (with `port` and `value`, writes RATE_A
or RATE_B), `read` (with `address` and `expect`), `ring` (reads RING_COUNT,
RING_DROPS and RING_OVERWRITES), `ring_load` (with `write` and `stale`) and
`ring_skip` (see Ring deposits), `link_state` (with `port`, reads
LINK_STATE), `link_retrains` (with `port`, reads RETRAINS of a link named in
`link_down`), `release` (reads the status byte until a record
is available, at most 20 times, then writes CAPTURE_RELEASE), `irq` (reads
IRQ_STATUS bit 0 and samples IRQ_N), `irq_enable` (with `value`) and `irq_clear`
(writes 1 to IRQ_STATUS bit 0), each with an optional `label`. Rate writes must
come first in their host step, because the model times them from the step's
start. The model refuses an `irq_clear` while the ring holds a record, because
the next record's fetch can set the bit again at a time it does not know.

A traffic step may carry `resets`, each with `domain` (`core`, `tracker`,
`sdram` or `regbus`), `after_us` from the step's start, `hold_us` and, for the
core, tracker and SDRAM domains, `first_cycle: true`. Because the
frames around a reset are not counted exactly, such a case compares counters
in full only at a `counters` operation ahead of the first reset, and after it
only as differences between later `counters` operations, leaves out the records
of streams that had frames during the reset step, and accepts any CORE_DROPS
value. The link retrains of `retrain` and `clock_stop` are handled the same way
by the testbench, and so is a case with a first-word retrain, whose link gets a
range for LOST_FRAMES that ends at the model's count.

## Second signature version and register compatibility

A traffic group takes `version` (1 by default, or a list used in turn, so
`[1, 2]` alternates and `[1, 1, 1, 2]` gives three to one), `tx_time` (a fixed
transmit time), `ipv4_dst` (the IPv4 destination address) and `plant` (bytes
written at a frame offset, for chance matches of either magic). The case key
`rx_origin_ns` sets the receive time of the first link word, so latencies up to
seconds are produced without simulating them. The eight `v2_*` cases use these
keys.

`tb/top/compat.sh [-c CASE.yaml] OLD [NEW]` runs one case on the RTL of commit
OLD and of NEW (the working tree by default), dumps every register that OLD's
interface document defines through `+dump_registers`, and requires identical
values, with SIGNATURES reading as each side's document gives it. It fails when
either side cannot be built or run.

## Resets

Every reset is made alone while frames arrive on both ports. The testbench checks
that STATUS shows the domain in reset, that a stream operation is refused while
the tracker is in reset, that an access to the domain in the first quad-SPI
transaction after the reset ends is served, and that the capture configuration
reads back unchanged. The first access is placed as follows.

| Reset | How it ends | First access | Arrival after the reset ends |
| --- | --- | --- | --- |
| core (CONTROL bit 0) | CONTROL written 0, the access starts once `rst_core` has fallen, then STATUS is read until bit 6 is clear | SNAPSHOT write, then counter read, with no error bit | 299 ns, 28 core cycles |
| tracker (bit 1) | the same with `rst_track` and bit 5 | STREAM_CMD snapshot, ending without the error bit | 303 ns, 23 tracker cycles |
| SDRAM (bit 2) | the same with `rst_sdram` and bit 4 | RING_COUNT, RING_DROPS and RING_OVERWRITES read, all 0 | 170 ns, 17 SDRAM cycles |
| register bus (bit 5) | status byte read until ready is set | ID read in the next transaction | 408 ns, 20 register-bus cycles |
| register bus, second reset | none, the read follows the CONTROL write | ID read requested during the reset, data phase after it | request 108 ns into the reset, data phase 132 ns after its end |
| link retrain (bit 3 or 4) | LINK_STATE read back to back until 5 (up) | the link's eight registers | 1,179 ns, 101 link word clocks |

The arrival is measured from the domain's reset edge in the design (`rst_core`,
`rst_track`, `rst_sdram`, the host's `rst_bus`, or the rise of `link_up_a` or
`link_up_b` for a retrain) to the last clock of the write word or of the read's
address, and is printed as `first access after the ... reset` in `sim.log`. The
core, tracker and SDRAM figures are those of the `first_access` case in
`runs/tb-first-access.md`, the others those of the `resets` and `retrain` cases.
A link that retrains by itself after a stopped clock (`clock_stop`) is only
read at the end of the case. The testbench waits for the domain's reset edge in
the design before it starts the access, so no other transaction lies between
the release and the access. The pins cannot bring it closer, because a
transaction that is already in its wait clocks when such a reset ends cannot
exist, since the host itself ends the reset with a write. After power-up the
status byte is read in the first transaction (`first_status`, not ready) and
the ID in the first transaction after the ready bit is set.

The read requested during the register-bus reset expects FFFFFFFF and the
underrun bit, as the interface document gives. The testbench checks its placement
from the reset's own edges and reports `read not placed` otherwise. A read whose
data phase begins while the domain is in reset (00000000) cannot be placed from
the pins, because the 16-cycle reset (320 ns) is shorter than the 34 clocks
(544 ns) from a read's first clock to its data phase.

An access in the very first cycle after a reset ends cannot be made from the
pins, because every input FIFO of a domain is cleared on both sides by its
reset. The transfers below check the earliest edge that the design allows. Register accesses in that cycle rest on the unit
testbenches: `tb/unit/core/core_tb.sv` (a register access and a frame start in
the first core cycle, the tracker's event port ready in the first tracker cycle),
`tb/unit/capture/capture_tb.sv` (a register read in the first SDRAM cycle) and
`tb/unit/host/host_tb.sv` (a read in the first transaction after a register-bus
reset and after the CONTROL self-reset).

### First transfer after a reset

A reset marked `first_cycle` is judged by the first transfer that its domain
takes after the release. The clocks and resets document gives the edge of that
transfer (section First transfer after a reset), and the testbench fails the
reset when the transfer comes earlier or later. Edge 1 is the first rising edge
after the one that releases the reset, and every signal is sampled on the
falling edge before the rising edge that takes it.

| Domain | Transfer | Required |
| --- | --- | --- |
| core | the first core word of each port (`core_word_a`, `core_word_b`) | the clear request (`rd_req` of the core-clock FIFO) falls on core edge 3, the write side is ready (`wr_ready`) from the fourth link edge after that, the first frame start that the unpacker offers from then on is written, and the word is offered on the fifth core edge after the first core edge that follows the write |
| tracker | the first event that each tracker port takes (`event_valid_x && event_ready_x`) | tracker edge 2,049, with the event waiting, and its stream equal to the model's stream on that port at the release |
| SDRAM | the first capture record that the sequencer takes (`rec_ready_x` in `S_IDLE`) | SDRAM edge 20,071, with the record waiting |

The core has no single edge, because the core and link word clocks are
unrelated and the link side writes nothing before the next frame start. The
testbench therefore checks each step of the chain from the edges it records on
both clocks, which pins the offer to one edge for the phases of the run.

The `first_access` case resets the three domains alone under 64-byte frames at
line rate on both ports. Traffic waits at the tracker's edge, because the event
FIFO fills during the 2,048-cycle wipe, and at the SDRAM's edge, because four
FCS errors on port A are captured about 20 µs after the SDRAM release, inside
its 200 µs power-up. The model expects those four records in the ring, so the
records that the SDRAM side writes first are compared as well.

### First frame after a retrain

A retrain with `first_word` is judged by the first frame that reaches the core
after the receiver comes up. While the link retrains, the front end sends two
frames in every block, one from payload byte 0 (word 0) and one from byte 47
(word 3). On every link word clock the testbench keeps the block number that
the descrambler passes at each block start. When the receiver enters the up
state (`link_rx` state 5) it reads the block k and the word in the deskew
register, which must be the word that holds byte 47 (`no header offered`
otherwise). The specification rules that the link resumes at the first frame
header of block k + 1 (section Training and retraining), so the frame from word
0 of block k + 1 must be the next to reach the core, whole. The testbench then
takes LOST_FRAMES from `link_core` as the link went down and again after that
frame, subtracts the frames sent after the last frame that the link passed
before it went down and ahead of the receiver's first word, and reports the rest
as `ok, N lost in the partial block`. The last frame passed is the last frame
start that the unpacker gave before the come-up, because a frame cut by the
retrain can leave the unpacker after the state has left up. The model gives N
from the frame layout (1). It places the come-up block from RETRAIN_TIME read
at the end, so the lost frames and port counters after the retrain are checked
as counts that follow the training length. The link unit testbench makes the
same checks on its requested retrain.

### Ring deposits

The capture ring has 196,608 slots, more than a case can fill and read back. The
`ring_end_stop` and `ring_end_overwrite` cases reach its end by a testbench
deposit into the ring registers of `capture_memctl` (`write_row`, `write_pos`,
`read_row`, `read_pos`, `count`, `ring_full` and `ring_empty`), and the model
makes the same change.

| Operation | Testbench | Model |
| --- | --- | --- |
| `ring_load` with `write` W and `stale` N | waits for an SDRAM cycle with the sequencer idle, no fetch, both prefetch buffers full and no record offered, requires no record in the SDRAM, then sets the write slot to W, the read slot to W − N and the count to N | requires exactly two records, both in the buffers, and puts N stale entries behind them |
| `ring_skip` | waits for the same quiet cycle, sets the read slot back to W and takes the stale slots still ahead of it off the count | removes the stale entries still in the ring |

A stale slot holds no record, and the model refuses a case in which a stale
entry would reach the host. The model keeps the two oldest records in the
prefetch buffers, outside the 196,608 slots, so RING_COUNT reads 196,610 at a
full ring, and an overwrite replaces the oldest record still in the SDRAM, as
the specification gives. This holds while captures are spaced so that the SDRAM
side refills its buffers between them, which the cases do (one capture every
4 µs).

Both cases load the write slot 196,603 with 196,598 stale slots, so that ten
slots are free, five before the last slot and five after the wrap, then capture
14 records. In stop mode 10 are written and 4 dropped, and in overwrite mode 4
stale slots are overwritten. After the skip the host reads 12 or 16 records
across the wrap from slot 196,607 (bank 3, row 4,095) to slot 0.

The model refuses a case in which a capture decision lies so close to a token of
the rate limiter that its outcome depends on timing the model does not know
(2 µs around the configuration write, 0.5 µs around the frame). Space captured
frames, or keep each burst within the 8 records of a full bucket.

### SDRAM test

The `memtest_*` cases run the SDRAM test through its registers. A step that
waits for a test gives its length in `us`, and every case sets MEMTEST_ROWS to
a few rows, because a test of all 4,096 rows takes about 0.7 s. The case key
`sdram_fault` gives faults of the SDRAM model (`sim/sdram_model.sv`), which
the model predicts. The model writes them as plusargs to `sim_args` in the
case's folder (`+sdram_fault_dq_stuck0=20` and so on), and `run.sh` passes
them to the simulation, so the testbench still builds on the RTL and models of
earlier releases.

| Fault key | SDRAM model |
| --- | --- |
| `dq_stuck0`, `dq_stuck1` | DQ bits (mask) that read 0 or 1 |
| `a_stuck0`, `a_stuck1` | address pins (mask, A0 in bit 0, BA0 and BA1 in bits 12 and 13) stuck at 0 or 1 |
| `a_or`, `a_and` | address pins tied together, where the high or the low level wins |
| `retention_ns` | refresh ignored, the array decays to 0 once every period |

The model predicts address faults on A3 to A8 and the banks only, because A0
to A2 change the burst order and A10 carries the auto-precharge flag. The same
plusargs work in any run of the SDRAM model, the capture unit test included.

| Operation | Testbench | Model |
| --- | --- | --- |
| `memtest_rows` (`value`) | writes MEMTEST_ROWS | keeps values from 1 to 4,096 |
| `memtest_start`, `memtest_abort` | writes MEMTEST_CTRL bit 0 or bit 1 | sets the flags; a start empties the ring |
| `memtest_start` with `race: true` | the same | a start right after an abort, refused or accepted, so both outcomes are allowed until the next start |
| `memtest_status` (`test_mode`) | reads MEMTEST_STATUS once | the flags, and bit 4 when the case gives it |
| `memtest_wait` (`until`) | reads MEMTEST_STATUS back to back until running clears (`done`), bit 4 sets (`test_mode`) or both clear (`idle`), with the tests begun so far, counted at the SDRAM pins by word 0 written as 0 (the first word of pattern 0) | the flags, and tests begun between the number that ended and the number started |
| `memtest_results` | reads 0x3040 to 0x3050 and the 32 DQ counts | the counts of `model/tpa/memtest.py`, with FIRST_FAIL only when a word failed |
| `memtest_reset` (`hold_us`, `start_in_reset`) | resets the SDRAM domain by CONTROL bit 2, optionally writes a start in the reset, and reads MEMTEST_STATUS in the first transaction after the release | aborted and not running |
| `capture_read` | one capture read with no status poll | the head record, or 40 zero words with the ring empty |
| `capture_ctrl` (`value`) | writes CAPTURE_CTRL | changes the class masks |
| `pause` (`us`) | waits | nothing |

The model takes a word index w as the byte address 4w in the ring's layout,
column in bits 10 to 2, bank in bits 12 and 11 and row above, and takes each
pattern to be written and read in the order of w. The specification gives the
patterns by word index but not how an index maps to a bank, row and column.

### Link eye measurement

A port item `{eye: {...}}` starts an eye measurement on that port, in the
current block, or with `at: K` in the block that holds byte K of the next
frame (a frame in progress at the start must end with a link error). The
port is out of service for `us`, and the items after it are laid out from
the start, so the frames they hold are lost and counted in LOST_FRAMES at the
return. Its return is known only to the run, so the model refuses a frame in
the last `quiet_us` of that time. The case key `jitter_ps` gives lanes of a
port Gaussian edge jitter in ps rms, cut at four sigma (`{A: {7: 100}}`),
seeded by `jitter_seed`.

| Key | Meaning |
| --- | --- |
| `lane`, `dwell` | EYE_LANE and EYE_DWELL written before the start; a start that would be refused belongs in a host step |
| `event`, `after_us` | `none` (default), `abort` (EYE_CMD bit 1), `retrain` (CONTROL bit 3 or 4), `clock_stop` (for `stop_us`, from the link file), `regbus` (CONTROL bit 5), `core` or `tracker` (CONTROL bit 0 or 1 for `hold_us`, 2 by default), made `after_us` after the start, or `abort_next` (EYE_CMD bit 1 in the transaction after the start) |
| `narrower`, `ui_taps`, `floor` | for `none`, `core` and `tracker`: the window must be narrower than TRAIN_WIDTH, one UI must lie within the two tap counts, and EYE_FLOOR must equal `floor` (0) |
| `tap` | `[low, high]`, the range that the lane's trained tap must lie in |
| `label` | name of the entry in the `eye` section |

The testbench writes the start at word 8 of the block, reads LINK_STATE and
STATUS, follows EYE_STATUS until running clears, waits for LINK_STATE 5, and
then reads every eye register with the 256 counts (EYE_INDEX, then
EYE_ERRORS). For `none` it also snapshots the port's counters 20 µs after the
start and again late in the second sweep. For `clock_stop` it reads
EYE_STATUS and writes a new start while the clock is stopped, and for `abort`
it writes a start while the link retrains. `model/tpa/eye.py` judges the
entry: running, done and aborted as the event gives, LINK_STATE 6 and the
link-up bit clear during the measurement, the other link up throughout, the
return within 1 ms of the end, the event or the clock's return, the registers
unchanged through the return, and for a full measurement EYE_EDGES against
the counts by the specification's rules. A host step operation `eye_start`
(`port`, `lane`, `dwell`) writes a start that must be refused and reads
EYE_STATUS and LINK_STATE.

A `core` or `tracker` event is a reset of that step (see Resets), made by the
testbench's reset sequence inside the measurement, so the port's counters are
snapshotted after it. Measurements on both links whose times overlap run as
a pair (`eye_pair` in the script): each starts at its own word, both run to
their ends, each return is timed from its own end, and the other link is not
required to stay up. One item's registers, counts included, take about 250 µs
of host reads after the return, so a host step that follows needs `us` to
cover the measurement, the return and those reads.

Frames that follow an item meet the link up only when `us` covers the
measurement and the 1 ms that the specification allows for the return. The
measurement takes 296 µs at a dwell of 2 and 582 µs at a dwell of 8, and the
return takes longer when a lane aligns at a later candidate tap (318 µs at tap
80 against 151 µs at tap 64).

Four cases measure a lane whose trained tap or jitter decides the outcome.
A lane aligns at the first of taps 64, 48, 80 and 32 that its eye holds, so
trained taps reach from about tap 30 to tap 97. Near both ends a candidate
can instead fall in the 8 taps of random level beside a copy of the eye,
where ALIGN finds that copy's boundary by chance in about 3% of trainings (16
headers that pass with a chance of 0.66 each, over the window's few hundred
headers). The two tap cases therefore put every candidate clean inside the
eye or more than 8 taps outside it. The trained tap then lies within the
eye's centre less 3.7 and plus 4.3 taps, which is SCAN's spread at a chance
of 2e-6 (see Lane phase for where the centre lies).

| Case | Lane | Lanes' eye | Outcome |
| --- | --- | --- | --- |
| `eye_tap_high` | 13 of link B | every lane at 945 ps, clean from tap 5.7 to 39.6 and 72.4 to 106.3, taps 64 and 48 8.4 taps outside, the highest centre (89.3) at which that holds | aligned at tap 80, trained at 86 to 93, second sweep one UI down |
| `eye_tap_low` | 9 of link A | every lane at 710 ps, clean from tap 15.1 to 49.0 and 81.8 to 115.7, tap 48 one tap inside | aligned at tap 48, trained at 29 to 36, second sweep one UI up |
| `eye_jitter` | 7 of link A | random delays, 100 ps rms of jitter, 800 ps from end to end | a listed miss: the error-free window at a dwell of 8 is 14 taps, and after the return the lane can train at its edge |
| `eye_jitter_budget` | 7 of link A | random delays, 31 ps rms of jitter, 248 ps from end to end, inside the design notes' 250 ps | trained inside the 24-tap clean eye after the return, no CRC error |

### Lane phase

The forwarded clock has its edges in the middle of each bit, and the IDDR71B
model reads a random bit when D changes less than 365 ps before or 55 ps after
a sampling edge. With a lane delay d at the pins, tap t of the DELAYF and r of
random level on either side of every data edge, a transition lags the sampling
edge by d + 25 t − 833.3 ps, modulo 1,666.7 ps. The lane reads clean while that
lag lies between 55 + r and 1,301.7 − r ps, so the eye is 1,246.7 − 2r ps wide
(846.7 ps at 200 ps, 746.7 ps at 250 ps). Its centre lies at tap
(1,511.7 − d) / 25, modulo 66.7 taps, whatever r, so a delay 25 ps later moves
it one tap lower. The model prints the eye in `gen.log` for every port that
trains, with the centres of the lanes' eyes and the number of lanes clean at
tap 64, at tap 32 and at neither, once from word 0 and again from every delay
step:

```
tpa: port B eye 746.7 ps (29.9 taps) at the IDDR71B, 250 ps of random level at each edge
tpa: port B from word 0: eye centres at taps 5.9 (and 66.7 taps higher), lanes clean at tap 64: 18, at tap 32: 0, at neither: 0
tpa: port B from word 22064: eye centres at taps 14.5 (and 66.7 taps higher), lanes clean at tap 64: 0, at tap 32: 0, at neither: 18
```

Two cases, each also on the upgrade image (`_upgrade`), check that a link
trains at every phase within the 1 ms of the requirements.

| Case | Link | Lanes | Bound |
| --- | --- | --- | --- |
| `train_phase_split` | A | two groups of 9 lanes whose sub-bit delays lie 805 to 865 ps apart (eye centres at taps 30.3 to 31.5 and 63.5 to 64.7), 0 to 17 whole bits, 17.01 UI at the pins, 200 ps of random level | `train_us` of 999.8 puts the first frame at link A word 85,696, 999.99 µs after power-up, so the `training` section reads `down` unless the link is up within 1 ms |
| `retrain_phase_step` | B | every lane at 1,364 ps, 250 ps of random level, so that the first training sees the eye's centre at tap 72.6, then a step of −215 ps that moves it to tap 14.5 while the link stays up at its trained tap, and a host retrain 20 µs later | LINK_STATE read about 994 µs after the CONTROL write must be up with epoch 2, and `one_attempt` requires RETRAINS of 1 at the end |

Link B of `train_phase_split` and link A of `retrain_phase_step` keep the
default lanes. Each case carries frames on both ports after the training or
the retrain, which the model counts as usual.

### Links that must not train

A port named in `link_down` carries no frame, and its front end stops 10 µs
before the first frame is due, because the testbench waits for both links
until the first link file ends and must find the other link up by then. The
model then expects that link down when the first frame is due, LINK_STATE
below the up state (5) with epoch 0 and RETRAINS of at least 1. LINK_STATE of
the other link must read up with its epoch. The reads are made in the final
step, so no host step waits on the failing link.

### Register bursts

The `readahead_*` cases read registers in bursts, as the Read-ahead section of
the interface document describes, and compare every word with the model. A
host step can take these operations.

| Operation | Testbench | Model |
| --- | --- | --- |
| `counter_snapshot` | writes SNAPSHOT | copies both ports' counters to the shadows |
| `burst` (`address`, `words`) | reads the words in one transaction, then the status byte | each word, and neither underrun nor error unless a word lies in a held window |
| `burst` with `singles: true` | also reads every word again in a transaction of its own, then the status byte | the same values, and each burst word equal to its single read |
| `reset_hold`, `reset_release` (`domain`) | writes CONTROL bit 0 (`core`) or bit 2 (`sdram`), or 0, and reads STATUS until the domain's bit follows | the domain's reset, and its window held |

The model takes counter words from the last `counter_snapshot`, STATUS,
CONTROL, the capture configuration, the ring registers and five link registers
from its own state, and every other word from the C header (its reset value,
or the bits that must read as zero). It refuses a burst of the link registers
in a case with link events, because it knows their values only at the end. A
word in the window of a held domain (0x1000 to 0x11FC for the core, 0x3000 to
0x30FC for the SDRAM) must read 00000000 or FFFFFFFF, and the burst's status
must show the error or the underrun bit. Each word is reported in `reads` as
`label@0x0170`, its single read as `label.single@0x0170` and the status bits
as `label.status`. The sticky bits that a burst leaves are judged there and
not added to the `host` totals. Those seen before a release are only logged,
because a read-ahead into the held window can still time out after its burst
has ended.

### Back-to-back transactions

The `host_write_*` cases follow a register write at once with a read or a
status read, as a host at the full SCK rate can. A host step operation
`transactions` (`label`, `gap_ns`, `items`, `check`) runs its items as
transactions in order, each begun `gap_ns` after CS_N rose at the end of the
one before (50 by default, at least 50, as the interface document requires).
The testbench first reads the status byte to clear the sticky bits, so the
status items judge only the operation's own transactions.

| Item | Transaction | Model |
| --- | --- | --- |
| `{write: ADDRESS, values: [...]}` | register write (02) of every value in one transaction | applies each word, and refuses a word whose effect it does not know |
| `{read: ADDRESS, words: N}` | register read (0C) with 24 wait clocks | each word as `label.K@0xADDR`, K counting the items from 0 |
| `{status: true}` | status read (05) | neither underrun nor error, as `label.K.status` |

With `check: true` the testbench waits 10 µs, so that no write can still be
queued, reads the status byte, then reads every word that the items wrote
singly (`label.check@0xADDR`) and the status byte again (`label.check.status`).
The model keeps a written word of EYE_LANE, EYE_DWELL, EYE_INDEX, IRQ_ENABLE,
MEMTEST_ROWS and the histogram edges, takes CAPTURE_CTRL, RATE_A, RATE_B and
SNAPSHOT as the host operations of the same name do, and ignores a word written
to a read-only or undefined offset. It accepts EYE_CMD, MEMTEST_CTRL and
IRQ_STATUS written with 0 only, CONTROL with its current value only and
CAPTURE_RELEASE only while the ring is empty, and refuses STREAM_CMD.

A host step with `at_clock_stop: true` runs while the clocks of both links are
stopped. The traffic step before it must end with a `clock_stop` at the same
block on both ports, and the step begins at the stop's word, which the link
drivers hold while the clocks are stopped. Its operations must end 5 µs before
the clocks return (`overrun` otherwise), and it takes only register bursts,
`transactions` and `pause`. The model expects LINK_STATE of a stopped link to
read state 0, with any epoch. The `readahead_stopped_clocks` cases use it to
read bursts from the last word of link A, link B and eye A with both clocks
stopped, after a pause of 10 µs in which the clock monitors see the stop.

## Buffer monitors

`tb/top/tb_monitors.sv` is bound into every `async_fifo`, `capture_fifo` and
`link_rx` of the design and prints its figures in `sim.log`. A FIFO's fill is
the difference of its binary pointers, sampled on both clocks while neither
side is clearing. The monitor prints the fill and the fill as the writer sees
it, against the read pointer that the write side has synchronized, which is
what the full flag compares and so decides a drop.

```
tb_monitors: tb_top.dut.link_a.core.fifo.high_water high water 4 of 16 entries, 6 as the writer sees it, 0 writes while full
tb_monitors: tb_top.dut.link_b.core.rx.high_water lane skew 4 words at 176319000, training restarts
```

The lane deskew has no FIFO. Each lane passes a delay line of 3 words whose tap
is set at training, so its high water is the largest tap in use, and the
monitor also prints every lane skew judgement of the training sequence. The
monitors only report. A case fails on a drop through the counters that the
model compares, not through a monitor line.

## Results

The last runs took the RTL, the models under `sim/` and the testbench from
commit d0d06a6. The `--ci` run of a clean checkout (`.ci/run`) passed 6 of 6
cases, and the `--full` run (`JOBS=4`, beside eight place-and-route runs)
passed 25 of 25.

| Case | `--ci` | `--full` | Time in `--full` (s) |
| --- | --- | --- | --- |
| bad_blocks | passed | passed | 333 |
| bad_signature |  | passed | 276 |
| capture_rate |  | passed | 290 |
| clock_stop | passed | passed | 508 |
| frame_errors | passed | passed | 248 |
| framing_error |  | passed | 236 |
| histogram |  | passed | 215 |
| jumbo |  | passed | 235 |
| lane_skew |  | passed | 214 |
| line_rate_64 |  | passed | 272 |
| line_rate_jumbo |  | passed | 380 |
| loss |  | passed | 165 |
| many_streams |  | passed | 165 |
| min_frames |  | passed | 169 |
| mixed_sizes |  | passed | 196 |
| offsets |  | passed | 177 |
| one_stream |  | passed | 192 |
| quiet_line |  | passed | 211 |
| resets | passed | passed | 291 |
| retrain | passed | passed | 326 |
| ring_overwrite |  | passed | 201 |
| ring_stop |  | passed | 197 |
| smoke |  | passed | 97 |
| stalls | passed | passed | 174 |
| swaps |  | passed | 166 |

Later cases were run on their own, each on the RTL named in its run record,
and have not yet been run together in one `--full` run. None is in the `--ci`
set.

| Case | Result | Time (s) | Run record |
| --- | --- | --- | --- |
| capture_burst | passed, 16 of 16 records a port, 0 FIFO drops | 287 | `runs/capture-burst.md` |
| capture_rate_write, capture_rate_write_upgrade | FAILED on bb6dab7, 10 records taken after the rate writes, 1 expected | 101, 96 | `runs/host-timing-cases.md` |
| first_access | passed: first core word on the edge that its write gives, first events on tracker edge 2,049, first record on SDRAM edge 20,071 | 266 | `runs/tb-first-access.md` |
| host_write_queue, host_write_queue_upgrade | FAILED on bb6dab7, error bit, EYE_DWELL B and EYE_INDEX A keep old values | 92, 96 | `runs/host-timing-cases.md` |
| host_write_read, host_write_read_upgrade | FAILED on bb6dab7, 15 of 17 and 16 of 20 reads FFFFFFFF with the underrun bit | 75, 72 | `runs/host-timing-cases.md` |
| lane_skew (now 19.1 UI) | passed, skew seen 3 and 2 words | 164 | `runs/lane-skew-limit.md` |
| lane_skew_beyond | passed, link B refused at 4 words and left down | 140 | `runs/lane-skew-limit.md` |
| line_rate_64_slow_clocks | passed, 14.8824 Mpps a port, core-clock FIFO 6 of 16 as the writer sees it | 306 | `runs/line-rate-slow-clocks.md` |
| line_rate_jumbo_slow_clocks | passed, 1,247.5 MB/s of frames a port, core-clock FIFO 6 of 16 | 508 | `runs/line-rate-slow-clocks.md` |
| readahead_snapshot, readahead_snapshot_upgrade | passed on bb6dab7 | 121, 118 | `runs/host-timing-cases.md` |
| readahead_reset, readahead_reset_upgrade | passed on bb6dab7 | 146, 131 | `runs/host-timing-cases.md` |
| readahead_stopped_clocks, readahead_stopped_clocks_upgrade | FAILED on bb6dab7, word 2 of the bursts from 0x013C, 0x017C and 0x01BC FFFFFFFF, status A9 | 145, 137 | `runs/host-timing-cases.md` |
| readahead_windows, readahead_windows_upgrade | passed on bb6dab7 | 110, 101 | `runs/host-timing-cases.md` |
| retrain_first_word | passed: the frame from word 0 of the next block first and whole, 1 frame lost in the partial block | 357 | `runs/tb-first-access.md` |
| retrain_phase_step, retrain_phase_step_upgrade | FAILED on the RTL of bb6dab7: link B not up 1.2 ms after the request, RETRAINS 3 | 187, 167 | `runs/align-phase-cases.md` |
| ring_end_overwrite | passed, RING_COUNT 196,610 and 4 overwrites | 170 | `runs/tb-ring-end.md` |
| ring_end_stop | passed, RING_COUNT 196,610 and 4 drops | 183 | `runs/tb-ring-end.md` |
| train_phase_split, train_phase_split_upgrade | FAILED on the RTL of bb6dab7: link A not up 1 ms after power-up, RETRAINS 2 | 225, 191 | `runs/align-phase-cases.md` |

The ring, lane skew and line-rate cases took `rtl/` and `sim/` of commit
4072fed. `capture_burst` and the first-access cases ran on the working tree of
their time, which held uncommitted edits of other units. Each of these records
also has a run of the `--ci` set with its testbench, and every one passed 6 of
6. The last, at commit 116a927 (`runs/sdram-phy.md`), also passed
`capture_rate`, `ring_stop`, `ring_overwrite` and `capture_burst`.

The register-bus reset passed once the quad-SPI target held the status byte's
ready bit clear after a CONTROL write that resets the register bus, until the
bus had been through the reset (commit fe05a92). Before that the ID read that
followed the first status read landed 120 ns before the reset ended and
returned FFFFFFFF. The first access now lands 408 ns after the reset ends.

## Decisions the specification leaves open

The model takes these choices, and the testbench checks against them.

| Subject | Choice |
| --- | --- |
| Epoch at a framing error | advanced at the error, so the frames after the resume carry the new value |
| Last link frame sequence number | kept through retraining, so frames the front end dropped while the link was down count as lost |
| CRC errors, framing errors and epochs while the link is down | not counted |
| Frame cut by a link error | class `link_error`, bytes counted by the header length, captured with the bytes that arrived |
| Capture sequence number after a core reset | starts again from 0, with the port's `capture_requests` counter |
| RING_DROPS and RING_OVERWRITES after an SDRAM reset | 0 |
| Capture FIFO drops | none while a port's burst stays within the 8 records of its bucket, because the specification gives no FIFO depth and a full bucket must be able to pass |
| Captures after an SDRAM reset | the cases capture nothing until 200 µs after the release, the power-up sequence that the SDRAM interface timing document gives, except `first_access`, whose four records wait in the capture FIFO through the power-up as the clocks and resets document gives |
| Candidate value | kept when candidate_ok is cleared or a new run starts |
| Tracker case `repeat` | the event is repeated with the sequence number one higher each time |
| Timing of a rate write | the bucket starts 1 µs after the testbench begins the write (about 0.3 µs per register) |
