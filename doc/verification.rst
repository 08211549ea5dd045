Verification
============

The analyzer is checked at several levels, each against something written
independently of the RTL it checks. The Python reference model under ``model/``
is written from the specification and has its own unit tests. The Murphi models
check the stream bridge, the capture ring and the tracker pipeline as protocols.
Each RTL unit has a self-checking testbench of its own, and the top-level
testbench drives both links and the quad-SPI port at the pins and compares every
record, counter and capture with the reference model. Synthesis, packing, place
and route and the planted-fault check close the loop on the netlist and the
constraints.

Everything runs from the checkout with the installed tools (Yosys,
nextpnr-ecp5, ecppack, Verilator 5, Icarus and, for the Murphi models, rumur).
Outputs go under ``build/``.

Running the checks
------------------

``make test`` is the CI entry point. It runs the targets below up to
``mutants``, and fails when any of them fails. ``.ci/run`` installs the Python
and build packages from Debian and then calls ``make -j8 test``, which runs the
targets side by side. ``make full`` is the release run from a clean checkout,
outside CI.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Runs
     - Checks
   * - ``docs``
     - ``python3 -m docutils`` on every document
     - every document parses as reStructuredText
   * - ``lint``
     - ``verilator --lint-only -Wall`` on every RTL file and the ECP5 models,
       top ``tpa_top``
     - the whole design elaborates with ``tools/lint.vlt`` waivers only
   * - ``model-test``
     - ``python3 -m pytest -q tests`` in ``model/``
     - the reference model, and every case in ``tests/cases/`` against it
   * - ``unit``
     - ``tb/unit/<unit>/run.sh`` for link, core, tracker, host and capture
     - each unit against its own checker
   * - ``tb``
     - ``tb/top/run.sh --ci``
     - the whole design against the model, on the ten CI cases
   * - ``pack``
     - ``flow/pack.sh`` for both images
     - nextpnr packs each netlist with ``constraints/tpa.lpf``
   * - ``crossings``
     - ``flow/crossings.py --self-check`` on its planted inputs, then
       ``--structure-only`` on both synthesized netlists
     - no Gray synchronizer is fed through logic
   * - ``start-values``
     - ``flow/start_values.py`` on the elaborated RTL of both images
     - no reset flip-flop without a declared start feeds a declared
       flip-flop at the first clock, in its reset or from another clock, or
       a device cell with state, and every declared start of a reset
       flip-flop equals its reset value
   * - ``pins``
     - ``flow/pinplan.py --check``
     - the LPF follows the pin rules
   * - ``mutants``
     - ``tools/mutants.py run``
     - every planted fault that is not retired is caught
   * - ``synth``
     - ``flow/synth.sh`` for both images
     - both images synthesize (``pack`` depends on it)
   * - ``model``
     - ``model/murphi/run.sh``, outside CI
     - the three Murphi models
   * - ``full``
     - ``full-pnr``, ``tb-full`` and ``release``, outside CI
     - everything a release needs
   * - ``full-pnr``
     - ``flow/full.sh $(SEEDS)``
     - place and route of both images on seeds 1 to 4, with the pin budgets,
       crossings, global clocks and the bitstream
   * - ``tb-full``
     - ``tb/top/run.sh --full``
     - every top-level case at full length
   * - ``release``
     - ``release-coverage``, ``release-netlist`` and ``release-four-state``
     - the three release checks of ``tb/release/``

To run one level alone, you call its script directly. Every script prints its
progress and ends with a line of the form ``N passed, M failed`` or a
``FAIL`` line, and exits non-zero on any failure.

* ``bash tb/unit/link/run.sh`` builds the primitive-model and FIFO testbenches
  in Icarus and Verilator, generates a block stream with
  ``tb/unit/link/blockgen.py``, runs ``link_tb`` in Verilator (about a minute)
  and checks its output with ``tb/unit/link/check.py``.
* ``NETLIST=1 bash tb/unit/core/run.sh`` also runs the core testbench on a
  generic Yosys netlist of ``core_port`` (about five minutes).
* ``bash tb/unit/tracker/run.sh`` runs the 29 cases of ``tests/cases/tracker/``
  that it lists, six random cases (``RANDOM_CASES``) and two with version 2
  latencies (``VERSION_CASES``) through ``tracker_port`` for both images, and
  compares every reply with ``tb/unit/tracker/tracker_ref.py``. The other four
  cases of the folder are the stream bridge's and are run by the host unit
  test.
* ``bash tb/unit/host/run.sh`` runs ``host_tb`` for both images, then the four
  stream-bridge cases in ``tb/unit/host/bridge_tb.sv`` through
  ``tb/unit/host/bridge_cases.py``, for both images, and then the same cases
  with ``--plant``, which raises one final expectation of each case by one and
  passes only when the runner reports that expectation as missed.
* ``bash tb/unit/capture/run.sh`` runs the named capture tests, then every case
  of ``tests/cases/capture/`` on the ring size it names, then a four-state run
  of the capture path in Icarus that looks for unknown outputs after reset.
