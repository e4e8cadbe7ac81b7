Lane, routed and signed off
===========================

The lane was rebuilt from the RTL of commit 88bd598 with the stages of commit
cfdfd6b (``make layout-lane``, about 7 minutes on 8 threads) and judged by a
whole sign-off run, ``signoff run signoff/lzd_lane.toml --record``, which took
33 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc, lvs, routing, placement, grid, power, gatesim, coverage, equiv, rtl
   SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack
     - +42.0 ps
     - +149.5 ps
     - +205.8 ps
   * - Hold slack
     - +51.6 ps
     - +33.0 ps
     - +19.1 ps

Clock skew was 10.6 ps, port skew 4.8 ps, clock-pin slew 39.7 ps at TT and
mean insertion 268 ps at SS. Global routing had no overflow and detailed
routing no violation. The routed lane has 38,135 standard cells (3.4% SLVT)
on 58% of the core, and 534 mm of wire. Paths through the history banks are
estimates, because the banks have a typical view only.

Four earlier tree and routing runs decided the stages. With the banks on
copies of the nearest leaf buffer they were clocked 100 to 185 ps late and
took 3,637 hold buffers; with the banks on the register tree their pin slew
reached 112 ps. A separate bank tree on the port's net fixed both. The flow's
own slack first read +84.5 ps setup and -15.2 ps hold where sign-off read
+53.4 and +12.2, because extraction reaches only part of a session with two
corners; the finishing stage now reads the written SPEF back, and the two
agree within a few ps. A hold margin of 25 ps, against 15, took FF hold from
+11 to +19 ps for about 1,900 more buffers.

The three mutant survivors are a spare flag whose loss only delays a flush,
an assembler select that changes no port bit (record 09 corrects an earlier
reading that it changed bytes above ``out_count``), and a chained-token start
condition; none is reachable from the interface as specified.
