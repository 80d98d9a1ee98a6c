Eastport-WQM integration notes
==============================

``wqm`` is delivered as a hardened block for the drive controller. This
document gives what the controller's integration needs beyond the ports and
registers, which the interface document specifies.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/views``. None of them is committed; each is rebuilt from the
repository by the flow.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``wqm.gds``
     - layout, standard cells and the ten SRAM macros, with metal fill
   * - ``wqm.lef``
     - abstract with pins and obstructions on met1 to met5
   * - ``wqm_slow.lib``, ``wqm_fast.lib``
     - timing models at ss, 1.60 V, 100 C and ff, 1.95 V, -40 C, each written in
       a session with only its own corner loaded
   * - ``wqm.v``, ``wqm_power.v``
     - final netlist, without and with supply pins
   * - ``wqm.spef``
     - parasitics extracted from the final layout
   * - ``wqm_func.sdc``, ``wqm_shift.sdc``
     - the block's constraints in modes ``func`` and ``shift``

The timing models count no driver on ``clk_ch`` and ``pclk`` and no source
latency, so the controller's clock tree times its own buffers. The insertion
delay of the block's own tree is inside the arcs. The SRAMs have a typical
timing view only, so every figure that passes through them, the timing
models included, is an estimate.

Placement and power
-------------------

The block is a rectangle of 2,683.64 x 1,797.92 um (die) with the ports on
the edges that the interface document gives. The supplies are ``VDD`` and
``VSS`` (the SRAMs' ``vccd1`` and ``vssd1`` are joined to them). The block's
grid ends in horizontal met5 straps at a 27.2 um pitch that reach the east and
west die edges, and the controller's grid must join every one of those strap
ends. Those are the feed points of the block's static IR-drop check, so the
3% limit per rail covers the drop from the strap ends to every cell; the
controller's own grid must keep its drop up to the strap ends within the
share that the chip's budget leaves. Signals of the block use met1 to met4.
The controller may route over the block on met5 only between the straps.

Clocks and resets
-----------------

``clk_ch`` (80 MHz) and ``pclk`` (40 MHz) are asynchronous. Both resets
assert asynchronously and are released inside the block, so they may be
driven straight from the controller's reset logic. ``scan_mode`` may change
only while both resets are asserted.

The port budgets that the block was closed against are the controller's side
of the timing contract. They count from the mean clock arrival at the
block's port registers.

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

Every input is taken as driven by ``sky130_fd_sc_hd__buf_2`` and every output
as loaded by 20 fF.

Test
----

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``, each
792 or 793 flip-flops long, shifted on ``clk_ch`` with ``scan_mode`` and
``scan_en`` high. In ``scan_mode`` the ``pclk`` flip-flops run on ``clk_ch``
through the test clock mux, sit in the middle of chain 3 behind a lockup
latch, and the reset synchronizers are bypassed, so ``rst_ch_n`` and
``presetn`` act on the flip-flops directly. The clock gates open while
``scan_en`` is high.

Memories
--------

The histogram buffers use eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` and the
delay line two ``sky130_sram_1kbyte_1rw1r_8x1024_8`` from the kit. The
withdrawn ``sky130_sram_2kbyte_1rw1r_32x512_8`` is removed from the memory
list at build time, and a check fails on any netlist that instantiates it.
