Eastport-WQM interface
======================

This document gives what is seen at the ports and registers of ``wqm``. The
algorithms and latencies behind them are in the specification.

Ports
-----

Every input is registered at its edge of the block and every output leaves a
register. Budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk_ch``
     - in
     - 1
     - west
     -
     - channel clock, 80 MHz
   * - ``rst_ch_n``
     - in
     - 1
     - west
     -
     - ``clk_ch`` domain reset, active low, asynchronous assertion
   * - ``adc_sample0``
     - in
     - 8
     - west
     - ``clk_ch``
     - earlier return-light sample of the cycle, unsigned
   * - ``adc_sample1``
     - in
     - 8
     - west
     - ``clk_ch``
     - later sample of the cycle
   * - ``rec_bits``
     - in
     - 2
     - north
     - ``clk_ch``
     - recorded channel bits, bit 1 earlier, 1 is a mark
   * - ``rec_valid``
     - in
     - 1
     - north
     - ``clk_ch``
     - recorded bits valid; rises only with ``rec_sync``
   * - ``rec_sync``
     - in
     - 1
     - north
     - ``clk_ch``
     - first bit pair of a sector
   * - ``rec_sector``
     - in
     - 32
     - north
     - ``clk_ch``
     - sector number, read with ``rec_sync``
   * - ``pause_req``
     - out
     - 1
     - north
     - ``clk_ch``
     - one-cycle pause-and-rewrite request
   * - ``pause_sector``
     - out
     - 32
     - north
     - ``clk_ch``
     - sector of the last request, held until the next
   * - ``pclk``
     - in
     - 1
     - south
     -
     - APB clock, 40 MHz, asynchronous to ``clk_ch``
   * - ``presetn``
     - in
     - 1
     - south
     -
     - ``pclk`` domain reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 13
     - south
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - south
     - ``pclk``
     - transfer done, high for one cycle of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - south
     - ``pclk``
     - error response, valid with ``apb_pready``
   * - ``scan_mode``
     - in
     - 1
     - south
     -
     - test mode: clock mux and reset bypass
   * - ``scan_en``
     - in
     - 1
     - south
     - ``clk_ch`` in ``shift``
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - south
     - ``clk_ch`` in ``shift``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - ``clk_ch`` in ``shift``
     - chain outputs; 0 in the RTL, connected by scan insertion

Input rules
-----------

* ``rec_valid`` rises only in a cycle with ``rec_sync``. A rise without it
  sets ``ERROR.RULE`` and opens no session.
* Boundary events (syncs and falls of ``rec_valid``) are at least 2,048 cycles
  apart. An earlier sync is dropped. It starts no sector and gets no verdict,
  and a sector in progress is not evaluated. An earlier fall is held back,
  ends the session in the first cycle that the rule allows, and leaves its
  sector not evaluated. Either sets ``ERROR.RULE``.
* The recorded bits have no run shorter than 2T. The run filter gives a bit
  of a 1T run the value of the bit before it, so the runs beside it merge and
  it produces no edge of its own. It sets ``ERROR.RUN`` and its sector is not
  evaluated. A run cut to 1T by the start or end of a session is classed as
  2T.
* ``scan_mode`` changes only while both resets are asserted.

With these rules enforced inside the block, the edge events of one table
leave the margin unit at least two cycles apart, and two releases fall due in
one cycle only at a fall that ends a session.

Register map
------------

