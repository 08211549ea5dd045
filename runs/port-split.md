# Port split: merged per-port cells and the check before placement

With HeAP seed 2 the release 1.2 upgrade image missed the core clock at
88.39 MHz against 93.76 MHz on a path from port A's capture configuration
synchronizer into port B's counter bridge, although no RTL signal joins the
two ports. Yosys merges flip-flops and LUTs that have the same inputs, clock
and reset (opt_merge). Both capture ports synchronize the one configuration
toggle on the core clock and reset, and their "configuration loaded" flag
(set to 1 after reset) is the same cell as the "primed" flag of every host
bridge on the core clock. The merged cell keeps one port's name, so
`flow/floorplan.py` holds it in that port's half while half of its loads sit
in the other half.

`flow/port_split.py` now finds such nets in the synthesized netlist before
placement. It gives each Yosys cell the unit that the floorplan would give
its packed cell (the instance name that starts the cell name, a LUT the unit
of the flip-flops it feeds, carry chains and the flip-flops they feed left
free) and fails on every net whose driver is held in one port half and whose
loads include a cell held in the other.

## Release 1.2 netlists

Both netlists were synthesized by `flow/synth.sh` from the release 1.2 RTL
(the RTL of 9e99df9, unchanged at fb1eaad). The check ran with the final
exceptions list, which holds the three domain resets (see Exceptions). The
upgrade image, with one load named per net:

    port_split: upgrade: base/upgrade/tpa_top.json, 106111 cells
    port_split: upgrade: 41174 cells held in port_a, 41133 cells held in port_b, 24 cells held in top, 13856 carry chain cells and 9924 others free
    port_split: listed: net rst_sdram from capture_a.fifo.rd_rst_LUT4_Z (capture_a, port_a) to 21 cell(s): SDRAM-clock reset of both capture FIFOs, the OR cell named after capture_a by synthesis
    port_split: listed: net rst_core from capture_a.cfg_sync.rst_LUT4_Z (capture_a, port_a) to 680 cell(s): core reset of every unit in both ports, the OR cell named after capture_a by synthesis
    port_split: FAIL: net capture_a.cfg_sync.q_LUT4_C_B[2] driven by capture_a.cfg_sync.q_LUT4_C_D_TRELLIS_FF_Q (capture_a, port_a) loads 2 cell(s) of the other half: core_b.counters.read_pending_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_D (core_b) and 1 more
    port_split: FAIL: net capture_a.cfg_sync.q_LUT4_C_Z driven by capture_a.cfg_sync.q_LUT4_C (capture_a, port_a) loads 29 cell(s) of the other half: capture_b.full_level_TRELLIS_FF_Q_5_DI_CCU2C_S1_B0_TRELLIS_FF_Q (capture_b) and 28 more
    port_split: FAIL: net capture_a.cfg_sync.chain[1] driven by capture_b.cfg_sync.chain_TRELLIS_FF_Q (capture_b, port_b) loads 1 cell(s) of the other half: capture_a.cfg_sync.q_TRELLIS_FF_Q (capture_a)
    port_split: FAIL: net capture_a.fifo.rd_rst_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_D_Z[1] driven by capture_a.fifo.rd_rst_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_D_Z_LUT4_Z (capture_a, port_a) loads 2 cell(s) of the other half: link_b.core.retrain_sync.ack_sync.chain_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_LUT4_Z (link_b) and 1 more
    port_split: listed: net rst_track from core_a.event_queue.rd_rst_LUT4_Z (core_a, port_a) to 286 cell(s): tracker-clock reset of both ports, the OR cell named after core_a by synthesis
    port_split: FAIL: net tracker_a.choice_LUT4_Z_2_B[1] driven by tracker_a.choice_LUT4_Z_2_B_LUT4_Z (tracker_a, port_a) loads 1 cell(s) of the other half: tracker_b.choice_LUT4_Z_10 (tracker_b)
    port_split: FAIL: net tracker_a.host_kind[1] driven by tracker_a.host_kind_LUT4_Z (tracker_a, port_a) loads 1 cell(s) of the other half: tracker_b.issue_TRELLIS_FF_Q_33 (tracker_b)
    port_split: FAIL: upgrade: 6 problem(s), 9 net(s) cross between the port halves

