Design notes
============

The analyzer's sizes follow from a handful of rates: 600 Mb/s on each of 18
lanes per link, 14.88 million frames a second per port, a tracker that updates
one record per clock, one million capture records a second and a quad-SPI port
at 62.5 MHz. This document derives each size and margin once, from the
specification, the RTL or a run. ``python3 tools/budget/budgets.py`` prints
the arithmetic of every section below, and ``python3 tools/budget/resources.py``
reads the resource figures from a Yosys report.

A figure marked *assumed* comes from no data sheet, run or document of the
project. You must replace it by a measured or published value before a board is
built, and redo the arithmetic.

Link timing
-----------

Each lane runs at 600 Mb/s, so one unit interval (UI) is 1,666.7 ps. The clock
pair carries the 1010 pattern, a 300 MHz clock with a period of 3,333.3 ps, and
the IDDR71B samples on both edges of the edge clock (ECLK).

Edge clock duty cycle
~~~~~~~~~~~~~~~~~~~~~

The Project Trellis timing database for speed grade 7 gives a minimum pulse
width of 1,524 ps on the ECLK of an I/O cell in IDDRX2F mode, for both the high
and the low phase. The database has no entry for the 7:1 gearing, so the same
figure is assumed to hold for IDDR71B, which runs on the same ECLK tree.

1,524 ps is 45.72% of the 3,333.3 ps period, so the shorter phase of the clock
must never fall below that share. The duty cycle at the ECLK must therefore
stay within 46% to 54%, which is the limit of the specification's Link section
and the design review's fix of R10.

.. table:: Shorter ECLK phase against the 1,524 ps minimum

   ========== ============== ==========
   Duty cycle Shorter phase  Margin
   ========== ============== ==========
   45/55%     1,500.0 ps     −24.0 ps
   46/54%     1,533.3 ps     +9.3 ps
   50/50%     1,666.7 ps     +142.7 ps
   ========== ============== ==========

The limit applies at the ECLK, so the front end must deliver a tighter duty
cycle at its pins to cover the distortion of the board, the LVDS input buffer
and the edge clock tree. No figure in the project bounds that
distortion yet.

Receive window
~~~~~~~~~~~~~~

Each data lane passes a DELAYF before its IDDR71B. The simulation model of the
DELAYF (``sim/ecp5/DELAYF.v``) assumes 25 ps a tap. With 128 taps the scan
covers 127 × 25 = 3,175 ps, which is 1.90 UI, so the scan always contains a
whole eye and both its edges, whatever the static offset between clock and data.
One tap is 0.015 UI. The receiver rejects a lane whose widest error-free run is
below ``MIN_EYE`` = 8 taps (200 ps, ``rtl/link/link_rx.sv``).

.. table:: Eye at the IDDR71B sampling point

   ================================== ========== =====================================
   Item                               ps         Source
   ================================== ========== =====================================
   Unit interval                      1,666.7    600 Mb/s
   Input setup at the ECLK            −365       Trellis speed 7, IDDRX2F (assumed for
                                                 IDDR71B)
   Input hold at the ECLK             −55        the same
   Duty-cycle offset at 46/54%        −133       4% of the period, limit above
   Front-end jitter, total            −250       assumed
   Board interconnect and crosstalk   −100       assumed
   One tap of centring error          −25        assumed tap size
   Window left                        738        29.5 taps
   ================================== ========== =====================================

The duty-cycle offset counts in full because one DELAYF setting serves the
samples on both clock edges. Static skew between a lane and the clock does not
count, because each lane is centred on its own eye. The window of 29.5 taps is
3.7 times the 8-tap minimum that training accepts.

Word alignment looks for each lane's boundary at taps 64, 48, 80 and 32 in
turn. Modulo one UI (66.7 taps) these lie at 64, 48, 13.3 and 32, at most 18.7
taps (467 ps) apart, so every eye wider than 467 ps holds one of them, and the
738 ps window holds one at least 135 ps inside its edges. A lane moves on to
tap 32 only when its eye holds none of taps 48, 64 and 80, which puts that eye
between about taps 14 and 48. Every candidate therefore leaves an eye of the
budget or of the simulations (30 to 50 taps) whole inside the scan, and SCAN,
which judges the headers against the boundary that the lane found, centres the
lane on that eye.

The IDDR71B simulation model (``sim/ecp5/IDDR71B.v``) uses the same 365 ps of
setup and 55 ps of hold. The top-level testbench drives random values for
200 ps on either side of every data edge and has no jitter, duty-cycle or board
terms, so the simulated eye is 1,666.7 − 400 − 420 = 846.7 ps (33.9 taps),
still wider than the 738 ps that the budget leaves.

Lane skew
~~~~~~~~~

After each lane has found its word boundary, ``link_rx`` measures every lane's
word position against lane 0 and restarts training unless the latest and the
earliest lane are within 3 words. Three words are 21 UI (35.0 ns). The DELAYF
taps of two lanes may differ by up to 1.90 UI after centring, and that
difference adds to the skew that the word positions see. The skew between any
two lanes at the pins must therefore stay within 21 − 1.90 = 19.1 UI
(31.8 ns).

.. table:: Lane-to-lane skew at the pins

   ================================== ========== ==========
   Item                               ns         Source
   ================================== ========== ==========
   Front-end output skew              0.5        assumed
   Board trace mismatch               0.2        assumed
   Total                              0.7
   Limit at the pins                  31.8       above
   ================================== ========== ==========

The receiver's rule decides every skew above the limit as well. The word
positions of two lanes differ by the skew in bits divided by 7, rounded up or
down depending on where the word boundary falls, so a skew of 21 UI or less is
always accepted and one of 28 UI or more is always refused. At the pins this
makes 29.9 UI the smallest skew that never trains, whatever the taps and the
word clock's phase. Between 19.1 and 29.9 UI the outcome depends on both.

