ECO 1 lane: the first match word of a lone token leaves at once
================================================================

The lane's RTL change of release 1.1 is ``eco/eco1/lane_rtl.patch`` and its
bench change ``eco/eco1/lane_tb.patch``, both applied by ``make
eco1-sources`` to copies under ``build/eco1/src``.

The change
----------

The segmenter gains one flop, ``warm``. It is cleared by every cycle in which
the command register is empty and by every dropped command, and it is set
once a segment that carries copy bytes is offered (a command with a copy
whose remaining literals end before the block does). While ``warm`` is low,
every segment of a command with a copy carries the flush flag, so the word
that holds the first match bytes of the first copy after an idle cycle goes
to the port as soon as that segment reaches the assembler. Later words fill
as before, and so does every word whose first bytes come from a literal
command, because a long LZ4 literal run reaches the segmenter as commands of
its own, ahead of the command with the copy.

.. code-block:: systemverilog

   item.flush = (finishing & ~spare_valid & ~command_valid) | (current_copy & ~warm);
   warm <= current_valid & ~dropping & (warm | (current_copy & (current_literal_left < space)));

The flag on a segment that ends its block changes nothing, because the
assembler sends a full word, or the realigning word after a flush, for such a
segment anyway. The flag is therefore not gated by ``finishing`` in the new
term.

Cause
-----

A scratch copy of the lane printed the segmenter, scoreboard and assembler
each cycle for the first C4 stream (P32, a pause, then ``00 20 00`` four
times as the last word). Offset 32 is not chained, so the four tokens are
four commands, one a cycle. Cycle numbers are the bench's.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Release 1.0
   * - 54
     - The word is taken.
   * - 56
     - The parser offers the first command.
   * - 57 to 60
     - The segmenter sends lanes 0-4, 4-8, 8-12 and 12-16 of block 2. The
       first three finish their command with the next one ready, so
       ``item.flush`` is 0.
   * - 58 to 61
     - The scoreboard issues each of them (no bank read, credits 5 to 2).
   * - 61 to 64
     - The assembler's L7 stage holds 4, 8 and 12 bytes, and the fourth
       segment completes the word (``emit_full`` in cycle 64).
   * - 65
     - The port takes the word, 11 cycles after cycle 54.

With the flag on the first segment, that segment's word is pushed in cycle
61 and taken in cycle 62, 8 cycles after the word. In general a segment
issued in cycle c reaches the port in cycle c + 5, and each further segment
that joins its word adds one cycle.

For lone tokens the segment with the first match bytes leaves the segmenter
3 or 4 cycles after the token's last input word is taken: in the ``latency``
run of release 1.0, 3,212 lone tokens at 3 cycles take 8, and 2,103 at 4
cycles take 9 (307 more were not matched by the probe and take 9 at most).
The extra cycle comes from the way a token lies in its input words, which the
segmenter does not see. So a first match word after an idle lane can wait
for no later segment at all: one join already gives 10 for 29 tokens of L1's
population.

Why the first copy after an idle cycle
--------------------------------------

A token without contention finds every earlier byte gone from the port when
its first input word is taken (cycle a). Its first command reaches the
segmenter no earlier than cycle a + 3, and the last segment of any earlier
command with bytes left the segmenter by cycle a - 5, so the command register
is empty in at least one cycle between them. A byteless earlier command is a
stream's closing command, which an idle cycle also follows before the next
stream's first word can be parsed, or a dropped command, which clears
``warm`` itself. Between that idle cycle and the token's first match bytes
come only the token's own literal commands, which do not set ``warm``. So the
first match bytes of every token without contention travel with the flag.

Alternatives
------------

.. list-table::
   :header-rows: 1

   * - Alternative
     - Why not taken
   * - Age of the open word: flag a segment once its word has waited a set
       number of cycles
     - The age that matters is counted from the token's input word, which
       the segmenter does not know. A limit of one joined segment leaves the
       29 population tokens whose segment came 4 cycles after their word at
       10 cycles, and a limit of none flags every word.
   * - Fill or flush: hold a word only when the next command completes it
     - Still one cycle too many for tokens 4 cycles behind their word, and
       the compare on the parser's command outputs would sit on the parser's
       late paths into ``item.flush``.
   * - An age carried with each command from the input register through the
       window and parser
     - Exact, and a word could then wait where a token came early. It adds
       registers to the parser-to-window loop, which has +28 ps at SS, and
       to the wide command registers.
   * - A timer on the assembler's held bytes, sending them without a marker
     - Changes ``push_valid`` and so the enables of the output queue's
       128-bit entries and the assembler's held word, and still needs the
       token's age.
   * - Flag the first copy after an idle cycle (taken)
     - One new flop, and the flush bit of the scoreboard's two entries
       changes, both from this stage's flops. It costs a short word at the
       head of a burst where a later command would have filled it.

