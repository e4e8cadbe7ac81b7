Top, first placement
====================

The first top placement used the lane's own views and a top netlist of the
first top RTL (before commit 8a1c496). Setup missed badly.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
   * - Placement
     - -540.5 ps
     - -5.42 ns
     - +31.7 ps
   * - Clock tree
     - -590 ps
     - -10.1 ns
     - +14.6 ps
   * - Global route (estimate)
     - -424 ps
     - n/a
     - -31 ps

Placed cells were 41,244 (13.4k buffers for long wires and slew, 1,235 port
buffers), against 25,887 at synthesis. The failing endpoints:

.. code-block:: text

   u_lane3/scan_out[*] -> scan_out[*]            4   -540.5 ps
   u_lane2/scan_out[*] -> scan_out[*]            4   -279.3 ps
   scan_in[*] -> u_lane3/scan_in                 4   -208.6 ps
   g_lane[].u_stats.in_bytes -> u_stat_cdc.held  14  -148.9 ps
   out_ready -> u_packer.beat_last_sent          3    -49.7 ps

Diagnosis: in func mode the scan ports keep 40% of the period outside, and
the lanes' scan pins sat mid-lane up to 530 um from the north pins; the
counter snapshot crossed 600 um in one cycle; ``out_ready`` fed logic before
a flop. Fixes: one staging flop per lane chain at each end in the north strip,
counters moved beside the status crossing with registered increments, and an
output skid stage (commit 8a1c496); the lane's clock, reset and scan pins
moved to its north-west corner, above the westmost pin channel, where the
top's trunk and scan wires come down the west strip.
