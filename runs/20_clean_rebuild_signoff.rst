Clean rebuild and whole sign-off of both levels
===============================================

This is the closing run of the work since record 13: ``make signoff`` in a
fresh clone with an empty build folder, which builds the kit copy,
synthesizes and lays out both levels with their views, runs the whole sign-off of each with
``--record``, and then the project's own checks. The lane carries both
parser changes of record 14 and its chains are stitched by clock net
(record 17). Both levels end in SIGNOFF PASS.

How the run went
----------------

The run was started three times in the same clone and build folder, and
the build folder was empty at the first start. The layout stages were built
once, since each stage is redone only when the content of its inputs
changes, and no commit in between touched an input of synthesis or layout.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Start
     - Commit
     - What it did, and why it was stopped
   * - 19:12
     - 041312d
     - Kit copy, lane synthesis and layout with views, top synthesis and
       the top's stages up to scan swap. Stopped because the sign-off runs
       had no ``--record``: the record check would have judged the rebuilt
       lane against the figures of record 14 and failed on its cell count,
       which would have stopped ``make`` before the top.
   * - 19:20
     - 9903fb6
     - The Makefile's whole runs now record. The top's stages from global
       placement on, and the start of the lane's sign-off. Stopped because a
       CI trial at 041312d showed the lane's mutant check at 25 of 30, under
       its bar of 26: the parser's new lookups brought three survivors. The
       review cases of record 21 caught one of them.
   * - 19:47
     - 6478f7b
     - Both whole sign-off runs and the own checks. ``make -n signoff``
       showed no layout stage to redo.

Commits after 6478f7b change tests, documents and records only. The lane
bench's ``tokens`` run gained the streams of record 15 that catch the two
remaining parser survivors (commit c9a3b48), so the lane's mutant count is
26 of 30 in this run and 28 of 30 on the bench as committed (record 15).

Results
-------

The last start ran ``make signoff`` for 2 hours 14 minutes (19:47 to
22:01), 35 minutes for the lane's sign-off and 96 for the top's, both at 8
threads.

.. code-block:: text

   SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lzd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane
     - Top
   * - Setup at SS, TT, FF
     - +28.2, +144.8, +206.9 ps
     - +31.7, +194.1, +265.4 ps
   * - Hold at SS, FF
     - +54.3, +22.3 ps
     - +27.8, +7.7 ps
   * - Static drop, VDD and VSS
     - 0.65%, 0.58% (at most 1.0%)
     - 1.09%, 1.07% (at most 1.5%)
   * - Worst slew
     - 0.239 ns
     - 0.119 ns (limit 0.32 ns)
   * - Clock latency and skew at SS
     - 271 ps, 14 ps
     - 654 ps, 51 ps
   * - Port register skew at SS
     - 5.5 ps
     - 20.5 ps
   * - Cells, synthesized and routed
     - 33,320 and 40,415
     - 28,479 and 62,674
   * - Workload power (TT)
     - 155.2 mW
     - 735.7 mW
   * - Coverage, lines and branches
     - 99.4%, 99.3%
     - 99.6%, 98.3%
   * - Mutants, all and control
     - 26 of 30, 20 of 20
     - 27 of 30, 17 of 20
   * - Bench figures
     - latency 9, conflict 11, literal 16.0, copy 16.0, short tokens 1.60 and 8.00 bytes
     - engine 64.0

Against record 13 the lane gained 12.8 ps of setup and 5.5 ps of hold at FF,
after both parser changes and the stitching by clock net, and the top gained
11.5 ps of setup and lost 1.7 ps of hold at FF. The top's worst hold path is
a scan link between two clock gates of the packer, the class that record 17
removed in the lane. The top's draw holds three new control survivors in
lane modules (``u_lane3.u_out_asm.merged``, ``u_lane3.u_parser.tail_complete``,
``u_lane2.u_parser.command_distance``); no test answers them yet.

Own checks
----------

``make signoff`` ends with the project's own checks, which gave 8 passed
and 1 failed, so the command itself exited with status 2:

.. code-block:: text

   scan_shift lzd_lane: PASS 4 chains of 1161 to 1162 flops shifted at 100 MHz
   scan_shift lzd_top: PASS 32 chains of 679 to 1164 flops shifted at 100 MHz
   xcheck lzd_top: PASS 3 seeds of 3000 cycles, control outputs known from reset on (524 beats in (60 LZ4 and 39 Snappy streams), ...)
   slvt_share lzd_lane: PASS 13.22% SLVT (at most 32%), 5344 of 40415 standard cells
   slvt_share lzd_top: PASS 7.66% SLVT (at most 32%), 4801 of 62674 standard cells
   ir_drop_sum: PASS lane + top per rail (at most 2.5%): VDD 0.655 + 1.090 = 1.745%, VSS 0.575 + 1.073 = 1.649%
   flat_timing lzd_top: PASS ... setup func SS 0.023 ns (-0.009), hold func FF 0.006 ns (-0.001), ...
   lane run chain_latency: FAIL, worst match latency 11 cycles (at most 9)

The chain-latency miss is the token-chaining review's C4 and stands in
``signoff/pending``. The lane's floorplan check, which CI runs, gives 56.1%
utilization at floorplan against the band of 50% to 56% around the
specification's 53%, and stands there too.

Not run or not met
------------------

- The top's function checks of CI were not repeated on the last commit: a
  trial at 6478f7b was stopped to keep memory for this run. The whole
  sign-off of the top ran the same bench, mutants and coverage on the same
  files and passed. A clean clone of 6478f7b passed every other CI step in
  18 minutes at 4 threads (13 passed, 1 open), and one of 041312d passed the
  top's function checks in 21 minutes. CI at its own thread counts has not
  been timed.
- The release's own clean rebuild and ``signoff run --release`` were not
  run.
- The top still stitches its chains by location (record 17).