The top-level case ``lane_skew`` skews both links by 19.1 UI at the pins (19
whole bits and 166 ps, 19.0996 UI), and ``lane_skew_beyond`` skews link B by
30 UI and requires that it never trains while link A carries traffic (run
record "Lane skew at its limit"). A case that names no skew draws 0 to 18
whole bits and up to 300 ps for each lane, at most 18.18 UI, and the model
refuses a drawn skew above 19.1 UI.

Word clock phase
~~~~~~~~~~~~~~~~

CLKDIVF counts both edges of the ECLK and gives one word clock for every seven
of them. The edge at which it starts counting is not set by the design, so the
word clock can take any of seven phases against the forwarded clock and the
data. The phase shifts every lane's word boundary by the same number of bits,
so it changes only where the division of the skew by 7 is rounded. A lane
that is s bits late lands floor(s/7) + 1 words late at (s mod 7) of the seven
phases, and floor(s/7) words late at the others.

The CLKDIVF simulation model starts at count 0 unless the plusarg
``clkdivf_start`` gives another count from 0 to 6. In the top-level cases the
key ``divider_start`` sets the phase of each link instead. ``tb_link`` then
holds the forwarded clock for (7 − N) mod 7 bits before its first edge, which
puts the word clock at the same phase as the model started at count N.

The sweep of the link unit testbench (``tb/unit/link/skew_sweep.sh``) trains
``link_port`` once at every skew and every start count, with the odd lanes
late by the skew and every attempt allowed 1 ms. The top-level cases
``link_phase_0`` to ``link_phase_6`` put link B at the 19.1 UI limit at every
phase. ``lane_skew_21``, ``lane_skew_22`` and ``lane_skew_25`` skew both
links and take two phases, and ``lane_skew_28`` skews link A only.

.. table:: Phases of seven that train, by lane skew at the pins

   ========= ============ ================================================
   Skew, UI  Unit sweep   Top-level cases
   ========= ============ ================================================
   19.1      7            7 (``link_phase_0`` to ``link_phase_6``)
   20.5      7
   21        7            2 of 2, one of them on its second attempt
   21.5      6
   22        6            1 of 2
   25        3            1 of 2
   28        0            0 of 1
   29.9      0
   30                     0 of 1 (``lane_skew_beyond``)
   ========= ============ ================================================

In the unit sweep every point matches the rounding rule above with the pin
skew rounded up to a whole bit (19.1 UI was judged as 20 bits). At the top
level every point matches it with the whole-bit skew, except link A of
``lane_skew_21``, which was judged 4 words apart on its first attempt and 3 on
its second. Both show the taps moving a group of lanes by up to about one bit,
which is the term that the 19.1 UI limit reserves. No run showed the full
1.90 UI, so the table does not support a limit above 19.1 UI. A point that
trained on its first attempt took 164.1 to 166.2 µs in the unit sweep and
15,430 to 16,069 word clocks at the top level.

Retraining time
---------------

The specification requires retraining to end within 1 ms of its trigger, or of
the clock's return when the clock was lost. ``link_rx`` runs the sequence
below on every lane at once. The clock monitor in ``link_core`` declares the
word clock lost after 64 quiet reference cycles (2.56 µs), and back after 16
changes of a heartbeat that toggles every 8 word clocks.

.. table:: Training phases in word clocks of 11.667 ns (``rtl/link/link_rx.sv``, ``rtl/link/link_core.sv``)

   ================= ===================================== ========= ======= ==============
   Phase             Rule                                  Shortest  µs      Measured, µs
   ================= ===================================== ========= ======= ==============
   clock return      16 heartbeat changes, reset sync      130       1.5     1.8
   DOWN              load the taps, wait                   127       1.5     1.5
   ALIGN             move to tap 64, 16 good headers       371       4.3     4.3
   SCAN              128 taps × 80 clocks, walk to centre  10,307    120.3   120.9
   LOCK              65 blocks of good headers             1,037     12.1    12.1
   DESKEW            22 clocks, 65 agreeing blocks         1,059     12.4    12.4
   Attempt           DOWN to up, as RETRAIN_TIME counts    12,901    150.5   151.1
   ================= ===================================== ========= ======= ==============

RETRAIN_TIME counts from the clock after the restart, so DOWN counts 127 of its
128 clocks there, and the clock return comes before the attempt. ALIGN moves the
taps from 0 to 64, one move every other clock (128 clocks). A lane that is
already on its boundary, as after a retrain at an unchanged phase, then needs
16 good headers (241 clocks), and the lane's flag and the sequence take a clock
each. SCAN dwells 10,240 clocks and then walks every lane down from tap 127 to
the middle of its eye, two clocks a tap and 7 more. A lane that aligned at tap
64 has an eye narrower than one UI around tap 64, so its middle lies at tap 97
or below and the walk takes at least 30 taps (67 clocks). LOCK counts 65
headers from the first block start after it begins, and the block starts lie
where ALIGN left them, so SCAN and LOCK together end at a block start plus
1,024 clocks, 11,344 clocks after ALIGN for walks of 29 to 35 taps. DESKEW
sweeps the lanes in 22 clocks and ends with the 65th agreeing block, 1,059
clocks after LOCK. Lane skew can only lengthen LOCK and DESKEW.

The measured column is the training after the retrain request of the link unit
testbench's eye test (``tb/unit/link/eye_tb.sv``, ``+scenario=retrain
+lane_ps=1400``), whose lanes all sit at one phase with tap 64 inside the
eye. Its walk took 56 taps, and RETRAIN_TIME read 12,950. The clock
return keeps its earlier measurement, because the monitor in ``link_core`` is
unchanged.

