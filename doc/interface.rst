Ports and registers
===================

You reach the analyzer through its quad-SPI target port, and every register is 32
bits wide at a fixed byte offset that both images keep. This document gives what
you see at the card's ports and registers.

Pins
----

.. table:: Port groups

   ============== ========= ============ =========================================
   Group          Pins      I/O standard Function
   ============== ========= ============ =========================================
   Link A         19 pairs  LVDS 2.5 V   18 data lanes and the 300 MHz clock,
                                         bank 6
   Link B         19 pairs  LVDS 2.5 V   the same, bank 3
   Oscillator     1         LVCMOS33     25 MHz reference
   SDRAM          56        LVCMOS33     32 DQ, 12 address, 2 bank, 4 DQM, CLK,
                                         CKE, CS_N, RAS_N, CAS_N, WE_N
   Quad-SPI       7         LVCMOS33     SCK, CS_N, IO0 to IO3, IRQ_N
   ============== ========= ============ =========================================

The balls, banks and sites are in the pin plan.

Quad-SPI protocol
-----------------

The port works in SPI mode 0 for everything you send. You drive IO0 to IO3 on
the falling edge of SCK and the target samples them on the rising edge. When the
target drives, it changes IO on the falling edge, and you must sample each
nibble on the next falling edge, one whole period after it changed, not on the
rising edge in between. Host controllers call this a delayed or half-clock
shifted sample point. It adds no clock, so every count below holds, and you
sample the last nibble of a read on the falling edge that ends its clock, before
CS_N rises. Every field is four bits a clock, most significant nibble first, on
IO3 (bit 3) to IO0 (bit 0). SCK may run up to 62.5 MHz.

The target starts to drive IO on the falling edge one clock before its first
nibble, which is the start of the second turnaround clock of a status read and
of the last wait clock of a read. You must have let go of IO by then.

A transaction begins when CS_N falls. The first two clocks carry the command
byte. CS_N high ends a transaction at any point and resets the target's command
state, so the next transaction always starts with a command.

.. table:: Commands

   ====== ================ ===================================================
   Code   Command          Clocks after the command
   ====== ================ ===================================================
   05     read status      2 turnaround, then the status byte (2 clocks),
                           repeated while CS_N stays low
   02     register write   8 address, then data words of 8 clocks each
   0C     register read    8 address, 24 wait, then data words of 8 clocks
                           each
   0D     capture read     8 address (ignored), 24 wait, then the head record
                           as 40 data words
   ====== ================ ===================================================

Addresses are 32-bit byte addresses and must be multiples of four. A burst adds
four to the address after every word. A burst address wraps from FFFFFFFC to 0.
Words after the 40th of a capture read are 00000000. A register write takes
effect when the word's last clock arrives, and a partial word at the end of a
transaction is discarded.

.. table:: Status byte

   ===== ==================================================================
   Bit   Meaning
   ===== ==================================================================
   7 4   always 1010, so that a floating bus reads as an error
   3     underrun: a read word was not ready at its first clock since the
         last status read
   2     capture record available
   1     error: an access since the last status read was refused or timed
         out
   0     ready: the register-bus domain is out of reset
   ===== ==================================================================

Reading the status clears bits 3 and 1 at the end of a transaction that sent at
least one whole status byte.

Wait clocks
~~~~~~~~~~~

A read has 24 wait clocks between the address and its first data word. The
target passes the request to the register-bus domain at the clock of the last
address nibble and looks for the first word 22 clocks later, 352 ns at
62.5 MHz. The request takes up to 60 ns to cross and 20 ns to issue, plus
40 ns behind a local read still in flight when CS_N was high for less than
two register-bus cycles. Publishing the word to the SCK side takes 20 ns. A
local register answers in 20 to 40 ns. A bridged window answers in its own
unit cycles (two synchronizer stages, the request, the unit's read and the
result ring) plus 100 ns in the register-bus domain (queue pointer,
synchronizer back, answer).