The shipping image, failures only:

    port_split: FAIL: net capture_a.cfg_sync.q_LUT4_C_B[2] driven by capture_a.cfg_sync.q_LUT4_C_D_TRELLIS_FF_Q (capture_a, port_a) loads 3 cell(s) of the other half: core_b.counters.read_pending_TRELLIS_FF_DI_Q_LUT4_D_1_Z_LUT4_D (core_b) and 2 more
    port_split: FAIL: net capture_a.cfg_sync.q_LUT4_C_Z driven by capture_a.cfg_sync.q_LUT4_C (capture_a, port_a) loads 29 cell(s) of the other half: capture_b.full_level_TRELLIS_FF_Q_5_DI_CCU2C_S1_B0_TRELLIS_FF_Q (capture_b) and 28 more
    port_split: FAIL: net capture_a.cfg_sync.chain[1] driven by capture_b.cfg_sync.chain_TRELLIS_FF_Q (capture_b, port_b) loads 1 cell(s) of the other half: capture_a.cfg_sync.q_TRELLIS_FF_Q (capture_a)
    port_split: FAIL: net capture_b.fifo.wr_ack_sync.chain_TRELLIS_FF_DI_Q[0] driven by capture_b.fifo.wr_ack_sync.chain_TRELLIS_FF_DI (capture_b, port_b) loads 1 cell(s) of the other half: capture_a.fifo.wr_ack_sync.chain_TRELLIS_FF_DI_Q_LUT4_Z_1 (capture_a)
    port_split: FAIL: net capture_b.fifo.wr_ack_sync.chain_TRELLIS_FF_DI_Q[3] driven by capture_b.fifo.wr_ack_sync.chain_TRELLIS_FF_DI_Q_LUT4_Z (capture_b, port_b) loads 1 cell(s) of the other half: capture_a.fifo.wr_ack_sync.chain_TRELLIS_FF_DI_Q_LUT4_Z_1 (capture_a)
    port_split: FAIL: net tracker_b.choice_LUT4_Z_B[1] driven by tracker_b.choice_LUT4_Z_B_LUT4_Z (tracker_b, port_b) loads 1 cell(s) of the other half: tracker_a.choice_LUT4_Z_12 (tracker_a)
    port_split: FAIL: net tracker_a.host_kind[1] driven by tracker_a.host_kind_LUT4_Z (tracker_a, port_a) loads 2 cell(s) of the other half: tracker_b.choice_LUT4_Z_B_LUT4_Z (tracker_b) and 1 more
    port_split: FAIL: shipping: 7 problem(s), 10 net(s) cross between the port halves

The first three rows below are merges, the last two are names.

| Net | Driver | Cause |
| --- | --- | --- |
| `capture_a.cfg_sync.*` | one synchronizer chain for both capture ports | merged flip-flops |
| `capture_a.cfg_sync.q_LUT4_C_*` | one "configuration loaded" flag for both capture ports and the core-clock host bridges, and one load-enable LUT | merged flip-flop and LUT |
| `tracker_a.host_kind*`, `tracker_*.choice_*` | the trackers' decoder of the host operation, which both read from one host register | merged LUTs |
| `capture_a.fifo.rd_rst_LUT4_Z_C_*` (upgrade) | host register logic (`host_regs.sv`, `host_top.sv`) named after capture A's reset alias | cell name only |
| `capture_b.fifo.wr_ack_sync.*` (shipping) | a SDRAM-side LUT that reads both capture FIFOs, named after capture A | cell name only |

The last two rows are no merge. Yosys names each cell after a public net
that it drives or reads (autoname), and where a shared net had several public
names these netlists kept the alphabetically first, capture A's. Such name chains run
from cell to cell, so host and SDRAM controller logic can carry a port unit's
name. The changed cells moved these chains, and one of them came back in a
different place (see Open miss).

## Fix

A `(* keep *)` attribute on an `always_ff` block reaches every flip-flop
that the block infers, through `synth_ecp5 -nowidelut` and flatten. opt_merge
never merges two cells that both carry keep (Yosys `passes/opt/opt_merge.cc`,
the `has_keep_attr` test). A small design with two instances of a two-stage
synchronizer and a reset-only flag gave 4 flip-flops without the attribute
and 8 with it. The same attribute on the `logic` declaration did not stop the
merge.

| File | Change |
| --- | --- |
| `rtl/lib/sync_bit.sv` | keep on every synchronizer stage |
| `rtl/capture/capture_port.sv` | `cfg_toggle_last` and `cfg_loaded` in their own kept block |
| `rtl/host/host_bridge.sv` | keep on `primed` |
| `rtl/host/host_stream.sv` | `op` and one copy a tracker (`a_op`, `b_op`), all kept and loaded together |

Register stages added at both ends would be merged again and were not
tried. Each tracker's copy of the operation is loaded in the same cycle as the
host's, so the trackers see the same values as before.

The unit testbenches of the changed units and a few top-level cases were
run on the fixed RTL.

| Run | Result |
| --- | --- |
| `make lint` | no warning |
| `make unit-capture` | 36 passed, 0 failed |
| `make unit-host` | 79 passed, 0 failed |
| `tb/top/run.sh` smoke, smoke_upgrade, resets, capture_rate, one_stream | 5 passed, 0 failed |
| `tb/top/run.sh` histogram, register_map_upgrade | 2 passed, 0 failed |

## After the fix

