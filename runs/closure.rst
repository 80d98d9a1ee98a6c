Closure at the stages where the causes lie
==========================================

Release-2 met every check but the mutant check, but it got there by surgery on the
routed database. Its first ECO round split leaf clock nets of up to a millimetre, moved
the test clock mux feed by 1.5 ns, repaired hold in mode ``shift`` with 268 buffers,
sized up 141 drivers of nets with slow edges, and then destroyed every signal wire and
routed the block again for 35 minutes, because an incremental route had stopped on
``DRT-1231``. The runs below move each of those fixes to the stage that causes it, and
leave the ECO rounds the last violations. Routing those incrementally seemed not to
converge in trial drt3, so closure-1 still routed every signal wire again in both rounds.
Trial drt4 later found that drt3's count of violations was stale, and routed the first
round incrementally with none. Since commit b8b7345 the rounds route only the changed nets
and the pins behind DRT-1231, which run closure-2 passed (below).

Trials x1 to x5 ran the tree and global-route stages alone from the placement of the
working build, with four threads, each in a variant of its own. Trials drt1 to drt3
ran the first ECO round on release-2's routed database (``base/5_route.odb`` and its
sign-off extraction). Run closure-1 is ``make signoff RECORD=1`` in a fresh clone of
commit b363658, beside the locked limits, with an empty build folder.

Clock tree
----------

``make tree-report`` (``flow/report_tree.tcl``) lists every leaf net whose worst
flip-flop clock pin passes the ECO's bar of 0.20 ns at ss, with placement parasitics
after the tree. The flow as released left seven::

    tree: slow leaf net14627, 9 pins, 447 um, 0.481 ns
    tree: slow leaf clknet_4_4_0_clk_chport_buffer_net14117_regs, 1 pins, 0 um, 0.398 ns
    tree: slow leaf clknet_4_8_0_clk_chport_buffer_net14117_regs, 1 pins, 0 um, 0.352 ns
    tree: slow leaf clknet_2_2__leaf_pclk_int_regs, 7 pins, 511 um, 0.324 ns
    tree: slow leaf clknet_2_3__leaf_pclk_int_regs, 10 pins, 78 um, 0.279 ns
    tree: slow leaf clknet_leaf_98_clk_chport_buffer_net14117_regs, 2 pins, 50 um, 0.260 ns
    tree: slow leaf clknet_2_2__leaf_u_apb.answer_clk, 11 pins, 569 um, 0.220 ns

Three causes lay in the project's own hook after the tree, not in the tree builder:

- ``net14627`` is a port-register buffer of the hook, which served the early ADC
  sample registers of both lanes, 400 um apart. Each cluster of early registers within
  60 um now gets its own buffer at its centre.
- The trunk nets ``clknet_4_4_0`` and ``clknet_4_8_0`` carried the hook's joins of SRAM
  clock pins (``clkbuf_join_2`` 470 um away, ``clkbuf_join_19`` 700 um away), whose wires
  slowed every sink of the trunk. A join now takes only tree nets driven within 150 um
  of the pin, or the nearest four.
- The single flip-flops on those trunks, and the wide leaves of the small ``pclk`` and
  gated trees, remain the tree builder's. The hook now applies the ECO's leaf rule right
  after the tree: a larger driver, then clusters within 60 um, each behind a
  ``clkbuf_8``.

Trial x2 set the sink clustering that the tree builder had chosen for the ``clk_ch``
registers (``CTS_CLUSTER_SIZE`` = 30, ``CTS_CLUSTER_DIAMETER`` = 50) for every net. That
turns off the builder's own choice for the small trees, and left more slow leaves (the
Viterbi ACS branch among them), so the clustering stays automatic.

In trial x3 the tree stage left no leaf over the bar (slowest 0.176 ns at ss, widest
363 um).

Test clock mux feed
-------------------