.. table:: First-word time of a register read, at most

   ================= =========== =========== ============= =============
   Window            Unit clock  Unit cycles Without a     With a read
                                             read in       in flight
                                             flight
   ================= =========== =========== ============= =============
   register bus      50 MHz      none        140 ns        180 ns
   counters A and B  93.75 MHz   6           264 ns        304 ns
   links A and B     50 MHz      5           300 ns        340 ns
   capture           100 MHz     7           270 ns        310 ns
   ================= =========== =========== ============= =============

A unit's read takes one cycle (links), two (counters) or three (capture) from
the request to the acknowledge. The SDRAM side registers the address before its
read multiplexer, which costs the capture window one SDRAM cycle and leaves it
42 ns to spare. The links' 340 ns leaves the least, 12 ns. The register-bus and
SDRAM clocks come from the 25 MHz oscillator, for which the specification gives
no tolerance, so these figures hold at the slowest clocks that it allows. A
slower SCK only lengthens the 22 clocks. Later words arrive every 8 clocks,
128 ns, and a bridged burst takes them from the bridge's read-ahead.

These times hold after writes too, in every window, the one just written
included. A write word leaves the register-bus domain within 100 ns of its
last clock, and its unit performs it within another 80 ns, while the
read request of the next transaction comes at least 210 ns after that clock
(half a clock, 50 ns of CS_N high, the 8 ns lead of CS_N and 9 clocks at
62.5 MHz). A read of a window therefore finds the writes before it done, and
returns the values that they wrote.

When a word is not ready at its first clock, the target sends FFFFFFFF and sets
the underrun bit. A read that a unit refuses or that times out returns 00000000
and sets the error bit when the failure is known in time, and FFFFFFFF with the
underrun bit otherwise.

While the register-bus domain is in reset, writes are discarded and the ready
bit is clear. A read whose data phase begins while the domain is in reset
returns 00000000. A read requested during the reset whose data phase begins
after it has ended was never served, and returns FFFFFFFF with the underrun bit.
After you write CONTROL bit 5, read the status byte until the ready bit is set
before the next access. The first access after that is served normally.

The sticky status bits of the SCK side clear at the first clock of the next
transaction. Keep CS_N high for at least 50 ns (two register-bus cycles)
between transactions, so that the register-bus side sees the end of each one.
A STREAM_CMD written while STREAM_STATUS is busy is discarded.

Writes
~~~~~~

The target queues each write word at its last clock, in a queue of eight
words, and the register-bus domain serves the queue in order, one word in at
most 60 ns. A bridged window (links, eye windows, counters, capture) takes a
word into a queue of four requests in its bridge and answers at once, and its
unit performs the requests of its queue in the order written. Words come every
128 ns at 62.5 MHz, so neither queue fills, however long the burst and however
many transactions follow one another with CS_N high for 50 ns. The histogram
edges of the upgrade image are written at once as well, and reach the tracker
with the next copy of their port's edges.

A word is refused only while the register-bus domain or the domain of its
window is in reset. The ready bit shows the first, and the error bit the
second. A unit's refusal comes back after the word has left the target, so a
status read right after the write can still show the bit clear. The bit is set
in a status read whose CS_N falls 0.25 µs or more after the word's last clock,
or 1.4 µs or more if the unit's clock has stopped. The link and eye windows are
served on the register-bus clock, and the counters on the system PLL that also
makes it, so only the capture window, on the memory PLL, has a unit clock that
could stop while the register bus runs. A unit without a clock never answers,
and its bridge gives up after 64 register-bus cycles (1.28 µs) in which nothing
arrived, ending every request that it holds. The requests stay in the bridge's
queue until the clock returns, so once four are there, every later word into
that bridge waits 1.28 µs for room and then fails on its own, and a word that
finds the target's queue of eight full is refused at once. A word behind seven
such words fails up to 8 × 1.28 µs + 0.1 µs = 10.3 µs after its last clock, but
the first of them has set the bit long before.

Read-ahead
~~~~~~~~~~

A register read that names a unit's window is served through a bridge into
that unit's clock. After the first word the bridge reads up to four words ahead
at the following offsets, so a burst needs one crossing for its first word only.
No register has a read side effect, so a word read ahead equals the word that a
single read would return at that point of the transaction.

