Lane and top, cases of the latency changes review
=================================================

The review of the latency changes (L1 to L6 in the design review table)
proposed streams for five of its findings. They are now cases of the lane
bench, written by the case generator from the reference model, in the
existing runs ``errors``, ``latency`` and ``short``, and the top's ``gaps``
run. The streams were added while the clean rebuild of both levels (record
20) was running, on the RTL of commit 041312d, which they leave unchanged.
The rebuild was started again at commit 6478f7b, which holds them, so its
whole sign-off runs of both levels ran them too.

``signoff run signoff/lzd_lane.toml --only design,bench -j 3`` on the cases
of commit ec3e003:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 32 s
   figures: bench_literal_bytes_per_cycle=16 bench_copy_bytes_per_cycle=16 bench_match_latency_cycles=9 bench_match_latency_conflict_cycles=11 bench_short_tokens_per_cycle=1.6 bench_short_bytes_per_cycle=8

The twelve runs simulate 595,145 cycles in 6.1 s together (the ``latency``
run 378,131 cycles, up from 216,220). The ``latency`` run prints:

.. code-block:: text

   latency: worst of 5578 match tokens without contention, from acceptance of the token's last byte to its first match bytes
   latency: 724 tokens met a bank conflict, 4 met other contention
   FIGURE match_latency_cycles 9
   FIGURE match_latency_conflict_cycles 11

Cases
-----

.. list-table::
   :header-rows: 1

   * - Finding
     - Stream
     - Run
     - Result
   * - L2
     - 320 bytes out, a pause, ``F0 31``, 64 literals, offset ``40 01``, 4-byte match
     - ``latency``
     - 9 cycles, marked
   * - L2
     - 272 lone tokens, 48 to 64 literals, offsets 300 to 340 and 556 to 596, every alignment
     - ``latency``
     - 259 marked: 85 at 8, 105 at 9, 65 at 10, 4 at 11; 13 unmarked at 9 at most
   * - L3
     - ``3F 61 62 63``, offset ``03 00`` or ``00 00``, 26 bytes of 255, with and without a 20-cycle pause
     - ``errors``
     - "abc", no match byte, cause 3, all four pass
   * - L3
     - 76 lone tokens with fields of 1 to 64 bytes of 255, 12 with a pause inside the field
     - ``latency``
     - 65 at 8, 11 at 9
   * - L4
     - ``05 08 61 62 63 06 03 00``, measured with its literal as one token
     - ``latency``
     - 8 cycles
   * - L4
     - 1,015 lone Snappy pairs, literal of 10 to 13 bytes and a copy of each tag, offsets up to 65,536
     - ``latency``
     - 282 at 8, 733 at 9
   * - L5
     - 320 bytes out, a pause, ``E0``, 14 literals, ``0E``, 4 cycles, then ``01`` as the last word
     - ``latency``
     - 8 cycles, marked (by the old and the wider mark)
   * - L5
     - 137 lone tokens of 14 to 28 literals cut by a pause of 1 to 8 cycles
     - ``latency``
     - 80 marked at 9 at most, 57 unmarked at 9 at most
   * - L6
     - ``F0 2D``, 60 literals, ``01 00`` (64 out, or 70 with a 10-byte match), then ``00`` alone, with and without a 60-cycle pause
     - ``short``
     - pass; 3 of 4 end with a count-0 last word, no error
   * - L6
     - ``F0 2D``, 60 literals, ``01 00``, then ``00`` alone in the last beat, with and without a pause
     - top ``gaps``
     - pass; both end with a count-0 last beat, no error

No case failed, so none moved to a project check outside the bench's list,
and ``signoff/pending`` is unchanged. L1 is C4, whose streams stay in
``make check-chain-latency`` (not run here).

L2 and L5 do not take the review's cycles. The L2 stream takes 9 where the
review worked 10, but 69 tokens of the L2 population take 10 or 11. The L5
stream takes 8 where the review worked 9, and the mark as it stood already
caught it through the read of the copy's second block. Its wider form, for
the words that a flush writes, adds one token of 137.

Bench and generator
-------------------

