Lane match latency over a population of lone tokens
===================================================

Record 09 saw lone far copies after an input pause take 10 to 12 cycles
from input to output in scratch runs. The lane bench's ``latency`` run now
measures a generated population of such tokens beside the directed cases,
and two RTL changes bring every lone token without contention to 9 cycles
or fewer, except matches of 529 bytes or more, which stay open at 10. A
second parser change for those matches met 9 cycles but lost 20 ps of setup
in layout, and was not kept.

Population
----------

``lone_lz4`` (seed 112) and ``lone_snappy`` (seed 113) in
``model/gen_cases.py`` write the population into
``tests/cases/lane_latency.hex``. Each measured token follows an input
pause and starts the input word after it. A short near copy before the pause
sets the output alignment, so every alignment modulo 16 is met with every
literal count from 0 to 64 in each offset band (1 to 15, 16 to 96, and 97 to
65,535 twice), and 96 tokens have match lengths of 274 to 5,373. Snappy
copies of 16 to 64 bytes add the offsets 65,535 and 65,536 at every
alignment. A copy of 16 bytes or more fills the word that holds its first
match bytes whatever comes next. A shorter copy is measured only where the
rest of its last input word can hold the start of a token without literals,
and the input pauses again behind it, so that the token stays alone.

The bench cannot see the banks, which its rules keep it from reaching into
(a hierarchical reference to ``u_scoreboard`` fails sign-off's design
check: ``bench/inside: 1 places where the bench reaches inside the
design``). The generator therefore marks, from the bank mapping, each token
whose reads for its first 16 copy bytes share a bank with the write of one
of its own blocks ahead of them. Far offsets of the main population are
drawn again until unmarked, and 383 marked tokens form a set of their own.
A scratch run with a display on the scoreboard's conflict signal (not
committed) checked the mark on both RTL versions: 99 of the 383 marked
tokens met a conflict on a read that serves their first 16 bytes, and no
unmarked token did.

Cause
-----

On the frozen RTL (commit 1472e42, lane RTL as at e6e9954), 175 of 4,350
lone tokens without contention and with at most one length byte of 255 took
10 or 11 cycles. A failing case: LZ4 token at output byte 68,161 (alignment
1), 21 literals, offset 60, length 48. The word holding its last byte is
accepted in cycle 5,575 and the first match bytes leave in cycle 5,585, 10
cycles later. Two things add up:

- The token's literals cross an input word. The last word brings the tail
  of output block 164 (lane 15) and the head of block 165, and the parser
  sends one command a cycle, so the copy's command leaves a cycle late.
- The flush at the input pause left the output words one byte off the
  16-byte block grid (``align`` = 15 in ``lzd_out_asm``). The word with the
  first match bytes (block 165, lane 1, to block 166, lane 0) therefore
  waits for block 166 as well.

Either one alone gives 9 cycles. The record 09 cases, far copies with 27
or more literals after a flush, fit this description, but their scratch
cases were not kept and were not rerun. A third cause hit long matches: the
parser summed the bytes of 255 in a match length one a cycle, and the
literals in front of such a copy left as a command of their own, so a
match of 5,119 bytes or more took 27 or 28 cycles.

Fix
---

Two changes, both after freeze, for the failing cases above:

- ``lzd_out_asm``: the word that a flush leaves inside a block goes out
  short when that block is complete (one more term in ``emit_short``), so
  the words after it are whole blocks again. A lone token's first match
  bytes then never wait for the next block. Each flush now costs one more
  short word, and a flush happens only when the input runs dry.
- ``lzd_parser``: a match length whose first byte of 255 is followed by a
  byte below 255 in the window completes with the token, as one command.
  Further bytes of 255 are summed up to 16 a cycle (``run_count``) in place
  of one.

An attempt that made the parser wait a cycle for the next input word,
instead of sending a literal chunk cut short by the window, changed
nothing for the failing case (the last word still feeds two blocks) and
made other tokens later, and was dropped.

Results
-------

``latency`` run. The 4,416 tokens without contention are the eight directed
LZ4 cases and the unmarked population. The four directed Snappy copies sit
behind their own literal element, which counts as contention, and are
reported apart at 8 cycles.

.. list-table::
   :header-rows: 1

   * - Tokens
     - Frozen RTL
     - Fixed RTL
   * - 4,350 without a second length byte of 255
     - 8: 765, 9: 3,410, 10: 174, 11: 1
     - 8: 2,756, 9: 1,594
   * - 66 with match lengths of 529 or more
     - 9 to 28 (65 above 9)
     - 8: 7, 9: 47, 10: 12
   * - 383 marked for a bank conflict
     - 8: 47, 9: 256, 10: 55, 11: 24, 12: 1
     - 8: 204, 9: 143, 10: 28, 11: 8
   * - ``match_latency_cycles``
     - 28
     - 10
   * - ``match_latency_conflict_cycles``
     - 12
     - 11

