Release 1.3 from one command, and its own equivalence proofs
============================================================

Release 1.3 had been signed off by its stage and sign-off targets run one
by one (record 25), and the project's own equivalence runs of its final
netlists had not been run. This record runs both. It changes no design
file, constraint or stage input.

``make signoff`` from an empty build folder
-------------------------------------------

A first run, in a clean clone of 6ef4b32 with an empty build folder,
stopped after the lanes of releases 1.0, 1.1 and 1.3 were built::

    make: *** No rule to make target 'build/eco2/src/constraints/lzd_top_func.sdc',
    needed by 'build/lzd_top_eco2/layout/stamps/finish.sha'.  Stop.

The ECO 2 and ECO 3 tops list their patched SDC among their stages'
inputs, and nothing said that the patched sources make it. In record 25's
rebuild the patched sources had been made first by their own targets, so
the gap did not show. At 86679cc each of the two SDC files depends on its
patched sources' ready mark, with an empty recipe; the stages' input lists
are unchanged.

The whole command was then run in a clean clone of 86679cc, with a build
folder emptied first, on 15 cores and 47 GB::

    make signoff SIGNOFF_CORES=12 SIGNOFF_LANE_CORES=6

It started at 20:19:31 and ended at 21:45:17 with exit status 0, 86
minutes in all:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - layouts of releases 1.0 to 1.2 and the ECO 3 levels, views
       included, one make job
     - 26 min
     - built
   * - ``signoff run -j 6 signoff/lzd_lane_eco3.toml --record``
     - 22 min
     - SIGNOFF PASS, 28 passed; +39.8 ps setup at SS, +15.7 ps hold at FF
   * - ``signoff run -j 12 signoff/lzd_top_eco3.toml
       -D lane=build/lzd_lane_eco3 --record``
     - 37 min
     - SIGNOFF PASS, 29 passed; +31.7 ps setup at SS, +7.7 ps hold at FF
   * - ``own-checks-eco3``
     - 2 min
     - 12 passed, 0 failed

Each level has one check fewer than in record 25: the clone stood outside
the project's working copy, where sign-off finds no locked folder, and it
gave ``lock`` as not applicable ("there is no ../shared/lock, so nothing
was compared") at both levels. Record 25's runs, in the working copy,
passed it. Every other check passed. The recording runs wrote 18 lane and
20 top figures into the clone's ``runs/signoff.csv``, and the file equals
the committed one: every recorded figure of release 1.3 came out the same.

The rebuilt layouts were compared with record 25's build, which was still
on the machine. The ECO 3 lane's DEF is the same file. The tops' DEFs of
releases 1.0, 1.2 and 1.3 differ only in the names of 25 clock buffers
and their nets: the top's tree step names each buffer that it puts ahead
of a tree's root after the flow's clock counter (``[clock clicks]`` in
``flow/top/cts.tcl``), so each build names them anew (4 ahead of the
register tree, 9 and 11 ahead of the input and output FIFOs' trees, 1
ahead of the lanes'). With those numbers taken out, each pair of DEFs
holds the same lines. Placement, routing and figures repeat; these
names don't. The step was left as it is, since a new name changes every
top's stage inputs and would need all four releases' tops signed off
again; the README lists it as open.

Own equivalence proofs of the final netlists
--------------------------------------------

On record 25's build, ``make equiv-lane-eco3`` and ``make equiv-top-eco3``
proved the routed netlists of both ECO 3 levels equivalent to the patched
RTL (the top with the lane and the FIFO macros as boxes, ``scan_en`` held
at 0), in 13 and 20 seconds, each with exit status 0. Their verdict lines
are in ``tools/logs/equiv_release_1_3.txt``. The lane's run starts from
eight clock cycles of reset; at the top, which has two clocks, the proof
starts from both resets applied at once, with no clock cycle counted.

CI
--

``.ci/run`` in a clean clone of 98867a2 with no build folder passed 18 of
18 steps in 14.6 minutes, the top's function checks (876 s) beside the
others.

What was not run
----------------

- ``make release`` and ``make handoff`` were not run again; record 25's
  release runs and hand-off stand.
- Releases 1.0 to 1.2 were not signed off again (``SIGNOFF_RELEASES``);
  their layouts were rebuilt as inputs of release 1.3 and not judged.
