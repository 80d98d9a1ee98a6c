Clock tree to a plan
====================

Release 1.0.2's ``clk_ch`` registers arrive at 5.27 ns mean at ss (its tree report, sign-off's
extraction of the final layout), 4.49 to 5.83 ns. This record follows the tree stage from that
tree to the one that the specification's clock plan describes. Every trial below was rebuilt
from release 1.0.2's ``3_place.odb`` with four threads and read with placement parasitics at
ss in mode ``func``, so its figures run about 5% above the final extracted ones (release
1.0.2: 5.55 ns here against 5.27 ns there).

Cause
-----

A trace of the tree stage's database from the port to every register (run tree-trials,
``base``) showed:

- The port buffer drove 1.6 mm of wire to the builder's root at the centre of the band, 0.60 ns
  with 0.52 ns of slew, and each H-tree level below took 0.40 to 0.60 ns at ss.
- The builder put the 161 clock gates on a tree of their own in clusters of up to four within
  960 um, whose leaves averaged 2.86 mm of wire from the port.
- Its latency balancer padded every branch to the latest one, 95 delay buffers in all: seven
  in series ahead of the 873 ungated registers. The latest branches were the aligner's count
  gate, which clocks two further gates with 341 and 11 registers (2.47 ns below its clock pin),
  the front end's gate, whose 199 registers span 1,310 um from the ADC registers at the west
  edge into the band (2.27 ns), and the detector's ACS gate (1.76 ns).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - mean
     - range
     - ungated, gated
     - delay buffers
     - WNS after repair, tree / global route
   * - base
     - release 1.0.2's stage
     - 5.55
     - 4.61 to 6.24
     - 5.61, 5.54
     - 95
     - +0.17 / +0.29
   * - A
     - builder options: gates 10 within 150 um, registers 24 within 60 um, clkbuf_8 and clkbuf_16, no dummy loads
     - 5.56
     - 4.82 to 6.59
     - 5.92, 5.50
     - 77
     - +0.23 / not run
   * - C, C2, C3
     - as A without the balancer (``-no_insertion_delay``), register clusters of 24, 40, 60
     - 4.55 to 4.65
     - 3.09 to 6.03
     - 3.51 to 3.74, 4.71 to 4.80
     - 0
     - +0.35 to +0.44 / not run
   * - B
     - C with four clkbuf_16 repeaters from the port to the centre
     - 5.45
     - 4.19 to 6.86
     - 4.39, 5.62
     - 0
     - +0.31 / not run
   * - D, D2, D4
     - own levels (centre, halves, eight columns, ribs, taps) with gates at the taps, the builder below
     - 4.39 to 4.50
     - 3.16 to 5.52
     - 3.93 to 4.20, 4.45 to 4.55
     - 0
     - +0.62 to +0.82 / +0.48 (D4)
   * - D3, F
     - one level of own leaves below every gate
     - 4.50, 4.55
     - 3.16 to 5.92
     - 3.93, 4.60
     - 0, 2
     - +0.70, +0.32 / +0.24 (F)
   * - G
     - D2 with the deep gates held back and joined
     - 4.36
     - 3.18 to 5.43
     - 4.00, 4.42
     - 0
     - +0.89 / +0.39
   * - E3, P2
     - A with the deep gates held back, their branches built by the hook and joined at the mean
     - 4.56
     - 3.70 to 5.38
     - 4.86 to 4.91, 4.51 to 4.53
     - 34
     - +0.29 / +0.44 (P2)

The trials say three things. Each ``clkbuf_16`` stage costs 0.40 to 0.50 ns at ss whether it
drives two long branches or many short ones, so own levels (D) or one-level leaves (F) do not
shorten the tree: a gate that drives its leaves directly gets a slow output instead. Without a
balance the ungated registers run 1.0 to 1.3 ns ahead of the gated ones (C, D, G), and the
range reaches 2.2 to 2.9 ns, against 1.6 ns balanced. With the balancer, the latest branch sets
the latency of all, so the gain comes from taking the deep branches out of its reach.

