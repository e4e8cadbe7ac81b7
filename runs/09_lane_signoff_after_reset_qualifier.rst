Lane, sign-off after the assertions' reset qualifier
===================================================

The top's gate-level runs in run 07 failed from the all-ones start and the
third random start on lane assertions (``push_has_room``, ``credit_bounded``,
``merged_in_one_segment``). A trace of the all-ones start shows the reset
walking down the tree one stage a cycle:

.. list-table::
   :header-rows: 1

   * - Stage
     - Low from
   * - Top synchronizer, second flop
     - 1.5 ns
   * - Lane's ``core_rst_n`` pin
     - 3.5 ns
   * - Lane's unit resets
     - 5.5 ns

Every failure came before 5.5 ns, while the unit's reset still read its
power-up 1. Commit 54a825d makes every concurrent assertion wait for seven
low reset cycles in a row. A flag set by the first low cycle was not enough:
60 further random starts of the top's workload still failed 13 times, because
the tree's own random start can send a few early low cycles into one unit and
not its neighbours. At most five such cycles come from the tree, and the
first real reset lasts 20 cycles in the lane bench and over 120 at the top.
Only the assertions read the flag, so both synthesized netlists are
byte-identical to those laid out before, and the lane's layout stages did not
rerun (their stamps follow content).

A scratch copy with the scoreboard's credit count reset one too high still
fires ``credit_bounded`` right after reset, at 23 ns in the lane bench and at
244 ns in the top bench.

The lane's whole sign-off run, ``signoff run signoff/lzd_lane.toml -j 6
--record`` (about 30 minutes), on commit 54a825d:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Timing, drop and power are those of run 05 (same layout): setup +42.0 ps at
SS, hold +19.1 ps at FF, drop 0.71%, 154.6 mW.

Mutants: 28 of 30 caught, 2 proved equivalent. Two survive, and neither can
be caught by a check at the ports that follows the interface:

- ``u_scoreboard.spare[4]`` stuck at 0. Bit 4 of an item is its flush flag,
  and the spare register is read only when an item arrives while the
  command register stalls on a bank conflict. Without the flag the bytes of
  a short word leave one cycle later through the flush marker that follows,
  or join the next command's word. Bytes, order, flags and status are the
  same. In the bench runs with output stalls the words are packed
  differently (for example 16, 16, 3 bytes in place of 2, 16, 16, 1), and
  in 4,272 scratch runs of lone far copies the only difference was one short
  word a cycle later. The interface fixes neither the packing nor the cycle
  of a flush after a stall.
- The select of ``u_out_asm.push_data`` stuck at 1. It matters only on a
  push of a flush or end marker, and a marker always reaches the assembler
  with no new bytes, so the two inputs of the select are equal bit for bit.
  No port bit changes in any cycle of the twelve bench runs (285 marker
  pushes). Record 05 said it changed bytes above ``out_count``, which was
  wrong. The equivalence proof gave up on the depth of the pipeline.

The same scratch runs measured lone far copies (offset above 96, 27 or more
literals in the token) after an input pause at 10 to 12 cycles in 284 of
4,272 cases, when the previous flush had left the output words off a
bank-word boundary. The interface's 9-cycle bound is stated for a token with
nothing else in the lane, such as the cases the bench measures, and every
token with aligned output and every near copy stayed at 8 or 9. Whether the
bound should hold for every far copy is open.