The upgrade image passes. The shipping image still fails on one net, which
is no merge (see Open miss).

    port_split: upgrade: build/upgrade/tpa_top.json, 106156 cells
    port_split: upgrade: 41170 cells held in port_a, 41141 cells held in port_b, 26 cells held in top, 13858 carry chain cells and 9961 others free

    port_split: shipping: build/shipping/tpa_top.json, 97612 cells
    port_split: shipping: 38100 cells held in port_a, 38102 cells held in port_b, 34 cells held in top, 13410 carry chain cells and 7966 others free
    port_split: FAIL: net link_b.core.retrain_sync.ack_sync.chain_TRELLIS_FF_DI_Q[3] driven by capture_a.cfg_sync.rst_LUT4_Z_C_TRELLIS_FF_Q_CE_LUT4_D_1_Z_LUT4_Z (capture_a, port_a) loads 2 cell(s) of the other half: link_b.core.retrain_sync.ack_sync.chain_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_LUT4_Z (link_b) and 1 more
    port_split: FAIL: shipping: 1 problem(s), 4 net(s) cross between the port halves

| Image | Cell | Release 1.2 | After | Change |
| --- | --- | --- | --- | --- |
| shipping | LUT4 | 42,273 | 42,245 | -28 |
| shipping | TRELLIS_FF | 48,668 | 48,695 | +27 |
| shipping | CCU2C | 5,681 | 5,680 | -1 |
| upgrade | LUT4 | 45,114 | 45,130 | +16 |
| upgrade | TRELLIS_FF | 53,823 | 53,850 | +27 |
| upgrade | CCU2C | 6,126 | 6,128 | +2 |

## Exceptions

The three domain resets remain. The clock unit ORs each domain's request
into its reset, and the reset reaches every unit of both ports. The OR cell
carries a port unit's name (`capture_a.cfg_sync.rst_LUT4_Z` for `rst_core`,
`core_a.event_queue.rd_rst_LUT4_Z` for `rst_track`,
`capture_a.fifo.rd_rst_LUT4_Z` for `rst_sdram`), so the floorplan holds it in
port A's half and the reset to port B starts there. They are listed in
`flow/port_split_exceptions.txt` with that reason. Keeping them in the top
band would need a name rule in the floorplan, which was not changed.

## Checks of the check

The release 1.2 netlists above are the failing inputs. `make
split-self-check` runs eight planted netlists and exception lists from
`tests/cases/port_split`, and requires each verdict:

    port_split: self-check: a port A flip-flop feeds a LUT packed with a port B flip-flop: FAIL, as planted
    port_split: self-check: each port reads only its own cells: pass, as planted
    port_split: self-check: the crossing net is listed with a reason: pass, as planted
    port_split: self-check: a listed exception that no longer crosses: FAIL, as planted
    port_split: self-check: a listed exception without its reason: FAIL, as planted
    port_split: self-check: a netlist cut short: FAIL, as planted
    port_split: self-check: no netlist: FAIL, as planted
    port_split: self-check: no cell name places a cell in port B: FAIL, as planted
    port_split: self-check passed, 8 cases

With one planted verdict flipped (the clean netlist expected to fail) the
self-check failed with `self-check: FAIL: each port reads only its own cells
gave pass, planted FAIL`. The step added to `flow/full.sh`, run alone on the
fixed netlists, printed the shipping failure and
`full: FAIL: shipping has nets between the port halves, nothing placed`.
Each image takes about 8 s to check.

## Open miss

The fixed shipping netlist has one crossing net, so `make split` and
therefore `make test` fail. Its driver is a LUT of the host's CONTROL and
retrain logic (`host_regs.sv`), named after the core reset's OR cell through
the CONTROL flip-flop that feeds it, so the floorplan holds it in port A's
half, and its two loads carry link B's name. The retrain request to link B
runs on the 50 MHz register clock. It is left failing and is not listed as an
exception, because the cell belongs to neither port. A fix needs either a
floorplan rule that does not trust a name derived from another cell's net, or
names that synthesis cannot move, and neither was tried.

## Not checked

No place and route was run on the fixed netlists, so the seed 2 path and the
effect on the COMB overlap at strict legalisation are not known. The whole
`make test` was not run. Of its stages only lint, the capture and host unit
testbenches and the cases in the table above ran, and the link, core and
tracker unit testbenches, the CI case list and the planted faults did not.
`tools/mutants.py` finds the text of all 15 planted-fault rows in the changed
tree, which is why the bridge's attribute shares the line of its `always_ff`.
The netlists above were synthesized before two comment edits in
`capture_port.sv` and `host_bridge.sv`, which change no logic. Cells that
carry a port unit's name although their logic belongs to the host or the
SDRAM controller are still held in that port's half wherever their loads
stay in the same half. The check sees them only when a load sits in the
other half.