The bench gained two record options. A gap can be exact, for the short
pauses of L5, and then it is neither lengthened nor followed by an output
check. A stream flag allows an empty last word when the LZ4 final sequence
adds no byte, which the generator sets from the model. With that flag
cleared, the ``short`` run fails on streams 96, 97 and 99 with "empty last
word on a good stream", so the check still bites. The bench now prints the
count of such words. Its record memory went from 131,072 to 262,144 records
for the longer ``latency`` file.

The top's ``gaps`` run has the L6 stream too, as two more streams (IDs 85
and 86, with and without a 64-cycle pause after the first beat).
``signoff run signoff/lzd_top.toml --only design,bench -j 3`` on commit
66403e3:

.. code-block:: text

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 108 s
   figures: bench_engine_bytes_per_cycle=64 bench_power_window_start_ns=682.4 bench_power_window_end_ns=1104.4

The ``gaps`` run prints:

.. code-block:: text

   top bench: stream 5 (ID 85): empty last beat after 64 bytes, its final sequence adds none
   top bench: stream 6 (ID 86): empty last beat after 64 bytes, its final sequence adds none

With the stream flag cleared, the same run fails on both with "empty last
beat after 64 bytes without an error".

Not run: the mutant, coverage and gate-level checks of either level on the
new cases, and any layout or whole sign-off.

The review's held cases, resets and stress runs
-----------------------------------------------

The review's cases that held, its resets and its wider L1 population are now
streams too, on the same RTL (commit 883825c leaves the lane as at 041312d).
All are written by the case generator from the reference model and checked
byte for byte at the ports.

Bench
~~~~~

Every measured token is now put in one class, in this order: the output
held (``out_ready`` low between its last input word and its first match
bytes), behind earlier bytes, marked for a bank conflict, or without
contention. Tokens without contention whose first match word also carries
bytes of a later token are counted apart as well, since the interface does
not call them alone. The bench still holds every token without contention
to 9 cycles, as before. Each run with probes prints one line of these
counts, and only the ``latency`` and ``chain_latency`` runs print the latency
figures, so the stress runs do not feed ``match_latency_cycles``.

A token that is to be alone now keeps ``out_ready`` high from its first
input word until its match bytes leave. Without that, the stress runs can
never hold such a token to the bound. With the hold taken out of a scratch
copy of the bench, the ``reset`` run fails with "stream 34: token at byte 0
was to be alone in the lane", and ``backpressure`` with the same message for
stream 21.

Resets and stress runs
~~~~~~~~~~~~~~~~~~~~~~

In the ``reset`` run, a stream starts on an idle lane with one input word
that gives 320 + r bytes (r = 1, 8 and 15), and a 70-cycle pause behind it
flushes a short word r bytes into block 20. The next word completes that
block, and its word realigns the output. The reset falls either at the end
of the pause, in the cycle in which the bench has checked that every
flushed byte has left, or 0, 1 and 3 cycles after the next word is taken.
Resets are held for 1, 3 and 6 cycles. A scratch copy of the assembler that
printed its state as each reset reached it saw ``align`` at 15, 8 and 1 and
no held bytes at all twelve, so every reset lands between the flush and the
realigning word. (A first placement at 5 cycles reached the assembler after
the realigning word had left for r = 8 and 15.) Each reset is followed by a
stream whose first token is alone (nine LZ4 tokens and three Snappy
literal-and-copy pairs). All twelve come out right, eight in 8 cycles and
four in 9.

A scratch copy of the output assembler that kept ``align`` across a reset
(with a power-up value of 0) passes main's ``reset`` run and fails this one
at stream 34, the first stream after such a reset (16 of 16 bytes wrong
from byte 0).

The ``backpressure`` and ``reset`` runs now probe their other match tokens
too, one for each input word (a token is probed when it starts after the
last word of the one probed before it). Since input gaps can cut these
tokens at any word boundary, the generator marks a token when the mark holds
for any such cut. ``backpressure`` also has eight streams that start with a
lone token after an idle lane.

