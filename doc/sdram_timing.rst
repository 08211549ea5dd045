SDRAM interface timing
======================

The capture ring lives in a 32-bit SDR SDRAM of 4 banks, 4,096 rows and 512
columns, clocked at 100 MHz (``clk_sdram``, 10 ns) from the memory PLL. The
controller (``capture_memctl``) runs every command, address and data signal
through one register in the pin cells (``capture_phy``), and every register of
those cells runs on ``clk_sdram``. The whole interface is therefore timed from
the edges of one clock. This document derives the CAS latency and the read
delay that the RTL parameters carry.

No data sheet is named for the part, so every SDRAM figure below is assumed
and marked as such. The FPGA figures come from the speed grade 7 cell delays of
the Trellis database and from the routed design. ``flow/io_budget.py`` holds
the assumed figures, takes the others from a run and redoes the arithmetic, and
``flow/pnr.sh`` runs it after every full-device place and route. The figures
below come from the shipping image placed and routed on seed 1 in the run
record ``runs/sdram-phy.md``. You must replace each assumed figure by the data
sheet or a measurement before a board is built, in the script and here.

Assumed figures
---------------

.. table:: SDRAM figures (all assumed, 100 MHz, 3.3 V)

   ======== ============================================== ===========
   Figure   Meaning                                        Value
   ======== ============================================== ===========
   tAC      access time from clock, CL = 3 (CL = 2)        5.4 ns (6.0 ns), maximum
   tOH      output hold from the next clock                2.5 ns, minimum
   tIS      input setup (command, address, DQ, DQM)        1.5 ns
   tIH      input hold                                     0.8 ns
   tRCD     ACTIVE to READ or WRITE                        18 ns
   tRP      PRECHARGE to ACTIVE or REFRESH                 18 ns
   tRAS     ACTIVE to PRECHARGE                            42 ns, minimum
   tRC      ACTIVE to ACTIVE, same bank                    60 ns
   tWR      last write data to PRECHARGE                   12 ns
   tRFC     AUTO REFRESH period                            60 ns
   tREF     refresh of all 4,096 rows                      64 ms
   tMRD     LOAD MODE to next command                      2 clocks
   power-up wait before PRECHARGE ALL                      100 us
   ======== ============================================== ===========

.. table:: Board and clock figures (all assumed)

   ============ ================================================== =========
   Figure       Meaning                                            Value
   ============ ================================================== =========
   tBOARD       trace delay, each direction                        1.0 ns
   skew         any two SDRAM pins at one corner, clock tree and   0.5 ns
                buffers
   duty         ``clk_sdram`` high time                            45% to 55%
   ============ ================================================== =========

.. table:: FPGA figures, fast and slow corner (Trellis speed grade 7)

   ============ ================================================== ===============
   Figure       Meaning                                            Value
   ============ ================================================== ===============
   tODDR        ODDRX1F, CLK to IOLDO                              0.861, 0.865 ns
   tTS          tristate register, CLK to IOLTO                    0.898, 0.898 ns
   tOUT         LVCMOS33 output buffer, PADDO to PAD               1.903, 2.433 ns
   tOUTEN       LVCMOS33 output enable, PADDT to PAD               2.158, 2.783 ns
   tIN          LVCMOS33 input buffer, PAD to PADDI                0.956, 1.055 ns
   tSU, tH      IDDRX1F setup and hold at DI                       0.353, 0.215 ns
   ============ ================================================== ===============

The Trellis figures do not depend on the drive strength or slew rate, so the
8 mA fast-slew setting of the pins is not reflected in them. Setup checks use
the slow corner and hold checks the fast corner, and the delays of the
``clk_sdram`` clock tree are taken to cancel between the pins except for the
skew figure.

No path between a pin and its register passes through the fabric. The paths
from the controller's registers into the pin cells, and from the capture
registers to ``phy_dq_in``, stay inside ``clk_sdram`` and are timed by nextpnr
with the rest of the clock.

.. table:: Fabric paths at the pin cells, routed, seed 1 of ``runs/sdram-phy.md``

   ================================================== ==================
   Path                                               Delay
   ================================================== ==================
   controller registers to command ODDRX1F inputs     1.332 to 3.055 ns
   controller registers to DQ ODDRX1F inputs          1.862 to 4.249 ns
   controller register to DQ tristate registers       2.631 to 5.042 ns
   IDDRX1F Q0 to ``phy_dq_in``                        1.269 to 3.541 ns
   ================================================== ==================

Command and address
-------------------

Command, address, DQM and CKE leave through ODDRX1F cells with D0 = D1, which
act as output registers on the rising edge of ``clk_sdram``. The SDRAM clock
leaves through an ODDRX1F with D0 = 0 and D1 = 1, so ``sdram_clk`` rises at the
falling edge of ``clk_sdram``. The SDRAM therefore samples every command half a
cycle after it was launched, through the same kind of cell and trace.

