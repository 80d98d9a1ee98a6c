route-2: clock mux moved and port registers balanced
====================================================

The layout was rebuilt from the clock tree with the hooks of commit 37f8e57 (cts-3
in ``backend.rst``): the test clock mux moved to the middle of the 44 pins it
clocks and upsized to ``mux2_8``, a ``clkbuf_4`` ahead of each port register
more than 0.2 ns early, and slew and capacitance repaired again after the
antenna diodes. Detailed routing converged to no violation, and ``signoff run
--only timing`` judged the final database.

.. list-table::
   :header-rows: 1

   * - item
     - route-1
     - route-2
   * - setup, ``func``, ss
     - +0.711 ns
     - +0.358 ns
   * - hold, ``func``, ss / tt / ff
     - +0.177 / +0.011 / +0.018 ns
     - +0.279 / +0.068 / +0.034 ns
   * - hold, ``shift``, ss
     - -1.575 ns, 81 endpoints
     - -0.679 ns, 5 endpoints
   * - removal, ``shift``, ss
     - -1.215 ns, 41 endpoints
     - -0.319 ns, 11 endpoints
   * - port skew, ``func``, ss, ``clk_ch``
     - 0.558 ns (limit 0.5)
     - passes
   * - port skew, ``shift``, ss, ``clk_ch``
     - 2.165 ns (limit 1.5)
     - 1.596 ns
   * - clock slew at tt
     - 497 ps, 30 pins
     - 438 ps, 41 pins (limit 150)
   * - data slew at ss over 0.75 ns
     - 948 pins, worst 3.978 ns
     - 433 pins, worst 1.925 ns
   * - capacitance at ss
     - 10 pins
     - 1 pin (``place13124/X``, 248 fF against 198.7)

From the run::

   fail hold/shift/ss_100C_1v60: -0.67922 ns (at least 0), apb_pwdata[21] to u_apb.hold_wdata[21]$_DFF_P_/D; 5 of 19806 endpoints miss
   fail removal/shift/ss_100C_1v60: -0.3192 ns (at least 0), presetn to u_apb.apb_pslverr$_DFF_PN0_/RESET_B; 11 of 5515 endpoints miss
   fail slew/func/tt_025C_1v80: 438.07 ps (at most 150), u_prst_sync.stage2$_DFF_PN0_/CLK; 41 of 6339 pins over
   fail slew/func/ss_100C_1v60: 433 pins over; worst ANTENNA_3356/DIODE 1.925 ns (at most 0.75)

The ``pclk`` branch behind the mux is still late in mode ``shift`` and its
clock edges are still slow at the flip-flops, so the next step is a real
clock tree below the mux (a buffer tree on its output rather than the mux
driving 41 pins) and hold repair on the APB inputs in mode ``shift``, by ECO
on this routed database. The remaining slew misses sit on SRAM input nets
with ten or more antenna diodes.

Not run on this layout: the layout, decks, logic and function groups of
``signoff`` (route-1 passed them on the layout before these hook changes);
the hand-off views and the own checks were made on route-1's database.