A word read ahead serves only the transaction that fetched it. Every bridge
drops its read-ahead words and its expected offset when CS_N rises and on every
register write, so the first read of the next transaction always makes a new
request. A burst that reads SNAPSHOT-held counters therefore never mixes words
of two snapshots across transactions, and a read of a unit held in reset
returns the reset response, never words fetched before the reset.

Within one transaction the read-ahead continues across a window boundary. A
burst may start in any window and run through any number of boundaries, and
every word reads as a single read of its offset would. When a burst starts in
the last four words before a 64-byte boundary that begins a bridged window,
that window's bridge starts its read-ahead at the boundary together with the
burst's first word, because one crossing for its first word would come too
late. A window whose clock
domain is in reset returns the reset response (00000000 with the error bit, or
FFFFFFFF with the underrun bit when the refusal comes too late) for its own
words only, and the words of the windows before and after it in the same burst
are served normally.

Pin timing
~~~~~~~~~~

The target's paths to and from the pins are routed in the fabric, so their
delays come from the routed design. ``flow/io_budget.py`` prints the budget of
every full-device run, and ``flow/pnr.sh`` fails a run whose budget misses. The
figures below come from the shipping image of commit f74aea4, seed 1
(``runs/io-budget.md``). That netlist drives the output enable together with the
first nibble, and the figures are taken with ``--enable-lead 0``, so they also
cover the enable, a clock later than the current RTL needs it.

.. table:: What the host must do, at its own pins

   ===================================== =========================================
   Rule                                  Value
   ===================================== =========================================
   SCK                                   each clock is judged alone: its period
                                         at least 16 ns and its high time 45% to
                                         55% of that period, with no lowest
                                         frequency
   IO0 to IO3, when you drive them       change within 1.0 ns before to 2.0 ns
                                         after your falling edge of SCK
   CS_N falling                          at least 8 ns before the first rising
                                         edge of SCK
   Read sample point                     the falling edge after the one that
                                         launched the nibble
   Read window at that falling edge      valid from 4.35 ns before it to 7.45 ns
                                         after it
   CS_N rising                           after the last falling edge of SCK and
                                         your own hold time
   ===================================== =========================================

SCK has no lowest frequency, because the SCK side holds its state in
flip-flops between edges and nothing on the register-bus side waits for SCK
within a time.

The read window assumes 1.0 ns of board trace in each direction and a primary
clock network of 0.5 ns to 3.0 ns from the SCK input buffer to the target's
flip-flops, for which neither nextpnr nor the Trellis database has a figure.
With a host that needs 3.0 ns of setup and 1.0 ns of hold (assumed), the window
leaves 1.35 ns and 6.45 ns of margin, and the setup holds for a clock network of
up to 4.35 ns.

.. table:: Quad-SPI budget, shipping seed 1 of f74aea4, slow corner for setup
   and fast corner for hold

   ================================================ ======= ======== ========
   Check                                            Slack   Needed   Margin
   ================================================ ======= ======== ========
   read setup at the next falling edge (ns)         4.352   3.000    1.352
   read hold at the next falling edge (ns)          7.452   1.000    6.452
   IO setup at the target's rising edge (ns)        1.083   0.000    1.083
   IO hold at the target's rising edge (ns)         4.524   0.320    4.204
   CS_N lead before the first rising edge (ns)      8.000   4.093    3.907
   ================================================ ======= ======== ========

The read path is the SCK input buffer (1.055 ns, Trellis LVCMOS33), the clock
network (3.0 ns, assumed), the routed path from the falling-edge register to the
pin's buffer (2.810 ns for the enable of IO1, 2.474 ns for the data of IO3), the
output buffer (2.783 ns enabling, 2.433 ns driving) and 2.0 ns of board, 11.65 ns
in all. That leaves no room at the rising edge, which comes at most 8.8 ns after
the falling edge. Sampling on the rising edge would hold only up to an SCK of
30.7 MHz, where a capture read gives 13.9 MB/s against the 25 MB/s that the
host must be able to read. Sampling on the next falling edge keeps 62.5 MHz and
the 28.2 MB/s of a capture read.