Taking the launching edge at 0 ns, a command reaches the SDRAM at
tODDR + tOUT + tBOARD (3.764 to 4.298 ns), and the SDRAM clock rises one high
time later, through the same cell, buffer and trace. At one corner those delays
cancel, and only the high time and the skew remain.

.. table:: Command and address margins

   ====== =================================== ======== ======== ========
   Check  Arithmetic                          Slack    Needed   Margin
   ====== =================================== ======== ======== ========
   setup  4.5 − 0.5                           4.0 ns   1.5 ns   2.5 ns
   hold   10.0 − 5.5 − 0.5                    4.0 ns   0.8 ns   3.2 ns
   ====== =================================== ======== ======== ========

Write data
----------

Every DQ pin has its own I/O cell with three registers on ``clk_sdram``: an
ODDRX1F with D0 = D1 for the write data, a tristate register for the output
enable and an IDDRX1F for the read data. Write data therefore leave the same
way as commands, and their margins are those of the commands.

The tristate register drives the buffer's T input, on which 1 releases the pin.
It holds the inverse of ``phy_dq_oe`` and is configured set, so the pins float
from configuration until the controller writes. nextpnr packs the register
into the I/O cell only if nothing lies between its output and T, so
``capture_phy`` instantiates the buffer (BB) and the register (OFS1P3BX)
instead of writing a tristate assignment, which would put an inverter in the
fabric between them.

The output enable is asserted with the first beat and released with the last,
so the first beat is driven only once its enable has reached the pad. The
enable takes tTS + tOUTEN (3.681 ns slow) against tODDR + tOUT (3.298 ns) for
the data, and the first beat's setup is judged on the later of the two.

.. table:: Write data margins, seed 1 of ``runs/sdram-phy.md``

   ================ =============================================== ========= ======== =========
   Check            Arithmetic                                      Slack     Needed   Margin
   ================ =============================================== ========= ======== =========
   setup, first     (4.5 + 0.865 + 2.433) − (0.898 + 2.783) − 0.5   3.617 ns  1.5 ns   2.117 ns
   beat
   setup, later     4.5 − 0.5                                       4.0 ns    1.5 ns   2.5 ns
   beats
   hold             10.0 − 5.5 − 0.5                                4.0 ns    0.8 ns   3.2 ns
   ================ =============================================== ========= ======== =========

``runs/sdram-phy.md`` compares these margins with the earlier design, whose
write data and enable registers sat in the fabric and missed setup on every
seed.

Read data and CAS latency
-------------------------

A beat launched by SDRAM clock edge E reaches the FPGA pads no later than
E + tAC + tBOARD and stays until E + 10 ns + tOH + tBOARD, and it reaches the
IDDRX1F inputs tIN later. An SDRAM clock edge E lies a high time plus
tODDR + tOUT + tBOARD after a ``clk_sdram`` rising edge, 8.264 ns at the
earliest (fast corner, 45% high) and 9.798 ns at the latest (slow corner, 55%
high). With CAS latency 3 the window at the IDDRX1F inputs therefore runs from
9.798 + 5.4 + 1.0 + 1.055 = 17.253 ns to 8.264 + 10.0 + 2.5 + 1.0 + 0.956 =
22.720 ns after that ``clk_sdram`` edge. That is −2.747 ns to +2.720 ns around
the rising edge two cycles later, and its centre lies 0.014 ns before that edge,
so the IDDRX1F cells capture on ``clk_sdram`` itself.

.. table:: Read capture on ``clk_sdram``

   ====== ============================ ======== ========= ========
   Check  Arithmetic                   Slack    Needed    Margin
   ====== ============================ ======== ========= ========
   setup  20.0 − 17.253 − 0.5          2.247 ns 0.353 ns  1.894 ns
   hold   22.720 − 20.0 − 0.5          2.220 ns 0.215 ns  2.005 ns
   ====== ============================ ======== ========= ========

The window depends on cell and assumed figures only, because the read data
meet their register inside the pin cell. CAS latency 2 moves the window one
cycle earlier and shrinks it by the larger tAC to 6.5 ns. CAS latency 3 is
used, because it keeps 0.6 ns more margin for one more cycle per read record
(44 instead of 43).

When the data sheet or a board measurement moves the window centre by more
than about 0.8 ns, capture on ``clk_sdram`` no longer leaves the best margin.
The memory PLL can then drive a second output in steps of 60 degrees
(1.667 ns at its 600 MHz VCO), but the DQ cells cannot capture on it, because
an I/O cell has one clock for its input and output registers. The read data
would have to be captured in the fabric or the write registers moved out of
the pin cells again, and the write budget above would have to be redone.

Read delay
----------

``READ_DELAY`` counts ``clk_sdram`` cycles from the sequencer cycle that decides
a READ to the cycle in which its first beat is in ``phy_dq_in``:

