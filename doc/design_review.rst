Design review
=============

The plan was worked through with concrete cases before design began: rates,
buffer depths, clock crossings, resources and pins. Each row gives a failing case
found in the plan, its severity, the fix that the design carries, and the test or
run that covers it. A row whose test does not exist yet says so, and the README
lists it among the known issues.

Plan review
-----------

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A retrain that resets only the write side of the core-clock FIFO (both pointers at 45 of 64) lets the core read 19 stale words and replay start words, and leaves the cut frame open.
     - high
     - Asynchronous FIFOs are never reset from one side. The write side freezes while the link is down, the core side drains and closes the open frame with a link-error end, and a two-sided handshake clears both pointers before resume. A writer whose reader is in reset drops whole frames and counts them.
     - top-level case ``clock_stop``
   * - R2
     - A 24-byte signature and a 4-byte checksum need 28 bytes, but a 64-byte Ethernet, IPv4 and UDP frame leaves 18.
     - high
     - The signature is 16 bytes and the checksum 2, 18 in all, so a 64-byte IPv4/UDP frame carries them.
     - top-level case ``min_frames``
   * - R3
     - A checksum at a fixed place before the FCS reads padding added by the device under test as the checksum.
     - high
     - The fill length in the signature locates the checksum. Bytes between the checksum and the FCS are ignored.
     - top-level case ``frame_errors`` (padding after the checksum)
   * - R4
     - Lost decremented by a late frame wraps to 4,294,967,295 when frames 0 and 1 swap at stream start or after a read-and-clear.
     - high
     - A sequence is counted lost only when it leaves the window, and lost never decreases. The window depth marks positions from before a run, so a swap at stream start counts as reordered.
     - reference-model unit tests and top-level case ``swaps``
   * - R5
     - A 4-bit link epoch wraps after 16 lost blocks, so frames lost on the link are counted as lost by the device under test.
     - high
     - The epoch is 16 bits and stored in every record.
     - top-level case ``bad_blocks``
   * - R6
     - A quad-SPI reset released by two SCK edges eats the first command after every reset.
     - high
     - The SCK-side state is reset asynchronously while CS_N is high. The target answers not-ready while the register-bus domain is in reset.
     - host unit test, and the first status and ID reads of every top-level case
   * - R7
     - A 16-clock header leaves 96 to 128 ns for the first word, below a tracker read's latency, and a slave in reset hangs the bus.
     - high
     - 24 wait clocks from the worst first-word latency. Registers are read from 50 MHz snapshot buffers, captures from a prefetched record buffer, and every cross-domain access has a timeout.
     - host unit test
   * - R8
     - A 32-bit sequence wraps after 289 s at line rate and a generator restart looks like a huge backward jump, after which nothing is counted.
     - medium
     - Sequences are compared modulo 2^32.
     - reference-model unit tests, tracker unit test
   * - R9
     - Clear-all writing 2,048 records in order stalls the tracker 27.3 us while 407 events arrive.
     - medium
     - Clear-all advances a clear generation in one slot, and a background sweep rewrites old records.
     - tracker unit test
   * - R10
     - At 300 MHz a 45/55% duty cycle gives 1,500 ps against the edge clock's 1,524 ps minimum pulse.
     - medium
     - The link limits the duty cycle at the ECLK to 46% to 54%, and the front end drives the clock from its serializer.
     - link timing budget in the design notes, from the Trellis speed-7 figures. The routed path from the clock pin to the ECLK is dedicated and nextpnr reports no duty-cycle figure for it, so the limit is not checked against routed figures.
   * - R11
     - Read data captured on the shifted SDRAM clock enter the SDRAM domain through an untimed path.
     - medium
     - Read data are captured in the DQ pins' I/O cells on clk_sdram itself, so no crossing remains, and the read window is budgeted from the routed delays and the Trellis cell figures.
     - ``flow/io_budget.py`` on every full-device run, SDRAM timing document
   * - R12
     - A PLL in the link clock path relocks on every clock loss, far above the 1 ms retrain limit.
     - medium
     - No PLL in the link path. The link clock pin reaches the edge clock over dedicated routing.
     - first full-device run

Second review
-------------