.. table:: Retraining measured by the link unit testbench (``tb/unit/link/link_tb.sv``)

   ========================= ===================== =========
   Event                     Trigger to link up    Limit
   ========================= ===================== =========
   first training            262.4 µs
   clock stopped, restored   235.6 µs after return 1,000 µs
   burst of CRC errors       247.7 µs              1,000 µs
   32 bad headers on a lane  247.6 µs              1,000 µs
   retrain request           250.9 µs              1,000 µs
   ========================= ===================== =========

The lanes of this testbench spread over the whole UI, so some eye holds no tap
64, and every training aligns its last lanes at tap 48. RETRAIN_TIME read
21,510 word clocks (250.9 µs) after the last of them.

Word alignment is the only phase without a fixed length. A lane slips one bit
at every bad header until 16 good ones follow, and every seventh slip also
skips a word, so it walks through all 112 positions of a block. A wrong
position passes one header with a chance of about 1/4, so a clean lane that
starts just past its boundary spends 5/3 headers on average at each of 111
wrong positions and 16 at the right one, 111 × 5/3 × 16 + 256 = 3,216 clocks
with a standard deviation of about 140 clocks. ``ALIGN_LIMIT`` ends each
window after 6,144 clocks (71.7 µs), and the lanes that have not aligned move
on to the next tap, 16, 32, 48 and 32 taps away (32 to 96 clocks). Only they
are held in align reset while the taps move. On the way the taps cross the eye
edges, where one misread header would slip a lane off a boundary it had
already found, and a lane that has aligned does not move.

Four whole windows with their moves, DOWN, the move to tap 64 and the longest
SCAN, LOCK and DESKEW (10,501, 1,041 and 1,062 clocks) take 37,630 clocks, so a
lane that aligns anywhere in the fourth window still ends the attempt before
``TRAIN_LIMIT`` restarts it after 40,000 clocks (466.7 µs). Lanes that align
at tap 48, 80 and 32 bring the link up about 62, 124 and 214 µs later than at
tap 64 (run record ``runs/align-per-lane.md``). 1 ms is 85,714 clocks, so one
timed-out attempt and a good one end within it (80,000 clocks, 933.3 µs), and
two timed-out attempts and the shortest good one (92,901 clocks) do not. An
attempt that ends early, on a lane whose eye is below 8 taps, restarts a few
clocks after its scan, about 10,740 clocks in at the earliest.

Link capacity and the core-clock FIFO
-------------------------------------

The specification (section Overhead and capacity) gives the link's payload
capacity as 1,285.7 MB/s and the demand at every frame size. The demand grows
with the frame size, so the worst case is 9,600 bytes at 1,249.5 MB/s, a margin
of 2.8%. At 64 bytes the margin is 7.4%.

The link side writes at most 15 words of 16 bytes in every 16 word clocks,
80.36 million words a second (1,285.7 MB/s). The core side reads one word per
core clock, 93.75 million words a second (1,500 MB/s). Because the reader is
faster and never stalls, the FIFO holds only the words written while a pointer
crosses. In ``async_fifo`` each pointer crosses in three stages, so the writer
sees a word leave at the latest after one word clock to register the write
pointer, up to four core clocks to see it, one to read the word, and up to four
word clocks for the read pointer to come back, 111.7 ns in all. The writer can
write 9.0 words in that time, so the FIFO needs 9 entries. ``link_core``
instantiates it with ``ADDR_BITS = 4``, 16 entries.

Chance signature matches
------------------------

The locator takes the lowest offset at which the magic matches and the fill
length fits (specification, section Locating the signature). In a frame with
Ethernet, IPv4 and UDP headers the true signature starts at byte 42. A chance
match ahead of it needs all four magic bytes inside the 42 header bytes, because
the magic 7A5C1E01 does not overlap itself, so there are 39 candidate
positions. At each one the magic matches with probability 2^-32. The fill
length F read at that position must be even and at most L − 22 − p for a frame
of L bytes and a candidate at offset p. Taking the header bytes as random, F
fits with probability (⌊(L − 22 − p) / 2⌋ + 1) / 65,536.

.. table:: Chance matches ahead of the true signature, both ports at line rate

   ============ ================ ============ ============== ================
   Frame bytes  Frames/s, both   Per frame    Matches/s      Mean time apart
   ============ ================ ============ ============== ================
   64           29,761,905       1.70e-12     5.05e-5        5.5 h
   128          16,891,892       6.13e-12     1.04e-4        2.7 h
   512          4,699,248        3.27e-11     1.54e-4        1.8 h
   1,518        1,625,488        1.02e-10     1.67e-4        1.7 h
   9,600        259,875          6.62e-10     1.72e-4        1.6 h
   ============ ================ ============ ============== ================

At 14.88 Mpps on both ports a chance match occurs 5.05 × 10^-5 times a second,
once every 5.5 hours. The rate is highest at 9,600 bytes, once every 1.6 hours,
because a long frame accepts almost any fill length. A chance match ends as a
fill or checksum error of that frame, and no stream record changes.

Fixed header fields (the EtherType, the IP version) rule out many of the 39
positions, so random headers overstate the rate. The opposite case is not
covered by a rate: a header field that holds 7A5C1E01 by construction, such as
the IPv4 address 122.92.30.1, matches in every frame of its flow, and the fit
test then decides the class of every such frame. When such a field lies 4 to
12 bytes ahead of the signature, the true magic inside the candidate rejects
it, whatever fill length it reads.

Locator baseline
----------------