.. table:: Read pipeline

   ====== ====================================================================
   Cycle  Step
   ====== ====================================================================
   t      the sequencer decides READ
   t + 1  command in the controller's output register
   t + 2  command in the ODDRX1F cells, sampled by the SDRAM at t + 3
   t + 6  first beat sampled by the IDDRX1F cells (CL = 3 after t + 3)
   t + 7  beat on the IDDRX1F Q0 output
   t + 8  beat in ``phy_dq_in``
   ====== ====================================================================

The hardware value is therefore ``READ_DELAY = 8``, the default of
``capture_sdram``. The register after the IDDRX1F cells carries the beat from
the pin cells across the die to the controller and gives that route a whole
period. A wrong ``READ_DELAY`` shifts every record by one word, which the
testbenches report as a bad format byte.

The unit and top-level testbenches delay every output by 5.0 ns (4.0 ns of
pad and 1.0 ns of trace) and the read data by 1.0 ns, so the read window falls
on the same ``clk_sdram`` edge as on the board and both run with
``READ_DELAY = 8``.

Commands and refresh
--------------------

The controller closes every row after each record, so the command sequence of
a record does not depend on earlier traffic. Times are in 10 ns cycles from the
ACTIVE command.

.. table:: Command sequences

   ============= ====================================================== ========
   Operation     Commands                                               Cycles
   ============= ====================================================== ========
   write record  ACTIVE at 0, WRITE with BL 8 at 2, 10, 18, 26, 34,     45
                 last beat at 41, PRECHARGE at 43, idle at 44
   read record   ACTIVE at 0, READ with BL 8 at 2, 10, 18, 26, 34,      44
                 PRECHARGE at 42 (last beat at 44 with CL = 3), idle 43
   refresh       AUTO REFRESH at 0, idle until 7, then one idle cycle   9
   drop          one cycle to pop the record when the ring is full       2
   ============= ====================================================== ========

These meet the assumed tRCD (2 cycles, 20 ns), tRAS (43 cycles), tWR (2 cycles
after the last beat, 20 ns), tRP (2 cycles) and tRC (44 or more cycles).

The sequencer runs one of these operations at a time, so a record is never
written into a slot while it is being copied to a prefetch buffer. A copy frees
its slot when it starts, and its read data reach the buffer after the read
delay, while the next operation may already have begun.

A write is committed at cycle 43, when the record is counted in the ring and
popped from its capture FIFO. The commit takes the FIFO clear flag of cycle 42
and earlier through registers, so a clear that the SDRAM side first sees in
cycle 43 does not spoil the record, whose last word was read from the FIFO at
cycle 40. The sequencer reads the ring's full and empty flags from registers
one cycle behind the record count, which is safe because every operation
that changes the count ends with at least one cycle outside the idle state.

Power-up holds CKE low and DQM high for ``INIT_CYCLES`` = 20,000 cycles
(200 us), raises CKE 16 cycles before the end, then issues PRECHARGE ALL, eight
AUTO REFRESH commands 8 cycles apart, and LOAD MODE with burst length 8,
sequential bursts, programmed write bursts and CAS latency 3. A reset of the
SDRAM clock domain repeats the whole sequence and empties the ring. No refresh
is issued during the reset, which does no harm because the ring's contents are
given up anyway. The capture configuration registers (CAPTURE_CTRL, RATE_A and
RATE_B) have power-up values and no reset, so they keep their values through a
reset of this domain.

The refresh timer is loaded with ``REFRESH_CYCLES`` = 1,500 at every AUTO
REFRESH command and raises its request 1,502 cycles later. The request waits
for the operation in progress, at most a record write of 45 cycles that started
in that cycle, and one idle cycle follows it. Refreshes are therefore at most
1,548 cycles (15.48 us) apart, against the 15.625 us that 4,096 rows in 64 ms
(assumed) allow. The first periodic refresh follows the last initialization
refresh within 1,558 cycles, because the timer starts when initialization ends,
10 cycles after its last refresh.

Bandwidth
---------

Records are 40 words, so a write takes 45 cycles with 40 data cycles (89%
efficiency) and a read takes 44 cycles (91%). Refresh takes 9 of every 1,500
cycles (0.6%).

.. table:: Load at the specification's rates

   ===================== ================ ================= ==========
   Traffic               Rate             Cycles per second Share
   ===================== ================ ================= ==========
   capture writes        1,000,000 rec/s  45,000,000        45.0%
   host reads, 25 MB/s   156,250 rec/s    6,875,000         6.9%
   refresh               66,667 /s        600,000           0.6%
   total                                  52,475,000        52.5%
   ===================== ================ ================= ==========

The 185 MB/s of traffic thus takes 52.5% of the bus time. Written back to back,
the controller moves 2.22 million records a second (356 MB/s), which is above
the 280 MB/s that the specification counts as usable at 70% efficiency.