The hook after the tree chose the feed of the mux from arrivals in mode ``func``. Measured
in mode ``shift`` (x1), the ``pclk`` flip-flops still came 0.521 ns after the ``clk_ch``
mean. The hold pass of mode ``shift`` at the tree stage now moves the feed buffer beside
the ungated tree net whose arrival puts them at the mean, drives the long wire to the
mux from there with a ``clkbuf_16``, and measures again (x3)::

    [INFO FLW-0960] pclk flip-flops 0.521 ns after the clk_ch mean of 5.551 ns; mux feed moved from
      clknet_leaf_38_clk_chport_buffer_net14117 to delaynet_84_clk_ch (2.650 ns, 1312 um from the mux), target 2.897 ns
    [INFO FLW-0960] pclk flip-flops 0.145 ns after the clk_ch mean of 5.556 ns; mux feed moved from
      delaynet_84_clk_ch to delaynet_57_clk_ch (2.600 ns, 881 um from the mux), target 2.522 ns
    [INFO FLW-0958] pclk flip-flops -0.072 ns from the clk_ch mean of 5.557 ns; no better feed than delaynet_57_clk_ch

The ECO round runs the same procedure, and keeps the feed when the flip-flops lie within
0.1 ns of the mean.

Antenna diodes
--------------

Release-2's routed database carried 3,502 diodes (``base/5_route.odb``, 3,452 on data
nets and 50 on clock nets). By class of net, in the global route of trial x3 (the flow
as released, with the tree changes above) and of trial x5:

.. list-table::
   :header-rows: 1

   * - nets with diodes
     - x3: nets, diodes
     - x5: nets, diodes
   * - data, over 500 um
     - 215, 2,554
     - 184, 1,810
   * - data, 250 to 500 um
     - 182, 711
     - 189, 828
   * - data, under 250 um
     - 120, 200
     - 114, 184
   * - into the SRAM input buffers
     - 21, 68
     - 20, 82
   * - clock
     - 24, 45
     - 27, 71
   * - all
     - 562, 3,578
     - 534, 2,975

The SRAM inputs are no longer the class that carries them: every SRAM input has had a
``buf_4`` beside its pin since the tree hook of release-1, so the nets into the SRAMs are a
few microns long. The diodes sit on long data nets into one small gate: ``net10697``
(1,162 um into an ``a21oi`` input) carried 41, and the 34 of ``net15605`` fed a 0.14 um2
flip-flop input over 734 um. The kit's rule allows about 2,900 times the gate area of side
wall when the driver's diffusion is connected, which a millimetre of met3 into such a gate
exceeds fourfold, so the repair adds diodes by the dozen and their load then breaks the
slew limit.

The fix at the cause is a ``repair_design -max_wire_length`` pass after the tree, so
that no stretch of a long net is left unbuffered. Trial x4 set 300 um: it inserted 1,568
buffers on 1,276 nets and global routing overflowed by 11,080 at the mouths of the SRAM
channels (top and bottom centre), so it was dropped. Trial x5 set 600 um: 227 buffers on
221 nets, no overflow, 2,975 diodes in place of 3,578 (-17%, and -29% on nets over 500
um), and setup after global routing at +0.50 ns against +0.31 ns.

DRT-1231 in an incremental ECO route
------------------------------------

Trial drt1 ran the first ECO round on release-2's routed database with the wires of only
the changed nets removed (997 nets). Detailed routing stopped in its first iteration::

    [ERROR DRT-1231] Pin u_histogram.g_table\[0\].g_buffer\[0\].g_group\[14\].group_q\[0\]$_DFF_PN0_/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_histogram.g_table\[1\].g_buffer\[1\].g_group\[12\].group_q\[31\]$_DFF_PN0_/RESET_B does not have access point

