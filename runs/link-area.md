# Link receiver area: one slip for the measured lane

The link receiver took 9,701 LUT4, 874 CCU2C and 8,035 flip-flops a port in the
upgrade image of commit fb1eaad. The eye measurement's second sweep slips the
measured lane by one bit, and the deskew did that with a slip multiplexer on
every bit of all 18 lanes, although only one lane slips at a time. Commit
80699ab keeps one history of the measured lane, taken from the gearing outputs
through a lane multiplexer, forms the slipped word once, and gives it to the
measured lane in place of its own word. The other lanes keep the choice between
the word at their delay and one word later. The two receivers gave the same
deskewed words and ports on every clock of the lockstep runs below. Link A now takes 9,286 LUT4 (415 fewer), 874 CCU2C and 8,070
flip-flops, and the whole upgrade image 771 LUT4 fewer.

## Sizing

`flow/synth.sh upgrade` before (fb1eaad) and after (80699ab), then
`flow/hier_size.py` on each netlist with link A's instances:

```
hier: link_a                                      9701     874    8035  rtl/link/link_port.sv   (before)
hier: link_a                                      9286     874    8070  rtl/link/link_port.sv   (after)
hier: link_b                                      9692     871    8036  rtl/link/link_port.sv   (before)
hier: link_b                                      9334     874    8075  rtl/link/link_port.sv   (after)
hier: (whole design)                             45114    6126   53823  rtl/top/tpa_top.sv      (before)
hier: (whole design)                             44343    6128   53895  rtl/top/tpa_top.sv      (after)
```

Link A by part. The "own" rows are the instance less its children, and the
lanes are the sum of the 18 `link_lane` instances.

| Part of link A | File | LUT4 before | CCU2C before | FF before | LUT4 after | CCU2C after | FF after |
|---|---|---|---|---|---|---|---|
| receiver, own logic (training, deskew, descrambler, CRC, gearbox, eye sequence) | `link_rx.sv` | 3,906 | 212 | 2,236 | 3,326 | 199 | 2,235 |
| 18 lanes (alignment, training scan, lock) | `link_lane.sv` | 1,552 | 458 | 1,326 | 1,475 | 435 | 1,266 |
| unpacker | `link_unpack.sv` | 3,104 | 71 | 2,034 | 3,097 | 71 | 2,034 |
| link_core, own logic (counters, register window, eye registers) | `link_core.sv` | 1,039 | 127 | 1,377 | 1,069 | 127 | 1,403 |
| clock-crossing handshakes and pulse | `handshake_sync.sv`, `pulse_sync.sv` | 72 | 0 | 727 | 291 | 36 | 797 |
| core-clock FIFO | `async_fifo.sv` | 28 | 6 | 335 | 28 | 6 | 335 |
| link A in all | | 9,701 | 874 | 8,035 | 9,286 | 874 | 8,070 |

The script gives a flattened cell to an instance by its name, and synthesis
names a cell after any net it drives. After the change it gives 226 LUT4 and
36 CCU2C of the training sequence to `retrain_sync`, which holds 8 LUT4 in the
RTL, so only the sum over the receiver, its lanes and the handshakes (5,530
LUT4 before, 5,092 after) is firm. The port totals are firm.

### Where the area goes

The netlist of `link_core` synthesized alone (the Yosys step of
`flow/ooc.sh`) was split by the RTL process of the flip-flops that each LUT4
feeds, with a one-off script that is not in the repository. The largest
consumers before the change, for one port:

| Logic | LUT4 | CCU2C | FF | Function |
|---|---|---|---|---|
| CRC update, payload gearbox, block output (`link_rx.sv`) | 1,561 | 3 | 515 | mission |
| deskew and slip multiplexer (`link_rx.sv`) | 1,227 | 0 | 131 | mission, slip only for the eye measurement |
| unpacker's frame output and header field shift (`link_unpack.sv`) | 1,023 | 8 | 284 | mission |
| unpacker's answers for 16 header lanes (`link_unpack.sv`) | 916 | 0 | 991 | mission, holds the word clock |
| lane training scan, tap and centring, 18 lanes (`link_lane.sv`) | 843 | 369 | 792 | training |
| lane lock and loss, 18 lanes (`link_lane.sv`) | 528 | 180 | 360 | training, retraining |
| register read multiplexer (`link_core.sv`) | 504 | 0 | 33 | registers |
| training and eye sequence (`link_rx.sv`) | 484 | 73 | 300 | training, eye measurement |

The split is approximate, since a LUT4 that feeds several processes is shared
among them. Alone, `link_core` took 10,045 LUT4 before and 9,662 after, the
deskew 1,227 before and 678 after.

## What was removed and why it had no function of its own

Before the change every lane chose its deskewed word among four forms: the word
at its delay (mode 0), one word later (mode 1), one bit later (mode 2) and one
bit earlier (mode 3). Modes 2 and 3 are given only to the measured lane during
the second sweep of an eye measurement, so 17 of the 18 slip multiplexers
never passed a word. Their bits also came from neighbouring bit positions, so
each of the 126 bits needed its own wide multiplexer.