The second signature version may grow the signature locator by at most a tenth
per port. Its baseline is the locator of release 1.0 (commit c13947a), counted
by ``flow/hier_size.py`` in the netlists that ``flow/synth.sh`` wrote for the
release run. The counts cover the instance ``core_a.locator`` or
``core_b.locator`` and everything below it.

.. table:: Locator size per port, release 1.0

   ========= ====== ====== ===== ===== ===========
   Image     Port   LUT4   CCU2C FF    A tenth
   ========= ====== ====== ===== ===== ===========
   shipping  A      1,630  315   3,515 163 LUT4
   shipping  B      1,630  315   3,515 163 LUT4
   upgrade   A      1,633  315   3,515 163 LUT4
   upgrade   B      1,628  315   3,515 163 LUT4
   ========= ====== ====== ===== ===== ===========

LUT4s carry no source attribute after synthesis and are given to an instance
by their names, so a few cells at the locator's boundary may be counted one
level out.

Second signature version
------------------------

Version 2 (specification, section Signature) changes the locator, the
verifier's carried fields, the frame result, the core's latency, the track
event, the tracker's latency rule, the capture header and one register. No pin,
clock or register offset moves, and the result still leaves the core path
exactly 21 cycles after the frame's last word, because the change adds no
pipeline stage.

Magic compare
   Each of the 16 lanes compares the first three magic bytes, 7A5C1E, as
   before. The fourth byte is accepted when it is 01 or 02, which costs the
   same LUTs as the single compare it replaces, because bits 7 to 2 must be zero
   and bits 1 and 0 must differ. The acceptance test of a lane (even fill,
   inside the frame, fits ahead of the FCS) reads only bytes 14 and 15 and the
   lane's room, which both versions share, so it is unchanged.

Crossbar
   The crossbar gathers the selected lane's fields as before, and one more bit,
   bit 1 of magic byte 3, which is the version, through the same one-hot select
   as the fields, so that a word with candidates of both versions gives the
   winner's version. The merge stage then splits bytes 4 and 5: for version 2
   the stream ID is bits 11 to 0 and bits 15 to 12 become transmit-time bits 35
   to 32, and for version 1 those four bits are zero. Each split bit depends on
   the two half results of the bit and the two half version bits, so it fits the
   LUT that forms the merge OR. The fill seed takes bytes 4 and 5 as sent, so it
   needs no multiplexer.

Core latency
   ``core_port`` subtracts a 36-bit transmit time from ``rx_time[35:0]`` and
   sets latency_bad by the version's rule. The 36-bit subtract and the compare
   against 2^32 − 1 are split over the two existing cycles between the checked
   fields and the event write. The histogram of the upgrade image bins exactly
   the events without latency_bad, so valid version 2 latencies from 2^31 to
   2^32 − 2 reach bins for the first time.

Event and tracker
   The verifier carries the version and the four high transmit-time bits with
   the other signature fields, five more bits through its eight stages. The
   track event gains the latency_bad bit, one more bit in the event FIFO.
   The tracker takes latency_ok
   from that bit instead of latency bit 31, and widens the transit difference of
   the jitter update to 33 bits before its saturation at 2^28 − 1.

Registers and captures
   SIGNATURES at 0x000C reads 3. Capture header flag bit 3 marks a version 2
   signature.

The locator may grow by at most a tenth of its size per port. Per port the
change is estimated at 50 to 70 LUTs (the fourth-byte compare in 16 lanes, the
version gather through the one-hot select, about 11, the split, and the five
extra bits through the later locator stages) and about 35 flip-flops, against
the baseline of section Locator baseline.

The release 1.1 netlists (commit 2d9f653, counted by ``flow/hier_size.py`` as
the baseline was) give the locator's growth per port.

.. table:: Locator size per port, release 1.1 against release 1.0

   ========= ====== ============== ===== ============== ===============
   Image     Port   LUT4           CCU2C FF             Growth in LUT4
   ========= ====== ============== ===== ============== ===============
   shipping  A      1,653 (1,630)  315   3,538 (3,515)  23, 1.4%
   shipping  B      1,638 (1,630)  315   3,538 (3,515)  8, 0.5%
   upgrade   A      1,644 (1,633)  315   3,538 (3,515)  11, 0.7%
   upgrade   B      1,651 (1,628)  315   3,538 (3,515)  23, 1.4%
   ========= ====== ============== ===== ============== ===============

The flip-flops grow by 23 per port (0.7%) and the carries not at all, so every
figure stays far inside the tenth that the change may take.

The latency sum of a record wraps modulo 2^56, as every counter does. At the
largest version 2 latency, 2^32 − 2 ns, it holds 2^24 frames, 1.13 s of one
stream at 14.88 Mpps, against 2.26 s at the version 1 limit, so a host that
expects such latencies must read and clear the record within that time.

Timing of the compare is unchanged, because the fourth-byte test is still one
LUT level ahead of the four-input AND of the byte results. The split follows the
merge in the same cycle, one LUT level after the OR of the two halves, and the
out-of-context run of the core decides whether it needs a stage of its own. The
36-bit subtract is a carry chain 4 bits longer than the 32-bit one it replaces.

With two magics a random header matches at each candidate position with
probability 2 × 2^-32, and 7A5C1E01 and 7A5C1E02 overlap neither themselves nor
each other, so the chance match rates of the table in section Chance signature
matches double. The worst case, 9,600-byte frames, gives one chance match every
0.8 hours across both ports.

