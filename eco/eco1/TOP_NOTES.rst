Top level of ECO 1
==================

ECO 1 changes the lane alone: the segmenter sends the word of the first
command with a copy after an idle cycle at once, so that a match token
without contention no longer waits for later tokens. The lane keeps its
pins, pin order and outline, and the top sees it only through its abstract,
its timing views and its GDS. The top's RTL, synthesized netlist and routed
database are therefore the released ones, and the top's ECO level consists
of the released top with the ECO lane placed in it four times.

What the level is made of
-------------------------

The design file ``designs/lzd_top_eco1.json`` is the released one with its
RTL and bench taken from the patched copy under ``build/eco1/src``. The
sign-off configuration ``signoff/lzd_top_eco1.toml`` includes the top's
locked limits and bump files unchanged.

.. list-table::
   :header-rows: 1

   * - Entry
     - File
     - Note
   * - ``files.synth``
     - ``build/lzd_top/synth/synth.v``
     - released; the lane is a macro in it, so its netlist does not change
   * - ``files.def``
     - ``build/lzd_top/layout/final.def``
     - released routed top
   * - ``files.gds``
     - ``build/lzd_top_eco1/layout/final.gds``
     - released DEF streamed again with the ECO lane's GDS merged in
   * - lane ``lef``, ``gds``
     - ``build/lzd_lane_eco1/views/lzd_lane.lef``, ``build/lzd_lane_eco1/layout/final.gds``
     - ECO lane
   * - lane ``lib``
     - ``build/lzd_lane_eco1/handoff_views/lzd_lane_{SS,TT,FF}.lib``
     - ECO lane's hand-off views, which the top is timed by
   * - ``[frozen]``
     - start ``build/lzd_top/layout/final.v``
     - keeps ports, netlist and clock tree

The lane's folder is the variable ``lane`` of the configuration, so that
``-D lane=build/lzd_lane`` puts the released lane in its place.

The frozen check refuses a start that is the final layout itself, and the
final DEF is the released file, so a DEF start can't be used while the top
is unchanged. The check therefore starts from the released routed netlist
and keeps ports, netlist and clock tree. Placement, pins, pin order and
outline are the released DEF's own. Should the top need a repair on its
database, the repaired DEF becomes ``files.def``, and the start goes back to
the released DEF with all seven kinds kept.

The goal ``bench_engine_bytes_per_cycle`` of at least 64 stands in the
locked limits and needs no entry here.

Make targets
------------

They are in ``flow/top/top_eco1.mk``. ``TOP_ECO1_LANE`` names the ECO
lane's build folder (``build/lzd_lane_eco1``). Before the ECO lane is built,
``TOP_ECO1_LANE=$PWD/build/lzd_lane`` lets the released lane stand in. The
full path keeps make away from the released lane's hand-off rules, which go
by file dates and would rebuild in the released folder of a fresh worktree.

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
   * - ``top-eco1-gds``
     - ``build/lzd_top_eco1/layout/final.gds``, by the top's own GDS merge
       (``flow/common/stream_gds.py``) with the arguments of its final stage
   * - ``top-eco1-views``
     - the top's abstract and timing views on the ECO lane's views, one
       session a corner
   * - ``layout-top-eco1``
     - both of the above
   * - ``signoff-top-eco1``
     - the whole sign-off of the level, after the ECO lane's, whose report
       the levels check reads
   * - ``function-top-eco1``
     - lock, design, bench, mutants and coverage of the level
   * - ``bench-top-eco1-released``
     - the ECO's top bench on the released RTL, for release 1.0's figures

The top's views carry the lanes' arcs, which is why they are written again.
The hand-off SPEF and the hand-off views of the level come from the
Makefile's hand-off rules of release 1.1, which read the released top's
database, the merged GDS and the layout views above.

With the released lane standing in, the merged GDS equals the released one
in every record but the timestamps, and the three layout views and the
abstract equal the released files. So did a hand-off SPEF and hand-off
views written by the same scripts (the SPEF but for its date line). With
the ECO lane's GDS of the lane build in progress at 08:11, the lane cell of
the merged GDS and that GDS give an empty XOR on all 36 layers, and the ECO
lane's abstract equals the released lane's.

Short tokens at the write-back port
-----------------------------------

The test patch ``eco/eco1/top_tb.patch`` adds the test ``short_tokens`` to
the top bench, and the design file runs it after ``mixed`` in the twelfth
run (``+test=mixed,short_tokens``). Its case ``tests/cases/top_short_tokens.hex``
comes from ``model/gen_top_cases.py`` and holds two rounds of four LZ4
streams of about 8,000 output bytes each, one a lane:

* one literal and a 4-byte match at offsets 1 to 15 (the lane's short-token
  figure);
* 0 to 4 literals and a match of 4 to 8 bytes at offsets 1 to 15;
* both again at offsets of 16 to 255 and 16 to 4,096.

