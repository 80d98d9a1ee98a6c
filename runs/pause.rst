Pause gate join and clock feed repeaters
========================================

Run full-1.1f left two clock misses. The pause gate hung on a tree leaf at the
``clk_ch`` mean, so its 32 ``pause_sector`` registers, which lie beside their
pins at the north edge, ended a gate and a branch later: 1.002 ns after the
mean at ss in sign-off's port-skew check, with 252.94 ps of clock slew at tt
on 16 of their pins. And a join that the SRAM trim had moved beside an early
tree net's driver fed its SRAM pin buffer over 1.8 mm. That feed gave the
buffer 0.703 ns of input slew at ss and the SRAM clock pin 0.084 ns, over the
0.08 ns bound::

   u_histogram.u_ram_trail_b1_k1.u_macro/clk1 0.084 driver clkbuf_sram_pin15606 in-slew 0.703
   clkbuf_sram_pin15606 net clknet_join_41: clkbuf_join_41 clkbuf_16 at (1626.1, 889.4), pin buffer at (2599.5, 65.3)

Fix
---

- The tree stage holds back a gate of port registers like the deep gates
  (commit e20ff6e). It gets its own ``clkbuf_16`` leaves and is joined where
  its registers land at the mean. No tree net within 400 um of the pause gate
  is early enough, so its join moves beside an earlier net's driver.
- A feed longer than 600 um from a join to an SRAM pin buffer or a far gate
  gets ``clkbuf_16`` repeaters evenly along it, in the tree stage and after
  each ECO round's SRAM trim (e20ff6e).
- A move of a join counts 0.3 ns for each repeater that it adds or removes
  (commit 8cb5a42). On the routed feeds of trial-1.1g a repeater took about
  0.3 ns at ss, against the 0.2 ns per mm that the move counted for wire::

     feed  599 um, 1 repeater:  0.781 ns from join input to pin buffer input
     feed  898 um, 1 repeater:  0.648 ns
     feed 1381 um, 2 repeaters: 1.155 ns
     feed  467 um, none:        0.303 ns

  Without it the joins swung between long and short feeds, and trial-1.1g
  left four SRAM clock pins outside their windows (clk1 of ``lead_b1_k1``
  0.637 ns before its capture registers, against 0.6).

Trials
------

Both trials start from run full-1.1f's placement (commit 24570de, the RTL
before the ``DELAY`` parity mend). Trial-1.1g runs the tree stage, routing,
both ECO rounds and sign-off's extraction with the flow of e20ff6e.
Trial-1.1g2 repeats both ECO rounds on trial-1.1g's routed layout with the
flow of 8cb5a42; its tree stage is trial-1.1g's, so the repeater count in
the tree stage's own moves was not tried there. Figures are those of
``make check-metrics`` on the final layout with sign-off's extraction. Sign-off
itself was not run on either trial.

.. list-table::
   :header-rows: 1

   * - figure
     - full-1.1f
     - trial-1.1g
     - trial-1.1g2
   * - ``clk_ch`` port registers from the mean, ss
     - 1.002 ns (sign-off)
     - 0.328 ns
     - 0.330 ns
   * - ``clk_ch`` registers at ss: mean, spread
     - 4.068 ns, 1.770 ns
     - 3.966 ns, 1.477 ns
     - 3.960 ns, 1.345 ns
   * - SRAM clock pins outside their windows
     - 0
     - 4
     - 0
   * - worst SRAM clock pin slew, ss
     - 0.084 ns
     - 0.075 ns
     - 0.075 ns
   * - worst SRAM signal input slew, ss
     - 0.075 ns
     - 0.074 ns
     - 0.074 ns

The port registers of trial-1.1g2 stay 0.330 ns from the mean at ss, over the
plan's 0.3 ns and inside sign-off's 0.5 ns. The latest are the delay line's
``rec_bits`` and ``rec_valid`` registers (``bits_q``, ``valid_q``), with the
``pause_sector`` registers 0.12 ns ahead of them. Why the second ECO round,
which trims port registers beyond 0.3 ns, left them there was not examined.

Run full-1.1g
-------------

Run full-1.1g builds the mended RTL (commit 92376ea) with this flow in a fresh
clone, from an empty build folder, at 8 threads. It was stopped and restarted
at stage boundaries as the flow changed, and each restart redid every stage
whose inputs had changed:

