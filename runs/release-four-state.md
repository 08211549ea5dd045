# Four-state run, both images

`tb/release/four_state.sh` was run on a copy of the working tree taken at
20:03 UTC, which held the changes below and edits of other files then in
progress (`capture_port.sv`, `host_qspi.sv`, `clocks.sv`, `sim/ecp5/`). Edits
made to other files after that time (in `host_top.sv`, `tpa_top.sv`,
`capture_phy.sv`, `capture_sdram.sv` and a comment in `tracker_port.sv`) were
not in the copy. The machine was shared with other
runs (load about 25 on 15 cores). The two images ran side by side as
`IMAGES=shipping` and `IMAGES=upgrade`, each with its own `OUT`.

## Cause and fix

Icarus 13 refused the RTL at the places below, found one after another. Each
was rewritten without changing the logic.

| File | Construct refused by Icarus | Rewrite |
| --- | --- | --- |
| `core_locator.sv` | bit of a function result, bit of a 2-D packed array at a loop index, packed 2-D localparams | `1'(...)` cast, a `fits` function, flat `REWIND_*` localparams |
| `core_port.sv` | struct assigned from a named pattern | one `assign` per member |
| `core_verifier.sv` | packed 2-D localparams (`ADVANCE_128`, `WORD_BITS`) | flat localparams, 31 bits a row |
| `link_rx.sv` | packed 2-D localparam `CRC_MASKS` | flat, 158 bits a row |
| `link_unpack.sv` | packed 2-D localparam `AT_MOST`, selects of a 2-D array at loop indices, part selects of struct members | flat table read by `at_most`, a `lanes_beyond` function, whole-member assignments |
| `tracker_update.sv` | bit of a struct member at a loop index, element of a struct member's array at a loop index | `positions_between` mask, the histogram taken from the local copy |
| `tracker_port.sv` | struct driven partly by `assign` and partly by `always_ff`, enum from a conditional, member of an unpacked array element | `always_comb` for the valid flags, `track_op_t'()` casts, a local copy of the element |

Each rewritten module was proved equivalent to its committed form with Yosys
(`read_slang`, `proc`, `equiv_make`, `equiv_struct`, `equiv_simple -seq 1`,
`equiv_induct`, `equiv_status -assert`), with submodules as black boxes. The
tracker record RAMs were opaque cells matched by `equiv_struct`, and the small
arrays of `link_rx` and `core_locator` were mapped to flip-flops. The same
script failed on a copy of `core_port.sv` with `length + 1` planted (1 of 307
cells unproven).

| Module | UPGRADE | $equiv cells proven |
| --- | --- | --- |
| `link_rx` | 0 | 4,594 of 4,594 |
| `link_unpack` | 0 | 4,075 of 4,075 |
| `core_locator` | 0 | 4,250 of 4,250 |
| `core_verifier` | 0 | 1,843 of 1,843 |
| `core_port` | 0 | 293 of 293 |
| `tracker_update` | 0, 1 | 4,357 and 4,360 |
| `tracker_port` | 0, 1 | 6,036 and 6,902 |

With the RTL compiling, the Icarus runs were clean, but the RTL as Yosys
elaborates it still showed `qspi_irq_n` unknown. Two causes were found in
turn.

1. `sync_bit` stages had no power-up value. Where `rst` is tied low (`rd_sync`
   in `host_master` among them) they start unknown, and the elaborated
   multiplexer of `rd_served` latches the unknown, as traced in
   `runs/release-checks-first.md`. `sync_bit` now starts every stage at
   `RESET_VALUE` in an `initial` statement. After this the unknown came
   0.16 us later, at 13.94 us.
2. Every flip-flop with an asynchronous reset is unknown in the elaborated run
   until its first clock edge, because its reset is already high at time 0
   and gives no edge. `host_master`'s state without reset (`rptr_bin`,
   `count_bin`, `werr`) samples `busy`, `primed`, `bus_ack` and
   `ring_written` at that edge and keeps the unknown, which reaches
   `bus_req`, `irq_enable` and `qspi_irq_n` once the bus reset ends. The
   sequencer registers now start at their reset values, and `ring_written`
   at 0.

The second cause was traced on `tpa_top` elaborated with link, core, tracker
and capture as empty stubs, which Icarus compiles in seconds where the whole
design takes about 25 minutes. Its VCD showed the order above. A power-up
value on `reset_sync` was tried first and did not remove the unknown, so it
was taken out again.

