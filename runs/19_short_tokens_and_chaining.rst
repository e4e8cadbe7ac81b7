Lane, short-token rate and the token-chaining review
====================================================

The plan's rate for short tokens at ``TOKENS_PER_CYCLE`` = 2 was a scratch
figure, and the token chaining had no review of its own. The lane bench's
``tokens`` run now measures ``short_tokens_per_cycle`` and
``short_bytes_per_cycle`` as the interface specification defines them
(Latency and throughput), and a review of the chaining from the
requirements, the plan and the interface gave eight cases (C1 to C8 in the
design review table), each now a stream of the lane bench. The RTL is that
of commit e6e9954, unchanged.

Short-token rate
----------------

``signoff run signoff/lzd_lane.toml --only design,bench -j 2`` on the
cases of commit 05bfc27:

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        15 of 15 items passed, 34 s
   figures: bench_literal_bytes_per_cycle=16 bench_copy_bytes_per_cycle=16 bench_match_latency_cycles=9 bench_short_tokens_per_cycle=1.6 bench_short_bytes_per_cycle=8

The twelve runs simulate in 1.9 s together. The ``tokens`` run prints:

.. code-block:: text

   window: short tokens, stream 2 output bytes 1316 to 8996, 1536 tokens and 7680 bytes in 960 cycles, 1.60 tokens and 8.00 bytes per cycle
   FIGURE short_tokens_per_cycle 1.60
   FIGURE short_bytes_per_cycle 8.00

.. list-table::
   :header-rows: 1

   * - Run of 2,048 tokens
     - Tokens a cycle
     - Bytes a cycle
   * - 1 literal, 4-byte match at offset 1 to 15 (the figure)
     - 1.60
     - 8.00
   * - 0 to 4 literals, 4- to 8-byte match
     - 1.01
     - 8.08
   * - ``00 01 00`` (no literals, offset 1)
     - 2.00
     - 8.00
   * - ``10 61 05 00``
     - 1.60
     - 8.00
   * - ``20 61 62 03 00``
     - 1.14
     - 6.86
   * - Snappy literal "a" and copy of 4 at offset 5 (elements)
     - 1.60
     - 4.00
   * - The figure's run with chaining switched off (scratch parser)
     - 0.80
     - 4.00

A command never runs past its output word and takes two tokens at most, so
5-byte tokens alternate between commands of two tokens and commands led by
the rest of a cut copy, and the rate is 8 bytes a cycle where the scratch
figure had 7.5. The bench fails the figure's run at one token a cycle or
less. A scratch copy of the parser with ``chain_first`` held low gives
``stream 2: 0.80 short tokens per cycle, not above one`` and BENCH FAIL.

Review cases
------------

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Outcome
   * - C1, chained token beyond the valid input
     - ``tokens``
     - passes: stale ``03 00`` above ``in_count`` and random bytes there
       give the model's 26 bytes, the cut offset gives cause 3
   * - C2, faulty first token with a token chained behind it
     - ``errors``
     - passes for causes 0, 1 and 2, 20 bytes before the error word
   * - C3, token without literals behind output that crosses the word
     - ``tokens``
     - passes, with a sweep over the 16 output phases
   * - C4, match token sharing its word with further tokens
     - ``chain_latency`` (own check)
     - fails: 11 and 10 cycles against 9
   * - C5, Snappy never chained
     - ``tokens``
     - rates printed (above), no goal
   * - C6, no figure shows chaining
     - ``tokens``
     - the figure and its check, passes
   * - C7, far-source limit per command
     - ``tokens``
     - passes at 16 output positions
   * - C8, a read held two cycles by bank writes
     - ``tokens``
     - passes, offsets 300 to 340

A scratch probe of the parser confirmed that the C1 and C3 tokens and the
second tokens of C7 are not chained, that the C2 and C8 tokens are, and a
probe of the scoreboard saw bank stalls of two cycles in a row in the C8
stream. The probes are not part of the bench, which sees only the ports.

C4 is a design fault against the requirement's bound of 9 cycles, or a case
that the bound's scope must exclude. At the lane's ports, after a pause with
the lane empty, the word ``00 20 00`` four times (``in_count`` 12,
``in_last``) is taken in cycle 53 and the single output word, bytes 32 to
47, leaves in cycle 64 with 16 bytes and ``out_last``:

.. code-block:: text

   port: cycle 53 in  count 12 last 1 data 7c3c10b8002000002000002000002000
   port: cycle 64 out count 16 last 1 data 33323130626139383736353433323130

With ``00 01 00`` five times (``in_count`` 15) the word is taken in cycle
100, bytes 32 to 47 leave in cycle 109 and the fifth match's 4 bytes in
cycle 110, 10 cycles after. The output word waits for the later tokens that
fill it, and the flush rule sends a short word only when no further byte for
it is ready. The design was not changed, because a partial word by cycle 8
changes the output assembler's flush and the bound's scope is not settled.
These streams run as ``make check-chain-latency`` instead of in the sign-off
bench's list: a trial with them in the ``tokens`` run gave

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 195 s
           error run: with no mutant on, run test=tokens of lzd_lane_tb does not pass on the RTL as Yosys reads it

so a run that fails on the RTL would stop the lane's mutant check for every
run. The check fails now and is listed in ``signoff/pending``. It passes on
a case file that holds only the third stream of the run, and fails when its
case file is missing.

Mutants on the same cases, ``--only mutants -j 2`` (435 s): 28 of 30 caught,
20 of 20 in control logic, with the two survivors of record 13.

Not run: coverage, the gate-level runs, the top bench (so the top's
OUT_BYTES in C2 was not checked) and the layout, which the bench changes do
not touch. Note also that the interface counts the literal and copy figures
over whole words with both end cycles included, while the bench divides the
byte distance between two output bytes by the cycles between their
transfers. The two agree at 16 bytes a cycle but are not the same formula.
The short-token figures are defined as the bench computes them.
