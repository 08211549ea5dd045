# Release 1.4: full-size runs at commit e0c25bc

Release 1.4 mends six defects of release 1.3 that show at the device's ports
(design review rows Y1 to Y6): ALIGN finds each lane's boundary at a tap
inside its own eye, bridged writes are posted through a request queue, a read
after a write burst and the first word of the next window arrive within their
wait clocks, a write of a port's rate empties its token bucket, and both
write-queue Gray pointers come from registers of their own domains. The link's
up level also crosses from a flip-flop (row Y7). Since bb6dab7 the IDDR71B
simulation model applies its setup and hold in every build. No pin, I/O
standard, clock, PLL setting, register offset or frame format changed.

Everything below ran from one clean clone of e0c25bc with one command and an
empty `HOME`, on the 15-core machine:

    git clone <repository> rel && cd rel && git checkout e0c25bc
    make -k -j4 full FULL_JOBS=8 JOBS=3

## Place and route

Synthesis (Yosys, `synth_ecp5 -nowidelut`): shipping 42,411 LUT4 and 5,699
CCU2C (41,737 and 5,681 in release 1.3), upgrade 45,327 LUT4 and 6,154 CCU2C
(44,557 and 6,132). The port split check and the crossing structure check
passed on both netlists before placement:

    port_split: shipping: pass, no net crosses between the port halves other than 0 listed exception(s)
    port_split: upgrade: pass, no net crosses between the port halves other than 0 listed exception(s)
    crossings: 225 first stages in 102 synchronizers, 27 of them gray, 0 gray fed through logic
    crossings: structure passed

All eight runs went side by side (`FULL_JOBS=8`) beside the simulations of
`make full` (load average 10 to 35). No run used `--allow-fabric-eclk`,
`--timing-allow-fail` or `--lpf-allow-unconstrained`. Figures are nextpnr's
achieved MHz after routing.

| Clock | Target MHz | Shipping s1 | s2 | s3 | s4 | Upgrade s1 | s2 | s3 | s4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| core | 93.76 | 112.70 | 117.21 | 116.36 | 109.17 | 112.44 | 103.43 | 108.05 | 106.37 |
| tracker | 75.00 | 90.56 | 94.87 | 98.24 | 101.39 | 97.23 | 93.90 | 84.98 | 90.39 |
| link A word | 85.73 | 106.06 | 110.17 | 101.17 | 110.17 | 108.67 | 102.27 | 106.39 | 101.12 |
| link B word | 85.73 | 107.32 | 108.23 | 113.08 | 110.64 | 112.44 | 98.48 | 112.73 | 112.25 |
| SDRAM | 100.00 | 129.63 | 136.67 | 130.99 | 128.16 | 137.46 | 120.79 | 120.74 | 135.52 |
| quad-SPI SCK | 62.50 | 118.44 | 107.48 | 112.46 | 113.93 | 92.59 | 100.78 | 102.50 | 111.98 |
| register bus | 50.00 | 91.12 | 92.19 | 86.74 | 91.34 | 84.50 | 79.48 | 91.43 | 90.97 |
| 25 MHz reference | 25.00 | 174.83 | 206.74 | 203.87 | 182.92 | 217.53 | 205.63 | 182.42 | 217.86 |

| Per run | Shipping s1 | s2 | s3 | s4 | Upgrade s1 | s2 | s3 | s4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| COMB overlap entering strict legalisation | 9.8% | 9.9% | 9.8% | 10.0% | 9.9% | 9.8% | 9.9% | 9.9% |
| logic legalisation, s | 11 | 5 | 16 | 10 | 101 | 91 | 30 | 61 |
| placement, s | 1,151 | 1,020 | 1,041 | 1,141 | 1,297 | 1,297 | 1,075 | 1,271 |
| router, s | 587 | 772 | 675 | 865 | 1,615 | 1,241 | 1,386 | 1,300 |
| SDRAM margin, ns | 2.286 | 2.683 | 2.366 | 2.197 | 2.725 | 1.721 | 1.718 | 2.621 |
| least reset-crossing margin, ns | 2.222 | 2.458 | 2.085 | 1.822 | 1.662 | 2.124 | 1.860 | 2.215 |

Every run met every clock, printed no hold violation, routed 8 of 8 global
clocks, took the system PLL's reference from A2 through its dedicated input,
passed 14 of 14 pin budgets and had 0 crossing problems, and ecppack packed
every bitstream with `e0c25bce` in its identity RAM:

    full: shipping passes on the committed seed and 3 other seed(s)
    full: upgrade passes on the committed seed and 3 other seed(s)
    full: 0 image(s) failed
    crossings: reset  1022 bundles, least margin 1.662 ns (9.004 of 10.666 ns)
    crossings: gray     23 bundles, least margin 7.916 ns (2.084 of 10.000 ns)
    pll: system PLL takes A2 through its dedicated input (REFCLK1, JREFCLK1_4)

The thinnest figures are upgrade seed 2's core clock, 103.43 MHz (10.3% over
its target), upgrade seed 3's tracker, 84.98 MHz (13.3%), and upgrade seed 1's
SCK, 92.59 MHz against 62.5. Release 1.3's thinnest were 102.30 and 81.54 MHz
on upgrade seed 2. Every upgrade seed legalised its logic within 101 s.

| Resource (seed 1) | Shipping | Upgrade | Device |
| --- | --- | --- | --- |
| TRELLIS_COMB | 61,459 (60,467 in release 1.3) | 65,461 (64,361) | 83,640 |
| TRELLIS_FF | 49,021 | 53,750 | 83,640 |
| DP16KD | 136 | 184 | 208 |
| EHXPLLL | 2 | 2 | 4 |
| DCCA | 8 | 8 | 16 |

The upgrade image fills 78.3% of the TRELLIS_COMB sites (77.0% in release
1.3). The bridges' request queues and posted writes account for most of the
growth (`runs/host-write-path.md`). The placement pictures are
`runs/pnr-release-1.4-<image>-s<seed>.png`.
