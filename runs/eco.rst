ECO rounds on the routed database
=================================

``make eco`` (``flow/eco.tcl``) works on the flow's routed database ``5_route.odb`` with
sign-off's own extraction of the flow's final layout (``make base-parasitics``:
``signoff run --only parasitics -D variant=base``), read per corner with
``read_spef -corner``, and the constraints of mode ``shift``. It writes the variant ``eco``,
whose fill, final database and GDS the flow then makes again; ``signoff/wqm.toml`` judges
that variant. Figures below are from ``signoff`` unless a line says otherwise; setup is at
ss in mode ``func``.

Rounds eco-1 to eco-4 ran on the layout of run route-2 with earlier, uncommitted versions
of the script; the script as committed in 40118a3 grew out of what they showed. Run
release-1 then built the whole block from a clean checkout with it, and its one
remaining layout miss led to the second round (``make eco2``, ``flow/eco_slew.tcl``).

eco-1 to eco-3: the test clock mux's feed
-----------------------------------------

In mode ``shift`` the pclk flip-flops are clocked from ``clk_ch`` through the test clock
mux, whose feed came from a leaf 470 um away. The round moves the mux's feed buffer to the
ungated tree net whose arrival puts the pclk flip-flops at the ``clk_ch`` mean::

    [INFO FLW-0960] pclk flip-flops 1.452 ns after the clk_ch mean of 5.253 ns; mux feed moved
      from clknet_leaf_38_clk_chport_buffer_net14117 to delaynet_56_clk_ch, target 2.075 ns

eco-1 rerouted only the changed nets and stopped in detailed routing on
``[ERROR DRT-1231] Pin ...g_group[14].group_q[0]$_DFF_PN0_/RESET_B does not have access point``.
eco-2 locked every unchanged cell around detailed placement and retried after destroying
the wires of the instance named in the error; each attempt found another flip-flop's
``RESET_B`` without access. Since eco-3 every signal wire is destroyed and the whole block
is routed again from the kept guides (35 minutes at 8 threads, 0 violations).

Sign-off of eco-3 cleared the ``shift`` removal and port-skew misses and the capacitance
misses, and cut the ``shift`` hold misses from -0.679 to -0.080 ns at ss. Left::

    hold/func/tt_025C_1v80: -0.12028 ns, u_margin.c_limit[51]/Q to u_apb.cfg_mask[3]/SCD; 19 of 12039 endpoints
    slew/func/ss_100C_1v60: 121 pins over; worst _31240_/S 1.288 ns (at most 0.75)
    clock slew/func/tt_025C_1v80: 437.89 ps (at most 150), u_prst_sync.stage2/CLK; 41 of 6339 pins over

eco-4: margins, and a repair without parasitics
-----------------------------------------------

eco-4 added ``repair_design`` with 20% slew and capacitance margins, hold repair in mode
``shift`` with a 0.15 ns margin (298 hold buffers) and a ``buf_16`` for the ``scan_mode`` port
buffer. Its sign-off met hold and removal in both modes and port skew in both modes, and
missed::

    setup/func/ss_100C_1v60: -0.22752 ns, stage3_forward1_q to u_ram_trail_b1_k1.u_macro/din0[7]; 9 of 13352 endpoints
    antenna: net175 on met3 at hold15787/A (ratio 537.59, at most 400.00)
    slew/func/ss_100C_1v60: 74 pins over; worst ANTENNA_981/DIODE 2.647 ns
    capacitance/func/ss_100C_1v60: 4 pins over; worst wire15845/X 143.4 fF (at most 81.49)
    clock slew/func/tt_025C_1v80: 324.03 ps (at most 150); 41 of 6339 pins over

Cause: ``repair_design`` found no parasitics in that session (``EST-0027``), since a SPEF
read does not give the resizer estimates, and put ``clkbuf_1`` repeaters on long nets
(``wire15834``, 1.74 ns on the count bus into ``u_ram_trail_b1_k1``). The clock-slew misses
are leaf nets of the tree that span up to a millimetre (port registers, the bridge's pclk
logic); the tree builder left them, and repair does not touch clock nets. The antenna
repair ran three rounds of five iterations, while with detailed routing as its source it
wants one a round (``GRT-0121``).