.. list-table::
   :header-rows: 1

   * - commit
     - reached
     - outcome
   * - e20ff6e
     - tree stage
     - stopped on STA-2200: a late port register's buffer was measured by its
       sinks, and a later round had hung an early register's ``clkbuf_4``
       there; 6cebfb3 takes the flip-flops below it
   * - 8cb5a42
     - global route
     - 13 gcells over after 60 rounds, all on one count-bus net pushed over
       the edge of ``lead_b1_k0`` at the mouth of its channel
   * - 4d69068, 683e877
     - detailed placement, then global route
     - hard channel blockages first failed the row check on the channels' tap
       cells (DPL-0004), then, soft from the resize step, gave the same
       global route failure; both are reverted (2c2554a)
   * - 060c064
     - global route
     - a region adjustment of met2 in the channels gave 582 overflowing
       gcells and read met2's resources as 17 times their value; reverted
   * - a201857
     - global route
     - a congested end let the first route through, and the incremental
       route after repair stopped on GRT-0116
   * - 347adf4
     - final layout
     - met2 at 0.30: no overflow after 38 rounds, 0 router violations, both
       ECO rounds

The layout of 347adf4 is the run's. Its flow differs from main's only by the
channel blockage commits reverted since, which left the placement as it was.

Sign-off of 347adf4's layout is ``signoff run signoff/wqm.toml -j 8`` in the
run's clone, without ``make views`` first, so ``rebuilt`` is open for want of
the views, and ``record`` against release 1.0.2's figures. The clone stood
outside the project's checkout folder, so ``lock`` found no locked files to
compare (N/A); the lock check passed at main in run function-1.1g. Its verdict
is SIGNOFF FAIL, with 25 checks passed, DRC (1,312 s), LVS, equivalence, gate
simulation, IR, antennas and mutants among them, hold at +0.071 ns and
145.51 mW at tt::

   SIGNOFF FAIL wqm (not signed off): 25 passed; failed: slack, clocks; open: sdc, rebuilt, record

   FAIL  slack   setup/func/ss_100C_1v60: -0.34131 ns, u_histogram.g_macro[2].capture_q[7]$_DFF_PN0_/Q
                 to u_histogram.u_ram_lead_b0_k0.u_macro/din0[3]; 14 of 13333 endpoints miss, by 1.555 ns in all
   FAIL  clocks  port_skew/func/ss_100C_1v60/clk_ch: 0.53647 ns (at most 0.5),
                 u_delay_line.bits_q[0]$_DFF_PN0_/CLK at 4.437, mean 3.901; 3 of 85 port registers over
         clocks  pending/slew/*/tt_025C_1v80: nothing fails under the pending row

``make check-metrics`` ran on the same layout and extraction; the table takes
its figures but for setup and the clock slew, which are sign-off's.

.. list-table::
   :header-rows: 1

   * - figure, final layout, sign-off's extraction
     - full-1.1f
     - trial-1.1g2
     - full-1.1g
   * - ``clk_ch`` port registers from the mean, ss
     - 1.002 ns
     - 0.330 ns
     - 0.536 ns (``bits_q[0]``, ``bits_q[1]``, ``valid_q``)
   * - ``pause_sector`` clock slew at tt
     - 252.94 ps
     - not run
     - passes sign-off's 150 ps
   * - ``clk_ch`` registers at ss: mean, spread
     - 4.068 ns, 1.770 ns
     - 3.960 ns, 1.345 ns
     - 4.096 ns, 1.226 ns
   * - delay buffers, longest in series
     - 37, 4
     - 34, 4
     - 40, 5
   * - worst SRAM clock pin slew, ss
     - 0.084 ns
     - 0.075 ns
     - 0.083 ns
   * - SRAM clock pins outside their windows
     - 0
     - 0
     - 0
   * - worst setup at ss
     - +0.107 ns
     - not run
     - -0.341 ns
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The late port registers are the delay line's ``rec_bits`` and ``rec_valid``
registers on a slow leaf that the tree stage had split. The first ECO round
kept them (``clk_ch port registers: 3 late on clkbuf_slow_clknet_1816709, the
net above at 0.335 ns of slew; kept``), and the second round moved nothing.
The setup misses are count write paths of about 12 ns of data into ``din0``
of ``lead_b0_k0``, whose clock pin is 0.46 ns of uncertainty and the SRAM
setup derate away. Neither was worked on in this run. ``full-1.1g_final.png``
is the final layout, drawn by ``flow/picture.tcl`` (``make picture-final``).
