Floorplan
=========

The analyzer is placed as two mirrored port halves. Port A's data path
(link_a, core_a, capture_a, tracker_a) is placed in the left half of the die,
next to bank 6 where link A's pins enter, and port B's in the right half next
to bank 3. The host interface and the SDRAM controller are placed at the top,
under banks 0 and 1, which hold the quad-SPI and SDRAM balls. Their pins and
the trackers' record buses put them there without a region, and the clock and
reset unit is held in the middle of that band.

``flow/floorplan.py`` constrains the fabric cells of every unit to the
rectangle of tiles of its region. ``flow/pnr.sh`` hands it to nextpnr with ``--pre-place``, and it
prints the use of every region before placement starts.

Device grid
-----------

Tiles are counted as in nextpnr, with x from 0 at the left edge to 126 at the
right and y from 0 at the top to 95 at the bottom. Logic tiles fill x 2 to 124.
Rows 10, 34 and 58 hold the multipliers and rows 22, 46, 70 and 82 the block
RAMs, so 85 rows of logic tiles remain. A logic tile holds 8 LUTs
(TRELLIS_COMB) and 8 flip-flops, and one distributed RAM write port
(TRELLIS_RAMW).

.. table:: Sites of the LFE5U-85F

   ============ ======================================== =========
   Site         Where                                    Count
   ============ ======================================== =========
   logic tile   x 2 to 124, 85 rows                      10,455
   DP16KD       rows 22, 46, 70, 82, 52 per row          208
   DP16KD       per row, x 4 to 62 (left of centre)      27
   DP16KD       per row, x 64 to 120 (right of centre)   25
   ============ ======================================== =========

The block RAMs therefore lie in rows across the die, not in columns. A unit
that needs many of them must span several rows, and every tracker record
spreads over its unit's RAMs, so the tracker regions are tall.

Link A's balls sit at x 0, y 47 to 92 (bank 6), and its edge clock enters at
y 46. Link B's mirror them at x 126. The SDRAM balls span the top edge (x 6 to
119, y 0), and the quad-SPI balls sit at x 54 to 65 on the same edge. The
system PLL is at the upper left corner and the memory PLL at the upper right.

Regions
-------

.. table:: Regions (corners included)

   ====== ================= =================================================
   Region Tiles             Units
   ====== ================= =================================================
   port_a x 2-66, y 2-93    link_a, core_a, capture_a, tracker_a
   port_b x 60-124, y 2-93  link_b, core_b, capture_b, tracker_b
   top    x 30-96, y 2-33   clocks
   ====== ================= =================================================

