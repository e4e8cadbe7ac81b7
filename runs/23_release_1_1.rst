Release 1.1: the chained-token latency ECO
==========================================

Release 1.1 is release 1.0 with one functional change in the lane. A match
token whose first match bytes shared an output word with later tokens of
its input word waited for them, and left after 10 or 11 cycles against the
specification's 9 (C4 and L1 in the design review, records 19 and 21). The
interface now bounds every match token without contention, and a later
token is never contention (commit 752559e). We fixed the segmenter by a
functional ECO on the released lane database. The lane keeps its pins, pin
order and outline, so the top keeps its released netlist and routed
database and takes the new lane through its GDS and views. Release 1.0
stays as it was, locked ``rtl/``, ``tb/`` and ``constraints/`` included, and
``make signoff`` builds and signs off both releases side by side. In the
fresh-clone run the four levels ended in SIGNOFF PASS, the ECO levels
under the release bars.

The change
----------

The segmenter sends a flush only when it holds no further command. In the
first C4 stream (``00 20 00`` four times as the last input word, after a
pause) the four matches at offset 32 are four commands, one a cycle, and
the first three each finish with the next one ready. Their segments reach
the assembler one after the other and the word leaves only when the fourth
completes it, 11 cycles after the input word. A segment issued in cycle c
reaches the port in cycle c + 5, and every further segment that joins its
word adds a cycle. A lone token's first copy segment leaves the segmenter 3
or 4 cycles after its last input word, so its word has no cycle to spare
for a join.

The fix flags the first copy after an idle cycle. A new flop, ``warm``, is
cleared by every cycle in which the command register is empty and by every
dropped command, and is set once a segment that carries copy bytes is
offered. While ``warm`` is low, every segment of a command with a copy
carries the flush flag, so the word with the first match bytes goes to the
port as soon as its segment reaches the assembler. Besides the flop's
declaration, the RTL change is two lines of the segmenter
(``eco/eco1/lane_rtl.patch``):

.. code-block:: systemverilog

   item.flush = (finishing & ~spare_valid & ~command_valid) | (current_copy & ~warm);
   warm <= current_valid & ~dropping & (warm | (current_copy & (current_literal_left < space)));

A token without contention finds every earlier byte gone from the port when
its first input word is taken, so the command register is empty in at least
one cycle before its first command, and only its own literal commands,
which never set ``warm``, come between. The compare of the literals left
with the space in the block matters where a command's literals fill the
block, because its first match bytes then come in its second segment.

.. list-table::
   :header-rows: 1

   * - Register
     - Change
     - Fan-in
   * - ``u_segmenter.warm``
     - new, one bit, reset to 0, ungated ``core_clk``
     - the segmenter's ``current_valid``, ``dropping``, ``warm``,
       ``current_copy``, ``current_literal_left`` and ``position``
   * - ``u_scoreboard.command[4]``
     - next state changed (flush bit)
     - as released, plus ``current_copy`` and ``warm``
   * - ``u_scoreboard.spare[4]``
     - next state changed (flush bit)
     - as released, plus ``current_copy`` and ``warm``

The flush bits of the crossbar and assembler only copy the scoreboard's, and
``TOKENS_PER_CYCLE`` stays 2. We took this design because both new terms
read flops of one stage, which keeps them off the parser's late paths, and
because it adds only one flop to a released database. It costs a short word at
the head of a burst where a later command would have filled it.

.. list-table:: Alternatives
   :header-rows: 1

   * - Alternative
     - Why not taken
   * - Flush a word on its age
     - The age that counts starts at the token's input word, which the
       segmenter does not see. Allowing one join leaves 29 population tokens
       at 10 cycles, and allowing none flags every word.
   * - Hold a word only when the next command completes it
     - Still a cycle late for tokens 4 cycles behind their word, and puts
       the parser's outputs on the flag's path.
   * - Carry an age with each command from the input register
     - Exact, but adds registers to the parser-to-window loop (+28 ps at SS)
       and to the wide command registers.
   * - A timer on the assembler's held bytes
     - Changes the enables of the output queue and the held word, and still
       needs the token's age.

The patch went through four versions, the last at a60c8ba. The first
cleared ``warm`` at a stream's last command and raised the short words of
the ``random`` run (seed 1) from 12 to 244. Release 1.1 carries the fourth,
with 32 there.

The bench
---------

