Back-end runs
=============

Figures are from the flow's own reports unless a line says otherwise. Setup is at the slow
corner (ss, 1.60 V, 100 C) and hold at the fast corner, both in mode func with ``wqm_func.sdc``.
Cell counts leave out the 36,319 tap cells; utilization counts cells, taps and macros over the core.

Run table
---------

::

   | run | stage reached | WNS (ns) | TNS (ns) | worst hold (ns) | overflow | DRC | std-cell area (um2) | utilization | time |
   | place-1 | detailed placement | +1.82 | 0 | +0.14 | n/a | n/a | 425,763 | 49.8% | 10 min from synthesis |
   | cts-trial | clock tree (stock) | -2.72 (flow SDC) | -224 | n/a | n/a | n/a | n/a | n/a | 2.5 min |
   | cts-1 | clock tree, repair, shift hold pass | +0.94 | 0 | +0.08 | n/a | n/a | 469,535 | 50.8% | 2 min + 1 min |
   | groute-1 | global route, stopped | n/a | n/a | n/a | 32 (13 cells) | n/a | n/a | n/a | 3.6 min |
   | cts-2 | clock tree on the new floorplan | +1.43 | 0 | +0.08 | n/a | n/a | 468,737 | 50.8% | 25 min from floorplan |
   | groute-2 | global route, repair, stopped | n/a | n/a | n/a | 0 | n/a | n/a | n/a | 15 min |
   | groute-3 | global route, repair, antennas | +0.01 (flow SDC) | 0 | +0.03 | 0 | n/a | n/a | n/a | 5.9 min |
   | groute-4 | the same, 0.2 ns setup margin | -0.22 (flow SDC) | -0.40 | +0.03 | 0 | n/a | n/a | n/a | 6.7 min |
   | groute-5 | timing repair after antennas | stopped | | | 0 | | | | 6.1 min |
   | groute-6 | 0.5 ns margin, diodes last | +0.60 (flow SDC) | 0 | +0.03 | 0 | n/a | 487,611 | 51.2% | 6.7 min |
   | route-1 | detailed route, antennas, filler | see final | | | 0 | 0 | | | 22.5 min |
   | final-2 | fill, final database, GDS | +0.78 (RCX, one corner) | 0 | -0.05 | n/a | 0 | | | 3 min |
   | signoff-1 | whole sign-off run on final-2 | see below | | | | | | | |
   | cts-3 | mux moved and upsized, port registers balanced | +1.04 | 0 | +0.08 | n/a | n/a | | | 2.5 min |

place-1: synthesis to detailed placement
----------------------------------------

The placement was rerun from synthesis with the settings as found, and gave the same figures
as the first run, since synthesis is repeatable. 39,460 cells, 8 chains of 792 to 793
flip-flops, ``pclk block of 87 from u_prst_sync.stage2, behind scan_lockup_3``.

::

    1.818  u_histogram.g_table[1].stage3_forward1_q/Q  u_histogram.u_ram_trail_b1_k1.u_macro/din0[9]
    worst slack max 1.82
    worst slack min 0.14

The worst path is the histogram's cycle-3 count into ``din0``, with ideal clocks.

cts-trial: the stock clock tree
-------------------------------

A trial of the stock tree, made before this work, had left -2.72 ns on ``scan_en`` into the
pclk registers and 461 hold buffers. Its tree was read again for this record::

    clk_ch  network latency 2.04 .. 8.02 ns at ss (skew 5.98 ns)
    SRAM clock pins 6.5 .. 7.8 ns
    -2.719  u_apb.hold_wdata[3]$_DFF_P_/SCE

Diagnosis, from the clock paths of the stock tree rebuilt on the new placement:

- The clock ports are modelled as driven by a ``buf_2``. ``clk_ch`` fed the root of the tree
  across half the die with 0.40 pF, 2.96 ns of slew and 2.2 ns of delay at the port.
- The tree builder takes the 162 clock gates, the 20 SRAM clock pins and the test clock mux
  as macros. It pads the register tree with up to 15 delay buffers (3.6 ns) to match them,
  and the wrapper's ``sdlclkp_1`` drove its gated branch with 2.2 ns of slew.