.. list-table:: Findings on the plan, second pass
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Highest sequence 1,000, frames 1,001 to 1,100 dropped, 1,101 arrives: the plan resynchronizes on a jump beyond the window and counts no loss.
     - high
     - Within one epoch a forward jump of any size counts every sequence that leaves the window, or never enters it, as lost. A frame behind the window is counted late, and a backward resynchronization needs the next frame to confirm it.
     - reference-model unit tests, tracker unit test, top-level case ``loss``
   * - S2
     - On a quiet line with unscrambled idle bytes, a lane that slips one bit sees a valid header in every block and locks one bit off for ever.
     - high
     - The block payload is scrambled by the self- synchronizing scrambler 1 + x^39 + x^58, so a slipped lane sees invalid headers within a few blocks.
     - link unit test, top-level case ``quiet_line``
   * - S3
     - Frames with a corrupted signature update stream records, so a flipped transmit-time bit sets the maximum latency to 1.07 s.
     - high
     - Only good frames update records. The signature CRC class is removed, because the checksum covers the signature.
     - reference-model unit tests, top-level case ``bad_signature``
   * - S4
     - Frames lost at the end of a stream stay in the window, so the record shows no loss for ever, and an epoch change discards them.
     - high
     - Every record read returns the pending loss (zero bits of the window), the window starts all ones, and pending losses are added to lost when a run ends.
     - reference-model unit tests, top-level case ``loss`` (port B)
   * - S5
     - A capture read cut short leaves words in a word FIFO, so every later record is shifted.
     - high
     - Records are held in two addressable buffers. Every capture read starts at word 0, and a record is consumed only after all 40 words or a release.
     - capture ring model, capture unit test
   * - S6
     - After a frame, idle bytes of no defined value hide the next header, which may start anywhere within a block.
     - high
     - Idle bytes are 00 and every frame header starts with the non-zero marker A5, so the unpacker skips 00 bytes to the next header.
     - link unit test, top-level case ``mixed_sizes``

Second signature version
------------------------

The plan of the second signature version (specification, section Signature, and
design notes, section Second signature version) was worked through with concrete
cases before its RTL was written, with only the requirements and the plan as
input. Each row gives the case, the decision and the test.

.. list-table:: Findings on the second signature version
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A candidate 12 bytes ahead of a version 2 signature reads the magic's bytes 1E02 as an even fill length of 7,682, so an IPv4 destination of 122.92.30.1 or .2 makes every version 2 frame of 7,734 bytes or more a fill error.
     - high
     - The magic stays 7A5C1E02, the value reserved in release 1.0. A candidate with another magic 4 to 12 bytes after it is passed over, so the true magic inside the candidate at the address rejects it. A signature whose own fields hold a magic at bytes 4 to 15 is passed over in turn, at about one frame in 2.4 × 10^8.
     - model test ``test_second_version_behind_magic_destination``, core unit test ``inner_magic``, top-level cases ``v2_chance_matches`` and ``v2_chance_long``
   * - V2
     - A release 1.0 frame with 7A5C1E02 ahead of its version 1 signature and a fill length that fits becomes a checksum error in release 1.1.
     - medium
     - The specification says such frames classify differently. The compatibility test runs a case without the second magic, and the core unit test's chance matches keep their release 1.0 frames and add the same frames with 7A5C1E02.
     - ``tb/top/compat.sh``, core unit test ``chance_matches``, top-level case ``v2_chance_matches``
   * - V3
     - The plan said the fill seed is the same for both versions but also that the transmit-time nibble never enters it. Minimum frames, nibbles 0, 4, 8 and C and short runs hide the difference.
     - medium
     - The seed takes bytes 4 and 5 as sent for both versions, so no multiplexer sits in front of the PRBS rewind.
     - top-level case ``v2_fill_seed``
   * - V4
     - An added stage for the field split would move the result to 22 cycles and break the capture engine's pairing.
     - high
     - No stage is added. The split is one LUT level after the merge register.
     - core unit test ``v2_offsets`` (result timing at every start lane), ``runs/ooc-core-v2.md``
   * - V5
     - The version and transmit-time bits 35 to 32 cross the verifier, the frame result and the capture header, which the plan called untouched.
     - low
     - Every changed unit is listed. The version is one bit, valid only with a found signature.
     - core unit test ``v2_high_lanes``
   * - V6
     - Valid version 2 latencies from 2^31 to 2^32 − 2 reach the histogram for the first time, and the bin rule did not say how they compare.
     - medium
     - The histogram bins exactly the events without latency_bad, and edges compare as unsigned 32-bit numbers.
     - top-level case ``v2_histogram``, tracker case ``v2_histogram_wide``
   * - V7
     - Taking the version as the OR of bit 1 over matching lanes gives the wrong version when one word holds a version 2 candidate at lane 2 and a version 1 candidate at lane 8.
     - medium
     - The version goes through the same one-hot select as the fields.
     - core unit test ``mixed_versions_in_word``
   * - V8
     - The plan named no tests.
     - medium
     - The cases of this table, the reference-model tests and the compatibility test.
     - ``model/tests``, top-level cases ``v2_*``
   * - V9
     - A FEATURES bit or a new VERSION would change a release 1.0 register.
     - medium
     - VERSION and FEATURES keep their values. SIGNATURES at 0x000C, which reads zero in release 1.0, reads 3.
     - ``tb/top/compat.sh``
   * - V10
     - At version 2 latencies near 2^32 the 56-bit latency sum holds 2^24 frames, half the version 1 headroom.
     - low
     - The sum wraps modulo 2^56, and the design notes give the read interval.
     - tracker case ``v2_latency_sum_wrap``, from a preloaded record, not from 2^24 events
   * - V11
     - A chance candidate with no fill passes its checksum once in 65,535, and the frame then counts as good for a false stream.
     - low
     - The specification says so instead of claiming that a chance match is never good.
     - top-level case ``v2_chance_matches``

