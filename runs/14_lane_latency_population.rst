Lane match latency over a population of lone tokens
===================================================

Record 09 saw lone far copies after an input pause take 10 to 12 cycles
from input to output in scratch runs. The lane bench's ``latency`` run now
measures a generated population of such tokens (``model/gen_cases.py``,
``lone_lz4`` with seed 112 and ``lone_snappy`` with seed 113, written into
``tests/cases/lane_latency.hex``) beside the directed cases. Each token
follows an input pause, in every output alignment modulo 16, with 0 to 64
literals and offsets in the three bands 1 to 15, 16 to 96 and 97 to
65,536.

Finding on the frozen RTL
-------------------------

The RTL at commit e6e9954 (lane RTL as frozen at 88bd598, with the changes
listed in the README) fails the run:

.. code-block:: text

   latency: 383 tokens met a bank conflict, 4 met other contention
   FIGURE match_latency_cycles 12
   FIGURE match_latency_conflict_cycles 12
   BENCH FAIL: cycle 206790: match latency 12 cycles, above 9, in 239 of 4416 tokens without contention

A failing case: stream 12, LZ4 token at output byte 68,161 (alignment 1),
21 literals, offset 60, length 48. The word holding its last byte is
accepted in cycle 5,575 and the first match bytes leave in cycle 5,585, 10
cycles later. Two things add up:

- The token's literals cross an input word. The last word brings the tail
  of output block 164 (lane 15) and the head of block 165, and the parser
  sends one command a cycle, so the copy's command leaves one cycle after
  the ideal.
- The flush at the input pause left the output words one byte off the
  16-byte block grid (``align`` = 15 in ``lzd_out_asm``). The word with the
  first match bytes (block 165, lane 1, to block 166, lane 0) therefore
  waits for block 166 as well.

Either one alone gives 9 cycles. Tokens with a match length of 274 or more
add a cycle for each length byte of 255, which the parser sums one a cycle,
and reach 12.
