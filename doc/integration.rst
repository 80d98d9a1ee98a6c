Eastport-WQM integration notes
==============================

``wqm`` is delivered to the drive controller as a hardened block. It is one
flat sky130hd layout with ten SRAM macros, clocked by ``clk_ch`` (80 MHz) and
``pclk`` (40 MHz), with its own clock trees, power grid and scan chains. The
ports and registers are specified in the interface document. This document
gives what the controller's integration needs beyond them, for the layout that
sign-off judges, which is that of the second ECO round (``make eco2``).

Figures below name the run that made them. The pin tables come from the
final database of run full-1.1h (``scripts/pin_table.py``), whose views are the
committed ones. The other figures are still those of run release-1.0.2, the
release run that the README describes, until release 1.1 is built: the clock
and port-slack figures from ``make check-views`` on its views and sign-off
extraction, the clock-tree paths from its timing models, the scan chains from
its chain report, and the drop from its ``signoff`` run.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final database,
with sign-off's own extraction of each corner (``make final-parasitics``).
Each timing model is written in a session with only its own corner loaded.
The abstract and the two timing models are also committed in ``views/``, and
sign-off's rebuilt check requires them to equal the ones just built. The GDS,
netlists and SPEF are not committed.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - committed
   * - ``wqm.gds``
     - layout with the SRAM macros and metal fill
     - no
   * - ``wqm.lef``
     - abstract, pins and obstructions
     - ``views/wqm.lef``
   * - ``wqm_ss_100C_1v60.lib``
     - timing model at ss, 1.60 V, 100 C
     - ``views/wqm_ss_100C_1v60.lib``
   * - ``wqm_ff_n40C_1v95.lib``
     - timing model at ff, 1.95 V, -40 C
     - ``views/wqm_ff_n40C_1v95.lib``
   * - ``wqm.v``, ``wqm_power.v``
     - final netlist, without and with supply pins
     - no
   * - ``wqm_ss_100C_1v60.spef``, ``wqm_ff_n40C_1v95.spef``
     - sign-off's extraction of the final layout at each corner
     - no
   * - ``wqm_func.sdc``, ``wqm_shift.sdc``
     - the block's constraints in modes ``func`` and ``shift``
     - no
   * - ``wqm_pins.rst``
     - the pin tables of this document
     - in this document