Pin access reports four
cell pins without an access point in the flow's own route and in each ECO route alike
(``#stdCellPinNoAp = 4``), and the full route reaches them. All that were named are
``RESET_B`` pins of flip-flops on reset nets that the hold repair of mode ``shift``
changes. The router stops on them only when it extends a net that keeps part of its
wires, and names at most two a time. The retry of eco-2 removed the wires of one named
instance per attempt and read the whole log, so it took an old name for a new one; that
is why each attempt there seemed to find another flip-flop.

The route now removes the wires of every instance named in an attempt and runs again, up
to six times. Trial drt3 needed four attempts and named five ``RESET_B`` pins in all
(``group_q[0]``, ``group_q[31]``, ``group_q[28]``, ``group_q[4]``,
``stage1_valid_q[1]``). The route that then completed was not clean::

    [INFO DRT-0199]   Number of violations = 10797.
    [INFO DRT-0199]   Number of violations = 7357.
    ...
    [INFO DRT-0199]   Number of violations = 6278.

It stayed at 6,278 (5,401 shorts, 865 spacing, 11 cut shorts, one minimum hole) through
64 iterations and three antenna rounds, and the round took 44 minutes in all. The count
was read then as shorts between changed and unchanged nets, and both ECO rounds of
closure-1 kept release-2's way: every signal wire is routed again from the kept guides.
That reading was wrong, as trial drt4 showed.

Trial drt4
~~~~~~~~~~

Trial drt4 ran the first ECO round on copies of closure-1's routed database and its
sign-off extraction, with four threads. ``drt::check_drc`` over the whole database that
drt3 wrote finds one marker, a li1 spacing marker inside net ``_22156_`` that the flow's
own route already has. The first short of drt3's report (``net10386`` against
``net13031`` on met2) is not in the layout: there the two wires lie 0.32 um apart. From
iteration 6 on, each of drt3's iterations took no time, so no worker ran, and the count
of 6,278 was the markers of the attempts that DRT-1231 had stopped, carried into the retry
in the same session. A repeat of drt3's way on closure-1 (trial T5) froze at 4,229 the same
way, while ``check_drc`` found only that li1 marker in the layout it wrote. A short drawn
into a copy of the database on purpose was found by ``check_drc``, so the check does see
real shorts.

The pins that stop the route are ``RESET_B`` of ``sdfrtp_1`` flip-flops on unchanged reset
nets, 35 to 120 um from the nearest changed cell. Each has met1 shapes crossed by a
boundary of the detailed router's windows (7 gcells, at offsets 0, -2 and -5 in its first
passes), and a kept wire ends on the pin across that boundary (``group_q[0]``: pin at x
1,590.23 to 1,593.96 um, wire end at 1,593.83 um, window boundary at 1,593.9 um). That the
router then finds no access point inside the window is inferred from this geometry and
the upstream router source. It was not traced in the installed version. The
guides were not the cause. Of the 546 changed nets, 94 were new, 179 got new guides
from the incremental global route and 273 kept theirs, no unchanged net's guides changed,
and only two changed cells had a pin under another net's wire.

The round was then run with two changes in ``::wqm_finish``. Beside the changed nets, the
unchanged routed nets with a met1 pin across such a boundary are routed again whole (365
nets, including all seven pins named in the trials). After the antenna rounds,
``check_drc`` judges the written wires. The nets of any violation outside li1 and mcon are
routed again, up to three times, and the round stops with an error if any remain.

.. list-table::
   :header-rows: 1

   * - trial, four threads
     - nets routed
     - violations by iteration
     - first route, round
     - result
   * - T0, full reroute (as closure-1)
     - every signal net
     - 25,847 10,292 9,179 1,401 97 18 2 2 0
     - 1,435 s, 2,466 s
     - 0 violations
   * - T1, changed nets only
     - 546
     - stopped by DRT-1231 in iteration 0
     -
     -
   * - T5, drt3's way
     - 546, then the nets of 4 named pins
     - two attempts stopped, then frozen at 4,229
     - 1,066 s
     - only the li1 marker in the layout
   * - T4, changed and boundary nets, ``check_drc``
     - 911
     - 5,925 720 477 33 1 1 0
     - 476 s, 1,380 s
     - ``check_drc``: 0 violations on the routing layers

