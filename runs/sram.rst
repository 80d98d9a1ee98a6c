SRAM inputs and long clock wires
================================

The SRAM timing view is typical only and indexes its delay and check tables at
input and clock slews of 1.25, 5 and 40 ps, on 10 to 90% edges. Sign-off had
waived the view's 0.04 ns limit on ``addr0``, ``addr1`` and ``wmask0`` on the
grounds that the tables reach well beyond it, which they do not, and the
run-time views dropped the limit, so no SRAM input carried one. The SDCs
derated the SRAM arcs but not their checks. This record covers the runs that
restored a bound and a margin, and the repeater rule for long clock wires that
went into the same layout.

Cause
-----

``make sram-report`` on the base layout of main's flow before the change (the
routed database of the build at c85b4e4, sign-off's extraction):

.. code-block:: text

   sram: ss_100C_1v60 func, signal slew 0.103 ns at u_histogram.u_ram_trail_b1_k0.u_macro/din0[18],
     clock slew 0.967 ns at u_histogram.u_ram_trail_b1_k1.u_macro/clk1, ...
   sram: tt_025C_1v80 func, signal slew 0.062 ns at ..., clock slew 0.649 ns at ...

The signal inputs sat behind a ``buf_4`` a few microns from the pin, which
gives 0.07 ns at ss into the pin alone. The clock pins were worse: the tree
stage's join buffer of each SRAM clock pin moves beside the driver of the tree
net that feeds it, so that the long wire hangs on it alone, and it then drove
the pin over up to 1.3 mm (``clkbuf_join_47`` at (1,878, 938) um for a pin at
the south edge). At the tree stage of that build 0.16 to 0.72 ns of slew
reached the twenty SRAM clock pins at ss.

Fix
---

- Each SRAM signal input is driven by a ``buf_8`` beside its pin, and each
  clock pin by a ``clkbuf_16`` of its own beside the macro, below the join
  buffer that the trims move.
- The run-time views hold every signal input to 0.08 ns. ``make
  check-metrics`` holds signal and clock inputs to it on the final layout at
  ss, and its bad input fails on both.
- Both SDCs derate the SRAM setup checks by 10% (``-cell_check -late``) and
  give every SRAM clock pin 0.085 ns more setup and hold uncertainty than
  ``clk_ch``. The specification (SRAM inputs) derives both figures.
- Independently of the SRAMs, the tree stage gives a clock-buffer net's sinks
  beyond 700 um a ``clkbuf_16`` halfway to them before the balance. It found
  six such nets, ``clknet_2_1_0`` among them, whose 900 um wire to
  ``clkbuf_leaf_14`` had left the far leaf at 0.87 ns and ``pause_req`` 0.687 ns
  from the mean in run full-1.1d.

Trials and runs
---------------

The first tree stage (83bdea7) stopped with ``EST-0104`` when ``insert_buffer``
ran straight after a join made in the database, so the pin buffers go in after
all joins. The second (83bdea7 with that fix) gave, with placement parasitics
at ss, 0.06 to 0.07 ns at the signal inputs and 0.07 to 0.075 ns at the clock
pins, whose buffers saw 0.08 to 0.39 ns at their inputs, so the first bound of
0.06 ns was out of reach and became 0.08 ns (a0c9098). That stage also put
seven ``clk0`` pins 0.3 to 0.47 ns after their targets, since the join's first
choice counted 0.4 ns for the join alone; it now counts 0.3 ns more for the pin
buffer.

Run full-1.1e (``make signoff RECORD=1`` at a0c9098 to 4c62237, in a clone
whose build every stage rebuilt, since the SRAM views changed) stopped once at
global route (GRT-0116, two gcells one track over after the stock 30 rounds,
falling from 3,277 after 5); the router now takes up to 60 rounds, and the run
went on from there to sign-off:

.. code-block:: text

   SIGNOFF FAIL wqm (not signed off): 19 passed; failed: gatesim, equiv, rtl, power, ir,
     clocks, electrical, sdc, record; open: mutants, rebuilt
   fail registers: 32 of 6338 registers' next states differ from the synthesised netlist:
     u_decision.pause_sector[0], ...
   fail derate/func: sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check, ...: the derate helps, by 10%
   fail uncertainty/func: pclk setup: 0.46 ns (above 0 and at least 0.75)

The 32 ``pause_sector`` registers, behind the pause gate in the RTL, were
clocked from the ungated ``delaynet_25_clk_ch`` and loaded every cycle, which
the gate simulation, equivalence, power and IR checks all saw. The tree stage
had hung them, as late port registers, on a ``clkbuf_port_late`` buffer fed
from the net that drives their leaf, and its measuring rounds had then moved
that buffer onto the ungated tree net nearest the mean. The rounds had never
moved such a buffer before, as no gated port register had been late by more
than 0.1 ns there. They now leave buffers behind a gate alone (98003ee). The
early check derate of 0.90 counts against hold on the SRAMs' negative hold
times, but sign-off reads it as easing the check, so it was dropped; the hold
margin is the added uncertainty. The failing ``clocks`` and ``electrical``
items were the pending rows of full-1.1d, under which nothing failed any more.
The uncertainty item reads the 0.46 ns set on the SRAM clock pins, which
``clk_ch`` alone clocks in mode ``func``, as ``pclk``'s.