On the input side the longest path runs from IO0 through four LUTs to a clock
enable of the SCK logic (4.617 ns, setup included), against the 7.2 ns low time
of SCK less the host's 2.0 ns launch, plus the 0.5 ns least clock network. On
seed 2 of the same commit that path is 5.829 ns and the IO setup misses by
0.129 ns, which is open. The interrupt output IRQ_N is a level from the
register-bus clock and has no budget.

Capture reads
~~~~~~~~~~~~~

A capture read always returns the oldest unread record from its first byte. The
record is consumed only when you read all 40 words in one transaction, or when
you write the capture release register. A shorter read leaves the record in
place, and the next capture read returns it again from its first byte. When no
record is available, the read returns 40 zero words, whose format byte 00 tells
you so. The SDRAM side keeps the next record in a second buffer, so a read that
follows a consumed record needs no SDRAM access within its wait clocks.

Register map
------------

All offsets are byte offsets. Undefined offsets read as zero and ignore writes,
and write-only registers read as zero. Counters of 64 bits are two words, the
low word at the lower offset.

Release 1.1 adds only SIGNATURES, at an offset that reads as zero in release
1.0, and every other register reads as in release 1.0, VERSION included. Host
software written for release 1.0 therefore runs unchanged, and software that
needs version 2 signatures checks bit 1 of SIGNATURES. Release 1.2 adds the
image identity (IMAGE, RELEASE, COMMIT), the SDRAM test and the link eye
measurement, each at an offset that no earlier image of either kind used, so
the histogram offsets stay undefined in the shipping image. Every register of
release 1.0 and 1.1 keeps its offset, width, access and reset value.

The tables below and the C header ``include/tpa_regs.h`` are generated by
``tools/regmap.py`` from ``doc/registers.yaml``. The header also gives each
register's reset value (``TPA_<name>_RESET``), its bit fields and, for each
image, a list of every register. A register without a reset value follows the
state of the design (status registers and counters), is written by the flow
(COMMIT), holds no defined value until you write it (the histogram edges) or is
write-only. ``make regmap`` fails when the tables or the header differ from the
source, when either image changes the offset, width, access or reset value of
a register in the fixed release 1.0 and 1.1 maps under ``tests/cases/regmap``,
or when a new register takes an offset that an earlier image of either kind
used.

General
~~~~~~~

.. regmap begin: General registers

.. table:: General registers

   ======= =============== ======= ============================================
   Offset  Name            Access  Contents
   ======= =============== ======= ============================================
   0x0000  ID              R       0x54504131
   0x0004  FEATURES        R       bit 0: latency histogram (upgrade image)
   0x0008  VERSION         R       register layout, major in bits 15 to 8,
                                   minor in bits 7 to 0, 0x0100
   0x000C  SIGNATURES      R       signature versions accepted: bit 0 version
                                   1, bit 1 version 2; 0x00000003
   0x0010  CONTROL         RW      bit 0 core reset, bit 1 tracker reset, bit 2
                                   SDRAM reset, bits 3 and 4 retrain link A and
                                   B (self-clearing), bit 5 register-bus reset
                                   (self-clearing, 16 cycles)
   0x0014  STATUS          R       bit 1 link A up, bit 0 link B up, bit 2
                                   system PLL lock, bit 3 memory PLL lock, bit
                                   6 core, bit 5 tracker and bit 4 SDRAM domain
                                   in reset, bit 8 clear-all sweep busy
   0x0018  IRQ_STATUS      RW1C    bit 0 capture available (set when a record
                                   becomes available while none was), bits 1
                                   and 2 link A and B changed state. To take
                                   every record, write 1 to bit 0 first, then
                                   read until status bit 2 clears.
   0x001C  IRQ_ENABLE      RW      same bits; IRQ_N is low while any enabled
                                   bit is set
   0x0020  SNAPSHOT        W       write 1: copy both ports' counters to their
                                   shadows at one instant
   0x0030  IMAGE           R       1 shipping image (the golden), 2 upgrade
                                   image (the primary)
   0x0034  RELEASE         R       release number, major in bits 15 to 8, minor
                                   in bits 7 to 0, 0x0102
   0x0038  COMMIT          R       first 32 bits of the source commit, the
                                   first hex digit of the commit hash in bits
                                   31 to 28
   0x0040  MEMTEST_CTRL    W       write 1 to bit 0: start the SDRAM test, to
                                   bit 1: abort it
   0x0044  MEMTEST_STATUS  R       bit 0 running, bit 1 done, bit 2 pass, bit 3
                                   aborted, bit 4 SDRAM side in test mode, bit
                                   5 start refused
   ======= =============== ======= ============================================