T4's antenna rounds found 6 and 3 nets (the full reroute 22 and 3). Its wire length was
2,488,277 um against 2,487,901, and its slack after routing, from the flow's own
extraction, was +0.763 ns setup and +0.119 ns hold against +0.702 and +0.121 for the full
reroute. Trial drt4 did not run the second round, fill, GDS or ``signoff`` on its layout.
Commit b8b7345 puts the two changes into the flow, and run closure-2 (below) judged them
on the whole block.

closure-1: the whole block from a fresh clone
----------------------------------------------

``make signoff RECORD=1`` ran in a fresh clone beside the locked limits with an empty
build folder, started at b363658. Its first ECO round began with the incremental route of
that commit; it was stopped, the clone was brought forward to e5b754f (full reroute in
the ECO rounds, and the hand-off views and their check), and the same command went on. The
stages from synthesis to the flow's GDS kept their results, since none of their inputs had
changed, and sign-off's extraction of that layout and both ECO rounds ran again. The stages
as they ran:

- Tree stage: 7 slow leaves split with 9 clock buffers, 227 buffers on long wires, 973
  hold buffers in mode ``func`` and 122 in mode ``shift``, the mux feed moved twice to
  -0.072 ns from the ``clk_ch`` mean; setup +0.17 ns and hold +0.15 ns with placement
  parasitics.
- Global route: 0 overflow, 50 hold buffers, 367 jumpers and 3,043 diodes; setup +0.29 ns,
  hold +0.13 ns.
- Detailed route of the flow: 3,109 diodes on 593 nets (``make diode-report``), against
  3,502 on 587 in release-2's; on data nets over 500 um, 1,834 against 2,439.
- First ECO round, from sign-off's extraction: worst hold in mode ``shift`` +0.10 ns
  before repair (route-2: -0.679 ns), 5 leaves of the gated ``pclk`` branches at 0.201 to
  0.213 ns split, the mux feed moved once more (0.333 ns late after routing), 132 drivers
  sized up, 72 hold buffers; full reroute with 0 violations and two antenna rounds.
- Second ECO round: 18 drivers sized up, no hold violation; full reroute.

Its sign-off was SIGNOFF FAIL with 27 checks passed and two misses that release-2 did not
have::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_histogram.u_ram_trail_b0_k1.u_macro/dout1[0] 27.93 fF (at most 27.56)
    fail port_skew/func/ss_100C_1v60/pclk: 0.76465 ns (at most 0.75), u_apb.apb_prdata[5]$_DFF_PN0_/CLK at 3.476, mean 2.712; 8 of 80 port registers over

The slew pass of the ECO rounds acts on a macro driver only once its slew nears the limit,
and the SRAM output grew past its capacitance limit in the second round's reroute. The
eight late ``pclk`` port registers sit behind the cluster buffers that split slow leaves
of the ``pclk`` tree, while no port register of that clock was more than 0.3 ns early.
fbcf383 gives the second round two steps for these: every SRAM output over 90% of its
capacitance limit drives a ``buf_8`` 20 um from its pin, and where a clock's latest port
register lies over 0.6 ns after the mean, every port register more than 0.5 ns ahead of
it gets a clock buffer. On closure-1's first-round database the steps buffered three SRAM
outputs and delayed 70 of 78 ``pclk`` port registers. The clone was brought forward to
fbcf383 and the same command went on from the second round.

The second sign-off passed capacitance and port skew, and missed clock slew::

    fail slew/func/tt_025C_1v80: 187.89 ps (at most 150), u_apb.apb_prdata[20]$_DFF_PN0_/CLK; 30 of 6339 pins over

The 30 pins are the delayed ``pclk`` port registers, whose clusters the new step drove
with a ``clkbuf_4``; the round had no extracted wires for those new nets to judge them
by. 7e405cc drives them with a ``clkbuf_16``. That sign-off was stopped before its DRC,
LVS, IR, gate simulation and mutant checks had ended, the clone was brought forward to 7e405cc, and the same command
went on from the second round.

