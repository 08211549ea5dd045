# Release checks

Three checks of the whole design are run before a release, in addition to the
CI levels. Each script prints its progress, ends with the line
`N passed, M failed` and exits non-zero on any failure. A missing tool, file or
report, a crash or a time-out counts as a failure. Outputs go to
`build/release/<check>/`, and `OUT` moves them.

| Script | Checks | Target |
| --- | --- | --- |
| `coverage.sh [CASE.yaml...]` | line coverage of `rtl/**/*.sv` by the top-level cases | 90% of the RTL lines |
| `netlist_smoke.sh [CASE.yaml]` | the smoke case on the synthesized shipping netlist | the case passes and reads the same as on the RTL |
| `four_state.sh` | control outputs of `tpa_top` in a four-state Icarus run | no X or Z on a control output after the resets |

Set `RTL_FROM=<commit>` to take `rtl/`, `sim/` and `flow/` from a commit
instead of the working tree, as `tb/top/run.sh` does. `coverage.sh` then still
takes `tb/top` from the working tree, as `tb/top/run.sh` does, while
`netlist_smoke.sh` takes it from the same commit.

## Line coverage

`coverage.sh` builds the top-level testbench with the file list and options of
`tb/top/run.sh` plus `--coverage-line`, once for each image that a case asks
for, and runs every case of `tests/cases/*.yaml` (or the cases you name),
`JOBS` at a time (4 unless set). Each case writes its own `coverage.dat`, and
`verilator_coverage` merges them into `merged.dat` and `merged.info`.
`coverage_report.py` then counts, for every RTL file, the lines that carry a
Verilator line point and the lines hit at least once, and prints the totals
per unit (the folder under `rtl/`), per file and the largest runs of
uncovered lines. The summary is kept in `summary.txt`.

A case that does not finish or writes no data fails, and the others are still
merged. A case that finishes but does not match the reference model is listed
and does not fail this check, because `tb/top/run.sh` judges that. No RTL line
is excluded. Note the following about the count:

* Wiring-only modules, type packages and package functions get no line point
  from Verilator, so they are named in the report but not counted
  (`capture_sdram.sv`, `link_port.sv`, `tpa_pkg.sv` and `tracker_pkg.sv`,
  whose four functions are called from the tracker). A file that holds a
  process or a continuous assignment and has no line point fails the check.
* Functions that are only evaluated for a constant (the CRC and LFSR tables,
  for example) run at elaboration, so their lines count as uncovered.
* Upgrade-only lines are hit only when a case asks for the upgrade image
  (`histogram.yaml`).

## Netlist smoke test

`netlist_smoke.sh` synthesizes the shipping image with `flow/synth.sh`
(output in `build/release/netlist/synth/`), writes the netlist as Verilog with
`read_json` and `write_verilog -noattr`, and builds the top-level testbench on
it with Verilator. The netlist module is renamed `tpa_netlist`, and
`netlist_top.sv` stands in for `tpa_top` around it. The cells are simulated
with these models:

| Cells | Model |
| --- | --- |
| LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | Yosys's `ecp5/cells_sim.v`, read from `yosys-config --datdir` |
| `$_TBUF_` (tristate pins) | Yosys's `simcells.v`, from the same place |
| DP16KD | `tb/release/DP16KD.v` |
| EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, IDDR71B, IDDRX1F, ODDRX1F | `sim/ecp5/` |

Yosys ships DP16KD as an empty black box, so the project has its own model.
It covers the settings that synthesis uses (widths 1 to 18 on each port, or 36
written on port A and read on port B, no output register) and stops the
simulation on any other. The script first runs `dp16kd_tb.sv`, which checks
the model's 9-bit and 36-bit settings, the two that the shipping netlist
uses, against a reference array over 20,000 random writes and reads. The script also fails when the netlist holds a cell
type that none of the files defines.

The case defaults to `tests/cases/smoke.yaml`, which trains both links for
250 µs with no lane skew, sends one frame on port A and then reads the ID, the
link registers, the counters and the frame's stream record. The script checks
the result against the reference model, then builds the same testbench on the
RTL with the options of `tb/top/run.sh`, runs the case again and checks that
the host read the same values from both. Both builds use one copy of
`tb/top/tb_top.sv` and `tb/top/tb_link.sv`, taken from the `RTL_FROM` commit
when it is set, so that an edit to the testbench during the run cannot make
them differ.
It prints the time of each step, so that you can see what the netlist costs.
Because the netlist keeps none of the internal nets from which `tb_top` logs
the first cycle after each domain reset, the wrapper holds those nets idle and
that log stays empty. The model comparison does not read it.

## Four-state run

`four_state.sh` runs the shipping and the upgrade image in turn (set `IMAGES`
to run one of them), each in `<OUT>/<image>/`. It drives `tpa_top` from
`four_state_tb.sv` with the 25 MHz oscillator, link A's clock running, link
B's clock stopped, every lane low, CS_N high and SCK low. The SDRAM data bus and the quad-SPI data lines are not
driven by the testbench. After the domain resets (`rst_ref`, `rst_core`,
`rst_track`, `rst_reg`, `rst_sdram`) have all been released, every change of
an output pin is checked for `AFTER_US` microseconds (5 unless set). A control
output (`sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`,
`sdram_we_n`, `sdram_ba`, `sdram_a`, `sdram_dqm`, `qspi_irq_n`) must be 0 or
1, and so must the quad-SPI output enable `qspi_io_oe`, which the testbench
reads inside `tpa_top`. A data bus bit may float, but it must never be X, which
is what an unknown output enable or unknown driven data shows on the pin.

The script first compiles the RTL as written with `iverilog -g2012`. It then
runs the same testbench on the RTL as `read_slang` and `proc` elaborate it,
written out with `write_verilog`. That form turns every `if` into a
multiplexer, so it is more pessimistic than the source: an unknown condition
gives an unknown result where the source takes the `else` branch. An unknown
seen only in the elaborated run may come from that alone. The upgrade image is
built with `+define+UPGRADE_IMAGE` in Icarus and `-G UPGRADE=1` in Yosys.

A flip-flop without a reset starts unknown in both runs unless the RTL gives it
its power-up value, as every `sync_bit` stage and the host's state without
reset have (`doc/clocks_resets.rst`, Power-up values). A flip-flop with an
asynchronous reset is also unknown until its first clock edge, because its
reset is already high at time 0 and gives no edge. Icarus needs about 25
minutes to compile each elaborated netlist, so run the two images side by side
(`IMAGES=shipping` and `IMAGES=upgrade` with separate `OUT` folders) if you can
spare two jobs.
