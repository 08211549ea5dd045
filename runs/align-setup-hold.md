# ALIGN against the IDDR71B setup and hold check

With the setup and hold check of the IDDR71B model active in every build
(runs/train-width-coverage.md), ALIGN in `link_rx` trains only when every
lane reads clean at the same one of its two taps. The 18 lanes then have to
sit within one arc of 846.7 ps of the unit interval, and a tap that fits the
arc must be tried. By the arithmetic below, the lanes of the top-level cases
(sub-bit delays of 0 to 300 ps) fit at tap 64. Lanes spread by 400 ps or more
did not train within 1 ms in any run below, and neither did lanes spread by
300 ps at four of eight common phases.

## What ALIGN does

DOWN loads tap 0 into every DELAYF and enters ALIGN after 128 word clocks.
ALIGN moves all lanes up to tap 64 together, one move every other clock, and
holds every lane in align reset until the taps arrive. Each `link_lane` then
judges its word at count 0, which is the sync header position of a block:
the header is good when its two bits differ and its bit 0 differs from bit 0
of the header before. A bad header slips one bit with ALIGNWD, and every
seventh slip also skips a word, so a lane walks through all 112 bit positions
of a block. Eight good headers in a row set `aligned`, which stays set until
the next align reset. No tap is kept per lane.

ALIGN moves to SCAN in the clock in which all 18 lanes are aligned. After
ALIGN_LIMIT (8,191 word clocks, 95.6 us) without that, all lanes move 32 taps
together, down to 32 when lane 0 sits at 64 or above, else up to 64, and are
held in align reset again, so every window starts afresh. ALIGN itself never
gives up. TRAIN_LIMIT (40,000 word clocks, 466.7 us from the start of the
attempt) restarts training from DOWN, which returns to tap 64. An attempt
therefore holds the taps 64, 32, 64, 32 and 64, the last window cut short
after about 6,700 clocks. SCAN, LOCK and DESKEW take about 12,350 clocks
after ALIGN, so only an alignment within the first three windows and the
start of the fourth can bring the link up before TRAIN_LIMIT. In one run
(0 to 400 ps, seed 1) all lanes aligned in the fifth window at 893.6 us and
the attempt was restarted in SCAN at 935.3 us. Within 1 ms the link gets two
attempts, and because the lane phases do not change, the second repeats the
first except for chance.

## Where a lane reads clean

In `eye_tb` and in `tb_link` of the top-level testbench, the forwarded clock
has its edges in the middle of each bit, and the front end drives random
values from 200 ps before to 200 ps after every data transition. D can change
at −200, 0 and +200 ps around the transition, each with probability 1/2. The
model reads a random bit when the last change of D lies between 365 ps before
and 55 ps after the sampling edge. With a lane delay d at the pins and the
tap t, a transition lags the sampling edge by

    phi = d + 25 t − 833.3 ps  (modulo the unit interval of 1,666.7 ps)

and the lane reads clean only for phi between 255 and 1,101.7 ps (846.7 ps,
the eye of the design notes, section Eye at the IDDR71B sampling point). In
the 200 ps on either side of that, only one of the three changes falls in the
window, and a bit next to a transition is misread with probability 1/4.
In the 420 ps between, the probability is 3/8 or more.

| Sub-bit delay d, ps | Tap 64 | Tap 32 |
| --- | --- | --- |
| 0 to 88 | clean | misread 3/8 or more |
| 88 to 288 | clean | misread 1/4 |
| 288 to 335 | clean | clean |
| 335 to 535 | misread 1/4 | clean |
| 535 to 955 | misread 3/8 or more | clean |
| 955 to 1,135 | misread 1/4 | clean |
| 1,135 to 1,155 | misread 1/4 | misread 1/4 |
| 1,155 to 1,335 | clean | misread 1/4 |
| 1,335 to 1,667 | clean | misread 3/8 or more |