The script of 40118a3
---------------------

From these rounds, in this order:

- Leaf clock nets whose worst flip-flop clock pin is over 0.20 ns at ss get a ``clkbuf_16``
  driver, and if still over, their flip-flops are split into clusters within 60 um of their
  centre, each behind a ``clkbuf_8``.
- The mux feed move, as in eco-3, measured after that.
- Drivers of nets over 0.6 ns of slew or over their capacitance limit at ss are sized up in
  their family from the SPEF's slews; a driver with no larger size gets a ``buf_8`` halfway
  to its loads once the slew passes 0.7 ns, and a clock net over 0.75 ns a ``clkbuf_16``. No
  ``repair_design``.
- Hold repair in mode ``shift`` with a 0.15 ns margin, then the slew pass again.
- Full reroute, up to five rounds of one-iteration antenna repair, fill.

A trial of its front part (edits and legalisation only, no routing) on the route-2
database: 9 leaf nets split with 16 clock buffers, ``net14628`` 0.536 -> 0.202 ns with a
``clkbuf_16``; 160 nets over the slew bar in the first sizing pass (138 drivers sized up);
479 hold endpoints, 270 hold buffers; worst ``shift`` hold afterwards +0.15 ns with the
SPEF of the old wires.

release-1: the committed round from a clean checkout
----------------------------------------------------

``make signoff RECORD=1`` in a clean clone of 40118a3 built every stage to GDS. Its first
attempt stopped in ``check-metrics`` (the flow's single SPEF where the script wants one a
corner); 34ee8e3 gives it sign-off's extraction, and the rerun of the target at 34ee8e3 reused
the flow's stages and redid the ECO round, whose parasitics input had a new date line. The
round, from ``7_eco.log``::

    [INFO FLW-0963] 10 clock nets with a clock pin over 0.20 ns at ss
    [INFO FLW-0964] net14628: driver clkbuf_port_114637 sky130_fd_sc_hd__clkbuf_4 made clkbuf_16, 0.540 -> 0.203 ns
    [INFO FLW-0966] 19 clock buffers inserted
    [INFO FLW-0960] pclk flip-flops 1.512 ns after the clk_ch mean of 5.247 ns; mux feed moved
      from clknet_leaf_38_clk_chport_buffer_net14117 to delaynet_56_clk_ch, target 2.018 ns
    [INFO FLW-0970] round 1: 166 nets over, 141 drivers sized up, 5 buffers inserted
    [INFO FLW-0970] round 2: 35 nets over, 6 drivers sized up, 4 buffers inserted
    [INFO RSZ-0032] Inserted 268 hold buffers.
    [INFO FLW-0970] round 3: 28 nets over, 0 drivers sized up, 2 buffers inserted

The full reroute ended with 0 violations, and the antenna loop found 94, then 8, then no
violations. Sign-off of that layout met setup (+0.429 ns at ss), hold in both modes
(+0.016 ns at ff), removal, port skew, clock slew (124 ps at tt), capacitance, antennas,
DRC, LVS, IR drop and power, and missed only::

    fail slew/func/ss_100C_1v60: 35 pins over; worst u_apb.g_weight[27].value[25]$_DFF_PN0_/D 0.9765 ns (at most 0.75)

Cause: all 35 pins hang on six hold buffers (``dlygate4sd3_1``, ``hold15930`` and others).
Hold repair puts them beside the driver, so the far loads sit at the end of a long wire on a
weak output, and the round's last slew pass ran on a SPEF that had no wires for these new nets.

The second round
----------------

``flow/eco_slew.tcl`` reads the first round's routed database with sign-off's extraction of
it (``make eco-parasitics``) in mode ``func``, runs the same slew pass twice, repairs hold
with a 0.05 ns margin (sizing up a driver shortens its paths, and release-1 left 0.016 ns at
ff), moves each new delay cell to the centre of its loads, and reroutes and fills as the
first round does. The procedures that both rounds use are in ``flow/eco_common.tcl``.


