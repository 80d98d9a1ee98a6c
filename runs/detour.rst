Detoured count paths and the far port feed
==========================================

Run full-1.1g failed sign-off on two items, both left by the second ECO round
(``make eco2``, ``flow/eco_slew.tcl``): setup at ss on the count write paths
into ``din0`` of ``lead_b0_k0`` and ``lead_b1_k1`` (-0.341 ns, 14 endpoints)
and the skew of three ``clk_ch`` port registers (0.536 ns at ss against 0.5).
Both had causes in the routed layout that the round could mend, so the round
gained four steps. Trial-1.1h ran the new round on full-1.1g's first-round
layout, and run full-1.1h builds the whole block with it from a clean clone.

Causes
------

Every failing path started at one of three capture registers of the lead
table (``g_macro[2].capture_q[7]``, ``g_macro[3].capture_q[9]`` and ``[8]``).
Each register sits 0.43 to 0.49 mm from the first gate of its increment, but
reached it over a chain of ``buf_16`` repeaters laid along a route round the
SRAM row, through (2,084, 1,757), (1,495, 1,273) and (535, 1,485) um, 3.6 mm
in all. The chain cost 2.6 ns of the 12 ns of data::

   u_histogram.g_macro[2].capture_q[7]$_DFF_PN0_/Q   sdfrtp_2    1800  1752   5.157
   place13208/X                                      clkbuf_16   1794  1763   5.514
   wire17853/X                                       buf_16      2084  1757   5.849
   wire17852/X                                       buf_16      1495  1273   6.539
   wire17851/X                                       buf_16       535  1485   7.303
   rebuffer17960/X                                   buf_12      1077  1659   7.752
   _37093_/Y                                         nand2_2     1375  1749   7.977

The next startpoint, ``g_macro[3].capture_q[1]``, missed by 0.005 ns on a
straight path behind a hold buffer.

The delay line's ``bits_q[0]``, ``bits_q[1]`` and ``valid_q`` (``rec_bits``
and ``rec_valid``) hung on a split leaf whose buffer was fed from
``clkbuf_port_late_1``, 0.95 mm away, over a wire with 0.33 ns of slew. The
trim tries the net above a late leaf only within 300 um and moves a register
only onto a net that meets the clock pin slew bar, so it kept them::

   [INFO FLW-0983] clk_ch port registers: 3 late on clkbuf_slow_clknet_1816709, the net above at 0.330 ns of slew; kept

The clock leaf ``clknet_leaf_18``, 20 um from them, arrived 0.49 ns earlier.

The clock pin slew of ``trail_b0_k1``'s ``clk1`` (83 ps against the plan's
80 ps) came from its pin buffer's input: a feed of 484 um in a straight line
read 0.62 ns of slew there, so its route went the long way round.

Fix
---

The second round now, before its own slew pass:

- feeds again, from the chain's driver over ``buf_8`` repeaters on the
  straight line, every gate on a path within 0.2 ns of failing that a
  repeater chain reaches over more than twice the direct distance plus
  500 um, and removes repeaters left without loads;
- moves a ``clk_ch`` port register still more than 0.3 ns late after the trim
  to the clock leaf within 100 um that brings it nearest the mean, where that
  leaf then meets the clock pin slew bar, and removes emptied clock buffers;
- puts a clock buffer or delay cell ahead of the ``clk0`` pin buffer of an
  SRAM whose write inputs come within 0.1 ns of failing setup, no further
  than 0.55 ns after the mean of the registers that write it and with 0.15 ns
  of hold left at those inputs;
- puts a ``clkbuf_16`` halfway along the feed of an SRAM pin buffer whose
  input reads more than 0.35 ns of slew.

Removing a diode broke a rule of ``repair_antennas`` that was not known here:
it names new diodes ``ANTENNA_`` and the count of those before it, and its
first try ended in a segmentation fault in ``RepairAntennas::setDiodeLoc``
once that name was taken. The last diode now takes a removed one's name. A
first try had also overwritten the round's cell snapshot with an arrival, so
every net was routed again; that was a fault of the new step, mended before
the run below.

Trial-1.1h
----------

