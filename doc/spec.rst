Eastport-WQM specification
==========================

Eastport-WQM is the write-quality monitor of the archival optical drive
controller. While the drive writes, a trailing spot reads back the marks just
written. The monitor equalizes and detects the read-back signal, aligns it with
the recorded channel bits, measures the margin of every recorded edge,
histograms the margins per pattern, and asks the write-strategy block to pause
and rewrite a sector whose weighted low-margin count is too high.

The block is one flat level, ``wqm``, on sky130hd with ten of the kit's SRAM
macros. Ports and registers are specified in the interface document, which
also gives the outcome of every request that can meet another on one address
or resource.

Conventions
-----------

Cycle numbers count ``clk_ch`` cycles. A value presented on an input port in
cycle *t* is captured by that port's register at the rising edge that ends
cycle *t*. "Latency *L*" means that an input presented in cycle *t* first
affects the output in cycle *t + L*.

Channel bits are numbered in stream order. The recorded bit *r[n]* with
*n* = 2\ *t* is ``rec_bits[1]`` of cycle *t*, and *n* = 2\ *t* + 1 is
``rec_bits[0]``. A 1 is a mark. While ``rec_valid`` is low the recorded bits
are taken as 0.

The detected stream *d[m]* is numbered by the cycle in which a pair leaves the
detector: the pair that leaves in cycle *c* is *d[2c]* (earlier) and
*d[2c+1]*. This cycle is called the pair cycle of those bits, and every later
unit is timed from it.

Signed values are two's complement. ``sat8(v)`` clamps *v* to [-128, 127].
``v >>> k`` is an arithmetic shift right.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - logic
   * - ``clk_ch``
     - 12.5 ns (80 MHz)
     - 0.375 / 0.05 ns
     - datapath, memories, configuration and status registers
   * - ``pclk``
     - 25 ns (40 MHz)
     - 0.75 / 0.05 ns
     - APB half of the register bridge

The two clocks are asynchronous. In mode ``func`` (``scan_mode`` = 0,
``scan_en`` = 0) both run at their periods. In mode ``shift`` (``scan_mode`` =
1, ``scan_en`` free) ``clk_ch`` runs at 50 ns and a test clock mux puts the
``pclk`` logic on ``clk_ch``, so the eight scan chains shift on one clock and
both shift and capture paths are timed.

Each domain has its own active-low reset, ``rst_ch_n`` and ``presetn``. Each
asserts asynchronously and is released through a two-stage synchronizer in
its own domain. With ``scan_mode`` high the synchronizer is bypassed. Both
resets must be asserted while ``scan_mode`` changes.