release-2: both rounds, and the sign-off of the block
-----------------------------------------------------

``make signoff RECORD=1`` in the same clean clone, at cb9b1b3, kept the flow's stages and the
first round (their inputs had not changed) and ran the second round, the views, the
project's own checks and the whole ``signoff`` run. From ``7_eco2.log``::

    [INFO FLW-0970] round 1: 55 nets over, 22 drivers sized up, 8 buffers inserted
    [INFO FLW-0970] round 2: 31 nets over, 0 drivers sized up, 0 buffers inserted
    [INFO RSZ-0046] Found 11 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO FLW-0971] 2 hold buffers moved to their loads
    [INFO FLW-0961] 106 nets changed

The eight buffers of round 1 went behind the first round's hold buffers (0.74 to 0.98 ns of
slew before). Round 2 found only nets between 0.6 and 0.75 ns whose drivers were already at
their largest size, and two ports (``rec_sector[12]``, ``apb_paddr[12]``), which the pass
leaves alone. The reroute ended with 0 violations, and one antenna round cleared 17 nets.

.. list-table::
   :header-rows: 1

   * - item
     - release-1 (first round)
     - release-2 (second round)
   * - setup, ``func``, ss / tt / ff
     - +0.429 / +3.997 / +4.507 ns
     - +0.403 / +3.994 / +4.504 ns
   * - hold, both modes, ss / tt / ff
     - +0.188 / +0.039 / +0.016 ns
     - +0.174 / +0.036 / +0.028 ns
   * - data slew at ss over 0.75 ns
     - 35 pins, worst 0.976 ns
     - none
   * - clock slew at tt (limit 150 ps)
     - 124 ps
     - 123 ps
   * - antennas, capacitance, removal, port skew
     - pass
     - pass
   * - DRC, LVS, IR drop, power
     - 0, clean, 0.531%, 147.11 mW
     - 0, clean, 0.531%, 147.11 mW
   * - placed cells, utilization
     - 46,713, 51.34%
     - 46,789, 51.35%

Verdict::

    SIGNOFF OPEN wqm (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The only open item is the mutant check (22 of 30 over all modules against a bar of 26; 18 of
20 in control logic against 14), listed in ``signoff/pending``. ``lock`` reads not applicable
there because the clone had no copy of the locked limits beside it; the same configuration
run with ``--only lock`` in the project's own checkout passed (2 of 2 items).

The project's own checks in the same target passed, each with its bad input failing: the
four-state reset simulation (6 of 6 outputs known), the scan shift simulation (8 of 8
chains of 792 or 793 flip-flops on the final netlist), and the layout metrics (50.39% of
the core in cells and macros, chains balanced within 0.1%). Their clock figures, from
sign-off's extraction of the final layout, put the ``clk_ch`` port registers up to 323 ps
from their mean at ss and 113 ps at ff, and the macro clock pins up to 472 ps from the
register mean at ss; these are reported, not judged, since port skew is sign-off's check,
which passed.

The checks of that run, from its log, sorted by name (the line of lock, not applicable, is left out)::

    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  bench        16 of 16 items passed, 28 s
    PASS  clocks       13 of 13 items passed, 234 s
    PASS  constrained  19 of 19 items passed, 234 s
    PASS  corners      12 of 12 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  crossings    11 of 11 items passed, 62 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1228 s
    PASS  electrical   19 of 19 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 34 s
    PASS  exceptions   3 of 3 items passed, 234 s
    PASS  gatesim      24 of 24 items passed, 460 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  ir           2 of 2 items passed, 460 s
    PASS  lvs          11 of 11 items passed, 766 s
    PASS  macros       11 of 11 items passed, 270 s
    OPEN  mutants      1 of 2 items passed, 622 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  placement    4 of 4 items passed, 107 s
    PASS  power        4 of 4 items passed, 372 s
    PASS  routing      6 of 6 items passed, 423 s
    PASS  rtl          6 of 6 items passed, 555 s
    PASS  sdc          21 of 21 items passed, 234 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  slack        48 of 48 items passed, 157 s
    PASS  structure    7 of 7 items passed, 19 s
