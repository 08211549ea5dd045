# Crossing check: logic in front of a Gray synchronizer

`host_master` drives the write queue's read pointer to the SCK side's
`rptr_sync` as `rptr_bin ^ (rptr_bin >> 1)`, and `host_qspi` drives the write
pointer to `host_master`'s `wptr_sync` as `wptr_bin ^ (wptr_bin >> 1)`. Each
Gray bit is a LUT of two binary bits. When the count carries, both inputs of
a LUT change and its output can pulse, so the first synchronizer stage can
take a code that the source never held. `flow/crossings.py` judged these
crossings only by the delay of their longest routed path. It gave both the
gray kind and passed them. From the routed shipping image of bb6dab7, seed 1:

    qspi_sck         clk_reg          gray      4   2.438   1.013   16.000  pass  host.master.wptr_sync.chain
    clk_reg          qspi_sck         gray      4   2.170   0.753   16.000  pass  host.qspi.rptr_sync.chain

## Rule

The check now traces the data input of the first stage of every `sync_bit`
back through the synthesized netlist to flip-flops, pins or constants. A gray
synchronizer with a LUT, carry, multiplexer or RAM cell on that way fails, and
the check names the synchronizer, the cells and the flip-flops behind them.
Logic in front of a bit synchronizer is listed and not failed, and the reset
kind is not traced (it ends at the LSR of every flip-flop of a domain, not at
a synchronizer's data input). The trace needs the netlist only, so
`--structure-only` runs it after synthesis, and `make crossings` runs it on
both images after the self-check. `flow/pnr.sh` gives the check a report, and
then both parts run.

## bb6dab7

Both images synthesized with `flow/synth.sh` from an exported tree of bb6dab7,
side by side, then `flow/crossings.py --netlist <image>/tpa_top.json
--structure-only` (exit status 1 on both). Shipping:

    crossings: FAIL: gray host.master.wptr_sync: 3 of 4 bits pass through logic before the first stage: host.master.wptr_sync.d_LUT4_Z, host.master.wptr_sync.d_LUT4_Z_1, host.master.wptr_sync.d_LUT4_Z_2; from host.qspi.wptr_bin_TRELLIS_FF_Q (clk_sck), host.qspi.wptr_bin_TRELLIS_FF_Q_1 (clk_sck), host.qspi.wptr_bin_TRELLIS_FF_Q_2 (clk_sck), host.qspi.wptr_bin_TRELLIS_FF_Q_3 (clk_sck)
    crossings: FAIL: gray host.qspi.rptr_sync: 3 of 4 bits pass through logic before the first stage: host.qspi.rptr_sync.d_LUT4_Z, host.qspi.rptr_sync.d_LUT4_Z_1, host.qspi.rptr_sync.d_LUT4_Z_2; from host.master.rptr_bin_TRELLIS_FF_Q (clk_reg), host.master.rptr_bin_TRELLIS_FF_Q_1 (clk_reg), host.master.rptr_bin_TRELLIS_FF_Q_2 (clk_reg), host.master.rptr_bin_TRELLIS_FF_Q_3 (clk_reg)
    crossings: 198 first stages in 105 synchronizers, 27 of them gray, 2 gray fed through logic
    crossings: structure failed

The upgrade image fails on the same two synchronizers and no other (202 first
stages in 109 synchronizers, 27 gray). The top bit of each pointer leaves its
binary register directly, which is why 3 of 4 bits are named.

The same check on the routed shipping image of bb6dab7 (`flow/pnr.sh shipping
1` on that netlist, every clock met) bounds every path as before and then
fails on the same two synchronizers, exit status 1:

    crossings: 31 clock pairs, 1629 crossing bundles
    crossings: 0 problem(s)
    crossings: FAIL: gray host.master.wptr_sync: 3 of 4 bits pass through logic before the first stage: ...
    crossings: FAIL: gray host.qspi.rptr_sync: 3 of 4 bits pass through logic before the first stage: ...

## Bit synchronizers listed

Both images list the same four bit synchronizers fed through logic. Each was
read in the RTL and none is a fault of the kind that this rule is about.

| Synchronizer | Logic | Reading |
| --- | --- | --- |
| `host.qspi.ready_sync` | one LUT, `!bus_reset` | an inverter of one flip-flop, which cannot pulse |
| `host.regs.status_sync`, 3 bits | the OR cells of the core, tracker and SDRAM resets | the domain-in-reset levels. A reset source and the reset chain change in the same direction, or two edges apart, so the level does not pulse |
| `link_a.core.up_sync`, `link_b.core.up_sync` | `up_link = \|up_history`, two LUTs over six flip-flops | the up flag held for six link clocks. A bit falls while another rises only after an up state that lasted one clock, and the level can then drop for a moment inside that hold |

The link-up hold can therefore give the core side a short gap in a link-up
pulse that follows a one-clock up state. No RTL outside `rtl/capture` was
changed for it.

## Self-check

`python3 flow/crossings.py --self-check tests/cases/crossings` runs the
planted reports of the routed part and the planted netlists in
`tests/cases/crossings/cases.tsv`:

    crossings: self-check: a Gray pointer encoded in a LUT between its binary count and the first synchronizer stage: FAIL, as planted
    crossings: self-check: a Gray pointer from its own register into the first stage, and a last stage named after its output: pass, as planted
    crossings: self-check: a single-bit synchronizer fed through a LUT, listed and not judged: pass, as planted
    crossings: self-check: a netlist cut short: FAIL, as planted
    crossings: self-check: no netlist: FAIL, as planted
    crossings: self-check: no synchronizer in the netlist: FAIL, as planted
    crossings: self-check of 6 planted netlists passed

| Input | Before | After |
| --- | --- | --- |
| bb6dab7 shipping, routed seed 1 | 0 problems, pass | 2 gray synchronizers through logic, fail |
| bb6dab7 shipping and upgrade netlists | no netlist-only mode | the same 2, fail |
| planted Gray pointer through a LUT | not judged | fail |

## Open

`make crossings` fails on this branch's netlists on the same two
synchronizers (200 and 204 first stages, 27 gray). It passes once
`host_master` and `host_qspi` register their Gray pointers, which is outside
this change. The trace's first run on the bb6dab7 netlists stopped on a last
stage that synthesis names after its output net (`cap_available_TRELLIS_FF_Q`).
A stage fed by another `sync_bit` flip-flop is now skipped as a later stage
before its name is read. `flow/pnr.sh shipping 1` on this branch
(commit 8f760e5) meets every clock and bounds every routed crossing (31 clock
pairs, 1,621 bundles, 0 problems), then fails on the same two synchronizers
and ends with `pnr: FAIL: shipping-s1`. The routed mode was run on the
shipping image and seed 1 only, at bb6dab7 and on this branch.
