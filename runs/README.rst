Runs
====

Each row is a run of the flow that decided something. WNS and TNS are
slow-corner setup on ``clk_ch`` in mode ``func``, hold is the fast-corner
worst hold slack, both in ns. Before routing they rest on estimated
parasitics and on the SRAMs' typical view, so they are estimates.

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
     - 2,351,418, 50%
     - ``place-01.rst``
