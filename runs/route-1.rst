route-1: first routed layout and its sign-off
=============================================

The flow ran from the floorplan through the clock tree (cts-2), global
routing (groute-6), detailed routing and metal fill to ``6_final.gds``, and
``signoff`` then judged that layout in four runs of its own groups
(``--only timing``, ``layout``, ``decks``, and ``gatesim,equiv,rtl,
structure,crossings,size``), with the function checks from the CI run of the
same RTL. The flow records of the stages before it are in ``backend.rst``.

Detailed routing converged with no violation::

   [INFO DRT-0199]   Number of violations = 164.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

What passed
-----------

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, mode ``func``, ss / tt / ff
     - +0.711 / +3.847 / +4.381 ns
   * - hold, mode ``func``, ss / tt / ff
     - +0.177 / +0.011 / +0.018 ns
   * - setup, mode ``shift``, ss
     - +21.294 ns
   * - routing, antenna, placement, macros, grid
     - 0 router violations, 0 antenna violations
   * - IR drop, VDD / VSS
     - 0.530% / 0.510% (limit 3%), fed at the met5 strap ends
   * - power on the workload run
     - 146.9 mW at tt, 100% of pins annotated
   * - DRC, LVS
     - 0 markers; LVS clean with the SRAMs as black boxes
   * - equivalence, RTL against netlist, gate simulation, structure, crossings
     - all pass
   * - utilization
     - 51.16% of the core, 46,300 placed cells

The worst ``func`` setup path is still the histogram's cycle 3, from
``u_histogram.g_table[1].stage3_forward2_q`` to
``u_histogram.u_ram_trail_b0_k0.u_macro/din0[11]``. The paths that touch
the SRAMs rest on their typical view, so they are estimates.

What failed
-----------

From ``signoff run --only timing``::

   fail hold/shift/ss_100C_1v60: -1.5749 ns, apb_pwdata[14] to u_apb.hold_wdata[14]$_DFF_P_/D; 81 of 19806 endpoints miss
   fail removal/shift/ss_100C_1v60: -1.2145 ns, presetn to u_apb.apb_pslverr$_DFF_PN0_/RESET_B; 41 of 5515 endpoints miss
   fail port_skew/func/ss_100C_1v60/clk_ch: 0.55767 ns (at most 0.5), u_frontend.sample1_q[3]$_DFF_PN0_/CLK at 4.714, mean 5.272
   fail port_skew/shift/ss_100C_1v60/clk_ch: 2.1646 ns (at most 1.5), u_prst_sync.stage2$_DFF_PN0_/CLK at 7.463, mean 5.298
   fail slew/func/tt_025C_1v80: 496.79 ps (at most 150), u_prst_sync.stage2$_DFF_PN0_/CLK; 30 of 6339 pins over
   fail slew/func/ss_100C_1v60 948 pins over; worst clkbuf_0_pclk_int/A 3.978 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60 10 pins over; worst u_pclk_mux.u_cell/X 289.5 fF (at most 108)

Diagnosis: placement put the test clock mux beside the ``pclk`` pin, 470 um
from the root of the ``pclk`` tree, and its ``mux2_1`` drove that wire, a
delay buffer and two diodes with 3.97 ns of slew at ss. That made the
``pclk`` logic 2.2 ns late in mode ``shift`` (the hold, removal and port-skew
misses there) and gave the slow clock edges at the ``pclk`` flip-flops. The
other slew misses are on SRAM inputs that carry many antenna diodes, which
went in after the last repair. The 16 ADC port registers sit on the front
end's gated branch, 0.56 ns ahead of the mean of the port registers.

Fix, in the tree and global-route hooks for the next run: the mux moves to
the middle of the 44 pins that it clocks and becomes a ``mux2_8``, a
``clkbuf_4`` goes ahead of each port register more than 0.2 ns early, and
slew and capacitance are repaired again after the diodes.

Not run on this layout: mutants and coverage ran on the same RTL in CI
(23 of 30 mutants caught, bar 26), not in this run; density rules were not
checked by the DRC deck.