ALIGN therefore trains, apart from chance, only when every lane's d modulo
the unit interval lies in 1,155 to 1,666.7 ps or 0 to 335 ps (clean at tap 64),
or every lane's d lies in 288.3 to 1,135 ps (clean at tap 32). Each of the two
arcs holds 846.7 ps, and they are 800 ps apart, so every single lane is clean
at one of the taps except in a hole of 20 ps. ALIGN fails in every other
arrangement. One lane in the hole is enough for that, and so are two lanes,
one with d in 335 to 1,155 ps (not clean at tap 64) and one with d in 1,135 to
1,666.7 ps or 0 to 288.3 ps (not clean at tap 32). Lanes spread by more than
846.7 ps never train. The eye tests of `eye.sh` draw d from 100
to 400 ps, so they fail whenever one lane lies above 335 ps and one below
288.3 ps. All 18 draws lie below 335 ps with probability (235/300)^18 = 1.2%.

For a group of lanes whose extremes are N ps apart, at a common phase drawn
uniformly over the unit interval, the fraction of phases that train is
(1,693.3 − 2N) / 1,666.7 for N from 46.7 to 846.7 ps. For 18 lanes drawn
uniformly over N ps, a Monte Carlo count of the same rule gives:

| Spread N, ps | Trains, phase 0 (as in the testbenches) | Trains, any common phase |
| --- | --- | --- |
| 0 | 100% | 98.8% |
| 300 | 100% | 69.8% |
| 335 | 100% | 65.7% |
| 400 | 4.2% | 58.3% |
| 600 | 0.0% | 37.1% |
| 1,000 | 0.2% | 1.4% |
| 1,667 | 0.0% | 0.0% |

A lane that is not clean can still align by chance when eight headers in a
row read good. Over the 56 runs below, lanes in the 1/4 margins aligned in
226 of 1,804 windows (12.5%), lanes in the core in 12 of 989 (1.2%), and
clean lanes in every window.

## Measured

The runs used a copy of `tb/unit/link/eye_tb.sv` built outside the tree with
the corrected model, the one-line change of `runs/train-width-coverage.md`
that is off the main line. The copy adds three things: plusargs
`spread_ps` and `offset_ps` that set every lane's delay to `offset_ps` plus
`$urandom % (spread_ps + 1)` ps, a plusarg `train_only` that ends the run at
link up, and one line at the end of every ALIGN window with the tap and the
aligned lanes. The generated code triggers on every lane's `delayed` net
(`@(edge align_tb.dut.lanes[0].delayed)` and so on), so the check was active.
Verilator 5.046, the stream of `eyegen.py`, three runs at a time:

    align_tb +dir=<streams> +words=112000 +start_word=20800 +lock_word=25600 \
      +train_only +spread_ps=<N> +offset_ps=<O> +verilator+seed+<seed>

A run that is not up waits until 1,002.5 us. "Predicted" applies the clean
ranges above to the drawn delays of each run.

| Lane delays, ps | Seeds | Up within 1 ms | Link up, us | Predicted |
| --- | --- | --- | --- | --- |
| 0 to 300 | 1 to 8 | 8 | 190.1 each | all clean at tap 64 |
| 0 to 400 | 1 to 8 | 0 | | 1 to 6 lanes not clean at 64, 9 to 15 not at 32 |
| 0 to 600 | 1 to 8 | 0 | | 5 to 10 not at 64, 6 to 11 not at 32 |
| 0 to 1,000 | 1 to 8 | 0 | | 9 to 16 not at 64, 2 to 7 not at 32 |
| 0 to 1,667 | 1 to 8 | 0 | | 4 to 13 not at 64, 5 to 13 not at 32 |
| 100 to 400 | 1, 2 | 0 | | neither tap |
| 200 to 500 | 1, 2 | 0 | | neither tap |
| 400 to 700 | 1, 2 | 2 | 282.9, 282.4 | tap 32 |
| 700 to 1,000 | 1, 2 | 2 | 281.2, 282.8 | tap 32 |
| 900 to 1,200 | 1, 2 | 0 | | neither tap |
| 1,100 to 1,400 | 1, 2 | 0 | | neither tap |
| 1,300 to 1,600 | 1, 2 | 2 | 189.7, 189.7 | tap 64 |
| 1,500 to 1,800 | 1, 2 | 2 | 189.8, 189.8 | tap 64 |