.. regmap end

Links
~~~~~

Link A at 0x0100, link B at 0x0140.

.. regmap begin: Link registers, offset from the link's base

.. table:: Link registers, offset from the link's base

   ======= =============== ======= ============================================
   Offset  Name            Access  Contents
   ======= =============== ======= ============================================
   0x00    LINK_STATE      R       bits 2 to 0 state (0 down, 1 word align, 2
                                   eye scan, 3 block lock, 4 deskew, 5 up, 6
                                   eye measurement), bits 31 to 16 link epoch
   0x04    LANE_LOCK       R       bit per lane: block lock held
   0x08    RETRAINS        R       training attempts after the first, one for
                                   each trigger, each restart of a failed
                                   attempt and each return of the clock
   0x0C    LOST_FRAMES     R       frames lost on the link
   0x10    CRC_ERRORS      R       blocks with a CRC error
   0x14    FRAMING_ERRORS  R       framing errors
   0x18    RETRAIN_TIME    R       word clocks of the last attempt, from its
                                   start to the up state
   0x1C    CORE_DROPS      R       frames dropped because the core domain was
                                   in reset
   0x20    LANE_TAP        R       five words (0x20 to 0x30): lane tap values,
                                   7 bits each in bytes, lane 0 in the low byte
                                   of 0x20
   ======= =============== ======= ============================================

.. regmap end

The link registers are kept in the register-bus domain from a continuous
copy of the link's status, so they answer while the link clock is stopped.
LINK_STATE then reads 0.

The eye measurement registers of link A are at 0x0180 and those of link B at
0x01C0. They are kept in the register-bus domain as well.

.. regmap begin: Eye measurement registers, offset from the eye base

.. table:: Eye measurement registers, offset from the eye base

   ======= ============ ======= ===============================================
   Offset  Name         Access  Contents
   ======= ============ ======= ===============================================
   0x00    EYE_CMD      W       bit 0 start, bit 1 abort
   0x04    EYE_LANE     RW      bits 4 to 0 lane to measure, 0 to 17
   0x08    EYE_DWELL    RW      blocks counted at each tap, 1 to 2^20, bits 20
                                to 0
   0x0C    EYE_STATUS   R       bit 0 running, bit 1 done, bit 2 aborted, bit 3
                                edges found, bits 14 to 8 tap being measured,
                                bit 15 sweep being run (0 trained alignment, 1
                                second)
   0x10    EYE_EDGES    R       bits 6 to 0 opening edge, bits 14 to 8 closing
                                edge (first and last error-free tap), bits 22
                                to 16 the same edge one UI over in the second
                                sweep, bit 24 set when that edge is the closing
                                edge, bit 31 edges found
   0x14    EYE_INDEX    RW      bits 6 to 0 tap and bit 7 sweep (0 trained, 1
                                second) whose count EYE_ERRORS shows
   0x18    EYE_ERRORS   R       blocks with a CRC error at the tap and sweep of
                                EYE_INDEX in the last measurement, saturating
   0x1C    EYE_FLOOR    R       blocks with a CRC error at the trained tap over
                                one dwell
   0x20    TRAIN_WIDTH  R       five words (0x20 to 0x30): eye width in taps
                                that training found for each lane, 7 bits in
                                bytes, lane 0 in the low byte of 0x20
   ======= ============ ======= ===============================================

.. regmap end

Port counters
~~~~~~~~~~~~~