Both changes give flip-flops the value they already have on the device. Yosys
writes them as init values and maps them to the REGSET that the reset value,
or for unreset flip-flops the default, already gave. No reset was added,
because a reset of the register-bus domain must not move `rd_served` or the
pointers while the SCK side samples them.

The testbench now also reads `qspi_io_oe` inside `tpa_top`, takes the image
from `+image`, and prints its tally with `int'()` casts. The sum of two 1-bit
comparisons had printed "0 passed, 0 failed" for two passes. The script runs
both images, the upgrade with `-DUPGRADE_IMAGE` (a `defparam` in the
testbench) and `-G UPGRADE=1`.

## Results

    four_state: running shipping elaborated RTL for 5 us after the resets
        four_state: every domain reset released at 13.660 us
        four_state: 5.0 us after the release, 0 control outputs and 0 data bus bits seen unknown
    four_state: PASS shipping elaborated RTL: every control output known for 5.0 us
    7 passed, 0 failed

The upgrade image gave the same lines and `7 passed, 0 failed`. Both
scripts exited with status 0.

| Run | HEAD 4072fed | Rewrites and `sync_bit` | Final |
| --- | --- | --- | --- |
| shipping, Icarus on the RTL | does not compile | pass | pass |
| shipping, elaborated RTL | `qspi_irq_n` X from 13.78 us | `qspi_irq_n` X from 13.94 us | pass |
| upgrade, Icarus on the RTL | not run | pass | pass |
| upgrade, elaborated RTL | not run | stopped in the compile | pass |

## Failing once

The check was run on a scratch copy in which `phy_cke` of `capture_memctl`
was moved to a flip-flop without reset that only ever sets
(`phy_cke <= phy_cke || ...`). It failed as it should:

    four_state: sdram_cke is x at the release, at 13.660 us
    four_state: FAIL shipping RTL: 1 control outputs unknown after the resets

The elaborated stage of that copy was stopped during its compile, to keep
within two jobs. The elaborated stage was seen to fail on the real tree
before the fixes (`qspi_irq_n`, above).

## Other checks

Lint, the unit tests and synthesis ran on the tree with the rewrites and the
`sync_bit` change, before the `host_master` change. The top-level cases and
the host unit test ran again afterwards where noted.

| Check | Result |
| --- | --- |
| `make lint` | clean, also after the `host_master` change |
| `tb/unit/link/run.sh` | 33 passed, 1 failed |
| `tb/unit/core/run.sh` | 15 passed, 0 failed |
| `tb/unit/tracker/run.sh` | 62 passed, 0 failed |
| `tb/unit/host/run.sh` | 78 passed, 0 failed; 78 passed, 0 failed again after the `host_master` change |
| `flow/synth.sh shipping` | 37,534 LUT4, 5,210 CCU2C, 45,277 TRELLIS_FF, 133 DP16KD |
| `flow/synth.sh upgrade` | 40,438 LUT4, 5,661 CCU2C, 49,545 TRELLIS_FF, 181 DP16KD |
| `tb/top/run.sh --ci` (`JOBS=2`), after the `host_master` change | 6 passed, 0 failed (clock_stop 296 s, retrain 302 s, resets 254 s, bad_blocks 189 s, frame_errors 158 s, stalls 157 s) |

The link test that fails ("the frame offered in that first word arrives
whole", link sequence 4336 against 4337) is new in the working tree. It fails
in the same way with `link_rx.sv`, `link_unpack.sv` and `sync_bit.sv` taken
back to HEAD, so the rewrites do not cause it.

## Not checked

At 21:46 the working tree itself no longer compiled in Icarus, because an
edit then in progress in `host_top.sv` uses `bus_edges_a` and `bus_edges_b`
(line 240) ahead of their declaration (line 246), which Icarus refuses. The
four-state run must be repeated on the tree that is committed.

The four-state run covers 5 us after the resets with link A's clock running,
link B's stopped and no host traffic. It covers neither a reset of one domain
while the others run nor any traffic. Synthesis was not rerun after the
`host_master` change, which adds init values only. The unreset flip-flop
counts in `doc/clocks_resets.rst` come from `read_slang`, `proc`, `opt_expr`,
`opt_dff` and a count of the remaining `$dff` bits by instance, and the
groups were read in the RTL by name, not register by register. The power-up
behaviour of the ECP5 flip-flops was taken from the Yosys cell library, not
from a Lattice document or a board.