.. list-table:: Measured tokens by class (``signoff ... --only design,bench,coverage``, below)
   :header-rows: 1

   * - Run
     - Output held
     - Behind earlier bytes
     - Marked
     - Without contention
     - Of these, sharing a word
   * - ``backpressure``
     - 917
     - 29
     - 0
     - 9, worst 9 (7 at 8)
     - 1, at 9
   * - ``reset``
     - 144
     - 0
     - 0
     - 13, worst 9 (8 at 8)
     - 0
   * - ``latency``
     - 0
     - 4
     - 724
     - 5,623, worst 9
     - 1, at 9

Under 30% input gaps and 30% output stalls, nearly every token meets
contention, so the bound is asserted for few tokens in ``backpressure``.
Only one of them (stream 13, 1 literal and a 4-byte match at offset 8) is not
one of the eight lone tokens added to the run.

Held cases as streams
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Stream
     - Run
     - Result
   * - Realignment around errors
     - 320 + r bytes (r = 1, 8, 15), a pause, then a token whose literals stop
       one byte short of block 20's end or run 5 bytes into block 21, ending
       in each of the four causes, each followed by a good stream with a
       pause after its first word (48 streams)
     - ``errors``
     - bytes and causes right, and the good streams behind them right
   * - The earlier 10-cycle case
     - 21 literals across an input word, offset 60, length 48, first byte at
       alignment 1 after a flush, and 44 neighbours at alignments 0 to 3 and
       15 with 17 to 25 literals
     - ``latency``
     - 9 cycles; the 45 take 8 (18) or 9 (27)
   * - Offset 65,536 after a flush
     - 65,536 bytes of history, then at every alignment a pause and Snappy
       copies of 4, 5 to 15 and 16 to 64 bytes at offset 65,536 (tag 11),
       each followed by two literals and a second such copy (96 copies)
     - ``offsets``
     - bytes right
   * - Reach of the recent-output register
     - Copies at offsets 95, 96 and 97 past the lane of their first byte, at
       every lane, with 0 or 1 to 20 literals, with the input flowing and
       after a pause (192 copies)
     - ``offsets``
     - bytes right