- The mux input ``A1``, which clocks the pclk logic in mode shift, sat behind 24 delay
  buffers, so in shift the pclk flip-flops clocked 3 ns after the clk_ch ones (shift hold
  down to -7.5 ns at ff).
- The SRAM clock pins came 1.2 ns ahead of the flip-flops that write them, which took
  1.2 ns off the ``din0`` margin.
- The -2.72 ns was ``scan_en`` timed as a clk_ch-to-pclk crossing in the flow SDC: the input
  delay counts from the mean clk_ch arrival (5.6 ns on that tree), while the 12.5 ns bound
  ignores the capture clock. That path exists in no mode: ``scan_en`` is held 0 in func, and
  in shift the pclk registers run on clk_ch. The flow SDC keeps its false path, now with
  that reason, and the real shift paths are timed in a pass of their own (below).

Trials on the new placement, each rebuilt from ``3_place.odb`` (slow-corner latency):

::

   | tree | flip-flops (ns) | SRAM pins (ns) | WNS before repair (ns) |
   | stock | 6.54 .. 8.32 | 6.8 .. 8.2 | -0.43 |
   | port buffers | 5.99 .. 7.85 | 6.6 .. 8.0 | -1.55 |
   | port buffers, macro clusters of 8 within 150 um | 5.78 .. 7.90 | 6.8 .. 9.4 | -1.43 |
   | port buffers, gates upsized | 4.58 .. 6.30 | 4.9 .. 6.1 | -0.06 |
   | the same, no insertion delay | 3.37 .. 6.00 | 3.3 .. 4.0 | +0.65 (hold -1.68) |

``-balance_levels`` changed nothing.

cts-1: tree with held-back pins and a shift hold pass
-----------------------------------------------------

Fix, in ``flow/pre_cts.tcl``, ``flow/post_cts.tcl`` and ``flow/shift_hold.tcl``:

- a ``buf_16`` beside each clock port, and the 153 ``sdlclkp_1`` gates upsized to ``sdlclkp_4``;
- the 20 SRAM clock pins and the mux input held back from the tree builder, then each fed
  by its own ``clkbuf_4`` from the tree net whose arrival matches the flip-flops within
  250 um of it (the mux input: the flip-flop mean less the pclk branch);
- the SDC read again with the tree built, repair at both corners with a 0.08 ns hold margin;
- a second session with ``wqm_shift.sdc`` that repairs hold in mode shift.

::

    clk_ch flip-flops at 5.099 ns mean, pclk branch behind the mux 3.893 ns
    u_histogram.u_ram_trail_b1_k1.u_macro/clk0 clocked at 5.262 ns for 5.099
    u_pclk_mux.u_cell/A1 clocked at 1.998 ns for 1.206
    [INFO RSZ-0032] Inserted 731 hold buffers.      (func)
    worst slack min -1.33 / tns min -11.28          (shift, before its pass)
    [INFO RSZ-0032] Inserted 79 hold buffers.       (shift)

::

   | | place-1 | cts-1 |
   | setup WNS, func | +1.82 (ideal clocks) | +0.94 |
   | worst path | trail_b1_k1 `din0[9]` | lead_b0_k0 `din0[29]` |
   | hold, func | +0.14 (ideal) | +0.08 |
   | hold, shift | n/a | +0.08 |
   | clock buffers, hold buffers | 0, 0 | 1,174, 810 |

The SRAM pins come 0.1 to 0.8 ns after their targets, because the joined loads slow the
tree nets that feed them. That helps the ``din0`` setup margin, and their hold is repaired.

groute-1: overflow along the SRAM top edges
-------------------------------------------

Global routing stopped after its 30 extra iterations::

    met2            470251        109044           23.19%             0 /  1 / 11
    met3            502767        106568           21.20%             1 /  0 / 18
    met4            318947         30386            9.53%             0 /  1 /  3
    Total          1743006        370240           21.24%             1 /  2 / 32
    [ERROR GRT-0116] Global routing finished with congestion.