* ``bash tb/top/run.sh --ci`` builds the shipping testbench, and the upgrade
  one when a case asks for it, and runs the ten CI cases (``clock_stop``,
  ``retrain``, ``resets``, ``bad_blocks``, ``frame_errors``, ``stalls``, the
  register map cases and the power-up capture cases of both images), six at a
  time with 900 s for each. ``--full``, or no option, runs every
  ``tests/cases/*.yaml`` (104 cases), four at a time with 7,200 s for each. You
  can also name the cases. ``JOBS`` and ``CASE_TIMEOUT`` change these
  settings, ``OUT`` moves the output folder and ``RTL_FROM`` takes ``rtl/`` and
  ``sim/`` from a commit. Each case's model output, simulation log and
  comparison are kept in ``build/tb/cases/<case>/``. The testbench and case
  format guide is ``tb/top/README.md``.
* ``bash sim/ecp5/tests/run.sh`` checks the project's ECP5 primitive models,
  the pin cells of the SDRAM data pins (``pin_tb``) and the clock and reset
  module in Icarus and Verilator. It is not part of ``make test``.
* ``make model`` runs each Murphi model for at most five minutes. The models
  guide describes the runner and what each model leaves out.
* ``make release`` runs ``tb/release/coverage.sh``,
  ``tb/release/netlist_smoke.sh`` and ``tb/release/four_state.sh``, the
  release checks described below.
* ``make full-pnr SEEDS="1 2 3 4"`` synthesizes both images and places and
  routes each on every seed, three runs at a time. Each run (``flow/pnr.sh``)
  checks every clock against its target with ``flow/timing.py``, fails on any
  hold violation in the log, judges the quad-SPI and SDRAM pin budgets with
  ``flow/io_budget.py``, bounds every clock crossing with
  ``flow/crossings.py``, checks with ``flow/pll_input.py`` that the system PLL
  takes A2's dedicated input and that every placed global is routed, draws the
  placement and packs the bitstream with ecppack. The first seed is the
  committed one, and the run fails unless it and at least one other seed meet
  every clock.

What each level checks
----------------------

Reference model
~~~~~~~~~~~~~~~

The model builds the block stream of each link from a case, with the frames,
lane skew, clock drift and offsets, line rate, bad blocks, clock stops, links
that must not train and host operations the case names, and predicts every stream record, port counter, link register and
capture record. Its unit tests check the payload, link, tracker rules and case
runner, and run every top-level and tracker case through the model alone.

Unit testbenches
~~~~~~~~~~~~~~~~

.. list-table:: Unit testbenches
   :header-rows: 1

   * - Unit
     - What its testbench checks
   * - link
     - Training from random lane delays up to 30 ns, frames of 1 to 65 bytes,
       64-byte frames at the full link rate and 9,600-byte frames whole, frames
       at every byte lane, a core reset in mid-traffic, a stopped link clock
       and a burst of 32 bad blocks each retrained within 1 ms, the link
       registers against the frames that went missing, and after a requested
       retrain the first frame of the next block first and whole with the
       partial block's frames counted in LOST_FRAMES.
   * - core
     - Signatures at every offset, 64-byte and jumbo frames, padding after the
       checksum, chance magic matches, every error class, link errors, tiny
       frames, the counter snapshot, a core reset and a tracker reset under
       traffic, a register access and a frame start in the first cycle
       after the core reset, and the event write at every core edge (one edge
       after each good result, its fields and the drop count).
   * - tracker
     - Every record rule against a Python reference, the one-stream and
       different-stream event spacing, clear-all under traffic, the sweep, a
       tracker reset with an event offered in the first cycle after it, the
       pipeline model's counterexamples, and random colliding streams.
   * - host
     - The quad-SPI protocol at 62.5 MHz and 10 MHz with read nibbles sampled
       at the falling edge, the first transaction after power-up and after
       each register-bus reset, every transaction cut short at every clock,
       bursts across bridged windows, timeouts of a unit in reset or with its
       clock stopped, stream operations with a tracker or register-bus reset in
       flight, capture reads and the histogram registers. The stream-bridge
       harness runs the four stream-bridge cases on ``host_stream`` and both
       tracker ports, sweeping the reset over 248 trials an image across the
       four cases, and checks the handshake throughout.
   * - capture
     - Class masks, the rate limiter, a full capture FIFO, the ring in stop and
       overwrite mode, partial capture reads and release, refresh under load,
       contention between ports, a waiting write and copy taking turns, an
       SDRAM reset and a core reset with an access in the first cycle after
       each, one-byte frames, bursts of 8 captured 128-byte and 64-byte frames
       and of 64 errored 64-byte frames at line rate on both ports at once, a
       frame store that turns over while the FIFO is full, the capture ring
       model's cases, and no unknown output after reset in a four-state Icarus
       run. For the SDRAM test: MEMTEST_ROWS at reset, out of range and
       written during a test, the rows and patterns written, refresh during
       the test no more than 15.625 µs apart, stuck DQ bits counted per bit
       up to a saturated count, aborts from 14 cycles to 5 µs after the
       start, captured frames
       arriving while a test starts, ends or is aborted at offsets across a
       record, a read with both prefetch buffers full and SCK stopped at the
       start, a consuming read that spans the whole test, an SDRAM reset
       during a test, and accesses in the first cycle after the end. With
       ``--full`` it also runs a test of all 4,096 rows (about 35 minutes).

Top-level testbench
~~~~~~~~~~~~~~~~~~~

``tb/top/tb_top.sv`` drives both links at the LVDS pins through the ECP5
models, with per-lane skew, eye closure, clock drift, constant clock offsets
and clock stops from ``tb/top/tb_link.sv``, runs the SDRAM model behind its
board delays on the SDRAM pins and acts as the host on the quad-SPI pins. The
host samples each read nibble at the falling edge of SCK, as the interface
document gives. The testbench reads every counter, link register, stream record
and capture at the points the case names and writes them to ``observed.json``,
which ``python3 -m tpa compare`` checks against the model's ``expected.json``.
``tb/top/tb_monitors.sv`` is bound into every asynchronous FIFO, capture FIFO
and link receiver and prints each buffer's high water and each lane skew
judgement of training. It only reports.

A case may reset one domain alone under traffic. The testbench then accesses
the domain in reset and accesses it again in the first quad-SPI transaction
after the reset ends. A reset marked ``first_cycle`` is also judged by the first
transfer of its domain, which must come on the edge that the clocks and resets
document gives (section First transfer after a reset). The ring-end cases
reach the last slot of the ring by a deposit into the ring registers, and the
model makes the same change. ``tb/top/README.md`` describes the keys and checks
in full.

.. list-table:: Top-level cases (``tests/cases/*.yaml``)
   :header-rows: 1

   * - Case
     - What it covers
   * - ``smoke``
     - both links up with no lane skew, then one frame on port A, the ID,
       counters and one stream record read back
   * - ``min_frames``
     - 64-byte Ethernet, IPv4 and UDP frames at line rate on both ports
   * - ``one_stream``
     - one stream a port back to back at the link's full rate, 64-byte frames
   * - ``mixed_sizes``
     - mixed sizes and encapsulations, three streams a port
   * - ``jumbo``
     - 9,600-byte frames at line rate with oversize and undersize neighbours
   * - ``offsets``
     - signatures at every byte offset of the first three core words
   * - ``many_streams``
     - many interleaved streams a port and a stream ID outside the table
   * - ``loss``
     - a 100-frame loss burst in one epoch on A, losses near a stream's end on B
   * - ``swaps``
     - swapped sequences at stream start, after a read-and-clear and at the
       window edge
   * - ``bad_signature``
     - corrupted signature fields, which leave the stream record untouched
   * - ``frame_errors``
     - FCS, front-end, fill, checksum, signature, size and stream errors and
       padding after the checksum, every errored frame captured
   * - ``bad_blocks``
     - 20 blocks with CRC errors on link A, one on link B, then a framing error
       on each link
   * - ``framing_error``
     - a header with a bad marker on link A and one with a zero length on B
   * - ``quiet_line``
     - idle blocks only, through training and beyond
   * - ``stalls``
     - upgrade image, short frames back to back broken by idle gaps of one
       byte to 20 µs, link clocks drifting by 200 ppm, lane skew of 18.99 and
       19.05 UI at the pins, within the 19.1 UI limit
   * - ``histogram``
     - upgrade image, latency histogram with its own edges a port, negative
       latencies
   * - ``capture_rate``
     - capture bursts far above the configured rates, then rate writes that
       the total clamps and that empty the buckets
   * - ``capture_rate_write``, ``capture_rate_write_upgrade``
     - RATE_A written with 25,439 and then with 0 over a full bucket, each
       write emptying the bucket, so four checksum-error frames within 8 µs of
       the first write are dropped, a fifth 48 µs after it is captured, and none
       is captured after the second
   * - ``capture_burst``
     - two bursts of 8 errored 64-byte frames at 14.88 Mpps on both ports at
       once, every record through to the ring with no FIFO drop
   * - ``ring_stop``, ``ring_overwrite``
     - the ring in each mode, its registers after reads and releases, a
       release with no record and, in overwrite mode, IRQ_N
   * - ``ring_end_stop``, ``ring_end_overwrite``
     - the end of the 196,608-slot ring by pointer deposit, 14 captures into
       ten free slots across the wrap, 4 dropped or 4 overwritten, RING_COUNT
       196,610 at a full ring
   * - ``resets``
     - SDRAM, core, tracker and register-bus domains each reset alone under
       minimum frames, each accessed in the first quad-SPI transaction after
       its reset, captures after the SDRAM power-up, every counter exact
       before the resets
   * - ``first_access``
     - core, tracker and SDRAM resets under 64-byte line rate, each judged by
       its first transfer on the documented edge with traffic waiting
   * - ``clock_stop``
     - link A clock stopped in a 9,000-byte frame and restored while link B
       carries traffic
   * - ``retrain``
     - link B retrained by the host while link A carries traffic
   * - ``host_write_read``, ``host_write_read_upgrade``
     - SCK at 62.5 MHz with CS_N high for 50 to 60 ns, writes of 2 to 8 words
       into the eye and capture windows and, in the upgrade image, the
       histogram edges, each followed at once by a read with 24 wait clocks of
       a register of every window and a status read
   * - ``host_write_queue``, ``host_write_queue_upgrade``
     - one write of 18 words from EYE_LANE A to EYE_DWELL B, four 8-word
       writes 50 ns apart, 8-word writes into the eye and capture windows and
       general-register words behind them, with no error bit and every word
       read back as written
   * - ``readahead_stopped_clocks``, ``readahead_stopped_clocks_upgrade``
     - with both link clocks stopped, 3-word bursts from the last word of
       link A, link B and eye A, each word equal to its single read and no
       underrun
   * - ``retrain_first_word``
     - link B retrained with a frame header in the receiver's first word, the
       next block's first frame whole and the partial block's frames counted,
       every counter exact before the retrain
   * - ``lane_skew``
     - 19.1 UI of lane skew at the pins on both links, the design notes' limit,
       with the link clocks drifting by 200 ppm
   * - ``lane_skew_beyond``
     - 30 UI on link B, which must fail to train while link A carries traffic
   * - ``train_phase_split``, ``train_phase_split_upgrade``
     - link A's lanes in two groups 805 to 865 ps apart in sub-bit phase, so
       that no one tap lies in every lane's eye, up within 1 ms of power-up,
       then traffic on both ports
   * - ``retrain_phase_step``, ``retrain_phase_step_upgrade``
     - link B's lanes at one phase with a 746.7 ps eye, moved 215 ps after
       the first training so that the eye's centre lies at tap 14.5, then
       retrained by the host, up at the first attempt and within 1 ms of the
       request
   * - ``eye_tap_high``, ``eye_tap_low``
     - a full measurement at each end of the taps that training reaches with
       certainty: link B's lanes at 945 ps, aligned at tap 80 and trained at
       86 to 93 with the second sweep one UI down, and link A's lanes at
       710 ps, aligned at tap 48 and trained at 29 to 36 with the second sweep
       one UI up, the port out of service for 1,300 µs so that the traffic
       after it waits for the 1 ms return
   * - ``eye_jitter``
     - lane 7 of link A with 100 ps rms of edge jitter, 800 ps from end to end
       at the testbench's four-sigma cut, beyond the 250 ps of the design
       notes' eye budget. A listed miss: four headers a tap cannot find the
       lane's 14-tap error-free window, and after the return the lane can
       train at its edge
   * - ``eye_jitter_budget``
     - the same measurement with 31 ps rms (248 ps from end to end), lane 7
       trained inside its 24-tap clean eye after the return and no CRC error
   * - ``line_rate_64``
     - release run, 5,000 64-byte frames a port at 14.88 Mpps
   * - ``line_rate_jumbo``
     - release run, 9,600-byte frames back to back at line rate
   * - ``line_rate_64_slow_clocks``, ``line_rate_jumbo_slow_clocks``
     - the two release runs with both link clocks 200 ppm slow and both lines
       100 ppm fast
   * - ``line_rate_64_slow_clocks_capture``
     - the 64-byte slow-clock run with a burst of 10 captured frames after
       every 243 good ones on each port, 8 records passed and 2 refused by each
       token bucket a burst at 500,000 records a second a port, so that the
       capture FIFOs fill at the rate limit
   * - ``line_rate_64_slow_clocks_capture_upgrade``
     - the same on the upgrade image with the 25 MHz oscillator 200 ppm slow
       (``ref_ppm``), so that the core, tracker and SDRAM clocks are slow too
   * - ``line_rate_sizes``, ``line_rate_sizes_upgrade``
     - release runs, one on each image, 16 frames of every size from 64 to 160
       bytes, one below, at and one above every multiple of 16 up to 1,518, and
       1,518, 9,599 and 9,600 bytes, back to back at line rate on both ports,
       with no frame held on the link
   * - ``link_rate_sizes_lanes``
     - release run, the same sizes at link rate with one idle byte ahead of a
       frame of even length, so that 16 frames of each size start at every lane
       of the core word; written by ``tools/lane_sizes_case.py``
   * - ``smoke_upgrade``
     - the upgrade image with both links up, histogram edges set on each port
       and a few frames spread over the latency bins
   * - ``v2_offsets``
     - version 2 signatures at every frame offset from 0 to 63, in minimum
       frames of every encapsulation and at every start lane, both ports
   * - ``v2_jumbo``
     - version 2 in 9,600-byte frames back to back at line rate, latencies
       beyond 2^31 ns, an oversize neighbour
   * - ``v2_mixed_line_rate``
     - both versions mixed in 64-byte frames at 14.88 Mpps, on one stream and
       on different streams
   * - ``v2_chance_matches``
     - chance matches of either magic ahead of the signature, and the IPv4
       destination of review finding V1
   * - ``v2_chance_long``
     - frames of 7,734 bytes and more behind the IPv4 destinations of review
       finding V1, with and without a VLAN tag, and a magic in the UDP ports
       eight bytes ahead of the signature, all good
   * - ``v2_corrupt``
     - corrupted fields of version 2, with and without fill, every errored
       frame captured
   * - ``v2_latency``
     - version 2 latencies beyond 2^31 ns, out of range and negative, across
       the 2^36 ns wrap, beside version 1 frames with the same latencies
   * - ``v2_fill_seed``
     - the version 2 fill seed from signature bytes 4 and 5 as sent, fills of 2
       to 9,000 bytes, stream IDs at the ends of both ranges
   * - ``v2_histogram``
     - the upgrade image's histogram bins for version 2 latencies from
       2^31 − 1 to 2^32 − 2, and 2^32 − 1 in no bin
   * - ``memtest_pass``
     - an SDRAM test of one row a bank on a good memory, its status while it
       runs, its results, and a capture read and the ring registers in the
       first transactions after done
   * - ``memtest_dq_stuck``, ``memtest_address``, ``memtest_refresh``
     - the SDRAM model with DQ5 stuck at 0, with A7 and A8 tied together, and
       ignoring refresh with a retention of 2 µs, each reported as the model
       predicts (errors, errors per DQ bit, first failing address, pass clear)
   * - ``memtest_ring``
     - a test started with five records in the ring, capture reads and a
       release while it runs and a capture read after done, all on the empty
       ring, then capture again with every record compared
   * - ``memtest_registers``
     - both links, both ports' counters, three stream records, the general
       registers and the capture configuration read while a test runs
   * - ``memtest_abort``, ``memtest_order``
     - abort by MEMTEST_CTRL bit 1, a second start refused while running,
       start and abort written back to back and up to 5 µs apart, and a start
       that follows an abort, refused or accepted
   * - ``memtest_reset``
     - an SDRAM-domain reset in the middle of a test, with a start during the
       reset, the status read in the first transaction after it, the test
       registers at 0 and MEMTEST_ROWS at 4,096
   * - ``memtest_rows``
     - MEMTEST_ROWS at power-up, writes of 0, 4,097 and 8,191 ignored, and a
       write during a test of 3 rows that leaves it at 3 rows

Netlist, pins and place and route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make synth`` synthesizes both images with ``synth_ecp5``, ``make pack`` packs
them with ``nextpnr-ecp5 --pack-only``, which checks every primitive, pin and I/O
setting, and ``make pins`` checks the LPF against the pin rules. Note that CI
writes no bitstream, because ecppack needs a routed design. The bitstream is
packed by ``flow/pnr.sh`` in every full-size run, after the timing, pin budget,
crossing and global-clock checks listed above.

The crossing check bounds each crossing by its kind. A Gray pointer must arrive
within the smaller of its two clock periods, and a word that a handshake carries
within two periods of its destination clock. A crossing that no synchronizer
rule covers fails. The global-clock check fails when fewer globals are routed
than DCCAs are placed, because nextpnr still reports a frequency for a clock
whose global it left unrouted.

Release checks
~~~~~~~~~~~~~~

Four scripts under ``tb/release/`` and the register compatibility run of
``tb/top/compat.sh`` check the whole design for a release. Each prints its
progress, ends with a pass and fail count and fails on a missing tool, a crash
or a time-out. ``tb/release/README.md`` describes the four scripts in full.
You run all five with ``make release``, or one with ``make
release-coverage``, ``make release-netlist``, ``make release-four-state``,
``make release-power-up`` or ``make release-compat``.

.. list-table:: Release checks
   :header-rows: 1

   * - Script
     - Checks
     - Target
   * - ``coverage.sh``
     - line coverage of ``rtl/**/*.sv`` by the top-level cases, merged over
       both images
     - 90% of the RTL lines
   * - ``netlist_smoke.sh``
     - ``smoke`` on the ``synth_ecp5`` netlist of the shipping image and
       ``smoke_upgrade`` on that of the upgrade image, with the project's own
       DP16KD and TRELLIS_IO models
     - the case matches the model, and the host reads the same as on the RTL,
       except the links' RETRAINS, RETRAIN_TIME and LANE_TAP, which follow
       the start state (the netlist's flip-flops start at 0, the RTL's at
       random) and are exempted only where the model checks them
       (``tb/release/observed_diff.py``)
   * - ``four_state.sh``
     - control outputs of ``tpa_top`` in Icarus, on the RTL as written and as
       Yosys elaborates it, for both images
     - no X or Z on a control output after the resets
   * - ``power_up.sh``
     - ``smoke``, ``register_map`` and ``register_map_upgrade`` with every
       flip-flop that has no declared power-up value starting at 0, at 1 and
       at random on three seeds
     - every case matches the model in all five settings
   * - ``tb/top/compat.sh --all-v1 e1ea3f0``, and again with
       ``--swap-images``
     - every case of release 1.0 that sends version 1 signatures only, on the
       RTL of release 1.0 and on the current RTL, each case on the image it
       names and then on the other image (the histogram edges set when a case
       moves to the upgrade image)
     - every register word of release 1.0 reads the same on both sides, apart
       from the case's exempted words (section Words that follow the
       training), each of which the model checks on both sides; both sides
       pass the case against the model; the case's own reads, records and
       captures are the same

