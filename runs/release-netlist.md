# Netlist smoke test on both images

`tb/release/netlist_smoke.sh` now runs a smoke case on the synthesized netlist
of each image, `smoke.yaml` on the shipping image and the new
`smoke_upgrade.yaml` on the upgrade image, side by side with 3 jobs
(shipping 2, upgrade 1). Both runs below took the working tree at e104003 with
uncommitted edits in progress (`git describe` e104003-dirty), including the new
SDRAM data pin cells in `capture_phy.sv` and `clocks.sv`. The script copies
`rtl/`, `sim/` and `flow/` at its start, so the netlist and the RTL build of
each run read the same files. The machine was shared, with a load of 7 to 20.

| Image | Result | Wall time |
| --- | --- | --- |
| shipping | 9 passed, 0 failed | 30 min |
| upgrade | 9 passed, 0 failed | 42 min |
| script, with the DP16KD model test | 19 passed, 0 failed | 42 min |

## Testbench on the netlist

`tb_top.sv` had gained probes into the RTL hierarchy (the link cores'
`lost_frames`, `unpacked` and receiver state, `core_word_a` and `core_word_b`,
the SDRAM controller's ring pointers, the domain resets, `host.rst_bus` and
`link_up_a`/`link_up_b`), none of which exist in the flattened netlist. They
are now left out when `NETLIST` is defined, which only the netlist build does.
In the netlist build the `reset` and `first_word` commands and the ring
deposits stop the simulation with `$fatal`, and the script refuses such a case
before synthesis. The RTL build is unchanged, and `tb/top/run.sh` was not run
after the edit. Verilator's lint of the RTL testbench with `tb_monitors.sv`
gave no error, and the RTL build inside the netlist script passed `smoke`.

## First run, TRELLIS_IO refused

`synth_ecp5` maps the new BB and OFS1P3BX cells of the DQ pins to TRELLIS_IO
(`DIR` BIDIR) and TRELLIS_FF (`REGSET` SET, asynchronous preset), so neither
netlist holds a BB or OFS1P3BX cell and no model is missing for them. Both
netlist builds failed in the Verilator front end on Yosys's own TRELLIS_IO
model:

    %Error-UNSUPPORTED: build/netlistsmoke/both/shipping/tpa_netlist.v:113635:6: Unsupported: tristate in top-level IO: 'T'
    netlist shipping: FAIL the netlist testbench built, see build/netlistsmoke/both/shipping/build.log
    9 passed, 2 failed

The model compares `T` with `1'bz` to pull an undriven `T` low, and Verilator
then treats `T` as a tristate port. `tb/release/TRELLIS_IO.v` now models the
cell without that comparison, because synthesis always drives `T` (from the
enable register). It is read ahead of `cells_sim.v`, as the DP16KD model is.
A small Verilator test of the model driven from either side, and a
`--lint-only` build of the whole shipping netlist testbench with it (6 min, no
error), were run before the second run.

## Second run

    netlist shipping: PASS the netlist simulation finished 279 us in 817 s
    netlist shipping: PASS smoke matches the model on the netlist
    netlist shipping: PASS smoke matches the model on the RTL (build 125 run 75 s)
    netlist shipping: PASS the host read the same on the netlist as on the RTL
    netlist upgrade: PASS the netlist simulation finished 285 us in 1019 s
    netlist upgrade: PASS smoke_upgrade matches the model on the netlist
    netlist upgrade: PASS smoke_upgrade matches the model on the RTL (build 145 run 108 s)
    netlist upgrade: PASS the host read the same on the netlist as on the RTL
    19 passed, 0 failed

| Step | Shipping | Upgrade |
| --- | --- | --- |
| synthesis | 335 s | 351 s |
| LUT4 | 37,514 | 40,604 |
| TRELLIS_FF | 45,277 | 50,455 |
| CCU2C | 5,213 | 5,661 |
| DP16KD | 133 | 181 |
| TRELLIS_DPR16X4 | 651 | 659 |
| TRELLIS_IO | 32 | 32 |
| Verilog netlist | 50.9 MB, 9 s | 55.8 MB, 9 s |
| netlist testbench build | 550 s on 2 jobs | 837 s on 1 job |
| netlist run | 279 us in 817 s | 285 us in 1,019 s |
| RTL build and run | 125 s and 75 s | 145 s and 108 s |
| matches the model, netlist | yes | yes |
| matches the model, RTL | yes | yes |
| same reads, netlist and RTL | yes | yes |

Both netlists use block RAM in the two settings that the DP16KD model test
covers, 9-bit ports with READBEFOREWRITE (120 shipping, 168 upgrade) and
36-bit ports (13 each), read from the runs' JSON netlists. The
links were up at 190.8 us on the shipping netlist (as in the earlier netlist
run), 190.5 us on the upgrade netlist, and 155.6 us and 187.8 us on the
shipping and upgrade RTL. The host's reads were the same on both, and the
cause of the spread in training time was not looked into. The upgrade
netlist simulated at 0.28 us/s against 0.34 us/s for the shipping netlist.

| Check | Before | After |
| --- | --- | --- |
| images on the netlist | shipping only | shipping and upgrade |
| netlist testbench with the current `tb_top.sv` | does not build (probes) | builds |
| DQ pins with BB and OFS1P3BX | TRELLIS_IO refused by Verilator | modelled by `tb/release/TRELLIS_IO.v` |
| RTL run compared with the model | no | yes |

## Checks seen failing

* `ring_end_stop.yaml`, which loads the ring pointers, was given to the
  script. It stopped before synthesis with
  `FAIL ring_end_stop asks for ring_load ring_skip, which reads nets inside the design that the netlist does not keep`
  and `1 passed, 1 failed`.
* The netlist testbench's own refusal was run with an empty stand-in for
  `tpa_netlist` (outputs undriven), on two scripts cut down to one command
  each. Both stopped with exit status 1:
  `%Fatal: tb_top.sv:584: ... ring_load load needs the SDRAM controller's ring pointers`
  and `%Fatal: tb_top.sv:885: ... reset needs the domain resets and link cores`.
* The model comparison was given the shipping netlist's `observed.json` with
  an `expected.json` in which port A's frame count was planted as 2. It
  exited 1 with `MISMATCH /counters/end/A/frames: 1 (0x1), expected 2 (0x2)`.
* The same comparison was given the upgrade netlist's `observed.json` with
  the last histogram bin of port A's record planted as 2. It exited 1 with
  `MISMATCH /records/end A 3/bin_7: 1 (0x1), expected 2 (0x2)`.
* The comparison of the host's reads was given an RTL `observed.json` with the
  ID changed by one. `diff` exited 1 on the `reads` line.
* The first run above failed on the TRELLIS_IO model, as it should.

## Not run

* `tb/top/run.sh` on the edited `tb_top.sv`. Only `smoke` and `smoke_upgrade`
  ran on the RTL, inside the netlist script. `smoke_upgrade.yaml` is now also
  picked up by `tb/top/run.sh --full` and `coverage.sh`, which were not run.
* The `$fatal` refusals on a real netlist, which was not built for a case that
  needs a probe.
* Any case that resets a domain, retrains a link or loads the ring, on either
  netlist. Those stay RTL-only.
* The cell check still counts a module in Yosys's techmap files
  (`cells_io.vh`, `cells_ff.vh`) as a model, so a netlist that kept a BB or
  OFS1P3BX cell would pass it and take the model from `sim/ecp5/`.
