Design review
=============

The plan was reviewed against the requirements before design work began. Each
row is a failing case that the review showed, with its severity, the fix taken
into the specification, and the test or run that covers it. Runs named
``test=...`` are runs of the top-level testbench, ``histogram unit bench`` is
the unit testbench of the histogram engine, and flow and sign-off runs are
recorded in ``runs/``.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Histogram read path: after a swap the half cycle after the falling-edge
       read needed a four-way select, the valid mask and forwarding, plus the
       wire from an end macro, about +0.15 to -0.3 ns at ss.
     - serious
     - A capture register beside each macro's read edge. Select, mask,
       forwarding and increment move to the full cycle 3.
     - Placed and routed timing of the read-capture and cycle-3 paths at ss
       (``runs/``).
   * - 2
     - Reading both tables takes about 205 us, longer than a 25.6 us sector,
       so a swap during the read returns another sector's counts unseen.
     - serious
     - ``CTRL.HOLD`` keeps the completed buffer, ``COMPLETED_SECTOR``,
       ``COMPLETIONS`` and ``DROPPED`` show swaps and losses, reads before
       the last write wait.
     - ``test=hits_hold``: both tables read under hold across sectors, and
       reads racing a swap.
   * - 3
     - The last sector of a burst never ends, so it gets no verdict and its
       buffer never completes.
     - serious
     - A fall of ``rec_valid`` is a boundary event that ends the sector and
       releases the held edge.
     - ``test=workload``: the last sector of the burst is bad, ``pause_req``
       within the bound after ``rec_valid`` falls.
   * - 4
     - With a long delay, ``pause_sector`` named a later sector.
     - serious
     - The boundary FIFO carries the sector number and bit position, and the
       event carries the sector number with the last flag.
     - ``test=delay_max``: largest delay with minimum sectors, every
       ``pause_sector`` checked.
   * - 5
     - Syncs too close together swap buffers back early, and ``rec_valid``
       churn overflows the boundary FIFO.
     - serious
     - Boundary events at least 2,048 cycles apart, early ones dropped with
       ``ERROR.RULE``, FIFO of 8 entries sized from the rule.
     - ``test=rules``: early sync and ``rec_valid`` churn.
   * - 6
     - A blank sector never locks and is accepted, and a lock lost and
       regained mid-sector swaps twice.
     - serious
     - Evaluated-sector rule with ``CTRL.POLICY`` (reset on), lock kept for
       the session.
     - ``test=blank``: blank sector and a disturbance mid-sector.
   * - 7
     - Single-domain resets broke the APB bridge (a stale request performed,
       a stale acknowledge, a hang after ``presetn``).
     - serious
     - Each half sees the other's reset through a synchronizer, requests only
       while the acknowledge is low, acts only on a request seen low since
       its reset, outcomes stated in the interface document.
     - ``test=reset_ch`` and ``test=reset_p``.
   * - 8
     - Scan capture was timed in no mode.
     - serious
     - Mode ``shift`` holds ``scan_mode`` high and leaves ``scan_en`` free.
     - ``signoff`` timing in ``shift`` at both corners.
   * - 9
     - Add-compare-select loop with two carry chains in series, about 9.6 ns
       against 10.2 ns.
     - serious
     - Branch-metric differences registered ahead, compare by the sign of
       ``PM_i - PM_j + (BM_i - BM_j)``, 10-bit modular path metrics.
     - Loop timed at synthesis and placement at ss (``runs/``).
   * - 10
     - Counter write stated half a cycle early.
     - minor
     - Write at the falling edge in cycle 4, completion from cycle 5.
     - Assertion in the histogram RTL on every write.
   * - 11
     - Back-to-back hits on one table cannot come from the ports, so
       one-back forwarding is never exercised at the top.
     - minor
     - Stated in the plan.
     - Histogram unit bench with same-counter events in every cycle.
   * - 12
     - A boundary inside a bit pair put an edge in the wrong sector, and the
       last edge was classed on a run cut at the boundary.
     - minor
     - The aligner carries the boundary's bit position, an edge keeps its own
       sector's tag and is released past the boundary.
     - ``test=odd``: odd delay and offset against the model's classes.
   * - 13
     - Budgets: 10.0 ns of logic, not 10.5; the row width binds; scan adds a
       point of utilization; a histogram macro can take two accesses a cycle.
     - minor
     - 10.0 ns budget, floorplan script fails below 40 um end gaps, outline
       from the area after scan, 10 mW per histogram macro.
     - Floorplan check in CI, ``signoff`` ir.
   * - 14
     - IR drop fed at every met5 strap proves nothing for an inner block.
     - minor
     - Feed points at the met5 strap ends on the east and west edges.
     - ``signoff`` ir with those sources.
   * - 15
     - Test clock mux skew puts the ``pclk`` flip-flops 1 to 1.5 ns late in
       shift.
     - minor
     - ``pclk`` flip-flops mid-chain behind a lockup latch, hold repair on
       shift paths.
     - Scan shift simulation through every chain on the routed netlist.
   * - 16
     - Limits left open: delay aliasing, FIFO stall on a delay change,
       counter wrap, random valid bits, early ``rec_sync``, unmapped
       addresses.
     - minor
     - 15-bit positions and a legal delay range, flush on a delay change,
       saturating counters, valid bits cleared by reset, first sync at cycle
       2, ``apb_pslverr`` for unmapped addresses and table writes.
     - ``test=delay_max``, ``test=delay_min``, ``test=reset_ch``,
       ``test=regs`` and the four-state reset simulation.