The low 4 KB holds registers, the high 4 KB the two histogram tables. All
registers are in the ``clk_ch`` domain and are reset by ``rst_ch_n``. A write
to a read-only register or to a table, and any access to an address not
listed, completes with ``apb_pslverr`` and has no effect. Reads of unlisted
bits return 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x57514D01
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x4
     - [0] ``ENABLE``, [1] ``PHASE``, [2] ``POLICY``, [3] ``HOLD``
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``LOCKED``, [1] ``OFFSET_VALID``, [6:2] ``OFFSET``,
       [8] ``COMPLETED_VALID``. ``OFFSET`` reads 0 while ``OFFSET_VALID`` is 0
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0
     - [0] ``RULE``, [1] ``RUN``, [2] ``FLUSH``, sticky
   * - 0x010
     - ``DELAY``
     - RW
     - 64
     - [13:0] delay in bits, 64 to 16,256; another value completes with
       ``apb_pslverr`` and has no effect; bits 31:14 are ignored
   * - 0x014
     - ``ACQ_THRESHOLD``
     - RW
     - 64
     - [10:0] lock threshold on the mismatch count of 1,024 bits
   * - 0x018
     - ``ACQ_MIN``
     - RO
     - 0x7FF
     - [10:0] lowest count of the last acquisition
   * - 0x01C
     - ``MISMATCHES``
     - RO
     - 0
     - mismatched aligned bits in the session, saturating
   * - 0x020
     - ``ADC_OFFSET``
     - RW
     - 128
     - [7:0] unsigned offset subtracted from the sample
   * - 0x024
     - ``GAIN``
     - RW
     - 64
     - [7:0] unsigned gain, 64 is one
   * - 0x028
     - ``MASK``
     - RW
     - 0x03
     - [7:0] low-margin bins whose edges are weighted
   * - 0x02C
     - ``THRESHOLD``
     - RW
     - 0xFFFFFFFF
     - score above which a sector is paused
   * - 0x030
     - ``COMPLETED_SECTOR``
     - RO
     - 0
     - sector number of the completed buffer
   * - 0x034
     - ``COMPLETIONS``
     - RO
     - 0
     - buffers completed since reset, saturating
   * - 0x038
     - ``DROPPED``
     - RO
     - 0
     - evaluated sectors not histogrammed because of ``HOLD``, saturating
   * - 0x03C
     - ``UNEVALUATED``
     - RO
     - 0
     - sectors judged without evaluation, saturating
   * - 0x040 + 4(k-1)
     - ``BIN_THk``, k = 1 to 6
     - RW
     - 8 k
     - [9:0] signed margin threshold of bin k + 1
   * - 0x080 + 4 i
     - ``COEF[i]``, i below ``EQ_TAPS``
     - RW
     - 64 for i = ``EQ_TAPS`` / 2, else 0
     - [7:0] signed equalizer tap, 64 is one
   * - 0x100 + 4 w
     - ``WEIGHT[w]``, w = 0 to 31
     - RW
     - 0
     - byte b is the weight of index 4 w + b, index = 64 table + class
   * - 0x1000 + 4 a
     - leading-edge table
     - RO
     -
     - counter a = ``{class, bin}`` of the completed buffer
   * - 0x1800 + 4 a
     - trailing-edge table
     - RO
     -
     - likewise

``ERROR`` bits are set by the events that the specification names and
cleared by writing 1. A set event in the same cycle as the clearing write
wins. An accepted write to ``DELAY`` always flushes, even with an unchanged
value.

The fields of ``STATUS``, ``ERROR``, ``ACQ_MIN``, ``MISMATCHES``, ``DROPPED``
and ``UNEVALUATED`` show each event no earlier than the cycle that the
specification gives for it and at most 10 cycles later. The cycle within that
bound is free, apart from ``STATUS.COMPLETED_VALID``, which changes in the
cycle that the specification gives.

Configuration registers act directly on the datapath. Software changes
``PHASE``, ``ADC_OFFSET``, ``GAIN``, ``COEF``, ``BIN_THk``, ``WEIGHT``,
``MASK`` and ``THRESHOLD`` only while no session is open, or accepts that the
sectors in flight are judged with a mix of old and new values. The cycle from
which the decision unit and the histogram engine use a new value is given
under Requests that meet.

APB transfers
-------------

The ``pclk`` half takes a transfer at the first cycle with ``apb_psel`` high,
whether or not ``apb_penable`` is high yet, holds address, direction and data,
and passes a level request to the ``clk_ch`` half through a two-stage
synchronizer. The ``clk_ch`` half performs the access and answers with a level
acknowledge through a two-stage synchronizer back. ``apb_pready`` is high for
one cycle of the access phase with ``apb_prdata`` and ``apb_pslverr``. A new
request is raised only while the acknowledge is seen low, so a transfer that
follows at once waits for the previous handshake to return to idle.

