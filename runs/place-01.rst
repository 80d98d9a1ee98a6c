place-01: first synthesis and placement
=======================================

The full RTL at ``EQ_TAPS`` = 9 was synthesized flat with the project's
settings (ABC's delay script, adders left to ABC, clock gating ahead of
``dfflibmap``), scan-replaced, floorplanned and placed at 12.5 ns, from
commit 4be04c4 with ``make place``.

Cell count and ``EQ_TAPS``
--------------------------

Flat synthesis gave 35,707 cells (10 SRAMs, 6,338 flip-flops, 164 clock
gates). Scan replacement and stitching left 35,747, since replacement swaps
flip-flops one for one and adds a lockup latch. A hierarchical synthesis run
(``make synth-units``) counted each unit, 39,707 in all because no logic is
shared across unit boundaries there:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - front end (9 taps)
     - 7,861
     - 6,000
   * - detector
     - 3,242
     - 7,000
   * - delay line
     - 2,270
     - 2,000
   * - aligner
     - 3,428
     - 3,000
   * - margin unit
     - 1,842
     - 5,000
   * - histogram engine
     - 13,177
     - 9,000
   * - decision unit
     - 3,547
     - 3,500
   * - register block
     - 4,310
     - 1,500

The front end grows by about 960 cells a tap with these settings (trial
syntheses of the unit at 7, 9 and 11 taps gave 5,393, 7,763 and 9,237). So 7
taps would give about 33,300 cells and 11 taps about 37,200, and 9 taps, at
35,707, is nearest 36,000. ``EQ_TAPS`` stays at 9. The histogram engine is
larger than planned because every one of the 2,048 valid bits is muxed into
the read mask and has its own next-state logic, and the register block
because the configuration and weight registers alone are 1,382 flip-flops.

Floorplan
---------

The plan's 60 um channels did not fit: ``scripts/floorplan.py`` stopped with
end gaps of 24.5 um against its 40 um floor, since the cell area after scan
is 0.337 mm2 rather than 0.42 mm2. With 50 um channels the core is
2,663.40 x 1,776.16 um (47.98% at the start), the die 2,683.64 x 1,797.92 um,
and the end gaps 44.2 and 44.6 um.

Placement
---------

From ``3_3_place_gp.log`` and ``3_place_timing.log``::

   [INFO GPL-0101]    Iter: 2205, overflow: 0.194, keep resizer changes at: 1, HPWL: 1604996835
   Design area 2351418 um^2 50% utilization.
   1.818      u_histogram.g_table[1].stage3_forward1_q$_DFF_PN0_/Q   u_histogram.u_ram_trail_b1_k1.u_macro/din0[9]
   1.870      u_histogram.g_table[1].stage3_forward1_q$_DFF_PN0_/Q   u_histogram.u_ram_trail_b0_k0.u_macro/din0[11]
   1.912      u_histogram.g_table[0].stage3_forward2_q$_DFF_PN0_/Q   u_histogram.u_ram_lead_b0_k0.u_macro/din0[29]
   0.142      adc_sample0[1]   u_frontend.sample0_q[1]$_DFF_PN0_/D   (hold, fast)

The worst setup paths are the histogram's cycle-3 paths, from the forwarding
registers through the select and increment to the write data of a table
macro, with 1.8 ns to spare at the slow corner before the clock tree. The
detector's add-compare-select loop is not among them. Eight scan chains of
792 and 793 flip-flops were stitched, with the 87 ``pclk`` flip-flops
mid-chain 3 behind one lockup latch.

Not run here: the clock tree, routing, and the mode ``shift`` timing; the
figures rest on estimated parasitics and the SRAMs' typical view.
