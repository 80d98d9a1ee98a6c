release-1.0: the release run
============================

Run release-1.0 is ``make signoff RECORD=1`` in a fresh clone of commit 3209009,
beside the locked limits, with an empty build folder and eight threads. It ran
without a stop from 01:40 to 03:45 (125 minutes), so no stage was reused and
none was brought forward. Its sign-off gave::

    SIGNOFF OPEN wqm (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

``signoff run signoff/wqm.toml --release --out build/signoff/wqm-release -j 8``
then ran in the same clone at commit 5f1bd28, on the same build, and gave::

    FAIL  mutants      1 of 2 items passed, 631 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL wqm (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

A release run allows no open item, so the mutant row of ``signoff/pending`` no longer
keeps it open, and ``record`` compared the figures of the run with ``runs/signoff.csv``
(17 of 17 equal).

The mutant check is the only item open: 25 of 30 caught over all modules (bar 26)
and 18 of 20 in control logic (bar 14), as in run mh-1 (``runs/mutants.rst``).
The block is therefore not signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - what it did
   * - synthesis to placement
     - 01:49
     - 35,697 cells with scan (35,707 instances, none withdrawn), 8 chains of 792
       and 793
   * - clock tree
     - 01:52
     - the same leaf splits, long-wire buffers, hold repair in both modes and mux
       feed as closure-1, whose log it repeats line for line
   * - global route
     - 01:57
     - 0 overflow; its log repeats closure-1's, but the guides of two nets differ
       (64 lines of ``route.guide``)
   * - detailed route, fill, GDS
     - 02:20
     - 0 violations; 3,102 diodes on 581 nets
   * - sign-off extraction, first ECO round
     - 02:49
     - 5 leaves of the gated ``pclk`` branches at 0.200 to 0.212 ns split with 13
       clock buffers, mux feed moved (0.332 ns late), 140 drivers sized up, 69 hold
       buffers, 543 nets changed; every signal wire routed again, 0 violations
   * - extraction, second ECO round
     - 03:15
     - 20 drivers sized up, 4 SRAM outputs buffered, 70 of 78 ``pclk`` port
       registers delayed, no hold violation, 102 nets changed; routed again, 0
       violations
   * - final extraction, views, picture
     - 03:17
     - abstract, timing models at ss and ff, netlists, SPEF, SDC
   * - project checks
     - 03:21
     - reset simulation 6 of 6 outputs known, scan shift 8 of 8 chains, layout
       metrics, views 31 of 31; each bad input failed as it must
   * - ``signoff``
     - 03:45
     - 29 passed, mutants open

Detailed routing does not repeat exactly. From the guides on, the release run's
route took another course than closure-1's (its track assignment laid 15,579
vertical and 34,721 horizontal wires, against 15,596 and 34,766), and its models
differ from closure-1's in 334 entries at ss and 299 at ff, by up to about 50 ps
(``apb_psel`` setup 0.120 against 0.162 ns). Commit 3209009 held the views written
from closure-1's layout, so a ``signoff run --only rebuilt`` of those views against
this run's build failed on both models (the abstract was equal). The three views
that this run built were therefore copied into the clone's ``views/`` at 03:17:56,
after its views stage and before its checks, and commit 5f1bd28 holds them. It
differs from 3209009 only in those two models. Every other file that the run read
is 3209009's. The cause of the difference was found after the release: the tree
stage's hook created its port-register cluster buffers in an order that followed
memory addresses (``runs/closure.rst``, closure-2).

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - closure-1 (7e405cc)
     - release-1.0 (3209009, views 5f1bd28)
   * - setup, ``func``, ss / tt / ff
     - +0.631 / +3.887 / +4.427 ns
     - +0.601 / +3.893 / +4.431 ns
   * - TNS at ss
     - 0
     - 0
   * - hold, both modes, ss / tt / ff
     - +0.569 / +0.243 / +0.129 ns
     - +0.563 / +0.203 / +0.104 ns (mode ``shift``; ``func`` +0.565 / +0.251 /
       +0.133)
   * - clock slew at tt (limit 150 ps)
     - 121 ps
     - 121 ps
   * - port skew at ss, ``clk_ch`` / ``pclk`` (limits 0.5 / 0.75 ns)
     - pass
     - 0.481 / 0.595 ns
   * - global-route overflow, router violations, DRC markers
     - 0, 0, 0
     - 0, 0, 0
   * - LVS, antennas
     - clean, pass
     - clean, pass
   * - IR drop, ``VDD`` / ``VSS``
     - 0.531% / 0.511%
     - 0.531% / 0.511%
   * - power at tt (SRAMs)
     - 147.26 mW (120.67)
     - 147.28 mW (120.67)
   * - placed cells, utilization, cell area
     - 46,710, 51.44%, 455,501 um2
     - 46,687, 51.43%, 455,462 um2
   * - antenna diodes in the final layout
     - 3,313 on 701 nets
     - 3,292 on 693 nets (1,779 on data nets over 500 um, 110 into the SRAM
       input buffers, 79 on clock nets)
   * - final netlist, withdrawn macros
     - 43,407 instances, none
     - 43,405 instances, none
   * - coverage, lines / branches
     - 99.23% / 98.65%
     - 99.23% / 98.65%
   * - mutants, all / control
     - 25 of 30 / 18 of 20
     - 25 of 30 / 18 of 20
   * - hand-off views
     - equal to the rebuild, 31 of 31 view checks
     - equal to the rebuild, 31 of 31 view checks

``runs/signoff.csv`` holds the figures that this run recorded. ``runs/wqm_final.png``
is its final layout.

The tree
--------

``make tree-report`` on the final database with sign-off's extraction, one corner
and one mode a session, after the run:

.. list-table::
   :header-rows: 1

   * - item
     - ss 1.60 V 100 C
     - ff 1.95 V -40 C
   * - leaf nets, widest, worst register clock pin
     - 791, 362 um, 0.194 ns (none over 0.20 ns)
     - 791, 362 um, 0.086 ns
   * - ``clk_ch`` registers, mode ``func``: insertion mean, range
     - 5.275 ns, 4.483 to 5.839
     - 1.958 ns, 1.653 to 2.180
   * - ``pclk`` registers, mode ``func``
     - 3.117 ns, 2.972 to 3.742
     - 1.133 ns, 1.069 to 1.378
   * - SRAM clock pins
     - 5.316 ns, 4.391 to 5.879
     - 1.994 ns, 1.641 to 2.194
   * - all registers on ``clk_ch``, mode ``shift``
     - 5.278 ns, 4.483 to 6.114
     - 1.959 ns, 1.653 to 2.282

Not run
-------

The checks ``frozen``, ``levels``, ``faults`` and ``record`` had nothing to judge
(no frozen placement, no hardened block inside, no listed fault, and a record run).
The flow's own ``make lvs`` was not run, since it fails as installed; the ``lvs``
check of ``signoff`` stands. No incremental ECO route was tried in this run; both
rounds routed every signal wire again (``runs/closure.rst``).
