Lane, first placement
=====================

The first lane netlist (RTL of the first lane landing, before commit 3815be0)
ran through floorplan, grid, scan swap, global placement, stitching and
placement in about 43 s on 8 threads. It decided that the floorplan of two
bank rows in facing pairs routes and times.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS, ideal clocks
     - +41.9 ps
   * - Hold at SS
     - +35.1 ps
   * - Cells, utilization
     - 28,666, 55%
   * - Trial global route overflow
     - 0

The worst paths started at ``out_ready`` (into ``u_out_queue.fill``) and in
the parser's literal counter. A trial clock tree and detailed route of the
same database finished with no router violation, so the 4.32 um pin
channels route.
