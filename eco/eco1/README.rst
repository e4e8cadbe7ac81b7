ECO 1: chained-token match latency
==================================

ECO 1 is the one functional change of release 1.1. In release 1.0 a match
token whose first match bytes shared an output word with later tokens of
its input word waited for them, up to 11 cycles against the bound of 9. The
segmenter now gives the flush flag to every segment of a command with a
copy until a segment with copy bytes has been offered after an idle cycle
of the command stage or a dropped command. A new flop, ``u_segmenter.warm``,
remembers that. The word that holds a lone token's first match bytes
therefore leaves as soon as its segment reaches the assembler.

The change is carried into the released routed lane, whose pins, pin order
and outline stay as released, so the top keeps its released netlist and
routed database. The released ``rtl/``, ``tb/`` and ``constraints/`` stay
as locked, and every change of the ECO is a patch in this folder.

Patches
-------

.. list-table::
   :header-rows: 1

   * - File
     - Changes
     - Holds
   * - ``lane_rtl.patch``
     - ``rtl/lane/lzd_segmenter.sv``
     - The flop ``warm`` and the new term of the item's flush flag. This is
       the only RTL change, and the only patch that the ECO lane's
       synthesis and layout read.
   * - ``lane_tb.patch``
     - ``tb/lzd_lane_tb.sv``
     - The ``_eco1`` case files read after each run's own, every measured
       token classed by the contention rules and held to 9 cycles without
       contention, the check that words fill inside the short-token windows
       and the runs that must fill, the fifth of five matches at offset 1
       printed on its own line, and the ``drop_latency`` run.
   * - ``top_tb.patch``
     - ``tb/lzd_top_tb.sv``
     - The ``short_tokens`` test, four streams of short tokens side by side
       in a steady and a paced round, with the engine rate and the mean
       bytes of a beat.
   * - ``formal_tb.patch``
     - ``tb/formal/emit_flush*``, ``tb/formal/run_emit_flush.sh``
     - The k-induction proof that the assembler's ``emit_flush`` branch is
       unreachable, with three faulty tasks and a cover task.

``changed_registers.txt`` lists the registers whose next state the RTL
patch changes, the scoreboard's flush bits. The layout ECO walks their
fan-in cones into the released database, and finds the new register by
comparing netlists. The new cases are ``tests/cases/lane_latency_eco1.hex``,
``lane_reset_eco1.hex``, ``lane_backpressure_eco1.hex``,
``lane_drop_latency.hex`` and ``top_short_tokens.hex``, written by the case
generators in ``model/``.

How make applies them
---------------------

``make eco1-sources`` copies ``rtl/``, ``tb/`` and ``constraints/`` to
``build/eco1/src`` and applies every ``*.patch`` of this folder there in
name order. The copy is made again whenever the content of a released
source or a patch changes. The design files ``designs/lzd_lane_eco1.json``
and ``designs/lzd_top_eco1.json`` and the sign-off configurations
``signoff/lzd_lane_eco1.toml`` and ``signoff/lzd_top_eco1.toml`` read the
copy. Of the patches, the ECO lane's synthesis reads ``lane_rtl.patch``
alone, so a change to a test patch never rebuilds the layout.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``eco1-sources``
     - the patched copy under ``build/eco1/src``
   * - ``synth-lane-eco1``
     - synthesis of the patched lane with the released script
   * - ``lane-eco1-patch``, ``lane-eco1-route``, ``lane-eco1-final``
     - the ECO stages on the released routed lane: patch and place, route
       and repair, then fill, GDS and pictures
   * - ``lane-eco1-views``, ``lane-eco1-handoff``
     - the ECO lane's abstract and timing views, and its hand-off SPEF,
       views and constraints
   * - ``layout-lane-eco1``
     - all of the lane's stages above
   * - ``equiv-lane-eco1``
     - equivalence of the ECO lane's final netlist with the patched RTL
   * - ``layout-top-eco1``
     - the released top's DEF streamed with the ECO lane's GDS merged in
       (``top-eco1-gds``), and the top's views on the ECO lane's views
       (``top-eco1-views``)
   * - ``signoff-lane-eco1``, ``signoff-top-eco1``
     - the whole sign-off of each ECO level, the top's after the lane's
   * - ``function-lane-eco1``, ``function-top-eco1``
     - lock, design and bench of the lane, and lock, design, bench,
       mutants and coverage of the top
   * - ``bench-top-eco1-released``
     - the ECO's top bench on the released RTL, for release 1.0's figures
   * - ``check-chain-latency-eco1``, ``check-chain-latency-eco1-faults``
     - the chain-latency run on the ECO lane, and the patched bench's
       failure on the 1.0 RTL
   * - ``check-emit-flush-eco1``
     - the flush-branch proof
   * - ``check-drop-latency-eco1``
     - the lone tokens behind a dropped word, a listed miss of both
       releases
   * - ``own-checks-eco1``
     - the project's own checks on the ECO levels

``make signoff-1.1`` (or ``make signoff SIGNOFF_RELEASES=1.1``) builds the
ECO levels, signs off the lane and then the top, records their figures and
runs their own checks. ``make release RELEASE_LEVELS=1.1`` runs the ECO
levels' sign-off again under the release bars, which signoff refuses in a
recording run, then writes and reads back the hand-off, which ``make
handoff HANDOFF_RELEASE=1.1`` writes alone.
Before the ECO lane is built, ``TOP_ECO1_LANE=$PWD/build/lzd_lane`` lets the
released lane stand in at the top.

Notes
-----

.. list-table::
   :header-rows: 1

   * - File
     - Covers
   * - ``NOTES.rst``
     - The lane change: cause, the argument that every token without
       contention is flagged, alternatives, registers, edge cases, bench
       figures, short words, mutants and coverage, and the drop-latency
       miss
   * - ``EMIT_FLUSH_NOTES.rst``
     - The flush-branch proof, its input rules, runs and covers
   * - ``LAYOUT_NOTES.rst``
     - The layout ECO: how the patch is carried in, the frozen check's
       figures and the slack before and after
   * - ``TOP_NOTES.rst``
     - The top's ECO level, its frozen check, and short tokens at the
       write-back port
   * - ``HANDOFF_NOTES.rst``
     - The hand-off of either release and its read-back

The review of the change is the section "Review of the release 1.1 flush"
of the design review, and the release is record 23 in ``runs/``.
