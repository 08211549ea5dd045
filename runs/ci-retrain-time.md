# CI time of the retrain case

The CI case `retrain` took 571 s of its 900 s limit when CI ran on an
otherwise idle machine and 897 s beside the release runs. Its time was
profiled and cut by a third without touching the link B outage (400 us), the
traffic on link A or the host's 1.1 ms wait for the link to come back.

## Profile

The first run took commit fb1eaad as it stands, alone in its output folder
but beside other work (load average 20 to 37 on 15 cores):

    OUT=build/tb-base JOBS=1 bash tb/top/run.sh --ci tests/cases/retrain.yaml

| Part | Time | How it was measured |
| --- | --- | --- |
| Verilator build, shipping image | 3.0 min wall | `build.log` time stamps, run once per CI run, not in the case's time |
| model (`tpa gen`) | 10.0 s wall | run alone on the same case |
| simulation, 878 us | 399.9 s CPU, 891.4 s wall | Verilator's closing report |
| compare | 1.9 s wall | run alone on the run's outputs |
| case time printed by `run.sh` | 910 s | |

The simulation is the case. Its log has 42 lines and no waveform is written,
so neither monitors nor tracing cost anything. `perf record` on the first
40 us of the `smoke` link files put 40% of the time in Verilator's
evaluation of the active-region triggers and about 20% in its timing
scheduler, which the delays of `tb_link` (three timed changes for every data
transition of 36 lanes at 600 Mb/s) and the PLL and edge clocks wake. Idle
link time costs as much as traffic. On the same 150 us of `smoke` the
shipping model cost 0.43 CPU seconds a microsecond, and the whole `retrain`
case 0.46.

The case spent its first 400 us training, while its links were up at
190.8 us (skews of 17.09 and 16.01 UI at the pins). Nothing else in it is
idle. Link B's outage runs inside link A's 429 us of traffic, and the final
host reads take about 20 us.

## Changes

`tb/top/run.sh` compiles the model with `OPT_FAST=-O2` instead of Verilator's
default `-Os`. The build options are now part of the build stamp, so a
testbench built with other options is rebuilt. Compiling the Verilator
runtime at `-O2` as well (`OPT_GLOBAL`) gained a further 1.5%, and was left
out.

`tests/cases/retrain.yaml` trains for 250 us instead of 400 us, as the
`memtest_*` cases already do. This leaves 59 us between link-up and the
first frame.

| Build, 150 us of `smoke`, three at once | CPU time |
| --- | --- |
| `-Os` (before) | 64.6 s and 70.6 s in two runs |
| `-O2` | 51.5 s and 51.4 s |
| `-O2` with the runtime at `-O2` | 50.6 s |

## Result

| Run of `retrain` | Simulated | CPU time | Simulation wall time | Case time | Load average |
| --- | --- | --- | --- | --- | --- |
| fb1eaad, `-Os`, 400 us training | 878 us | 399.9 s | 891.4 s | 910 s | 30 to 37 |
| `-O2`, 400 us training | 878 us | 296.1 s | 590.3 s | 606 s | 30 to 37 |
| `-O2`, 250 us training (this change) | 728 us | 266.5 s | 392.7 s | 403 s | 22 to 28 |

The case passed each time with 0 mismatches. After the change:

    tb_top: links     up at 190800000, word 16337 of link A, traffic at word 21424
    tb_top: reset of retrain_b: ok, at 408312000
    tb_top: link B state 5, retrains 1, last retrain 12869 word clocks
    tb: retrain passed in 403 s

Link B retrained in 12,869 word clocks against 12,867 before, and the host's
first access after the retrain came 1,386.7 ns after its end against
698.7 ns. The retrain request now falls 150 us earlier and so at another
point of the link's block, which is the likely cause but was not traced. The
outage, link A's 400 frames and the 1.1 ms limit are as
before.

## Not checked

The new release cases of record "Cases left out of release 1.2" make
`make model-test` about a minute longer, because the model builds every case
(37 s for `line_rate_sizes`, 36 s for its upgrade form and 20 s for
`link_rate_sizes_lanes` in a run of 314 s under load), and that was not cut.

The machine was never idle, so no run was alone on it, and the wall times
above depend on the load. CPU time is the figure compared. From it, the 897 s
of the loaded CI run would become about 600 s, which is an estimate. CI
itself was not rerun. Every one of the eight CI cases passed with the change,
`retrain`, `stalls` and `resets` one at a time (403, 355 and 376 s) and the
five others three at a time (`clock_stop` 459 s, the rest 237 to 269 s), all
beside other work. `make test` as a whole was not run.

`--x-assign fast` and Verilator threads were not tried, because the first
changes what an X assignment gives in simulation and CI runs six simulations
at once. The build at `-O2` was not timed like for
like: both images at once took 8.7 min at a load average near 33, where the
`-Os` shipping image alone had taken 3.0 min near 20.
