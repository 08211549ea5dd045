Clocks and resets
=================

Every clock of the analyzer comes from the 25 MHz oscillator, from a link's own
clock pair or from the host's SCK. Two PLLs are used. The system PLL at the upper
left makes the core, tracker and register-bus clocks, and the memory PLL at the
upper right makes the SDRAM clock. The links use no
PLL, so a link that loses its clock never waits for a relock. Every pair of
clocks is treated as asynchronous, and every domain has its own active-high
reset, asserted asynchronously and released on its own clock.

Clocks
------

.. table:: Clocks

   ============ ============ =============================================== ==========
   Net          Domain       Source                                          MHz
   ============ ============ =============================================== ==========
   clk_ref      reference    oscillator on A2 through a DCCA                 25
   clk_core     core         system PLL CLKOP                                93.75
   clk_track    tracker      system PLL CLKOS                                75
   clk_reg      register bus system PLL CLKOS2                               50
   clk_sdram    SDRAM        memory PLL CLKOP                                100
   link ECLK    link A, B    PCLKT pin through ECLKSYNCB, in the link's bank 300
   clk_link     link A, B    CLKDIVF of the ECLK, divided by 3.5             85.714
   qspi_sck     quad-SPI     host SCK on A12 (PCLKT0_0)                      up to 62.5
   ============ ============ =============================================== ==========

The balls are given in the pin plan. The LPF constrains clk25 (25 MHz), both
link clock pins (300 MHz) and qspi_sck (62.5 MHz), and nextpnr derives the PLL
and CLKDIVF outputs from them.

System PLL
~~~~~~~~~~

The core, tracker and register-bus clocks share one VCO, which must be a common
multiple of 93.75, 75 and 50 MHz inside the EHXPLLL's 400 to 800 MHz range. The
least common multiple is 750 MHz, and its next multiple is out of range, so
750 MHz is the only choice. The output dividers follow as 8, 10 and 15. The
loop closes through CLKOP, so CLKOP is 25 MHz × CLKFB_DIV / CLKI_DIV, and 15/4
is the smallest ratio that gives 93.75 MHz. The phase detector then runs at
6.25 MHz, inside its 3.125 to 400 MHz range. Every divider is inside 1 to 128.

.. table:: PLL settings

   ============== ============ ============
   Setting        System PLL   Memory PLL
   ============== ============ ============
   CLKI source    A2 pad       A2 pad
   CLKI_DIV       4            1
   CLKFB_DIV      15           4
   FEEDBK_PATH    CLKOP        CLKOP
   PFD            6.25 MHz     25 MHz
   VCO            750 MHz      600 MHz
   CLKOP_DIV      8            6
   CLKOS_DIV      10           unused
   CLKOS2_DIV     15           unused
   Placement      X1/Y4 (UL)   X125/Y4 (UR)
   ============== ============ ============

The oscillator is on A2, the upper left PLL's dedicated input, and the system
PLL takes it from there. The pin net clk25 has three loads only, the CLKI of
both PLLs and the DCCA ``reference_buffer`` in ``clocks``, whose output clk_ref
clocks the reference domain and nothing else. Keep it that way. nextpnr
promotes a net that clocks flip-flops to a global, and it then moves all of the
net's loads to the global buffer's output, a PLL's CLKI included. While the
reference domain was clocked from clk25 directly, the system PLL therefore took
its reference from the primary clock network.

The design has eight global clocks. nextpnr gives every global the lowest free
of its 16 networks, but only networks 0 to 7 can serve a load that is not a
flip-flop, LUT RAM or I/O register clock, such as a PLL input or a block RAM
clock. A global that needs one of those and finds them taken is left unrouted,
and nextpnr prints no warning and reports its timing as met. The DCCA of
clk_ref, the only one instantiated in the RTL, was routed last in the runs of
``runs/pll-reference.md``, so clk_ref must clock flip-flops only.
``flow/pll_input.py`` fails when nextpnr routed fewer globals than it placed
DCCAs.

Each PLL has two reference inputs, REFCLK0 and REFCLK1, joined by a select in
the PLL's routing tile, and A2's pad reaches input 4 of either. The router
picks the side, and the bitstream sets the select to match.
``flow/pll_input.py`` decodes the select and the input mux from the routed
configuration and fails unless the PLL takes the A2 pad. The run record
``runs/pll-reference.md`` has the route before and after the buffer was added.