The lane's test patch (``eco/eco1/lane_tb.patch``) classes every measured
token by the interface's contention rules (output held, behind earlier
bytes, marked for a bank conflict) and fails on any token without
contention above 9 cycles. The ``latency``, ``reset`` and ``backpressure``
runs also read ``_eco1`` case files, which hold the C4 streams, L1's
population of 768 tokens with 1 to 3 further tokens in their input word,
the first match word at a stream's end, errors, realignment, resets and
runs whose words must fill. The released case files are unchanged. Any word
shorter than 16 bytes, other than a stream's last, fails inside the
short-token windows of ``tokens`` and inside the runs whose words must fill.
The whole sign-off of the 1.1 lane in the fresh clone gave:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 943 s
   figures: bench_literal_bytes_per_cycle=16 bench_copy_bytes_per_cycle=16 bench_match_latency_cycles=9 bench_match_latency_conflict_cycles=11 bench_short_tokens_per_cycle=1.6 bench_short_bytes_per_cycle=8

.. list-table:: Lane bench, release 1.0 and 1.1
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Match latency without contention
     - 9 (5,623 tokens)
     - 9 (6,454 tokens)
   * - C4, four matches at offset 32
     - 11
     - 8
   * - C4, first of five matches at offset 1
     - not measured
     - 8
   * - C4, fifth of five (behind four earlier tokens, so contention)
     - 10
     - 10
   * - L1 population, tokens at 8, 9, 10, 11 cycles
     - 544, 170, 48, 6
     - 635, 133, 0, 0
   * - L1 tokens sharing their first match word
     - 153, worst 11
     - 12, worst 8
   * - Conflict latency (marked, no bound)
     - 11
     - 11
   * - Literal and copy bytes a cycle
     - 16, 16
     - 16, 16
   * - Short tokens, tokens and bytes a cycle
     - 1.60, 8.00
     - 1.60, 8.00
   * - ``check-chain-latency`` on its own level
     - FAIL, 11
     - PASS, 9

.. list-table:: Measured tokens by class, release 1.1
   :header-rows: 1

   * - Run
     - Output held
     - Behind earlier bytes
     - Marked
     - Without contention
   * - ``latency``
     - 0
     - 8
     - 724
     - 6,454, worst 9
   * - ``reset``
     - 144
     - 0
     - 0
     - 21, worst 9
   * - ``backpressure``
     - 1,017
     - 28
     - 0
     - 18, worst 9

Short words grow only where a burst starts after a pause or a stream
boundary: ``tokens`` sends 345 short words against 305, ``random`` (seed 1)
32 against 12, and the ``workload`` run 2 against 0. Each flag costs one
word a block at most, and the byte rates are unchanged. The patched bench
fails on the 1.0 RTL, the first failure being "stream 22: token at byte 32
took 11 cycles without contention, above 9", and ``make
check-chain-latency-eco1-faults`` holds that. The released bench passes on
the 1.1 RTL, ``chain_latency`` included.

Mutants and coverage
--------------------

The 1.1 figures below come from ``signoff run --only mutants,coverage`` on
each ECO level before the release run, the top's on the lane patch of
a60c8ba. The fresh-clone sign-off gave the same counts: lane 28 of 30 and 20 of 20 with lines
99.37% (1,109 of 1,116) and branches 99.27% (410 of 413), top 27 of 30 and
19 of 20 with lines 99.59% (1,700 of 1,707) and branches 98.63% (647 of
656), and the same survivors.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.0
     - Lane 1.1
     - Top 1.0
     - Top 1.1
   * - Mutants, all
     - 28 of 30
     - 28 of 30
     - 27 of 30
     - 27 of 30
   * - Mutants, control
     - 20 of 20
     - 20 of 20
     - 19 of 20
     - 19 of 20
   * - Lines
     - 99.37% (1,104 of 1,111)
     - 99.37% (1,109 of 1,116)
     - 99.6%
     - 99.6% (1,700 of 1,707)
   * - Branches
     - 99.27% (408 of 411)
     - 99.27% (410 of 413)
     - 98.5%
     - 98.6% (647 of 656)