P2 is the tree stage as committed: A's options, the deep gates held back and joined at the
mean, and the SRAM clock pins joined inside the plan's windows. It takes 1.0 ns off the mean
and a third of the delay buffers, keeps the balanced range, and leaves more setup slack at
global route than release 1.0.2's stage (+0.44 against +0.29 ns). Its mean of 4.56 ns with
placement parasitics (about 4.3 ns extracted) misses the target of 4.0 ns; the depth that a
balanced tree needs from the west pin to the far end of the band at 0.40 to 0.50 ns a stage is
what limits it.

Steps of the tree stage
-----------------------

- Kept: the held-back SRAM and test clock mux pins and their joins, now with the plan's
  windows (``clk0`` 0.2 ns after the registers that write it, ``clk1`` 0.2 ns ahead of those
  that capture its read data) in place of the mean of the flip-flops within 250 um; the SRAM
  input buffers; the split of slow leaves at 0.20 ns, since the builder's leaves still reach
  0.24 to 0.73 ns on some held-back branches before it (18 nets at P2); the long-wire repair;
  the mode ``shift`` pass with its mux feed move; the ECO rounds' leaf split and mux feed move.
- New: the deep gates held back, their branches built, and their joins measured and moved
  until the gate's clock pin is within 0.1 ns of its target.
- Changed: the port-register step takes the mean over every ``clk_ch`` register, as sign-off
  does, not the port registers' own mean, and moves late registers as well as early ones.

The checks on a bad input
-------------------------

