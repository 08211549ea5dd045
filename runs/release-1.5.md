# Release 1.5: full-size runs at commit 0980364

Release 1.5 mends one defect of release 1.4 (design review row Z1): in
simulation, flip-flops with a reset but no declared start acted on random
values at the first clock, and the capture bridge's read-ahead then wrote the
capture registers at power-up, where the device starts those flip-flops at
their reset values. Every reset flip-flop whose start reaches declared state
now starts at its reset value in the RTL, the bridges' read-ahead takes the
request's write flag and so always reads, and `flow/start_values.py` checks the
rule in `make test` (`runs/power-up-starts.md`). No pin, I/O standard, clock,
PLL setting, register offset or frame format changed.

Everything below ran from one clean clone of 0980364 with one command and an
empty `HOME`, on the 15-core machine:

    git clone <repository> rel && cd rel && git checkout 0980364
    make -k -j4 full FULL_JOBS=8 JOBS=3

## Place and route

Synthesis (Yosys, `synth_ecp5 -nowidelut`): shipping 42,433 LUT4 and 5,700
CCU2C (42,411 and 5,699 in release 1.4), upgrade 45,319 LUT4 and 6,153 CCU2C
(45,327 and 6,154). The port split check and the crossing structure check
passed on both netlists before placement:

    port_split: shipping: pass, no net crosses between the port halves other than 0 listed exception(s)
    port_split: upgrade: pass, no net crosses between the port halves other than 0 listed exception(s)
    crossings: 225 first stages in 102 synchronizers, 27 of them gray, 0 gray fed through logic

All eight runs went side by side (`FULL_JOBS=8`) beside the simulations of
`make full`, and the last upgrade run beside a CI run. No run used
`--allow-fabric-eclk`, `--timing-allow-fail` or `--lpf-allow-unconstrained`.
Figures are nextpnr's achieved MHz after routing.

| Clock | Target MHz | Shipping s1 | s2 | s3 | s4 | Upgrade s1 | s2 | s3 | s4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| core | 93.76 | 110.38 | 109.61 | 101.70 | 99.54 | 115.49 | 113.02 | 116.67 | 107.43 |
| tracker | 75.00 | 95.90 | 92.31 | 93.13 | 94.16 | 87.94 | 85.28 | 85.26 | 86.99 |
| link A word | 85.73 | 107.43 | 108.77 | 105.97 | 107.42 | 105.29 | 107.69 | 107.24 | 106.92 |
| link B word | 85.73 | 108.93 | 113.42 | 105.34 | 111.35 | 109.28 | 105.25 | 108.20 | 106.80 |
| SDRAM | 100.00 | 114.96 | 117.43 | 119.22 | 111.00 | 138.87 | 136.99 | 133.87 | 132.35 |
| quad-SPI SCK | 62.50 | 103.42 | 106.47 | 107.16 | 115.34 | 109.27 | 117.19 | 111.17 | 103.83 |
| register bus | 50.00 | 84.22 | 89.49 | 92.49 | 88.76 | 92.03 | 90.60 | 83.87 | 83.54 |
| 25 MHz reference | 25.00 | 192.94 | 205.13 | 209.86 | 176.83 | 258.93 | 223.31 | 263.23 | 238.32 |

| Per run | Shipping s1 | s2 | s3 | s4 | Upgrade s1 | s2 | s3 | s4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| COMB overlap entering strict legalisation | 9.9% | 9.9% | 9.9% | 9.9% | 10.0% | 10.0% | 9.9% | 9.9% |
| logic legalisation, s | 20 | 15 | 10 | 16 | 50 | 56 | 91 | 192 |
| placement, s | 1,191 | 1,367 | 1,206 | 1,362 | 1,428 | 1,333 | 1,483 | 1,504 |
| router, s | 660 | 515 | 580 | 518 | 1,159 | 906 | 956 | 3,070 |
| least reset-crossing margin, ns | 2.338 | 2.365 | 2.103 | 1.538 | 1.738 | 1.531 | 2.069 | 1.095 |

Every run met every clock, printed no hold violation, routed 8 of 8 global
clocks, took the system PLL's reference from A2 through its dedicated input,
passed 14 of 14 pin budgets (least SDRAM margin 1.894 ns, the read capture
setup, in every run) and had 0 crossing problems, and ecppack packed every
bitstream with `09803646` in its identity RAM:

    full: shipping passes on the committed seed and 3 other seed(s)
    full: upgrade passes on the committed seed and 3 other seed(s)
    full: 0 image(s) failed