With the handshake idle, the ``pclk`` half raises the request at the ``pclk``
rising edge that ends the first cycle with ``apb_psel`` high. The ``clk_ch``
half performs the access in the cycle that begins at the second ``clk_ch``
rising edge after that ``pclk`` edge, or one cycle later when the two edges
are too close for the first synchronizer stage to resolve. A register read
returns the value that the register holds in that cycle. A write takes effect
at the rising edge that ends it, so the new value is seen from the next cycle,
several cycles before ``apb_pready`` rises.

A register access takes about 8 ``pclk`` cycles. A table read takes a few
``clk_ch`` cycles more, and waits while the completed buffer's last write is
outstanding.

Reset behaviour
---------------

The ``clk_ch`` half raises a ready level when it is out of its own reset, out
of the synchronous clear that ``presetn`` causes, and has seen the request low
since then. The ``pclk`` half sees that level through a two-stage synchronizer.
``rst_ch_n`` must stay low for at least 4 ``pclk`` cycles (100 ns).

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``presetn`` low
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 and no
       transfer is accepted. The ``clk_ch`` half clears its bridge state.
       Configuration and monitoring are unchanged.
   * - transfer whose first ``apb_psel`` cycle is within 2 ``pclk`` cycles
       after ``presetn`` rises
     - waits with ``apb_pready`` low through cycle 2 and completes in cycle 3
       with ``apb_pslverr`` and no effect, because the ready level is not yet
       seen
   * - transfer starting 10 or more ``pclk`` cycles after ``presetn`` rises
     - performed
   * - ``rst_ch_n`` low
     - every transfer completes with ``apb_pslverr`` and no effect
   * - transfer in progress when ``rst_ch_n`` asserts
     - completes with ``apb_pslverr``, or without error if the ``clk_ch`` half
       had performed it before the reset (a reset within 2 ``pclk`` cycles
       before ``apb_pready``); a write that took effect is then cleared by the
       reset
   * - transfer in progress when ``presetn`` asserts
     - abandoned; a write in it may or may not take effect
   * - transfer starting in the first ``pclk`` cycle after ``rst_ch_n``
       rises
     - completes with ``apb_pslverr`` and no effect
   * - transfer starting 8 or more ``pclk`` cycles after ``rst_ch_n`` rises
     - performed

Between those bounds either outcome can occur, depending on the phase of the
two clocks.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two edge events on one counter in consecutive cycles, or two cycles
       apart
     - both counted: the later update takes the earlier count by forwarding.
       Events of one table reach the engine at least two cycles apart from
       the ports (Input rules), so the consecutive case arises only inside
       the histogram engine
   * - same counter in the last event of a sector and the first of the next,
       one cycle apart
     - the second event starts from zero in its own buffer; nothing is
       forwarded across a valid-bit clear
   * - table read and the completed buffer's last write
     - the read waits with ``apb_pready`` low until the write is done (cycle 5
       after the last event)
   * - table read and a swap
     - the read returns the counter of the buffer that is completed in the
       cycle after the ``clk_ch`` half performs it. With the sector's last
       event leaving the margin unit in cycle *s*, a read performed in cycle
       *s* - 1 or earlier returns the old completed buffer, and one performed
       in cycle *s* or later returns the new one, waiting until cycle *s* + 5
       if it comes before the completion. No register shows which buffer
       served a read, so software without ``CTRL.HOLD`` reads
       ``COMPLETIONS`` before and after
   * - table read under ``CTRL.HOLD``
     - the completed buffer does not change, so every read returns that
       sector's counts
   * - configuration write and the events that use it
     - a write performed in cycle *p* is seen from cycle *p* + 1. Counting
       from the cycle in which an event leaves the margin unit as cycle 0,
       the decision unit takes ``WEIGHT`` and ``MASK`` in cycle 1 and
       ``THRESHOLD`` and ``CTRL.POLICY`` in cycle 3, and the histogram
       engine takes ``CTRL.HOLD`` in cycle 0 of a sector's last event
   * - ``ERROR`` write and a new error in the same cycle
     - the error stays set
   * - ``DELAY`` write during a session
     - the FIFO flushes, the sector in progress at the aligner in pair cycle
       *w* + 1 (specification, Boundary events) ends broken and is judged as
       not evaluated, sectors in the FIFO are lost, ``ERROR.FLUSH`` is set
   * - ``rec_sync`` in the first cycle after ``rst_ch_n`` rises (cycle 0 or 1)
     - not taken; the first sync taken is in cycle 2