The first line of each committed view says that it is generated, by which
target, and from which run or commit. The committed copies name commit b6fe269,
the last commit that changed the design or its flow, and come from run
full-1.1h. Release 1.0.2 (commit 461322a) holds those of commit 8077f6a, which
its release run built byte for byte. Releases 1.0 (commit 5f1bd28, with commit 0183440's views) and 1.0.1
(commit debaf80, with commit 99d50fd's) hold models that carry the budgets'
``buf_2`` inside their input arcs (below), and are replaced by 1.0.2. The views are
replaced from a later run as follows.

.. code-block:: sh

   make views VIEWS_SOURCE="run NAME"
   cp build/views/wqm.lef build/views/wqm_ss_100C_1v60.lib build/views/wqm_ff_n40C_1v95.lib views/
   openroad -python -exit scripts/pin_table.py --odb build/flow/results/sky130hd/wqm/eco2/6_final.odb \
       --source "run NAME" --doc doc/integration.rst
   make check-views

The block's SDC files take the port budgets from ``/opt/signoff/sdc.tcl``,
which the sign-off command installs.

Outline and pins
----------------

The abstract has the size of the die and obstructs met1 to met5 over all of
it, so no signal of the controller is routed over the block. Signal pins are
met3 on the west edge and met2 on the north and south edges. The east edge
carries only the supply straps. The tables below are written by
``scripts/pin_table.py`` from the final database, and ``make check-views``
holds the abstract to them.

.. pin tables begin
.. written by scripts/pin_table.py from the eco2 layout, commit b6fe269

The die is 2,683.18 um wide and 1,797.92 um high. Positions are the pin centres
along the edge, measured from the south-west corner of the die, x on the north and south edges
and y on the west and east edges. A bus lists its bits from bit 0 up.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - port
     - direction
     - layer
     - position (um)
   * - ``adc_sample1[7:0]``
     - input
     - met3
     - 862.58, 869.38, 892.5, 882.98, 884.34, 895.22, 859.86, 870.74
   * - ``adc_sample0[7:0]``
     - input
     - met3
     - 863.94, 872.1, 891.14, 881.62, 885.7, 893.86, 861.22, 868.02
   * - ``rst_ch_n``
     - input
     - met3
     - 910.18
   * - ``clk_ch``
     - input
     - met3
     - 1278.74

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - port
     - direction
     - layer
     - position (um)
   * - ``rec_bits[1:0]``
     - input
     - met2
     - 150.19, 149.27
   * - ``rec_valid``
     - input
     - met2
     - 152.95
   * - ``rec_sector[31:0]``
     - input
     - met2
     - 534.75, 535.67, 551.31, 542.11, 540.27, 528.31, 549.47, 532.91, 545.79, 548.55, 547.63, 558.67, 553.15, 546.71, 538.43, 550.39, 539.35, 557.75, 537.51, 508.07, 541.19, 544.87, 554.07, 555.91, 543.95, 552.23, 556.83, 505.31, 506.23, 543.03, 507.15, 554.99
   * - ``rec_sync``
     - input
     - met2
     - 536.59
   * - ``pause_sector[31:0]``
     - output
     - met2
     - 2113.47, 2120.83, 2118.99, 2122.67, 2123.59, 2124.51, 2125.43, 2126.35, 2127.27, 2128.19, 2099.67, 2109.79, 2114.39, 2100.59, 2110.71, 2102.43, 2107.95, 2108.87, 2112.55, 2115.31, 2118.07, 2104.27, 2119.91, 2117.15, 2116.23, 2103.35, 2111.63, 2106.11, 2107.03, 2101.51, 2129.11, 2121.75
   * - ``pause_req``
     - output
     - met2
     - 2105.19

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - port
     - direction
     - layer
     - position (um)
   * - ``scan_in[7:0]``
     - input
     - met2
     - 10.35, 11.27, 12.19, 13.11, 14.03, 14.95, 15.87, 16.79
   * - ``scan_en``
     - input
     - met2
     - 194.35
   * - ``scan_out[7:0]``
     - output
     - met2
     - 872.39, 865.95, 873.31, 849.39, 845.71, 895.39, 863.19, 898.15
   * - ``apb_pwdata[31:0]``
     - input
     - met2
     - 1490.63, 1483.27, 1468.55, 1487.87, 1385.75, 1364.59, 1293.75, 1499.83, 1045.35, 1329.63, 1102.39, 1051.79, 1049.95, 1050.87, 1092.27, 1500.75, 1040.75, 1044.43, 1104.23, 1047.19, 1039.83, 1042.59, 1098.71, 1048.11, 1043.51, 1485.11, 1502.59, 1505.35, 1046.27, 1049.03, 1074.79, 1041.67
   * - ``apb_paddr[12:0]``
     - input
     - met2
     - 1052.71, 1053.63, 1353.55, 1327.79, 1335.15, 1351.71, 1369.19, 1354.47, 1350.79, 1336.07, 1471.31, 1466.71, 1266.15
   * - ``apb_penable``
     - input
     - met2
     - 1054.55
   * - ``apb_pwrite``
     - input
     - met2
     - 1250.51
   * - ``apb_prdata[31:0]``
     - output
     - met2
     - 1473.15, 1463.03, 1472.23, 1467.63, 1439.11, 1435.43, 1459.35, 1441.87, 1407.83, 1406.91, 1409.67, 1413.35, 1506.27, 1503.51, 1442.79, 1501.67, 1411.51, 1504.43, 1422.55, 1412.43, 1428.99, 1474.99, 1474.07, 1486.03, 1470.39, 1462.11, 1450.15, 1451.99, 1454.75, 1455.67, 1475.91, 1457.51
   * - ``apb_pslverr``
     - output
     - met2
     - 1469.47
   * - ``presetn``
     - input
     - met2
     - 1476.83
   * - ``apb_pready``
     - output
     - met2
     - 1480.51
   * - ``apb_psel``
     - input
     - met2
     - 1481.43
   * - ``scan_mode``
     - input
     - met2
     - 1484.19
   * - ``pclk``
     - input
     - met2
     - 1489.71

Supplies
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 12 24 12

   * - net
     - layer
     - straps
     - width (um)
     - centres y (um)
     - pitch (um)
   * - ``VDD``
     - met5
     - 65
     - 1.6
     - 38.08 to 1778.88
     - 27.2
   * - ``VSS``
     - met5
     - 65
     - 1.6
     - 24.48 to 1765.28
     - 27.2

.. pin tables end

Power
-----

The supplies are ``VDD`` and ``VSS``, to which the SRAMs' ``vccd1`` and
``vssd1`` are joined. The block's grid ends in horizontal met5 straps that run
from the west to the east die edge. The controller's grid must join every strap
at both ends. These strap ends are the feed points of the block's static
IR-drop check (the sources under ``[power]`` in the sign-off configuration,
130 for each rail), so the block's figure covers the drop from the strap ends
to every cell and macro.

Static IR drop adds up across the levels. Of the specification's 3% per rail,
the block takes 1% (18 mV at 1.8 V), which leaves 2% (36 mV) for the
controller's grid up to the strap ends. Run release-1.0.2 measured 0.531% (9.56 mV) on
``VDD`` and 0.511% (9.19 mV) on ``VSS``, both at a histogram macro. These are
estimates, because they rest on the SRAM power that the sign-off configuration
assumes (10 mW a histogram macro and 5 mW a delay-line macro).

Clocks and timing models
------------------------

``clk_ch`` enters on the west edge and ``pclk`` on the south edge. Each drives
the block's own tree. The insertion delays below are taken from an ideal edge
at the clock pin, as in the timing models, which carry them as their clock
tree paths. The ``clk_ch`` tree also clocks the twenty SRAM clock pins, whose
typical view makes its range an estimate.

.. list-table:: Clock arrival, release-1.0.2 layout, no OCV
   :header-rows: 1

   * - clock
     - corner
     - insertion, earliest to latest clock pin (ns)
     - mean at the port registers (ns)
     - at the budgets' reference register (ns)
   * - ``clk_ch``
     - ss
     - 4.027 to 5.435
     - 4.859
     - 4.859
   * - ``pclk``
     - ss
     - 2.607 to 3.370
     - 2.748
     - 2.697
   * - ``clk_ch``
     - ff
     - 1.505 to 2.041
     - 1.805
     - 1.805
   * - ``pclk``
     - ff
     - 0.940 to 1.245
     - 1.002
     - 0.973

The insertion range is the rising edge's ``min_clock_tree_path`` and
``max_clock_tree_path`` of the timing models. The mean and the reference
register are printed by ``make check-views``.

The port budgets count from the mean clock arrival at the block's port
registers. The block's SDC applies them from the port register whose arrival
lies nearest the mean (the reference register above). Every input is taken as
driven by ``sky130_fd_sc_hd__buf_2`` and every output as loaded by 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay (ns)
     - edge
   * - ``adc_sample0``, ``adc_sample1``
     - ``clk_ch``
     - input 6.25
     - west
   * - ``rec_*``
     - ``clk_ch``
     - input 4.4
     - north
   * - ``pause_*``
     - ``clk_ch``
     - output 5.6
     - north
   * - ``apb_*``
     - ``pclk``
     - input and output 12.5
     - south
   * - ``scan_*``
     - ``clk_ch`` in ``shift`` (50 ns)
     - input and output 20
     - south

The timing models are written by OpenROAD's ``write_timing_model`` from the
final netlist with sign-off's extraction, under the block's constraints of
mode ``func``. They contain:

* setup and hold of every input against its clock, as scalar values that
  start at the pin and hold the block's own wire and gates behind it, taken
  at the slew that the budgets' ``buf_2`` gives at that pin (median 60 ps at
  ss; up to 0.2 ns on the pins with the longest wire to their first gate,
  and 0.41 ns on ``scan_in[3]``),
* clock-to-output of every output, as a table over its load from the pin,
* the earliest and latest insertion of each clock tree,
* the input capacitance of every pin.

They leave out the controller's clock driver and the on-chip variation
(OCV). ``write_timing_model`` sets the SDC's derates aside, so the arcs are
nominal delays of the corner. ``VDD`` and ``VSS`` appear in them as inputs
without arcs. The reset ports have no budget, since each reset is released
through a synchronizer inside the block.

The controller times the block as follows.

* Its clocks are propagated. With an ideal clock, OpenSTA takes the clock pin
  as the registers' clock and subtracts the model's clock tree path from
  every check.
* It times its own driver into each input pin, into the pin's capacitance in
  the model, since the models carry no driver. The arcs are scalar, so a
  driver whose slew at the pin is well above that of a ``buf_2`` needs the
  extra delay of the first gate behind the pin as margin.
* It keeps the OCV reserve below in every path through the block's pins, on
  top of its own derates.

.. list-table:: OCV reserve
   :header-rows: 1

   * - corner
     - inputs (ns)
     - outputs (ns)
     - largest cost at a port, release-1.0.2 (ns)
   * - ss, 1.60 V, 100 C
     - 0.7
     - 0.15
     - 0.623 (``rec_*``), 0.120 (``apb_*``)
   * - ff, 1.95 V, -40 C
     - 0.25
     - 0.05
     - 0.227 (``rec_*``), 0.042 (``apb_*``)

The cost is the difference between the block's flat slack without and with
its 5% OCV. At the inputs it comes mostly from the clock tree, since the
budget counts from a register's late arrival while the capturing register is
taken early.

``make check-views`` instances each model in a test top, drives its data
inputs with the budgets' ``buf_2`` as the controller drives them with its own
driver, applies the budgets from the reference register's arrival, and
compares the setup and hold slack of every port with flat timing of the
views' netlist and SPEF under the block's SDC without its clock driver. Both
sides run in OpenSTA on the same extraction, so the differences expected are
the interpolation of the output tables and the driver's delay into the
model's pin capacitance against the extracted net. The two must agree within
20 ps at every port. That is about four times the largest difference in
run release-1.0.2 (4.8 ps), and well below the faults that the check is
there to catch. The models of releases 1.0 and 1.0.1 carried the ``buf_2``
inside their input arcs, so a controller that times its own driver counted
a driver twice, which made input hold look better than flat timing by up to
152 ps at ss and 42 ps at ff; the check fails on them. On the release-2 layout, a driver or
load counted twice, a budget taken from the mean arrival instead of the
reference register, and a dropped or scaled arc each moved some port by
60 ps or more. The check also requires that a model's slack less the OCV
reserve is never above the flat slack with OCV. It fails on a copy of the
slow model with the setup arc of ``rec_valid`` dropped, on one with the
clock-to-output arc of ``pause_req`` scaled by 1.2, and on an abstract with one
pin moved to another edge.

.. list-table:: Worst port slack in mode func, release-1.0.2 layout (ns)
   :header-rows: 1

   * - ports
     - corner
     - setup, model
     - setup, flat with OCV
     - hold, model
     - hold, flat with OCV
     - model against flat without OCV (ps)
   * - ``adc_*``
     - ss
     - 2.890
     - 2.309
     - 1.976
     - 1.408
     - 1.2
   * - ``rec_*``
     - ss
     - 3.933
     - 3.320
     - 2.133
     - 1.576
     - 3.9
   * - ``apb_*`` inputs
     - ss
     - 6.691
     - 6.323
     - 1.996
     - 1.634
     - 4.8
   * - ``apb_*`` outputs
     - ss
     - 9.344
     - 9.224
     - 1.112
     - 1.054
     - 0.7
   * - ``pause_*``
     - ss
     - 4.564
     - 4.466
     - 1.376
     - 1.306
     - 2.9
   * - ``adc_*``
     - ff
     - 4.918
     - 4.703
     - 0.665
     - 0.457
     - 0.6
   * - ``rec_*``
     - ff
     - 6.552
     - 6.329
     - 0.680
     - 0.471
     - 1.7
   * - ``apb_*`` inputs
     - ff
     - 9.986
     - 9.855
     - 0.645
     - 0.515
     - 2.0
   * - ``apb_*`` outputs
     - ff
     - 10.905
     - 10.863
     - 0.369
     - 0.348
     - 0.7
   * - ``pause_*``
     - ff
     - 5.828
     - 5.793
     - 0.428
     - 0.405
     - 1.4

No port path passes through an SRAM, since every port is registered at its
edge, so these figures rest on the kit's slow and fast cell views alone.

Resets and modes
----------------

``clk_ch`` and ``pclk`` are asynchronous. Each reset (``rst_ch_n`` for
``clk_ch``, ``presetn`` for ``pclk``) asserts asynchronously and is released
inside the block through a two-stage synchronizer, so both may come straight
from the controller's reset logic. Either reset may be asserted alone. What the
block does then is given in the specification (Clocks, resets and modes), and
the minimum low time of ``rst_ch_n`` and the outcome of APB transfers near
either reset in the interface document (Reset behaviour).

The mode changes in this order:

#. Assert ``rst_ch_n`` and ``presetn``.
#. Change ``scan_mode`` while both are asserted.
#. Release the resets. In mode ``shift`` the synchronizers are bypassed, so
   each reset port acts on its flip-flops directly.

Test
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, that
shift on ``clk_ch`` at 20 MHz with ``scan_mode`` and ``scan_en`` high. In
``scan_mode`` the test clock mux puts the ``pclk`` flip-flops on ``clk_ch``,
and the clock gates open while ``scan_en`` is high.

.. list-table:: Scan chains, release-1.0.2 layout
   :header-rows: 1

   * - chains
     - flip-flops each
     - note
   * - 0, 1, 2, 4, 5, 6
     - 792
     -
   * - 3
     - 793
     - holds the 87 ``pclk`` flip-flops in its middle, behind the lockup latch
       ``scan_lockup_3``, because they clock later than the ``clk_ch`` ones
   * - 7
     - 793
     -

The tester drives every input and strobes every output on the ``clk_ch`` grid
with 20 ns of external delay in mode ``shift``.

Memories
--------

The histogram buffers use eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` and the
delay line two ``sky130_sram_1kbyte_1rw1r_8x1024_8`` from the kit. The
withdrawn ``sky130_sram_2kbyte_1rw1r_32x512_8`` is removed from the memory
list at build time, and a check fails on any netlist that instantiates it.
The macros have a typical timing view only, which the slow and fast corners
also use with a 10% derate on the macros' arcs. The view's tables stop at
0.04 ns of input and clock slew. The flow and constraints after release 1.0.2
also derate the SRAM setup checks by 10%, hold every SRAM input to 0.08 ns at
ss, and give every SRAM clock pin 0.085 ns more setup and hold uncertainty than
``clk_ch`` for the edges beyond the tables (specification, SRAM inputs); the
views of release 1.0.2 predate that. Every figure that passes through a macro
(its internal paths, its clock pins and its power) is therefore an estimate.

Input rules
-----------

The controller must keep the input rules of the interface document
(Eastport-WQM interface, input rules). That section also gives the outcome of
each input that breaks one. The block detects every break that it can see,
records it in ``ERROR``, and leaves the affected sectors not evaluated.
