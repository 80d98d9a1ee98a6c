Release runs
============

release-1.0.2: the release run with models from the pins
---------------------------------------------------------

Commit 8077f6a writes the timing models without the budgets' ``buf_2`` on the data
inputs (each pin keeps that buffer's slew), and ``make check-views`` drives the test
top's data inputs with the ``buf_2``, as the controller drives them with its own
driver. Run views-8077f6a was the views stage alone at 8077f6a on release-1.0.1's
build (same database and extraction); under the new check release-1.0.1's models
failed (140 of 165 checks), reading input hold up to 152.5 ps above flat timing at
ss (``rec_sector[14]``) and 42 ps at ff, and setup below it, since they counted the
driver twice. The new models agreed within 4.8 ps. Commit 461322a holds them.

Run release-1.0.2 is ``make signoff RECORD=1`` in a fresh clone of 461322a beside
the locked limits, with an empty build folder and eight threads, from 09:09 to 10:43
(94 minutes), with nothing copied into the clone. Its sign-off gave::

    PASS  rebuilt      3 of 3 items passed, 0 s
    SIGNOFF OPEN wqm (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

``signoff run signoff/wqm.toml --release --out build/signoff/wqm-release -j 8`` then
ran in the same clone at 461322a, from 10:43 to 11:00, and gave::

    FAIL  mutants      1 of 2 items passed, 572 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL wqm (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The block is therefore not signed off; the mutant check (25 of 30, bar 26) is the only
item that fails. The guides and the final DEF equal release-1.0.1's byte for byte, the
views that the run built equal the committed ones, and ``runs/signoff.csv`` stayed
unchanged, so every layout, timing, power and function figure of release-1.0.1 below
holds for release-1.0.2. The project's own checks passed with each bad input failing
(views 31 of 31, within 4.8 ps). The tree and diode reports were not run again on this
build; their figures below are release-1.0.1's, on the equal layout.

release-1.0.1: the release run
------------------------------

Run release-1.0.1 is ``make signoff RECORD=1`` in a fresh clone of commit debaf80,
beside the locked limits, with an empty build folder and eight threads. It ran without
a stop from 07:02 to 08:42 (100 minutes). Nothing was copied into the clone: its
working tree stayed equal to debaf80 throughout, since the views and the figures that
the run rebuilt and recorded equal the committed ones. Its sign-off gave::

    SIGNOFF OPEN wqm (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

``rebuilt`` passed (3 of 3): the abstract and both timing models that the run built
equal, byte for byte, the ones that debaf80 holds, which run closure-2 built from commit
99d50fd (``runs/closure.rst``). ``record`` wrote 15 figures to ``runs/signoff.csv``,
and the file stayed equal to the committed one.

``signoff run signoff/wqm.toml --release --out build/signoff/wqm-release -j 8`` then
ran in the same clone at debaf80, on the same build, from 08:42 to 09:00, and gave::

    PASS  rebuilt      3 of 3 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 556 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL wqm (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

A release allows no open item, so the mutant row of ``signoff/pending`` no longer keeps
it open. The mutant check is the only item that fails: 25 of 30 caught over all modules
(bar 26) and 18 of 20 in control logic (bar 14), with the same five survivors as run
mh-1 (``runs/mutants.rst``). The block is therefore not signed off.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - what it did
   * - synthesis to placement
     - 07:14
     - 35,697 cells with scan (35,707 instances, none withdrawn), 8 chains of 792
       and 793
   * - clock tree
     - 07:17
     - leaf splits, long-wire buffers, hold repair in both modes and mux feed
   * - global route
     - 07:24
     - 0 overflow; the guides equal closure-2's byte for byte
   * - detailed route, fill, GDS
     - 07:49
     - 0 violations
   * - sign-off extraction, first ECO round
     - 08:05
     - as in closure-2: 5 slow leaves split, mux feed moved, 928 nets routed
       again, ``check_drc`` 0 (15 minutes)
   * - extraction, second ECO round
     - 08:16
     - as in closure-2: 425 nets routed again, ``check_drc`` 0 (10 minutes)
   * - final extraction, views, picture
     - 08:18
     - abstract, timing models at ss and ff, netlists, SPEF, SDC
   * - project checks
     - 08:25
     - reset simulation 6 of 6 outputs known, scan shift 8 of 8 chains, layout
       metrics, views 31 of 31; each bad input failed as it must
   * - ``signoff``
     - 08:42
     - 29 passed, mutants open

The flow repeated run closure-2 from the other clone: every flow log of the run equals
closure-2's line for line but for paths, run times and peak memory, and the final DEF
and the final netlist are equal byte for byte. Of the 86 figures of sign-off's report,
85 are equal; the bench's simulation time differs (7.0 against 7.6 s).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release-1.0.1 (debaf80)
   * - setup, ``func``, ss / tt / ff
     - +0.616 / +3.891 / +4.431 ns
   * - TNS at ss
     - 0
   * - hold, both modes, ss / tt / ff
     - +0.569 / +0.234 / +0.123 ns (mode ``shift``; ``func`` +0.569 / +0.238 /
       +0.126)
   * - clock slew at tt (limit 150 ps)
     - 120 ps
   * - port skew at ss, ``clk_ch`` / ``pclk`` (limits 0.5 / 0.75 ns)
     - 0.470 / 0.621 ns
   * - global-route overflow, router violations, DRC markers
     - 0, 0, 0
   * - LVS, antennas
     - clean, pass
   * - IR drop, ``VDD`` / ``VSS``
     - 0.531% / 0.511%
   * - power at tt (SRAMs)
     - 147.27 mW (120.67)
   * - placed cells, utilization, cell area
     - 46,633, 51.43%, 455,280 um2
   * - antenna diodes in the final layout (``make diode-report``)
     - 3,238 on 655 nets (1,772 on data nets over 500 um, 105 into the SRAM
       input buffers, 77 on clock nets)
   * - synthesized and final netlist, withdrawn macros (``scripts/check_withdrawn.py``)
     - 35,707 and 43,405 instances, none
   * - coverage, lines / branches
     - 99.23% / 98.65%
   * - mutants, all / control
     - 25 of 30 / 18 of 20
   * - hand-off views
     - equal to the rebuild, 31 of 31 view checks

``runs/signoff.csv`` holds the figures that this run recorded. ``runs/wqm_final.png``
is its final layout.

The tree
~~~~~~~~

``make tree-report`` on the final database with sign-off's extraction, one corner
and one mode a session, after the run:

.. list-table::
   :header-rows: 1

   * - item
     - ss 1.60 V 100 C
     - ff 1.95 V -40 C
   * - leaf nets, widest, worst register clock pin
     - 791, 362 um, 0.193 ns (none over 0.20 ns)
     - 791, 362 um, 0.086 ns
   * - ``clk_ch`` registers, mode ``func``: insertion mean, range
     - 5.273 ns, 4.485 to 5.834
     - 1.957 ns, 1.652 to 2.174
   * - ``pclk`` registers, mode ``func``
     - 3.081 ns, 2.933 to 3.733
     - 1.120 ns, 1.055 to 1.375
   * - SRAM clock pins
     - 5.315 ns, 4.399 to 5.878
     - 1.994 ns, 1.642 to 2.193
   * - all registers on ``clk_ch``, mode ``shift``
     - 5.276 ns, 4.485 to 6.117
     - 1.958 ns, 1.652 to 2.284

Not run
~~~~~~~

The checks ``frozen``, ``levels``, ``faults`` and (in the first run) ``record`` had
nothing to judge (no frozen placement, no hardened block inside, no listed fault, and a
record run). The flow's own ``make lvs`` was not run, since it fails as installed; the
``lvs`` check of ``signoff`` stands. The tree and diode reports and the withdrawal check
of the final netlist ran after the sign-off, on the same build.

release-1.0: the first release run
----------------------------------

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
~~~~~~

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
~~~~~~~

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
~~~~~~~~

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
~~~~~~~

The checks ``frozen``, ``levels``, ``faults`` and ``record`` had nothing to judge
(no frozen placement, no hardened block inside, no listed fault, and a record run).
The flow's own ``make lvs`` was not run, since it fails as installed; the ``lvs``
check of ``signoff`` stands. No incremental ECO route was tried in this run; both
rounds routed every signal wire again (``runs/closure.rst``).