Port A at 0x1000, port B at 0x1100. Each counter is 64 bits, at
``base + 8 × index``. You read the shadows, which the SNAPSHOT register loads
from both ports in the same core clock cycle.

.. regmap begin: Port counters

.. table:: Port counters

   ====== =====================================================================
   Index  Counter
   ====== =====================================================================
   0      frames
   1      bytes
   2      good
   3      link_error
   4      oversize
   5      undersize
   6      fcs_error
   7      no_signature
   8      fill_error
   9      checksum_error
   10     unknown_stream
   11     event_drops
   12     capture_requests
   13     capture_rate_drops
   14     capture_fifo_drops
   15     link_lost_frames, the increase of the link's LOST_FRAMES since the
          last core reset
   ====== =====================================================================

.. regmap end

Stream records
~~~~~~~~~~~~~~

.. regmap begin: Stream access registers

.. table:: Stream access registers

   ======= ============== ======= =============================================
   Offset  Name           Access  Contents
   ======= ============== ======= =============================================
   0x2000  STREAM_CMD     W       bits 31 to 28 operation (1 snapshot, 2
                                  read-and-clear, 3 clear-all), bit 16 port,
                                  bits 10 to 0 stream ID; other operation codes
                                  and other bits are ignored
   0x2004  STREAM_STATUS  R       bit 0 busy, bit 1 done, bit 2 error (tracker
                                  in reset or timeout); a failed operation sets
                                  done and error together
   0x2100  RECORD         R       32 words of the record that the last snapshot
                                  or read-and-clear returned
   ======= ============== ======= =============================================

.. regmap end

.. regmap begin: Record buffer, word offsets from 0x2100

.. table:: Record buffer, word offsets from 0x2100

   ======= ====================================================================
   Word    Contents
   ======= ====================================================================
   0, 1    frames, low word first
   2, 3    bytes, low word first
   4       lost
   5       duplicate
   6       reordered
   7       bits 15 to 0 late, bits 31 to 16 resyncs
   8       latency_error
   9       latency_min
   10      latency_max
   11, 12  latency_sum, low word first
   13      jitter
   14      highest
   15      window
   16      pending loss
   17      last_transit
   18      bits 15 to 0 epoch, bits 21 to 16 depth, bit 24 candidate_ok, bits
           31 to 28 generation
   19      candidate
   20      bit 0 record not empty
   21-23   reserved, zero
   24-31   histogram bins 0 to 7 (upgrade image), zero otherwise
   ======= ====================================================================

.. regmap end

An empty record reads as all zeros except latency_min, which reads FFFFFFFF.

Capture
~~~~~~~

.. regmap begin: Capture registers

.. table:: Capture registers

   ======= =================== ======= ========================================
   Offset  Name                Access  Contents
   ======= =================== ======= ========================================
   0x3000  CAPTURE_CTRL        RW      bits 8 to 0 class mask of port A (bit =
                                       class code), bits 24 to 16 of port B,
                                       bit 31 overwrite when full (else stop)
   0x3004  RATE_A              RW      port A limit, records per second; the
                                       whole written word is compared
   0x3008  RATE_B              RW      port B limit, records per second; the
                                       whole written word is compared
   0x3010  RING_COUNT          R       records in the ring
   0x3014  RING_DROPS          R       records dropped because the ring was
                                       full
   0x3018  RING_OVERWRITES     R       records overwritten
   0x301C  CAPTURE_RELEASE     W       write 1: consume the head record
   0x3040  MEMTEST_ROWS        RW      rows of each bank that the SDRAM test
                                       covers, 1 to 4,096, bits 12 to 0; the
                                       whole written word is compared
   0x3044  MEMTEST_FIRST_FAIL  R       byte address of the first failing word
                                       of the last test, valid when
                                       MEMTEST_ERRORS is not 0
   0x3048  MEMTEST_ERRORS      R       words that failed in the last test,
                                       saturating
   0x304C  MEMTEST_DROPS       R       capture records that arrived during the
                                       test and were dropped
   0x3050  MEMTEST_PROGRESS    R       bits 1 to 0 pattern being run, bit 2
                                       read phase, bits 27 to 4 word index
   0x3080  MEMTEST_DQ_ERRORS   R       32 words (0x3080 to 0x30FC), DQ0 first:
                                       words of the last test in which that DQ
                                       bit read wrong, 16 bits, saturating
   ======= =================== ======= ========================================

