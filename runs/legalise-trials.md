# Strict legalisation: entry overlap, time limit and floorplan trials

Release 1.2's upgrade seeds 2 and 3 stopped in the static placer's strict
legalisation and were ended by hand after about an hour. `flow/pnr.sh` now
ends a strict legalisation that runs past `PNR_LEGALISE_LIMIT` and fails the
run, and `flow/place_stats.py` prints every legalisation step with the
overlap it was entered at, its time and whether it finished. `PNR_PLACE_ONLY=1`
stops after placement, for trials.

## How the static placer enters the step

nextpnr's static placer (`common/place/placer_static.cc` of nextpnr 0.11)
first legalises the block RAMs once their overlap is below 15%, then runs the
analytic iterations until the largest logic overlap is below 10%, and enters
the strict legalisation of the logic cells at that iteration. Its density
target is 70%, so above 70% of the COMB sites it inserts no spacers. The
entry overlap is therefore always just below 10%, and the seeds differ only in
how far the last iteration went below it. The legaliser then places each cell
at a random site near its solver position, widening the search and ripping up
cells of other regions when none is free. It walks every cell of a region in
from where the unconstrained solution left it.

## Release 1.2 netlist, committed floorplan

The upgrade netlist of the release 1.2 RTL (synthesized at fb1eaad, 45,114
LUT4 and 64,898 TRELLIS_COMB as in the release record), placement only, four
seeds side by side beside other runs (load average 20 to 35), limit 1,200 s:

    PNR_NETLIST=build/base/upgrade/tpa_top.json PNR_PLACE_ONLY=1 PNR_LEGALISE_LIMIT=1200 \
      bash flow/pnr.sh upgrade 2 base-upgrade-s2
    place: strict legalisation 2 of 74978 cells entered at iteration 526 with overlap COMB=10.0%, FF=4.0%, RAM=0.0%, did not finish
    pnr: FAIL: strict legalisation ran over its limit of 1200 s and was ended (PNR_LEGALISE_LIMIT)

| Seed | Entered at iteration | Entry overlap COMB / FF | Logic legalisation | Placement |
| --- | --- | --- | --- | --- |
| 1 | 531 | 9.4% / 3.7% | finished, 670 s | 5,401 s |
| 2 | 526 | 10.0% / 4.0% | ended at 1,200 s | |
| 3 | 527 | 10.0% / 4.1% | ended at 1,200 s | |
| 4 | 531 | 9.5% / 3.5% | finished, 573 s | 4,565 s |

The entry iterations and overlaps of seeds 1 to 3 equal those of the release
1.2 runs, so the stall repeats on this machine and the limit ends it. The
limit in `flow/pnr.sh` is 1,800 s, three times the 573 s of seed 4 under that
load.

## Floorplan trials on seeds 2 and 3

Two floorplans were tried on the same netlist, both well founded by the
legaliser's behaviour above: fewer cells to walk into a region, or more room
where the two halves meet.

- wide: port halves overlapping by 23 columns (`FLOORPLAN_PORT_A=2,2,74,93`)
  instead of 7, so that the trackers, which meet at the centre block RAM
  columns, have more shared room.
- link and core: the halves hold only the links and cores
  (`FLOORPLAN_PORT_UNITS=link,core`), and the trackers and capture engines
  are left to the placer. The links are tied to their banks by their I/O
  cells, and the cores carry the tightest clock.

| Trial | Seed | Entry overlap COMB | Logic legalisation | Placer's estimate: core / tracker / SDRAM MHz |
| --- | --- | --- | --- | --- |
| committed, seed 4 for comparison | 4 | 9.5% | 573 s | 79.90 / 87.60 / 83.77 |
| wide | 2 | 9.9% | 324 s | 85.66 / 88.79 / 96.39 |
| wide | 3 | 9.9% | finished after about 20 min | |
| link and core | 2 | 9.9% | finished | 90.16 / 70.15 / 102.82 |
| link and core | 3 | 9.9% | 217 s | 84.13 / 82.23 / 94.45 |

The placer's estimates are pessimistic: seed 4's core estimate of 79.90 MHz
routed at 103.87 MHz in release 1.2. On the link and core floorplan the
tracker's estimate falls on seed 2 (70.15 MHz against 75), because the
tracker is no longer held in its half. Both floorplans legalised the two
seeds that stall with the committed one, and the overlap at entry (9.9%)
does not separate them from the stalling runs (10.0%), so the overlap alone
is no criterion of success.

The upgrade image takes the link and core floorplan, which legalised both
seeds in the shortest time (`flow/floorplan.py`, `PORT_UNITS`). The shipping
image keeps the full halves, on which it met every clock on seeds 1 to 4 in
releases 1.0 to 1.2. Both are judged by the release runs.

## Not checked

No trial was routed, so the effect on the routed tracker clock is known only
from the release runs. The trials ran on the release 1.2 netlist, not on the
release 1.3 netlist, and the machine was loaded by simulations throughout, so
the times compare only roughly.
