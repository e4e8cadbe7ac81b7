Release 1.0: clean rebuild, recorded sign-off and release run
=============================================================

This is the release build. A fresh clone with an empty build folder built
the kit copy, synthesized and laid out both levels with their views, and ran
``make signoff``, which signed off both levels and recorded their figures.
With those figures committed, the sign-off command's ``--release`` run of
each level judged the same build under the release bars, and ``make
handoff`` wrote the hand-off views from it.

What changed since record 20
----------------------------

No input of synthesis or layout changed, so the layouts are those of record
20 and every figure of the layout is the same. The commits since then change
tests, the hand-off and the top's sign-off set-up:

- The lane bench classes every measured token by the interface's contention
  rules, places resets between a flush and its realignment word, and runs
  the latency review's held cases as streams (record 21). The lane's
  ``latency`` run now measures 5,623 lone tokens.
- The top bench's ``gaps`` run sends four paused streams side by side, which
  catch the parser survivors 95 and 100 of the top's draw (record 15).
- The hand-off SPEF is extracted again from each routed DEF as sign-off
  extracts it, the read-back reads the kit's clock gates without their
  clock-arc condition, and shift setup is compared too (record 18).
- The hand-off Liberty of both levels is written on the hand-off SPEF, and
  the top's sign-off now times the lanes by the lane's hand-off views. On
  the build of record 20, the views written on the layout's own extraction
  had the lane's hold checks up to 5.6 ps smaller at FF and 8.6 ps at SS,
  and its clock-to-output up to 7.5 ps and 13.0 ps shorter, than views
  written on the hand-off SPEF (a scratch run of the view script at FF and
  SS on that build, compared arc by arc).
- The flat timing check reads the hand-off SPEF. On the build of record 20
  it then equals the top's own report within 1 ps, where the layout's own
  extraction had given +23 ps setup and +6 ps hold.

How the run went
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Start
     - Commit
     - What it did
   * - 23:40
     - 0477c11
     - Fresh clone, empty build folder, ``make release`` as first written,
       with ``--record --release`` on both sign-off runs. The kit copy, both
       syntheses and both layouts with their views took 19 minutes. The
       lane's sign-off then stopped at once with ``SIGNOFF ERROR: CI and
       releases compare figures with the record; write it in a run of your
       own``. ``make release`` now leaves the recording to ``make signoff``
       (f58d443).
   * - 00:08
     - f58d443
     - ``make signoff SIGNOFF_CORES=12`` in the same clone and build folder.
       The commits in between changed records, the top's survivor record and
       the release target, so no stage of synthesis or layout was redone.
       The lane's sign-off took 22 minutes, the lane's hand-off SPEF and
       views 1 minute, the top's sign-off 88 minutes, and the own checks
       2 minutes.
   * - 02:02
     - b6ea46d
     - ``runs/signoff.csv`` from that run committed. ``signoff run
       --release`` of both levels side by side in the same build, the lane at
       5 cores and the top at 10, each with ``--out`` in a folder of its own
       so that the recorded run's reports stay in place. The top's power
       check takes the lane's power from the recorded run's lane report, which
       is the same build. ``make handoff`` beside them, then ``make
       handoff-read-back``.

Results of make signoff
-----------------------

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
     - 99.6%, 98.5%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - Bench figures
     - latency 9 (5,623 tokens), conflict 11 (724), literal 16.0, copy 16.0,
       short tokens 1.60 and 8.00 bytes
     - engine 64.0

Against record 20 the layout figures are equal, the top's workload power is
735.686 mW for 735.687, and the mutant counts rose by the new streams: the
lane from 26 to 28 of 30 (the ``tokens`` streams of record 15) and the top's
control draw from 17 to 19 of 20. The top's timing is the same with the
lanes timed by their hand-off views.

The own checks gave 8 passed and 1 failed, so ``make signoff`` exited with
status 2:

.. code-block:: text

   scan_shift lzd_lane: PASS 4 chains of 1161 to 1162 flops shifted at 100 MHz
   scan_shift lzd_top: PASS 32 chains of 679 to 1164 flops shifted at 100 MHz
   slvt_share lzd_lane: PASS 13.22% SLVT (at most 32%), 5344 of 40415 standard cells ...
   slvt_share lzd_top: PASS 7.66% SLVT (at most 32%), 4801 of 62674 standard cells ...
   ir_drop_sum: PASS lane + top per rail (at most 2.5%): VDD 0.655 + 1.090 = 1.745%, VSS 0.575 + 1.073 = 1.649%
   flat_timing lzd_top: PASS ... setup func SS 0.032 ns (+0.000), hold func SS 0.027 ns (-0.000), hold func FF 0.008 ns (-0.000), ...
   lane run chain_latency: FAIL, worst match latency 11 cycles (at most 9)

Release run
-----------

Both release runs passed. The record check, which a recording run leaves
out, compared 20 figures of the lane and 18 of the top with the committed
``runs/signoff.csv``, and the lane's seeded fault (the withdrawn SRAM in its
netlist) was caught again:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 3 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lzd_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lzd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each report gives ``"release": true`` and the same slack, drop and mutant
figures as the recorded run: lane setup +28.2 ps, hold +22.3 ps at FF, drop
0.65%, mutants 28 of 30 and 20 of 20; top setup +31.7 ps, hold +7.7 ps at
FF, drop 1.09%, mutants 27 of 30 and 19 of 20. Side by side, the lane's run
took 63 minutes and the top's 103, from 02:02 to 03:45.

Hand-off and read-back
----------------------

``make handoff`` at b6ea46d wrote both levels' views and the manifest
(``Built from commit b6ea46d``). The lane's hand-off SPEF and views had been
written for the top's sign-off in ``make signoff`` and were not redone. The
first ``make handoff-read-back`` was stopped after a minute, at 02:15, because
the two release runs and the read-back left under 8 GB of memory; it was
started again at 02:45 and gave:

.. code-block:: text

   lzd_lane func: worst setup slack +28.0 ps at SS, sign-off +28.2 ps (-0.2 ps apart, at most 5)
   lzd_lane shift: worst hold slack +54.3 ps at SS, sign-off +54.3 ps (+0.0 ps apart, at most 5)
   lzd_top func: worst setup slack +31.7 ps at SS, sign-off +31.7 ps (+0.0 ps apart, at most 5)
   lzd_top shift: worst hold slack +27.7 ps at SS, sign-off +27.8 ps (-0.1 ps apart, at most 5)
   read-back: 108 passed, 0 failed

The three mismatches of record 20's build are gone, as record 18 found on a
copy of that build, so the ``handoff-read-back`` row left
``signoff/pending``. The read-back's seeded faults
(``make handoff-read-back-faults``) were run in record 18 and not again
here.

CI
--

``.ci/run`` in a clean clone of 5314775, with an empty build folder and an
empty home, at its own thread counts, passed in 22 minutes (1,333 s). Its
files equal those of the release commit but for records and the README:

.. code-block:: text

   --- lane-floorplan-check open: utilization at floorplan 56.1% against the specification's 53% ...
   --- all steps took 1333 s
   open, listed in signoff/pending: lane-floorplan-check
   14 passed, 0 failed

Not run or not met
------------------

- The chain-latency check fails (record 21), and the lane's utilization at
  floorplan is 56.1% against 53%. Both stand in ``signoff/pending``.
- The layout pictures in ``doc/images`` are from the build of record 20,
  whose layout stages had the same inputs.
- The release runs were made side by side rather than one after the other,
  and ``make release`` as committed was not run in one piece.