Every run came out as predicted. Links that train at tap 32 come up about
92 us later, after the first window at tap 64 has run out. A run that trains
at tap 64 spends about 41 us in ALIGN, 39 us of them after the taps have
arrived. In a failed run the lanes that are not clean stay unaligned window
after window:

    align_tb: ALIGN at tap 64 ends at 100.4 us, aligned 001101010001010110
    align_tb: ALIGN at tap 32 ends at 196.8 us, aligned 110010101110101001
    align_tb: ALIGN at tap 64 ends at 293.1 us, aligned 001111010001010110

(0 to 1,667 ps, seed 1.)

## Link unit testbench

`link_tb` drives clean data through its delay lines, with the forwarded clock
toggling on the data edges. Only the model's own 420 ps are closed there, not
the 820 ps of the testbenches with a random front end. A lane is not clean
when d + 25 t modulo the unit interval lies between −365 and 55 ps, which is
d in 1,368.3 to 1,666.7 ps or 0 to 121.7 ps at tap 64, and d in 501.7 to
921.7 ps at tap 32. No lane is closed at both taps. The link fails because 18
lanes spread over the whole unit interval are all clean at one tap with
probability (1,246.7 / 1,666.7)^18 = 0.54% at each. Built from the tree and run with
`+train_only +limit_us=1000`, three at a time:

| Run | Predicted | Outcome |
| --- | --- | --- |
| random delays, default seed | lanes 2, 3 and 11 not clean at 64, lanes 4, 6, 10, 12, 16 and 17 not at 32 | not up at 1,000 us, restarted at 468.5 us, in ALIGN throughout |
| 19.1 UI skew, divider start 6 | even lanes not clean at 64 | SCAN at 112.6 us, up at 258.8 us (165.6 us with the old model) |
| 29.9 UI skew, divider start 0 | every lane clean at 32, none at 64 | SCAN at 136.4 us, skew of 4 words refused three times, not up |

## What a fix needs

Because the lanes' sub-bit phases can lie anywhere in the unit interval, no
tap held for all lanes at once can serve every arrangement, and a fix must
let each lane align at a tap of its own. A lane that is aligned must keep its
tap and its alignment while the others move, so the align reset has to be
given per lane. The DELAYF moves already go to each lane separately.

The taps that a lane tries must include a clean one for every phase. A single
step s brings every lane out of the closed 820 ps into the 846.7 ps eye only
if 820 ≤ s ≤ 846.7 ps. That is 33 taps (825 ps), with 5 ps and 21.7 ps of
margin, which a real delay line and real jitter would not respect. Three or
four candidate taps spaced by a quarter to a third of the unit interval give
each lane at least two clean candidates. The alignment must also end early
enough in the attempt that SCAN, LOCK and DESKEW finish before TRAIN_LIMIT,
which today allows about 27,500 word clocks for ALIGN. The last lane aligned
about 3,360 word clocks after the taps arrived in the runs that trained, so
ALIGN_LIMIT can shrink if more windows are needed. SCAN judges headers
against the boundary found in ALIGN, so it finds only the eye in which the
lane aligned. For an eye of about 34 taps to lie inside taps 0 to 127
wherever the aligned tap sits in it, the candidates must lie between taps 33
and 94.

The top-level cases draw sub-bit delays of 0 to 300 ps with a centred clock,
which puts every lane clean at tap 64, so they do not exercise the arrangements
that fail. A case with sub-bit delays of 100 to 400 ps would.

## Not run or not checked

The scratch testbench was not added to the tree, and `rtl/`, the unit tests
and their lane delays were not changed. The `--taps` scenarios of `eye.sh`,
the top-level testbench, and any common phase between 0 and 1,667 ps other
than the eight listed were not run. The Monte Carlo table applies the clean
ranges only and leaves out alignment by chance. The per-lane outcomes of the
link unit testbench were predicted from its logged lane delays and its
training states, not from per-lane aligned flags. The arithmetic takes the
model's figures (365 ps, 55 ps, 25 ps a tap, ±200 ps of random data) as exact.
No fix was written or simulated.