Memory PLL
~~~~~~~~~~

The memory PLL takes its 25 MHz reference from the A2 pin net over general
routing, across the top of the die. The upper right PLL's dedicated input balls
stay free, and clk_ref cannot carry a PLL input (see `System PLL`_). The jitter
that this route adds has not been estimated. Its VCO runs at 600 MHz, the
middle of the range, which gives a fine phase step of one eighth of the VCO
period, 208.3 ps (7.5 degrees of the 100 MHz clock).

Only CLKOP is used. The SDRAM pin cells capture read data on clk_sdram
itself, because the SDRAM interface timing budget centres the CAS latency 3
read window 0.014 ns before a clk_sdram edge, and because an I/O cell has one
clock for its input and output registers, which keeps write data and enables in
the same cells. The read data therefore cross no clock.

Link clocks
~~~~~~~~~~~

Each link clock pair enters on its bank's PCLKT pin 0 (H2 for link A, H25 for
link B) and drives the bank's ECLKSYNCB over dedicated routing. The full-device
flow runs without ``--allow-fabric-eclk``, so nextpnr stops if that route is
not dedicated. CLKDIVF divides the 300 MHz edge clock by 3.5 into the
85.714 MHz word clock. Both belong to the link unit.

The link's register port runs on clk_reg, not on the word clock. The link keeps
its registers in the register-bus domain so that they answer while the link
clock is stopped. The status word, the clock-loss flag and the retrain request
cross between the two domains through the synchronizers listed under
`Crossings`_.

Resets
------

The reference domain's reset comes from a 5-bit counter that starts at zero
from configuration and counts oscillator cycles. rst_ref is released after 16
cycles, so it can only be released once the oscillator runs. rst_ref also holds
both PLLs in reset.

Each PLL's LOCK is qualified in the reference domain. A counter cleared
asynchronously by a low LOCK must see 256 reference cycles (10.24 µs) of lock
before the lock is reported, so a lock that drops asserts the dependent resets
at once. The qualified locks are also STATUS bits 2 and 3.

Every other domain's reset is the OR of its sources, asserted asynchronously and
released through ``reset_sync`` (two flip-flops) on the domain's own clock. The
first cycle after a reset ends is therefore a full cycle of that clock. The
request is also ORed into the domain's reset directly, because a domain whose
PLL has not started yet has no clock edge to load its ``reset_sync``. The
request always falls before the chain does, so the release stays on the clock.

.. table:: Reset sources

   ============= ========= ======================================================
   Domain        Reset     Asserted by
   ============= ========= ======================================================
   reference     rst_ref   configuration, for 16 oscillator cycles
   core          rst_core  rst_ref, system PLL not locked, CONTROL bit 0
   tracker       rst_track rst_ref, system PLL not locked, CONTROL bit 1
   register bus  rst_reg   rst_ref, system PLL not locked
   SDRAM         rst_sdram rst_ref, memory PLL not locked, CONTROL bit 2
   link A, B     in link   rst_ref, loss of the link clock, lock or CRC, CONTROL
                 unit      bits 3 and 4 (retrain)
   quad-SPI      in host   CS_N high (asynchronous)
   ============= ========= ======================================================

CONTROL bit 5 resets the host's register-bus logic for 16 cycles. The host unit
does that inside itself from rst_reg and its own counter, and passes the result
(``bus_reset``) to the link ports' register interfaces, which also run on
clk_reg, so that the eye registers clear as the specification's table of mode
changes requires. The other domains' logic on clk_reg sees rst_reg only.

One domain in reset
~~~~~~~~~~~~~~~~~~~

A reset of one domain clears only that domain's registers. Block RAM contents
are not cleared by any reset. The other domains keep running, and every path
into the domain in reset refuses transfers instead of waiting.