Run full-1.1f is ``make signoff RECORD=1`` at 24570de in the same clone (every
stage rebuilt, as the SDCs had changed). The project's checks on its final
layout gave:

.. code-block:: text

   FAIL port registers slow clk_ch: 85, 3.606 to 4.876 ns, worst 1002 ps from the mean of 6251 registers
   FAIL clock insertion: clk_ch registers at 4.068 ns mean at ss in mode func, at most 4.00
   FAIL clock spread: clk_ch registers from 3.350 to 5.120 ns, 1.770 ns, at most 1.35
   PASS SRAM clock windows: 20 pins inside their windows
   PASS SRAM signal input slew: 504 pins, worst 75 ps at u_histogram.u_ram_lead_b0_k1.u_macro/addr1[5], at most 80 ps
   FAIL SRAM clock input slew: 20 pins, worst 84 ps at u_histogram.u_ram_trail_b1_k1.u_macro/clk1, at most 80 ps

The pause gate's port registers stay behind their gate now, and end 1.0 ns
after the mean at ss, so the port-register skew of full-1.1d is back, larger.
In full-1.1e the faulty move had taken them off the gate and onto the ungated
``delaynet_25_clk_ch``, which is why its port skew passed (0.338 ns). The ECO
rounds' trim does not move a register past a gate, and the gate trim moves the
pause gate as a whole only where its registers' mean lies 0.4 ns off, so
neither reached them. One SRAM clock pin ends 4 ps over the 80 ps bound.

.. list-table::
   :header-rows: 1

   * - figure, final layout, sign-off's extraction (``make sram-report``)
     - before (base layout of main at c85b4e4)
     - full-1.1e
     - full-1.1f
   * - worst SRAM signal input slew, ss / tt / ff
     - 0.103 / 0.062 / 0.046 ns
     - 0.076 / 0.046 / 0.034 ns
     - 0.075 / 0.046 / 0.034 ns
   * - worst SRAM clock pin slew, ss / tt / ff
     - 0.967 / 0.649 / 0.457 ns
     - 0.079 / 0.051 / 0.040 ns
     - 0.084 / 0.056 / 0.043 ns
   * - margin on the SRAM checks
     - none (arcs derated only)
     - 0.085 ns uncertainty, setup derated 10%, early check derate
     - 0.085 ns uncertainty, setup derated 10%
   * - worst setup at an SRAM input, ss, mode func
     - +0.504 ns
     - +0.337 ns
     - +0.107 ns
   * - worst hold at an SRAM input, ss / tt / ff, mode func
     - +0.583 / +0.258 / +0.150 ns
     - +0.902 / +0.409 / +0.220 ns
     - +0.765 / +0.332 / +0.177 ns
   * - ``clk_ch`` registers at ss: mean, spread
     - 
     - 4.070 ns, 1.616 ns
     - 4.068 ns, 1.770 ns
   * - ``clk_ch`` port registers from the mean, ss
     - 
     - 0.338 ns (pause registers off their gate)
     - 1.002 ns

The before column is read with the constraints of c85b4e4 (no margin). The
full-1.1e column of the SRAM figures is read with the constraints of 24570de
on its layout. The setup and hold figures of mode ``shift`` are the same pins
at a 50 ns period. Both runs kept all twenty SRAM clock pins inside their
windows.

Sign-off of full-1.1f, as far as it had run when this record was written:
equivalence, gate simulation, power, IR, slack and routing passed, the SDC
check was open on the tool row, and the clock check failed:

.. code-block:: text

   fail port_skew/func/ss_100C_1v60/clk_ch: 1.0018 ns (at most 0.5), u_decision.pause_sector[12]$_DFF_PN0_/CLK
     at 4.876, mean 3.875; 32 of 85 port registers over
   fail port_skew/func/tt_025C_1v80/clk_ch: 0.57242 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 252.94 ps (at most 150), u_decision.pause_sector[15]$_DFF_PN0_/CLK; 16 of 6339 pins over

DRC and LVS had not finished. What was not done: no layout of
the fixed flow has met the port-register skew, and the SRAM clock pins need a
driver nearer the pin or a shorter feed to stay under 80 ps at ss. The next
step is to give the pause gate's registers a gate of their own nearer the
tree's mean (a clock gate clone or a join of the pause gate at an earlier net),
which the plan allows, and to place the SRAM pin buffer on the pin's own side
of the macro.