Usage was only 21%, and the overflow fell from 27,617 to 17 over the iterations and then
stayed. Twelve of the 13 congested cells lay in the row of routing cells at y 1725.0 to
1731.9 um, just above the north SRAMs, each with capacity 1 or 2 for the ``read_data`` nets
that leave ``dout1`` on met4 there::

    srcs: net:u_histogram.u_ram_lead_b0_k1.read_data\[13\] ...\[14\] ...\[8\]
    comment: capacity:2 usage:3 overflow:1
    bbox = (1311.0000, 1725.0000) - (1317.9000, 1731.9000)

Diagnosis: the SRAM obstructions on met1 to met4 end 0.62 um below the macro's top edge,
where the pins end. With the top edge 0.8 um above a multiple of the 6.9 um routing cell,
they entered the cell that holds the pins by 0.18 um, and the global router counts a track
blocked in a whole cell when an obstruction enters it. ``-grid_origin {0 800}`` changed
nothing (the cells stayed at 1725.0), and a zero region adjustment over the edges gave
nonsense capacities and more overflow (46).

Fix: the macros 0.2 um lower, tried first by moving them in the database: zero overflow,
and 0.4% more met2 and 1.3% more met4 capacity. The floorplan script now puts the top edge
0.6 um above a multiple of 6.9 um (``SRAM_TOP_OFFSET``), which reruns the flow from the
floorplan.

::

    met2            476124        110759           23.26%             0 /  0 /  0
    met4            323090         27937            8.65%             0 /  0 /  0
    Total          1753089        370790           21.15%             0 /  0 /  0

cts-2: the new floorplan, with port buffers
-------------------------------------------

The floorplan change reran the flow from the floorplan. Before the tree, ``pre_cts.tcl`` now
also buffers the ports that placement leaves bare (``scan_mode``, under case analysis, and the
scan outputs stitched after placement), since sign-off wants a buffer at every port that
switches::

    [INFO FLW-0929] scan_mode buffered beside its pin
    [INFO FLW-0929] scan_out[0] buffered beside its pin   (and 1 to 4)
    [INFO FLW-0932] clk_ch flip-flops at 5.532 ns mean, pclk branch behind the mux 3.898 ns
    [INFO RSZ-0032] Inserted 716 hold buffers.      (func)
    worst slack min -1.06                           (shift, before its pass)
    [INFO RSZ-0032] Inserted 29 hold buffers.       (shift)

In mode func with ``wqm_func.sdc`` (``make timing-cts``)::

    1.427  u_decision.index1_q[0]/Q  u_histogram.g_table[0].stage2_valid_bit_q/D
    1.574  u_histogram.g_table[0].stage3_capture_q[3]/Q  u_histogram.u_ram_lead_b0_k0.u_macro/din0[27]
    worst slack max 1.43
    worst slack min 0.08

Latency of the registers on port paths at ss: ADC 5.38 to 5.40 ns, ``rec_*`` 5.69 to 5.85,
``pause_*`` 5.82 to 5.97, APB (pclk) 4.17 to 4.29.

A first report of this tree showed -0.031 ns of hold on ``rec_sector[28]``. The report script
read the SDC before it estimated parasitics, so the mean clock arrival behind the port
budgets was taken without wires. With the parasitics first, as sign-off does, hold is
+0.080 ns there too.

groute-2: heap underflow on a clock root net
--------------------------------------------

The first global route had no overflow at all (usage 20.8%, met1 28.2%). Repair with the
global-route parasitics then resized or buffered 317 nets in 15 minutes, and the routing that
follows it stopped::

    met2            476088        108064           22.70%             0 /  0 /  0
    Total          1753029        364323           20.78%             0 /  0 /  0
    41000 |     +0.3% |     223 |     264 |           317 |      1532
    [ERROR GRT-0183] Net clknet_0_u_apb.g_weight\[7\].u_gate.gclk: heap underflow during 3D maze routing.

Diagnosis: the tree builder puts a non-default rule on the root net of each branch (353 nets,
168 rules ``CTS_NDR_*``), and the maze router fails on one of them. Fix: the hook before global
routing takes the rules off, so the clock nets route with the default width and spacing.

