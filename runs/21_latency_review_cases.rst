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