Words that follow the training
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Training changed after release 1.1 (the lanes are held in align reset while
the taps move), so it ends on other taps and after another time than in
release 1.0. A word whose value follows the training can then differ from
release 1.0 with both releases correct. Such a word is exempted from the exact
comparison only in a case in which the model checks its absolute value, and
``tests/cases/compat/exemptions.yaml`` names the words of each case with the
reason. ``compat.sh`` looks up the model's check of every exempted word in
both sides' ``expected.json`` and fails the case when it is missing or spans
the whole register. The same field of an observed link read or counter
snapshot is skipped only where the model checks that field too.

.. list-table:: Exempted words and the model's check
   :header-rows: 1

   * - Word
     - Cases
     - Model's check
   * - RETRAINS
     - every case, for each link that trains
     - at least the host requests and CRC bursts of the link, at most twice
       its triggers (clock stops included) and one, as every training may
       time out once
   * - RETRAIN_TIME
     - every case, for each link that trains
     - 11,264 to 40,000 word clocks: one attempt dwells 80 word clocks at
       each of 128 taps and waits for 64 agreeing blocks before it ends, and
       is restarted after 40,000
   * - LANE_TAP
     - every case, for each link that trains, unless a lane has edge jitter
     - for every lane, the tap times 25 ps plus the lane's own sub-bit delay
       lies within 4 taps of the link's phase modulo one bit, or the tap is
       the middle of an eye that tap 0 or tap 127 cuts short, and no bit
       outside the 7-bit taps is set. SCAN passes a tap in the 200 ps of
       random level beside the clean eye with a chance of 0.18, so a lane
       lies beyond 4 taps with a chance of 2.1e-6 and a whole eye measures
       33 to 42 taps (``python3 -m tpa.scan`` in ``model``)
   * - EVENT_DROPS of both ports
     - ``resets``
     - good frames from the start of the tracker reset to the end of its
       2,049-clock wipe, each end known to within 1 µs (428 to 489)
   * - LOST_FRAMES of link B, and port B's frames, bytes, good, link_error,
       undersize and link_lost_frames
     - ``retrain_first_word``
     - counted from the block in which the training ends, RETRAIN_TIME / 16
       plus one to three blocks after the request, with the frame cut by the
       request at any place the host's timing allows