groute-3 to groute-5: timing against antenna diodes
---------------------------------------------------

groute-3 routed with no overflow (usage 20.0%). Repair found 317 slew and 27 capacitance
violations (301 buffers, 247 resizes) and 117 setup endpoints, and the antenna hook then
inserted 3,837 diodes in five rounds (2,248, 781, 455, 198 and 155), leaving 7 nets::

    [INFO ANT-0002] Found 7 net violations.
    worst slack max 0.01
    worst slack min 0.03

A report from a fresh session, which has to route again since the stored guides give no
parasitics, put the worst path at -0.085 ns on ``u_histogram.g_table[0].stage3_capture_q[0]``
to ``u_ram_lead_b0_k0.u_macro/din0[27]``, against +1.43 ns after the tree. Each table's count
bus reaches its four SRAMs across 2 mm of the north or south row, so its wires count heavily
once they are routed.

groute-4 kept 0.2 ns of setup margin in that repair (221 endpoints, ending at +0.19 ns), but
the diodes, most of them on the same SRAM inputs, took it back::

    [INFO GRT-0015] Inserted 2248 diodes.    (then 842, 388, 280, 175)
    worst slack max -0.22
    tns max -0.40

groute-5 repaired timing again after the diodes, in the hook. It stopped at once::

    [INFO RSZ-0094] Found 6 endpoints with setup violations.
    [ERROR EST-0104] inconsistent parasitics state

Fix: the diodes stay last, and the repair before them keeps 0.5 ns of setup margin, set in
the hook before global routing so that the tree's repair keeps its own.

groute-6: global route passed
-----------------------------

::

    Total          1753029        351137           20.03%             0 /  0 /  0
    [INFO RSZ-0094] Found 571 endpoints with setup violations.   (against the 0.5 ns margin)
    [INFO RSZ-0032] Inserted 42 hold buffers.
    [INFO GRT-0015] Inserted 2246 diodes.    (then 827, 441, 265, 193)
    [INFO ANT-0002] Found 8 net violations.
    worst slack max 0.60
    worst slack min 0.03

    0.60  u_histogram.u_ram_trail_b0_k0.u_macro/din0[23]
    0.64  u_align.candidate[14]/D
    0.03  u_histogram.u_ram_trail_b0_k1.u_macro/addr1[1]   (hold)

No overflow, and setup and hold met in the flow's SDC, so detailed routing started from
this database. 46,166 cells with 3,972 diodes, 1,268 clock buffers and 787 hold buffers;
the 8 nets still over the antenna ratio are left to the repair after detailed routing.

route-1: detailed route
-----------------------

::

    [INFO DRT-0199]   Number of violations = 25013.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 30.      (iteration 5)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 6)
    [INFO GRT-0012] Found 62 antenna violations.
    [INFO GRT-0015] Inserted 123 diodes.
    ... two more rounds of routing, 11 diodes ...
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 2486596 um.      (met1 907,111, met2 751,710, met3 654,429, met4 173,344, met5 0)
    Total number of vias = 336668.

No router violation and no antenna violation after three rounds, in 22.5 minutes on 8 threads
(4.1 GB).

final-1: fill streamed through the platform's own map
-----------------------------------------------------

The first finishing run filled 912,410 shapes (met1 to met5) and began to stream the GDS with
``objects/.../klayout.lyt`` made from the platform's ``sky130hd.lyt``, without the fill entries:
the platform's ``config.mk`` sets ``KLAYOUT_TECH_FILE`` after the design's is read. A test DEF
with one fill shape a layer showed where the stock map sends them::

    met1.FILL (5/28)   met2.FILL (7/28)   met3.FILL (9/28)   met4.FILL (11/28)   met5.FILL (13/28)

against the kit's fill layers 36/28, 41/28, 34/28, 51/28 and 59/28 (``cmm1.fill`` and so on in
the kit's layer properties). The run was stopped before the GDS was written. Fix:
``scripts/fill_layers.py`` writes a copy of the technology with those five entries (it stops on
a map that already has them), and ``flow/finish.mk`` points the flow at it with ``override``.
The finishing settings moved from ``backend.mk`` into ``finish.mk``, which only the final stage
hashes; the stamps of the tree, global route and detailed route were hashed again by hand for
that move, since none of those stages reads the two variables.