.. table:: One domain in reset

   ============= ==================================== =============================================
   Domain        Its reset alone clears               The other domains see
   ============= ==================================== =============================================
   core          both ports' locators, verifiers,     The link side of each core-clock FIFO holds
                 counters and capture engines, and    its write side and drops whole frames, which
                 the core side of the core-clock,     are counted. The register bus answers reads
                 event and capture FIFOs              of port counters with the timeout error.
                                                      The tracker sees no events.
   tracker       both trackers' pipelines and the     The event FIFOs' write sides drop whole
                 tracker side of the event FIFOs      events and count them. Stream operations end
                                                      with the error bit of STREAM_STATUS.
   register bus  the register bus, its bridges and    The quad-SPI target answers with the ready
                 the CONTROL register, so every       bit clear, reads return 00000000 and writes
                 CONTROL reset request is released.   are discarded. The data path keeps running.
                 The counter shadows keep the last
                 snapshot.
   SDRAM         the capture ring, SDRAM controller   The capture engines drop records and count
                 and the read side of the capture     them as FIFO drops. Capture register
                 FIFOs                                accesses end with the timeout error.
   reference     the link clock monitors, the PLL     Every PLL-derived domain is in reset too,
                 lock filters and the PLLs            because the PLLs are.
   ============= ==================================== =============================================

A reset of the SDRAM domain ends an SDRAM test. The sequencer goes back to its
power-up wait, the SCK side of the head record is cleared, MEMTEST_ROWS reads
4,096 and the other test registers read 0. The register-bus side sees the reset
through the STATUS synchronizer, clears running and sets aborted, so a status
read in the first cycle after the reset ends shows aborted and not running. A
start or abort that is crossing when the reset starts is acknowledged by the
SDRAM side without effect. A reset of the register-bus domain clears
MEMTEST_STATUS bits 0 to 3 and 5, a command not yet sent, and both links' eye
registers. The SDRAM side goes on to the end of its test, with bit 4 set until
then, and a link in an eye measurement goes on to its end and retrains. Their
results are lost. A reset of the core or tracker domain reaches neither.

While a reset lasts, no port of the domain accepts a transfer. Every
asynchronous FIFO clears both pointers only through its two-sided handshake, so
its writer sees the FIFO not ready while the reader is in reset, and the
reverse. Every register bridge answers a read of a domain in reset with an
error and reports each write that the domain refuses, or, when the domain's
clock has stopped, ends its requests with its timeout. The quad-SPI target
reports the register-bus domain's reset in the ready bit.

Power-up values
~~~~~~~~~~~~~~~

33,298 flip-flops of the shipping image and 37,214 of the upgrade image have
no reset. They take their value from configuration instead. Yosys maps a
flip-flop's initial value to the REGSET setting of its TRELLIS_FF (SET for 1,
RESET otherwise), and the cell starts from that value when the bitstream
loads. The design instantiates no GSR or SGSR primitive, so Yosys sets GSR to
DISABLED on every flip-flop and nothing resets them after configuration. A
flip-flop without a reset or an initial value in the RTL therefore starts at 0
on the device but unknown in simulation. A flip-flop with a reset takes REGSET
from its reset value, so on the device it starts at that value, whether or not
the RTL declares one. In simulation it is unknown until its reset is seen,
which never happens at the first clock when the reset is already high at time
0 and never happens at all while its domain's clock has not started. Every
flip-flop whose power-up value matters is given it in the RTL, at its
declaration or in an ``initial`` statement, so that simulation and the device
agree. This rests on the TRELLIS_FF model and flip-flop mapping of the Yosys
ECP5 library, and it has not been checked against a Lattice document or on a
board.

A flip-flop with a declared start relies on it, so nothing with an unknown
start may reach it. ``flow/start_values.py`` elaborates ``tpa_top`` with
``read_slang``, ``proc`` and ``flatten`` and follows back through logic, to
the flip-flops that drive them, the data of every declared flip-flop without a
reset, the reset of every declared flip-flop, the data of every declared
flip-flop that samples another clock, and every input of a device cell that
has state of its own (delay lines, gearboxes, I/O registers, clock dividers
and PLLs, but not block RAM, pads or clock buffers). It fails on any
flip-flop with a reset and no declared start that it finds there, and on a
declared start that differs from its flip-flop's reset value, because
synthesis would then add logic to give both. ``make start-values`` runs it on both images in
``make test``. The flip-flops that it asks for are declared at their reset
values: the bus side of every register bridge and its answer outputs,
``host_master``'s bus outputs, the answers of the register ports, every
``reset_sync`` chain, the request, acknowledge and Gray registers of the FIFOs
and handshakes, the link, capture, tracker and CONTROL levels that other
clocks sample, and the controls of the link lanes' delay lines and
gearboxes.

The counts below come from elaborating ``tpa_top`` with ``read_slang`` and
``proc``, removing resets that are tied inactive with ``opt_dff``, and
counting the bits of the ``$dff`` cells that remain, by the instance they
belong to (``runs/release-four-state.md``).