``make check-metrics`` holds the plan's bounds. Run on release 1.0.2's final database
with sign-off's extraction of it (build of run release-1.0.2), the script agrees with
that release's tree report and sign-off, and fails where the stock tree misses the plan::

    FAIL port registers slow clk_ch: 85, 4.756 to 5.492 ns, worst 470 ps from the mean of
      6251 registers, at most 300 ps (30 ps inside sign-off's 500 ps)
    FAIL port registers slow pclk: 80, 2.793 to 3.555 ns, worst 621 ps from the mean of 87
      registers, at most 500 ps (129 ps inside sign-off's 750 ps)
    FAIL clock insertion: clk_ch registers at 5.273 ns mean at ss in mode func, at most 4.00
    PASS clock spread: clk_ch registers from 4.485 to 5.834 ns, 1.349 ns, at most 1.35
    FAIL SRAM clock windows: u_delay_line.u_ram_hi.u_macro/clk1 +0.437 ns from its 8
      registers; u_histogram.u_ram_lead_b0_k0.u_macro/clk0 -0.375 ns from its 207 registers; ...
    FAIL delay buffers: 97 delay buffers of the tree builder's balancing, 9 in series at the
      longest, at most 4

``make signoff`` also runs it with ``--break tree``, which moves the figures past every
bound, and expects each of the five failures.

The deep branches' leaves were first 80 um clusters. At P8 eight of them carried 36 to 47
registers at 0.21 to 0.29 ns of clock slew, and the split of slow leaves then put the same
cluster behind a ``clkbuf_8``, which made it slower. The committed stage takes 50 um, and
splits slow leaves after the port-register step, so that a late register's moved buffer is
split too where its wire is long.

full-1.1: the first full run
----------------------------

Run full-1.1 is ``make signoff RECORD=1`` at commit 4b1f45f in the working build, with
synthesis and placement reused from earlier the same day (their inputs were unchanged)
and every stage from the tree on run afresh, 21:10 to 22:50. ``make tree-report`` then
read its final database with sign-off's extraction. Its sign-off gave::

    SIGNOFF FAIL wqm (not signed off): 25 passed; failed: slack, clocks, electrical, rebuilt;
      open: mutants

.. list-table::
   :header-rows: 1

   * - figure, final layout, sign-off's extraction
     - release 1.0.2
     - full-1.1
   * - ``clk_ch`` registers at ss, mode ``func``: mean, range
     - 5.273 ns, 4.485 to 5.834
     - 4.340 ns, 3.108 to 5.178
   * - ``clk_ch`` registers at ff
     - 1.957 ns, 1.652 to 2.174
     - 1.597 ns, 1.117 to 1.904
   * - ``pclk`` registers at ss
     - 3.081 ns, 2.933 to 3.733
     - 3.386 ns, 3.269 to 3.770
   * - SRAM clock pins at ss, ``clk0`` / ``clk1``
     - 4.399 to 5.878 (both)
     - 4.069 to 4.605 / 3.699 to 4.615
   * - SRAM pins outside the plan's windows
     - 12 (check-metrics on its layout)
     - 9
   * - delay buffers, longest in series
     - 97, 9
     - 35, 4
   * - leaves over 0.20 ns at ss
     - 0
     - 0
   * - clock power, workload at tt
     - 11.96 mW
     - 10.28 mW
   * - port registers from the mean, ss
     - 0.470 ns
     - 0.799 ns
   * - setup at ss / hold, sign-off
     - +0.616 / +0.123 ns
     - -0.804 / -0.136 ns
   * - ECO clock work: leaf splits, mux feed moves
     - 5 leaves (13 buffers), 1 move (1,488 um)
     - 0 leaves, 1 move (2,628 um)

The tree is 0.93 ns shallower and uses less clock power, but the layout fails sign-off,
and release 1.0.2 stays the release. What failed, from sign-off's reports:

- Setup at ss: one path, the recovery check from the reset synchronizer
  ``u_rst_ch_sync.stage2`` to the front end's ``eq_sample`` registers, at -0.804 ns.
  The front end is one of the held-back deep branches, joined early where its
  registers' mean lands at the block's mean, and the reset synchronizer is ungated; the
  hook balances clock arrival only, not this reset path.
- Electrical: the input of ``clkbuf_leaf_14_clk_chport_buffer_net14117`` sees 0.983 ns
  against 0.75 ns. The ECO round moved the test clock mux's feed onto the port buffer's
  own net, 2,628 um from the mux, since in mode ``shift`` the branch behind the feed is
  about 3.8 ns; that wire hangs on the trunk.
- Clocks: the port registers lie up to 0.799 ns from the mean, against 0.5 ns. The
  tree stage had held them within 0.15 ns with placement parasitics; its moved buffers
  drive long wires, which routing made slower.
- Spread: 2.07 ns against 1.35 ns, and nine SRAM pins outside their windows, the
  ``clk0`` pins of the histogram up to 0.43 ns early.
- ``rebuilt``: the committed views are release 1.0.2's; this run's were not committed.
- ``make check-views`` failed 4 of 33: ``apb_pwdata[27]`` model against flat timing at
  ss, 23 and 24 ps against 20 ps.

``runs/signoff.csv`` keeps release 1.0.2's figures; this run's record was not kept.

full-1.1b: routed arrivals and the ECO's clock loop
---------------------------------------------------

Run full-1.1b is ``make signoff`` in the working build at commit 2d3addb with
uncommitted changes that became cb037ea, the mux feed radius then 600 um and the
trim without its gate step, on a placement rebuilt from scratch the same
morning. Its tree stage matched full-1.1's (4.508 ns mean with
placement parasitics, 3.484 to 4.958 ns, every SRAM pin inside its window). Read
with sign-off's extraction of the routed layout before any ECO (``5_route.odb``
and the base extraction), the tree had moved:

.. list-table::
   :header-rows: 1

   * - figure at ss, mode ``func``
     - tree stage, placement parasitics
     - routed, sign-off's extraction
   * - ``clk_ch`` mean
     - 4.508 ns
     - 4.229 ns
   * - port registers, worst from the mean
     - 0.15 ns
     - 0.28 ns
   * - ``g_macro[4]`` capture registers
     - inside the range
     - 5.41 ns (+1.18), behind three delay buffers whose 400 um wires routing
       slowed
   * - ``pclk`` flip-flops in mode ``shift``, from the ``clk_ch`` mean
     - +0.93 ns
     - +1.85 ns
   * - setup at ss / recovery, worst
     - +1.43 / +6.05 ns
     - +0.41 / +5.53 ns