The survivors are release 1.0's own: the lane's 9 (the spare entry's flush
flag) and 24 (the push-data select), and the top's 2, 4, 10 and 93, each
with its assertion or proof as released. The top's uncovered places are
1.0's less one parser branch that the short-token test now reaches. The
draws put no mutant on ``warm``, so we mutated the new lines by hand in a
scratch copy. Seven of nine were caught (C4 at 11 cycles, short words in
runs that must fill, population tokens at 10 cycles). Two survive:
``~dropping`` stuck at 1 moves tokens of the ``drop_latency`` run from 10
and 11 cycles to 12 and 13, which no passing run holds. A lost reset of
``warm`` changes nothing, because the empty command register clears it in
reset and after the release.

Review of the change
--------------------

The flush was reviewed from the requirements, the plan, the interface and
the patch, by twenty concrete cases (E1 to E20 in the design review's
section "Review of the release 1.1 flush"). They take the flagged word at a
stream's last word, at an error, with ``out_ready`` low, across a bank
conflict, beside the realigning word after a flush and in the first cycle
after a core reset. Every case that a stream can hold is a stream of the
1.1 lane bench and passes, and the ``latency`` and ``reset`` streams fail
on the 1.0 RTL at 10 and 11 cycles. The review read an earlier form of the
patch, and its one high finding (E9, a copy whose first segment holds
literals only) is settled by the literal compare in ``warm``. E16 brought
the short word into the interface and the plan (97b6ed7). E19 leaves
``warm`` off the scan chains and E20 leaves the new terms' timing to the
layout ECO's sign-off.

Writing the error cases found D1, a miss that both releases share. A lone
token right behind a stream whose failing copy leads its last input word
waits for the parser to drop the rest of that word, and its first match
bytes leave 10 to 13 cycles after its last word in release 1.0 and 10 or 11
in release 1.1. No flush can mend a delay in the parser, and the interface
does not name dropped input as contention. ``make check-drop-latency-eco1``
runs the 16 streams and fails, listed in ``signoff/pending``.

The flush branch
----------------

The assembler's ``emit_flush`` branch is proved unreachable on the 1.1
lane. A k-induction proof on the segmenter, scoreboard, crossbar and
assembler (``eco/eco1/formal_tb.patch``), with the parser's commands, the
bank data and the output credits free, shows that it never fires after a
reset. Two input rules are read rather than proved: functional mode, and
that a merged command's bytes fit the open block.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - ``proof``
     - PASS, k-induction at 4 steps
     - 2 s
   * - ``faulty_fit``, fit rule dropped
     - FAIL at step 13
     - 4 s
   * - ``faulty_scan``, scan rule dropped
     - FAIL at step 19
     - 23 s
   * - ``faulty_spare``, lane survivor 9
     - FAIL at step 19
     - 34 s
   * - ``reach``
     - PASS, 6 of 6 covers
     - 13 s

That run was made on the RTL patch of e29a731, and the same proof passes on
the released RTL. ``make check-emit-flush-eco1`` runs it in CI. The branch
stays in the RTL, because removing it would be one more change to the
released database and the proof answers the coverage gap. Coverage still
lists it.

Short tokens at the top
-----------------------

The top's test patch adds a ``short_tokens`` test with four streams of
short LZ4 tokens, one a lane. The steady round sends input as fast as the
binding rule allows. The paced round idles the fetch unit in 70% of cycles,
so every lane's command stage runs dry between beats and the new flag comes
into play.

.. list-table::
   :header-rows: 1

   * - Round
     - Figure
     - 1.0
     - 1.1
   * - steady
     - engine bytes a cycle
     - 25.25
     - 25.25
   * -
     - mean bytes a beat
     - 25.25
     - 25.25
   * - paced
     - engine bytes a cycle
     - 22.22
     - 22.22
   * -
     - mean bytes a beat
     - 23.64
     - 23.68
   * -
     - beats in 698 cycles, under 64 bytes
     - 656, 642
     - 655, 629
   * - workload
     - engine bytes a cycle
     - 64.00
     - 64.00

The 1.1 figures are those of the lane patch of a60c8ba. The steady round
runs cycle for cycle alike in both releases. Where the input runs dry,
release 1.1 sends one beat fewer at the same engine rate, so the short
words cost nothing measurable at the write-back port. Both
releases stay well under 32 bytes a cycle on short tokens, because the
packer closes a beat when its lane has no further word ready. No target
covers that.

The layout ECO
--------------

