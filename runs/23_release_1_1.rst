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
fresh-clone run the four levels ended in [[RUN: verdicts of lzd_lane,
lzd_top, lzd_lane_eco1 and lzd_top_eco1]].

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
``signoff run --only lock,design,bench`` on the 1.1 lane gave:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 28 s
   figures: bench_literal_bytes_per_cycle=16 bench_copy_bytes_per_cycle=16 bench_match_latency_cycles=9 bench_match_latency_conflict_cycles=11 bench_short_tokens_per_cycle=1.6 bench_short_bytes_per_cycle=8

.. list-table:: Lane bench, release 1.0 and 1.1
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Match latency without contention
     - 9 (5,623 tokens)
     - 9 (6,420 tokens)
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
     - 7
     - 724
     - 6,420, worst 9
   * - ``reset``
     - 144
     - 0
     - 0
     - 19, worst 9
   * - ``backpressure``
     - 1,010
     - 28
     - 0
     - 17, worst 9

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
a60c8ba. The fresh-clone sign-off gave [[FIGURE: mutants and coverage of
both ECO levels in the fresh-clone sign-off]].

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
sign-off must confirm them.

.. list-table:: Frozen check of the ECO lane against the released lane
   :header-rows: 1

   * - Figure
     - Layout ECO run
     - Fresh-clone sign-off
   * - Cells added
     - 9 (8 gates of the cone and ``warm``)
     - [[FIGURE: cells added, lane 1.1 sign-off]]
   * - Cells removed
     - 2 (the old flag's gates ``_45176_``, ``_45174_``)
     - [[FIGURE: cells removed, lane 1.1 sign-off]]
   * - Cells resized
     - 0
     - [[FIGURE: cells resized, lane 1.1 sign-off]]
   * - Cells moved
     - 0
     - [[FIGURE: cells moved, lane 1.1 sign-off]]
   * - Nets rerouted
     - 35
     - [[FIGURE: nets rerouted, lane 1.1 sign-off]]

.. list-table:: Lane slack, functional mode
   :header-rows: 1

   * - Corner and check
     - 1.0 (record 22)
     - Layout ECO run
     - Fresh-clone sign-off
   * - Setup at SS
     - +28.2 ps
     - +28.2 ps
     - [[FIGURE: lane 1.1 setup at SS]]
   * - Hold at SS
     - +54.3 ps
     - +54.3 ps
     - [[FIGURE: lane 1.1 hold at SS]]
   * - Setup at FF
     - +206.9 ps
     - +206.1 ps
     - [[FIGURE: lane 1.1 setup at FF]]
   * - Hold at FF
     - +22.3 ps
     - +22.3 ps
     - [[FIGURE: lane 1.1 hold at FF]]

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
     - [[FIGURE: top 1.1 setup at SS]]
   * - Hold at SS
     - +27.8 ps
     - [[FIGURE: top 1.1 hold at SS]]
   * - Setup at FF
     - +265.4 ps
     - [[FIGURE: top 1.1 setup at FF]]
   * - Hold at FF
     - +7.7 ps
     - [[FIGURE: top 1.1 hold at FF]]
   * - Frozen check, changes
     - n/a
     - [[FIGURE: top 1.1 frozen check, changes against the released netlist]]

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

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Start
     - Commit
     - What it did
   * - [[RUN: start]]
     - 752559e
     - Fresh clone, empty build folder: kit, synthesis and layouts of the
       released levels, and the released lane's sign-off. [[RUN: times and
       verdict of the lane]]
   * - [[RUN: start]]
     - [[RUN: commit]]
     - The released top's sign-off, stopped once by lack of memory with
       other runs beside it, and run again alone. [[RUN: times, the
       message at the stop, and verdict]]
   * - [[RUN: start]]
     - [[COMMIT]]
     - The same clone after pulling main: the ECO levels built and signed
       off. [[RUN: layout times of the ECO lane and top, sign-off times
       and verdicts of both ECO levels]]
   * - [[RUN: start]]
     - [[COMMIT]]
     - ``signoff run --release`` of both ECO levels. [[RUN: times,
       record check counts and verdicts]]
   * - [[RUN: start]]
     - [[COMMIT]]
     - The own checks of both releases. [[RUN: counts, and which failed
       as listed]]
   * - [[RUN: start]]
     - [[COMMIT]]
     - ``make handoff`` of release 1.1 and its read-back. [[RUN: manifest
       commit, read-back count of 113]]
   * - [[RUN: start]]
     - [[COMMIT]]
     - CI. [[RUN: clone, time and step counts]]

.. code-block:: text

   [[RUN: SIGNOFF lines of lzd_lane, lzd_top, lzd_lane_eco1 and lzd_top_eco1]]
   [[RUN: own check lines of the ECO levels, chain latency, flush branch and drop latency]]
   [[RUN: read-back line of release 1.1]]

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
- The flush-branch proof reads the fit rule and functional mode, and was
  recorded on the patch of e29a731. Coverage still lists the branch.
- The top bench passes on the 1.0 RTL too, so only the lane bench catches
  a fault that undoes the ECO.
- The top's mutants and coverage were run with release 1.0's draw only.
- [[RUN: what the fresh-clone run left unchecked or failed]]