.. table:: Flip-flops without reset

   ============== ========= ========= ==========================================================
   Unit           Shipping  Upgrade   Contents
   ============== ========= ========= ==========================================================
   link A, B      2,903     2,903     lane and deskew words, unpacker lane flags and header
                  each      each      fields, core-clock FIFO read word, held status and lost
                                      count words
   core A, B      5,941     5,941     locator stage words and windows, verifier PRBS state and
                  each      each      words, result and metadata words, counter read word
   tracker A, B   4,899     6,417     pipeline slots, RAM read words, merge, forwarding and
                  each      each      history records, analysis register, histogram words
   capture A, B   1,309     1,309     tap, window, store and job words, capture FIFO data,
                  each      each      token-bucket levels derived from the rate
   SDRAM side     222       222       DQ output data and enables, DQ input registers, capture
                                      configuration
   host           2,862     3,742     synchronizer stages (205), quad-SPI and bridge crossing
                                      state, stream-operation buffer and replies, histogram
                                      edges of the upgrade image (448)
   clocks         5         5         power-up counter of rst_ref
   ============== ========= ========= ==========================================================

The groups are safe for the following reasons:

* Data-path words (link, core, tracker and capture) sit beside a valid flag or
  state register that has a reset, and are read only while that flag is set.
  After any reset a word is loaded before its flag is set, so its power-up
  value is never used.
* The token-bucket levels are computed from the rate register on every core
  clock, so they are correct one cycle after the clock starts.
* Synchronizer stages whose ``rst`` is tied low (205 flip-flops, all in the
  host unit) and the state that they feed on the other side of a crossing have
  no reset on purpose, so that a reset of one domain never moves a toggle, a
  Gray count or a sticky flag while the other domain samples it. Each one is
  declared with its power-up value (``sync_bit`` starts every stage at
  ``RESET_VALUE``, and ``host_master``, ``host_qspi``, ``host_bridge``,
  ``host_top``, ``host_regs`` and ``capture_memctl`` declare theirs). The
  two sides therefore agree from configuration. The capture configuration in
  ``capture_memctl`` has no reset for the same reason, so that the capture
  engines keep capturing while the SDRAM domain is in reset.
* The sequencer of ``host_master`` and the bus side of every register bridge
  have resets but also start at their reset values. Their reset is already
  high when a simulation starts and so gives no edge, and the state without
  reset next to them (the bridge queue and its counts) would otherwise act on
  unknowns at the first clock. On the device the two are the same. The
  unit side of a bridge reads ahead only with reads, whatever the last request
  was.
* The command state of ``host_qspi``, which CS_N high resets, and the SDRAM
  command registers of ``capture_memctl`` have resets and also start at their
  reset values. A simulation that starts with CS_N high or with rst_sdram
  already high sees no reset edge, and the SDRAM command registers would hand
  the pin cells a LOAD MODE at the first clock if they started at 0. The
  release check ``tb/release/power_up.sh`` runs ``smoke`` and the register
  map cases of both images, which read every register at its reset value,
  with every flip-flop without a declared value at 0, at 1 and at random on
  three seeds.
* The DQ tristate registers in ``capture_phy`` have no reset and reload on
  every clk_sdram edge from ``phy_dq_oe``, which rst_sdram clears. Before the
  memory PLL runs there is no edge, and the registers keep their configuration
  value 1, which releases the SDRAM data pins.
* The reference reset counter in ``clocks`` starts at 0 from configuration,
  because no reset exists before it.
* The histogram edges of the upgrade image in the register-bus domain have
  neither a reset nor a declared power-up value. They are 0 on the device
  until the host writes them, and unknown in simulation until then. Their copy
  in the tracker domain is cleared by the tracker's reset and reloaded by the
  edge handshake. They drive no output and only select a bin.

The four-state run (``tb/release/four_state.sh``) shows for both images that no
control output and no output enable is unknown after the resets, with link A
running and link B stopped. It does not show every register above to be
loaded before use, and the groups were read in the RTL by name only, not
register by register.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No domain takes a transfer on the first edge after its reset ends, because
every input FIFO is cleared on both sides by the reset and its reader must
first finish the clear handshake. The table gives the edge on which each
domain takes its first transfer when traffic is waiting. Edge 1 is the first
rising edge of the domain's clock after the edge that releases the reset, and a
transfer is taken on the edge that samples its valid high (and its ready, where
there is one).