In the first round the fetch unit sends as fast as the rule allows. In the
second it idles in 70% of cycles, which is below the four lanes' input rate,
so every lane's command stage runs dry between beats and the ECO's word
send after an idle cycle comes into play. Each round prints the engine's
bytes a cycle and the mean ``out_count`` of the beats over the window in
which all four streams are inside their runs (1,024 bytes from either end
of each).

.. list-table::
   :header-rows: 1

   * - Round
     - Figure
     - Release 1.0
     - ECO 1
   * - steady
     - ``short_engine_bytes_per_cycle``
     - 25.25
     - 25.25
   * -
     - ``short_bytes_per_beat``
     - 25.25
     - 25.25
   * -
     - beats in the window (626 cycles), beats under 64 bytes
     - 626, 614
     - 626, 614
   * - fetch paced
     - ``short_paced_engine_bytes_per_cycle``
     - 22.22
     - 22.22
   * -
     - ``short_paced_bytes_per_beat``
     - 23.64
     - 23.68
   * -
     - beats in the window (698 cycles), beats under 64 bytes
     - 656, 642
     - 655, 629
   * - workload
     - ``engine_bytes_per_cycle``
     - 64.00
     - 64.00

The ECO's figures are those of the lane patch of commit a60c8ba. In the
steady round both releases run cycle for cycle alike, because the command
stage never goes idle, so the ECO adds no short word there. Where the input
runs dry, the ECO sends one beat fewer in 698 cycles and the mean beat
carries 0.04 bytes more, at the same engine rate, which the input bounds.
So the short words cost nothing measurable at the write-back port. (An
earlier patch, commit e29a731, gave 659 beats at 23.54 bytes.) The
workload's 64 bytes a cycle holds.

Both releases show that the write-back port limits short tokens at the top,
which the ECO does not change. Each lane gives 8 bytes a cycle on the first
mix alone, but the packer closes a beat when its lane has no further word
ready, so in the steady round a beat carries 25.25 bytes on average and the
port sends one beat in every cycle of the window. The engine then gives
25.25 bytes a cycle against the 32 that four lanes could give. No target of
the specification covers short tokens at the engine.

Runs
----

Each run used ``-j 4`` or less, with the released build mounted read-only.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``signoff run -j 4 signoff/lzd_top_eco1.toml --only lock,design,bench --out build/signoff/top_eco1_bench``
       on the patched RTL (lane patch of commit a60c8ba)
     - lock, design, bench PASS (16 of 16)
     - 117 s; the twelve runs simulate in 8.1 s
   * - ``make bench-top-eco1-released SIGNOFF_CORES=2``
     - design, bench PASS (16 of 16)
     - 294 s beside the run above
   * - ``--only frozen`` with the released lane standing in
     - 3 of 3 items, 0 changes
     - 112 s
   * - ``top-eco1-gds`` with the released lane standing in
     - 1,119 cells, 2 empty (the FIFO macros)
     - 4 min 49 s
   * - hand-off SPEF and views with the released lane standing in
     - equal to the released files
     - 2 min 49 s
   * - ``top-eco1-gds`` with the ECO lane build of 08:11
     - 1,120 cells, 2 empty; lane cell XOR empty
     - 4 min 41 s
   * - ``signoff run -j 3 signoff/lzd_top_eco1.toml --only mutants,coverage --out build/signoff/top_eco1_mutants``
       (lane patch of commit a60c8ba)
     - coverage and mutants PASS
     - 317 s and 713 s

Coverage reaches 1,700 of 1,707 lines and 647 of 656 branches. The lines
and branches left are release 1.0's, less one (the parser's branch at
``count > 6'd16 || !input_pending`` is now reached), and include the output
assembler's ``emit_flush`` branch. Mutants: 27 of 30 over all modules and
19 of 20 in control logic, as in release 1.0. The draw is release 1.0's,
with the segmenter's line numbers moved by the patch, and the survivors
are its own:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Covered by
   * - 2
     - ``u_lane0.u_rotate_xbar.command[37]`` stuck at 1 (scoreboard)
     - RTL assertion and proof, as released
   * - 4
     - ``head_valid`` stuck at 1 in ``head_masked`` (window)
     - RTL assertion and proof, as released
   * - 10
     - ``~pending_end & current_valid`` stuck at 1 in ``select_drop`` (segmenter)
     - RTL assertion and proof, as released
   * - 93
     - ``5'(q) < held_count`` stuck at 0 in ``merged`` (output assembler)
     - proof by k-induction, as released

No survivor is new, so the test patch gained no test for one. The draw
holds no mutant of the ECO's new ``warm`` register. Note that the top bench
passes on release 1.0's RTL as well, so a fault that undid the ECO would
pass it. The lane bench's latency checks, which hold every token without
contention to 9 cycles, are what catch that.

Not run
-------

The whole sign-off of the level was not run. The ECO lane's layout views
did not exist yet, so the top's views were made with the released lane
standing in and compared only then, and the level's timing, merged GDS
checks (drc, lvs) and levels check on the finished ECO lane are still to
come. Gate simulation, equivalence and the rtl check of the level were not
run, nor mutants with another draw. The same draw on the first lane patch
(commit e29a731) gave the same counts and survivors.
