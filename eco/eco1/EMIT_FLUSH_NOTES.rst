The output assembler's flush branch after ECO 1
===============================================

The output assembler sends held bytes on three paths: a full word, a short
word of a segment that carries the flush or last flag or ends a realigned
block, and the end marker. The fourth path, ``emit_flush`` in
``lzd_out_asm``, sends them when a flush marker finds bytes held. The
segmenter chooses a flush marker only when it holds no command, no end
marker waits and a segment has left since the last flush or end marker. A
reading of the RTL in record 21 found no input that reaches the branch on the
released lane, and coverage lists it as the assembler's one uncovered branch.

ECO 1 raises a segment's flush flag also for the first command with a copy
after an idle cycle of the command stage or a dropped command
(``current_copy & ~warm``). The change only sets the flag on more segments
and never clears it, so the segments that leave bytes held are a subset of
those before.

Result
------

The branch is unreachable on the patched lane. A proof by k-induction on the
segmenter, scoreboard, crossbar and assembler of the ECO 1 sources shows that
``emit_flush`` never rises after a reset. The same proof also passes on the
released RTL.

The two cases that the new flag might have opened both end without held
bytes. A short word flushed inside a block leaves the held count at 0, so a
flush marker behind it sends nothing. The realigning word that closes such a
block also leaves no bytes held. The cover task reaches both cases, each
followed by a flush marker.

The branch stays in the RTL of release 1.1. It could be removed, but any RTL
change is layout ECO work on the released database, and the proof already
answers the coverage gap. Coverage of the ECO lane will still list
``lzd_out_asm.sv:296`` as uncovered, and this proof is the reason it can
stay so. No stream for the lane bench was written, since no input reaches the
branch.

The proof
---------

``eco/eco1/formal_tb.patch`` adds the proof to ``tb/formal`` of the ECO
sources:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``emit_flush_chain.sv``
     - The lane from the segmenter to the assembler with the reset tree, as
       ``lzd_lane`` connects them, and the registers the proof reads
   * - ``emit_flush_proof.sv``
     - Input rules, the conclusion, the invariants and the covers
   * - ``emit_flush.sby``
     - The proof, three faulty tasks and a cover task
   * - ``run_emit_flush.sh``
     - Copies the units, writes the scoreboard mutant and runs the tasks

We cut the lane at three places, and each cut leaves its signals free, so
the proof covers more behaviour than the lane can show:

- The parser's command port. Any command, in any cycle, with any field
  values, also while the spare entry is full.
- The bank read data, which only carries bytes.
- The output queue's credit return, so every pattern of ``out_ready`` and
  stalls is covered, along with some the queue cannot produce.

``core_rst_n`` is free as well, so a reset can come at any cycle. The proof
starts at the first edge at which the segmenter, scoreboard, crossbar and
assembler are all in reset, and makes no claim before it. Clock gates use the
latch-and-AND model of the other proofs.

The invariant walks the items in flight from oldest to newest. These are the
assembler's L7 register, the crossbar's L6 and L5 registers, the scoreboard's
command register and spare entry, and then the segmenter's next item. The
walk starts from the assembler's held count and ``align``. Each segment must
start at the block lane where the item before it ended, and must end inside
its block. A segment leaves bytes held when it neither fills its block nor
carries the flush or last flag. Such a segment, or held bytes in the
assembler, must never be followed by a flush marker. If it is the last item
in flight, the segmenter must be holding an end marker or a command that is
not being dropped, because the segmenter keeps offering that item until it
is taken. This holds because after a segment that leaves bytes held, the
segmenter always has a command in its register. It is either the segment's
own command, if the segment did not finish it, or the command that was
waiting, which loads in the same cycle.

Input rules
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - Source
     - Status
   * - ``scan_en`` is low
     - Functional mode. Scan shift opens every clock gate, so registers
       load outside their enables.
     - Read. Dropped in ``faulty_scan``.
   * - A merged command's bytes fit the open output block
       (``low + current_bytes <= 16`` for a segment of a merged command)
     - The parser caps ``command_bytes`` at ``block_space`` and tracks the
       block in ``block_room``, which moves with each command's bytes and
       restarts at a stream's end, as the segmenter's position does.
     - Read, not proved. Dropped in ``faulty_fit``. Checked in simulation
       (below).