Field update and bring-up
-------------------------

The plan of release 1.2 (configuration flash, image identity, register
compatibility, SDRAM test, link eye measurement and hand-off) was reviewed in
two steps. Rows U1 to U7 were found in the plan itself. Rows W1 to W14 were
found in the specification of the change, before any RTL was written, from the
requirements and the change plan alone.

.. list-table:: Findings on the plan of release 1.2
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The drawn map (boot sector, primary, golden) is not what the tools build. Update code that followed it either erased the first sector read at power-up or wrote a region that PROGRAMN never loads.
     - high
     - The map is the one that ecpmulti writes, listed region by region with address, size, content and next boot address. A field update touches only the primary image's sectors.
     - flash image check (``flow/flash_check.py``); board runs with erased, cut and corrupted primaries, not run
   * - U2
     - A compatibility test generated from the current source moves with it, so an offset inserted ahead of an existing register would pass and break older host software on every board. Offsets that read as zero in release 1.0 included the upgrade's histogram edges.
     - high
     - The register maps of releases 1.0 and 1.1 are fixed test data. Both images are compared with them, and a new register takes an offset that no earlier image of either kind used.
     - ``make regmap`` with its planted moved offset; top-level case ``register_map``
   * - U3
     - Both images packed for quad read at one fast clock: a board whose flash has quad mode disabled loads neither, so the fallback protects nothing.
     - medium
     - The golden image is packed for single-bit fast read at a low master clock, and only the primary uses quad read.
     - flash image check of each image's packing options; board run with quad mode disabled, not run
   * - U4
     - With unread records in the stopped ring, the test overwrote them and capture reads returned pattern words, a record in a prefetch buffer came back after the test, and an SDRAM reset left the status looking busy.
     - medium
     - Starting the test empties the ring and stops the prefetch, capture reads get the empty-ring response, and the running and aborted flags live in the register-bus domain.
     - top-level cases ``memtest_ring`` and ``memtest_reset``, capture unit tests ``memtest_flush`` and ``memtest_reset``
   * - U5
     - Eye widths from training rest on a few header bits a tap, so every width is overstated and the tap's step is only nominal.
     - medium
     - A host-started measurement of one lane counts block CRC errors over a set dwell at each tap and calibrates the tap from edges one UI apart. Training widths are reported and labelled as such.
     - top-level case ``eye_jitter`` (window 26 taps against a training width of 44)
   * - U6
     - The SDRAM test runs at the budgeted phase only and measures none of the budget's assumed figures.
     - low
     - The test is specified as a connectivity and function test, and the SDRAM budget's figures stay assumed.
     - specification wording, no run
   * - U7
     - A commit constant in the read multiplexer changes the LUT mapping at every commit, so a commit that changes only a document re-rolls closure.
     - low
     - The commit is written into one block RAM after routing, with ecpbram before ecppack.
     - ``flow/identity_diff.sh`` on two commits that differ in a document, shipping image on seed 1 (``runs/identity-ram.md``)
   * - W1
     - With SCK stopped, the SDRAM side cannot empty the SCK side's prefetch buffers, so the first capture read during the test returned a stale record.
     - high
     - A two-bit ring generation is raised at the start and at the end of the test. The SCK side takes availability and generation at the clock that loads a read's first word, and a read that sees the new generation gets the empty-ring response.
     - capture unit test ``memtest_flush``, top-level case ``memtest_ring``, capture ring model variant ``sdram_test``
   * - W2
     - A consume from a capture read that began before the start arrived after a short test and consumed a record captured after it.
     - medium
     - Every consume carries the generation that its read loaded, and the SDRAM side ignores a consume of an older generation.
     - capture unit test ``memtest_consume``
   * - W3
     - A test that ended while a capture FIFO held part of a record left its remaining words to be taken as the head of a new record, misframing the ring.
     - medium
     - The SDRAM side enters test mode after the record being written, drains the FIFOs in whole records, and leaves test mode at a record boundary of both FIFOs.
     - capture unit test ``memtest_drops`` (start and abort at six offsets across a record time)
   * - W4
     - Start and abort crossed in separate paths, so an abort could overtake a start and a full test then ran unseen, and a start after an abort was ignored without a sign.
     - medium
     - One request and acknowledge channel carries start and abort in order, a refused start sets start-refused, and the end message carries pass.
     - capture unit test ``memtest_abort`` (14 to 500 SDRAM cycles apart), top-level cases ``memtest_order`` and ``memtest_abort``; a start and abort one register-bus cycle apart is not tested
   * - W5
     - MEMTEST_ROWS read 0 after an SDRAM reset, so the next test covered nothing and passed. Values above 4,096 wrapped the row address, and a write during the test changed the rows read back.
     - medium
     - MEMTEST_ROWS reads 4,096 after a reset, ignores writes outside 1 to 4,096 and is latched at the start.
     - capture unit tests ``memtest_run`` and ``memtest_reset``, top-level case ``memtest_rows``
   * - W6
     - The retrain that ends the measurement reset the link's copy of the results, and with the link clock stopped nothing could report the abort.
     - high
     - The eye registers are kept in the register-bus domain, and a lost link clock aborts the measurement there.
     - top-level cases ``eye_jitter``, ``eye_clock_loss`` and ``eye_regbus_reset``
   * - W7
     - One UI is about 67 of the 128 taps, so a fixed slip direction put the second window outside the range for about half of the trained taps, and a window cut by tap 0 calibrated the tap 17% wrong.
     - high
     - The slip direction is chosen from the trained tap, whichever edge has its copy in range is used, and an edge counts only when the tap beyond it had errors.
     - link eye test ``make unit-link-taps`` (lane delays 0 to 1,650 ps, taps of 20 and 30 ps), top-level cases ``eye_tap_low`` and ``eye_tap_high`` (trained taps near 33 and 91)
   * - W8
     - A dwell of 2^23 blocks or more makes a measurement longer than the 288.6 s wrap of the link frame sequence at 14.88 Mpps, so LOST_FRAMES came out short.
     - medium
     - EYE_DWELL is limited to 2^20 blocks (50 s for both sweeps).
     - link eye test and top-level case ``eye_abort`` (dwell 0 and 2^20 + 1 refused)
   * - W9
     - With retraining held off, another lane's lost lock stalled the port for the whole measurement, and its errors counted at every tap.
     - medium
     - Only the measured lane's effects are held off. Lost lock on another lane ends the measurement as aborted and retrains. EYE_FLOOR gives the errors at the trained tap before the sweep.
     - link eye test, scenario with another lane's lock lost
   * - W10
     - A frame in progress at the start was cut, so a port counter changed after the start.
     - low
     - The specification counts that frame once as a link-error frame.
     - top-level case ``eye_jitter`` (a 9,600-byte frame cut at the start)
   * - W11
     - Two sweeps of 128 taps but a 7-bit EYE_INDEX.
     - low
     - EYE_INDEX bit 7 selects the sweep, and EYE_STATUS bit 15 shows it.
     - link eye test (all 256 counts read)
   * - W12
     - A lane above 17, a dwell of 0 and writes during a measurement were accepted with undefined results.
     - low
     - A start with a bad lane or dwell is refused as aborted, and both are latched at the start.
     - link eye test and top-level case ``eye_abort``
   * - W13
     - The management processor has no defined path to the flash, and nothing kept an update off the golden image's sectors.
     - medium
     - The path is a board assumption (the processor's own SPI to the flash and PROGRAMN), marked as assumed, with the flash's block protection over the golden image. The flash check requires the primary region to start and end on erase-block boundaries.
     - flash image check (``flow/flash_check.py``), erase-block rule
   * - W14
     - The reviewer took the read data to be captured on a phase-shifted clock.
     - low
     - No change: the design captures DQ on ``clk_sdram`` itself (SDRAM timing document), so the test cannot measure a margin for the reason given.
     - specification wording, no run

Closure on every seed and the read path
---------------------------------------

Release 1.2 met every clock on upgrade seeds 1 and 4 only, and its register
read path and compatibility check left cases open. Rows X1 to X5 were found in
the plan of release 1.3 and in the release 1.2 runs, and row X6 in the release
1.3 runs.

.. list-table:: Findings on the plan of release 1.3
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A bridge kept its read-ahead ring and expected offset after CS_N rose. SNAPSHOT, a 6-word read of port A's counters from 0x1000, SNAPSHOT again and a read from 0x1018 returned words of the old snapshot beside the new, a torn 64-bit counter, and with the port held in reset the same read returned pre-reset counts without an error.
     - high
     - A read-ahead word serves only the transaction that fetched it. Every bridge is flushed when CS_N rises and on every write, and the first-word budget is unchanged.
     - top-level read-ahead cases, both images
   * - X2
     - The core-clock path that failed on HeAP seed 2 (88.39 MHz) joined the two ports, which no RTL signal joins. Synthesis merged the two ports' capture configuration synchronizers and the counter bridges' primed flags, and the floorplan held the surviving cell in port A's half. Register stages added at both ends would merge again.
     - high
     - Each port keeps its own copy, and a check before placement fails on a net whose driver is held in one port half and whose loads are held in the other.
     - ``flow/port_split.py``, seen to fail on the release 1.2 netlists; full-device runs of seeds 1 to 4
   * - X3
     - Exempting training-dependent words from the exact release 1.0 comparison left them unchecked. In ``resets`` the model checked only deltas after the tracker wipe, so any EVENT_DROPS would pass, and in ``retrain_first_word`` port B's counters 0x1100 to 0x1178 differ and were checked by nothing.
     - medium
     - A word is exempted only in a case in which the model checks its absolute value, and the comparison fails otherwise. The affected cases take counter snapshots before and after the reset or retrain.
     - ``tb/top/compat.sh`` on every version 1 case, both images and swapped, with a planted exempted word that the model does not check
   * - X4
     - The floorplan step had no figure that separates passing from stalling seeds. Region counts come from the netlist and are equal on every seed, and dropping the top region takes the reset request to the far half to 10.8 to 11.0 ns against the 10.67 ns core period.
     - medium
     - The top region is kept. Changes are judged by the COMB overlap on entering strict legalisation and by seeds 1 to 4 under a limit on the legalisation time, so that a stall ends as a failed run.
     - ``flow/place_stats.py`` and the legalisation limit of ``flow/pnr.sh`` on every run
   * - X5
     - Known issue 16 came from single reads of 0x0170 and 0x0180, not from a burst across windows, and the EYE_CMD move and a read-ahead decode fix landed together, so the record did not show which one cured it.
     - low
     - Within one transaction the read-ahead continues across window boundaries, and the single-read sequence is run again with EYE_CMD served by its bridge.
     - top-level register case with single reads and bursts across every window boundary
   * - X6
     - Found in the release 1.3 runs. The IDDR71B simulation model's setup and hold check ran only in the line-coverage build, because Verilator drops an ``always @(D)`` block that reads no variable. Every other simulation trained the lanes on an eye of 50 taps where the design notes derive 34. With the check in every build, the link unit test's lanes of spread phase never leave ALIGN, which holds every lane at tap 64 and then 32.
     - high
     - The model names both edges of D in every build, and ALIGN finds each lane's boundary at a tap inside its own eye (row Y1).
     - run record "Training width under --coverage-line", link unit test

Defects at the ports of release 1.3
-----------------------------------

Rows Y1 to Y6 are defects of release 1.3 seen at the device's ports, and Y7
and Y8 were found while they were mended. Each fixed row has a test that
fails on the RTL of release 1.3 and passes after the fix.

.. list-table:: Defects of release 1.3
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - A link whose lanes fall in two groups half a UI apart, or whose eye centre lies near tap 14.5, never trains: ALIGN held every lane at one common tap, 64 and then 32, and left only when all 18 lanes had aligned there.
     - high
     - Each lane looks for its boundary at taps 64, 48, 80 and 32 in turn and keeps the first at which it aligns, after 16 good headers, while the others move on.
     - top cases ``train_phase_split`` and ``retrain_phase_step`` on both images; link unit test scenarios ``phase_groups`` and ``phase_low``
   * - Y2
     - A register read right after a write burst into a bridged window returned FFFFFFFF with the underrun bit, because the master served every queued write first and each bridged write took a whole round trip.
     - high
     - Every bridge queues up to four requests and answers a write once it is queued. A read of a window stays behind the writes into it.
     - top cases ``host_write_read`` on both images; host unit test
   * - Y3
     - Words of a bridged write burst at 62.5 MHz were refused with the error bit once the SCK side's queue of eight words filled.
     - high
     - The posted writes of row Y2 keep up with one word every 128 ns into every window. A write refused by a domain in reset comes back through the bridge's result ring and sets the error bit.
     - top cases ``host_write_queue`` on both images; host unit test
   * - Y4
     - A burst from the last word of link A, link B or eye A returned FFFFFFFF for the next window's first word, which needed a second crossing 128 ns after the first word.
     - medium
     - A burst that starts in the last four words before a 64-byte boundary opens the next window's stream at once.
     - top cases ``readahead_stopped_clocks`` on both images; host unit test
   * - Y5
     - A write of a port's rate kept the tokens of its bucket, so up to 8 records passed right after a write of a lower rate or of 0.
     - medium
     - Each rate register has a toggle of its own, and the port empties its bucket when it sees the toggle.
     - top cases ``capture_rate_write`` on both images; capture unit test ``rate_write``
   * - Y6
     - Both write-queue pointers were Gray-coded in a LUT ahead of the other domain's synchronizer, which can pulse when the binary count carries, and the crossing check did not look there.
     - medium
     - Each pointer comes from a register of its own domain. The crossing check traces the first stage of every synchronizer back through the netlist and fails a Gray synchronizer fed through logic.
     - ``flow/crossings.py --structure-only`` in ``make test`` and in every place and route, seen to fail on the netlists of release 1.3
   * - Y7
     - The link's up level reached the core clock's synchronizer as the OR of a history of six flip-flops, which a single up clock moving along the history can pulse low.
     - low
     - The OR is registered in the link clock with the same timing.
     - crossing check listing of bit synchronizers fed through logic
   * - Y8
     - The register-bus status synchronizer takes three reset levels through OR gates of flip-flops in several clocks, so a read while one reset rises and another falls may see one wrong level.
     - low
     - Open. A status read only, listed in the README.
     - crossing check listing of bit synchronizers fed through logic

Defects at the ports of release 1.4
-----------------------------------

Row Z1 is a defect of release 1.4 seen in simulation at the device's ports,
where simulation and the device disagreed. Its test fails on the RTL of
release 1.4 and passes after the fix.

.. list-table:: Defects of release 1.4
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - With the flip-flops that have no declared start at random, the capture bridge's bus side starts with a request pending and queues a read at the first clock, while the SDRAM domain is still in reset. Its read-ahead then carries on with the random csr_we and writes random words into the capture registers, so CAPTURE_CTRL, RATE_A and the capture mask are no longer at their reset values when the ready bit is set. The device starts these flip-flops at their reset values and shows none of it.
     - high
     - Every reset flip-flop whose start reaches declared state, at the first clock, from another clock or at a device cell with state, starts at its reset value in the RTL, and the read-ahead takes the request's write flag, so it always reads. ``flow/start_values.py`` fails on any such flip-flop left without a start.
     - top cases ``power_up_capture`` and ``power_up_capture_upgrade``; ``make start-values``; the register map cases under every setting of the power-up check