The third sign-off of closure-1, at 7e405cc, gave::

    SIGNOFF OPEN wqm (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

The second round buffered three SRAM outputs and delayed 70 of 78 ``pclk`` port
registers behind ``clkbuf_16`` clusters; it found no hold violation. The project's own
checks in the same target passed, each with its bad input failing: the four-state reset
simulation (6 of 6 outputs known), the scan shift simulation (8 of 8 chains), the layout
metrics (50.47% of the core in cells and macros) and the views check (31 of 31). The
mutant check is the only open item, at 25 of 30 as in run mh-1 (``runs/mutants.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - release-2 (cb9b1b3)
     - closure-1 (7e405cc)
   * - setup, ``func``, ss / tt / ff
     - +0.403 / +3.994 / +4.504 ns
     - +0.631 / +3.887 / +4.427 ns
   * - hold, both modes, ss / tt / ff
     - +0.174 / +0.036 / +0.028 ns
     - +0.569 / +0.243 / +0.129 ns
   * - clock slew at tt (limit 150 ps)
     - 123 ps
     - 121 ps
   * - port skew, removal, capacitance, slew, antennas
     - pass
     - pass
   * - DRC, LVS, IR drop, power
     - 0, clean, 0.531%, 147.11 mW
     - 0, clean, 0.531%, 147.26 mW
   * - placed cells, utilization, cell area
     - 46,789, 51.35%, 451,517 um2
     - 46,710, 51.44%, 455,501 um2
   * - slow leaves split after routing
     - 10 (19 clock buffers)
     - 5 (13 clock buffers), all 0.201 to 0.213 ns
   * - test clock mux feed after routing
     - 1.512 ns late
     - 0.333 ns late
   * - hold buffers of the first ECO round
     - 268 (worst ``shift`` hold before it -0.679 ns in route-2)
     - 72 (worst ``shift`` hold before it +0.10 ns)
   * - drivers sized up by the ECO rounds
     - 147 and 22
     - 140 and 18
   * - antenna diodes in the final layout
     - 3,701 on 707 nets
     - 3,313 on 701 nets
   * - hand-off views
     - not held to a rebuild
     - equal to the rebuild, 31 of 31 view checks

Not done: the ECO rounds still route every signal wire again (the first round took 22
minutes from its start to its GDS in closure-1), and the tree stage's leaf
rule works on placement parasitics, so five leaves of the gated ``pclk`` branches still
crossed the bar after routing by up to 13 ps.

The tree of closure-1
---------------------

``make tree-report`` on closure-1's final database with sign-off's extraction of it,
one corner and one mode a session (``pclk`` registers are clocked through the test clock
mux by ``clk_ch`` in mode ``shift``, so they count among its registers there):

.. list-table::
   :header-rows: 1

   * - item
     - ss 1.60 V 100 C
     - ff 1.95 V -40 C
   * - leaf nets, widest, worst register clock pin
     - 791, 362 um, 0.193 ns (none over 0.20 ns)
     - 791, 362 um, 0.086 ns
   * - ``clk_ch`` registers, mode ``func``: insertion mean, range
     - 5.267 ns, 4.495 to 5.829
     - 1.955 ns, 1.657 to 2.176
   * - ``pclk`` registers, mode ``func``
     - 3.069 ns, 2.930 to 3.704
     - 1.117 ns, 1.051 to 1.366
   * - SRAM clock pins
     - 5.315 ns, 4.374 to 5.862
     - 1.995 ns, 1.636 to 2.192
   * - all registers on ``clk_ch``, mode ``shift``
     - 5.269 ns, 4.495 to 6.068
     - 1.956 ns, 1.657 to 2.266

The final layout carries 3,313 diodes on 701 nets (``make diode-report``), against 3,701
on 707 in release-2's final layout: 1,765 on data nets over 500 um (2,428 in release-2),
1,085 on data nets of 250 to 500 um (809), 275 under 250 um (283), 106 on nets into the
SRAM input buffers (119) and 82 on clock nets (62). ``scripts/check_withdrawn.py`` found
no withdrawn macro in the synthesized netlist (35,707 instances) or the final one (43,407).

closure-2: incremental ECO rounds and a repeatable flow
-------------------------------------------------------

Release-1.0 repeated closure-1's logs line for line up to the tree stage's hook, and then
differed: the port-register cluster buffers of the hook came out in another order, so
that ``clkbuf_port_114636`` of one run sat where ``clkbuf_port_114638`` of the other
did, and their nets had each other's names. Global routing then gave other guides to two
nets, and detailed routing took another course from there. The hook sorted its port
registers as odb handles, whose text follows memory addresses. Commit 99d50fd sorts them,
and the tie cells of the scan replacement, by name.

Run closure-2 is ``make signoff RECORD=1`` in a fresh clone of commit 99d50fd (release 1.0
with b8b7345 and 99d50fd) beside the locked limits, with an empty build folder and eight
threads, from 04:13 to 06:05 (112 minutes against release-1.0's 125). Run closure-2b is
``make views`` in a second fresh clone of the same commit, with eight threads, started 24
minutes later. Their logs of detailed routing and of the first ECO round are equal line
for line but for times and paths, the guides are equal, the abstract and both timing
models are equal byte for byte, and the two GDS files differ only in their date records.
As in release-1.0, the committed views (release-1.0's) differed from those that the run
built, since its flow was new. Its own views were copied into its ``views/`` after its
views stage and before its checks, and commit 8842fb9 holds them.

The ECO rounds as they ran:

- First round: 5 slow leaves split with 13 clock buffers, the mux feed moved (0.325 ns
  late), 144 drivers sized up, 72 hold buffers, 565 nets changed and 363 unchanged nets
  with a met1 pin across a window boundary, so 928 nets routed again. Violations by
  iteration were 5,772 676 462 30 0, and two antenna rounds followed.
  ``check_drc``: 0 violations on the routing layers. The round took 17 minutes against
  28 in release-1.0.
- Second round: 9 drivers sized up, one SRAM output buffered, 70 of 78 ``pclk`` port
  registers delayed, no hold violation, 45 nets changed and 425 routed again;
  ``check_drc``: 0. It took 12 minutes against 25.

Its sign-off gave::

    SIGNOFF OPEN wqm (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

The project's own checks in the same target passed, each with its bad input failing:
the reset simulation (6 of 6 outputs known), scan shift (8 of 8 chains), the layout
metrics and the views check (31 of 31).

.. list-table::
   :header-rows: 1

   * - item
     - release-1.0 (3209009)
     - closure-2 (99d50fd)
   * - ECO routes
     - every signal wire, twice
     - 928 and 425 nets
   * - first and second ECO round
     - 28 and 25 minutes
     - 17 and 12 minutes
   * - setup, ``func``, ss / tt / ff
     - +0.601 / +3.893 / +4.431 ns
     - +0.616 / +3.891 / +4.431 ns
   * - hold, both modes, ss / tt / ff
     - +0.563 / +0.203 / +0.104 ns
     - +0.569 / +0.234 / +0.123 ns
   * - clock slew at tt, port skew at ss (``clk_ch`` / ``pclk``)
     - 121 ps, 0.481 / 0.595 ns
     - 120 ps, 0.470 / 0.621 ns
   * - DRC, LVS, antennas, IR drop
     - 0, clean, pass, 0.531%
     - 0, clean, pass, 0.531%
   * - power at tt
     - 147.28 mW
     - 147.27 mW
   * - placed cells, utilization, cell area
     - 46,687, 51.43%, 455,462 um2
     - 46,633, 51.43%, 455,280 um2
   * - antenna diodes in the final layout
     - 3,292 on 693 nets
     - 3,238 on 655 nets
   * - repeated by a twin run
     - no (closure-1 differed from the tree hook on)
     - yes (closure-2b: equal guides, routes and views)

Not run on closure-2: ``signoff run --release`` (the mutant check stays open, so it
would fail as at release 1.0), and the integration notes' figures, which stay
release-1.0's.