``make layout-lane-eco1`` synthesizes the patched RTL with the released
script and carries it into the released routed lane. The patch script
walks the fan-in cone of each changed or new register back to registers,
macros and ports, matches each cone net to a database net by simulating
both netlists from the same random values, and copies only the gates in
front of the matched nets. The patch's cells are placed with every released
cell locked, their nets are routed incrementally, and the repair step works
only on ends under the released slack. For this patch it found nothing to
repair. ``warm`` is a plain ``DFFHQNx1`` on the nearest leaf of the ungated
core clock tree, and joins no scan chain, because a new stage would change
the length and inversion of every later stage of its chain.

The figures below are from the layout ECO's own run (``signoff run --only
frozen,equiv,rtl,slack,electrical`` on the ECO lane, 5 passed), with the
slack before taken from release 1.0's whole sign-off. The fresh-clone
sign-off gave the same cells, slack within 0.6 ps of the stage's run, and
counted 44 rerouted nets where
the stage counted 35.

.. list-table:: Frozen check of the ECO lane against the released lane
   :header-rows: 1

   * - Figure
     - Layout ECO run
     - Fresh-clone sign-off
   * - Cells added
     - 9 (8 gates of the cone and ``warm``)
     - 9
   * - Cells removed
     - 2 (the old flag's gates ``_45176_``, ``_45174_``)
     - 2
   * - Cells resized
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - 35
     - 44, counted on the routed databases, which include the nets whose wires the incremental router touched

.. list-table:: Lane slack, functional mode
   :header-rows: 1

   * - Corner and check
     - 1.0 (record 22)
     - Layout ECO run
     - Fresh-clone sign-off
   * - Setup at SS
     - +28.2 ps
     - +28.2 ps
     - +27.7 ps
   * - Hold at SS
     - +54.3 ps
     - +54.3 ps
     - +54.3 ps
   * - Setup at FF
     - +206.9 ps
     - +206.1 ps
     - +206.7 ps
   * - Hold at FF
     - +22.3 ps
     - +22.3 ps
     - +22.3 ps

The patch's paths end well inside the clock: on the flow's extraction the
worst path through its cells has 229 ps of setup at SS, and the worst hold
through them is 42 ps at FF. The frozen table keeps ports, pins, pin order,
outline, placement and clock tree, with the new register and the two swept
gates under ``except``.

The top's ECO level
-------------------

The top's level is the released top with the ECO lane merged into its GDS
four times, timed by the ECO lane's hand-off views. Its frozen check can't
start from the released routed DEF, because the check refuses a start that
equals the final layout, and the final DEF is that same file. It starts
from the released routed netlist and keeps ports, netlist and clock tree,
and the DEF carries placement, pins, pin order and outline as released.
With the released lane standing in, the check found 0 changes. Should the
top ever need a repair, the repaired DEF becomes the level's DEF and the
start goes back to the released DEF with all kinds kept. With a
development build of the ECO lane, the lane cell of the merged GDS and the
lane's own GDS gave an empty XOR on all 36 layers.

.. list-table:: Top slack, functional mode
   :header-rows: 1

   * - Corner and check
     - 1.0 (record 22)
     - 1.1, fresh-clone sign-off
   * - Setup at SS
     - +31.7 ps
     - +31.7 ps
   * - Hold at SS
     - +27.8 ps
     - +27.8 ps
   * - Setup at FF
     - +265.4 ps
     - +265.4 ps
   * - Hold at FF
     - +7.7 ps
     - +7.7 ps
   * - Frozen check, changes
     - n/a
     - 0 in ports, netlist and clock tree; 0 cells added, removed or resized

Hand-off
--------

``make handoff`` writes release 1.1 by default and release 1.0 with
``HANDOFF_RELEASE=1.0``, from one set of rules. The manifest names the
release, its commit and its levels' sign-off reports. The read-back has 113
checks, five more than record 22's 108: the manifest must name the release
that it is read as, and each level's DEF and GDS must be the files that its
report judged. On the released build, release 1.0's views came out with the
released SHA-256 sums and read back 113 of 113, the six seeded faults were
caught, and release 1.1's products written from the released files equalled
1.0's but for each SPEF's date line and read back 113 of 113.

How the run went
----------------

The run took two tries on machines of 15 cores and 47 GB, each in a clone
with ``build/`` linked to an empty folder. The first try's machine was
replaced while the released top's sign-off ran, and its build folder went
with it. The second try repeated every step in a new clone.

First try
~~~~~~~~~

The first try was made in a clone of a4af5c4, by the commands that ``make
signoff`` runs. 790dc83 and 8dce5fc change only the Makefile's sign-off
targets, and the design files of all three commits are the same. A memory
watchdog of the session (not part of the project) stopped any run beside a
top's sign-off when less than 2.5 GB, later 4 GB, was left.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Start
     - Commit
     - What it did
   * - 10:27
     - a4af5c4
     - ``make -j 2 layout-lane layout-top layout-lane-eco1
       layout-top-eco1``: kit, synthesis and layouts of the released
       levels, the ECO lane's synthesis and stage, the hand-off views and
       the ECO top's merged GDS, in 25 minutes.
   * - 10:52
     - 790dc83
     - ``make -j 2 signoff SIGNOFF_CORES=12 SIGNOFF_LANE_CORES=7``. The
       released lane's sign-off ended in SIGNOFF PASS after 41 minutes,
       its figures equal to record 22's. The ECO lane's stopped at once
       with "SIGNOFF ERROR: CI and releases compare figures with the
       record; write it in a run of your own", because that commit gave
       the ECO levels ``--record --release`` in one run. 8dce5fc gives
       them ``--record`` alone and leaves the release bars to ``make
       release``.
   * - 10:53
     - 790dc83
     - ``signoff run -j 7 signoff/lzd_lane_eco1.toml --record``, the
       command of ``make signoff-lane-eco1``, beside the released lane:
       SIGNOFF PASS after 43 minutes. The two lanes' sign-offs together
       reached 42 GB.
   * - 11:37
     - 8dce5fc
     - ``make -o signoff-lane-eco1 signoff-top-eco1 SIGNOFF_CORES=12``:
       SIGNOFF PASS after 99 minutes.
   * - 11:37
     - 8dce5fc
     - ``signoff run -j 3 signoff/lzd_lane_eco1.toml --release`` (own
       ``--out``) beside the ECO top, stopped by the watchdog at 11:46 with
       45.9 GB in use, while the top's mutant check ran.
   * - 12:03
     - 8dce5fc
     - The same at ``-j 4``, after the top's mutant check: SIGNOFF PASS
       after 63 minutes, the record check passing all 20 items (18 figures).
   * - 13:17
     - 8dce5fc
     - ``make -o signoff-lane signoff-top SIGNOFF_CORES=12``: past its
       mutant check (passed after 1,205 seconds) and into the power
       check at 13:56, when the machine was replaced. Its verdict was
       lost.
   * - 13:17
     - 8dce5fc
     - Beside it: ``make own-checks-eco1``, ``make handoff`` (release
       1.1) and ``make handoff-read-back``. The own checks of release 1.1
       passed 9 of 10 in 4 minutes, ``check-drop-latency-eco1`` failing as
       listed. The hand-off took 2 minutes, with a manifest naming release
       1.1 and 8dce5fc, and its read-back passed 113 of 113 in 6 minutes.
   * - 13:37
     - f6771e7
     - ``.ci/run`` in a clean clone with an empty build folder, beside the
       released top's sign-off once its mutant check had ended: 18
       passed, 0 failed, ``lane-floorplan-check`` open, in 1,120 seconds.
       The machine peaked at 40 GB. f6771e7 differs from 8dce5fc in one
       note.

The first try did not run ``make own-checks`` (release 1.0) or the ECO
top's ``--release`` run. Its clone's ``runs/signoff.csv``, with the 38 rows
that the ECO levels' recording runs wrote, was recovered from the replaced
machine, and 73e5255 commits those rows unchanged. The released lane's rows
of that run equalled record 22's.

Second try
~~~~~~~~~~

The second try is one command in a clone of 73e5255, whose design files
equal 8dce5fc's:

.. code-block:: text

   make -j 2 signoff SIGNOFF_CORES=12 SIGNOFF_LANE_CORES=7 SIGNOFF_ECO1_RECORD=--release

It builds all four levels, records the released levels' figures, and signs
off both ECO levels under the release bars, whose record check compares
every figure with the rows of the first try's recording runs. That joins
the ECO levels' sign-off in ``make signoff`` and their ``--release`` run
in one run for each ECO level. That saves a third top sign-off of about 90
minutes, since two top sign-offs can't share the machine.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Start
     - Commit
     - What it did
   * - 14:11
     - 73e5255
     - The command above. Kit, synthesis and the layouts of all four
       levels with their views took 16 minutes. The two lanes' sign-offs
       then started together at 7 cores each; within five minutes they
       used up the machine's memory (1.4 GB left at 14:32) and the kernel
       killed the released lane's run. make stopped, and the ECO lane's
       run was stopped with it. 3027223 makes ``SIGNOFF_LANE_CORES``
       half of ``SIGNOFF_CORES`` by default.
   * - 14:33
     - 3027223
     - The same command with ``SIGNOFF_LANE_CORES=5``, in the same clone
       and build folder. No layout stage was redone, since the content of
       their inputs had not changed. The lanes' sign-offs ended in SIGNOFF
       PASS after 37 and 38 minutes, with the machine at 34 GB at most.
       The ECO top's followed at 12 cores: SIGNOFF PASS after 79 minutes,
       its peak also near 34 GB. The released top's at 12 cores ended in
       SIGNOFF PASS after 72 minutes, at 17:41, its recorded figures
       leaving ``runs/signoff.csv`` unchanged. The own checks of both
       releases then ran side by side in under 3 minutes. Release 1.0's
       passed 9 of 10: ``check-chain-latency`` failed as listed, at 11
       cycles on release 1.0's lane, while its run on the 1.1 lane passed
       at 9. Release 1.1's passed 9 of 10: ``check-drop-latency-eco1``
       failed as listed, at 11 cycles. make ended with status 2, since an
       own check that fails returns an error even when it is listed.
   * - 16:35
     - 3027223
     - Beside the released top's sign-off: ``make handoff`` (release 1.1),
       ``make handoff-read-back`` and ``make handoff-read-back-faults``.
       The hand-off took 2 minutes, with a manifest naming release 1.1
       and 3027223, and its read-back passed 113 of 113 in 5 minutes.
       The read-back caught all six seeded faults on release 1.1's views
       in 18 minutes more ("hand-off faults: 6 passed, 0 failed").
   * - 17:51
     - eeddb59
     - ``.ci/run`` in a clean clone with an empty build folder, alone on
       the machine: "18 passed, 0 failed", ``lane-floorplan-check`` open,
       the steps 1,039 seconds and the whole run 17.5 minutes, the
       machine at 20 GB at most. eeddb59 differs from 3027223 in
       documents and records only.

.. code-block:: text

   SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lzd_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults    (--release)
   SIGNOFF PASS lzd_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults             (--release)
   SIGNOFF PASS lzd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The released lane's recorded figures left ``runs/signoff.csv`` unchanged,
so they equal record 22's. The record check of the release bars compared 18
figures of the ECO lane and 20 of the ECO top with the first try's rows,
each equal as printed, and both ECO levels' reports give the same
frozen, slack, mutant and coverage figures as the first try's:

.. code-block:: text

   lzd_lane_eco1  frozen  ports, pins, pin_order, outline, placement, clock_tree: 0 changes
                          cells added 9, removed 2, resized 0, moved 0; nets rerouted 44
                  slack   setup SS +27.7 ps, TT +145.3, FF +206.7; hold SS +54.3, FF +22.3
   lzd_top_eco1   frozen  ports, netlist, clock_tree: 0 changes; cells added 0, removed 0, resized 0
                  slack   setup SS +31.7 ps, TT +194.1, FF +265.4; hold SS +27.8, TT +13.7, FF +7.7
                  levels  build/signoff/lzd_lane_eco1/report.json says PASS

The own checks at the end of the command, those of release 1.1 first
(make interleaved the two sets; each line is one check's own summary, with
the paths of the latency checks' logs cut):

.. code-block:: text

   make own-checks-eco1
   scan_shift lzd_lane: PASS 4 chains of 1161 to 1162 flops shifted at 100 MHz
   scan_shift lzd_top: PASS 32 chains of 679 to 1164 flops shifted at 100 MHz
   xcheck lzd_lane: PASS 3 seeds of 4000 cycles, control outputs known from reset on (1834 words in, 2152 words out, 206 streams ended, 109 in error)
   xcheck lzd_top: PASS 3 seeds of 3000 cycles, control outputs known from reset on (534 beats in (63 LZ4 and 40 Snappy streams), 751 beats out, 100 streams ended, 57 in error, 164 ring words)
   slvt_share lzd_lane: PASS 13.22% SLVT (at most 32%), 5344 of 40422 standard cells (5741 LVT, 29337 RVT) in build/lzd_lane_eco1/layout/final.v; left out 32 macros and blocks
   ir_drop_sum: PASS lane + top per rail (at most 2.5%): VDD 0.655 + 1.090 = 1.745%, VSS 0.575 + 1.073 = 1.649%
   flat_timing lzd_top: PASS flat slack, and its difference from the level's own report: setup func SS 0.032 ns (+0.000), hold func SS 0.027 ns (-0.000), hold func FF 0.008 ns (-0.000), setup shift SS 3.742 ns (-0.001), hold shift SS 0.027 ns (-0.000), hold shift FF 0.008 ns (-0.000)
   lane run chain_latency of designs/lzd_lane_eco1.json: PASS, worst match latency 9 cycles (at most 9)
   proof: PASS in 3 s (must be PASS)
   faulty_fit: FAIL in 3 s (must be FAIL)
   faulty_scan: FAIL in 15 s (must be FAIL)
   faulty_spare: FAIL in 17 s (must be FAIL)
   reach: PASS in 8 s (must be PASS)
   lane run drop_latency of designs/lzd_lane_eco1.json: FAIL, worst match latency 11 cycles (at most 9)
   failed: check-drop-latency-eco1
   9 passed, 1 failed

   make own-checks
   scan_shift lzd_lane: PASS 4 chains of 1161 to 1162 flops shifted at 100 MHz
   scan_shift lzd_top: PASS 32 chains of 679 to 1164 flops shifted at 100 MHz
   xcheck lzd_lane: PASS 3 seeds of 4000 cycles, control outputs known from reset on (1894 words in, 2059 words out, 215 streams ended, 117 in error)
   xcheck lzd_top: PASS 3 seeds of 3000 cycles, control outputs known from reset on (524 beats in (60 LZ4 and 39 Snappy streams), 723 beats out, 94 streams ended, 42 in error, 164 ring words)
   slvt_share lzd_lane: PASS 13.22% SLVT (at most 32%), 5344 of 40415 standard cells (5740 LVT, 29331 RVT) in build/lzd_lane/layout/final.v; left out 32 macros and blocks
   slvt_share lzd_top: PASS 7.66% SLVT (at most 32%), 4801 of 62674 standard cells (4264 LVT, 53609 RVT) in build/lzd_top/layout/final.v; left out 20 macros and blocks
   ir_drop_sum: PASS lane + top per rail (at most 2.5%): VDD 0.655 + 1.090 = 1.745%, VSS 0.575 + 1.073 = 1.649%
   flat_timing lzd_top: PASS flat slack, and its difference from the level's own report: setup func SS 0.032 ns (+0.000), hold func SS 0.027 ns (-0.000), hold func FF 0.008 ns (-0.000), setup shift SS 3.742 ns (-0.001), hold shift SS 0.027 ns (-0.000), hold shift FF 0.008 ns (-0.000)
   lane run chain_latency of designs/lzd_lane.json: FAIL, worst match latency 11 cycles (at most 9)
   lane run chain_latency of designs/lzd_lane_eco1.json: PASS, worst match latency 9 cycles (at most 9)
   failed: check-chain-latency
   9 passed, 1 failed

Not run or not met
------------------

- D1, the lone token behind a dropped word, misses 9 in both releases (10
  or 11 cycles in 1.1). The chain-latency miss stays listed for release
  1.0's lane alone. The lane's utilization at floorplan stays 56.1%.
- ``warm`` is on no scan chain, so scan neither sets nor observes it, and
  its faults are tested by function alone.
- Two hand mutants of ``warm`` survive (``~dropping`` and its reset), as
  described under Mutants and coverage. The draws of sign-off held no
  mutant of the new lines.
- The flush-branch proof reads the fit rule and functional mode as input
  rules, not proved. Coverage still lists the branch.
- The top bench passes on the 1.0 RTL too, so only the lane bench catches
  a fault that undoes the ECO.
- The top's mutants and coverage were run with release 1.0's draw only.
- The second try signed off the ECO levels under the release bars only;
  their recorded figures come from the first try's recording runs at
  8dce5fc, and the second try's equal them as printed.
- The second try's command ran twice in one clone: the layouts of the first
  attempt, at 73e5255, stood for the second at 3027223, which differs in
  the Makefile's default for the lanes' cores alone.
- The first try's released top never finished; the second try's is the
  run of record for release 1.0's top in this record.
- ``make integration-figures`` was not run for release 1.1.