The magic 7A5C1E02 is the one value whose last two bytes, read as a fill length
by a candidate 12 bytes ahead, are even. Such a candidate is not random when a
header field holds a magic by construction, and then it is accepted in every
frame that fits its fill of 7,682 bytes (specification, section Signature).
A magic ending in an odd byte pair, such as 7A5C1E03, would avoid it. The
specification keeps 7A5C1E02, the value reserved for version 2 in release 1.0.

Tracker throughput
------------------

Each port's ``tracker_port`` runs at 75 MHz and takes one operation per clock.
An operation that directly follows one of its own stream is held one clock, so
one stream arriving back to back is updated every other clock. An event enters
the pipeline one clock after the arbiter takes it, and its record is written
six clocks after it is taken. The tracker unit test measures both spacings
(cases ``different_streams`` and ``back_to_back``, 62 passed, 0 failed at
commit f0dc9c7).

.. table:: Tracker rates per port

   ================================== ============ ==========================
   Figure                             M/s          Source
   ================================== ============ ==========================
   Different streams                  75.0         case ``different_streams``
   One stream back to back            37.5         case ``back_to_back``
   Events at 64 bytes, line rate      14.88        link demand table
   Events at 64 bytes, link rate      16.07        15/16 × 85.714 MHz / 5 words
   Host operations, at most           3.47         one 18-clock STREAM_CMD write
                                                   at 62.5 MHz
   ================================== ============ ==========================

Events and host operations together need at most 14.88 + 3.47 = 18.35 M slots
a second, 49% of the one-stream rate. Host operations are far slower in
practice, because each waits for the reply of the one before.

A clear-all takes one slot. The sweep that follows rewrites the 2,048 records
and takes every other slot while events or host operations wait, so it lasts
27.3 µs on an idle port and 54.6 µs under full load. A held operation between
two sweep slots can stretch a record to 3 clocks, so the sweep ends within
6,144 clocks (81.9 µs), the bound that the specification gives. Events still
get at least 25 M slots a second. A further clear-all waits for the sweep, and
the protocol models guide derives the stream bridge's timeout from this wait.

The event FIFO holds the events that arrive while a pointer crosses, because
the tracker takes events faster than the link can deliver them. Counted as
for the core-clock FIFO, a pointer round trip takes five core clocks and five
tracker clocks (120 ns), in which 1.9 events arrive at the link rate. Two
entries suffice, and ``core_port`` has 16 (``ADDR_BITS = 4``) and two output
slots.

After a tracker reset, ``tracker_port`` wipes all 2,048 records, one per clock,
and takes no event or host operation meanwhile. The wipe lasts 27.3 µs, in
which 406 events arrive at line rate with 64-byte frames. The FIFO and its
slots hold 18, so up to 388 events per port are dropped after the reset has
ended and counted in ``event_drops``, as the specification's Host operations
section states.

Capture ring
------------

A capture record is 160 bytes. A 2,048-byte SDRAM row (512 columns of 4
bytes) holds 12 records in 1,920 bytes, so no record crosses a row, and 128
bytes of every row stay unused. The 4 banks of 4,096 rows hold 16,384 × 12 =
196,608 slots (``RING_ROWS`` = 16,384 in ``rtl/capture/capture_memctl.sv``).

The customer's text says that 32 MB holds about 200,000 records. That is
33,554,432 / 160 = 209,715.2, so 209,715 records packed across row ends. The
ring holds 13,107 fewer, 6.25%, which is exactly the unused 128 of every 2,048
bytes. Both figures fit "about 200,000" (196,608 is 1.7% below it), so the
ring keeps whole records in a row. At the specification's 1 million records a
second the ring fills in 197 ms.

The SDRAM bandwidth that capture writes and host reads take is derived in the
SDRAM interface timing document, section Bandwidth.

Each port's capture FIFO holds 8 records (``RECORD_BITS = 3`` in
``capture_fifo``), the burst that its token bucket lets through at once
(``BURST = 8`` in ``capture_port``).

The capture engine copies one job at a time, 42 core clocks for the 40 words,
a commit clock and a start clock, and queues up to 8 more behind it
(``QUEUE_BITS = 3``). 64-byte frames at line rate arrive every 67.2 ns, or 6.3
core clocks, so a burst of 8 captures is queued within 50 clocks and takes
8 × 42 = 336 clocks to copy.

The copy reads the frame from a frame store of 512 core words
(``STORE_WORDS`` in ``capture_port``), which is 4 DP16KD a port. The store keeps
the first nine words of each frame at consecutive addresses and takes nothing
for later words or idle cycles, so it advances by at most one word a core clock
at any frame size. A job's frame stays whole until the store has taken 512
words since the frame's first word, and the engine drops the job at that point.
The worst job is accepted with 8 copies ahead of it.

.. table:: Store words taken before the last job of a full queue is copied

   ========================================== ============================
   Interval                                   Core clocks (words), at most
   ========================================== ============================
   first word of the frame to its ninth word  9
   last word to the registered frame result   22
   8 copies ahead of the job                  336
   the job's own copy                         42
   total                                      409
   ========================================== ============================

This leaves 103 of the 512 words in hand. The start address, start lane and
byte count of each frame sit in 32 entries of LUT RAM, indexed by frame number,
and go into the job when the limiter passes it. 32 entries are enough because
at most 22 frames lie between a frame's start and its result.

Each port copies into its own FIFO of 8 records, so a burst of 8 on each port
never waits for the SDRAM side. That side writes 2.22 million records a second
back to back (SDRAM interface timing document, section Bandwidth), more than
twice the limiters' total, so the FIFOs empty between bursts.