The thinnest figures are shipping seed 4's core clock, 99.54 MHz (6.2% over
its target), upgrade seed 3's tracker, 85.26 MHz (13.7%), and upgrade seed
4's register bus, 83.54 MHz against 50. Release 1.4's thinnest were 103.43 and
84.98 MHz. In six of the eight runs the core clock's critical path runs
through a counters bridge's unit side, from its ring or queue counts through
`take` to the sync reset of its `result` register, with 6.5 to 7.4 ns of its
9 to 10 ns in routing, for example on shipping seed 4:

    Info:   clk-to-q  0.46  0.46 Source host.cnt_b_bridge.read_sync.chain_TRELLIS_FF_Q_5.Q
    Info:      setup  0.36  10.05 Source host.cnt_b_bridge.result_TRELLIS_FF_Q_9.LSR
    Info: 2.69 ns logic, 7.36 ns routing

On upgrade seeds 1 and 4 it runs through the capture port's token-bucket
level instead.

The same path bounds `host_top`'s core clock out of context (below). The
tracker's critical path runs from the tracker's `c1_distance` into its update
stage on every run, as before. Upgrade seed 4 routed for 3,070 s, beside the
CI run.

| Resource (seed 1) | Shipping | Upgrade | Device |
| --- | --- | --- | --- |
| TRELLIS_COMB | 61,483 (61,459 in release 1.4) | 65,451 (65,461) | 83,640 |
| TRELLIS_FF | 49,029 | 53,758 | 83,640 |
| DP16KD | 136 | 184 | 208 |
| EHXPLLL | 2 | 2 | 4 |
| DCCA | 8 | 8 | 16 |

The upgrade image fills 78.3% of the TRELLIS_COMB sites, as in release 1.4.
The placement pictures are `runs/pnr-release-1.5-<image>-s<seed>.png`.

## Host unit out of context

`host_top` changed in its bridges, so it ran alone with every clock at 125
MHz (4/3 of the core clock), `flow/ooc.sh host_top 125 <out> <seed>
rtl/lib/*.sv rtl/host/*.sv`, on seeds 1 and 2 of 24f90a8, whose host files
0980364 keeps, and of e0c25bc for comparison:

| Tree, seed | core (125) | SDRAM (133) | register bus (67) | SCK (83) |
| --- | --- | --- | --- | --- |
| e0c25bc, 1 | 119.69 | 147.08 | 99.86 | 109.16 |
| e0c25bc, 2 | 122.07 | 132.26 | 99.58 | 111.09 |
| 24f90a8, 1 | 122.04 | 131.35 | 103.44 | 114.74 |
| 24f90a8, 2 | 120.06 | 132.82 | 97.36 | 110.60 |

The figures in parentheses are 4/3 of each clock. The core clock misses 125 MHz
by 2.4% and 4.0%, and the SDRAM clock 133.3 MHz by 1.5% and 0.4%, on the
bridge's unit side; release 1.4's tree misses the core figure as well. The
link unit changed only in start values and was not run alone again.

## Simulation

| Check | Result at 0980364 |
| --- | --- |
| netlist smoke test | 19 passed, 0 failed; both netlists match the model and read as their RTL |
| four-state run | 14 passed, 0 failed |
| power-up (`smoke`, `register_map`, `register_map_upgrade` at 0, at 1, and random on seeds 3, 5 and 7) | 15 passed, 0 failed |
| `tb-full`, 104 cases | 103 passed, 1 failed (`eye_jitter`, 28 mismatches, README known issue 1) |
| line coverage | 97.4% of 3,305 RTL lines, 90% target met; 108 passed, 1 failed: every case matches the model but `eye_jitter` |
| flash image, read-back check with three bad images, bundle | every check passed, `09803646` in both identity RAMs |
| register compatibility, both runs | 0 passed, 34 failed each: the old side's cases did not generate |

The compatibility failure is of the model, not of the design:

    tpa: ready_reads: cannot read the register header: [Errno 2] No such file or directory: '.../compat/old-tree/include/tpa_regs.h'

The model read the header for every case, and release 1.0's tree has none.
91eb955 reads it only for a case with `ready_reads`, with a model test that
fails without the fix. The comparison was not run again, so no compatibility
figure exists for release 1.5 (README known issue 40). `make full` took 145
min 48 s and ended with status 2, from `tb-full`, `release-coverage` and
`release-compat`. The power-up capture cases passed in `tb-full` (52 and
50 s), and RETRAIN_TIME in the CI cases read 13,013 to 16,229 word clocks,
inside the stated 155 to 190 us; the host unit test's longest first word is
276.9 ns, inside the links' 340 ns.

## CI

`.ci/run` ran on a clean clone of ac2b351 (RTL of 0980364) with an empty
`HOME`, beside the last upgrade place and route and the simulations of
`make full`:

    tb: retrain passed in 263 s
    tb: power_up_capture passed in 62 s
    tb: power_up_capture_upgrade passed in 53 s
    ci: make test took 648 s
    real	10m50.563s

`.ci/run` ran again, alone, on a clean clone of 75bdb53 with an empty `HOME`:

    ci: make test took 548 s
    real	9m10.512s
