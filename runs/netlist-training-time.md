# Link training time on the netlist and on the RTL

The netlist smoke test brought the links up at 190.8 us on the shipping
netlist and at 155.6 us on the RTL (`runs/release-netlist.md`). The extra time
is spent entirely in word alignment (the ALIGN state). It is not caused by a
difference in the synthesized logic. With the netlist's flip-flop power-up
values the RTL gives link B's 15,971 word clocks on six of 16 seeds, and both
of the netlist's figures on three of them. With the scripts' random power-up
it reaches 188 and 191 us on seeds 2 and 3. The receiver keeps judging sync
headers and slipping bits while it moves the DELAYF taps from 0 to 64 at the
start of ALIGN. On the way the taps cross the data edge, where the simulated
IDDR71B and the testbench return random bits. When a lane has already found
its word boundary at that moment, one misread header makes it slip off
again. It then needs a full turn of the 112 boundary positions (7 bits × 16
words) to come back, about 3,000 word clocks (35 us).

The RTL, the netlist and the testbench were those of the earlier netlist run
of commit 2d9f653. The netlist was `tpa_netlist.v` of that run, and the case
files were the `smoke` and `smoke_upgrade` folders it generated. Between
2d9f653 and 1ece41c, `git diff` shows no change under `rtl/link`, `rtl/lib`,
`rtl/top`, `sim/` or in `tb_top.sv` and `tb_link.sv`. The netlist smoke test
at 78c942c (`runs/release-1.1-checks.md`), read after it had finished, gave
the same four pairs of training times as the run of 2d9f653: 12,979 and
15,971 on the shipping netlist, 12,883 and 12,883 on its RTL, 15,971 and
12,963 on the upgrade netlist, 15,763 and 15,603 on its RTL.

## What was run