The store that this replaced held 32 frames, one per frame number, so 64-byte
frames turned it over in 32 × 6.3 = 202 clocks, the time of 4.8 copies. The
last records of a burst of 8 then lost their frames when more frames followed.
The top-level case ``capture_burst`` shows 4 of 8 records a burst on each port
with that store and 8 of 8 with the word store, and the capture unit test
shows 5 of 8 against 8 of 8, because its frame results come 12 clocks after
the frame's end instead of 21 (``runs/capture-burst.md``). The change adds no
block RAM.

Quad-SPI capture reads
----------------------

A capture read takes 2 clocks of command, 8 of address, 24 wait clocks and 40
words of 8 clocks, 2 + 8 + 24 + 320 = 354 clocks. At 62.5 MHz that is
5.664 µs per 160-byte record, 28.25 MB/s or 176,554 records a second. The
customer's 25 MB/s of host reads needs one record every 6.400 µs, so
736 ns (46 SCK periods) remain between reads for CS_N high time and the host's
own work. The SDRAM side refills the second record buffer during the next
read, which lasts ten times longer than the 44 cycles of one SDRAM record read.

Quad-SPI writes and bridges
---------------------------

At 62.5 MHz a write word arrives every 8 clocks, 128 ns. The register-bus
side serves a queued word in three cycles (the request, the bridge's answer and
the step of the read pointer), 60 ns, so the SCK side's queue of eight words
holds at most the word being served, whatever the length of the burst. The
bridges answer a write as soon as it is in their request queue, which is what
keeps the three cycles. A unit side takes a queued request two or three of its
cycles after the queue's write count changes and performs a write in one to
three more, so a bridge's queue of four requests empties more than twice as
fast as words arrive.

Every request but a park is answered through the result ring, and at most
nine requests can have answers on their way: four in the request queue, one
in the unit side and four in the ring. The serial that tags each answer has
4 bits, so no two of them share a serial. The bridge's timeout of 64
register-bus cycles (1.28 µs) is far above the longest answer of a running
unit, about 0.3 µs including the unit side's own wait of six cycles for an
acknowledge.

A bridged burst's first word takes up to 340 ns, and its following words come
from the read-ahead at about 40 ns each. Without a prefetch the first word of
the next window, j words into the burst, would be requested at about
340 + 40 (j − 1) ns and be ready 320 ns later (one crossing and publishing),
against its deadline of 352 + 128 j ns. That holds from j = 4 with 84 ns to
spare and misses for j of 3 or less, so a burst that starts in the last four
words before a window also starts the next window's read-ahead at once, and
its first word there is ready with the burst's first word.

Resources
---------

The device has 83,640 LUT4, 208 DP16KD block RAMs of 18 kbit, 4 PLLs and 259
user I/O. The design uses 2 PLLs and 140 pins (102 ports, 38 of them LVDS
pairs).

The customer's estimate gives 48,000 LUTs and 138 block RAMs for the upgrade
image and 42,800 LUTs and 90 block RAMs for the shipping image. The stream
record of the specification is 539 bits, and its empty flag takes the 540th
bit, so a record fills exactly 60 block RAMs of 2,048 × 9 bits per port,
against 34 in the estimate and 51 for the plan's 455-bit record. The eight
27-bit histogram bins take 216 bits, 24 block RAMs per port.

.. table:: Per-unit resources of release 1.3 (commit 6ea92d7), Yosys cells of one instance, upgrade image

   ========================== ===== ============= ========= ====== ===== ====== ========= ==========================
   Unit                       Count Estimate,     Estimate, LUT4   CCU2C FF     RAMs each Instance
                                    LUTs each     RAMs each
   ========================== ===== ============= ========= ====== ===== ====== ========= ==========================
   Link receiver, unpacker    2     1,800 + 1,600 2 + 4     9,355  874   8,085  1         ``link_a``
   and FIFO
   Locator and crossbar,      2     7,000 + 3,800 0 + 0 + 1 3,617  986   7,998  0         ``core_a``
   verifier, counters and           + 1,200
   classifier
   Stream tracker with the    2     3,500 + 2,600 34 + 24   6,123  672   6,259  84        ``tracker_a``
   latency histogram
   Capture engine             2     3,000         6         983    200   1,208  5         ``capture_a``
   SDRAM controller and test  1     (in the       (in the   1,364  522   1,438  1         ``capture_sdram``
                                    above)        above)
   Quad-SPI target, register  1     2,000         2         3,111  132   4,501  3         ``host``
   bus, snapshots, identity
   ========================== ===== ============= ========= ====== ===== ====== ========= ==========================

The figures come from ``flow/hier_size.py`` on the synthesized netlists of the
release 1.3 run. The netlist is flattened, and the script gives each cell to
an instance by its name and its RTL source, so logic that synthesis merged
across a boundary can land in the neighbour, and the split between the host
and the SDRAM side is uncertain by several hundred LUT4. The shipping tracker
is 4,828 LUT4, 448 CCU2C and 4,731 flip-flops with 60 block RAMs, so the
histogram adds about 1,300 LUT4 and 24 block RAMs a port.

Release 1.3 changed the sizes as follows. Each row names its change, and the
whole-design figures are the firm ones.

.. table:: Upgrade image, release 1.2 (9e99df9) against release 1.3 (6ea92d7), Yosys cells

   ================= =============== =============== ===============================================
   Instance          1.2 LUT4 / FF   1.3 LUT4 / FF   Change
   ================= =============== =============== ===============================================
   ``link_a``        9,701 / 8,035   9,355 / 8,085   one slip for the measured lane instead of a
                                                     slip multiplexer on every lane
   ``core_a``        3,473 / 7,989   3,617 / 7,998   12 magic comparators of the locator rule for
                                                     a magic inside a candidate's 16 bytes
   ``capture_sdram`` 1,488 / 1,413   1,364 / 1,438   registered address and one-hot count select
                                                     of the register read
   ``host``          3,054 / 4,915   3,111 / 4,501   histogram edge copies without held words,
                                                     read-ahead flush, kept per-tracker operation
                                                     registers
   whole design      45,114 / 53,823 44,557 / 53,573
   ================= =============== =============== ===============================================