The patch went through four versions on the branch. The first flagged only
a command's last segment, set ``warm`` when a command with a copy was
consumed, and also cleared it at each stream's last command. An idle cycle
always follows that command before a lone token, so the second took the
term out: it had raised the short words of the ``random`` run (seed 1) from
12 to 244, and without it they were 72. The third flagged every segment of
the command and set ``warm`` from flops alone, gated by the scoreboard's
ready and the end marker, with 32. Those two gates change only tokens that
meet contention, and scratch mutants of them passed every run, so the fourth
reads neither, with the same 32. A scratch version that set ``warm`` at any
segment of a command with a copy failed 21 population tokens at 10 and 11
cycles: where a command's literals fill the block, its first match bytes
come in its second segment, hence the compare of the literals left with the
space in the block.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Change
     - Fan-in
   * - ``u_segmenter.warm``
     - new, one bit, reset to 0
     - ``u_segmenter.current_valid``, ``dropping``, ``warm``,
       ``current_copy``, ``current_literal_left[4:0]``, ``position[3:0]``
       (13 bits of 6 registers)
   * - ``u_scoreboard.spare[4]``
     - next state changed (the item's flush bit)
     - as before, plus ``u_segmenter.current_copy`` and ``u_segmenter.warm``
   * - ``u_scoreboard.command[4]``
     - next state changed (the flush bit, loaded from the item or the spare
       entry)
     - as before, plus ``u_segmenter.current_copy`` and ``u_segmenter.warm``

No other register changes its next state: ``u_rotate_xbar.read_flush``,
``u_rotate_xbar.stage_flush`` and ``u_out_asm.final_flush`` copy the bit, and
the ports, the pin list and ``TOKENS_PER_CYCLE`` = 2 are as released. The new
term of the flag reaches the changed bits through one AND-OR beside the
released term, and the parser's ``command_valid`` can stay on the last input
of that gate. Timing was not run here; the layout ECO gives the slack.

Edge cases
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
     - Stream and run
   * - A stream's last word
     - The token's word leaves at once. The last command also carries
       ``item.last``, as before.
     - ``latency``: C4 as the last word, and the same word with six more
       tokens behind it as input flows on (8 cycles each)
   * - An error in a later token of the word
     - The first token's word leaves at once, and the end marker behind the
       error sends the rest. A dropped command clears ``warm``.
     - ``latency``: causes 0 to 3 after two matches at offset 32 (8 cycles,
       bytes and cause checked); errors with dropped input of 40 and 400
       bytes, then a stream at once
   * - ``out_ready`` low
     - A flagged segment keeps its flag in the scoreboard
       (``spare_item_kept``). A segment that waits in the segmenter for the
       scoreboard loses the flag after its first cycle, since ``warm`` is
       set once it is offered. The output is held then, so the token has
       contention, and the flag only shapes the word.
     - ``backpressure``: 8 C4-shaped streams and 8 streams of 40 short
       tokens under 30% stalls, classed
   * - A bank conflict
     - The flagged item waits in the scoreboard with its flag. Such tokens
       are marked and have no bound.
     - ``latency``: L1's population, far bands
   * - Beside the realigning word after a flush
     - The flagged word is short inside the block, and the word that
       completes the block realigns as before.
     - ``latency``: a flush 1, 5, 8 and 12 bytes into block 20, then a match
       that stops short of the block's end, fills it, or runs 4 bytes past
       it, with later tokens (12 streams, 8 cycles each)
   * - The first cycle after a core reset
     - ``warm`` resets to 0, and the command register stays empty for at
       least three cycles after the release anyway.
     - ``reset``: resets held 1, 3 and 6 cycles in a run of short tokens,
       each followed by a stream whose first word comes in the first cycle
       after the release and whose first token shares its word (6 streams,
       lone, 8 or 9 cycles)

The output assembler's ``emit_flush`` branch stays unreachable by the
argument of record 21, since the patch only raises the flag on more
segments: a segment without the flag still implies that the spare entry or
the parser holds a command. The k-induction proof of this is described in
the notes on the assembler's flush branch beside this file, and coverage
still lists the branch.

Bench
-----

The patched bench reads ``lane_latency_eco1.hex``, ``lane_reset_eco1.hex``
and ``lane_backpressure_eco1.hex`` after the run's own case file, which the
case generator writes from the reference model beside the released files.
Every token without contention is held to 9 cycles as it is measured,
including L1's population, and ``match_latency_cycles`` is the worst over
all of them. Sharing the first match word with later bytes no longer counts
against a token that is to be alone. Any word shorter than 16 bytes, other
than a stream's last, fails inside the short-token windows of the ``tokens``
run and inside a new window kind over runs whose words must fill: 512
chained 5-byte tokens, 512 unchained 4-byte matches at offsets 32 to 47, 512
Snappy literal elements of 1 to 8 bytes, and short tokens between copies of
20 to 40 bytes, each after a pause. The fifth of five matches at offset 1
is printed on its own line. The bench's limit on gaps went from 8,192 to
16,384 and its watchdog from 400,000 to 600,000 cycles.

``signoff run -j 4 signoff/lzd_lane_eco1.toml --only lock,design,bench``,
on an earlier version of the patch in a development build (the tables below
are that run's; record 23 in runs/ gives the released patch's, whose
``latency`` run has 6,454 tokens without contention):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        15 of 15 items passed, 28 s
   figures: bench_literal_bytes_per_cycle=16 bench_copy_bytes_per_cycle=16 bench_match_latency_cycles=9 bench_match_latency_conflict_cycles=11 bench_short_tokens_per_cycle=1.6 bench_short_bytes_per_cycle=8

.. list-table:: Bench figures
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - ``literal_bytes_per_cycle``
     - 16
     - 16
   * - ``copy_bytes_per_cycle``
     - 16
     - 16
   * - ``match_latency_cycles``
     - 9 (5,623 tokens)
     - 9 (6,420 tokens)
   * - ``match_latency_conflict_cycles``
     - 11
     - 11
   * - ``short_tokens_per_cycle``
     - 1.60
     - 1.60
   * - ``short_bytes_per_cycle``
     - 8.00
     - 8.00
   * - C4, four matches at offset 32
     - 11
     - 8
   * - C4, first of five matches at offset 1
     - not measured
     - 8
   * - C4, fifth of five (behind earlier bytes)
     - 10
     - 10
   * - L1 population, 768 tokens: 8, 9, 10, 11 cycles
     - 544, 170, 48, 6
     - 635, 133, 0, 0
   * - L1 population sharing the first match word
     - 153, worst 11
     - 12, worst 8
   * - ``check-chain-latency`` on its level
     - FAIL, 11
     - PASS, 9

.. list-table:: Measured tokens by class, ECO 1 bench
   :header-rows: 1

   * - Run
     - Output held
     - Behind earlier bytes
     - Marked
     - Without contention
     - Of these, sharing a word
   * - ``latency``
     - 0
     - 7
     - 724
     - 6,420, worst 9
     - 13, worst 8
   * - ``reset``
     - 144
     - 0
     - 0
     - 19, worst 9
     - 0
   * - ``backpressure``
     - 1,010
     - 28
     - 0
     - 17, worst 9
     - 5, worst 8

.. list-table:: Words at the port on the released cases and bench (short: before a stream's last word)
   :header-rows: 1

   * - Run
     - Words, 1.0
     - Short, 1.0
     - Words, ECO 1
     - Short, ECO 1
   * - ``workload``
     - 2,433
     - 0
     - 2,434
     - 2
   * - ``latency``
     - 111,920
     - 14,703
     - 112,001
     - 14,821
   * - ``offsets, window``
     - 41,007
     - 275
     - 41,036
     - 312
   * - ``errors``
     - 1,930
     - 105
     - 1,984
     - 170
   * - ``snappy``
     - 7,539
     - 32
     - 7,543
     - 40
   * - ``short``
     - 813
     - 3
     - 814
     - 5
   * - ``backpressure``
     - 4,443
     - 61
     - 4,460
     - 79
   * - ``reset``
     - 2,052
     - 15
     - 2,053
     - 18
   * - ``random, seed 1``
     - 8,364
     - 12
     - 8,374
     - 32
   * - ``random, seed 2``
     - 8,361
     - 6
     - 8,366
     - 16
   * - ``random, seed 3``
     - 8,362
     - 8
     - 8,360
     - 4
   * - ``tokens``
     - 76,995
     - 305
     - 77,017
     - 345
   * - ``chain_latency``
     - 9,704
     - 2,876
     - 9,848
     - 3,090

The released bench passes every run on the ECO 1 RTL, ``chain_latency``
included. Short words grow where bursts start after a pause or a stream
boundary, and the steady runs keep full words: ``tokens`` sends 345 short
words where release 1.0 sent 305, and the patched bench finds none inside
its six short-token windows, the figure's included, on either RTL. A
flagged word leaves a short word and the realigning word behind it, so each
flag costs at most one word a block. The lane still moves one word a cycle
at most, and the byte rates are unchanged.

The twelve runs of the design file and ``chain_latency`` also pass in the
simulator, through ``tools/sim/run.sh`` on the sources of ``make
eco1-sources``, with the same figures as in Verilator.

The patched bench fails on the 1.0 RTL: the ``latency`` run stops after 20
failures, the first "stream 22: token at byte 32 took 11 cycles without
contention, above 9", and ``make check-chain-latency-eco1-faults`` runs the
patched bench's ``chain_latency`` run on the 1.0 RTL and passes only when it
fails on a token above 9.

Mutants and coverage
--------------------

``signoff run -j 4 signoff/lzd_lane_eco1.toml --only mutants,coverage``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 351 s
           note: survivor 9 (all): lzd_scoreboard.sv:87: u_scoreboard.spare[4] stuck at 0
           note: survivor 24 (all): lzd_out_asm.sv:251: 'emit_full | emit_short' stuck at 1 as the condition of '(emit_full | emit_short) ? merged : held_masked', in the logic of u_out_asm.push_data

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (record 22)
     - ECO 1
   * - Mutants, all
     - 28 of 30
     - 28 of 30 (1 more proved equivalent)
   * - Mutants, control
     - 20 of 20
     - 20 of 20 (1 more proved equivalent)
   * - Lines
     - 99.37 %, 1,104 of 1,111
     - 99.37 %, 1,109 of 1,116
   * - Branches
     - 99.27 %, 408 of 411
     - 99.27 %, 410 of 413

The two survivors are those of releases 1.0 (records 13 and 15), and the
uncovered places are the same three: the assembler's ``emit_flush`` branch
and two parser branches. Survivor 9 drops the flush flag of an item that
waited in the scoreboard's spare entry. The new flag does not reach it
either, because a token without contention never waits there, and the
assertion ``spare_item_kept`` still covers it.

The draw put no mutant into the new lines, so the new logic was mutated by
hand in a scratch copy and run through ``latency``, ``reset``,
``backpressure`` and ``tokens`` of the patched bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - New flag term stuck at 0
     - caught, C4 at 11 cycles
   * - ``current_copy`` in the flag stuck at 1
     - caught, short words in the Snappy literal run
   * - ``~warm`` in the flag stuck at 1
     - caught, short words in a run that must fill
   * - ``current_valid`` in ``warm`` stuck at 1
     - caught, C4 at 11 cycles
   * - ``warm`` no longer held
     - caught, short words between long copies
   * - ``current_copy`` in the set stuck at 1
     - caught, a 17-literal token at 12 cycles
   * - The literal compare in the set stuck at 1
     - caught, population tokens at 10 cycles
   * - ``~dropping`` stuck at 1
     - survives; in the ``drop_latency`` run (below) it moves tokens from 10
       and 11 cycles to 12 and 13
   * - Reset of ``warm`` lost
     - survives; the register is cleared by the empty command register in
       reset and after the release

A lone token behind a dropped word
----------------------------------

Writing the error cases found a miss that both releases share. A stream
whose failing copy leads its last input word after a pause, and right behind
it a stream whose first token is alone: the token's words are taken while
the lane drops the rest of that word, and its first match bytes leave 10 to
13 cycles after its last word (``lane_drop_latency.hex``, 16 streams, tokens
of 4 to 28 literals with and without later tokens). Release 1.0 gives 10 to
13, ECO 1 10 and 11. The delay is in the parser, which parses the next
stream only after the dropped word, so no flush can mend it. The interface
does not name the dropped input as contention. The streams stay out of the
bench's list, and ``make check-drop-latency-eco1`` runs them and fails as a
listed miss, to be judged by the requirement's owner.

Not run
-------

Synthesis, layout, equivalence, timing and gate-level simulation of the
patched RTL, which belong to the layout ECO, and the top bench, so the cost
of the short words at the top's write-back port is not measured here. The
edge cases above are those written with the patch. The review of the
change, in the design review's section "Review of the release 1.1 flush",
read an earlier form of the patch.
