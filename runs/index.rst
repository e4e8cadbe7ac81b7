Runs
====

One row for each run that decided something; the records beside this file
give the paths, the diagnosis and the fix. Timing is at SS with 5% OCV and
the stated uncertainty; hold is at the worse of SS and FF. ``signoff.csv`` is
written by the sign-off command's ``--record``: the ECO 1 levels' rows from
the recording runs of record 23's first try, release 1.0's levels' rows
from its second try, equal to record 22's, the ECO 2 levels' rows from
record 24 and the ECO 3 levels' rows from record 25, which record 26's
rebuild wrote again unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01
     - lane
     - placement
     - +41.9 ps
     - 0
     - +35.1 ps
     - 0 (trial)
     - not run
     - 55% utilization
   * - 02
     - lane
     - placement
     - -26.6 ps
     - -3.35 ns
     - not read
     - not run
     - not run
     - not read
   * - 03
     - top
     - global route
     - -424 ps (-540.5 ps placed)
     - -5.42 ns placed
     - -31 ps
     - not read
     - not run
     - 41,244 cells placed
   * - 04
     - lane
     - synthesis
     - +1 ps estimate at 2 tokens
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,573 cells
   * - 05
     - lane
     - sign-off
     - +42.0 ps
     - 0
     - +19.1 ps (FF)
     - 0
     - 0 beyond stock
     - 27,795 um2, 58%
   * - 06
     - top
     - detailed route
     - +55.1 ps (flow)
     - 0
     - +8.7 ps (FF, flow)
     - 0
     - 0 router violations
     - 210,270 um2, 78%
   * - 07
     - top
     - sign-off
     - +45.0 ps
     - 0
     - +8.6 ps (FF)
     - 0
     - 0 beyond stock
     - 210,270 um2, 78%
   * - 08
     - top
     - detailed route, new upper grid
     - +61.7 ps (flow)
     - 0
     - +6.7 ps (FF, flow)
     - 0
     - 0 router violations
     - 210,515 um2, 79%
   * - 09
     - lane
     - sign-off after the reset qualifier
     - +42.0 ps
     - 0
     - +19.1 ps (FF)
     - 0
     - 0 beyond stock
     - 27,795 um2, 58%
   * - 10
     - top
     - sign-off
     - +61.7 ps
     - 0
     - +6.4 ps (FF)
     - 0
     - 0 beyond stock
     - 210,515 um2, 79%
   * - 11
     - top
     - sign-off, FIFO straps and 24 um pads
     - +56.9 ps
     - 0
     - +5.0 ps (FF)
     - 0
     - 0 beyond stock
     - 62,564 placed cells
   * - 12
     - top
     - sign-off, OPEN (slew pending)
     - +56.9 ps
     - 0
     - +5.0 ps (FF)
     - 0
     - 0 beyond stock
     - 62,564 placed cells
   * - 13
     - lane
     - sign-off, 17-bit window
     - +15.4 ps
     - 0
     - +16.8 ps (FF)
     - 0
     - 0 beyond stock
     - 38,932 placed cells
   * - 13
     - top
     - sign-off, relays, PASS
     - +20.2 ps
     - 0
     - +9.4 ps (FF)
     - 0
     - 0 beyond stock
     - 64,641 placed cells
   * - 14
     - lane
     - sign-off, latency fixes, OPEN (latency goal pending)
     - +37.3 ps
     - 0
     - +21.0 ps (FF)
     - 0
     - 0 beyond stock
     - 39,762 placed cells
   * - 14
     - lane
     - slack, main at f745861 (chains by clock net)
     - +48.3 ps
     - 0
     - +22.1 ps (FF)
     - 0
     - 0 router violations
     - 27,832 um2, 58%
   * - 14
     - lane
     - slack, whole length field with the token (kept)
     - +28.2 ps
     - 0
     - +22.3 ps (FF)
     - 0
     - 0 router violations
     - 28,017 um2, 58%
   * - 15
     - lane and top
     - mutant survivors: bench and mutant runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 16
     - both
     - CI with the top's mutants, four-state check with both formats
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 17
     - lane
     - slack and electrical, chains by clock net
     - +25.9 ps
     - 0
     - +20.6 ps (FF)
     - 0
     - 0 router violations
     - 37,561 placed cells
   * - 17
     - top
     - slack and electrical, chains by clock net, lanes of record 13
     - +18.5 ps
     - 0
     - +8.9 ps (FF)
     - 0
     - 0 router violations
     - 60,003 placed cells
   * - 19
     - lane
     - bench, short tokens and chaining review (C4 open)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 20
     - lane
     - clean rebuild, whole sign-off, PASS
     - +28.2 ps
     - 0
     - +22.3 ps (FF)
     - 0
     - 0 beyond stock
     - 40,415 placed cells
   * - 20
     - top
     - clean rebuild, whole sign-off, PASS
     - +31.7 ps
     - 0
     - +7.7 ps (FF)
     - 0
     - 0 beyond stock
     - 62,674 placed cells
   * - 21
     - both
     - bench, cases of the latency changes review (L1 open as C4, L2 open)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 22
     - lane
     - release build, make signoff and release run
     - +28.2 ps
     - 0
     - +22.3 ps (FF)
     - 0
     - 0 beyond stock
     - 40,415 placed cells
   * - 22
     - top
     - release build, make signoff and release run
     - +31.7 ps
     - 0
     - +7.7 ps (FF)
     - 0
     - 0 beyond stock
     - 62,674 placed cells
   * - 23
     - lane ECO 1
     - release 1.1, layout ECO on the released lane, whole sign-off and release run
     - +27.7 ps
     - 0
     - +22.3 ps (FF)
     - 0
     - 0 beyond stock
     - 40,422 placed cells
   * - 23
     - top ECO 1
     - release 1.1, released top with the ECO lane, whole sign-off
     - +31.7 ps
     - 0
     - +7.7 ps (FF)
     - 0
     - 0 beyond stock
     - 62,674 placed cells
   * - 24
     - lane ECO 2
     - release 1.2, cell-level patch of release 1.1's routed lane (first try)
     - -1,587 ps (placement)
     - not read
     - not read
     - 157% near (80, 72) um
     - 33,546 after the router's first pass
     - 2,104 cells added
   * - 24
     - lane ECO 2
     - release 1.2, lane flow inside release 1.1's floorplan, whole recording sign-off
     - +34.3 ps
     - 0
     - +19.5 ps (FF)
     - 0
     - 0 beyond stock
     - 41,058 placed cells
   * - 24
     - top ECO 2
     - release 1.2, patch of the released routed top, whole recording sign-off
     - +2.4 ps
     - 0
     - +7.7 ps (FF)
     - 0
     - 0 beyond stock
     - 62,691 placed cells
   * - 25
     - lane ECO 3
     - release 1.3, lane flow inside the released floorplan, whole recording sign-off
     - +39.8 ps
     - 0
     - +15.7 ps (FF)
     - 0
     - 0 beyond stock
     - 43,019 placed cells
   * - 25
     - top ECO 3
     - release 1.3, patch of release 1.2's routed top, first whole run stopped on the bench's freed_lane premise
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - 62,695 placed cells
   * - 25
     - top ECO 3
     - release 1.3, patch of release 1.2's routed top, whole recording sign-off
     - +31.7 ps
     - 0
     - +7.7 ps (FF)
     - 0
     - 0 beyond stock
     - 62,695 placed cells
   * - 26
     - lane ECO 3
     - release 1.3 rebuilt by ``make signoff`` from an empty build folder, whole recording sign-off
     - +39.8 ps
     - 0
     - +15.7 ps (FF)
     - 0
     - 0 beyond stock
     - 43,019 placed cells
   * - 26
     - top ECO 3
     - release 1.3 rebuilt by ``make signoff`` from an empty build folder, whole recording sign-off
     - +31.7 ps
     - 0
     - +7.7 ps (FF)
     - 0
     - 0 beyond stock
     - 62,695 placed cells