Second review of the plan
-------------------------

These cases were found by reading the plan. Each held for the plan and was
settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The first sector of every session is unevaluated because the aligner
       locks only during it, so a rewrite loops for ever.
     - serious
     - The kept offset stays valid across sessions and each session starts
       locked to it. Acquisition confirms it, and only a changed offset
       leaves the first sector unevaluated.
     - ``test=odd``: a second session after a pause is evaluated from its
       first sector.
   * - 18
     - A last edge released at 9T before the boundary loses its last flag,
       so the sector gets no verdict.
     - serious
     - An edge whose run reached 9T is held until its successor or the
       sector end, then released with the right flag.
     - ``test=blank``: run continuing 20 bits across the boundary.
   * - 19
     - The sector tag alternates every sector while buffers swap only after
       evaluated sectors, so counts land in the completed buffer.
     - serious
     - Score tag alternates per sector; the buffer index is kept by the
       histogram engine and changes only at a swap; an unswapped sector's
       buffer is cleared before the next sector's first update.
     - ``test=delay_min`` with an enable drop, histogram unit bench.
   * - 20
     - Each reset asynchronously cleared bridge logic in the other, running
       domain, which can corrupt a configuration write.
     - serious
     - The other domain's reset passes a two-flip-flop synchronizer and acts
       only as a synchronous clear.
     - ``test=reset_ch``, ``test=reset_p``, ``signoff`` crossings.
   * - 21
     - A fall of ``rec_valid`` one bit after an edge releases two events in
       one cycle, one with a 1T run.
     - minor
     - The second release leaves one cycle later, and a clipped 1T run is
       classed as 2T.
     - ``test=delay_min`` and ``test=rules``: fall one bit after an edge at
       an odd offset.
   * - 22
     - Forwarding restores a count from an earlier sector after the valid
       bits were cleared.
     - serious
     - Forwarding registers shift every cycle with a valid flag and are
       invalidated by a clear of their buffer.
     - Histogram unit bench, ``test=blank``.

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - The synthesized cells after scan take 0.337 mm2, not the planned
       0.42 mm2, so the 3:2 core at 48% is 2,663 um wide and 60 um channels
       leave 24.5 um end gaps, below the 40 um floor.
     - minor
     - Channels of 50 um, end gaps of 44.5 um.
     - Floorplan script and the placed-design check in CI.
   * - 24
     - The detector holds while ``CTRL.ENABLE`` is low but the delay line runs
       on, so after a brief disable the session's later sectors were judged at
       an offset that no longer fits.
     - serious
     - ``CTRL.ENABLE`` low clears the lock and the kept offset; the next
       session acquires again.
     - ``test=delay_min``.
   * - 25
     - A blank acquisition window (no marks in the recorded or detected
       stream) gives 32 counts of 0, so the aligner locks at offset 0 or
       confirms any kept offset without evidence.
     - minor
     - None yet. The sectors that follow are judged with bit-error bins if
       the offset is wrong, which raises ``pause_req``; a minimum number of
       recorded edges in the window is the proposed fix.
     - Open; ``test=blank`` shows the present behaviour.

