Runs
====

Each row is a run of the flow that decided something. WNS and TNS are
slow-corner setup on ``clk_ch`` in mode ``func``, hold is the fast-corner
worst hold slack, both in ns. Before routing they rest on estimated
parasitics and on the SRAMs' typical view, so they are estimates. The
back-end runs before b49b21e were made with earlier versions of the clock
and global-route hooks than that commit holds; route-1's sign-off figures
come from ``signoff`` itself on that layout, as do those of the ECO and release runs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2, util)
     - record
   * - place-01
     - 4be04c4
     - detailed placement
     - +1.818
     - 0
     - +0.142
     - not routed
     - not routed
     - 2,351,418 um2 with macros, 50%
     - ``place-01.rst``
   * - cts-2
     - before b49b21e
     - clock tree
     - +1.43
     - 0
     - +0.08
     - not routed
     - not routed
     - 468,737 um2 of cells, 50.8%
     - ``backend.rst``
   * - groute-1
     - before b49b21e
     - global route, stopped
     -
     -
     -
     - 32
     -
     -
     - ``backend.rst``
   * - groute-6
     - before b49b21e
     - global route
     - +0.60 (flow SDC)
     - 0
     - +0.03
     - 0
     -
     - 487,611 um2 of cells, 51.2%
     - ``backend.rst``
   * - route-1
     - before b49b21e
     - GDS and sign-off
     - +0.711 (sign-off)
     - 0
     - +0.011 func, -1.575 shift
     - 0
     - 0
     - 442,483 um2 of cells, 51.16%
     - ``route-1.rst``
   * - cts-3
     - b49b21e
     - clock tree
     - +1.04
     - 0
     - +0.08
     - not routed
     - not routed
     -
     - ``backend.rst``
   * - route-2
     - 37f8e57
     - GDS, timing sign-off only
     - +0.358 (sign-off)
     - 0
     - +0.034 func, -0.679 shift
     - 0
     - not run
     -
     - ``route-2.rst``
   * - eco-3
     - before 40118a3
     - ECO on route-2, GDS and sign-off
     - +0.462 (sign-off)
     - 0
     - -0.120 func at tt
     - 0
     - 0
     -
     - ``eco.rst``
   * - eco-4
     - before 40118a3
     - ECO on route-2, GDS and sign-off
     - -0.228 (sign-off), 9 endpoints
     - not kept
     - met in both modes
     - 0
     - not kept
     -
     - ``eco.rst``
   * - release-1
     - 40118a3, 34ee8e3
     - clean checkout to GDS, first ECO round, whole sign-off
     - +0.429 (sign-off)
     - 0
     - +0.016 (ff, both modes)
     - 0
     - 0
     - 451,114 um2 of cells, 51.34%
     - ``eco.rst``
   * - release-2
     - cb9b1b3
     - second ECO round, whole sign-off (OPEN: mutants only)
     - +0.403 (sign-off)
     - 0
     - +0.028 (ff, both modes)
     - 0
     - 0
     - 451,517 um2 of cells, 51.35%
     - ``eco.rst``
   * - x3
     - before b363658 (without the long-wire pass)
     - global route, trial
     - +0.31 (flow SDC)
     - 0
     - +0.04
     - 0
     - not routed
     -
     - ``closure.rst``
   * - x4
     - before b363658 (long wires buffered every 300 um)
     - global route, trial, stopped
     -
     -
     -
     - 11,080
     - not routed
     -
     - ``closure.rst``
   * - x5
     - before b363658 (long wires every 600 um)
     - global route, trial
     - +0.50 (flow SDC)
     - 0
     - +0.08
     - 0
     - not routed
     -
     - ``closure.rst``
   * - drt3
     - before e5b754f
     - first ECO round on release-2, incremental route
     -
     -
     -
     - 0
     - 6,278 (router)
     -
     - ``closure.rst``
   * - closure-1, first sign-off
     - b363658, e5b754f
     - fresh clone to GDS, both ECO rounds, whole sign-off (FAIL: capacitance, port skew)
     - +0.577 (sign-off)
     - 0
     - +0.132 (ff, both modes)
     - 0
     - 0
     - 455,235 um2 of cells, 51.43%
     - ``closure.rst``
   * - closure-1
     - 7e405cc
     - fresh clone to GDS, both ECO rounds, whole sign-off (OPEN: mutants only)
     - +0.631 (sign-off)
     - 0
     - +0.129 (ff, both modes)
     - 0
     - 0
     - 455,501 um2 of cells, 51.44%
     - ``closure.rst``
   * - drt4 (T4)
     - 3209009 with the boundary nets and ``check_drc`` in ``flow/eco_common.tcl``
     - first ECO round on closure-1, changed and boundary nets routed, ``check_drc``
     - +0.763 (flow extraction)
     - 0
     - +0.119
     - 0
     - 0 (``check_drc``)
     -
     - ``closure.rst``
   * - release-1.0
     - 3209009 (release 5f1bd28)
     - fresh clone to GDS, both ECO rounds, whole sign-off (OPEN: mutants only)
     - +0.601 (sign-off)
     - 0
     - +0.104 (ff, mode ``shift``)
     - 0
     - 0
     - 455,462 um2 of cells, 51.43%
     - ``release.rst``
   * - closure-2
     - 99d50fd
     - fresh clone to GDS, incremental ECO rounds, whole sign-off (OPEN: mutants only)
     - +0.616 (sign-off)
     - 0
     - +0.123 (ff, mode ``shift``)
     - 0
     - 0
     - 455,280 um2 of cells, 51.43%
     - ``closure.rst``
   * - closure-2b
     - 99d50fd
     - fresh clone to the views, twin of closure-2
     - equal to closure-2
     -
     -
     -
     -
     - equal to closure-2
     - ``closure.rst``
   * - release-1.0.1
     - debaf80
     - release run: fresh clone to GDS and whole sign-off, nothing copied (OPEN: mutants only; ``--release`` FAIL on mutants)
     - +0.616 (sign-off)
     - 0
     - +0.123 (ff, mode ``shift``)
     - 0
     - 0
     - 455,280 um2 of cells, 51.43%
     - ``release.rst``
   * - release-1.0.2
     - 461322a
     - release run with models from the pins: fresh clone to GDS and whole sign-off, nothing copied (OPEN: mutants only; ``--release`` FAIL on mutants)
     - +0.616 (sign-off)
     - 0
     - +0.123 (ff, mode ``shift``)
     - 0
     - 0
     - 455,280 um2 of cells, 51.43%
     - ``release.rst``
   * - full-1.1
     - 4b1f45f
     - clock tree to the plan, whole sign-off (FAIL: slack, clocks, electrical, rebuilt)
     - -0.804 (sign-off, reset recovery)
     -
     - -0.136
     - 0
     - 0
     -
     - ``tree.rst``
   * - full-1.1b
     - 2d3addb with changes
     - first ECO round, stopped on a clock loop made by its trim
     - +0.41 (routed, sign-off's extraction)
     - 0
     -
     - 0
     -
     -
     - ``tree.rst``
   * - full-1.1c
     - 2ada280
     - fresh clone to GDS with the trim in both ECO rounds, whole sign-off (FAIL: clocks, electrical, rebuilt, record)
     - +0.643 (sign-off)
     - 0
     - +0.034 (ff)
     - 0
     - 0
     - 447,100 um2 of cells, 50.30%
     - ``tree.rst``
   * - full-1.1d
     - b2d9a1f
     - from global route, the trim's slew rule, whole sign-off (FAIL: clocks, electrical, rebuilt, record)
     - +0.641 (sign-off)
     - 0
     - +0.027 (ff)
     - 0
     - 0
     - 447,075 um2 of cells
     - ``tree.rst``
   * - full-1.1e
     - a0c9098 to 4c62237
     - SRAM input bound and margin, long clock wires repeated; stopped once at global route (two gcells over), then whole sign-off (FAIL: gatesim, equiv, rtl, power, ir, sdc, and two stale pending rows)
     - +0.337 (sign-off)
     - 0
     - +0.051 (ff)
     - 0
     - 0
     - 456,522 um2 of cells, 51.46%
     - ``sram.rst``
   * - full-1.1f
     - 24570de
     - the gated late port registers kept behind their gate, whole sign-off (port-register skew 1.002 ns at ss in the layout check)
     - +0.107 (SRAM input, sign-off's extraction)
     - 0
     - +0.177 (SRAM input, ff)
     - 0
     - 0
     -
     - ``sram.rst``
   * - trial-1.1g
     - e20ff6e on full-1.1f's placement
     - tree stage to sign-off's extraction (pause gate joined early, feed repeaters); four SRAM clock pins outside their windows
     -
     -
     -
     - 0
     -
     -
     - ``pause.rst``
   * - trial-1.1g2
     - 8cb5a42 on trial-1.1g's route
     - both ECO rounds again, repeaters counted in the moves; ``make check-metrics`` fails only on port registers (0.330 ns at ss against 0.3)
     -
     -
     -
     - 0
     -
     -
     - ``pause.rst``
   * - full-1.1g
     - e20ff6e to 347adf4, RTL of 92376ea
     - fresh clone, restarted at stage boundaries (tree stage fix, global route twice); whole sign-off (FAIL: slack, clocks; rebuilt and record open)
     - -0.341 (sign-off)
     - -1.555
     - +0.071 (ff)
     - 0
     - 0
     - 50.48% of the core
     - ``pause.rst``
   * - trial-1.1h
     - b6fe269 on full-1.1g's first ECO round
     - second ECO round again (detoured count paths fed straight, far port feed, ``lead_b0_k0`` write clock, slow SRAM feed), sign-off's timing group and the layout check
     - +0.076 (sign-off)
     - 0
     - +0.071 (ff)
     - 0
     - 0
     -
     - ``detour.rst``
   * - full-1.1h
     - db74f94 (flow of b6fe269), clean clone
     - to GDS and views, whole sign-off (OPEN on the SDC ``tool:`` row alone; layout check misses insertion and delay buffers)
     - +0.076 (sign-off)
     - 0
     - +0.071 (ff)
     - 0
     - 0
     - 455,412 um2 of cells
     - ``detour.rst``