The link saving was the only logic in the receiver found to have no function
of its own (``runs/link-area.md``). The 16 header-lane answers of the
unpacker hold the word clock's worst path, the per-lane training and lock
windows would change the training's cycle timing if shared, and the 481-bit
status copy lets the link registers answer while the link clock is stopped.
The host keeps 2,589 flip-flops in the stream record path, because the
tracker reloads its reply registers every cycle (``runs/host-read-ahead.md``).

The link grew by 1,755 LUT4 a port for the eye measurement (``runs/ooc-eye.md``)
and the SDRAM side by 1,070 LUT4 for the SDRAM test
(``runs/ooc-memtest.md``). Both are far above their estimates, the link
because it keeps an answer for each of the 16 possible header lanes to close
its word clock, and the tracker because its record is 539 bits where the plan
had 455.

.. table:: Block RAMs per image, release 1.2

   ============ ========== ============================================================== ======= ======
   Image        Estimate   Design: trackers, histograms, capture, SDRAM side, host, links Total   Device
   ============ ========== ============================================================== ======= ======
   shipping     90         120 + 0 + 10 + 1 + 3 + 2                                       136     65%
   upgrade      138        120 + 48 + 10 + 1 + 3 + 2                                      184     88%
   ============ ========== ============================================================== ======= ======

The host's three block RAMs are its two read buffers and the identity RAM, and
each link has one for the eye measurement's counts.

.. table:: Whole design from ``flow/synth.sh`` and place and route, release 1.2 (commit 9e99df9)

   ============ ======= ======= ======= =============== ======= ============== ======= ========
   Image        LUT4    CCU2C   FF      TRELLIS_DPR16X4 DP16KD  TRELLIS_COMB   Share   Estimate
   ============ ======= ======= ======= =============== ======= ============== ======= ========
   shipping     42,273  5,681   48,668  651             136     61,003         72.9%   42,800
   upgrade      45,114  6,126   53,823  659             184     64,898         77.6%   48,000
   ============ ======= ======= ======= =============== ======= ============== ======= ========

TRELLIS_COMB is nextpnr's count on seed 1 of the release run, each one LUT4
site of the device, and the share is against the device's 83,640.

Every unit met its clock out of context at 4/3 of its frequency when it last
changed (the run records ``ooc-*``), and both images meet every clock together
on the full device (README, release 1.2).

Not checked
-----------

The eye budget and the skew table rest on assumed figures, and no routed design
has yet reported the delays of the link pins. No run has measured a training
attempt that times out, so the one-failed-attempt bound above is arithmetic
only. The event drops after a tracker reset are derived from the RTL, and no
run record reports ``event_drops`` after a wipe. The per-unit sizes are out of
context, where nextpnr reported no hold figures. The link's size is a Yosys
count, because its closure record gives no TRELLIS_COMB figure, and inside the
link only ``link_lane``, ``link_rx`` and ``link_unpack`` were sized alone. The
capture figure takes ``capture_port`` from seed 1 of three seeds. The training
times were measured at 4a62fb4 and bc540f0, before the link's closure changes,
and were not measured again for this document.

Link eye measurement
--------------------

The eye measurement runs in ``link_rx`` as a seventh receiver state, EYE (6),
which only UP enters and which always leaves through the receiver's ordinary
restart. The register side of the measurement lives in ``link_core`` in the
register-bus domain, and the two sides talk through one command handshake and
one note handshake (see the clocks and resets document). Every result that you
read comes from the register side, so a retrain, including the one that ends
the measurement, never clears it.

.. table:: Steps of a measurement with a dwell of D blocks (``rtl/link/link_rx.sv``)

   ============ ===================================================== ==========================
   Step         What the receiver does                                Word clocks
   ============ ===================================================== ==========================
   entry        LINK_STATE 6, flush of the unpacker, lane and dwell   1
                latched, trained tap of the lane read
   floor        4 settling blocks, then D blocks at the trained tap,  16 × (4 + D)
                EYE_FLOOR note
   home         measured lane walks down to tap 0                     2 × trained tap
   first sweep  at each of taps 0 to 127: 4 settling blocks, D        128 × 16 × (4 + D)
                counted blocks, one note, one tap up
   slip, home   second alignment switched on, lane walks down 127     254
                taps
   second sweep as the first sweep                                    128 × 16 × (4 + D)
   end          end note, restart into DOWN, normal training          about 12,900
   ============ ===================================================== ==========================

A measurement therefore keeps the port out of service for about
257 × 16 × (4 + D) word clocks plus one training. That is 3.14 s at the reset
dwell of 65,536 blocks, 50.3 s at the largest dwell of 2^20 and 240 µs at a
dwell of 1, each followed by about 150 µs of training. Every block carries
110 checked bits of the lane, so an error-free tap at a dwell of D bounds the
lane's error ratio below 3 / (110 × D) at 95% confidence, 4.2 × 10^-7 at the
reset dwell and 2.6 × 10^-8 at 2^20.

The four settling blocks after each move cover the block in flight, the next
block, which may still hold words from the old tap in the deskew and
descrambler stages, and the 58 bits that the descrambler carries into the
block after that. Verdicts are counted from the CRC stage's own judgement of
each block, not from CRC_ERRORS. While the receiver is in EYE, the verdicts go
to the measurement only, so CRC_ERRORS, the link epoch and the CRC burst
counter do not move. The tap moves only the measured lane's DELAYF, through
its own MOVE, and DIRECTION is set during the counted blocks, at least 64
clocks after the previous move.