.. table:: First transfer after a reset of one domain

   ======== ======================= ================== ============================================
   Domain   Transfer                Edge               Set by
   ======== ======================= ================== ============================================
   core     core word from the      12 or 13, when a   core-clock FIFO clear, then the FIFO's read
            core-clock FIFO         frame start waits  latency
   tracker  track event             2,049, or 2,050    the wipe of 2,048 records, and a waiting
                                    behind a host      host operation ahead of the event
                                    operation
   SDRAM    capture record          20,071 exactly     the 20,000-cycle power-up wait and 69
                                                       cycles of initialization
   ======== ======================= ================== ============================================

Core. The read side of the core-clock FIFO holds its clear request until it
sees the link side's acknowledge through two flip-flops, so the request falls
on core edge 3. The link side sees the fall two link edges later (L1 is the
first link edge after core edge 3, the fall is seen after L2) and drops its
acknowledge on L3, so the FIFO accepts its first word on L4. The link side
writes no word of a frame whose start it dropped, so the first word written is
the first frame start that the unpacker offers on L4 or later. Its write
pointer reaches the read side through three flip-flops, on the first three core
edges after the write (b, b + 1 and b + 2), the word is read on b + 3 and
registered as the core word on b + 4, and the core port takes it on b + 5.
With the word clock at 85.714 MHz L4 falls 35.0 to 46.7 ns after core edge 3,
so b is core edge 7 or 8 and a start that waits at L4 is taken on core edge 12
or 13. Any later start moves the edge by its own delay. The two clocks are
unrelated, so no single edge can be given, and the testbench checks every step
of this chain from the edges it sees instead.

Tracker. The event FIFO's clear ends long before the wipe does (an event was
offered on edge 14 in the run of ``runs/tb-first-access.md``), and events that
arrive after it queue in the FIFO (16 events) and its two output slots, while
the writer drops the rest and counts them. The tracker issues its
2,048 wipe operations on edges 1 to 2,048 and takes the first waiting event on
edge 2,049. A host stream operation that waits at the same time goes first, and
the event is then taken on edge 2,050.

SDRAM. The sequencer counts 20,000 cycles of power-up wait, enters
initialization on edge 20,001, finishes it on edge 20,070 and takes the first
waiting capture record on edge 20,071. A record that was in the capture FIFO
when the reset began is cleared with the FIFO and is not written. A record that
the limiter passes after the clear waits in the FIFO (8 records a port) until
the sequencer is ready.

The host can access the core, tracker or SDRAM domain in the first quad-SPI
transaction after its reset ends, and the access is served, not refused. The
quad-SPI target's own state is reset while CS_N is high, so the first command
after power-up and after every reset is decoded from its first SCK edge. After
a register-bus reset you must read the status byte until the ready bit is set,
and the next transaction is then served.

Crossings
---------

Every signal that leaves one clock domain for another goes through one of the
synchronizers in ``rtl/lib`` or through the toggles, pointers and handshakes
of the host unit. nextpnr ignores ``set_false_path`` and treats every pair of clocks as
unrelated, so ``flow/crossings.py`` bounds the crossings from the routed report
instead. It gives every crossing register a kind from the RTL file and
instance it comes from, and the longest routed path into it must be below the
bound of that kind. A crossing that fits no kind fails the check.

.. table:: Bounds by kind

   ====== ============================================ =====================================
   Kind   Crossing                                     Bound on the longest path
   ====== ============================================ =====================================
   reset  asynchronous reset assertion                 one period of the destination
   bit    single bit or independent levels             one period of the destination
          into ``sync_bit``
   gray   Gray-coded count into ``sync_bit``           the smaller of the two periods
   word   word loaded after its request has crossed    two periods of the destination
          a two-stage ``sync_bit``
   phase  SDRAM read data into clk_sdram from a        SDRAM period less the read phase
          phase-shifted copy (none in the current
          RTL, which captures on clk_sdram)
   ====== ============================================ =====================================

A Gray code is safe only while its bits arrive in the order they left.
Consecutive codes leave at least one source period apart, so every bit must
arrive within one source period, and within one destination period to keep
the copy at most one code stale. The bound is the smaller period, which is
tighter than the destination period for the event FIFO's write pointer into
the tracker (10.67 against 13.33 ns) and for every pointer into the register
bus.