The reset recovery that failed full-1.1 at -0.804 ns had +5.53 ns on this
routed layout, so it came from that run's ECO rounds, not from the tree.

The first ECO round's trim (before its later fixes) moved an SRAM join buffer
onto its own output net, since the candidate nets included every net below the
port. The static timer then spun on the clock loop, and the hold repair after it
did not finish in 20 minutes, so the run was stopped there. The candidates now
leave out every net that clocks an SRAM and the buffer's own output. The trim
was then run alone on this database with the extraction (a copy outside the
build), and moved 11 clock gates, 13 port registers in 6 leaves, 4 outlying
registers and 8 SRAM joins, and the round's hold repair then ended at +0.15 ns.
Its ``pclk`` feed moved to the root's net, 918 um from the mux (1.176 ns).

full-1.1c: the trim in both ECO rounds
--------------------------------------

Run full-1.1c is ``make signoff`` at commit 2ada280 in a fresh clone with an
empty build, 01:48 to 03:57 (synthesis and placement included). Its tree stage
took the root's net for the test clock mux feed (918 um from the mux), and the
first ECO round measured the ``pclk`` flip-flops 0.281 ns after the ``clk_ch``
mean in mode ``shift`` on the routed wires. That round moved 16 clock gates, 4
leaves and 13 registers toward the mean and 21 SRAM clock nets, and its hold
repair in mode ``shift`` ended at +0.05 ns with 163 buffers. Sign-off gave::

    SIGNOFF FAIL wqm (not signed off): 25 passed; failed: clocks, electrical, rebuilt,
      record; open: mutants
    fail port_skew/func/ss_100C_1v60/clk_ch: 0.5348 ns (at most 0.5),
      u_decision.pause_sector[28]$_DFF_PN0_/CLK at 4.673, mean 4.138; 32 of 85 port registers over
    fail slew/func/tt_025C_1v80: 403.79 ps (at most 150), u_delay_line.bits_q[0]$_DFF_PN0_/CLK;
      12 of 6339 pins over
    fail slew/func/ss_100C_1v60: 9 pins over; worst clkbuf_leaf_14_clk_chport_buffer_net14117/A
      0.9807 ns (at most 0.75)

Setup at ss was +0.643 ns and hold at ff +0.034 ns, with slack, DRC, LVS, IR
drop, antennas and the function checks passing. ``make check-metrics`` on the
final layout with sign-off's extraction: ``clk_ch`` registers at 4.345 ns mean,
3.766 to 5.136 ns (1.370 ns), all 20 SRAM clock pins inside their windows, 35
delay buffers with at most 4 in series, the ``clk_ch`` port registers 535 ps
from the mean at ss and 192 ps at ff, the ``pclk`` ones 454 and 171 ps.
``make check-views`` passed its 31 checks, and each of its bad inputs failed as
intended; the reset simulation and the scan shift simulation through all eight
chains passed. Clock power in sign-off's workload run was 10.14 mW (release
1.0.2: 11.96 mW). ``rebuilt`` fails because the committed views are release
1.0.2's, and ``record`` because ``runs/signoff.csv`` holds release 1.0.2's
figures (2,870 excepted endpoints against 2,866 here).

Causes, from the final database and the round logs:

- The twelve slow clock pins are the twelve registers that the trim moved, one
  at a time, onto the net above their leaf. Those nets drive buffer inputs at
  0.4 to 1.0 ns of slew at ss, which no register clock pin may see.