Both ``resets`` and ``retrain_first_word`` also snapshot the counters just
before the first reset or the retrain, where the model gives every count
exactly, so the exempted counters are checked in absolute value before and
after it.

A word of a link that must fail to train (link B in ``lane_skew_beyond``) is
not exempted, because the model does not check it.

``tb/release/coverage_off.vlt`` lists the files left out of the coverage
measure, and ``coverage.sh`` names each of them in its output as not measured.
The list is empty. ``rtl/link/link_unpack.sv`` was left out at release 1.0,
because Verilator 5.046 stopped with an internal fault when it instrumented that
file (commit a8d7f9f). One line of it now uses a bitwise AND, proved equivalent,
on which Verilator does not fault (commit 2d9f653, run record "Unpacker form
for Verilator line coverage"), so its lines count towards the 90% figure.

``tb/release/coverage_waivers.txt`` names the RTL files that hold continuous
assignments and no procedural block, on which Verilator places no line point,
each with its reason. The report prints each as not measured and fails when a
listed file has a procedural block or line points. It holds
``rtl/host/host_identity.sv``, one DP16KD whose contents the flow writes after
routing and the assignment of its outputs.

.. list-table:: Last runs of the release checks
   :header-rows: 1

   * - Script
     - Result
     - Run
   * - ``coverage.sh``
     - 108 passed, 1 failed, 97.4% of 3,305 lines over the 104 cases of both
       images, ``host_identity.sv`` waived; every case but ``eye_jitter``
       matched the model
     - run record "Release 1.5: full-size runs at commit 0980364" (``make
       full`` on a clean clone of 0980364)
   * - ``netlist_smoke.sh``
     - 19 passed, 0 failed, both netlists matching the model and reading as
       their RTL
     - same record
   * - ``four_state.sh``
     - 14 passed, 0 failed, both images, on the RTL and on its Yosys
       elaboration, no control output unknown and no data bus bit driven
       unknown for 5 µs after the resets
     - same record
   * - ``power_up.sh``
     - 15 passed, 0 failed
     - same record
   * - ``compat.sh --all-v1 e1ea3f0``, with and without ``--swap-images``
     - 0 passed, 34 failed in each run at 0980364: the old side's cases did
       not generate, because the model read the register header for every
       case. Mended in the model at 91eb955 and not run again; at e0c25bc 32
       of 34 passed each way
     - same record, and "Release 1.4: full-size runs at commit e0c25bc"

The first coverage run fell short by the lines that only ``resets`` reaches.
Three files were below 90% (``core_verifier.sv`` 81.5%, ``host_master.sv``
83.0%, ``host_top.sv`` 87.5%), mostly because functions that only compute
constants count as never hit. The SDRAM model has since let refresh be
postponed 8 times (commit 7e6a2a1), and ``resets`` has passed in every recorded
``--ci`` run since commit d0d06a6. The four-state run needed Icarus rewrites of seven RTL files, each proved
equivalent with Yosys, and power-up values on the ``sync_bit`` stages and the
quad-SPI sequencer (commit 780a8e6). It covers 5 µs after the resets with
link A running, link B stopped and no host traffic.

Planted faults
~~~~~~~~~~~~~~

``tools/mutants.py draw --seed S --count N AREA...`` draws lines at random from
the RTL, the LPF or the pin-plan generator and a fault for each from a fixed
list of operators, and appends them to ``tests/mutants/table.tsv``. An area is
a folder or a single file. ``tools/mutants.py run`` applies each row to a copy
of the tree under ``build/mutants``, runs the check of its area, four at a time
unless ``--jobs`` says otherwise, and fails unless every check fails. The check
is the unit runner for a unit's RTL, the top-level CI run (``tb/top/run.sh
--ci``) for ``rtl/top`` and ``rtl/lib``, and ``flow/pinplan.py --check`` for the
LPF, after regenerating it for the generator. A check that runs past 600 s, or
2,400 s for the top-level run, fails. The run also fails when the table has
fewer than three rows or none in the constraints.