Trial-1.1h ran ``make eco2`` at b6fe269 in the clone of full-1.1g, whose
stages up to the first ECO round are unchanged, and then ``signoff run --only
timing`` and ``scripts/check_metrics.py`` with that run's extraction::

   [INFO FLW-0998] _37093_/A: 3659 um over 5 repeaters for 432 um, fed again over 2 (slack -0.337 ns)
   [INFO FLW-0998] _37044_/A: 3525 um over 4 repeaters for 463 um, fed again over 2 (slack -0.246 ns)
   [INFO FLW-0998] _37051_/A: 3500 um over 5 repeaters for 490 um, fed again over 2 (slack -0.227 ns)
   [INFO FLW-0951] clk_ch port registers: u_delay_line.bits_q\[0\]$_DFF_PN0_ late, moved from clkbuf_slow_clknet_1816709 to clknet_leaf_18_clk_chport_buffer_net15942_regs, from 4.652 to 4.167 ns against 4.096
   [INFO FLW-0953] u_histogram.u_ram_lead_b0_k0.u_macro/clk0: setup -0.013 ns, sky130_fd_sc_hd__clkbuf_2 ahead of clkbuf_sram_pin15967, clk0 from 4.490 to 4.679 ns
   [INFO FLW-0954] clkbuf_sram_pin15978/A at 0.614 ns of slew, clkbuf_16 halfway along its feed
   [INFO FLW-0980] 468 nets routed again
   [INFO FLW-0978] check_drc: 0 violations on the routing layers

.. list-table::
   :header-rows: 1

   * - figure, final layout, sign-off's extraction
     - full-1.1g
     - trial-1.1h
   * - setup at ss, mode ``func``
     - -0.341 ns, 14 endpoints
     - +0.076 ns (``capture_q[1]`` to ``lead_b1_k1``)
   * - hold at ff
     - +0.071 ns
     - +0.071 ns
   * - ``clk_ch`` port registers from the mean at ss
     - 0.536 ns
     - 0.230 ns
   * - SRAM clock pin slew at ss (``make check-metrics``)
     - 83 ps
     - 74 ps
   * - ``clk0`` of ``lead_b0_k0`` after its writers' mean
     - +0.27 ns
     - +0.51 ns (window -0.2 to +0.6)
   * - register insertion at ss, mean (``make check-metrics``)
     - 4.096 ns
     - 4.096 ns
   * - delay buffers in series (``make check-metrics``)
     - 5
     - 5

The timing group passed apart from its pending rows (the ``tool:`` row of
the SDC check, and two port-skew and slew rows that nothing failed under any
more). ``make check-metrics`` failed only on insertion and on the delay
buffers, which the tree stage sets and no ECO round changes. Nothing else of
sign-off was run on the trial: its DRC, LVS, gate simulation and the rest come
from run full-1.1h.

Run full-1.1h
-------------

Run full-1.1h is ``make views`` in a clean clone of db74f94 (flow of b6fe269),
then, once those views were committed (ca4d30f) and pulled, ``make signoff
RECORD=1`` in the same clone. Its stages up to the first ECO round gave
full-1.1g's databases: the floorplan, the placed, resized and clock tree
databases and the first round's routed database hold the same cells at the
same places (compared cell by cell), although main makes the channel
blockages soft from the start where full-1.1g held them hard through global
placement. Its second round repeated trial-1.1h's moves line for line.

The sign-off verdict::

   SIGNOFF OPEN wqm (not signed off): 28 passed; open: sdc; not applicable: lock, frozen, levels, faults, record
   figures: ... setup_slack_ns=0.07633 hold_slack_ns=0.071253 ... power_mw=145.42 ...

Mutants passed with 26 of 30 and 18 of 20 (mutants 2 and 13 set aside),
DRC took 1,086 s and found nothing, and ``rebuilt`` passed on the committed
views. ``record`` wrote ``runs/signoff.csv`` and compared nothing. The clone
has no lock to compare, so ``lock`` was not applicable there; CI compares it.

``make signoff`` itself ended with an error on two of the project's checks.
``make check-metrics`` failed on insertion (4.096 ns against 4.0) and on the
delay buffers (5 in series against 4), as in trial-1.1h. ``make check-views``
failed on 171 of 196 checks, all on the abstract against the pin tables of
``doc/integration.rst``, which were still release 1.0.2's (a die 0.46 um wider
and other pin places). With the tables renewed from the run's final database
(a8fa3d8), ``make check-views`` in the same clone passed 31 checks and failed
each of its three bad inputs as intended. The scan shift simulation, the reset
simulation and ``make sram-report`` passed. ``runs/full-1.1h_final.png`` is its
final layout (``make picture-final``).