The measured lane's slip is now formed once. `measured` holds five words of
the lane selected by `eye_lane`, the first registered from the gearing
outputs as the lane registers its own word, so that it equals that word and
the rest equal the lane's history. `measured_delay` copies the lane's delay. Both are settled long
before the slip, because the lane is latched when the measurement starts and
the delays change only in the deskew state, while the slip starts after the
first sweep of 128 taps. The lane in mode 2 or 3 takes the slipped word, and
`slip_word` chooses between the two slips, as it follows `eye_up` exactly like
the modes. The per-lane choice is written as a one-hot AND-OR, which took 678
LUT4 in `link_core` synthesized alone against 980 for a case on the mode (the
same change written as a case, tried first and dropped).

The fourth history word stays, because mode 1 needs it on lanes at delay 3.
The other candidates were examined and kept:

| Candidate | Kept because |
|---|---|
| unpacker's answers for 16 header lanes | its parse closes the word clock, and it holds the worst word-clock path in three of the four runs below |
| per-lane training scan (run, width, centre target) | every lane is scanned at once, and a shared target adder would lag the last judgement by up to 18 clocks, while centring moves the taps a few clocks after it |
| per-lane lock windows | each lane counts its own headers, and a shared window would move the 64-block boundary of some lanes |
| status handshake (481 bits each side) | LINK_STATE to TRAIN_WIDTH must answer while the link clock is stopped |
| eye sequence, dwell and error counters | already one copy for the measured lane |

## Tests

| Check | Result |
|---|---|
| `make lint` | no warnings |
| `make unit-link` | 45 passed, 0 failed, before and after |
| `tb/unit/link/lockstep.sh`, the receiver of fb1eaad beside the current one in the eye testbench | 3 passed, 0 failed, no port or deskewed word differs |
| top-level cases with `tb/top/run.sh`, at most two at a time | 12 passed, 0 failed |
| `python3 tools/mutants.py run --only 5`, the only row in `rtl/link` | caught in 317 s (link: 43 passed, 2 failed) |

`tb/unit/link/lockstep.sh` compares every output port and the deskewed word
of both receivers on every clock out of reset, through a measurement that
slips one bit later (trained tap 61) and one that slips one bit earlier
(trained tap 77). With `+lockstep_break` it flips one deskewed bit of the base
copy while the lane slips, and the check must see it. It is not part of `make
test`, since it needs a base commit.

```
lockstep: pass, later, trained tap 61, 72059 clocks, 16629 slipping, 0 with other ports, 0 with other deskewed words
lockstep: pass, earlier, trained tap 77, 72074 clocks, 16644 slipping, 0 with other ports, 0 with other deskewed words
lockstep: pass, broken is caught, 72059 clocks, 16629 slipping, 0 with other ports, 16629 with other deskewed words
```

The top-level cases ran on the RTL of 80699ab with the shipping testbench. The
first runs of eye_abort, eye_short and eye_clock_loss were stopped early to
keep to two simulations at a time and were run again whole:

| Case | Result | Time, s |
|---|---|---|
| retrain | passed | 638 |
| smoke | passed | 227 |
| eye_jitter | passed | 1,081 |
| eye_retrain | passed | 823 |
| eye_abort | passed | 799 |
| bad_blocks | passed | 294 |
| lane_skew | passed | 294 |
| link_phase_0 | passed | 248 |
| link_phase_3 | passed | 240 |
| eye_short | passed | 329 |
| eye_clock_loss | passed | 886 |
| eye_regbus_reset | passed | 968 |

## Out-of-context timing

`flow/ooc.sh link_core 114 <out> <seed>` with the file list of
`runs/ooc-eye.md`, on fb1eaad and on 80699ab, seeds 1 and 2 side by side.
Every run ended with "Program finished normally". Post-route figures in MHz:

| Run | clk_link s1 | s2 | clk_reg s1 | s2 | clk_core s1 | s2 | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|---|---|
| before (fb1eaad) | 113.56 | 114.06 | 99.25 | 96.31 | 160.26 | 138.89 | 13,239 | 8,065 |
| after (80699ab) | 112.84 | **118.22** | 93.80 | 94.06 | 150.31 | 138.35 | 12,870 | 8,101 |

The script applies 114 MHz to every clock, so the register-bus clock is judged
against its own 66.7 MHz and the core clock against 125 MHz, and both pass.
The word clock misses 114 MHz on seed 1 before and after the change, by 0.4%
and 1.0%. No worst path runs through the deskew. The cells are named after nets they
drive, so the path of seed 1 after the change is the training sequence's
clock enable fed by the lanes' alignment flags:

```
before s1: unpack.word_ok -> unpack.out                   1.71 ns logic, 7.10 ns routing
before s2: unpack.word_nonzero -> unpack.a_rescan         2.12 ns logic, 6.64 ns routing
after s1:  rx.lanes[1].lane.alignwd_* -> direction_* -> loadn_* -> retrain_sync.ack_*.CE   1.92 ns logic, 6.95 ns routing
after s2:  unpack.word_ok -> unpack.out                   1.71 ns logic, 6.75 ns routing
```

## Not checked

The change was not placed and routed in the full device, and the COMB overlap
on entering strict legalisation was not measured. Seed 3 of the
out-of-context run was not run. The shipping image was not synthesized. The
unit was not run at 114 MHz on a seed that passes both before and after, so
the word clock's margin at seed 1 stays below the 4/3 target as it was before.