Reset of ``clk_ch`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_ch_n`` clears every ``clk_ch`` register: configuration to its reset
values, the delay line pointers and boundary FIFO, the aligner lock and kept
offset, the event state, all 2,048 histogram valid bits, scores, status
counters and sticky errors. Sectors in flight are lost and produce no
``pause_req``. While ``rst_ch_n`` is low, ``rec_*`` and ``adc_*`` are ignored
and ``pause_req`` is low; ``pause_sector`` reads 0.

If ``rst_ch_n`` is high from cycle 0 on, the internal reset is released in
cycle 2. The port registers take ``rec_*`` and ``adc_*`` from cycle 2, so a
``rec_sync`` in cycle 2 is the first that can start a sector. ``rec_valid``
counts as high before cycle 2, so ``rec_valid`` already high in cycle 2 is not
a rise. A sector whose sync came earlier is never seen and gets no verdict.
The APB half sees this reset through a handshake (interface document, Reset
behaviour).

Reset of ``pclk`` alone
~~~~~~~~~~~~~~~~~~~~~~~

``presetn`` clears the APB half of the bridge only. The ``clk_ch`` half sees it
through a two-flip-flop synchronizer and uses it as a synchronous clear of the
bridge state. Configuration, datapath and histograms are untouched, so
monitoring goes on and ``pause_req`` keeps its timing. The outcome of APB
accesses near either reset is given in the interface document.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - latency
   * - front end
     - ``wqm_frontend``
     - 7 cycles from the ADC port to ``eq_sample``
   * - detector
     - ``wqm_viterbi``
     - 18 cycles from ``eq_sample`` to ``det_bits``
   * - delay line
     - ``wqm_delay_line``
     - recorded bit *r[n]* reaches the aligner window as stated below
   * - aligner
     - ``wqm_align``
     - 2 cycles from the pair cycle to its output
   * - margin unit
     - ``wqm_margin``
     - 4 cycles from its input to the event
   * - histogram engine
     - ``wqm_histogram``
     - counter written 4.5 cycles after the event
   * - decision unit
     - ``wqm_decision``
     - ``pause_req`` 4 cycles after the last event of a sector
   * - register block
     - ``wqm_apb``
     - APB bridge, configuration and status

Front end
~~~~~~~~~

The front end keeps one sample per cycle. For ADC cycle *s* (the cycle in which
the samples are on the ports):

#. ``u = CTRL.PHASE ? adc_sample1 : adc_sample0`` (unsigned, 0 to 255).
#. ``v = u - ADC_OFFSET`` (signed, -255 to 255).
#. ``g[s] = sat8((v * GAIN + 32) >>> 6)`` with ``GAIN`` unsigned, so 64 is a
   gain of one.
#. ``x[s] = sat8((sum(COEF[i] * g[s-i] for i in 0..EQ_TAPS-1) + 32) >>> 6)``
   with signed 8-bit coefficients, so 64 is a tap of one.

``x[s]`` is on ``eq_sample`` in cycle *s* + 7. The first sample is the one of
the first enabled cycle after reset, and samples *g* before it are 0. While
``CTRL.ENABLE`` is low the front end and detector clocks are gated and their
registers hold. Cycles are then counted in enabled cycles, so the detected
stream falls behind the delay line, and the aligner drops its lock and kept
offset while ``CTRL.ENABLE`` is low.

``EQ_TAPS`` is 9 (accepted range 7 to 11). The equalizer targets PR(1,2,2,1)
with level unit 16 (below).

Detector
~~~~~~~~

The detector is a radix-4 Viterbi detector over the PR(1,2,2,1) trellis of
NRZ bits *a* with no run shorter than 2T. One step takes one sample and
decides two bits. The expected sample of a bit sequence is

   ``y_k = a_k + 2 a_(k-1) + 2 a_(k-2) + a_(k-3)``, level ``t(y) = 16 y - 48``

so the seven levels are -48, -32, -16, 0, 16, 32 and 48, and the sample taken
in a step belongs to the later of its two bits.

State *s* at a step boundary is ``4 a_k + 2 a_(k-1) + a_(k-2)``. States 2
(010) and 5 (101) are excluded, which leaves 0, 1, 3, 4, 6 and 7. A step from
state *s* appends bits *a_(k+1)* and *a_(k+2)*. It is a branch if neither
``(a_(k-1), a_k, a_(k+1))`` nor ``(a_k, a_(k+1), a_(k+2))`` is 010 or 101.
The branch's level is ``t(y_(k+2))``.

* Branch metric: ``BM = min(|x - t|, 63)`` (6 bits).
* Path metrics: 10 bits, modulo 1024, all 0 after reset. Candidates are
  compared by the sign of ``PM_i - PM_j + (BM_i - BM_j)`` taken modulo 1024
  as a signed 10-bit number (negative or zero means *i* is not worse).
* Add-compare-select: the new metric of each state is the smallest
  candidate ``PM + BM`` (modulo 1024). On a tie the predecessor with the
  lower state number wins.
* Survivors: register exchange, 16 steps (32 bits) per state. The new
  survivor of a state is its winning predecessor's survivor with the oldest
  pair dropped and the branch's two bits appended.
* Output: the oldest pair of state 0's survivor after the step. The first
  step takes the first sample after reset, with all path metrics and
  survivors 0, and ``det_bits`` is 0 until its pair leaves.

Timing: the bits of the step that takes ``x[s]`` leave the detector in
cycle *s* + 25, 18 cycles after ``x[s]`` is on ``eq_sample``. They are the
oldest pair of state 0's survivor after the step that takes ``x[s + 15]``. So
the pair of pair cycle *c* belongs to sample ``x[c - 25]``, which is the
sample of its later bit *d[2c+1]*.

The add-compare-select loop must close in one cycle. Branch metrics and their
pairwise differences are registered one cycle ahead, and each compare is the
sign of ``PM_i - PM_j + (BM_i - BM_j)`` from one 3:2 compressor and a sign
chain, made in parallel with the additions, so no two carry chains stand in
series.

Delay line
~~~~~~~~~~

The delay line holds the recorded bits in two 1024x8 macros as 16-bit words
(bits 7:0 and 15:8 at one address), written once every eight cycles on port 0
and read on port 1. It advances every cycle, whatever ``rec_valid`` does.

``DELAY`` (*D*) is the programmed delay in bits, from 64 to 16,256. In pair
cycle *c* the aligner window holds

   ``window[i] = r[2c + 1 - D - i]`` for *i* = 0 to 32

so the recorded bit compared with *d[m]* at candidate offset *j* is
*r[m - D - j]*. Bits before the first after reset read 0.

Boundary events
~~~~~~~~~~~~~~~

A sync (``rec_sync`` with ``rec_valid`` high) or a fall of ``rec_valid`` while
a session is open is a boundary event at recorded bit 2\ *t*, where *t* is its
cycle. A sync starts a sector, and opens a session if none is open. A fall
ends the sector and the session. A rise of ``rec_valid`` without a sync opens
nothing and sets ``ERROR.RULE``. A sync with ``rec_valid`` low is ignored.

Boundary events must be at least 2,048 cycles apart. The delay line counts
cycles since the last accepted boundary event (the count starts full after
reset). An event that comes earlier is not accepted: it sets ``ERROR.RULE``
and marks the sector in progress broken. A dropped sync starts no sector and
its sector gets no verdict. A dropped fall stays pending, since ``rec_valid``
is still low, and is accepted in the first cycle in which the count allows,
as a fall of that cycle. So no accepted events are closer than 2,048 cycles
and the 8-entry boundary FIFO never overflows.

Each accepted event enters the FIFO with its kind, its 15-bit bit position,
the sector number of a sync, and the broken mark, which applies to the sector
that the event ends. An entry leaves at the delay: it is presented to the
aligner in the pair cycle *c* in which ``2c + p = n + D`` with ``p`` = *D*
mod 2, for its bit position *n*. So the boundary lies before window bit
``r[2c + p - D]``.

A write to ``DELAY`` (any accepted value, even the same) flushes the FIFO and
the aligner. A ``DELAY`` write performed in cycle *w* - 1 is seen from cycle
*w*. Boundary events taken at the ports up to cycle *w* - 1 are flushed, and
those from cycle *w* on are kept. The cycle count of the 2,048-cycle rule and
the session at the ports are not reset. Up to pair cycle *w* the aligner keeps
the old delay's window and its lock and takes the boundaries due then. The
flush acts in pair cycle *w* + 1. If a session is open at the aligner, its
sector in progress ends with a broken fall injected before bit 2(\ *w* + 1).
Boundaries waiting for their offset delay are dropped, the lock and kept
offset are cleared, and a flush wins over an acquisition outcome due in the
same pair cycle. Sectors whose syncs were flushed produce nothing.
``ERROR.FLUSH`` is set if a flushed event existed or the session at the ports
was open in cycle *w* - 1. The window holds the new delay's bits from 34
cycles after the write.

A fall held back by the 2,048-cycle rule is cancelled if ``rec_valid`` rises
again (which is itself a rule break), and the sector stays broken. Dropped
events mark a sector broken only while the session at the ports is open.

Aligner
~~~~~~~

The aligner compares the detected stream with the delayed recorded stream
at the 32 candidate offsets *j* = 0 to 31. At a locked offset *o* the aligned
recorded bit is ``ra[m] = r[m - D - o]``.

Session state at the aligner follows the boundary events at offset 0 (for
acquisition) and at offset *o* (for the aligned stream). A boundary presented
at window bit ``2c + p`` lies before ``ra[2c + p + o]`` in the aligned
stream. Aligned bits from a sync up to the next fall are in the session.

Acquisition runs at each session start while ``CTRL.ENABLE`` is high. Let
*m0* = 2\ *c* + *p* be the offset-0 position of the session's sync. The window
covers *d[m]* for *m0* + 32 <= *m* < *m0* + 1056 (1,024 bits). For each *j* a
counter counts *m* in the window with *d[m]* != *r[m - D - j]*. Let *min* be
the lowest count and *c_end* the pair cycle of bit *m0* + 1055.

* If *min* < ``ACQ_THRESHOLD`` and the kept offset is valid and its count
  equals *min*, the lock is confirmed.
* If *min* < ``ACQ_THRESHOLD`` otherwise, the offset becomes the lowest *j*
  with count *min*, the kept offset becomes valid, and the sector in progress
  is not evaluated.
* If *min* >= ``ACQ_THRESHOLD``, the aligner is unlocked until the next
  session starts and the kept offset is unchanged.

The outcome takes effect in pair cycle *c_end* + 8, from which the new offset
is used. ``ACQ_MIN`` takes *min* then. A session that ends before *c_end* + 8
leaves lock and offset as they were. An acquisition with ``CTRL.ENABLE`` low
in a pair cycle before *c_end* + 8 is abandoned and leaves ``ACQ_MIN``
unchanged.

The kept offset stays valid across sessions, so each session starts locked
when it is valid. ``rst_ch_n``, a ``DELAY`` write and ``CTRL.ENABLE`` low clear
it. When ``CTRL.ENABLE`` falls, offset 0 is used from the pair cycle after the
first one that sees ``CTRL.ENABLE`` low. While no kept offset is valid, offset
0 is used for the aligned stream, and after a failed acquisition the kept
offset stays in use. Acquisition starts only if ``CTRL.ENABLE`` is high in
the pair cycle of the sync. In the second case above, ``eval_ok`` is low in
pair cycle *c_end* + 8 even when the new offset equals the old value. A fall
that reaches the aligner with no session open is dropped.

``MISMATCHES`` counts the aligned bits *m* in a session with
*d[m]* != *ra[m]* while locked. It clears when a session's sync is presented
at offset 0 and saturates.

The aligner output in cycle *c* + 2 carries the pair cycle *c*: ``ra`` and
``d`` pairs, per bit whether it is in the session, a boundary with its
position in the pair, its kind, sector number and broken mark, and
``eval_ok`` = ``CTRL.ENABLE`` and locked, low also in the pair cycle in which
an acquisition outcome changes the offset.

Margin unit
~~~~~~~~~~~

The margin unit works on the aligned stream bit by bit, two bits per cycle.

**Run filter.** A 1T run in the recorded stream breaks the input rules. Within
a session, where bits *m* - 1 and *m* + 1 are also in the session,
``f[m] = f[m-1]`` if ``ra[m] != f[m-1]`` and ``ra[m+1] != ra[m]``, else
``f[m] = ra[m]``. Each replacement sets ``ERROR.RUN`` and marks the sector
not evaluated. An offset change inside a session (a new lock, or the offset
dropping to 0 when ``CTRL.ENABLE`` falls) can also leave a 1T run in the
aligned stream and set ``ERROR.RUN``, since the stream jumps there. Outside a session ``f[m] = ra[m]``. All later steps use *f*.

**Edges.** Bit *e* is an edge if *e* - 1 and *e* are in the session and
``f[e] != f[e-1]``. A leading edge has ``f[e] = 1``, a trailing edge
``f[e] = 0``. The preceding run *P* counts the bits from the previous edge (or
the session's first bit) to *e* - 1, so a clipped run after a session start
is short. The following run *F* counts from *e* up to the next edge, the 9th
bit, or the session end.

**Class.** ``code(L) = min(max(L, 2), 9) - 2``. A leading edge's mark is *F*
and space *P*; a trailing edge's mark is *P* and space *F*.
``class = 8 code(mark) + code(space)``, 0 to 63. A run clipped to 1T by a
session end or start is classed as 2T.

**Margin.** The samples of the aligned stream are ``x_m`` at odd *m*, the
sample of the step whose pair is (*m* - 1, *m*). For an edge *e* the
alternative sequence *f'* is *f* with bit *e* inverted, so the edge moves one
bit later. Over the two odd *m* in *e* .. *e* + 3,

   ``delta = sum(|x_m - t(y'_m)| - |x_m - t(y_m)|)``

with *y* from *f* and *y'* from *f'*. Each term is bounded by 16 times the
inverted bit's weight (1 or 2) in that sample, so *delta* lies in -48 to 48.

**Bin.** Bin 0 if ``d[e-1] != f[e-1]`` or ``d[e] != f[e]`` (a detected bit
error at the edge). Otherwise bin 1 plus the number of thresholds
``BIN_TH1`` .. ``BIN_TH6`` with ``delta >= BIN_THk``.

**Release.** An edge is held until both its class and whether it is the last
of its sector are known, then released as an event. Bit by bit, in this
order:

#. At a boundary before bit *m*, the current sector ends. A held edge of that
   sector whose *F* has reached 9 is released as last. A held edge of that
   sector with *F* < 9 stays held and is marked last. If the sector had no
   edge, an end token is released. At a fall the session ends, and a held
   edge is released as last with *F* clipped.
#. At an edge *e*, a held edge is released with ``F = e - e_held`` (last if
   marked), and the new edge is held.
#. When the held edge's *F* reaches 9 and it is marked last, it is released.

A sync starts the next sector after step 1. *F* reaches 9 at bit *e* + 8.
Only at a fall can two releases fall due in one cycle (the held edge at an
edge in the pair and the new edge at the fall, or a held edge of the previous
sector and an end token); the older one leaves first and the second one cycle
later.

**Timing.** A release caused at bit *m* leaves the margin unit in cycle
``floor(m/2) + 6``, that is pair cycle plus the aligner's 2 and the margin
unit's 4 cycles, one cycle later for a deferred second release.

**Event.** An event carries: edge or end token, table (0 leading, 1
trailing), class, bin, the sector tag, the last flag, and with the last flag
the sector number and whether the sector is evaluated. The tag alternates at
every sector start (0 for the first sector after reset).

**Evaluated sectors.** A sector is evaluated if ``eval_ok`` was high in the
pair cycle of its sync and in every pair cycle up to and including that of
the boundary that ends it, the boundary
that ends it is not broken, it is not ended by a ``DELAY`` write, and the run
filter made no replacement in it.

Histogram engine
~~~~~~~~~~~~~~~~

Two tables (leading and trailing edge), each with two ping-pong buffers of 512
32-bit counters at address ``{class, bin}``. Each buffer is two 256x32 macros:
address bit 8 selects the bank macro and bits 7:0 the word. After reset buffer
0 of each table is active and buffer 1 is completed, with every valid bit
clear.

An edge event adds one to its counter in the active buffer of its table. The
update is a read-modify-write pipeline, with cycle 0 the cycle in which the
event leaves the margin unit:

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 1
     - the address register drives ``addr1`` and ``csb1`` of the macro for the
       bank bit. The forwarding compares and one-hot selects are registered.
   * - 2
     - the macro reads after the falling edge. A 32-bit capture register
       beside that macro takes the data at the rising edge.
   * - 3
     - the capture of the addressed macro, zero if its valid bit is clear, or
       a forwarded count, plus one (saturating at all ones) drives ``din0``,
       ``addr0`` and the write enable. The valid bit is set.
   * - 4
     - the macro writes at the falling edge, 4.5 cycles after cycle 0.

An event's read misses the writes of the two events before it. Two registers
hold the counts written one and two cycles earlier, with buffer, address and a
valid flag. They shift every cycle, so an entry can only match the events one
and two cycles behind it, and entries of a buffer are invalidated when its
valid bits clear. The newer matching entry replaces the read. A unit
assertion checks that each write lands within five cycles of its event.

**Sector end.** The last event of a sector, or its end token, reaches both
tables in cycle 1 after all of the sector's events, in order:

* Evaluated, ``CTRL.HOLD`` low: the buffers swap. The active buffer becomes
  the completed buffer, and the other buffer becomes active with all its
  valid bits clear before the next event reads. The completion (``COMPLETIONS``
  plus one, ``COMPLETED_SECTOR``, ``STATUS.COMPLETED_VALID``) is made in cycle
  5, after the last write, so a read performed in cycle 5 or later returns it.
* Otherwise: no swap. The active buffer's valid bits clear before the next
  event reads, discarding the sector's counts. If the sector was evaluated
  (so only ``CTRL.HOLD`` stopped the swap), ``DROPPED`` adds one.

Buffer selection is made by the engine in this order, so a sector that is
not evaluated never adds counts to the completed buffer. Events of a
discarded sector that are still in the pipeline at the clear are dropped.
The engine itself needs evaluated sector ends at least 5 cycles apart and
two last events of one tag at least 4 cycles apart, which the input rules
give many times over.

**Table reads.** APB reads the completed buffer through port 1 of its
macros, which the active buffer's traffic leaves free. A counter with a clear
valid bit reads 0. A read that arrives between a swap and its completion waits
until cycle 5.

Decision unit
~~~~~~~~~~~~~

Weights are 8-bit unsigned, one per table and class (``WEIGHT`` index
``64 table + class``). For an edge event whose bin is set in ``MASK`` the
weight is added to the score of its tag (32 bits, saturating). Two score
entries exist, one per tag, because the next sector's first event can arrive
while the last one is judged.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - the last event or end token leaves the margin unit
   * - 1
     - weight selected and registered
   * - 2
     - weight added to the score
   * - 3
     - verdict: evaluated and ``score > THRESHOLD``, or not evaluated and
       ``CTRL.POLICY``. The score entry clears.
   * - 4
     - ``pause_req`` high for one cycle, and ``pause_sector`` carries the
       sector number from that cycle until the next request

A verdict of a sector that is not evaluated adds one to ``UNEVALUATED``.
The worst case from the last event to ``pause_req`` is 4 cycles, within the
bound of 8.

Throughput
~~~~~~~~~~

Every unit takes two channel bits per cycle and at most one edge per cycle,
160 Mb/s at 80 MHz, with no stall.

Derived sizes and margins
-------------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - detector decision depth
     - 16 steps
     - 32 bits, over four times the longest run
   * - path metric width
     - 10 bits
     - spread below 3 x 63 < 512, so modular compare is exact
   * - delay range
     - 64 to 16,256 bits
     - 1,024 words of 16 bits less the 33-bit window and the write and read
       pipeline
   * - boundary FIFO
     - 8 entries
     - 16,256 bits is 8,128 cycles, under four events at 2,048 cycles
   * - bit position
     - 15 bits
     - covers 32,768 bits, twice the line
   * - valid bits
     - 2,048
     - 2 tables x 2 buffers x 512 counters
   * - counter write
     - 4.5 cycles
     - bound 5
   * - ``pause_req``
     - 4 cycles
     - bound 8
   * - cells with scan
     - about 36,000 (estimate), at most 72,000 (ceiling)
     - the estimate is that of the requirements (R3 Size); the ceiling is twice it, since
       synthesis settings alone move the count by half, and the size check holds the
       synthesized count to the ceiling
   * - logic per cycle
     - about 10.0 ns
     - 12.5 ns less 0.375 ns uncertainty, flip-flop clock-to-output and
       setup, and clock OCV on far paths

Floorplan and clocking
----------------------

The core is a 3:2 rectangle whose area is the standard-cell area after scan
replacement plus the macro area, divided by the starting utilization of 48%.
The floorplan script computes it from the synthesized netlist and the LEF
sizes, so the outline follows the RTL.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - macro area
     - 1.932 mm2
     - 8 x 479.78 x 397.5 um plus 2 x 455.3 x 446.46 um
   * - cell area after scan
     - 0.337 mm2
     - synthesis at ``EQ_TAPS`` = 9 with scan flip-flops (run place-01)
   * - core
     - 2,663.4 x 1,776.2 um
     - (0.337 + 1.932) mm2 / 0.48 at 3:2, on the site and row grid
   * - macro row width
     - 2,574.4 um
     - 455.3 + 4 x 479.78 um of macros and four 50 um channels
   * - end gaps
     - 44.5 um
     - (2,663.4 - 2,574.4) / 2; the script fails below 40 um

The macros stand in two rows of five with the logic in the band between
them. The north row holds, from west to east, the delay line's bits 7:0 and
the leading-edge table's four macros in orientation R0. The south row holds
bits 15:8 and the trailing-edge table's macros in MX. Both rows face their
write ports (``din0``, ``addr0`` on the south edge of an R0 macro) to the band,
and their read ports and the read capture registers to the outer edges. The
rows stand 60 um in from the north and south core edges.

The plan's 60 um channels assumed 0.42 mm2 of cells. At 0.337 mm2 the core is
2,663 um wide, and 60 um channels would leave end gaps of 24.5 um, so the
channels are 50 um. That still holds about 100 met2 tracks for the read
data that returns to the band in cycle 3.

Ports are placed by edge: ``clk_ch``, ``rst_ch_n`` and the ADC samples on the
west edge beside the front end, ``rec_*`` on the north edge over the opening
west of the table macros, ``pause_*`` on the north edge over the east
opening, and the APB, ``pclk``, ``presetn`` and scan ports on the south edge.

The power grid has met1 rails, met4 vertical straps at a 27.14 um pitch and
met5 horizontal straps at 27.2 um, each 1.6 um wide. The macros' met4 rings
join the met5 straps that cross them. Signals route on met1 to met4. The
controller's grid feeds the block at the ends of the met5 straps on the east
and west edges, and those are the feed points for the static IR-drop check,
so the 3% limit per rail covers the drop across the block. A histogram macro
is taken at 10 mW and a delay-line macro at 5 mW.

``clk_ch`` enters on the west edge and drives the flip-flops and the twenty
macro clock pins. ``pclk`` enters on the south edge and reaches the APB half of
the bridge through the test clock mux, which selects ``clk_ch`` in mode
``shift``.

Clock plan
~~~~~~~~~~

``clk_ch`` has 6,252 flip-flops. 873 are ungated, 5,379 sit behind 161 clock
gates (``sdlclkp_4``), and 20 SRAM clock pins stand in the macro rows. Almost
all of the logic lies in the band between x = 560 and 2,330 um, with the read
capture registers in the 60 um strips outside the macro rows. The port is at
the west end of the band's north edge (0, 1,278 um), 1.8 mm from the centre of
the band's registers, and the farthest capture registers, at the east end of the
south strip, are about 3.4 mm of wire away through the channels. At ss a ``clkbuf_16`` stage that drives its share
of that wire takes 0.40 to 0.50 ns, which sets the depth of the tree.

The tree is built in these levels. Arrivals are the latest at ss and at ff with
placement parasitics, from run tree-trials (``runs/tree.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - where
     - ss
     - ff
   * - port buffer
     - ``buf_16``
     - beside the west pin
     - 0.12 ns
     - 0.05 ns
   * - trunk and root
     - the tree builder's root ``clkbuf_16``
     - centre of the band's sinks, reached through up to four delay buffers
     - 0.72 ns at its input
     - 0.30 ns
   * - gate tree
     - ``clkbuf_16`` H-tree, gates in clusters of up to 10 within 150 um
     - over the band
     - 2.15 to 3.92 ns at the gate, 3.36 mean
     - 1.38 mean
   * - clock gate
     - ``sdlclkp_4``
     - beside its registers
     - 0.48 ns
     - 0.16 ns
   * - gated branch
     - two ``clkbuf_8`` or ``clkbuf_16`` levels, 24 registers within 60 um a leaf
     - around the gate
     - 4.51 ns mean at the registers
     - 1.79 ns
   * - ungated registers
     - register tree of the same clustering, with the builder's delay buffers
     - over the band
     - 4.92 ns mean
     - 1.95 ns

A net of the builder's tree whose sinks lie more than 700 um from its clock
buffer gives those sinks a ``clkbuf_16`` halfway to their centre before the
balance. A longer wire misses
the slew limit once routed, and a repair beside its driver would slow every
sink of the net.

Ordinary gates hang on the gate tree. A gate with a gate behind it (the
aligner's count gate), more than 64 registers or registers spread over more
than 600 um (28 gates: the front end, the two detector gates, the histogram's
completion gate, the answer gate and 23 weight gates) would need a branch 1.2 to
2.3 ns deep at ss, and the tree builder would pad every other branch to it. Such
a gate is held back from the builder. Its branch is built in the tree stage's
hook, a ``clkbuf_16`` for each cluster of registers within 50 um and one for
each cluster of those leaves within 250 um, and the gate then joins the built
tree through a ``clkbuf_4`` on the tree net, within 400 um, whose arrival puts
its registers at the mean of all ``clk_ch`` registers. The hook measures each
branch and moves the join until the gate's clock pin is within 0.1 ns of that
target or three rounds have passed.

A gate of port registers is held back in the same way, whatever its size. The
pause gate's 32 ``pause_sector`` registers lie near their pins at the north
edge, where the nearest tree nets are leaves at the mean, so hung on a leaf they
ended a gate and a branch later, 1.0 ns after the mean at ss (run full-1.1f).
Where no net within 400 um is early enough for such a gate, its join moves
beside the driver of an earlier tree net, as the SRAM joins below do, and its
feed gets repeaters.

The ungated registers exchange data with gated ones in every unit, so they are
balanced against the gated branches. The builder's latency balancer does this
with at most four delay buffers in series (34 in all at run tree-trials, against
95 in release 1.0.2). Left out, the ungated registers came 1.0 to 1.3 ns ahead
of the gated ones and the spread grew to 2.7 ns. The balancer aims at the latest
gated branch, which left the ungated registers 0.4 ns after the gated mean, so
the hook takes delay buffers out ahead of the register tree's root, the last
first, while the ungated mean lies more than half a buffer's delay after the
gated one.

The SRAM clock pins are held back too. Each is driven by a ``clkbuf_16`` beside
the macro (SRAM inputs, below), which joins the built tree through a
``clkbuf_4``. The hook measures each pin and moves that join buffer, beside the
driver of an earlier or later tree net, until the pin is within 0.1 ns of its
target or three rounds have passed. A feed from a join to its pin buffer, or
to a far gate, that is longer than 600 um gets ``clkbuf_16`` repeaters evenly
along it, after every move of its join. Without them a feed of 1.8 mm gave the
pin buffer 0.70 ns of input slew at ss and the SRAM clock pin 0.084 ns, over
its 0.08 ns bound (run full-1.1f). The pins are placed as follows:

.. list-table::
   :header-rows: 1

   * - pin
     - talks to
     - placed at
     - window
     - reason
   * - ``clk0``
     - the registers that drive ``addr0``, ``din0``, ``wmask0``, ``csb0``, ``web0``
     - their mean + 0.2 ns
     - -0.2 to +0.6 ns
     - the count write paths are the binding setup paths, and ``clk0`` launches no
       data that is used; the late edge costs hold at ff on the write inputs, which
       the flow repairs with 0.15 ns in hand
   * - ``clk1``
     - the registers that capture ``dout1``
     - their mean - 0.2 ns
     - -0.6 to +0.2 ns
     - read data leaves after the falling edge, so a late ``clk1`` takes its time
       from the half cycle (R6), while hold there has half a cycle in hand; ``clk1``
       also captures ``addr1`` and ``csb1``, whose registers then lose up to 0.6 ns
       of a full cycle

``pclk`` has a ``buf_16`` beside the south pin and the test clock mux
(``mux2_8``) at the centre of its 44 clock pins, with a builder tree of two to
three levels behind it (2.23 ns at ss from the mux). In mode ``shift`` the mux
input ``A1`` joins the ``clk_ch`` tree through a feed buffer. The feed's wire to
the mux, the mux and the ``pclk`` tree make the branch from the feed to the
``pclk`` flip-flops about 3.3 ns, so a feed that put them at the ``clk_ch`` mean
would tap the port buffer's own net, 2.5 mm from the mux, and hang that wire on
the trunk. The feed therefore takes the tree net, among those driven within
1 mm of the mux, that brings the ``pclk`` flip-flops nearest the ``clk_ch``
mean, on a ``clkbuf_16`` beside that net's driver; the tree stage and the first
ECO round measure it in mode ``shift``. The mux stands at the south edge, 0.9 mm
from the root, whose net is the earliest tap within that radius. Run full-1.1b
took a radius of 600 um, in which no net is earlier than the leaves, and its
``pclk`` flip-flops came 1.85 ns after the ``clk_ch`` mean in mode ``shift``
once routed (0.93 ns at its tree stage), beyond sign-off's port window of
1.5 ns in that mode. A ``pclk`` branch that stays late is taken by the lockup
latch ahead of the ``pclk`` flip-flops in their chain, and the link out of them
gains hold.

Clock nets route on met3 and met4 (the kit's lowest clock layer, set at the
floorplan), apart from their pin access. Routing still moves arrivals that the
tree stage sets with placement parasitics: release 1.1's first run (full-1.1) left the port registers
0.799 ns from the mean and nine SRAM clock pins outside their windows, where the
tree stage had held them within 0.15 ns. The first ECO round therefore measures
the routed layout with sign-off's extraction and trims the tree, in this order:

- a clock gate whose registers lie on average more than 0.4 ns from the mean
  moves as a whole, an early one behind a buffer ahead of its clock pin, a late
  one onto the net above its clock driver;
- a ``clk_ch`` port register more than 0.25 ns from the mean, and any ``clk_ch``
  register more than 0.6 ns from it, moves. An early leaf (all of its registers
  early) gets a buffer ahead of its driver and other early registers one beside
  them, of ``clkbuf_4``, ``clkdlybuf4s25_1`` and ``clkdlybuf4s50_1`` the one that
  brings them nearest the mean. A late leaf's driver moves onto the net above
  its own, and another late register onto the net that drives its leaf, where
  that net already meets the clock pin slew limit;
- an SRAM clock pin more than 0.25 ns from its target has its join buffer moved,
  and its feed gets repeaters as in the tree stage.

Each move is timed before the next, a late move that brings its registers no
nearer the mean is taken back, and nothing moves past a clock gate. The round
then repairs hold in mode ``shift``, whose constraints time capture as well as
shift. The second round, which repairs hold in mode ``func`` only, trims no more
than the windows need: port registers of both clocks more than 0.3 ns from the
mean of their clock, and SRAM pins more than 0.35 ns from their targets.
It also moves a ``clk_ch`` port register that stays more than 0.3 ns late onto
the clock leaf within 100 um that brings it nearest the mean, where that leaf
meets the clock pin slew bar. An SRAM whose write inputs come within 0.1 ns of
failing setup gets a clock buffer or delay cell ahead of its ``clk0`` pin
buffer, up to 0.55 ns after the mean of its writers and with 0.15 ns of hold
left at those inputs, and a pin buffer whose feed reads more than 0.35 ns of
slew gets a ``clkbuf_16`` halfway along it. Before any of that, a gate on a
path within 0.2 ns of failing setup that a repeater chain reaches over more
than twice the direct distance plus 500 um is fed again from the chain's
driver on the straight line, since repair leaves repeaters along a global
route that went round the SRAM row.

.. list-table::
   :header-rows: 1

   * - figure, mode ``func``
     - bound
     - reason
   * - ``clk_ch`` register insertion at ss, mean
     - 4.0 ns
     - target of release 1.1; the tree above reaches about 4.6 ns with placement
       parasitics (``runs/tree.rst`` gives the attempts)
   * - ``clk_ch`` register spread at ss
     - 1.35 ns
     - release 1.0.2's, which hold repair is sized for
   * - port registers from the mean of all registers of their clock, each corner
     - 0.3 ns ``clk_ch``, 0.5 ns ``pclk``
     - sign-off allows 0.5 and 0.75 ns; the hook aims at 0.2 ns at ss, moving early
       registers behind a ``clkbuf_4`` and late ones onto an earlier net
   * - delay buffers in series
     - 4
     - the balance above

Sign-off's rule for port registers is 2% of the period or 300 ps, with macros
3% or 500 ps, whichever is larger: 0.5 ns for ``clk_ch``, 0.75 ns for ``pclk``
and 1.5 ns in mode ``shift`` (20 MHz). Release 1.0.2 passed it with 0.470 ns.
On-chip variation of 5% acts on the data path and on the clock paths after the
point that launch and capture share. For the count write paths into ``din0`` that point is the root at about
0.7 ns, so the clock paths cost about 0.05 x (3.8 + 4.0), or 0.39 ns at ss, against
0.05 x (4.6 + 4.5), or 0.46 ns, on release 1.0.2's tree. Their data takes about
10.2 ns at ss (``stage3_forward1_q`` to ``din0`` at the tree stage of run
full-1.1b), which adds 0.51 ns, so the binding paths carry about 0.90 ns of
on-chip variation at ss, against 0.97 ns on release 1.0.2's tree. A trim that
moves a register or an SRAM pin onto a net further up parts launch and capture
one stage higher and adds about 0.05 ns.

SRAM inputs
~~~~~~~~~~~

The SRAM timing view is typical only. It indexes every delay and check table
at input and clock slews of 1.25, 5 and 40 ps on 10 to 90% edges, and its
setup (0.103 ns) and hold (-0.056 ns) are equal at all three. The cell
library states slew on 20 to 80% edges, so a slew *S* of a cell is 1.33 *S* in
the SRAM's terms. The view limits ``addr0``, ``addr1`` and ``wmask0`` to
0.04 ns, which no sky130hd cell meets at ss (a ``buf_16`` into a 7 fF pin
gives 0.05 ns). Every SRAM input is therefore driven from beside its pin and
held to a bound near the tables' range, and the SRAM checks carry a margin for
what lies beyond it.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - driver of a signal input
     - ``buf_8`` beside the pin
     - 0.052 ns at ss into 7 fF, 0.033 ns at tt; 0.06 to 0.07 ns at ss at the
       tree stage with the pin's wire
   * - driver of a clock pin
     - ``clkbuf_16`` beside the pin, below the pin's join buffer
     - 0.056 ns at ss into 7 fF, 0.035 ns at tt; 0.07 to 0.075 ns at ss at the
       tree stage. The join buffer moves beside a tree net's driver, and a pin
       that it drove over that wire saw up to 0.72 ns
   * - slew at every SRAM input
     - at most 0.08 ns at ss
     - 0.107 ns in the tables' terms, 0.067 ns beyond their last index; at tt the
       drivers give about 0.06 ns in those terms
   * - setup and hold margin at every SRAM clock pin
     - 0.085 ns of clock uncertainty above that of ``clk_ch``
     - an edge slower than the table by Δ moves the point at which the macro
       samples by at most half its 10 to 90% ramp, 0.625 Δ. With data and clock
       both 0.067 ns beyond the table that is 0.083 ns
   * - derate of the SRAM arcs and setup checks
     - 10% early and late on the arcs, 10% late on setup
     - the typical view stands for the slow and fast corners; hold takes the
       margin above alone, since sign-off reads an early check derate below 1
       as easing the check

The run-time views carry the 0.08 ns bound on every signal input, so that the
flow's repair holds it, and the clock pins meet it by their driver. The layout
metrics check holds both on the final layout at the slow corner.

Test
----

Full scan uses eight chains balanced within 10%, stitched by placement after
global placement, with ``scan_in[i]`` and ``scan_out[i]`` per chain. The
``pclk`` flip-flops sit mid-chain behind a lockup latch. No chain ends on the
first stage of a synchronizer. Clock gates are on the front end and detector
(``CTRL.ENABLE``), the configuration and weight registers, the valid-bit
groups, the capture registers and the boundary FIFO.