Second alignment
~~~~~~~~~~~~~~~~

The second sweep needs the lane one bit over, so that the window one UI away
delivers the same bits. The receiver makes the slip itself in the deskew
multiplexer and leaves ALIGNWD alone, because a slip in the IDDR71B moves the
lane's word boundary and, once in seven slips, the lane's word count, which
would have to be found again against the frozen deskew. Let a be the lane's
word at its deskew delay and b the word one clock older. More delay makes
every sample one bit earlier, so a trained tap below 64 puts the second
window one UI (about 67 taps) higher, and the lane takes
``{a[0], b[6:1]}``. That word belongs one clock later than the others, so
every other lane and the block position then wait one word more, which is why
the deskew keeps a fourth history word. A trained tap of 64 or more puts the
second window one UI lower, the lane takes ``{a[5:0], b[6]}``, and the other
lanes stay as they are. The deskew delays found in training are not changed.

Edges
~~~~~

The register side follows the counts as their notes arrive and keeps the
longest run of error-free taps of each sweep, the first one when two are
equally long. An edge counts only when the tap beyond it lies inside 0 to 127,
where it then had errors. EYE_EDGES gives the opening and closing edges of the
trained sweep's run, and the copy of the opening edge in the second sweep's
run when that copy counts, else the copy of the closing edge, with bit 24 set.
Edges found (EYE_STATUS bit 3 and EYE_EDGES bit 31) is set only when both
edges of the trained run count and the chosen copy counts, so that a reported
width always has a calibrated tap. The UI in taps is the distance between the
edge and its copy.

Each measurement carries an 8-bit serial from the register side, which has
no reset. Notes and stored counts of an older serial are ignored, so EYE_ERRORS
reads 0 for every tap that the last measurement did not reach. The counts are
kept in one DP16KD per port (256 words of a 21-bit count and the serial), read
continuously at EYE_INDEX. Writing both bits of EYE_CMD counts as an abort.
During a measurement LANE_LOCK reads all ones and LANE_TAP shows the moving
tap, and the closing retrain adds one to RETRAINS and sets RETRAIN_TIME.

The eye measurement adds one DP16KD per link. Out of context, ``link_core``
grows from 8,305 to 10,060 LUT4, from 820 to 871 CCU2C and from 7,050 to 8,065
flip-flops (``runs/ooc-eye.md``). ``link_rx`` alone grows from 4,501 to 5,761
LUT4, mostly in the deskew multiplexer, which now chooses among five words and
two slips for every one of the 126 bits.

SDRAM test
----------

The SDRAM test runs in the capture controller's own sequencer, in a state of
its own (``S_TEST`` in ``rtl/capture/capture_memctl.sv``) that uses the same
command register, refresh timer and read-data path as the record writes and
copies.

A row visit opens one row of one bank and issues a burst of 8 words every 8
cycles from cycle 2, with no gap between bursts. It precharges after the last
burst when the row ends, a refresh is due or an abort arrives. A write visit of
a whole row takes 2 + 512 + 3 cycles and a read visit 2 + 512 + 2, each
followed by one idle cycle.

.. table:: Duration of a full SDRAM test at 100 MHz

   ================================= ===========================================
   Step                              Cycles
   ================================= ===========================================
   one row of one bank, written      518
   one row of one bank, read back    517
   one row of all four banks,        4 × (518 + 517) × 4 = 16,560
   four patterns
   refresh inside a visit            14 or 15 lost every 1,502 to 1,514 (1.0%)
   one row, refresh included         about 16,720
   4,096 rows                        about 68.5 million, 0.685 s
   ================================= ===========================================

A refresh costs the visit's tail, an idle cycle, the 8 cycles of the refresh,
another idle cycle and the 2 cycles to the next burst. A simulation of 64 rows
took 1,070,061 cycles, 16,719 a row (``runs/ooc-memtest.md``). A refresh that
falls due in a visit waits at most for the burst in progress and the visit's
tail, so refreshes stay at most 1,514 cycles (15.14 us) apart during the test,
less than the 15.48 us that record operations allow.

The compare runs three stages behind the read data. The next pattern's write
phase starts only after the compare of the read phase before it has ended, so
one word count and one walking-ones register give the words of both. The test
adds 1,070 LUT4, 348 CCU2C and 990 flip-flops to ``capture_memctl`` (2,824
TRELLIS_COMB after placement, 918 before) and no block RAM. Half of it is the
32 per-DQ counts of 16 bits and their read multiplexer (539 LUT4, 288 CCU2C,
512 flip-flops).

The prefetch buffers use 256 words of their DP16KD, one pair of buffers for
each value of bit 1 of the ring generation, so a read that spans a whole test
keeps its record even when capture fills the buffers again afterwards. The SCK
side latches availability, head and generation at the clock that loads the
first word, with the generation through as many flops as availability.

The write decision takes the capture FIFOs' ready flags from registers in
``capture_memctl`` (``ready_a``, ``ready_b``), so the FIFOs' pointer compares
end in a flip-flop next to the controller instead of in the decision's clock
enables, the path that missed 100 MHz on seed 2 of release 1.0. A flag is held
low for the cycle after a pop, so a record is seen one SDRAM cycle later than
before, and two records of one port follow each other in 47 cycles instead of
46 (``runs/sdram-write-decision.md``). Register reads in the capture window
take three SDRAM cycles, within the six that the bridge allows. The first
cycle registers the bridge's address and a one-hot select of the per-DQ
count, so the 32-count multiplexer starts at flip-flops of the SDRAM side
(``runs/sdram-register-select.md``).