- The gate tree's net ``clknet_2_1_0`` runs 900 um north to
  ``clkbuf_leaf_14``. At 0.849 ns, the first round's slew repair put a
  ``clkbuf_16`` halfway to the centre of all nine sinks, which lies beside the
  driver, and the second round split that buffer's net again at the same spot
  (0.953 ns), which left the far leaf at 0.98 ns. That leaf clocks the pause
  gate, whose ``pause_sector`` registers came 0.3 ns later than the second round
  had measured them.

Fixes for the next run: registers join the net above only where it meets the
clock pin slew bar; the slew repair of a clock net buffers only its slow sinks,
halfway to them.

A count of the routed clock wire by layer put 46% of it on met1 and met2, and
commit 37ca30b set the clock nets to met3 and met4 in the global route hook on
that reading. The platform's own settings already give clock nets met3 and
met4 from the floorplan on, so the met1 and met2 segments are pin access, and
run full-1.1d (below) routed exactly as full-1.1c did. The setting was taken
out again.

full-1.1d: the trim's slew rule
-------------------------------

Run full-1.1d is ``make signoff`` at commit b2d9a1f in full-1.1c's build, from
the global route on (the stages before it were unchanged, and its tree stage
rebuilt full-1.1c's database exactly). The routed layout before the ECO rounds
equalled full-1.1c's, so the first round measured and trimmed exactly as there.
The new rule kept the four port registers whose upper nets carried 0.43 and
0.44 ns of slew where they were, and the second round kept the eight ``pclk``
port registers it had moved in full-1.1c. Sign-off gave::

    SIGNOFF FAIL wqm (not signed off): 25 passed; failed: clocks, electrical, rebuilt,
      record; open: mutants
    fail port_skew/func/ss_100C_1v60/clk_ch: 0.68735 ns (at most 0.5),
      u_decision.pause_req$_DFF_PN0_/CLK at 4.835, mean 4.148; 1 of 85 port registers over

.. list-table::
   :header-rows: 1

   * - figure, final layout, sign-off's extraction
     - full-1.1c
     - full-1.1d
   * - setup at ss / hold at ff, both modes
     - +0.643 / +0.034 ns
     - +0.641 / +0.027 ns
   * - ``clk_ch`` registers at ss: mean, range
     - 4.345 ns, 3.766 to 5.136 (1.370)
     - 4.355 ns, 3.752 to 5.192 (1.440)
   * - ``clk_ch`` port registers from the mean, ss / ff
     - 535 / 192 ps (32 over 500 ps, the pause gate's)
     - 687 / 265 ps (1 over 500 ps, ``pause_req``)
   * - register clock pins over 150 ps at tt
     - 12
     - 0
   * - clock pins over 0.75 ns at ss, worst
     - 7, 0.98 ns
     - 7, 0.87 ns
   * - SRAM clock pins inside their windows
     - 20 of 20
     - 20 of 20
   * - clock power, workload at tt
     - 10.14 mW
     - 10.13 mW

The rule removed the twelve slow register clock pins, but it also kept
``pause_req`` late: the net above its leaf carried 0.43 ns, and the register
ended 0.687 ns after the mean, the one port register over sign-off's 0.5 ns.
The pause gate's own port registers came within 0.5 ns this time. The slew
repair of a clock net that takes only its slow sinks made no difference to
``clknet_2_1_0``, since all nine of its sinks were slow: both rounds split it
as in full-1.1c (0.849 and 0.959 ns), and the far leaf ended at 0.87 ns, still
over 0.75 ns.

Both runs point at the tree stage. The builder's gate tree leaves long wires
on its upper nets (``clkbuf_2_1_0`` drives nine sinks, one of them 900 um away),
which the placement estimate reads as fast, and every gate behind such a wire
drifts late once it is routed. ``repair_clock_nets -max_wire_length 500`` on
full-1.1d's tree stage database found 38 clock nets over 500 um and put 62
buffers on them, mostly ``clkbuf_2``, so a repeater rule of the tree stage's
own (a ``clkbuf_16`` halfway along each clock wire over 500 um, ahead of the
joins and the balance) is the next attempt; it was not run.