A row is found at its drawn line, or else at the one line whose stripped text
equals the row's text exactly, so an edit above it does not lose it. The run
prints the move ("moved from line 445 to 285"), and the table keeps the drawn
number. A row whose text is gone or is on more than one line fails. Rows are
only ever added. A row that no longer applies is listed in
``tests/mutants/retired.tsv`` with its reason, and the run names it and skips
it.

.. list-table:: Planted faults
   :header-rows: 1

   * - Id
     - Line
     - Operator
     - Last result
   * - 1
     - ``rtl/core/core_counters.sv:47``
     - eq-to-ne
     - caught, 10 passed, 21 failed, 236 s
   * - 2
     - ``rtl/host/host_bridge.sv:238``
     - plus-to-minus
     - caught, 77 passed, 2 failed, 253 s
   * - 3
     - ``rtl/capture/capture_port.sv:143``
     - one-to-zero
     - retired, the line was rewritten when the frame store became a word ring
       (commit 2fd3df4)
   * - 4
     - ``constraints/tpa.lpf:217``
     - lvcmos33-to-25
     - caught, the LPF differs from what the generator writes
   * - 5
     - ``rtl/link/link_core.sv:291``
     - and-to-or
     - caught, 33 passed, 2 failed, 166 s
   * - 6
     - ``rtl/tracker/tracker_port.sv:102``
     - and-to-or
     - caught, 8 passed, 74 failed, 45 s
   * - 7
     - ``flow/pinplan.py:139``
     - pll-input-ulc-to-urc
     - caught by the rule that holds the oscillator on A2
   * - 8
     - ``rtl/capture/capture_memctl.sv:307``
     - zero-to-one
     - retired as equivalent, judged by reasoning and not proved (commit
       c13947a)
   * - 9
     - ``rtl/capture/capture_port.sv:380``
     - lt-to-ge
     - caught, 1 passed, 26 failed, 224 s
   * - 10
     - ``rtl/core/core_locator.sv:92``
     - zero-to-one
     - missed by the core unit test, 31 passed, 0 failed, 200 s; caught since the test ``core_reset_edges``, 32 passed, 1
       failed, 251 s
   * - 11
     - ``rtl/core/core_verifier.sv:191``
     - zero-to-one
     - missed by the core unit test, 31 passed, 0 failed, 194 s; caught since
       the test ``core_reset_edges``, 32 passed, 1 failed, 240 s
   * - 12
     - ``rtl/tracker/tracker_update.sv:147``
     - minus-to-plus
     - caught, 64 passed, 18 failed, 33 s
   * - 13
     - ``rtl/capture/capture_memctl.sv:445``
     - and-to-or
     - caught at line 285 of 1913a63, 1 passed, 26 failed, 227 s
   * - 14
     - ``rtl/host/host_qspi.sv:127``
     - and-to-or
     - caught, 52 passed, 27 failed, 197 s
   * - 15
     - ``rtl/top/clocks.sv:184``
     - one-to-zero
     - caught by the top-level CI run, 0 passed, 8 failed, 949 s; 451 s since
       a case ends when the device is not ready 200 us after power-up