.. regmap end

Latency histogram
~~~~~~~~~~~~~~~~~

Port A's edges E1 to E7 at 0x4004 to 0x401C, port B's at 0x4044 to 0x405C, in
nanoseconds. In the shipping image these offsets read as zero.

Configuration flash and field update
------------------------------------

The management processor reaches the configuration flash over its own SPI
connection and drives PROGRAMN. The FPGA has no path from the quad-SPI port to
the flash, and its bank 8 configuration pins are unused after configuration.
Both connections are board assumptions until the board is drawn. The flash
map, its assumed size and erase block are in the specification.

Protecting the golden image
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The golden image (0x800000) and the jump page (0xFFFF00) lie in the upper half
of the flash. Set the flash's block-protect bits to protect that half when the
board is programmed, and never clear them in the field. The protection setting
is assumed to exist on the part that is chosen.

Reading the running image
~~~~~~~~~~~~~~~~~~~~~~~~~

Read IMAGE, RELEASE and COMMIT after every configuration. IMAGE is 2 when the
upgrade image (the primary) runs and 1 when the shipping image (the golden)
runs, and images before release 1.2 read 0. A fallback therefore shows as
IMAGE 1 with the shipping image's own RELEASE and COMMIT. COMMIT holds the
first eight hex digits of the commit that the bundle names.

Updating the primary image
~~~~~~~~~~~~~~~~~~~~~~~~~~

You may erase and write only the primary region, 0x000000 to 0x7FFFFF, in
whole 64 KB blocks. Never erase or write at or above 0x800000. Take the data
from ``tpa_flash.bin`` of the release bundle, from address 0 to the end of
the primary bitstream, padding included.

#. Read IMAGE, RELEASE and COMMIT and keep them.
#. Erase every 64 KB block from 0x000000 that the new primary covers.
#. Program the new data from address 0x000000.
#. Read the written range back and compare it byte for byte with the bundle.
   On a mismatch, erase and program again before you go on.
#. Pulse PROGRAMN low for at least the data sheet's minimum pulse width. The
   device reads the primary again from address 0, whichever image was running,
   because both images carry the next boot address 0x000000.
#. Wait for the configuration to finish. At the nominal master clocks the
   primary loads in about 0.12 s, and a fallback takes about 7.5 s more for
   the golden image.
#. Read IMAGE. With 2, check that COMMIT is the new commit.

When IMAGE reads 1 after the pulse, the golden image answered and the new
primary did not load. Leave the golden region alone. Read the primary region
back again and compare it with the bundle. If it differs, repeat the update
once. If it matches and the fallback repeats, the board cannot load the
primary (for example a flash with quad mode disabled, or traces that fail at
the primary's rate), and you report it while the shipping image keeps
running. A power cut at any step leaves the golden image and the jump page
untouched, so the card comes up in the shipping image.

Board runs
~~~~~~~~~~

The fallback runs in the device's configuration logic, which no simulation
exercises. These runs on a board must check it, each at power-up and after a
PROGRAMN pulse, and each must end with the IMAGE, RELEASE and COMMIT values
stated:

.. table:: Board runs of the fallback

   ====================================================== ===========================
   Primary region                                         Expected
   ====================================================== ===========================
   the bundle's image                                     IMAGE 2, the bundle's commit
   erased                                                 IMAGE 1
   cut: power removed while programming, at the start,    IMAGE 1
   about half way and near the end of the primary
   cut: power removed while erasing                       IMAGE 1
   corrupted: one byte of the frame data inverted         IMAGE 1
   corrupted: packed with another device's IDCODE         IMAGE 1
   the bundle's image, flash quad mode disabled           IMAGE 1
   IMAGE 1 running, the bundle's image written, PROGRAMN  IMAGE 2
   ====================================================== ===========================

The same runs measure both configuration times.
