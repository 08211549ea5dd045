# Planted faults, a flow fault caught by a rule

The constraints row of the table (id 4) is caught only because the planted
LPF differs from what `flow/pinplan.py` writes. This draw plants a fault in
the generator itself, whose check regenerates the LPF and the pin document
first and then checks them, so the diff is clean and only a rule can catch
the fault:

    python3 flow/pinplan.py && python3 flow/pinplan.py --check constraints/tpa.lpf

`tools/mutants.py` has a fixed operator list for the generator's pin choices
and settings, applied to whole quoted literals so that message and document
text is never drawn:

| Operator | Change |
|---|---|
| lvcmos33-to-25 | an `IO_TYPE` of LVCMOS33 in the settings becomes LVCMOS25 |
| lvds-to-lvcmos25 | the LVDS `IO_TYPE` becomes LVCMOS25 |
| drop-termination | `DIFFRESISTOR` 100 becomes OFF |
| pclk-pin-0-to-1 | the link clock function PCLKT{bank}_0 becomes PCLKT{bank}_1 |
| pll-input-ulc-to-urc | the oscillator function ULC_GPLL1T_IN becomes URC_GPLL1T_IN |
| bank0-vccio-to-25 | bank 0's board supply becomes 2.5 V |

The row was drawn and then run:

    python3 tools/mutants.py draw --seed 20261226 --count 1 flow
    mutants: drew 7 flow/pinplan.py:139 pll-input-ulc-to-urc

    python3 tools/mutants.py run --only 7
    mutants: 7 caught in 0 s (  clk25: ball A24 (URC_GPLL1T_IN, bank 1) is not A2, ULC_GPLL1T_IN in bank 0)
    1 passed, 0 failed

The planted generator puts the oscillator on A24, the upper right PLL's input
in bank 1. That ball is legal for its bank and standard, and the rule that
holds the oscillator on A2 (the system PLL's dedicated input) stopped the
generation step. The same check command on an unplanted copy of the tree
wrote the LPF and passed (`102 pins pass every rule`).

| Id | Line | Operator | Check | Result | Time |
|---|---|---|---|---|---|
| 7 | flow/pinplan.py:139 | pll-input-ulc-to-urc | regenerate, then `flow/pinplan.py --check` | caught by the oscillator rule | under 1 s |

The whole table was then run one row at a time on the working tree
(`python3 tools/mutants.py run --jobs 1`, 6 passed, 1 failed):

| Id | Result |
|---|---|
| 1 | caught in 166 s (2 passed, 13 failed) |
| 2 | caught in 241 s (76 passed, 2 failed) |
| 3 | FAILED: `rtl/capture/capture_port.sv:143` no longer holds its line |
| 4 | caught in 0 s, the LPF differs from what `flow/pinplan.py` writes |
| 5 | caught in 121 s (32 passed, 3 failed) |
| 6 | caught in 31 s (0 passed, 62 failed) |
| 7 | caught in 0 s, the oscillator rule |

Row 3's line moved to 159 when the frame store became a ring of core words
(commit 2fd3df4), so that row must be retired and another drawn. Rows 1, 2, 5
and 6 ran on a working tree that held other uncommitted RTL and testbench
edits. The new row adds under a second to `make mutants`.

The row was drawn and run in one sitting, so it was not committed before its
run.