The results are those of the whole-table run in the run record "Planted
faults in every unit, and rows that survive moved lines", made four at a time
on an export of commit 1913a63 with that record's tool and table and the
harness of the run record "Stream-bridge harness: the stale acknowledge at a
short timeout" added, and with two top-level cases at a time. That run
took 15 min 51 s (11 passed, 2 failed), and row 15 set its length. Rows 10 to
15 were drawn, one for each unit that had no row, and written to the table
before they ran, but the table was not yet committed then. Row 13 was drawn
from a working copy of ``capture_memctl.sv`` and found by its text at line
285. Rows 10 and 11 were missed because the core unit test never presented a
frame start or end at the edge where a reset ends. The test
``core_reset_edges``, written from the specification, now does, and catches
both (run record "Core resets at the release edge, and a top-level case that
stops when the device never comes up").

Rows 10 and 11 each set a stage's valid flag during a core reset, so one
extra valid cycle leaves the stage as the reset ends, carrying that stage's
unreset start or end flag. The core unit test offered no start or end flag
there until ``core_reset_edges``, which makes core resets with frame starts,
frame ends and one-word frames on the cycles around the release. Both rows are
caught by it, and the CI table below gives the last whole-table run.

Row 3 failed an earlier run because its line had moved, and it was retired.
Row 7 was drawn and run in one sitting, so it was not committed before its
run. Row 8 only changes which of a waiting write and a copy goes first when
both prefetch buffers free within one 0.42 µs copy, which the host cannot
cause over quad-SPI, and it stays in the table and in the known issues. Row 8
was missed (27 passed, 0 failed) in the run record "Planted faults in the
capture unit after the frame-store rewrite" before it was retired.

Required tests
--------------

No simulation, synthesis or place and route was run to write this revision of
the document. Every state below is read from the run record, README table or
commit named beside it, and a run on a working tree says so, because such a
tree could hold edits of other units that were not yet committed. Release 1.3
is commit 42961db, whose RTL is that of 6ea92d7. Its place and route and its
simulation checks ran at that commit by ``make full`` on a clean clone (run
record "Release 1.3: full-size runs at commit 42961db"). The CI states are
those of a clean-clone run of ``.ci/run`` named in the CI table.

CI content
~~~~~~~~~~

.. list-table:: Tests that CI must run
   :header-rows: 1

   * - Test
     - Where
     - Last state
     - Source
   * - documents parse
     - ``make docs``
     - 10 documents parse
     - run record "Release 1.3: full-size runs at commit 42961db", section CI
       beside the place and route (commit 42961db)
   * - register source and compatibility
     - ``make regmap``
     - the tables and header match the source, and both images keep the
       release 1.0 and 1.1 maps
     - same run
   * - lint
     - ``make lint``
     - no warning on 32 RTL files and the ECP5 models
     - same run
   * - reference model unit tests
     - ``make model-test``
     - 344 passed
     - same run
   * - unit testbenches
     - ``make unit``
     - link 46, core 35, tracker 82, host 89 and capture 36 passed, 0 failed
     - same run
   * - self-checking top-level testbench
     - ``make tb`` (``tb/top/run.sh --ci``)
     - the eight CI cases pass, and each also passes in the full-length run
       of all 89 cases at 42961db
     - same run, and the release 1.3 record for ``--full``
   * - short frames
     - case ``stalls`` (back to back, upgrade image)
     - passes
     - same runs
   * - stalls
     - case ``stalls`` (idle gaps from one byte to 20 µs)
     - passes
     - same runs
   * - errors
     - cases ``frame_errors``, ``bad_blocks``
     - both pass
     - same runs
   * - resets
     - case ``resets``
     - passes
     - same runs
   * - drifting clocks
     - case ``stalls`` (±200 ppm)
     - passes
     - same runs
   * - link retrain and clock loss
     - cases ``retrain``, ``clock_stop``
     - both pass
     - same runs
   * - register map
     - cases ``register_map``, ``register_map_upgrade``
     - both pass
     - same runs
   * - synthesis of both images
     - ``make synth``
     - shipping 42,273 LUT4 and 136 DP16KD, upgrade 45,114 LUT4 and 184
       DP16KD
     - LUT4 from the netlist smoke test and DP16KD from packing, release 1.2
       record
   * - packing of both images
     - ``make pack``
     - both images pack for the LFE5U-85F-7 in CABGA554
     - CI run of the release 1.2 record
   * - pin rules and pin list
     - ``make pins``
     - 102 pins pass every rule, and ``doc/pinlist.csv`` equals what the
       generator writes
     - same run
   * - planted faults
     - ``make mutants``
     - 13 of 13 active rows caught (rows 1, 2, 4 to 7 and 9 to 15); rows 3
       and 8 retired (``tests/mutants/retired.tsv``)
     - same run

Single-domain resets
~~~~~~~~~~~~~~~~~~~~

Every domain must be reset alone under traffic, and a port of the domain must
be accessed in the first cycle after the reset ends. At the pins the host can
reach a domain no earlier than its first quad-SPI transaction after the reset,
and a domain's first transfer can come no earlier than the edge that the clocks
and resets document derives (section First transfer after a reset), because
every input FIFO of a domain is cleared on both sides by its reset. Register
accesses in the very first cycle are therefore made by the unit testbenches at
the unit's own ports.

.. list-table:: Reset tests
   :header-rows: 1

   * - Domain
     - Reset alone in mid-traffic
     - First access after the release
     - Last state
   * - core
     - link unit test, core unit test ``core_reset``, capture unit test
       ``reset_core``, top cases ``resets`` and ``first_access``
     - core unit test (register access and frame start in the first cycle),
       capture unit test ``reset_core``, first core word on its derived edge
       (``first_access``), first quad-SPI transaction (``resets``)
     - all pass
   * - tracker
     - core unit test ``tracker_reset``, tracker case ``reset_mid_traffic``,
       stream-bridge harness, top cases ``resets`` and ``first_access``
     - tracker case ``reset_mid_traffic`` (event offered in the first cycle),
       first events on tracker edge 2,049 (``first_access``), first quad-SPI
       transaction (``resets``)
     - all pass
   * - register bus
     - top case ``resets``, stream-bridge harness (host unit test without
       traffic)
     - host unit test, ID read in the first transaction after ready, 408 ns
       after the reset ends (``resets``)
     - all pass
   * - SDRAM
     - capture unit tests ``reset_sdram`` and ``refresh_reset``, top cases
       ``resets`` and ``first_access``
     - capture unit test ``reset_sdram``, first record on SDRAM edge 20,071
       with a record waiting (``first_access``), first quad-SPI transaction
       (``resets``)
     - all pass
   * - link
     - link unit test (clock stop, bad-block burst), top cases ``clock_stop``,
       ``retrain`` and ``retrain_first_word``
     - link unit test, the first frame after a retrain (``retrain_first_word``)
     - all pass
   * - reference
     - ``sim/ecp5/tests/run.sh`` (``clocks_tb``), without traffic
     - not written
     - every ECP5 model test passed in Icarus and in Verilator, without
       traffic
   * - quad-SPI
     - host unit test, every transaction cut short at every clock
     - host unit test, the next transaction
     - passes

The unit states are those of the CI table above. The states of ``resets``,
``first_access``, ``clock_stop``, ``retrain`` and ``retrain_first_word`` come
from the full-length run of every case at 42961db (run record "Release 1.3:
full-size runs at commit 42961db"), and the reference row from
``sim/ecp5/tests/run.sh`` at 9e99df9 (``clocks_tb`` 13 checks in each
simulator, run record "Release 1.2: full-size runs at commit 9e99df9"), which
was not run again. The top-level reset cases ran on the shipping image only, apart from
the register compatibility run on the other image, which ran ``resets`` and
``first_access`` on the upgrade image.

Release items
~~~~~~~~~~~~~

.. list-table:: Tests needed for a release
   :header-rows: 1

   * - Test
     - Where
     - Last state
     - Source
   * - full-length Verilator runs at the stated rates
     - ``make tb-full``, cases ``line_rate_64``, ``line_rate_jumbo``, their
       ``_slow_clocks`` versions, ``line_rate_64_slow_clocks_capture`` and
       ``line_rate_sizes``
     - all pass in the full-length run of every case at 42961db (89 passed,
       0 failed), with the upgrade forms of ``line_rate_sizes`` and of the
       slow-clock capture case. At 9e99df9 ``line_rate_sizes`` sent 352 sizes at line rate
       with no frame held on the link, and
       ``line_rate_64_slow_clocks_capture`` fills the capture FIFO to 6 of 8
       with no FIFO drop. The core-clock FIFO reaches 6 of 16 and the event
       FIFO 2 of 16 as the writer sees them.
     - run records "Release 1.3: full-size runs at commit 42961db", "Release
       1.2: full-size runs at commit 9e99df9", "Line rate at every frame
       size", "Capture at the clock limits" and "Cases left out of release 1.2"
   * - register compatibility with release 1.0
     - ``make release-compat``
     - not met: of the 34 version 1 cases of release 1.0, 33 read every
       compared word as release 1.0 does under the exemptions, on the image
       each names and again on the other image. ``lane_skew_beyond`` differs
       in link B's LANE_TAP after its failed training, which the model does
       not check. Every case passed against the model on both sides.
     - run record "Release 1.3: full-size runs at commit 42961db"
   * - nextpnr on the committed seed and three others, hold included
     - ``make full-pnr``
     - both images on seeds 1 to 4 meet every clock with no hold violation
       printed and 8 of 8 globals routed. The tightest clock is the upgrade
       tracker on seed 2 (81.54 MHz against 75.00).
     - run record "Release 1.3: full-size runs at commit 42961db"
   * - every port with its pin and I/O standard
     - ``make pins``, ``flow/pnr.sh``
     - passes; the pin list equals what ``flow/pinplan.py`` writes
     - CI on a clean clone of 7683096 and the release 1.2 run record
   * - every clock crossing bounded in the routed delays
     - ``flow/crossings.py`` in ``flow/pnr.sh``
     - 0 problems on every run: 31 clock pairs and 1,629 bundles shipping,
       30 and 2,224 upgrade; the least reset-crossing margin is 0.156 ns
       (upgrade seed 2)
     - run record "Release 1.3: full-size runs at commit 42961db"
   * - link interface timing budget
     - design notes, Link timing
     - written from the Trellis speed-7 figures, the clock duty-cycle limit not
       checked against routed figures
     - commit c13947a
   * - SDRAM and quad-SPI interface timing budgets
     - SDRAM interface timing, interface document, ``flow/io_budget.py``
     - 14 budgets checked, 0 missed, on every run of both images, with the
       SDRAM, host and board figures assumed
     - run record "Release 1.3: full-size runs at commit 42961db"
   * - units out of context at 4/3 of their clocks
     - ``flow/ooc.sh``
     - the units changed in release 1.3: capture port 139.35 and 138.03 MHz
       at 125, link word clock 117.95 to 120.00 at 114 on seeds 2 to 4 and
       112.84 on seed 1 (a miss of 1.0%), core 164.69 and 174.76 at 125, host
       SCK 107.25 and 108.55 at 83, SDRAM side 155.91 and 157.78 at 133
     - run records "Units changed in release 1.3, out of context at 4/3 of
       their clocks", "Link receiver area: one slip for the measured lane"
       and "SDRAM side register read with a registered select"
   * - 90% line coverage of the RTL
     - ``make release-coverage``
     - not met: 97.5% of 3,181 lines over the 89 cases of both images, but
       4 of the 89 cases do not match the model under coverage (see Release
       checks)
     - run record "Release 1.3: full-size runs at commit 42961db"
   * - smoke test on the synthesized netlist
     - ``make release-netlist``
     - 19 passed, 0 failed on a clean clone of 824761a: both netlists match
       the model and read the same as their RTL, except link B's training
       words, which the model checks
     - same record (clean clone of 824761a)
   * - four-state Icarus run, no unknown control output after reset
     - ``make release-four-state``
     - 14 passed, 0 failed, both images, on the RTL and on its Yosys
       elaboration, no control output unknown and no data bus bit driven
       unknown for 5 µs after the resets
     - same record
   * - power-up settings
     - ``make release-power-up``
     - 5 passed, 0 failed
     - same record
   * - configuration flash image
     - ``make flash``, ``make flash-check SELF_CHECK=1``, ``make bundle``
     - the image passes every read-back check and the three bad images fail;
       the bundle holds both bitstreams, the image, the pin list and the
       header with their SHA-256 sums
     - same record
   * - bitstream packs, identity RAM written
     - ``flow/pnr.sh`` (ecppack, ``flow/identity.py``)
     - every run packed, with 42961db6 in block RAM 126 (shipping) or 174
       (upgrade)
     - same record

Hold is an absence check, because nextpnr prints only violations. ``make
full`` ran as one command from a clean clone of 42961db (run record "Release
1.3: full-size runs at commit 42961db"). Every simulation in it except line
coverage ran without the IDDR71B model's setup and hold check, which
Verilator dropped (run record "Training width under --coverage-line").

Design review rows
~~~~~~~~~~~~~~~~~~

Each row of the design review names the test that covers it. Every named case
exists in ``tests/cases/``.

.. list-table:: Design review coverage
   :header-rows: 1

   * - Row
     - Covered by
     - Last state
   * - R1
     - top case ``clock_stop``
     - passes
   * - R2
     - top case ``min_frames``
     - passes
   * - R3
     - top case ``frame_errors`` (padding after the checksum)
     - passes
   * - R4
     - model unit tests, top case ``swaps``
     - model passes (257), ``swaps`` passes
   * - R5
     - top case ``bad_blocks``
     - passes
   * - R6
     - host unit test, first status and ID reads of every top-level case
     - host test passes (78), ``resets`` reads the ID 408 ns after the reset
       ends
   * - R7
     - host unit test
     - passes (78)
   * - R8
     - model unit tests, tracker unit test
     - model (257) and tracker (82) pass
   * - R9
     - tracker unit test (``clear_all_under_traffic``)
     - passes (82)
   * - R10
     - link timing budget in the design notes
     - written from the Trellis figures, duty cycle not checked against routed
       figures (commit c13947a)
   * - R11
     - ``flow/io_budget.py`` on every full-device run, SDRAM interface timing
     - read capture in the DQ I/O cells on ``clk_sdram``, no crossing left,
       budget passes on every run of both images, seeds 1 to 4 (run record
       "Release 1.1 place and route, both images on seeds 1 to 4")
   * - R12
     - first full-device run
     - passes (run record "Skeleton place and route, shipping image, seed 1")
   * - S1
     - model unit tests, tracker unit test, top case ``loss``
     - all pass
   * - S2
     - link unit test, top case ``quiet_line``
     - link passes (35), ``quiet_line`` passes
   * - S3
     - model unit tests, top case ``bad_signature``
     - both pass
   * - S4
     - model unit tests, top case ``loss`` (port B)
     - both pass
   * - S5
     - capture ring model, capture unit test
     - passes (27)
   * - S6
     - link unit test, top case ``mixed_sizes``
     - link passes (35), ``mixed_sizes`` passes
   * - W1
     - capture unit test ``memtest_flush``, top case ``memtest_ring``
     - both pass (run record "SDRAM test: unit tests and top-level cases")
   * - W2
     - capture unit test ``memtest_consume``
     - passes (same run record)
   * - W3
     - capture unit test ``memtest_drops`` (start, end and abort at six
       offsets across a record, captured frames of 1,800 to 2,148 bytes)
     - passes (same run record)
   * - W4
     - capture unit test ``memtest_abort`` (aborts 14 cycles to 5 µs after
       the start), top cases ``memtest_abort`` and ``memtest_order``
     - all pass (same run record). Starts and aborts one register-bus cycle
       apart were not made, because the pins cannot place two writes closer
       than one transaction.
   * - W5
     - capture unit test ``memtest_run``, top cases ``memtest_rows`` and
       ``memtest_reset``
     - all pass (same run record). A test of all 4,096 rows after a reset is
       the unit test ``memtest_full``, outside CI.
   * - X1
     - top cases ``readahead_snapshot``, ``readahead_reset`` and their
       ``_upgrade`` forms
     - pass at 42961db. The snapshot and reset cases fail on the release 1.2
       RTL (run record "Read-ahead cases on the release 1.2 RTL").
   * - X2
     - ``flow/port_split.py`` in ``make split`` and ``make full-pnr``
     - passes both netlists of 42961db with no listed exception, and fails
       the release 1.2 netlists and its planted netlists (run record "Port
       split: merged per-port cells and the check before placement")
   * - X3
     - ``tb/top/compat.sh --all-v1`` with ``tests/cases/compat/exemptions.yaml``
     - ``resets`` (18 words exempted) and ``retrain_first_word`` (27) pass on
       both images and swapped at 42961db, each exempted word checked by the
       model; a planted exempted word that the model does not check fails
       (run record "Register compatibility with exemptions that the model
       checks"). ``lane_skew_beyond`` fails on a word that is not exempted.
   * - X4
     - ``flow/place_stats.py`` and the legalisation limit of ``flow/pnr.sh``
     - every run of 42961db, both images on seeds 1 to 4, legalised its logic
       within 191 s from 9.6% to 10.0% COMB overlap (run record "Release 1.3:
       full-size runs at commit 42961db")
   * - X5
     - top cases ``readahead_windows`` and ``readahead_windows_upgrade``
     - pass at 42961db with EYE_CMD served by its link bridge. They also pass
       on the release 1.2 RTL, which served EYE_CMD from the general
       registers.
   * - X6
     - ``tb/unit/link/models_tb.sv`` with a check of the sampling window, and
       the link unit test, on the corrected model
     - the model names both edges of D in every build since bb6dab7, and
       the link unit test passes 48 of 48 with the per-lane ALIGN of row Y1
       (run record "ALIGN lane by lane, at four candidate taps")
   * - Y1
     - top cases ``train_phase_split`` and ``retrain_phase_step``, both
       images; link unit test scenarios ``phase_groups`` and ``phase_low``
     - pass at e0c25bc, fail on the RTL of release 1.3 (run records "ALIGN
       lane by lane, at four candidate taps" and the lane-phase cases)
   * - Y2, Y3
     - top cases ``host_write_read`` and ``host_write_queue``, both images;
       host unit test
     - pass at e0c25bc, fail on the RTL of release 1.3 (run records of the
       host write path and the host timing cases)
   * - Y4
     - top cases ``readahead_stopped_clocks``, both images; host unit test
     - pass at e0c25bc, fail on the RTL of release 1.3
   * - Y5
     - top cases ``capture_rate_write``, both images; capture unit test
       ``rate_write``
     - pass at e0c25bc, fail on the RTL of release 1.3 (run record of the
       capture rate write)
   * - Y6
     - ``flow/crossings.py --structure-only`` (``make crossings``) and the
       crossing check of every place and route
     - passes both netlists and all eight routed runs of e0c25bc, fails both
       netlists of release 1.3 on the two write-queue pointers and six planted
       netlists
   * - Y7, Y8
     - the crossing check's list of bit synchronizers fed through logic
     - Y7 no longer listed at e0c25bc; Y8 listed and open
   * - Z1
     - top cases ``power_up_capture`` and ``power_up_capture_upgrade``;
       ``flow/start_values.py`` (``make start-values``)
     - both cases fail on the RTL of release 1.4; the check passes both
       images of 0980364 and fails both of release 1.4 (run record
       "Power-up starts of reset flip-flops", the release record for the
       cases on the release RTL)

The top-level states of rows R1 to W5 are those of the run record "Release
1.2: full-size runs at commit 9e99df9" (73 of 73 at that commit), and every
case named there passed again in the full-length run of 42961db (89 of 89).
The unit and model figures are those of the CI table.

Model counterexamples
~~~~~~~~~~~~~~~~~~~~~

Each counterexample of the Murphi models is a case. The tracker pipeline's
cases run in the tracker unit testbench and the capture ring's in the capture
unit testbench. The four stream-bridge cases carry a ``disturb`` key for a
reset in flight, which the stream-bridge harness of the host unit testbench
applies to the RTL (models guide, Test case formats).

.. list-table:: Counterexample cases
   :header-rows: 1

   * - Case
     - Run by
     - Last state
   * - ``tracker/same_stream_stall``, ``tracker/sweep_starved``,
       ``tracker/forward_history``, ``tracker/clear_after_event``,
       ``tracker/reread_after_stall``, ``tracker/forward_second_history``,
       ``tracker/reread_in_read_stage``, ``tracker/late_counters_from_write``,
       ``tracker/clear_all_waits_for_sweep``
     - tracker unit test
     - pass
   * - ``tracker/stale_ack_after_reset``,
       ``tracker/request_after_reset_seen_late``,
       ``tracker/request_not_replayed_after_reset``,
       ``tracker/register_bus_reset_mid_request``
     - host unit test (stream-bridge harness)
     - pass
   * - ``capture/overwrite_counts``, ``capture/overwrite_during_prefetch``,
       ``capture/partial_read_keeps_record``,
       ``capture/read_at_once_after_release``, ``capture/read_while_written``,
       ``capture/reads_back_to_back``, ``capture/release_after_partial_read``,
       ``capture/release_with_no_record``, ``capture/stop_mode_drops``
     - capture unit test
     - pass

The tracker, capture and stream-bridge states are those of the unit tests in
the CI table. The trial count and the reach of the harness come from the run
record "Stream-bridge cases on the RTL" (``rtl/`` of 4072fed), which swept the
reset over 248 trials an image, and from the run record "Stream-bridge
harness: the stale acknowledge at a short timeout", which adds a harness with a
2,048-cycle timeout and a held tracker. The held run reaches the exact point of
``stale_ack_after_reset`` (the access times out as the first flop takes
``ack``, and with ``ack`` in the first flop) in 8 and 8 of 36 trials, and both
planted variants of ``host_stream`` fail. The tracker still never takes the
request in ``request_after_reset_seen_late``, and an ``ack`` that rises after
the timeout edge is ruled out only by the timeout's length. The cases'
expectations alone catch none of the model's variants, so the harness's
handshake and end-of-access checks carry these cases.

Not run
-------

No simulation, synthesis or place and route was run for this revision of the
document, and its states are read from the run records, README tables and
commits named above. The following have no record on the RTL of release 1.3:

* Any simulation in Verilator, other than line coverage, with the IDDR71B
  model's setup and hold check, which Verilator dropped from the ordinary
  builds (run record "Training width under --coverage-line").
* The quad-SPI read margins of every run, which the release 1.3 record gives
  as pass counts.
* The link budget's clock duty-cycle limit against routed figures.
* The fallback to the golden image, which runs in the device's configuration
  logic, and the board runs that the interface document lists for it.