Review of the clock plan
------------------------

The clock plan of release 1.1 (specification, Floorplan and clocking) was given,
with the requirements only, to a reviewer who had no part in it. The cases were
worked at ss and ff from the plan's own figures. Runs are recorded in
``runs/tree.rst`` and ``runs/release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 26
     - Gate clock pins at 2.15 to 3.92 ns plus the same gate and branch put the
       gated registers at 3.30 to 5.07 ns at ss, a spread of 1.77 ns against the
       plan's 1.35 ns, and the plan gave no measured spread.
     - serious
     - The measured range is stated and bounded in ``make check-metrics``. The
       deep gates are joined at the mean and the ungated registers are trimmed
       to the gated mean; the range left is reported, not relaxed.
     - ``make check-metrics`` (clock spread) in the release run; sign-off hold.
   * - 27
     - The balancer pads the ungated registers to the latest gated branch: 4.92 ns
       against 4.51 ns gated, 0.41 ns lost on ungated-to-gated setup.
     - minor
     - Delay buffers ahead of the register tree's root come out while the
       ungated mean lies more than half a buffer's delay after the gated mean.
     - Tree stage log (FLW-0945, FLW-0946); ``make tree-report``.
   * - 28
     - The mean of 4.57 ns misses the plan's own bound of 4.0 ns, so the ``rec_*``
       hold and ``pause_*`` output budgets rest on a larger insertion.
     - serious
     - None in the tree: the bound stays and the miss is reported with its cause
       (``runs/tree.rst``). Port budgets count from the mean arrival, so sign-off
       times ``rec_*`` hold and ``pause_*`` setup at the real insertion.
     - ``make check-metrics`` (clock insertion); sign-off port budgets.
   * - 29
     - Under the strictest reading of sign-off's port rule (the smaller of the two
       figures) the limits are 0.25 to 0.375 ns and the plan's 0.3 ns bound fails.
     - minor
     - The rule takes the larger figure: release 1.0.2 passed sign-off with
       0.470 ns on ``clk_ch``. The plan states the figures and keeps 0.3 ns.
     - ``signoff`` clocks check in both modes.
   * - 30
     - A late ``clk0`` costs hold at ff on the write inputs, which the plan's
       reason left out.
     - minor
     - Hold named in the reason; the window stays, since hold is repaired with
       0.15 ns in hand and setup on the count writes binds.
     - Sign-off hold at ff into every ``clk0``; setup at ss on the count writes.
   * - 31
     - ``clk1`` also captures ``addr1`` and ``csb1``; placed against the read
       capture registers only, it can come up to 0.95 ns ahead of an ungated
       address register.
     - minor
     - The ``clk1`` row names these paths and their cost; sign-off times them.
     - Sign-off setup at ss into every ``clk1``.
   * - 32
     - The OCV cost counted the clock paths only, while the 5% derate acts on the
       data path too.
     - minor
     - Stated in the plan.
     - Sign-off setup at ss with its derates.
   * - 33
     - The port is 1.8 mm from the band's centre, not 1.4 mm, and the capture
       registers at the east end of the south strip are 3.4 mm away.
     - minor
     - Distances corrected in the plan; the strip registers and ``clk1`` pins are
       reported against their window.
     - ``make tree-report`` (SRAM lines).

Review of the clock trim
------------------------