A probe module, kept outside the repository, was bound into `tb_top`. At every
word clock of each link it wrote the receiver reset, `state`, `loadn`,
`direction`, `move`, `alignwd`, the 126 `lane_words` bits and `lane_taps` of
`link_rx`. In the netlist the probe read the same nets by their flat names
(`\link_b.core.rx.state` and so on), which `write_verilog -noattr` keeps. Both
builds used the options of `tb/release/netlist_smoke.sh` with the probe file
added at the end of the file list:

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 1 \
      --x-assign unique --x-initial unique [+define+UPGRADE_IMAGE] -Mdir rtl/obj -o tb_top --top-module tb_top \
      <packages> <rtl/**/*.sv> <sim/ecp5/*.v> sim/sdram_model.sv tb_link.sv tb_top.sv tb_monitors.sv train_probe.sv
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O1 -j 1 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --x-assign unique --x-initial unique \
      -I/usr/local/share/yosys/ecp5 +define+NETLIST -Mdir net/obj -o tb_top --top-module tb_top \
      tpa_pkg.sv tb/release/DP16KD.v tb/release/TRELLIS_IO.v cells_sim.v simcells.v <sim/ecp5/*.v> \
      sdram_model.sv tpa_netlist.v tb/release/netlist_top.sv tb_link.sv tb_top.sv train_probe.sv
    obj/tb_top +case_dir=smoke +out_dir=<run> +limit_us=886 +verilator+seed+S +verilator+rand+reset+R +trace_prefix=<run>/trace

`+verilator+rand+reset+2`, as the scripts use it, gives every flip-flop
without a declared initial value a random power-up value. `+verilator+rand+reset+0`
starts them at 0, as every TRELLIS_FF without a set value starts in the
netlist and on the device. The RTL build took 83 to 121 s and each RTL run
67 s. The netlist build took 13 min on one job and each netlist run 16 min,
two at a time.

A replay testbench fed the recorded `lane_words` and reset of a trace into the
RTL `link_rx` (with `fifo_drained` tied high and no retrain request) and
compared `state`, `loadn`, `direction`, `move`, `alignwd` and `lane_taps`
with the recorded ones at every word clock up to the up state:

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 1 -Mdir replay/obj \
      -o replay_tb --top-module replay_tb tpa_pkg.sv rtl/link/link_lane.sv rtl/link/link_rx.sv replay_tb.sv
    replay/obj/replay_tb +trace=<run>/trace_b.txt

## What was found

The probed netlist run repeats the figures of the earlier run, and link B's
lane 17 needs 117 slips instead of 5:

    train_probe b: state 1 at word clock 128 (3781000)
    train_probe b: state 2 at word clock 3490 (43004000)
    tb_top: links     up at 190800000, word 16337 of link A, traffic at word 21424
    tb_top: link A state 5, retrains 0, last retrain 12979 word clocks
    tb_top: link B state 5, retrains 0, last retrain 15971 word clocks

The phases after ALIGN took the same time in every run (SCAN 10,385 or
10,391, LOCK 1,033 or 1,039, DESKEW 1,059 word clocks), and the receiver reset
was released at the same word clock (2,288 ns) in every build, so the word
clock and PLL start-up are the same. The replay of the netlist's traces
through the RTL receiver gave 0 mismatches over 12,981 and 15,973 word clocks
(seed 1, links A and B) and 16,021 and 12,965 (seed 2), so the netlist's
receiver computed exactly what the RTL computes from the same lane words.

The lane words of the netlist run and of the RTL run with zero power-up (seed
1) are equal until each lane's tap reaches the edge window, at taps 14 to 23
depending on the lane's sub-bit skew. They differ only there, and the
receivers' decisions first differ at word clock 177. In the netlist run,
link B's lane 17 reached its boundary with the slip at word clock 193. Its
next header was read at tap 40, inside the window, and the lane slipped off
at the header after that (word clock 225, tap 48). The remaining 112 slips
took 28 word clocks each on average, because a wrong boundary often passes a
header by chance before it fails. Every slow lane in every run below left its
boundary in the same way, at taps 32 to 48.

| Build | Power-up without declared value | Seed | Training A / B, word clocks | Links up, us | Lanes that left their boundary |
| --- | --- | --- | --- | --- | --- |
| shipping RTL (release run) | random | 1 | 12,883 / 12,883 | 155.6 | none |
| shipping RTL | random | 2 | 15,603 / 15,763 | 188.1 | A1, B17 |
| shipping RTL | random | 3 | 12,883 / 16,035 | 190.8 | B2, B17 |
| shipping RTL | all ones | 1 | 16,019 / 15,779 | 190.8 | A1, A5, A10, B1, B12, B17 |
| shipping RTL | zero | 1 to 16 | 12,963 to 12,979, slow 15,971 (B) or 16,019 (A) | 155.6 or 190.8 | 8 slow of 32 trainings (B17 six times, A10 twice) |
| shipping RTL | zero | 4, 5, 12 | 12,979 / 15,971 | 190.8 | B17 |
| shipping netlist | from REGSET | 1 | 12,979 / 15,971 | 190.8 | B17 |
| shipping netlist | from REGSET | 2 | 16,019 / 12,963 | 190.8 | A10 |
| upgrade RTL, `smoke_upgrade` | random | 1 | 15,763 / 15,603 | 187.8 | A14, A17, B1 |
| upgrade RTL, `smoke_upgrade` | zero | 1 | 15,971 / 12,963 | 190.5 | A14, A17 |

The upgrade RTL with zero power-up gives exactly the upgrade netlist's figures
of the earlier run (15,971 and 12,963, up at 190.5 us). The reads of every
run matched the model, except with all-ones power-up and with random
power-up and seed 3 (noted at the end). The links-up times are
polled every 2 us, so 12,883 and 12,979 both show as 155.6 us.

## Cause

Two things differ between the two builds, and both only pick which lanes are
hit.

* `alignwd` in `link_lane` has an asynchronous reset but no declared power-up
  value, and the reset synchronizer before it has none either. In the RTL
  simulation a lane whose `alignwd` powers up at 1 gives its IDDR71B a rising
  ALIGNWD at the first word clock, which moves that lane's starting boundary
  by one bit. In the netlist (TRELLIS_FF REGSET RESET) and on the device it
  starts at 0. In the seed 1 run with random power-up, the lanes of link A
  whose `alignwd` started at 0 were exactly the lanes whose words in DOWN
  differed from the all-ones run.
* The random bits drawn inside the edge window come in a different order in
  the two builds, so the same seed misreads different headers (seed 1 is slow
  on link B in the netlist and fast on both links in the RTL with zero
  power-up). Where the order first diverges was not traced further.

The mechanism itself is in the RTL and not an artefact of the netlist. On the
device, bits sampled at the edge of the eye are just as unreliable as the
model's random bits, and the starting boundary depends on when the receiver
leaves reset relative to the block stream. You should therefore expect a first
training or a retrain to take 150 to 190 us on the board as well, depending on
the lanes. Each lost turn cost 2,700 to 3,200 word clocks here, far below
ALIGN_LIMIT (8,191), and the 1 ms retraining limit still holds (40,000 +
16,035 word clocks = 653.7 us with the slowest attempt seen here). Note that
16,035 is above the slowest attempt that the design notes quote (15,966, in
section Retraining time).

## Proposed fix

Hold every lane's alignment while the taps move, by asserting `align_reset`
on every word clock of the ALIGN bump in `link_rx` (one added line in the
`bump != '0` branch). The lanes then start slipping only at the target tap,
which covers the switch between taps 64 and 32 after ALIGN_LIMIT as well. It
was tried on a copy of `link_rx.sv` outside the repository, and the RTL was
not changed.

| Shipping RTL, `smoke` | Runs (trainings) | ALIGN, word clocks | Training, word clocks | Slow trainings |
| --- | --- | --- | --- | --- |
| as written, zero power-up, seeds 1 to 16 | 16 (32) | 354 to 3,410 | 12,963 to 16,019 | 8 |
| with the fix, zero power-up, seeds 1, 4, 5, 7 to 16 | 13 (26) | 482 | 13,091 | 0 |
| with the fix, random power-up seeds 1 to 3, all ones seed 1 | 4 (8) | 418 to 482 | 13,027 to 13,091 | 0 |

The fix costs 100 to 200 word clocks in the fast case, because no slip is made
during the 128 clocks of the bump.

## Checks seen failing

* The replay was given a netlist trace with the recorded state changed at
  word clock 300. It printed `replay: MISMATCH at cycle 300: state 1/2 ...`
  and `replay: FAIL`.
* It was given the same trace with lane 17's header bits inverted at word
  clocks 221 to 224. It reported 2 mismatches, the first
  `alignwd 13f18/33f18` at word clock 225, and `replay: FAIL`.
* Two RTL runs of `smoke` failed the model comparison with 3 mismatches, for a
  reason outside the link. With all-ones power-up (seed 1) and with random
  power-up and seed 3 the first quad-SPI status read returned `ff` and `bb`
  instead of `a0`, the testbench took the device as ready at 0.94 us and read
  ID 0 (`MISMATCH /reads/first_status: 15 (0xf), expected 10 (0xa)`, then
  `/reads/id` and `/reads/version`). Both runs fail the same way with and
  without the fix. They were not looked into. The scripts always run seed 1
  with random power-up, which passes.

## Not checked

* The fix ran only the `smoke` case on the shipping RTL. The link unit
  testbench, the CI cases, lint, synthesis, timing and the netlist were not
  run with it.
* The netlist of 78c942c was not probed, only the one of 2d9f653. The
  upgrade netlist was not rebuilt with the probe, and its figures were
  matched by the upgrade RTL with zero power-up only.
* How often a lane loses its boundary on the board was not estimated. The
  8 of 32 trainings above hold for these cases' sub-bit skews and the model's
  edge window only.
* Why the two builds draw the random bits in a different order was not traced
  to a process or event.
