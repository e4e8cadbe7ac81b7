ECO 1 of the lane: layout notes
===============================

The lane RTL patch changes one flag of the segmenter's item (``flush``) and
adds one register, ``u_segmenter.warm``. We carry it into the released routed
lane (release 1.0, 40,415 cells) as a functional ECO, so the lane's pins, pin
order and outline stay exactly as released and the top's database can take
the new lane as it is.

How the patch is carried in
---------------------------

``make layout-lane-eco1`` runs these stages, each from the database of the one
before, and redoes a stage only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Time
   * - ``synth-lane-eco1``
     - The released synthesis script on the patched copy of the RTL under
       ``build/eco1/src``, unchanged, so the netlist keeps the released
       register names
     - 3 min 22 s
   * - ``1_patch``
     - Reads the released ``final.odb``, removes the fillers and writes the
       edits of ``flow/lane_eco1/patch_netlist.py`` into the database
     - 17 s
   * - ``2_place``
     - Legal places for the patch's cells, with every other cell locked
     - 6 s
   * - ``3_route``
     - Incremental global route and detailed route of the touched nets
     - 7 s
   * - ``4_repair``
     - Setup, hold and slew repair on the extracted wires, where the patch
       pushed an end under the released slack
     - 8 s
   * - ``finish``
     - Fill, router and antenna checks, final database, DEF, netlist, GDS
       and SPEF
     - 104 s
   * - views and hand-off
     - LEF and SS, TT and FF Liberty (one session a corner), the hand-off
       SPEF, views and constraints, as for the released lane
     - about 2 min

The registers whose next state changed are listed in
``eco/eco1/changed_registers.txt``, as the patch's notes give them
(Registers). The flag goes only to the scoreboard, so the list holds its
command and spare entries (``u_scoreboard.command[4]``,
``u_scoreboard.spare[4]``) and the assertion copy that synthesis drops. New
and removed registers are found by comparing the two netlists. The
equivalence checks then prove that no other register changed.

For each changed or new register, the patch script walks the fan-in cone of
its data input in the new netlist back to registers, macros and ports, which
pair with the database by name. Gate and net names differ between the two
netlists, so each net of the cone is matched by function instead. Both
netlists are simulated from the same random values on registers, macro pins
and ports (2,560 patterns at five densities of ones, so that wide compares
still toggle), and a cone net whose values equal those of a database net ends
the walk there. A net that equals the complement of one gets an inverter.
Only the gates in front of these nets are copied. Registers of both designs
drive QN only (the scan flops' SDFH and synthesis's DFFHQN), and the random
value of a register is given to its QN, so polarity is kept without any
special case.

For this patch the cones of the flag and of ``warm`` came to eight copied
gates, named ``eco1_cell_*``, in front of eighteen nets that the database
already had. The two gates that had made the old flag (``_45176_`` and
``_45174_``) were left without loads and swept.

The new register stays a plain ``DFFHQNx1`` and joins no scan chain. Placing
it into a chain would flip the inversion of every later stage of that chain
and change its length, which the scan bench and the hand-off's chain
description assume. The register is therefore not tested by scan. Its clock
is the ungated core clock, as in the RTL, taken from the nearest leaf net of
the core clock's tree (``clknet_leaf_30_core_clk``, 4.0 um from its driver).
Its reset is synchronous, so it is part of the copied cone.

In the place step every released cell is ``LOCKED`` around
``detailed_placement`` and set back to ``PLACED`` after it, so only the
patch's cells move. The route step runs ``global_route -start_incremental``,
destroys the wires of every net whose pins changed, and closes with
``-end_incremental`` and ``detailed_route``. The repair step works the same
way. It repairs only ends below 10 ps of setup at SS or 20 ps of hold at SS
and FF, which lie under the released lane's own slack on the same extraction
(18.2 ps and 22.8 ps), so the released paths are left alone. It keeps the
clock tree ``dont_touch`` and renames its cells with the ``eco1_repair_``
prefix. On this patch it found nothing to repair.