The RTL's own assertions are not read by the proof (``--ignore-assertions``),
so the proof does not rest on them. ``TOKENS_PER_CYCLE`` is 2, as in the lane.

Runs
----

``make eco1-sources``, then ``build/eco1/src/tb/formal/run_emit_flush.sh``
from the repository root, at commit 47041f9 (the RTL patch as on main at
e29a731). SBY v0.68, Yosys 0.69, Yices 2.7.0, one thread. A step is half a
clock cycle (``multiclock on``), and times are SBY's elapsed time.

.. list-table::
   :header-rows: 1

   * - Task
     - Change
     - Result
     - Time
   * - ``proof``
     - none
     - PASS, k-induction at 4 steps
     - 2 s
   * - ``faulty_fit``
     - drops the fit rule
     - FAIL at step 13. A merged command of 24 bytes at lane 0 leaves 8
       bytes held after a full word, and the flush marker behind it sends
       them.
     - 4 s
   * - ``faulty_scan``
     - drops the scan rule
     - FAIL at step 19. The scoreboard's registers lose a flagged segment
       while ``scan_en`` toggles.
     - 23 s
   * - ``faulty_spare``
     - the scoreboard's spare entry loses the flush flag (``spare[4]``
       stuck at 0, sign-off's lane survivor 9)
     - FAIL at step 19. A short segment flagged ``[0, 5)`` waits in the
       spare entry, arrives unflagged and leaves its bytes held for the flush
       marker.
     - 34 s
   * - ``reach``
     - none
     - PASS, 6 of 6 covers
     - 13 s

The script passes only when the proof and the cover task pass and every
faulty task fails. The whole run took 82 s. Run on a copy of the ECO
sources with the spare mutant in the scoreboard, the proof task ends UNKNOWN
(induction fails), and the script exits 1.

The cover task shows that the proof's environment reaches the cases next to
the branch:

.. list-table::
   :header-rows: 1

   * - Cover
     - Step
   * - A flush marker at L7 right after a short word flushed inside a block
     - 13
   * - A flush marker at L7 right after the realigning word
     - 15
   * - A segment taken with the flush flag while a command waits (the
       patch's new flag)
     - 3
   * - A flagged short word that sends held bytes
     - 13
   * - A full word that sends held bytes
     - 13
   * - Held bytes in the assembler when a reset reaches it
     - 13

Released RTL
~~~~~~~~~~~~

For comparison, we ran the script on a copy of the released ``rtl/`` and
``tb/`` with only this patch applied. The proof passes (3 s), and the three
faulty tasks fail. The cover task fails on one cover only, the flag raised
while a command waits, which is unreached within 40 steps. So the cover tells
the patched segmenter from the released one. Record 21's reading of the
released lane is therefore now proved, under the same two rules.

Fit rule in simulation
~~~~~~~~~~~~~~~~~~~~~~

A scratch copy of the patched segmenter got an assertion of the fit rule and
a count of merged segments, and ``signoff run signoff/lzd_lane_eco1.toml
--only bench -j 2`` ran it on the released bench, with the RTL patch of
e29a731. The bench passed, 15 of 15 items, in 43 s. The count was 5,905 merged segments, and 2,947 of them end
exactly on the block's end. The ``tokens`` run holds 5,694 and ``short`` 122,
and ``latency``, ``offsets`` and ``snappy`` hold none. With the bound
tightened to ``< 16``, that assertion fails in the nine runs that hold
merged segments. The
scratch copy is not part of the patch.

Read rather than proved
-----------------------

- The fit rule. Proving it would mean carrying the proof through the parser,
  with an invariant between ``block_room`` and the segmenter's position
  across merged commands, copy errors and drops.
- The scan rule (functional mode only).
- The kit clock gate, which the latch-and-AND model stands in for.
- The keep rule of the held-bytes proof (lanes below a segment's low keep
  their bytes). Its order rule, that each segment at L6 starts where the item
  before it ended and ends inside its block, is part of this proof's
  invariant and is therefore proved for the patched lane under the fit rule.
- The proof is on the RTL. The netlist is held to the RTL by the equivalence
  check of the ECO lane.

The spare-flag mutant now has a decided test in this proof. Sign-off's mutant
count does not run the project's proofs, however, so survivor 9 will still
show in the ECO lane's mutant report.
