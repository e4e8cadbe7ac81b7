Top, first whole sign-off run
=============================

The top of run 06, finished by the stage of commit bbe1621 (final database,
GDS with the four lanes merged, parasitics), was judged by a whole sign-off
run, ``signoff run signoff/lzd_top.toml -j 12`` (76 minutes), on the RTL frozen at commit
88bd598. The lane's own run (record 05) stood beside it under
``build/signoff/lzd_lane``.

.. code-block:: text

   PASS  lock, size, structure, design, bench, equiv, coverage, crossings, rtl
   FAIL  gatesim      0 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs, placement, power, grid, parasitics, macros
   FAIL  electrical   7 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions, clocks, constrained, sdc (21 of 21, both modes)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 20.134 % (at most 1.5), 141 mV at u_lane1 (200.178, 418.708)
           fail drop/VSS: 17.328 % (at most 1.5), 121 mV at u_lane3 (200.178, 83.604)
   PASS  routing, drc (3 of 3), levels, goals
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL lzd_top (not signed off): 26 passed; failed: gatesim, ir, electrical, record

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack
     - Hold slack
   * - func SS
     - +45.0 ps
     - +31.4 ps
   * - func TT
     - +180.6 ps
     - +18.9 ps
   * - func FF
     - +256.4 ps
     - +8.6 ps
   * - shift SS
     - +3.90 ns
     - +31.4 ps

The lanes are timed by their views here. The worst setup path at SS runs
from ``out_ready`` (450 ps outside) to the enable of the packer's skid-stage
clock gate, and the next from a lane's input FIFO valid flag to its full
flag (+63.2 ps).

Three checks miss. Gate-level simulation fails every run from the all-ones
start and the third random start, always on the same line:

.. code-block:: text

   %Error: lzd_out_queue.sv:206: Assertion failed in
     lzd_top_tb.dut.u_u_lane1.u_out_queue.push_has_room

The lanes are simulated as RTL inside the top, and their assertions are
disabled only by the lane's own synchronous reset, which reaches the lanes
through the top's synchronizer and two tree stages and the lane's root and
leaf. In those first cycles the queue holds its random start state, so the
assertion fires before any reset has acted. At the lane's own level the bench
drives the lane's reset pin directly and the same runs pass. The fix is a
first-reset qualifier on the lane's assertions; it changes the frozen RTL, so
it waits for the next run of both levels.

The slew check finds 16 repeater inputs over the limit at every corner:

.. code-block:: text

   fail slew/func/SS: 16 pins over; worst load_slew76748/A 0.4465 ns (at most 0.32)

They sit at the far end of west-to-east nets that cross the lane column
through the 10 um channels, where no buffer can stand. The flow's own
extraction put them just inside the limit (the thin margin run 06 noted), and
sign-off's extraction puts them 40% over. The next step is an ECO stage on
the routed top that buffers these nets in the north strip or lifts them to M7.

The static drop misses by more than ten times. Sign-off feeds each rail over
its four M9 stripes, since the configuration names no bump sites yet, and the
worst points lie at the lanes' centers, which the top reaches only through its
M7 straps onto the lanes' M6 pins. The cause is not yet analysed; the top's
grid and the bump sites as sign-off sources are the next work.


The record check fails because ``runs/signoff.csv`` has no row of the top:
this run was not made with ``--record``.
