# Unpacker form for Verilator line coverage

The coverage build of the top-level testbench (`tb/release/coverage.sh`) stopped
in Verilator 5.046 with exit status 139 once `link_unpack.sv` had been rewritten
for Icarus 13 (the form at commit 179cbbe). The same build with the earlier form
of the file (commit 4072fed) went through. All runs below used the working tree
at 179cbbe, in which `link_unpack.sv` was the only changed file.

## Cause

The crash needs only `link_unpack` and `tpa_pkg`, which gives a reproduction in
under a second:

```
verilator --cc -Wno-fatal -Wno-lint -Wno-style --coverage-line --top-module link_unpack rtl/pkg/tpa_pkg.sv rtl/link/link_unpack.sv
%Error: Verilator internal fault, sorry. Suggest trying --debug --gdbbt
```

With `--debug --gdbbt` the last stage entered is the life pass
(`V3Life.cpp:495: lifeAll`) before `SIGSEGV`. The build goes through without
`--coverage-line`, and with `--coverage-line -fno-life`. The statement that
triggers it is the body of `lanes_beyond`, where the right operand of a `&&` is
a call of `at_most`:

```
mask[j] = j >= lane && at_most(4'(j - lane), low_length);
```

Rewriting `from_lane` alone does not help, while rewriting `lanes_beyond`
alone does. A `coverage_off` on that line or on the two calling statements
(lines 186 and 348) does not help either. The Verilator source was not read, so
the mechanism inside the life pass is not known. No upstream report of this
crash was found in one search of the Verilator issues.

## Fix

The `&&` in `lanes_beyond` is now a bitwise `&`. Both operands are one bit, so
the logic is the same, and the short-circuit that Verilator builds around the
function call is gone. A comment at the line says why it must stay bitwise.

| Form of the `lanes_beyond` line or file | Verilator, unpacker alone | Verilator, `tb_top` | Icarus, `four_state_tb` |
| --- | --- | --- | --- |
| 179cbbe, `j >= lane && at_most(...)` | 139 | 139 | compiles |
| 4072fed, per-bit loops and a 2-D `AT_MOST` | 0 | 0 | refused (`packed array parameters are not supported yet`) |
| 179cbbe with `coverage_off` at line 134 | 139 | not run | not run |
| 179cbbe with `coverage_off` at lines 186 and 348 | 139 | not run | not run |
| `AT_MOST[{...}]` read directly in `from_lane` and `lanes_beyond` | 0 | 0 | compiles |
| `AT_MOST[{...}]` in `lanes_beyond` only | 0 | not run | not run |
| `AT_MOST[{...}]` in `from_lane` only | 139 | not run | not run |
| operands of `&&` swapped | 0 | 0 | compiles |
| `(j >= lane) & at_most(...)`, chosen | 0 | 0 | compiles |

The `tb_top` column is `verilator --cc --timing --coverage-line` on the
sources of `tb/release/coverage.sh`. The Icarus column is the
`iverilog -g2012 -s four_state_tb` compile of `tb/release/four_state.sh`. The
bitwise form was chosen over the direct table reads because it changes one
operator and keeps `at_most` as the only reader of the table.

## Equivalence

The new module was proved equivalent to the module at 179cbbe with Yosys
(`read_slang`, `proc`, `equiv_make`, `async2sync`, `equiv_struct`,
`equiv_simple -seq 1`, `equiv_induct`, `equiv_status -assert`). The unpacker has
no submodules, so nothing was black-boxed. A first script that ran
`memory -nomap` after `proc` failed even with the same file on both sides
(182 of 4,075 cells unproven, at `carry_up` and `word_point_from`), because the
`AT_MOST` lookups became ROM cells that the equivalence passes do not open. The
memory step was removed, as the unpacker holds no memory.

| Gold | Gate | $equiv cells proven |
| --- | --- | --- |
| 179cbbe | 179cbbe | 4,075 of 4,075 |
| 179cbbe | new form | 4,075 of 4,075 |
| 179cbbe | new form with `j > lane` planted | 4,059 of 4,075, exit 1 |

The planted fault left exactly the 16 diagonal bits `beyond[h][h]` unproven,
so the script fails on a wrong input.

## Runs

| Check | Before | After |
| --- | --- | --- |
| Verilator `--coverage-line`, `tb_top` | exit 139 | exit 0 |
| Icarus compile, `four_state_tb` | compiles | compiles |
| `make lint` | not run | exit 0, no warnings |
| `tb/unit/link/run.sh` | not run | 35 passed, 0 failed |
| `tb/top/run.sh --ci`, 2 at a time | not run | 6 passed, 0 failed |

The unit test and the top-level cases were held to two cores with
`taskset`, because their Verilator builds ask for more jobs. The top-level CI
run took 16.5 minutes.

`tb/release/coverage.sh tests/cases/framing_error.yaml` (one case, two
cores) then built the shipping testbench with `--coverage-line` in 102 s, ran
the case to a match with the model and merged its data:

```
coverage: PASS shipping testbench builds
coverage: framing_error ran in 209 s, exit status 0, model: match
coverage: rtl/link/link_unpack.sv                       273      254    93.0%
coverage: 89.7% of 2603 RTL lines hit, misses the 90% target
3 passed, 1 failed
```

The 89.7% total comes from one case and says nothing of the release
target, which needs every case. Not run: `tb/release/coverage.sh` on every
case, the upgrade testbench with coverage, the four-state simulation itself
(only its Icarus compile), the top-level cases outside the CI set, synthesis
and place and route.