.. code-block:: text

   latency: worst of 4416 match tokens without contention, from acceptance of the token's last byte to its first match bytes
   latency: 383 tokens met a bank conflict, 4 met other contention, 12 with a long match length took 10 cycles
   FIGURE match_latency_cycles 10
   FIGURE match_latency_conflict_cycles 11

The bench fails any token without contention above 9 cycles, and holds the
long matches to 10. On the frozen RTL it stops at its twentieth failure
(``token at byte 66417 took 10 cycles without contention, above 9``), and
with the gap records taken out of the case file every token fails as not
alone. The other eleven runs pass unchanged, and ``literal_bytes_per_cycle``
and ``copy_bytes_per_cycle`` stay at 16.0. The twelve runs take 2.7 s of
simulation together (``rtl_simulation_s``). The top bench passes on the new
lane (``signoff run signoff/lzd_top.toml --only design,bench``, 16 of 16,
``engine_bytes_per_cycle`` 64).

Timing
------

``make layout-lane LANE_THREADS=8`` at commit 179b919 (about four minutes
of layout after synthesis), then ``signoff run signoff/lzd_lane.toml --only slack -j
4`` on that layout:

.. code-block:: text

   Note: [FLOW-040] 32249 cells, 4647 of them registers, area 26384.6; the clock of 1000 ps is met with 6 ps to spare
   PASS  slack        36 of 36 items passed, 597 s
   figures: period_ns=1 setup_slack_ns=0.037335 hold_slack_ns=0.020968

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 13
     - Record 14
   * - Synthesized cells (sign-off's count)
     - 31,058
     - 32,217
   * - Setup at SS
     - +15.4 ps
     - +37.3 ps (``in_data[6]`` into ``u_in_buffer.head_data``)
   * - Hold at FF
     - +16.8 ps
     - +21.0 ps
   * - Placed cells, utilization
     - 38,932, 58%
     - 39,762, 58%
   * - Router violations
     - 0
     - 0

The worst setup path moved from ``out_ready`` into the output queue's port
gate to an input port, so the gain comes from placement, not from a shorter
path. The next paths are the command register into the crossbar's lane plan
(+41.7 ps) and the input register into the parse window (+41.9 ps). The
parser's consume loop, which the length-byte change lengthens, is not among
the five worst. The synthesis estimate keeps 6 ps in hand, against 1 ps
(31,090 cells) in the last build of the lane before the change.

Lane sign-off
-------------

The lane's whole sign-off on that layout, ``signoff run
signoff/lzd_lane.toml -j 4 --record`` (51 minutes), with the latency goal on
``signoff/pending``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        3 of 4 items passed
           fail bench_match_latency_cycles: 10 (at most 9) [open: ...]
   SIGNOFF OPEN lzd_lane (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

The drop is 0.67% on VDD and 0.49% on VSS (0.66% and 0.57% at record 13),
power 155.2 mW (154.8 mW), the worst slew 0.234 ns against 0.32 ns, and
coverage 99.3% of lines and 99.2% of branches (99.6% and 99.5%). Mutants:
28 of 30 caught and 20 of 20 in control logic, with the two survivors of
record 09. ``runs/signoff.csv`` holds the lane's figures of this run.

Second parser change: the whole length field
--------------------------------------------

The first change leaves the 12 matches of 529 bytes or more at 10 cycles,
because the parser takes only one byte of 255 with the token and sums the
rest in ``S_MATCH`` a cycle later. The second change took the whole match
length field with its token whenever its closing byte, the first byte
below 255, is in the window. For each window byte from 2 to 18 at which a
field can start, the parser found the closing byte by an AND of byte tests
and formed the bytes to take, the number of bytes of 255 and the closing
byte, all from the window alone. The header and literal lookups picked
these by ``literal_nibble`` and ``literal_index`` as they pick the offset,
so the parse loop saw multiplexers only, and the length (19 plus 255 per
byte of 255 plus the closing byte) was summed behind them. A field that
does not close took every byte left in the window and went on in
``S_MATCH`` as before.

Function. The lane bench passed all twelve runs in the simulator and under
sign-off (``signoff run signoff/lzd_lane.toml --only design,bench -j 4``,
design 14 of 14, bench 15 of 15), and the model's tests passed (27).
``literal_bytes_per_cycle`` and ``copy_bytes_per_cycle`` stayed at 16.0 and
the short-token figures at 1.60 tokens and 8.00 bytes a cycle. The chain
latency cases of record 19 still took 11 cycles.

.. list-table::
   :header-rows: 1

   * - Tokens
     - First change
     - Second change
   * - 4,350 without a second length byte of 255
     - 8: 2,756, 9: 1,594
     - 8: 2,756, 9: 1,594
   * - 66 with match lengths of 529 or more
     - 8: 7, 9: 47, 10: 12
     - 8: 51, 9: 15
   * - 383 marked for a bank conflict
     - 8: 204, 9: 143, 10: 28, 11: 8
     - 8: 204, 9: 143, 10: 28, 11: 8
   * - ``match_latency_cycles``
     - 10
     - 9
   * - ``match_latency_conflict_cycles``
     - 11
     - 11

.. code-block:: text

   latency: 383 tokens met a bank conflict, 4 met other contention, 0 with a long match length took 10 cycles
   FIGURE match_latency_cycles 9
   FIGURE match_latency_conflict_cycles 11

Timing. Synthesis estimated a miss of 7 ps (33,352 cells) where the build
of commit f745861 kept 6 ps (32,249 cells). The estimate's worst paths were
the output ports of ``u_out_queue``, whose required time the estimate put
19 ps earlier in this build. Between registers the estimate gained: the
worst such path went from +6.5 ps (window to window, the parse loop) to
+19.3 ps (window to ``history_count``).
Since main now stitches the lane's chains by clock net (record 17), both
RTL versions were laid out from that commit's flow, ``make layout-lane
LANE_THREADS=4`` (about five minutes each), and judged by ``signoff run
signoff/lzd_lane.toml --only slack -j 4``:

.. code-block:: text

   f745861:        figures: period_ns=1 setup_slack_ns=0.048293 hold_slack_ns=0.02213
   second change:  figures: period_ns=1 setup_slack_ns=0.028166 hold_slack_ns=0.022287

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 14 layout (179b919)
     - f745861
     - Second change
   * - Synthesis estimate
     - +6 ps, 32,249 cells
     - +6 ps, 32,249 cells
     - -7 ps, 33,352 cells
   * - Setup at SS
     - +37.3 ps
     - +48.3 ps (``in_valid`` into the spare word's clock gate)
     - +28.2 ps (``in_data[29]`` into ``u_in_buffer.head_data``)
   * - Hold at FF
     - +21.0 ps
     - +22.1 ps
     - +22.3 ps
   * - Hold buffers in the routed netlist
     - not counted
     - 2,873
     - 3,318
   * - Router violations
     - 0
     - 0
     - 0

Every slack item passed (36 of 36) on both layouts. The change lost 20.1
ps of setup at SS against the same flow without it, and 9.1 ps against
record 14's layout, but it keeps +28.2 ps, more than the +15.4 ps at which
the lane signed off at record 13, and it is the only way found to meet the
bound for these tokens. It is kept, and the bench's allowance of 10 cycles
for matches of 529 bytes or more is gone, as is the pending row. The whole
sign-off of both levels on it is the clean rebuild of record 20.
The worst path is not in the parser: it runs from an input port through
three hold buffers and two gates into the input register, and the routed
lane carries 445 more hold buffers than the build without the change. We
take it that the added lookups (about 1,100 cells) moved placement and the
clock tree enough to shift the input ports' hold repair, but this was not
traced path by path. Whether a second
layout, or a lookup that selects the closing byte once behind the
multiplexers, recovers the slack was not tried. The lane's other sign-off
checks, its mutants and its equivalence proof were not run on this change
before the clean rebuild.

Open and unchecked
------------------

- A copy that ends inside its output word, followed at once by a further
  token, waits for that token's bytes to fill the word. Such a token is not
  alone under the interface's rule. In a scratch variant of the population
  with copies of 4 to 15 bytes and no pause behind them, 638 of 1,007 such
  tokens took 10 cycles (before the fix 907 of 1,019 took 10 and 43 took
  11). The ``chain_latency`` run now measures 768 tokens with 1 to 3
  further tokens in their input word (record 21): 54 of the 153 that share
  their first match word take 10 or 11 cycles.
- Short copies (under 16 bytes) are measured only for literal counts whose
  token leaves at most 3 bytes in its last input word, and Snappy copies
  only from 16 bytes.
- The branch of ``lzd_out_asm`` that flushes held bytes on a flush marker
  (``emit_flush``) is no longer reached by any run: once words realign with
  their blocks, a marker finds no held bytes. Record 21 argues from the RTL
  that no input reaches it, but no formal proof backs that, and the branch
  stays in the RTL, uncovered.
- The top was not rebuilt on the new lane, and its sign-off was not run
  again. Its bench passes on the new lane RTL (above).