Figures
-------

The frozen check compares the ECO lane with the released ``final.def`` and
keeps ports, pins, pin order, outline, placement and clock tree. Only the new
register (a new sink of the clock tree) and the two swept gates are listed
under ``except``.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Cells removed
     - Cells resized
     - Cells moved
     - Nets rerouted
   * - 9
     - 2
     - 0
     - 0
     - 44

The route step laid 36 nets again, those whose pins changed. The check
counts eight more, most likely neighbours whose wires the router moved to
make way.

Slack before (the released lane's whole sign-off) and after (the ECO lane's
whole sign-off), functional mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - SS
     - +28.2 ps
     - +27.7 ps
     - +54.3 ps
     - +54.3 ps
   * - TT
     - +144.8 ps
     - +145.3 ps
     - +36.3 ps
     - +36.3 ps
   * - FF
     - +206.9 ps
     - +206.7 ps
     - +22.3 ps
     - +22.3 ps

The patch's paths end well inside the clock. On the flow's own extraction
the worst path through the patch's cells has 229 ps of setup at SS, and the
worst hold through them is 42 ps at FF.

Trial of the repair step
------------------------

A stand-in patch of the same kind (a three-bit age counter that ORs into the
flag) went through the same stages first, with 16 cells added and the
released slack kept. It also served to exercise the repair step, which
neither patch needed: with the hold margin raised to 30 ps it added 3,415
hold buffers and resized 398 cells in one round, and routed 7,404 nets again
without a violation in 6 s of detailed routing. No cell moved but 38 of the
resized ones.

Sign-off and checks
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make equiv-lane-eco1``: the final netlist against the patched RTL
       (``tools/eqcheck/run.sh`` in the patched copy)
     - equivalent
     - 47 s
   * - Whole sign-off in the fresh clone of record 23, same DEF and netlist
     - SIGNOFF PASS
     - 40 min
   * - Whole sign-off on the patch of e29a731, an earlier version with the
       same new register and the same two changed bits
     - 26 checks passed and none failed; drc, mutants, goals and faults had
       not ended when the run was stopped for the current patch
     - 35 min
   * - ``--only frozen,equiv,rtl,slack,electrical``, patch of e29a731
     - 5 passed
     - 9 min 48 s
   * - ``--only frozen,equiv,rtl,slack,electrical,clocks``, stand-in patch
     - 5 passed, frozen failed on an ``except`` name that matched no change
     - 24 min 24 s

The whole sign-off of the ECO lane, ``signoff run -j 6
signoff/lzd_lane_eco1.toml --record``, ran in the fresh clone of record 23 at commit
63cb9fb on the same patch and ended in SIGNOFF PASS after 40 minutes (drc took
2,401 s, mutants 2,351 s). Its DEF and netlist are byte for byte those of the
ECO lane built here at 332cc8d, so it judged this layout. Antenna had nothing
to judge (the kit has no antenna rules), and rebuilt, levels, faults and
record had no entry.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv, rtl, slack, clocks, electrical, drc, lvs, routing, placement
   PASS  bench, coverage, mutants, gatesim, crossings, power, ir, goals
   SIGNOFF PASS lzd_lane_eco1

A whole run of our own on this patch was started three times in the
development build and ended each time before its first results: once when
the machine ran out of memory with several whole sign-off runs side by
side, and twice when it was stopped to leave the memory to the fresh clone's
runs of record 23.

What was not run
----------------

The new register is not on a chain, so scan does not reach it. The scan
bench shifts the ECO lane's four chains of 1,161 and 1,162 flops
(``make own-checks-eco1`` in the fresh clone). The repair step found nothing to repair on either patch, so its
repair path has run only in the trial above. The top's ECO level, which
merges this lane and times it by its new views, is outside these notes.
