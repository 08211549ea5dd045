Traffic analyzer specification
==============================

The analyzer receives two 10GbE ports, A and B, from the card's front-end devices
over two source-synchronous LVDS links. For every frame it finds the generator's
signature, checks the fill and the checksum, classifies the frame and updates one
of 2,048 stream records of its port. Errored frames of the classes you select are
captured to the SDR SDRAM. You read records, counters and captures through the
quad-SPI target port. Both images, shipping and upgrade, are built from one source
tree. The upgrade adds an eight-bin latency histogram to every stream record and
changes no pin, I/O standard, clock or register offset.

This document fixes the formats that cross unit boundaries and the rules that
verification checks. The register map and host protocol are in the interface
document.

Conventions
-----------

Every clock domain has its own active-high reset, asserted asynchronously and
released in step with its clock. Each unit's registers are reached through a
local register port in the unit's own clock: a one-cycle ``csr_req`` with
``csr_we``, ``csr_addr`` (byte offset in the unit's window) and ``csr_wdata``,
answered by a one-cycle ``csr_ack`` with ``csr_rdata`` one to four cycles later.
The register bus reaches these ports through bridges with a timeout.

Multi-byte fields are sent and stored most significant byte first. Bits in a
byte are numbered 7 (most significant) to 0. Byte lane *i* of a 16-byte word is
``data[8*i+7 : 8*i]``, and lane 0 holds the earliest byte of the stream. All
counters wrap modulo their width unless a rule says otherwise.

Link
----

Each link has 18 data lanes and one clock pair. The front end drives every pair
at 600 Mb/s, and the clock pair carries the 1010 pattern, so it is a 300 MHz
clock. The receiver's IDDR71B gearing delivers one seven-bit lane word per lane
per 85.714 MHz word clock. Bit 0 of a lane word is the earliest bit on the wire.

Every pair is LVDS at 2.5 V, received with the on-chip 100-ohm differential
termination. The edge clock's minimum pulse width at speed grade 7 is 1,524 ps
against a half period of 1,667 ps, so the duty cycle of the link clock at the
edge clock must stay within 46% to 54%. The front end drives the clock pair from
its own serializer, as it drives the data lanes, to hold that limit.

The skew between any two data lanes at the receiver's pins must stay within
19.1 UI (31.8 ns). The receiver accepts lanes whose word positions lie within
three words (21 UI) of each other, and the delay taps that centre each lane on
its own eye can move two lanes up to 1.90 UI further apart, which leaves 19.1 UI
at the pins (design notes, section Lane skew). Within that limit the link
trains at every phase of the word clock and at every sub-bit phase of each
lane. The word clock is divided from the
forwarded clock by a CLKDIVF, and its phase against that clock depends on the
edge at which the divider starts, which nothing in the design sets.

Above 19.1 UI training is not supported. Between 19.1 and 29.9 UI the outcome
depends on the word clock's phase and on the taps, and from 29.9 UI the link
never trains. A link that is refused for its skew stays down, restarts training
after every refusal and counts each restart in RETRAINS. The simulations
trained at every phase up to 21 UI, once only at the second attempt, at six of
seven phases at 22 UI and at none from 28 UI (run record "Lane skew and word
clock phase"). Their lanes' taps never differed by the full 1.90 UI, so these
figures do not widen the limit.

Block
~~~~~

A block is 16 consecutive words of every lane, 16 × 7 × 18 = 2,016 bits. Bits 0
and 1 of word 0 of every lane are the sync header. It is 01 (bit 0 = 0, bit 1 = 1)
when the block sequence number is even and 10 when it is odd, so a valid header
is never 00 or 11. The other 1,980 bits are the block payload.

The payload bits are taken in this serial order: word 0 to 15, within a word
lane 0 to 17, and within a lane word bit 0 to 6, skipping the two header bits of
word 0. Word 0 thus contributes 90 payload bits and every other word 126.

.. table:: Block payload, in serial bit order

   ============ ======= ==================================================
   Bits         Width   Field
   ============ ======= ==================================================
   0 to 7       8       frame pointer
   8 to 23      16      block sequence number
   24 to 27     4       reserved, zero
   28 to 1,947  1,920   240 payload bytes, each most significant bit first
   1,948 to     32      CRC-32, most significant bit first
   1,979
   ============ ======= ==================================================

The frame pointer is the offset (0 to 239) of the first byte of the first frame
header that begins in the block's payload, or 255 when none begins there. The
block sequence number increments by one per block and wraps.

The CRC is the Ethernet polynomial 0x04C11DB7, computed over payload bits 0 to
1,947 in serial order with the register preset to all ones, no reflection, and
the result inverted. The receiver checks it after descrambling. A block whose
CRC is good is used whatever its sync headers. Invalid headers count only
toward lost lock.

Scrambling
~~~~~~~~~~

The 1,980 payload bits of every block are scrambled, in serial order and
continuing from block to block, by the self-synchronizing scrambler
1 + x^39 + x^58. The sent bit is ``s[n] = d[n] ^ s[n-39] ^ s[n-58]`` and the
receiver recovers ``d[n] = s[n] ^ s[n-39] ^ s[n-58]`` from the deskewed line bits.
Sync headers are not scrambled. The scrambler keeps a quiet line from repeating
the same bits at every block, so a lane that slips one bit sees invalid headers
within a few blocks instead of a stable false header. Note that the block
sequence number changes every block, so the scrambler state is never left at zero.

Frames on the link
~~~~~~~~~~~~~~~~~~

The 240-byte block payloads form one byte stream. Frames are sent in it, each
after a 16-byte frame header. Between frames the front end sends idle bytes,
which are always 00. The first byte of a frame header is never 00, so after a
frame's last byte the receiver skips 00 bytes and takes the next non-zero byte as
the start of a header.

.. table:: Frame header

   ======= ================================================================
   Bytes   Field
   ======= ================================================================
   0       marker, A5
   1       flags: bit 0 FCS error, bit 1 front-end error (frame truncated
           or damaged by the front end), bits 7 to 2 zero
   2, 3    frame length in bytes, FCS included, 1 to 16,383 (bits 15 and 14
           zero)
   4 to 7  link frame sequence number, one more than the previous frame's
   8 to 15 receive timestamp, nanoseconds
   ======= ================================================================

A non-zero byte other than A5 where a header must begin, or a header with a zero
or out-of-range length, is a framing error. The receiver then ends any open frame
with a link error and waits for the next block with a valid frame pointer.

Overhead and capacity
~~~~~~~~~~~~~~~~~~~~~

The block overhead is (2,016 − 1,920) / 2,016 = 4.76%, within the 7% limit. The
payload capacity is 240 B × 85.714 MHz / 16 = 1,285.7 MB/s. A frame of L bytes
needs L + 16 bytes of link payload and arrives every (L + 20) bytes of line time
at 1.25 GB/s, so the demand is 1.25 GB/s × (L + 16) / (L + 20). The demand falls
as L shrinks, so it is largest at 9,600 bytes.

.. table:: Link demand against capacity

   ============ ============== ============ ===========
   Frame bytes  Frames per s   Demand MB/s  Margin
   ============ ============== ============ ===========
   64           14,880,952     1,190.5      7.4%
   128          8,445,946      1,216.2      5.4%
   512          2,349,624      1,240.6      3.5%
   1,518        812,744        1,246.7      3.0%
   9,600        129,938        1,249.5      2.8%
   ============ ============== ============ ===========

The smallest margin, 2.8%, is far above the 200 ppm by which the link clock and
the line clock may differ.

Training and retraining
~~~~~~~~~~~~~~~~~~~~~~~

Training runs on the live block stream, so the front end needs no training
pattern. The receiver aligns each lane's words with ALIGNWD bit slips, finds its
block boundary from the sync headers, centres each lane's sampling point by
scanning the DELAYF taps for the widest error-free window on the sync headers,
and deskews the lanes by up to three words against each other. Lock needs 64
consecutive blocks with valid headers on every lane and equal headers across the
lanes.

Each lane looks for its word boundary at DELAYF taps 64, 48, 80 and 32 in turn,
6,144 word clocks at each, and then at 64 again. A lane has found its boundary
after 16 good sync headers in a row, and it keeps that tap while the other
lanes move on to the next one. Modulo one UI the four taps lie at most 18.7
taps (467 ps) apart, so every eye wider than that holds one of them, and the
link trains at every sub-bit phase of every lane. The eye scan dwells 80 word
clocks on each tap and accepts an eye of at least 8 taps.

A training attempt that has not reached the up state (lock and deskew) after
40,000 word clocks (467 us) starts again, so one timed-out attempt and a good
one end within the 1 ms limit. One attempt lasts at least 12,901 word clocks
(150.5 us) as RETRAIN_TIME counts it, so a good attempt after two timed-out
ones ends beyond the limit.

Retraining starts when the word clock stops (seen by a monitor in the 25 MHz
domain), when any lane loses lock (16 invalid headers within a fixed window of 64
blocks), or
after 32 consecutive blocks with CRC errors. It resets the link receiver and the
frame unpacker, reruns training, and resumes at the first frame header that a
good block's pointer gives. Retraining must end within 1 ms of the trigger, or
of the clock's return when the clock was lost.

The receiver comes up part way into a block (block k, at word 3 in the current
design), and it passes words on only from word 0 of the next block. The link
therefore resumes at the first frame header of the first block that starts
after the receiver is up (block k + 1). A frame whose header lies in block k is
lost, like the frames sent while the link was down, and the gap it leaves in
the link frame sequence is counted in LOST_FRAMES.

A framing error ends any open frame with a link error, and the receiver resumes
at the next good block's frame pointer. The resume advances the link epoch, as
a dropped block does, so frames lost to it are not counted as lost by the
device under test.

A block with a CRC error is dropped. An open frame is ended with a link error
at the last byte before the bad block, and the receiver resumes at the next good
block's frame pointer. A frame is open from its first byte, so a frame whose
header ends where the bad block begins is lost and counted in LOST_FRAMES.

Link epoch and lost frames
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has a 16-bit link epoch, which travels with every frame. It advances by
one at every entry to the up state, the first after power-up included, so the
first frames carry epoch 1, and at each block dropped for a CRC error. The
receiver counts the gap between consecutive link frame sequence numbers as
frames lost on the link, when the gap is forward and below 2^31.

After a loss of framing the receiver resumes only where a good block's frame
pointer says, and the first non-zero byte must sit exactly there.

Core stream
-----------

The frame unpacker removes idle bytes and frame headers by marking them invalid.
Every frame byte stays on the byte lane it had on the link. Because the header is
exactly 16 bytes long, a frame's first byte is one word after its header's first
byte and on the same lane, and the header fills the lanes between the end of one
frame and the start of the next. A core word therefore holds bytes of one frame
at most. At 64 bytes a frame and its header take five words, so the core needs
no compaction to keep up, because it carries 1,500 MB/s against at most
1,285.7 MB/s from the link.

.. table:: Core word (``tpa_pkg::core_word_t``)

   ============== ====== ======================================================
   Field          Bits   Meaning
   ============== ====== ======================================================
   valid          1      the word holds at least one frame byte, or ends a frame
   data           128    byte lanes 0 to 15
   byte_valid     16     lanes that hold bytes of the frame
   sof            1      the frame's first byte is in this word
   sof_lane       4      its lane
   eof            1      the frame's last byte is in this word
   eof_lane       4      its lane
   link_error     1      with eof: the frame was cut by a link loss, a bad
                         block or a framing error
   meta           128    valid with sof: header fields and epoch
   ============== ====== ======================================================

A frame cut by a link error may end in a word with no frame byte (valid and eof
set, byte_valid zero).

.. table:: Frame metadata (``tpa_pkg::frame_meta_t``)

   ============== ====== =================================
   Field          Bits   Meaning
   ============== ====== =================================
   length         14     header frame length
   fcs_error      1      header flag bit 0
   fe_error       1      header flag bit 1
   link_seq       32     link frame sequence number
   rx_time        64     receive timestamp, ns
   epoch          16     link epoch
   ============== ====== =================================

Generator payload
-----------------

Signature
~~~~~~~~~

The signature is 16 bytes and may start at any byte offset of the frame.

.. table:: Signature, version 1

   ======== ================================================
   Bytes    Field
   ======== ================================================
   0 to 3   magic, 7A5C1E01
   4, 5     stream ID
   6 to 9   sequence number
   10 to 13 transmit time, low 32 bits of nanoseconds
   14, 15   fill length F in bytes, even
   ======== ================================================

The F fill bytes follow the signature, then the two-byte checksum. Bytes between
the checksum and the FCS are padding that the device under test may add, and are
ignored.

Version 2 carries a 36-bit transmit time, so that latencies up to the record's
32-bit range can be measured. It keeps the length of version 1, because the
16 signature bytes and the checksum exactly fill a 64-byte Ethernet, IPv4 and
UDP frame.

.. table:: Signature, version 2

   ======== ================================================
   Bytes    Field
   ======== ================================================
   0 to 3   magic, 7A5C1E02
   4, 5     bits 15 to 12: transmit time bits 35 to 32,
            bits 11 to 0: stream ID
   6 to 9   sequence number
   10 to 13 transmit time bits 31 to 0, nanoseconds
   14, 15   fill length F in bytes, even
   ======== ================================================

The differences from version 1 have these reasons:

* The magic differs only in its last byte, so the locator matches the first
  three bytes once for both versions.
* The four high transmit-time bits take the top of the stream ID field. A port
  keeps 2,048 records, so 12 bits of stream ID still tell a known stream from an
  unknown one, and no other field has spare bits.
* The sequence number, the low transmit time and the fill length stay at their
  version 1 positions, so the acceptance test of every candidate and the
  checksum are the same for both versions and only the selected signature's
  fields are read differently.
* The fill seed is formed from bytes 4 and 5 as sent, whatever the version, so
  for version 2 seed bits 29 and 28 take transmit-time bits 33 and 32. This
  keeps one seed rule and no version multiplexer in front of the PRBS rewind.

A transmit time of 36 bits wraps after 68.7 s, so the latency of a version 2
frame is valid from 0 to 2^32 − 2 ns (4.29 s), the range of the record's latency
fields, where version 1 is valid up to 2^31 − 1 ns (2.15 s).

Both versions are accepted in both images, in any mix. The fill, the checksum,
the acceptance rule and the frame classes are the same for both. The stream ID
of a version 2 signature is its 12-bit field, so IDs from 2,048 to 4,095 are
unknown streams.

Fill
~~~~

The fill is the output of the PRBS31 generator 1 + x^28 + x^31 in Fibonacci form
with state ``s[30:0]``: each step outputs ``s[30]`` and shifts in
``s[30] ^ s[27]`` at bit 0. The first output bit is bit 7 of fill byte 0, and
bits follow most significant first. The state at the first fill bit is

``seed = {1'b1, stream_id[13:0] ^ seq[29:16], seq[15:0]}``

which is never zero, so every frame can be checked alone.

Checksum
~~~~~~~~

The checksum is the ones' complement of the 16-bit ones' complement sum of the
signature and the fill, taken as big-endian 16-bit words from the signature's
first byte. The checksum field follows the fill at an even distance from the
signature, so the ones' complement sum of signature, fill and checksum together is
FFFF for a good frame.

Locating the signature
~~~~~~~~~~~~~~~~~~~~~~

A candidate is any frame offset *p* at which the four bytes match the magic of
either version. It is accepted when its fill length F is even,
``p + 16 + F + 2 <= length − 4``, so that signature, fill and checksum lie ahead of
the FCS, and no other candidate begins at *p* + 4 to *p* + 12, that is, no
other magic lies wholly inside its 16 bytes. The locator takes the lowest
accepted candidate, whatever its version, so a version 1 candidate ahead of a
version 2 signature wins when it is accepted, and one that is rejected is
passed over. Candidates at higher offsets, including any inside the fill, are
not examined. A frame with no accepted candidate has no signature. The inner
candidate that rejects an outer one need not be accepted itself.

The inner-magic rule keeps a header field that holds a magic from taking the
place of the signature behind it. A candidate 12 bytes ahead of a version 2
signature reads the magic's last two bytes, 1E02 (7,682), as its fill length,
which is even. Without the rule, a header field at that place holding either
magic would be accepted in every frame long enough to fit that fill, which with
Ethernet, IPv4 and UDP is the IPv4 destination 122.92.30.1 or 122.92.30.2 and
frames of 7,734 bytes or more, and every such frame would be a fill error.
Candidates 4 to 11 bytes ahead read their fill length from the signature's
stream ID, sequence number or transmit time, which fits for long runs of frames
too (a sequence number below 65,536 gives a fill length of 0 at 8 bytes ahead).
The rule has its own cost. A signature whose stream ID, sequence number and
transmit time hold a magic at bytes 4 to 15 is itself passed over, and the
frame takes the inner candidate when that is accepted, or has no signature.
With random fields this happens to about one frame in 2.4 × 10^8 (nine places,
two magics), and for a stream exactly at the sequence numbers 7A5C1E01 and
7A5C1E02.

A stream's record does not depend on the version. Frames of both versions with
one stream ID update one record, in one sequence space, and each frame's
latency follows the rule of its own version.

A chance match needs 32 random bits to equal one of the two magics and then a fill length that
fits, so it is rare in practice. Its rate is derived in the design notes. A
chance match ahead of the true signature is almost always reported as a
checksum or fill error. With no fill, its checksum test passes by chance once in
65,535, and the frame then counts as good for a false stream.

Minimum frames
~~~~~~~~~~~~~~

Signature and checksum take 18 bytes. With Ethernet, IPv4 and UDP headers a
frame of 14 + 20 + 8 + 18 + 4 = 64 bytes carries them with no fill. The minimum
is 68 bytes with a VLAN tag and 84 bytes with IPv6 and UDP.

Frame classes
-------------

The error classifier gives each frame exactly one class, the first in this table
that applies.

.. table:: Frame classes (``tpa_pkg::frame_class_t``)

   ====== ================ ====================================================
   Code   Class            Condition
   ====== ================ ====================================================
   1      link_error       the frame was cut by a link error
   2      oversize         length above 9,600 bytes
   3      undersize        length below 64 bytes
   4      fcs_error        header FCS error or front-end error flag
   5      no_signature     no accepted signature candidate
   6      fill_error       a fill byte differs from the PRBS
   7      checksum_error   the ones' complement sum is not FFFF
   8      unknown_stream   stream ID 2,048 or above
   0      good             none of the above
   ====== ================ ====================================================

Only good frames update stream records. Every class has its own port counter. A
register selects the classes that are captured. The frames and bytes counters
count every frame result, the bytes by the frame length of the link header. A
frame cut by a link error is classified from the bytes that arrived.

Frame result
------------

At the end of every frame the core path gives one frame result
(``tpa_pkg::frame_result_t``) to the port counters and the capture engine, in
frame order: class, whether a signature was found and at which frame offset,
stream ID, sequence, transmit time, signature version, and the frame metadata.
Its fields are those of the table above and of the signature, with the transmit
time widened to 36 bits. With no signature, the offset, stream ID, sequence,
transmit time and version are zero. The version is one bit, set for version 2
and valid only with a found signature, and the transmit time's bits 35 to 32
are bits 7 to 4 of signature byte 4 for version 2 and zero for version 1.

The result is valid exactly 21 core cycles after the cycle that presents the
frame's last word. A start word that arrives while a frame is still open ends
that frame as a link error, 20 cycles after the start word, so every start gives
exactly one result. Words that belong to no open frame and carry no start are
ignored. A signature in a frame cut by a link error is accepted only when all of
its 16 bytes arrived.

Track event
-----------

One event per good frame crosses from the core clock to the tracker clock.
The event is registered in the cycle after the frame result and written into
the port's event FIFO at the next edge, or dropped and counted when the FIFO
is full at that edge.

.. table:: Track event (``tpa_pkg::track_event_t``)

   ========= ====== ==============================================
   Field     Bits   Meaning
   ========= ====== ==============================================
   stream    11     stream ID
   seq       32     sequence number
   latency   32     latency in ns, valid when latency_bad is clear
   bad       1      latency_bad: negative or out of range
   length    14     frame length
   epoch     16     link epoch of the frame
   ========= ====== ==============================================

The core computes the latency from the receive timestamp by the frame's version.

.. table:: Latency of the two versions

   ======= ================================== ==================================
   Version Difference                         latency_bad set when
   ======= ================================== ==================================
   1       ``D = rx_time[31:0] − tx_time``,   bit 31 of D is set
           modulo 2^32
   2       ``D = rx_time[35:0] − tx_time``,   bit 35 of D is set (negative), or
           modulo 2^36                        ``D >= 2^32 − 1`` (beyond the record)
   ======= ================================== ==================================

The latency field is ``D[31:0]``. For version 1 this is the event of release 1.0,
in which a latency of 2^31 or above counted as negative.

Stream records
--------------

Each port keeps 2,048 stream records in block RAM, one per stream ID.

.. table:: Stream record (``tpa_pkg::stream_record_t``)

   ============== ====== ==================================================
   Field          Bits   Meaning
   ============== ====== ==================================================
   frames         40     good frames
   bytes          48     their bytes, FCS included
   lost           32     sequences counted as lost
   duplicate      32     duplicate frames
   reordered      32     frames that arrived after a higher sequence
   late           16     frames behind the window, saturating
   resyncs        16     resynchronizations, saturating
   latency_error  16     frames with negative latency, saturating
   latency_min    32     minimum latency, ns
   latency_max    32     maximum latency, ns
   latency_sum    56     sum of latencies, ns
   jitter         32     jitter estimate, ns with 4 fraction bits
   highest        32     highest sequence of the current run
   window         32     received window, bit i for ``highest − i``
   depth          6      window positions that belong to the run, 1 to 32
   last_transit   32     latency of the previous frame with valid latency
   epoch          16     link epoch of the last update
   candidate      32     sequence that would confirm a backward resync
   candidate_ok   1      candidate is valid
   generation     4      clear generation of the record
   ============== ====== ==================================================

The record is 539 bits, and an empty flag takes the 540th bit of the 60 block
RAMs of 2,048 × 9 bits per port. A record whose generation differs from the
port's current clear generation, or whose empty flag is set, is empty. A
read-and-clear, a tracker reset's wipe and the sweep of an old record set the
flag, and every event clears it, so a frames count that wraps after 2^40 frames
leaves the record in use.

Update rules
~~~~~~~~~~~~

Every good frame adds one to frames and its length to bytes. The other fields
change as follows, in order.

Latency
   Latency is the event's latency field. An event with latency_bad set adds one
   to latency_error and changes no other latency field. Otherwise it
   updates latency_min, latency_max and latency_sum. When the record already has a
   last_transit (latency_min is not FFFFFFFF), the transit difference ``D = latency − last_transit`` (signed,
   33 bits, since both may reach 2^32 − 2 with version 2) updates the jitter by
   ``jitter += min(|D|, 2^28 − 1) − (jitter >> 4)``, so jitter holds 16 times
   the RFC 3550 estimate. The latency then becomes last_transit.

First frame
   On an empty record every field starts from zero, except latency_min from
   FFFFFFFF, and the frame starts a run: highest is its sequence, window is all
   ones, depth is 1, candidate_ok is clear, generation is the current one, and
   the epoch is copied.

Epoch change
   An event whose epoch differs from the record's ends the run. The zero bits of
   the window (pending losses) are added to lost, resyncs increases by one, and a
   new run starts at the event's sequence as for a first frame. last_transit is
   kept.

Sequence, same epoch
   Let ``d = seq − highest`` modulo 2^32, read as a signed 32-bit number.

   * ``d > 0``: the window moves forward by d. Every zero bit that leaves the
     window, and every sequence between the old highest and seq that is already
     outside the new window (``max(0, d − 32)`` of them), is added to lost. The
     new window is the old one shifted up by d with bit 0 set, and depth becomes
     ``min(32, depth + d)``. candidate_ok is cleared.
   * ``d = 0``: duplicate.
   * ``−32 < d < 0`` and ``−d < depth``: position ``i = −d``. A set bit counts a
     duplicate. A clear bit counts a reordered frame and is set.
   * ``−32 < d < 0`` and ``−d >= depth``: the frame precedes the run's first
     frame. It counts as reordered, bits depth to i − 1 are cleared (they are now
     missing), bit i is set, and depth becomes i + 1.
   * ``d <= −32``: the frame is behind the window. If candidate_ok is set and seq
     equals candidate, the stream has restarted. Pending losses are added to
     lost, resyncs increases by one, and a new run starts at seq with window all
     ones and depth 2. Otherwise late increases by one, candidate becomes
     seq + 1 and candidate_ok is set. Nothing else changes.

   Only the last case sets candidate_ok, and every other frame clears it,
   including one equal to the candidate that falls inside the window.

Positions at or above depth hold ones, so sequences from before a run are never
counted as lost. A forward jump of any size within one epoch is counted in full as
lost, so a 50 ms outage of a stream at 14.88 Mpps adds 744,000. The lost field
never decreases.

Pending loss
~~~~~~~~~~~~

The number of zero bits in the window is the stream's pending loss: sequences
still missing that may yet arrive. Every host read of a record returns it, and
``lost + pending`` is the loss of a stream that has stopped. Pending losses are
added to lost when a run ends.

Host operations
~~~~~~~~~~~~~~~

Snapshot reads, read-and-clear and clear-all enter the tracker pipeline in order
with events. One host operation is in flight at a time. A STREAM_CMD write with
operation code 0 or 4 to 15 is ignored, and STREAM_STATUS and RECORD keep their
values. A clear-all leaves RECORD unchanged. A snapshot returns the record as
the events before it left it. A
read-and-clear returns the same and leaves the record empty. Clear-all advances
the port's 4-bit clear generation in one pipeline slot, so every record reads as
empty from the next slot on. A background sweep then rewrites every record of an
old generation. A further clear-all waits until the sweep has finished, so a
generation value is never reused while a record still carries it. Snapshots and
read-and-clear are still served during a sweep. The sweep takes the slot after
every other operation, so host operations and stalls cannot starve it, and it
takes at most 3 cycles a record (81.9 us for 2,048 records).

A tracker reset sets the clear generation to 0 and then writes all 2,048
records of its port as empty, which takes 2,048 cycles (27.3 us). Meanwhile the
tracker takes no event and no host operation, and events wait in the event FIFO
or are dropped and counted when it is full. At line rate about 406 events
arrive per port during the wipe, and the event FIFO holds 18, so most events of
the first 27.3 us after a tracker reset are dropped and counted as event_drops.

Stream operations across clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream operation crosses from the register bus to the port's tracker through
a four-phase handshake on levels. The register side holds the operation and the
stream while its request is high. The tracker side takes the request, runs it in
one pipeline slot, writes the reply register and raises its acknowledge. The
register side copies the reply, lowers its request, and waits for the
acknowledge to fall before it takes another command. The protocol model in the
models guide fixed these rules:

* After a reset of either side, the tracker side waits until it has seen the
  request low before it takes a request, so a request is never taken twice.
* A reset of the register bus resets the tracker side of the handshake too.
* The register side ends an access only by its timeout, and STREAM_STATUS stays
  busy until the handshake has closed. Poll for busy clear, not for done.
* The timeout, 65,536 register-bus cycles (1.31 ms), is longer than the
  longest answer of a running tracker, a clear-all that waits for the previous
  sweep (at most 6,144 tracker cycles, 81.9 us), so it fires only when the tracker is in reset.
* A command written while the tracker side is not ready ends at once with the
  error bit.

A tracker reset loses the events and the operation in flight. A register-bus
reset drops an operation that the tracker has not taken yet, such as a
clear-all waiting for a sweep. A read-and-clear whose reply is lost to a reset
of either domain loses its counts.

Capture
-------

Capture record
~~~~~~~~~~~~~~

A capture record is 160 bytes: a 32-byte header and the first 128 bytes of the
frame, zero-filled after the frame's end.

.. table:: Capture header

   ========= ==================================================
   Bytes     Field
   ========= ==================================================
   0         format, CA
   1         port, 0 for A and 1 for B
   2         frame class code
   3         flags: bit 0 FCS error, bit 1 front-end error,
             bit 2 signature found, bit 3 signature version 2
   4, 5      frame length
   6, 7      link epoch
   8 to 15   receive timestamp
   16 to 19  link frame sequence number
   20, 21    stream ID, FFFF when no signature was found
   22, 23    signature offset in the frame, FFFF when none
   24 to 27  signature sequence number, zero when none
   28 to 31  capture sequence number: the number of earlier capture
             requests of the port since the last core reset, so
             dropped records leave gaps
   ========= ==================================================

Capture path
~~~~~~~~~~~~

Each port's capture engine takes frames of the selected classes and passes the
records through a token-bucket limiter, whose rate you set per port. The two
limits together must not exceed 1,000,000 records a second. Records that the
limiter refuses, and records that find the capture FIFO full, are dropped and
counted. Frames are never dropped.

The token bucket of a port holds 8 records and is empty after a reset and after
a write of the port's rate, so the first record is taken one record interval
(1 s divided by the rate) later. A write of RATE_A or RATE_B stores the smaller
of the value written and 1,000,000 less the other port's rate, and the register
reads back the rate in effect. A rate of 0 captures nothing. CAPTURE_CTRL and
both rates are kept in the SDRAM domain, start at 0 at power-up and are kept
through every reset.

Each port's capture engine queues up to 8 capture jobs behind the one being
copied. It keeps the first 128 bytes of each frame in a frame store of 512 core
words, in which a frame takes only the words that it fills. Every record that
the limiter passes reaches the capture FIFO, at any frame size and on both ports
at once, provided the FIFO has room. A burst of 8 errored 64-byte frames at
14.88 Mpps on both ports with full buckets therefore puts 16 records in the ring
and counts no FIFO drop. Each port's capture FIFO holds 8 records. A record that
the limiter passes is dropped and counted as a FIFO drop when the job queue is
full, when the FIFO is being cleared after a reset of either clock domain, or
when the FIFO stays full so long that the frame leaves the store before its copy
ends.

Capture record words are sent most significant byte first (byte 0 in bits 31
to 24).

Ring
~~~~

Records are written to a ring in the SDRAM. Each 2,048-byte row holds 12 records,
so a record never crosses a row. The 4 banks × 4,096 rows hold 196,608 slots.
When the ring is full, a register selects whether new records are dropped and
counted, or overwrite the oldest record, which is then counted as overwritten.
The host reads records oldest first through the quad-SPI capture read, which is
described in the interface document.

The capture ring model in the models guide fixed these rules:

* When a record write and a copy to a free prefetch buffer both wait, the
  SDRAM side takes the one that did not go last, so neither waits behind more
  than one of the other. A due refresh goes ahead of both.
* A record is in the ring only after its last word is written to the SDRAM.
* A record leaves its SDRAM slot when its copy to a prefetch buffer starts.
  The SDRAM side writes or copies one whole record at a time, so a record being
  copied or in a prefetch buffer is never overwritten. In overwrite mode a full
  ring replaces the oldest record still in the SDRAM.
* A record is available to the host once it is in the head prefetch buffer as
  the SCK side sees it.
* A capture read of all 40 words consumes the record at the last clock of its
  last word. A write of CAPTURE_RELEASE is taken in the SCK domain at the last
  clock of its data word, and does nothing when the SCK side sees no record
  available. Both change one consume toggle, which the SDRAM side takes within
  three of its cycles before it frees the head buffer. The same write reaching
  the capture register port does nothing. CS_N high does not consume a record.
* RING_COUNT counts the records in the SDRAM, in the prefetch buffers and in a
  copy in progress, including a consumed buffer not yet freed, so it reads at
  most 196,610.
* A reset of the SDRAM domain empties the ring and the buffers and keeps
  CAPTURE_CTRL, RATE_A and RATE_B. Meanwhile the capture engines go on and count
  the records they cannot pass as FIFO drops. A core reset keeps the capture
  configuration and empties the token buckets.

Upgrade: latency histogram
--------------------------

The upgrade image keeps eight latency bins per stream. Seven edges per port,
E1 to E7, are set by registers. A frame with valid latency *t* (an event
without latency_bad) adds one to bin *k*, where *k* is the number of edges at or
below *t*, edges and latency compared as unsigned 32-bit numbers. With increasing edges
(E1 < E2 < ... < E7) this is bin 0 below E1, bin *k* from Ek up to Ek+1, and
bin 7 from E7 up. Edges in any other order still give a bin from 0 to 7. Each bin is a 27-bit counter, so the eight bins take 24 block RAMs of
2,048 × 9 bits per port. Bins follow the record's clear generation and are
returned with every record read. In the shipping image the histogram registers
read as zero.

Configuration and identity
--------------------------

Configuration flash
~~~~~~~~~~~~~~~~~~~

The device configures itself in master SPI mode from the flash on bank 8. The
flash is taken to be 128 Mbit (16,777,216 bytes) with quad read, and its
erase block to be 64 KB. These figures are assumed until the board's flash
part is named. The flash holds two bitstreams: the upgrade image as the
primary and the shipping image as the golden.

The layout is the one that ecpmulti writes for a primary with a golden image
(``--golden`` and ``--goldenaddr``). The primary starts at address 0, each
bitstream follows 256 bytes of 0xFF at the start of its region, and the last
page of the flash holds a jump to the golden image. ``flow/flash.py`` writes
this layout from the two routed bitstreams as ecppack packed them. It does not
call ecpmulti, because the installed ecpmulti repacks every input with the
multiboot flag alone, which drops the primary's SPI mode command, and it
accepts ``--golden`` only together with a third bitstream.

.. table:: Flash map (128 Mbit flash, assumed)

   ========== ============== ============================================ =========
   Address    Size (bytes)   Content                                      Next boot
   ========== ============== ============================================ =========
   0x000000   256            0xFF
   0x000100   2,349,605      upgrade image (primary): quad read, master   0x000000
                             clock 38.8 MHz, uncompressed
   0x23DB25   6,038,747      erased, the rest of the primary region
   0x800000   256            0xFF
   0x800100   2,238,341      shipping image (golden): single-bit fast     0x000000
                             read, master clock 2.4 MHz, uncompressed
   0xA22885   6,149,755      erased
   0xFFFF00   58             jump to 0x800000, read with command 0x03
   0xFFFF3A   198            erased, beyond the end of the image file
   ========== ============== ============================================ =========

The bitstream sizes are those of the release build. Every bitstream holds
13,294 configuration frames with their commands (1,927,729 bytes with the SPI
mode command) and 2,318 bytes for each block RAM, because nextpnr writes the
contents of every DP16KD. The largest uncompressed bitstream of the LFE5U-85F,
with all 208 block RAMs, is 2,409,873 bytes. With its 256 bytes of padding it
fits the 8,388,608-byte primary region with 5,978,479 bytes to spare, so
neither image is compressed.

The primary region (0x000000 to 0x7FFFFF) is 128 whole erase blocks. The
golden image and the jump page lie in the upper half (0x800000 to 0xFFFFFF),
which shares no erase block with the primary region and is the part that the
flash's block-protect bits lock.

The golden image is packed for single-bit fast read at the lowest master
clock, which is also the clock at which the device reads the start of every
bitstream, so that it still loads on a board whose flash has its quad mode
disabled or whose traces fail at the primary's rate. Only the primary image is
packed for quad read. At the nominal master clocks the primary loads in about
0.12 s and the golden in about 7.5 s.

At power-up and on PROGRAMN the device reads the primary at address 0. When
the primary region is blank or the primary fails its CRC or IDCODE check, the
configuration logic reads the jump page and loads the golden image. Both
bitstreams carry the next boot address 0x000000, so PROGRAMN always goes back
to the primary, from either image. This fallback runs in the device's
configuration logic, which no simulation exercises, so it is unverified until
a board runs it (the interface document lists the board runs).

``make flash`` builds ``build/flash/tpa_flash.bin`` from the bitstreams of the
committed seed, and ``make flash-check`` reads it back (``flow/flash_check.py``).
The check unpacks each image with ecpunpack and compares it with its routed
configuration, and it checks the padding, preambles, addresses, frame and
block RAM CRCs, IDCODE, SPI mode, master clock, compression, next boot
addresses, the jump page, the erase-block rule, the room for the largest
primary and that both images hold one commit.

Image identity
~~~~~~~~~~~~~~

Three read-only registers name the running image: IMAGE (1 for the shipping
image, 2 for the upgrade image, 0 in every image before release 1.2), RELEASE
(major and minor release number) and COMMIT (the first 32 bits of the source
commit). The commit is held in one block RAM whose contents the flow writes
after routing, with ecpbram and before ecppack. The placed and routed design
therefore does not depend on the commit, and two commits that differ only in a
document give configurations that differ only in that block RAM. The flow stops
before it writes a bitstream when it cannot name the commit or when the work
tree's tracked files differ from it, so that no bitstream carries a wrong or
empty commit. In simulation, COMMIT reads the RAM's initial pattern word.

A host reads IMAGE after every configuration. A fallback shows as the shipping
image with its own release and commit.

Bring-up diagnostics
--------------------

Both diagnostics are started by the host and leave normal operation unchanged
while they are idle. Each one takes its unit out of normal service while it
runs and returns it through the unit's ordinary start-up.

SDRAM test
~~~~~~~~~~

The SDRAM test is a mode of the SDRAM controller. It checks connectivity and
function at the budgeted clock phase. It does not measure a timing margin,
because the read data are captured in the pin cells on the SDRAM clock itself,
so the figures of the SDRAM timing budget stay assumed.

You start it by writing 1 to bit 0 of MEMTEST_CTRL, with capture stopped (both
class masks of CAPTURE_CTRL zero). The register-bus domain keeps the running,
done, pass, aborted and start-refused flags of MEMTEST_STATUS. Start and abort
reach the SDRAM side in order over one request and acknowledge channel, with
one command outstanding at a time. An accepted start sets running and clears
done, pass, aborted and start-refused. A start is refused, and start-refused
set, while running is set, while a command is outstanding or while the SDRAM
side is still in test mode (MEMTEST_STATUS bit 4). A start while the SDRAM
domain is in reset sets aborted at once. The SDRAM side latches MEMTEST_ROWS at
the start.

When the SDRAM side takes the start, it first completes the record write or
copy in progress, then empties the ring, raises its two-bit ring generation
and stops filling the prefetch buffers. RING_COUNT then reads 0, the
capture-available status falls, and RING_DROPS, RING_OVERWRITES,
CAPTURE_CTRL, RATE_A and RATE_B keep their values. The SCK side takes the
record's availability and the ring generation for a capture read at the clock
that loads its first word, through its synchronizers. While the test runs:

* the ring reads as empty, and every capture read that loads after the SCK side
  has seen the new generation gets the empty-ring response of 40 zero words,
* a capture read that loaded before that returns the record it loaded, which
  the start has already removed from the ring,
* every consume, by a full capture read or by CAPTURE_RELEASE, carries the
  generation that its read loaded, and the SDRAM side ignores a consume of an
  older generation, during the test and after it,
* records that reach the capture FIFOs are taken from them in whole records,
  dropped and counted in MEMTEST_DROPS, so the capture engines count no FIFO
  drop for them,
* refresh goes on at its normal interval and takes priority over test accesses.

The SDRAM side works on whole records at every mode change. It enters test
mode after the record being written is complete, and it leaves test mode only
at a record boundary of both capture FIFOs.

The test runs four patterns in turn. Each pattern writes every word of rows 0
to MEMTEST_ROWS − 1 of all four banks and then reads them back in the same
order. The word with index *w* lies at row *w* / 2,048, bank (*w* / 512) mod 4
and column *w* mod 512, the order of the ring, so MEMTEST_ROWS rows are the
first 2,048 × MEMTEST_ROWS words. With MEMTEST_ROWS at its reset value of
4,096 the test covers every address of the 32 MB. A write of MEMTEST_CTRL with
both bits set is an abort, and an abort while no test runs does nothing.

.. table:: SDRAM test patterns, for the word with index *w* (byte address 4*w*)

   ======= ======================= ==========================================
   Pattern Data                    Finds
   ======= ======================= ==========================================
   0       *w*                     address bits stuck, open or shorted, and
                                   rows or banks that alias
   1       NOT *w*                 the same with every data bit inverted
   2       1 << (*w* mod 32)       data bits stuck at 0, and shorted DQ pairs
   3       NOT (1 << (*w* mod 32)) data bits stuck at 1, and shorted DQ pairs
   ======= ======================= ==========================================

Each word read back is compared with its pattern. A word with any wrong bit
adds one to MEMTEST_ERRORS, each wrong bit adds one to that DQ bit's count in
MEMTEST_DQ_ERRORS, and the first failing word's byte address is kept in
MEMTEST_FIRST_FAIL. The counts saturate. A pass of the whole 32 MB takes about
0.7 s at 100 MHz (the design notes derive the figure). MEMTEST_ROWS takes only
values from 1 to 4,096 and ignores other writes. It reads 4,096 after power-up
and after an SDRAM-domain reset.

At the end, the SDRAM side leaves test mode with the ring empty, raises the ring
generation again and returns to capture. Its end message carries the pass
result, set when MEMTEST_ERRORS is 0, and the register-bus domain then clears
running and sets done and pass. A capture read in the first cycle after done gets
the empty-ring response, because the ring is empty.

.. table:: SDRAM test at mode changes and resets

   ======================================= =====================================
   Event while the test runs               Outcome
   ======================================= =====================================
   write of MEMTEST_CTRL bit 1 (abort)     running clears and aborted sets at
                                           once; the SDRAM side stops at the end
                                           of its current burst and returns to
                                           capture with the ring empty; bit 4
                                           stays set until it has; done and
                                           aborted are never set together
   reset of the SDRAM domain               the SDRAM side leaves test mode;
                                           running clears and aborted sets in
                                           the register-bus domain when it sees
                                           the reset; the SDRAM-domain test
                                           registers read 0 after the reset,
                                           MEMTEST_ROWS 4,096
   reset of the register-bus domain        MEMTEST_STATUS clears; the SDRAM side
                                           goes on to the end of the test, whose
                                           results stay in the SDRAM-domain
                                           registers
   reset of the core or tracker domain     no effect on the test
   capture read, CAPTURE_RELEASE           empty-ring response; no effect
   register read of any unit               served as usual
   second start                            refused, start-refused set
   ======================================= =====================================

A status read in the first cycle after an SDRAM-domain reset ends shows aborted
and not running.

Link eye measurement
~~~~~~~~~~~~~~~~~~~~

The eye measurement finds the error-free window of one lane of one port at an
error ratio that you bound with the dwell. Training finds each lane's window
from a few sync-header bits a tap, so its edges lie where roughly one bit in
ten to a hundred is wrong, and the widths it finds overstate the eye. The
widths that training found are reported in TRAIN_WIDTH and are labelled as
training widths.

You select the lane in EYE_LANE and the dwell in EYE_DWELL, and write 1 to bit
0 of EYE_CMD. The eye registers are kept in the register-bus domain, so they
keep their results through the retrain that ends the measurement and answer
while the link clock is stopped. The measurement latches EYE_LANE and EYE_DWELL
at the start. A start is refused, with aborted set at once, when the link is
not up, when its clock is lost, when EYE_LANE is above 17, or when EYE_DWELL is
0 or above 2^20. While the measurement runs:

* the port is out of service: LINK_STATE reads 6, the link-up status is clear,
  and no frame reaches the core,
* a frame in progress at the start is ended with a link error, like a frame cut
  by a retrain, and counts once as a link-error frame; after it no stream record
  or port counter of the port changes,
* the frames that the front end sends meanwhile are lost, and their gap in the
  link frame sequence is counted in LOST_FRAMES when the port returns,
* retraining on CRC errors and on the measured lane's lost lock is held off,
  and the measured lane's word alignment and deskew are frozen,
* every other lane stays at its trained tap; lost lock on any of them ends the
  measurement as aborted and starts a retrain,
* the other port is not disturbed.

Before the sweep, the receiver counts blocks with a CRC error at the trained
tap over one dwell and reports them as EYE_FLOOR. The measured lane's delay
then steps across all 128 taps twice: once at its trained bit alignment, and
once at the alignment one bit over, chosen on the side that puts the second
window inside the tap range, since one UI is about 67 taps of the nominal
25 ps. At each tap the receiver waits for the delay to settle and counts
blocks with a CRC error over EYE_DWELL blocks. The window of a sweep is its
longest run of error-free taps, and an edge counts only when the tap beyond it
lies inside the range and had errors. EYE_EDGES gives the opening and closing
edges of the trained sweep's window and the same edge, opening or closing,
whichever has a copy that counts, in the second sweep's window. The distance
between an edge and its copy is one UI (1,667 ps), which calibrates the tap, so
the eye width in picoseconds is (closing − opening + 1) × 1,667 / (UI distance
in taps). When no edge counts, EYE_STATUS bit 3 stays clear. EYE_ERRORS gives
the count at the tap and sweep that EYE_INDEX selects. An error-free tap means
that no block failed in EYE_DWELL blocks, which bounds 110 bits of the lane a
block, since the two header bits lie outside the CRC.

EYE_DWELL is limited to 2^20 blocks, so that the two sweeps of 256 taps take at
most 256 × 2^20 / 5.357 M = 50 s. At 14.88 Mpps the 32-bit link frame sequence
wraps after 288.6 s, so the frames lost during a measurement are counted
correctly.

The measurement ends by starting a normal retrain, after which the port returns
to service like after any retrain, within the 1 ms limit.

.. table:: Eye measurement at mode changes and resets

   ======================================= =====================================
   Event while the measurement runs        Outcome
   ======================================= =====================================
   write of EYE_CMD bit 1 (abort)          ends as aborted; the link retrains
   retrain request in CONTROL              ends as aborted; the link retrains
   the link clock stops                    ends as aborted; the link retrains
                                           when the clock returns
   lost lock on another lane               ends as aborted; the link retrains
   reset of the register-bus domain        the eye registers read 0; the
                                           measurement goes on to its end,
                                           whose results are lost, and the
                                           link returns through its retrain
   reset of the core or tracker domain     no effect on the measurement
   a start on the other port               measured independently
   ======================================= =====================================