The clock plan's amendment after run full-1.1b (the test clock mux feed within
1 mm of the mux, and the trim of clock gates, registers and SRAM clock pins on
the routed layout in both ECO rounds) was given, with the requirements only, to
a reviewer who had no part in it, who worked the cases below from the plan's
own figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - The root's net puts the ``pclk`` flip-flops at the ``clk_ch`` mean at the
       tree stage, and routing added 0.92 ns in run full-1.1b. A ``pclk`` port
       register up to 0.5 ns from the ``pclk`` mean on top of a 1.0 ns offset
       uses sign-off's whole 1.5 ns window in mode ``shift``.
     - serious
     - The first ECO round measures the feed on sign-off's extraction and moves
       it within 1 mm; the tree report gives the ``pclk`` registers in mode
       ``shift`` against the ``clk_ch`` mean, and sign-off bounds the window. The
       feed is not repeated, since a ``clkbuf_16`` over 0.9 mm of met3 and met4
       adds under 0.1 ns.
     - ``make tree-report`` (mode ``shift``) and sign-off's clocks check, run
       full-1.1c.
   * - 35
     - With the ``pclk`` flip-flops late in mode ``shift`` the lockup latch takes
       the entry link, and the exit link gains hold; flip-flops left early would
       need the exit link repaired.
     - minor
     - The plan stands. Hold in mode ``shift`` is repaired at the tree stage and
       in the first ECO round for either sign.
     - Sign-off hold in mode ``shift``.
   * - 36
     - In a capture pulse the ``clk_ch`` to ``pclk`` paths become synchronous,
       and a direct path into a synchronizer's first stage could miss hold.
     - minor
     - Mode ``shift``'s constraints leave ``scan_en`` free, so capture paths,
       these crossings among them, are timed and repaired in that mode already.
     - Sign-off hold in mode ``shift``.
   * - 37
     - A trim moves the clock of registers whose scan links are timed only in
       mode ``shift``.
     - serious
     - The first round trims and then repairs hold in mode ``shift``. The second
       round, which repairs hold in mode ``func`` only, moves no more than the
       port windows and SRAM pins need.
     - Sign-off hold in both modes, run full-1.1c.
   * - 38
     - Hold buffers sized for an earlier arrival stay when a trim moves a
       capture earlier, and the ECO rounds repair no setup.
     - moderate
     - The second round reports setup at ss in mode ``func``; sign-off judges it.
       No setup repair is added, since the rounds change only clock pins and
       hold buffers.
     - Sign-off setup at ss, run full-1.1c.
   * - 39
     - Moves measured once add up, so a gate and one of its registers could both
       be moved for the same excess.
     - moderate
     - Each move is timed again before the next, gates first, registers next and
       SRAM pins last against their registers' new mean.
     - The trim's own log lines in each round.
   * - 40
     - One level of the ``pclk`` tree is worth 0.65 to 1.1 ns, so a late port
       register moved up one level overshoots.
     - serious
     - A late move that does not bring its registers nearer the mean is taken
       back, and the thresholds are stated (0.25 ns in the first round, 0.3 ns
       in the second).
     - Sign-off's clocks check, run full-1.1c.
   * - 41
     - The plan's on-chip variation budget counted the clock paths only, while
       the count write paths' data takes about 10 ns.
     - moderate
     - The budget now includes the data path (0.90 ns at ss) and the trim's
       addition.
     - Sign-off setup at ss.
   * - 42
     - Trim cells can lengthen a delay-buffer chain, and weak delay cells or
       long join wires can break the clock slew limit.
     - minor
     - Each trim adds one stage, beside its registers or ahead of a leaf
       driver, and the delay-buffer bound counts the balancer's chains. Sign-off
       checks the slew of every clock pin.
     - ``make check-metrics`` (delay buffers) and sign-off's electrical check.
   * - 43
     - Nothing measures the second round before sign-off, and a threshold that a
       small change of extraction crosses can make two runs trim differently.
     - moderate
     - ``make signoff`` runs the tree report and ``make check-metrics`` on the
       final layout. The release run repeats the trims exactly only if
       extraction and routing repeat, which the clean run checks byte for byte.
     - Release run at the release commit.