Port B's rectangle mirrors port A's about column 63 (x' = 126 − x). The
regions overlap, so a unit can use room that its neighbour leaves, and the
placer arranges the units inside each half by their connections.

The tracker sets the width of the halves. It needs 60 DP16KD per port in the
shipping image and 84 in the upgrade image, and each capture engine needs 5
more. A half that stopped at the centre column would hold 108 sites on the
left and 100 on the right, and 89 of 100 is above the script's 85% limit.
The halves therefore overlap by the three RAM columns at x 60, 62 and 64,
which gives 112 sites on the left and 108 on the right (79% and 82% in the
upgrade image). The host and the SDRAM controller use 3 more, which no region
holds.

The clock and reset unit (``clocks``) is held in the top band. Each domain's
reset request is ORed into that domain's reset directly and reaches both
halves, and left free the unit was placed in the middle of the die, where the
request to the far half took 10.8 to 11.0 ns against the 10.67 ns core period
that bounds it. Held in the band it took 9.4 to 9.5 ns.

The host and SDRAM controller were held in the band too at first (x 30-96,
y 2-33). The shipping image placed that way, but on the upgrade image the
static legaliser was still running after more than 30 minutes, while the port
halves alone legalised it at once. They are therefore left to the placer.

.. table:: Constrained cells and their use of the regions

   ====== ======== ============== ============== ==========
   Region Image    LUTs           Flip-flops     DP16KD
   ====== ======== ============== ============== ==========
   port_a shipping 18,892 (43%)   18,590 (42%)   65 (58%)
   port_b shipping 18,895 (43%)   18,607 (42%)   65 (60%)
   top    shipping 13             13
   port_a upgrade  20,198 (46%)   20,105 (45%)   89 (79%)
   port_b upgrade  20,230 (46%)   20,152 (46%)   89 (82%)
   top    upgrade  13             13
   ====== ======== ============== ============== ==========

The figures are those that the script printed for the netlists of commit
738e2ef. Most of the clock unit's logic carries the names of the units it
resets, so only 13 LUTs and 13 flip-flops are held in the band, among them the
power-up counter where the reset requests start.

The script stops nextpnr when any region would be filled above 85% in any site
type or holds no cell, because the placer then has no room to spread. The use
that each run prints is in its record under ``runs/``.

A first floorplan gave every unit its own rectangle. It did not place, and the
record of those attempts is in ``runs/``. A later rectangle for each capture
engine inside its half kept the static placer's legaliser busy for more than
12 minutes, because it walks every constrained cell in from where the
unconstrained solution left it, so the halves are not divided further.

What is constrained
-------------------

A cell belongs to the unit whose instance name starts its name
(``core_a.locator...``). Only LUTs, flip-flops, distributed RAM write ports
and block RAMs are constrained. The link's I/O cells, edge clocks and
dividers, the SDRAM pin registers and the PLLs are fixed on their own sites.

Two kinds of cell need care, because nextpnr packs them into clusters that
must be placed whole:

* A LUT that feeds a flip-flop's data input goes to the flip-flop's unit, or
  to the unit of most of its flip-flops when it feeds several. Without that
  rule a LUT of tracker_b that feeds a host register could be held in a
  region that shares no logic tile with the register's region.
* Every carry chain, and every flip-flop that a carry sum feeds, is left
  unconstrained. The packer renames each CCU2C (``$nextpnr_CCU2C_...``) and
  clusters it with those flip-flops, so the names of one cluster can point at
  two units. The chains still follow the cells that they connect to.

About 18,000 of the shipping image's 100,000 fabric cells are left free this
way. The run output gives the exact counts.

Nets between the halves
-----------------------

No RTL signal joins port A to port B, so no net may run from a cell held in
one port half to a cell held in the other. Such a net is stretched across the
die by the regions themselves. Synthesis can still create one, because Yosys
merges flip-flops that have the same input, clock and reset, and the two ports
hold many of those (configuration synchronizers, flags set after a reset,
decoders of one host register). The surviving cell carries one port's name
and feeds both ports. Every such flip-flop therefore carries a ``keep``
attribute on its ``always_ff`` block, which stops the merge, and each port
keeps its own copy. Every stage of ``sync_bit`` is kept for the same reason.

``flow/port_split.py`` checks the synthesized netlist before placement. It
gives every cell the unit that ``flow/floorplan.py`` would give it, with the
same two rules for LUTs and carry chains, and fails on every net whose driver
is held in one port half and whose loads include a cell held in the other. It
names the driver, its unit and region, and the first few loads. You run it
with ``make split``, which is part of ``make test``, and ``flow/full.sh`` runs
it on both images before any place and route. Note that synthesis names a
cell after one of the nets it touches, so a cell of the host or the SDRAM
controller can carry a port unit's name and be held in that half. The check
fails on such a cell too when it drives the other half.

A net that must cross is listed in ``flow/port_split_exceptions.txt`` with the
image, the net name as the check prints it and a reason. The check fails on a
line without a reason and on a listed net that no longer crosses. The list
holds the three domain resets (``rst_core``, ``rst_track``, ``rst_sdram``).
Each reaches every unit of both ports, and synthesis names its OR cell after
port A's alias of the net, so this floorplan holds that cell in port A's
half. ``make split-self-check`` runs the planted netlists of
``tests/cases/port_split`` and requires the expected verdict of each.

Placer
------

The full-device runs use nextpnr's static placer. It spreads every cell over
the whole die first and meets the regions when it legalises, and its simulated
annealing pass then keeps every constrained cell inside its region. The HeAP
placer holds cells inside their regions while it solves, which suits a
floorplan better, but on this design its legaliser could not place some
flip-flops of the host under its per-cell limit, even with the port-half
regions, and on other seeds it kept searching without end. The record of
those attempts is in ``runs/``.

Picture
-------

``flow/placement.py`` writes the placed cells from nextpnr (``--post-route``)
and draws each logic tile in the colour of the unit that holds most of its
cells, with the region outlines on top (link blue, core green, capture orange,
tracker red, host purple, SDRAM controller brown, free cells grey). Each run
record under ``runs/`` has its picture next to it.