A Gray count must also leave from a flip-flop of its own domain. Logic
between that flip-flop and the first synchronizer stage, such as an encoder
from a binary count, can pulse when two of its inputs change on one source
edge, and the first stage can then take a code that the source never held.
``flow/crossings.py`` traces the data input of the first stage of every
``sync_bit`` back through the synthesized netlist, and fails every gray
synchronizer that is fed through a LUT, carry, multiplexer or RAM cell. It
names the synchronizer, the cells and the flip-flops behind them. Logic in
front of a bit synchronizer is listed but not failed, because the domain
resets into the STATUS synchronizers and the link-up hold of ``link_core``
pass through OR gates on purpose. This part of the check needs only the
netlist, so ``make crossings`` runs it after synthesis on both images
(``flow/crossings.py --netlist build/<image>/tpa_top.json --structure-only``),
and ``flow/pnr.sh`` runs it beside the routed bounds.

A word (``handshake_sync``'s held word, a bridge request, a queue entry, a
configuration) leaves on the same source edge as its request, toggle or write
pointer. The histogram edge copies have no held word and take the edge
registers themselves, so a written edge moves into them only in a cycle in
which its copy is idle, the copy is held idle until every written edge has
moved, and the edges then leave with the copy's next request. The first stage of the request's ``sync_bit`` can take it at a
destination edge e1 at the earliest, the second stage at e1 + T, and the word
is loaded at the edge after that, e1 + 2T. Because e1 can fall just after the
request arrives, the word has two destination periods from its own launch. The
request's clock to output (at least 0.4 ns) covers the setup time of the first
stage. The word stays unchanged until the answer returns, so it has no lower
bound. A reset request must reach every flip-flop of its domain within one
period, before ``reset_sync`` releases the chain two edges later.

The path lengths are net delays from the report plus 0.52 ns of clock to
output and 0.45 ns for every LUT or carry cell on the way, the largest such
figures in the nextpnr timing log for this speed grade. The periods are 10.67
ns (core), 13.33 ns (tracker), 20 ns (register bus), 10 ns (SDRAM), 16 ns
(SCK), 11.67 ns (link word) and 40 ns (reference).