The frozen RTL's case of record 14 is met here directly for the first time.
In a scratch copy of the output assembler without the realigning term in
``emit_short``, it takes 10 cycles again ("token at byte 1041 took 10 cycles
without contention, above 9"), so the stream tells the fix apart.

The flush branch of the output assembler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read the segmenter and the output assembler for the case in which a
flush marker finds held bytes (``emit_flush``), and found no input sequence
that reaches it on this RTL:

- Bytes are held only after a segment that finishes its command short of its
  block's end without the flush flag. A segment that does not finish its
  command always runs to the block's end, and since a word never spans two
  blocks after realignment, such a word always leaves.
- A segment carries the flush flag whenever no command waits. A flagged
  segment brings at most 16 bytes together with the held ones, so it leaves
  none behind.
- The flag is low only when the spare entry holds a command or the parser
  offers one. The command register then loads in the same cycle, so the
  next item is a segment or an end marker, and the end marker sends held
  bytes itself. A flush marker is only chosen with the command register
  empty.

The segmenter, the scoreboard, the crossbar and the assembler take their
reset from flops of the same stage, so a reset leaves none of them with held
state. The argument takes it that the scoreboard and the crossbar pass items
in order, one for one, which was not traced in their RTL here. Before the
realignment change a word could span two blocks, and a flagged segment could
then leave bytes held for the marker. A scratch copy of the assembler that
counted markers saw 8,328 flush markers over the twelve runs, none with held
bytes. Coverage still lists the branch (``lzd_out_asm.sv:296``) as its one
uncovered branch of the assembler. No formal proof was written: the argument
spans the segmenter, the scoreboard and the crossbar, and a cover property
on the assembler alone would be reached from free inputs.

The branch still matters for record 15's survivor 9. In a scratch copy
whose scoreboard drops the flush flag of an item that waited in its spare
entry (``spare[4]`` stuck at 0), such a segment leaves its bytes held, the
flush marker behind it sends them through ``emit_flush`` (10 times in the
``latency`` run), and the bench passes. So the branch is dead on this RTL,
but it hides that fault at the ports.

L1's wider population
~~~~~~~~~~~~~~~~~~~~~

The ``chain_latency`` run (``make check-chain-latency``, outside the
sign-off list) now also holds 768 match tokens, each starting an input word
after a pause, with 1 to 3 further tokens filling the rest of that word and
a pause behind it. They cover every output alignment, offsets in each band
(1 to 15, 16 to 96 and far, over 65,536 bytes of history) and copies of 4 to
39 bytes. The bench reports them as one population and fails the run once
at its end when any takes more than 9 cycles without contention, so the
whole population is measured. None was marked for a bank conflict.

.. list-table:: ``python3 scripts/check_chain_latency.py``, RTL of 041312d
   :header-rows: 1

   * - Tokens
     - 8 cycles
     - 9 cycles
     - 10 cycles
     - 11 cycles
   * - 615 whose first match word is theirs alone
     - 533
     - 82
     - 0
     - 0
   * - 153 that share it with later bytes
     - 11
     - 88
     - 48
     - 6

.. code-block:: text

   latency: chained population without contention, 615 alone (worst 9 cycles) and 153 sharing their word with later bytes (worst 11 cycles), by cycles 8: 544 9: 170 10: 48 11: 6
   BENCH FAIL: cycle 46917: chained population: worst 11 cycles without contention, above 9
   lane run chain_latency: FAIL, worst match latency 11 cycles (at most 9), log ...

Every token that is alone under the interface's definition meets the bound.
The 54 misses all share their first match word with a later token's bytes,
which is C4's question for the requirement's owner. The check was failing
already on C4's directed streams, and its line in the pending list does not
yet name the population. The check now prints only the tokens above 9
cycles and the population's summary.

Sign-off runs
~~~~~~~~~~~~~

``signoff run signoff/lzd_lane.toml --only design,bench,coverage -j 3`` at
commit 77fc273 (the same figures, items and coverage as at 6f72aa1 and
b10e08c):

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        15 of 15 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 51 s
   figures: bench_literal_bytes_per_cycle=16 bench_copy_bytes_per_cycle=16 bench_match_latency_cycles=9 bench_match_latency_conflict_cycles=11 bench_short_tokens_per_cycle=1.6 bench_short_bytes_per_cycle=8

Coverage is 99.37% of lines (1,104 of 1,111) and 99.27% of branches (408 of
411). The twelve runs simulate 684,007 cycles (up from 595,145) in 6.0 s
(``rtl_simulation_s``, which gave 5.0 s and 5.2 s for the earlier two
runs on this shared machine).

.. list-table:: Cycles of the changed runs
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``errors``
     - 2,629
     - 5,192
   * - ``backpressure``
     - 36,041
     - 36,213
   * - ``reset``
     - 4,789
     - 6,041
   * - ``offsets`` with ``window``
     - 44,464
     - 54,006
   * - ``latency``
     - 378,131
     - 379,793

``signoff run signoff/lzd_lane.toml --only mutants -j 3`` at commit 77fc273
(and before it at 6f72aa1) catches 28 of 30 mutants and 20 of 20 in control
logic, as on main. The two survivors are those of record 15 (the
scoreboard's ``spare[4]`` stuck at 0, and the output assembler's push-data
select stuck at 1, equivalent at the ports since a marker brings no bytes),
so the new streams catch no further mutant of sign-off's draw.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 378 s
           note: survivor 9 (all): rtl/lane/lzd_scoreboard.sv:87: u_scoreboard.spare[4] stuck at 0
           note: survivor 24 (all): rtl/lane/lzd_out_asm.sv:251: 'emit_full | emit_short' stuck at 1 as the condition of '(emit_full | emit_short) ? merged : held_masked', in the logic of u_out_asm.push_data

Not run: the gate-level runs on the new cases, any layout or whole
sign-off, and the top bench, whose cases are unchanged. The bench's latency
bound was seen to fail on the new streams only through the scratch copies
named above, not through a mutant of sign-off's own set.