final-2 and signoff-1: the pclk mux, the diodes and the ADC registers
---------------------------------------------------------------------

``make timing-final`` on the flow's own extraction gave +0.78 ns setup and -0.050 ns hold
(``u_histogram.buffer1_q`` to ``u_ram_trail_b0_k1.u_macro/addr1[1]``). The whole sign-off run
on that database passed lock, design, size, structure, equiv, crossings, parasitics,
corners, grid, bench, constrained, exceptions, sdc, placement, antenna, macros, power,
routing, coverage, ir, gatesim, rtl and lvs. It failed these::

    fail slew/func/ss_100C_1v60: 948 pins over; worst clkbuf_0_pclk_int/A 3.978 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 10 pins over; worst u_pclk_mux.u_cell/X 289.5 fF (at most 108)
    fail capacitance/func/tt_025C_1v80: ... u_histogram.u_ram_trail_b1_k1.u_macro/dout1[21] 31.2 fF (at most 27.56)
    fail hold/shift/ss_100C_1v60: -1.5749 ns, apb_pwdata[14] to u_apb.hold_wdata[14]/D; 81 of 19806 endpoints miss
    fail removal/shift/ss_100C_1v60: -1.2145 ns, presetn to u_apb.apb_pslverr/RESET_B
    fail port_skew/func/ss_100C_1v60/clk_ch: 0.55767 ns (at most 0.5), u_frontend.sample1_q[3]/CLK at 4.714, mean 5.272
    fail port_skew/shift/ss_100C_1v60/clk_ch: 2.1646 ns (at most 1.5), u_prst_sync.stage2/CLK at 7.463, mean 5.298
    fail slew/func/tt_025C_1v80: 496.79 ps (at most 150), u_prst_sync.stage2/CLK; 30 of 6339 pins over

Diagnosis:

- Placement had put the test clock mux beside the pclk pin on the south edge
  (1524, 46 um), 470 um from the root of the pclk tree (1378, 514 um). Its ``mux2_1`` drove
  that wire, a delay buffer and two diodes: 3.97 ns of slew at ss. This made the pclk
  logic 2.2 ns late in mode shift (the hold, removal and shift port-skew misses) and the
  slow clock edges at the pclk flip-flops (clock slew at tt).
- The slew misses on data nets are mostly on SRAM inputs that carry many diodes (net10982:
  2 cell pins and 34 diodes, 1.79 ns at ss). Of 1,178 nets with diodes, 340 carry ten or
  more. Repair had run before the diodes went in.
- The 16 ADC registers sit on the front end's gated branch, 0.56 ns ahead of the mean of
  the 85 clk_ch port registers at ss.

Fixes, in the tree and global-route hooks:

- ``pre_cts.tcl`` moves the mux to the middle of the 44 pins that it clocks and makes it a
  ``mux2_8`` (``test clock mux moved to 1432.7 99.5 um beside its 44 clock pins``). The pclk
  branch behind it fell from 3.90 to 2.24 ns with placement estimates.
- ``post_cts.tcl`` puts a ``clkbuf_4`` ahead of each early port register until none is more than
  0.2 ns before the mean: ``16 more than 0.2 ns early``, ``7 more``, ``0 more``, for 85 registers
  between 5.59 and 5.97 ns.
- In joining the SRAM pins, a far net now costs 1 ns per mm, since loading a delay chain
  across the die had slowed its other sinks by up to 0.8 ns; the joined pins came within
  -0.3 to +0.8 ns of their targets.
- ``post_global_route.tcl`` repairs slew and capacitance again after the diodes, against
  placement estimates (which count the diodes' pins: 226 violations on the routed
  database of this run), routes the changed nets again and checks the antennas once more.

cts-3, ``make timing-cts``: setup +1.036 ns (``stage3_capture_q[3]`` to
``u_ram_lead_b1_k1.u_macro/din0[27]``), hold +0.080 ns; shift hold -1.24 ns before its pass,
+0.08 after it.