.. table:: Crossings and their bounds

   ============================================== ======================================================================= ==================================================== ========= =======================================
   Crossing                                       Registers                                                               Clocks                                               Kind      Bound (ns)
   ============================================== ======================================================================= ==================================================== ========= =======================================
   Core-clock FIFO pointers                       ``link_*.core.fifo.*_gray_sync``                                        link word and core, both ways                        gray      10.67
   Core-clock FIFO clear flags                    ``link_*.core.fifo.*_req_sync``, ``*_ack_sync``                         link word and core, both ways                        bit       10.67 into core, 11.67 into link
   Event FIFO pointers                            ``core_*.event_queue.*_gray_sync``                                      core and tracker, both ways                          gray      10.67
   Event FIFO clear flags                         ``core_*.event_queue.*_req_sync``, ``*_ack_sync``                       core and tracker, both ways                          bit       13.33 into tracker, 10.67 into core
   Capture record FIFO pointers                   ``capture_*.fifo.*_gray_sync``                                          core and SDRAM, both ways                            gray      10
   Capture record FIFO clear flags                ``capture_*.fifo.*_req_sync``, ``*_ack_sync``                           core and SDRAM, both ways                            bit       10 into SDRAM, 10.67 into core
   Capture mask toggle                            ``capture_*.cfg_sync``                                                  SDRAM to core                                        bit       10.67
   Capture rate toggles                           ``capture_*.rate_sync``                                                 SDRAM to core                                        bit       10.67
   Capture mask and rate                          ``capture_*`` configuration load                                        SDRAM to core                                        word      21.33
   Register bridge queue write, ring read counts  ``host.cnt_*_bridge.read_sync``, ``host.cap_bridge.read_sync``          register bus to core and SDRAM                       gray      10.67, 10
   Register bridge queue entry                    ``host.cnt_*_bridge``, ``host.cap_bridge`` unit side                    register bus to core and SDRAM                       word      21.33, 20
   Register bridge ring write, queue read counts  ``host.cnt_*_bridge.write_sync``, ``host.cap_bridge.write_sync``        core and SDRAM to register bus                       gray      10.67, 10
   Register bridge ring entry                     ``host.cnt_*_bridge``, ``host.cap_bridge`` bus side                     core and SDRAM to register bus                       word      40
   Stream operation request                       ``host.stream.req_sync``                                                register bus to tracker                              bit       13.33
   Stream operation word                          ``host.stream`` tracker side                                            register bus to tracker                              word      26.67
   Stream operation answer                        ``host.stream.ack_sync_*``, ``ready_sync``                              tracker to register bus                              bit       20
   Quad-SPI write queue pointer                   ``host.master.wptr_sync``                                               SCK to register bus                                  gray      16
   Quad-SPI write queue entry                     ``host.master`` access sequencer                                        SCK to register bus                                  word      40
   Quad-SPI read request and report               ``host.master.rd_sync``, ``report_sync``                                SCK to register bus                                  bit       20
   Quad-SPI read address and report word          ``host.master``                                                         SCK to register bus                                  word      40
   Quad-SPI taken count                           ``host.master.taken_sync``                                              SCK to register bus                                  gray      16
   Quad-SPI ring count, read pointer, error count ``host.qspi.count_sync``, ``rptr_sync``, ``gen_sync``                   register bus to SCK                                  gray      16
   Quad-SPI ready, epoch and error levels         ``host.qspi.ready_sync``, ``epoch_sync``, ``werr_sync``, ``avail_sync`` register bus to SCK                                  bit       16
   Capture head record                            ``capture_sdram.memctl.publish_sync``, ``consume_sync``                 SDRAM to SCK and back                                bit       16, 10
   Link epoch and lost count                      ``link_*.core.epoch_sync``, ``lost_count_sync``                         link word to core                                    word, bit 21.33 word, 10.67 request, 11.67 answer
   Link status and training widths                ``link_*.core.status_sync``                                             link word to register bus                            word, bit 40 word, 20 request, 11.67 answer
   Link eye command                               ``link_*.core.command_sync``                                            register bus to link word                            word, bit 23.33 word, 11.67 request, 20 answer
   Link eye notes                                 ``link_*.core.note_sync``                                               link word to register bus                            word, bit 40 word, 20 request, 11.67 answer
   SDRAM test command                             ``host.memtest_command_sync``                                           register bus to SDRAM and back                       word, bit 10 request, 20 answer
   SDRAM test end message                         ``host.memtest_report_sync``                                            SDRAM to register bus and back                       word, bit 20 request, 10 answer
   Link retrain request                           ``link_*.core.retrain_sync``                                            register bus to link word                            bit       11.67 request, 20 answer
   Link up                                        ``link_*.core.up_sync``                                                 link word to core                                    bit       10.67
   Link clock lost                                ``link_*.core.lost_sync``                                               reference to register bus                            bit       20
   Link clock monitor                             ``link_*.core.beat_sync``                                               link word to reference                               bit       40
   STATUS bits                                    ``host.regs.status_sync``                                               reference, core, tracker, SDRAM, SCK to register bus bit       20
   Counter snapshot                               ``host.snapshot_sync``                                                  register bus to core                                 bit       10.67
   Domain resets                                  ``reset_sync`` and every flip-flop's asynchronous reset                 reference and register bus to every domain           reset     period of the domain
   Histogram bin edges (upgrade)                  ``host.edge_copy_*``                                                    register bus to tracker                              word      26.67
   ============================================== ======================================================================= ==================================================== ========= =======================================

The bridges of the link and eye windows (``host.link_*_bridge``) run on
clk_reg on both sides, because the links' register ports are in the
register-bus domain. Their synchronizers therefore join flip-flops of one
clock, and nextpnr times them as ordinary paths.

The bin edges of the latency histogram are written in the register-bus domain
(``host.regs``) and reach the tracker through one word handshake per port
(``host.edge_copy_a`` and ``edge_copy_b``), which carries all seven edges at
once and starts again as soon as each transfer ends. An event is therefore
binned by the old or the new set of edges, never by a mix, and a new edge is
in use within about 25 register-bus cycles of its write, the rest of a copy
in flight included. A copy lost to a
reset of either side is replaced by the next transfer. Before this, the edges
crossed with no synchronizer, and ``flow/crossings.py`` failed on the four
routed upgrade runs of 1555578 (``runs/crossing-bounds.md``).

Run ``python3 flow/crossings.py --self-check tests/cases/crossings`` to see the
check fail on planted reports and on the planted netlists of that folder. The routed bounds of each run are in its record under ``runs/``.
