=============
Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Each
finding names the run that covers it. Lane bench runs are ``+test=NAME`` on
``tb/lzd_lane_tb.sv`` (workload, latency, offsets with the window streams,
errors, snappy, short, backpressure, reset, tokens, and random with
``+seed=1`` to ``+seed=3``). Top bench runs are ``+test=NAME`` on
``tb/lzd_top_tb.sv``, where a comma list runs several tests in turn, each
from a reset (workload, rule and status_latency, rule_broken, gaps,
short_beat, early_error and freed_lane, core_reset and core_reset_config,
ring_reset, ring_frames, backpressure, formats and format_bind, and mixed).

Both benches passed all their runs on the RTL at commit 88bd598, by the
sign-off command's design and bench steps, and again on the RTL of the
second review's fixes (below). The lane bench gives
``match_latency_cycles`` 9, ``literal_bytes_per_cycle`` 16 and
``copy_bytes_per_cycle`` 16, and the top bench ``engine_bytes_per_cycle``
64.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A copy that reads its own token's literals (literal 0x00 then offset
       1, or "abc" then offset 3). The literals reached the bypass only
       after L7, so the copy stalled at L4 and ``out_valid`` rose in cycle
       12, over the bound of 9.
     - high
     - The output word is built at L6 from literals, bank bytes, the
       recent-output register and the word's own earlier bytes. The copy
       leaves with its literals in cycle 8.
     - Lane ``latency`` with both cases, goal ``match_latency_cycles`` at
       most 9. Passes (9).
   * - R2
     - Long copies at offsets from 16 to about 80 (16, 17, 20, 24, 40).
       Their source words were still in L5 to L8 when the next word reached
       L4, and each word stalled, giving 4 to 12 bytes a cycle against 16.
     - high
     - A 96-byte recent-output register, updated at L6 in a one-cycle loop,
       serves all sources that the banks cannot see yet. Only bank conflicts
       stall.
     - Lane ``offsets`` (data at offsets 1 to 100, 255, 256, 4,096 and
       65,535), goal ``copy_bytes_per_cycle`` at least 16 over the offsets
       that the interface specification lists. Passes (16).
   * - R3
     - One lane inside a 64 KB copy while the fetch unit sent beats round
       robin. That lane's FIFO filled, its next beat held ``in_ready`` low,
       and the other lanes starved at about 16 bytes a cycle for 4,000
       cycles. A fifth stream's first beat blocked the same way.
     - high
     - Registered ``in_lane_busy``, ``in_lane_space`` and ``in_lane_stream``
       outputs, and a rule that the fetch unit presents a beat only to a
       lane with space, and a new stream only when a lane is free.
     - Top ``rule`` (one lane in a long copy, three in literal runs, then a
       fifth and sixth stream, 64 bytes a cycle held) and ``rule_broken``
       (the same with the rule broken, no byte lost). Both pass.
   * - R4
     - A 4-byte copy at the end of the available input left a partial output
       word waiting for the next beat, 40 cycles later in the case worked.
     - medium
     - A lane flushes a short word when nothing more is ready for it. Output
       FIFO words carry their count, and a short word closes its beat, as
       does the last word that a lane has ready.
     - Top ``gaps`` (input gaps after short matches, all bytes and beat
       counts checked, bytes out within the bound that the interface
       specification gives). Passes.
   * - R5
     - A 24-byte first beat with ``in_last`` low was written as four full
       words, so 40 stale bytes were parsed.
     - medium
     - Each beat before ``in_last`` carries 64 bytes, and a short one ends
       the stream with an error.
     - Top ``short_beat`` (short beats before ``in_last``, STATUS cause 3
       checked for each). Passes.
   * - R6
     - An error on stream 7's second beat freed the lane when its error beat
       left the packer. The rest of stream 7 was bound to another lane as a
       new stream and failed again, and the next stream on the first lane
       was discarded. Reusing ID 7 at once split one stream over two lanes.
     - high
     - A stream's table entry lives until its ``in_last`` beat is accepted,
       the lane stays busy until its last output beat leaves, and a draining
       ID is not bound again until its lane is free.
     - Top ``early_error`` (errors early in long streams, IDs reused in the
       cycle after ``in_last``, with the rule followed and then broken) and
       lane ``errors``. Both pass.
   * - R7
     - After two window writes the toggle handshake was back at rest. A core
       reset alone cleared the core copy and no edge followed, so lane 0 ran
       with window 65,535 while the ring read 2,048. A ring reset alone gave
       the mirror case.
     - high
     - ``lzd_cfg_cdc`` copies the whole configuration again and again with a
       free-running request and acknowledge. The core copy resets to the
       defaults, and ``in_ready`` stays low after a core reset until the
       first copy lands.
     - Top ``core_reset`` and ``ring_reset`` (each alone, in mid-traffic,
       after odd and even numbers of writes, with a stream in the first
       cycle after reset that must hit the window error) and lane
       ``reset``. All pass.
   * - R8
     - ``ring_rst_n`` released after a frame's header had been dropped. The
       data word was read as a header and framing was lost for good.
     - high
     - ``ring_in_first`` and ``ring_out_first`` mark headers, and after a
       reset a node discards words until it sees a header.
     - Top ``ring_frames`` (framing, hop counts, a reset released inside a
       frame, then reads and writes of the register map checked) and
       ``ring_reset``. Both pass.
   * - R9
     - Lane 0's output FIFO is 230 um from the packer, with registers at
       both ends. The packer could read only once it knew its staging
       register would empty, so a lane sent a beat every 6 cycles and the
       engine gave about 43 bytes a cycle.
     - high
     - A prefetch buffer per lane at the packer of two rows of four words,
       covering the credit loop, with FIFO reads on credits.
     - Top ``workload``, goal ``engine_bytes_per_cycle`` at least 64.
       Passes (64).
   * - R10
     - A lane view written from an SDC with the clock's driving cell adds
       about 25 ps to each arc, and up to 25 ps of hold misses on the 544
       lane-to-FIFO bits stayed hidden at the top.
     - medium
     - Each corner's view is written in its own session from an SDC without
       that driving cell, and flat timing runs at each corner before the
       top's tree is accepted.
     - Flat timing at SS and FF by ``make check-flat-top``
       (scripts/checks.mk), compared with the top's own report. On the
       final top of record 11: +38 ps setup at SS and +7 ps hold at FF, within
       19 ps of the top's own sign-off run (+56.9 ps and +5.0 ps).
   * - R11
     - In ``shift`` the ring ports fell under the 40% rule (4 ns), although
       the specification (Targets) gives the ring 5 ns each way with no mode
       excepted.
     - high
     - The ring budget of 5 ns holds in both modes in the locked limits.
     - The sign-off command's sdc check in ``shift``, a timing step. Passes
       at the top in both modes (21 of 21 items, runs, records 07 and 11).
   * - R12
     - Found after this review, at the top's first whole sign-off (record
       07): the plan fed the top's mesh at 28 bump sites a net on a 100 um
       pitch, and the static drop was 20.1% on VDD. With the top's grid as
       built (filled M8 and M9, FIFO macro straps) and 16 um pads at those
       28 sites, the top alone reads 2.37% on VDD and 2.04% on VSS against
       its 1.5%, or about 3.0% and 2.6% with the lane's drop against 2.5%.
     - high
     - The bump map was changed without a review of its own to 52 sites a
       net on a 50 um pitch with 24 um pads (records 08 and 10), which the
       requirements do not give. The processor must confirm that bump
       density, and the drop figures hold only with it.
     - The top's ir check with the 50 um array (``signoff/lzd_top.toml``
       and ``signoff/lzd_top_eco1.toml``): 1.09% and 1.07%, summed with the
       lane 1.75% and 1.65% (record 23). At the plan's 28 sites,
       ``signoff run --only ir`` on ``signoff/lzd_top_planned_bumps.toml``
       on release 1.1's top: fails at 2.37% and 2.04%, and the same
       configuration with ``-D bumps=bumps`` gives 1.09% and 1.07%.

The lane area and utilization, the bank fit, the pin counts, the L4 and L5
paths, the IR split, the SLVT share and the cell counts were recomputed and
held.


Second review
=============

A second reading of the plan against the requirements, after the first
full layout, gave six cases. Each was turned into a test or a run on the
design as it stood, and the design was changed only where that failed.

.. list-table:: Second review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A lane freed by a stream that ended in error while about 100 of its
       words still wait in the input FIFO. The next stream, one beat, is
       bound to that lane, and its last-word mark would replace the only
       one, so the lane would discard it as part of the first.
     - high
     - None needed. The input FIFO already keeps two last-word marks, and
       the lane discards up to the first. The plan's text of one mark is
       corrected.
     - Top ``freed_lane`` (the failed stream fully queued, and longer than
       the FIFO and still arriving). Passed before any change. A scratch
       FIFO with one mark fails it.
   * - S2
     - Lane 0 set to LZ4 and busy, lane 1 to Snappy and free. The
       dispatcher bound a Snappy stream to the lowest free lane, which could
       be lane 0 by the time it was looked up, and the input port carried no
       format, so the fetch unit could not prevent it.
     - high
     - A new input ``in_format``, read with a stream's first beat. The
       dispatcher binds only to a free lane of that format and keeps the
       lane's format and window from the binding for the whole stream.
     - Top ``format_bind`` (mixed lane formats, busy and free, a stream of a
       format with no free lane, and a copy landing between binding and the
       first word). Failed with 37 errors before the change, passes after.
   * - S3
     - Lanes 0 to 2 hold streams that need input and lane 3 is free. The
       fetch unit sends first beats D and E in consecutive cycles, since
       lane 3 still shows free in the second. E finds no lane, blocks the
       port, and the engine stops for good.
     - medium
     - None in the design. The interface's rule already counts the first
       beat of the previous cycle against the free lanes, and now does so
       per format. The status latency (a first beat shows bound two cycles
       after it transfers) and the stop are stated there.
     - Top ``status_latency``, with the bench's fetch model asserting the
       rule and the two-cycle latency at the port. Passes. Sending E a cycle
       early stops the engine, as stated (a scratch run, not in the list).
   * - S4
     - The ring side has raised a configuration copy when ``core_rst_n``
       falls, and software writes a new format during the core reset. The
       core took the old copy as its first after the reset, raised
       ``in_ready``, and the first stream ran on the old format.
     - high
     - The core drops the first copy that it takes after a core reset. The
       next request is raised only after the ring side has seen that copy
       acknowledged, so its value was loaded after the reset.
     - Top ``core_reset_config``. Failed with 13 errors before the change,
       passes after.
   * - S5
     - The top's static drop check would see only the 16 FIFO macros'
       16 mW and not the four lanes' current, so a weak grid could pass.
     - high
     - None needed. Sign-off draws each hardened lane's current, from the
       lane's own sign-off run, in at the lane's supply pins (record 08
       shows about 17 mA a pin before the pins were cut into pieces). The
       own IR-sum check adds the lane's and the top's drops.
     - The top's whole sign-off run, ir check, and ``make check-ir-sum``.
   * - S6
     - A Snappy copy with a 4-byte offset of exactly 65,536, at output
       position 70,000. It is legal and its source is still in the banks,
       but ``cfg_window`` had 16 bits and the lane ended the stream in
       error.
     - medium
     - ``cfg_window`` and the WINDOW register have 17 bits, with a reset
       value of 65,536. An offset above 65,536 is an error whatever the
       window holds.
     - Lane ``offsets`` with the window streams (offsets 65,535, 65,536 and
       65,537, and a window of 65,535). Failed before the change, passes
       after.



Review of the token chaining
============================

A review of the token chaining from the requirements, the plan and the
interface specification worked eight cases byte by byte through the
documented rules. Each was turned into streams of the lane bench and run on
the RTL as it stood. The design was not changed. Where the RTL already did
the right thing, the plan now states its rule. In the cases, P19 is the LZ4
prefix ``F0 00`` with the literals "A" to "O" and ``01 00`` (19 bytes out),
and P32 is one 16-byte word of 12 literals and a 20-byte match at offset 12
(32 bytes out). Bytes are hex.

.. list-table:: Token chaining review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The chaining rules did not require a chained token's bytes to be
       valid input. P19, then ``10 61 05 00 20 62 63`` ending the stream
       (``in_count`` 10) with ``03 00`` above the count. Read as written, the
       final literals ``20 62 63`` would chain with the offset 3 taken from
       stale bytes, and 4 extra bytes would come out. The same with the
       input cut inside the offset, or pausing before it.
     - medium
     - None in the RTL, which chains a token only when every byte up to its
       offset's high byte is valid in the window. The plan states the rule.
     - Lane ``tokens``: the stream with ``03 00`` above ``in_count`` and with
       random bytes there, the same cut inside the offset (cause 3), and
       three streams that pause for 40 cycles after a word that ends with
       the token's header, with its header and literals, or with those and
       its first offset byte. Pass.
   * - C2
     - A faulty first token with a good short token behind it. P19, then
       ``10 61 00 00 20 62 63 03 00``: the output must stop after "a" with
       cause 0 and no byte of the second token. The plan did not say that a
       token chained behind a failing copy is dropped.
     - medium
     - None in the RTL, whose segmenter drops the chained tokens of a
       failing first copy, literals included. The plan states it.
     - Lane ``errors``: causes 0, 1 (window 8) and 2, each chained, alone
       and with input behind it. The bytes before the error word and the
       cause are checked. Pass. The top's OUT_BYTES was not checked.
   * - C3
     - The fit rule counted only the chained token's literals, so a token
       without literals could chain behind a first token whose output
       crosses the word's end. P32, then ``D0`` with 13 literals at offset
       5 (17 bytes out), then ``00 01 00``. Also P32, ``30 78 79 7A 03 00``,
       then ``9E`` with 9 literals, whose 18 match bytes all fall beyond the
       word, then ``00 01 00``.
     - medium
     - None in the RTL, which counts the whole output before the token,
       a rest included. The plan's rule is restated with what follows
       from it.
     - Lane ``tokens``: both streams, and a first token of 0 to 13 literals
       and 4 to 18 match bytes with a token without literals behind it, at
       all 16 output phases. Pass.
   * - C4
     - A match token that shares its input word with further tokens misses
       the 9-cycle bound. P32 alone, a pause, then ``00 20 00`` four times
       (``in_count`` 12): the first match's bytes leave 11 cycles after the
       word, in one 16-byte last word. P32, a pause, then ``00 01 00`` five
       times: the fifth match leaves after 10 cycles. The documents neither
       bound nor exclude these tokens.
     - medium
     - Open. The first case has no earlier token in the lane, and its word
       waits for the later tokens that fill it. Sending a partial word by
       cycle 8 would change the output assembler's flush and put short
       words, and so short beats at the top, into runs of short tokens.
       The interface now counts a token as alone only when no byte of a
       later token shares the word of its first match bytes (record 14),
       so these tokens fall outside the bound as written. Whether the bound
       should cover them is not settled, and the check stays in.
     - Lane run ``chain_latency`` with the bench's bound of 9, by
       ``make check-chain-latency``: fails with 11 and 10 cycles, a listed
       miss in ``signoff/pending``. A chained token whose copy leads the
       next command (a 36-byte prefix, then ``30 78 79 7A 03 00`` and
       ``50`` with 5 literals at offset 1) takes 9 in the same run.
   * - C5
     - Snappy elements are never chained, and the requirement's tokens per
       cycle names both formats. A run of a 1-byte literal and a 4-byte copy
       at offset 5 moves half the bytes a cycle of the same data in LZ4.
     - medium
     - The plan states that Snappy is not chained, with the rate. The RTL
       already joins a short literal and the copy behind it into one
       command. Answered for release 1.1: a Snappy element is that
       format's token, and Snappy's 1.60 elements a cycle equal LZ4's 1.60
       tokens a cycle, so no change is needed.
     - Lane ``tokens``, printed rates: Snappy 1.60 elements and 4.00 bytes
       a cycle, LZ4 1.60 tokens and 8.00 bytes. No goal.
   * - C6
     - No bench figure showed that chaining happens at all. The plan's
       7.5 bytes a cycle was a scratch figure, and a lane that never chains
       passed every run.
     - medium
     - ``short_tokens_per_cycle`` and ``short_bytes_per_cycle``, defined in
       the interface specification, and a bench check that the figure's
       run exceeds one token a cycle.
     - Lane ``tokens``: 1.60 tokens and 8.00 bytes a cycle. ``00 01 00``
       gives 2.00 and 8.00, and ``20 61 62 03 00`` gives 1.14 and 6.86.
       Passes. A scratch parser without chaining gives 0.80 and fails.
   * - C7
     - The far-source limit was worded per output word in one place and
       per command in another, and the bytes that a chained copy may read
       behind a far copy were not listed. ``00 64 00`` and ``00 C8 00`` put
       two far copies in one word. ``00 64 00`` then ``00 04 00`` reads the
       far copy's bytes, and ``20 61 62 64 00`` then ``00 06 00`` reads the
       first token's literals.
     - low
     - The plan gives the limit per command, and says that the first
       chained copy may read only its own literals. Neither second token is
       chained.
     - Lane ``tokens``: the three shapes at 16 output positions, data
       checked. Pass.
   * - C8
     - A copy read can wait two cycles, where the interface said a cycle. A
       long copy ends on a word boundary, then ``08 34 01`` (12 bytes at
       offset 308) with ``10 7A 01 00`` chained: its source banks are taken
       by the history writes of two words in a row.
     - low
     - The interface and the plan say one or two cycles.
     - Lane ``tokens``: the first copy's offset from 300 to 340 in this
       shape, data checked. Passes. A scratch probe of the scoreboard saw
       stalls of two cycles in a row.

The review's cases that held were run as streams too, and pass: a faulty
second token, which is never chained (``errors``, causes 0 and 1 after 26
bytes), short tokens from a stream's first byte (``errors``), ``in_last``
inside a chain whose last copy is cut at the word's end (53 bytes), the same
tokens with a 40-cycle pause behind the cut copy, and the chained token of
C4 whose copy leads the next command.

Review of the latency changes
=============================

A review of the three latency changes to the lane (realignment of output
words after a flush, the whole match-length field taken with its token, and
the definitions of contention, "alone" and the bank-conflict mark), from the
requirements, the plan and the interface alone, gave six cases. L2 to L6 are
now streams of the lane bench, and L6 also of the top bench (record 21). L1
is C4, whose streams were already in place. These streams were added after
the clean rebuild of both levels started, on the same RTL (commit 041312d).
Cycle counts are from the transfer of the word that holds the token's last
byte.

.. list-table:: Latency changes review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The 32-byte prefix of C4, a pause, then ``00 20 00`` four times as
       the last word. Nothing contends with the first token, but its first
       match bytes leave in cycle 11, because the output word waits for the
       three later tokens that fill it. The clause that no later token may
       share that word takes the token out of the population, so the miss
       no longer shows in ``match_latency_cycles``.
     - high
     - None in this change, because this is C4. Whether a later token in
       the same output word counts as contention is a question for the
       requirement's owner.
     - Lane ``chain_latency`` by ``make check-chain-latency``: fails with
       11 and 10 cycles, a listed miss in ``signoff/pending``. The review's
       wider population is now in the same run (record 21): of 768 tokens
       with 1 to 3 further tokens in their input word, the 615 that are
       alone take 9 cycles at most, and 54 of the 153 that share their
       first match word with later bytes take 10 or 11.
   * - L2
     - A lone token whose first read meets the write of its own literal
       blocks is marked and has no bound: 320 bytes out, a pause, then
       ``F0 31``, 64 literals and offset ``40 01`` (320) with a 4-byte
       match.
     - medium
     - None in this change. The contention definition names a bank
       conflict, and behind a pause such a conflict can only be with the
       token's own writes. Whether that counts as contention, and a bound
       on ``match_latency_conflict_cycles``, are questions for the
       requirement's owner.
     - Lane ``latency``: the stream above takes 9 cycles (marked). 272
       lone tokens of 48 to 64 literals at offsets 300 to 340 and 556 to
       596, every alignment: 259 marked take 8 to 11 (65 take 10, 4 take
       11), and the 13 unmarked take 9 at most. Passes, since marked
       tokens have no bound.
   * - L3
     - A match-length field that runs past the window and never closes
       (``3F 61 62 63 03 00``, then 26 bytes of 255 and ``in_last``). The
       plan said the window's bytes of 255 are taken with the token, so
       match bytes could leave before the cut is known, and with offset 0
       the cause would be 0 where the interface requires 3.
     - medium
     - The plan now states that the copy is issued and judged only once
       the closing byte is in the window, as the lane does. The interface
       adds fields of 1 to 64 bytes of 255 to the population.
     - Lane ``errors``: the stream with offset 3 and 0, with and without a
       20-cycle pause in the field, give "abc", no match byte and cause 3.
       Lane ``latency``: 76 lone tokens with fields of 1 to 64 bytes, 12
       with a pause inside the field, take 9 at most. Pass.
   * - L4
     - Snappy copies count as alone only when they start an input word.
       ``05 08 61 62 63 06 03 00`` (literal "abc", then a 2-byte copy at
       offset 3) is never alone, although the plan sends the literal and
       its copy as one command.
     - medium
     - The interface now says that the bench measures a Snappy copy with a
       literal element of up to 16 bytes with its length in the tag right
       before it as one token and holds it to the bound. The definition of
       "alone" is unchanged and the question stays with the requirement's
       owner.
     - Lane ``latency``: the stream above takes 8 cycles, and 1,015 lone
       pairs with copies of all three tags (offsets up to 65,536) take 9 at
       most. Pass.
   * - L5
     - The mark's claim that it covers every conflict. A token cut by an
       input pause inside its literals or offset has its output flushed,
       which writes 8-byte words inside the read's own block, and the mark
       counted only whole blocks ahead of the read. Example: 320 bytes out,
       a pause, ``E0``, 14 literals and ``0E``, a 4-cycle pause, then
       ``01`` (offset 270) as the last word.
     - low
     - The interface restates the mark as what it covers, and the case
       generator also marks a cut token against the 8-byte words that the
       flush completes, including those in the read's own block.
     - Lane ``latency``: the stream above takes 8 cycles. The mark already
       caught it through the copy's second block. 137 tokens cut by a pause
       of 1 to 8 cycles, with the source put on the flushed word's bank
       where the flush completes a word in the read's block:
       80 marked take 9 at most and 57 unmarked take 9 at most. The wider
       mark adds one token. Pass.
   * - L6
     - An LZ4 stream whose final sequence adds no byte (``F0 2D``, 60
       literals, ``01 00``, then the last word ``00`` 60 cycles later) must
       close with a last word of count 0, which the interface allowed only
       for an empty stream or an error end.
     - low
     - The interface allows count 0 on the last word and the last beat of
       such a stream, with ``out_error`` low. Both benches accept an empty
       last word or beat only for these streams.
     - Lane ``short``: the stream above and one of 70 bytes out, with and
       without the pause. Three of the four close with count 0, no error.
       Top ``gaps``: the stream above, with and without a pause, both close
       with a count-0 last beat and no error. Pass.

The review's cases that held were first worked through the documents
only. Record 21 now runs them as lane streams checked against the
reference model: realignment around flushes and errors (``errors``), resets
between a flush and the word that realigns the output, each followed by a
lone token that takes 8 or 9 cycles (``reset``), the earlier 10-cycle case,
which takes 9 (``latency``), and offset 65,536 after a flush and the reach
of the recent-output register (``offsets``). The ``reset`` and
``backpressure`` runs now class their tokens by the interface's rules and
hold those without contention to the bound (13 and 9 tokens, 9 cycles at
most). The packer's beat counts belong to the top and were not run as
streams here. A field that closes inside the window, or past it with a pause
inside, takes 9 cycles at most in the L3 streams above. The review also
asks that the throughput figures and the lane's synthesis and layout
estimate be measured again on the changed RTL, which is the clean rebuild of
record 20. The output assembler's flush branch (``emit_flush``) is reached
by no input on this RTL, by an argument from the RTL in record 21 that no
formal proof backs.

Review of the release 1.1 flush
===============================

The ECO of release 1.1 adds the segmenter flag ``warm`` and raises a
segment's flush flag also on the first command with a copy after an idle
cycle of the command stage, so that its first match bytes no longer wait for
the tokens behind them. This change was reviewed from the requirements, the
plan, the interface and the patch alone, by working twenty concrete cases
through it (E1 to E20). The review read an earlier form of the patch, in
which ``warm`` was set when a command with a copy was consumed and cleared
at a stream's last command. The patch as it stands sets ``warm`` once a
segment that carries copy bytes is offered, and no longer clears it at a
stream's end.

Every case that a stream can hold is now a stream of the ECO 1 lane bench,
checked byte by byte against the reference model, and each token without
contention is held to 9 cycles. The streams sit in the ``_eco1`` case files
that the ``latency``, ``reset`` and ``backpressure`` runs read after their
own, so the released cases are unchanged. Stream numbers count the run's
streams in order, its own case file first. Cycle counts are from the
transfer of the word that holds the token's last byte. All twelve runs pass
on the ECO 1 RTL (``signoff run --only lock,design,bench`` on
``signoff/lzd_lane_eco1.toml``, bench 15 of 15 in 23 s, figures unchanged).
On the release 1.0 RTL the new ``latency`` and ``reset`` streams fail at 10
and 11 cycles, and the runs whose words must fill pass.

.. list-table:: Release 1.1 flush review findings
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - No.
     - Case
     - Severity
     - Fix or outcome
     - Covered by
   * - E1
     - The first copy after a pause with later tokens in its input word:
       P128 (``F0 6D``, the bytes 0 to 123, ``01 00``), a pause, then
       ``10 61 20 00 | 10 62 03 00 | 10 63 5A 00 | 10 64 5E 00`` (W_A,
       offsets 32, 3, 90 and 94) as the last word.
     - none
     - Holds. The word of the first token leaves short, where release 1.0
       took 11 cycles.
     - ``latency`` 22 (C4) and 61 (W_A): 8 cycles. Pass.
   * - E2
     - The flagged copy in a stream's last word, with a final sequence that
       adds no byte (``10 61 20 00 | 10 62 20 00 | 00``), with the next
       stream directly behind it, and the lone last word ``10 61 20 00``.
     - none
     - Holds. One last word per stream, no word of the next stream ahead
       of it.
     - ``latency`` 27 (C4 as the last word), 86, 87 with 88 behind it, and
       89: 8 cycles. Pass.
   * - E3
     - The first copy after a pause in error, causes 0, 1 (window 64,
       offsets 80 and 144) and 2, with three more tokens in its word and a
       further word that is dropped.
     - low
     - Holds. Byte 128 leaves once, then one last word with ``out_error``
       and the expected cause. No count-0 word before the last.
     - ``latency`` 37 to 40 (a later token in error) and 90 to 93 (the
       first copy in error). Pass.
   * - E4
     - A cut literal run (cause 3) and offset 0 right behind the flagged
       copy.
     - low
     - Holds. The realigning word and the error word follow the flagged
       word.
     - ``latency`` 95 and 96: the first token 8 cycles, bytes and causes
       as the model. Pass.
   * - E5
     - The cause-0 case of E3 with a dropped word of ``10 65 01 00`` four
       times, and a one-word stream right behind it.
     - low
     - Holds. Dropped commands make no word, and the next stream's bytes
       are whole. The latency of a token right behind dropped input is D1.
     - ``latency`` 53 to 56 (40 and 400 dropped bytes, then a stream at
       once) and 90 with 94 behind it. Pass.
   * - E6
     - A stream that starts with a copy, with a token behind it:
       ``00 01 00 | 10 61 01 00`` (cause 2), ``00 00 00`` (cause 0),
       ``00 20 00`` under window 16 (cause 1), and the Snappy
       ``04 | 0A 01 00 | 00 61`` (cause 2).
     - low
     - Holds. A flush with no open bytes makes no word, so each stream
       closes with one count-0 last word and ``out_error``.
     - ``errors`` 0 and 13 (the copy alone) and ``latency`` 97 to 100.
       The legal start after a reset is E11. Pass.
   * - E7
     - ``out_ready`` low around the flagged word.
     - none
     - Holds. The stalls shape no word and lose no byte.
     - ``backpressure`` 29 to 36 (C4 shapes) and 45 to 52 (P128, a pause,
       W_A) under 30% output stalls: in 45 to 52 seven first tokens are
       held (8 to 35 cycles), one is without contention (8 cycles). Pass.
   * - E8
     - A flagged word that completes an 8-byte word of bank 0 while a
       later token of the next input word (``10 68 14 01``, offset 276)
       reads banks 0 and 1, after a 512-byte prefix.
     - low
     - Holds. The later token meets contention (earlier bytes ahead) and
       waits for the write. The interface's mark rule, written for flushes
       at an input pause, does not need the forced flush, because only
       tokens behind earlier bytes read after such a write.
     - ``latency`` 26 (the chained population, far bands) and 101:
       the first token 8 cycles, the later one 13 (behind earlier bytes),
       bytes as the model. Pass.
   * - E9
     - A copy command whose first segment holds literals only and ends the
       realigning word after a pause flush (P128, then
       ``9B 30 .. 38 09 00 | 10 39 01 00``, a pause, then
       ``30 61 62 63 03 00 | 10 78 20 00 | 10 79 20 00 | 10 7A``). If
       ``warm`` were set by that segment, the copy's word would wait and
       leave in cycle 12.
     - high
     - Settled by the RTL. ``warm`` is set only by a segment that carries
       copy bytes (the literals left are fewer than the space in the
       block), so the second segment is flagged.
     - ``latency`` 29 to 36 (17 to 40 literals with later tokens) and 102:
       9 cycles, the spare cycle of a split. Pass.
   * - E10
     - The flagged word followed at once by the word that realigns its
       block and reads it: W_A, and the same shape with the second token
       at offsets 1 to 15 and the others at 81 to 96.
     - medium
     - Holds. The recent-output register and the history words are right
       when the two words follow each other in consecutive cycles.
     - ``latency`` 41 to 52 (a flush 1 to 12 bytes into a block, then a
       match with later tokens) and 61 to 85: 8 cycles, bytes as the
       model. Pass.
   * - E11
     - A core reset while the flagged word and its realigning word are in
       flight, and a stream offered in the first cycle after the release.
     - none
     - Holds. ``warm`` resets to 0, and the next stream's first copy is
       flagged.
     - ``reset`` 57 to 68 (resets in a run of short tokens) and 69 to 72
       (reset 2 and 6 cycles after W_A is taken): the next stream's token
       takes 8 cycles. Pass.
   * - E12
     - The Snappy form of E9: a literal element split by the block's end,
       with its copy and two more pairs behind it.
     - none
     - Holds, as E9.
     - ``latency`` 19 and 20 (Snappy pairs) and 103: 9 cycles. Pass.
   * - E13
     - A 50-byte copy over four blocks as the first copy after a pause
       (``1F 61 01 00 1F | 10 62 20 00 | 10 63 20 00``).
     - low
     - Holds. Its first match bytes fill a whole word.
     - ``latency`` 104: 8 cycles. Copy rates in ``workload`` and
       ``offsets``. Pass.
   * - E14
     - Input one word every other cycle in a run of short tokens, and
       ``10 61 0C 00`` four times a word, one word every fourth cycle.
     - low
     - Holds. With a word every other cycle the input stays ahead and the
       words fill. At every fourth cycle each idle cycle leaves a short
       word, as the interface allows.
     - ``latency`` 105 (1,024 tokens, every word inside the run full) and
       106 (bytes as the model). Pass. A scratch segmenter that flags
       every copy fails 105.
   * - E15
     - The short-token rates with the patch.
     - low
     - Holds. 1.60 tokens and 8.00 bytes a cycle, as in release 1.0.
     - ``tokens``: no short word inside its six short-token windows, and
       ``latency`` 57 to 60, runs whose words must fill. Pass.
   * - E16
     - The interface and the plan allowed a short word only when no
       further byte was ready.
     - medium
     - Both now name the third exception, the word of the first command
       with a copy after an idle cycle of the command stage (commit
       97b6ed7, "State the ECO's flush in the interface and the plan").
     - The ECO bench's word check: a short word fails only inside a run
       whose words must fill. All runs pass.
   * - E17
     - If the segmenter's clock were gated while it is idle, ``warm``
       would miss the idle cycle and the fix would do nothing.
     - medium
     - ``warm`` is clocked by the segmenter's ungated clock (``core_clk``),
       unlike its command and spare registers. The layout ECO connects a
       new register to the nearest leaf net of its clock's source, found
       through buffers and inverters only, so ``warm`` joins a leaf of the
       ungated core clock tree.
     - The RTL runs above. The ECO netlist is held to the RTL by the
       sign-off equivalence of the ECO lane, and run by its gate
       simulation, neither run here.
   * - E18
     - A stall or back-pressure inside a steady run of short tokens. If the
       command register emptied during a stall, ``warm`` would clear and
       each stall would add a short word.
     - low
     - Holds. The segmenter keeps its command through a stall, so
       ``warm`` stays set and the words fill.
     - ``backpressure`` 53 (512 short tokens under 30% output stalls and
       input gaps) and ``latency`` 107 (512 short tokens at offsets 300 to
       340, which stall the scoreboard), every word inside the run full.
       Pass. A scratch segmenter that clears ``warm`` when the scoreboard
       does not take the segment fails 53.
   * - E19
     - One more flop against the plan's four scan chains of 1,160.
     - low
     - The layout ECO adds ``warm`` as a plain flop off the scan chains, so
       the chains keep their lengths. Open: ``warm`` is the one lane flop
       that scan can neither set nor observe, and its faults are tested
       only by function.
     - Read in the layout ECO's netlist patch. Nothing run here.
   * - E20
     - Timing of ``warm`` and of the flush flag's new term.
     - low
     - Both terms read flops of the segmenter only, so neither the
       parser's paths nor the scoreboard's stall reach them.
     - The ECO lane's sign-off timing (setup at SS, hold at SS and FF),
       not run here.
   * - D1
     - Found while writing the bench: a lone token right after a stream
       whose failing copy leads its last input word. The parser reads the
       next stream only after the dropped word, so the token's first match
       bytes leave 10 to 13 cycles after its last word in release 1.0 and
       10 or 11 in release 1.1. The interface does not name dropped input
       as contention.
     - medium
     - Mended in release 1.3. The delay is in the parser, so no flush can
       mend it: ECO 3's parser judges each copy as it issues it and ends
       or drops a failing stream at once, so the next stream's words enter
       the window without waiting for the segmenter's request.
     - ``make check-drop-latency-eco3`` and the lane bench's ``offsets``
       and ``tokens`` runs: 9 cycles. ``make check-drop-latency-eco1`` and
       ``-eco2`` fail on releases 1.0 to 1.2, listed misses of those
       releases.

The output assembler's flush branch (``emit_flush``) is proved unreachable
on the patched lane. A k-induction proof on the segmenter, scoreboard,
crossbar and assembler of the ECO 1 sources shows that it never fires after
a reset, with the parser's commands, the bank data and the output credits
left free. It ends at 4 steps in 5 s, the three faulty tasks fail as they
must (a dropped fit rule, a dropped scan rule and the scoreboard's
spare-flag survivor), and the cover task reaches all six cases beside the
branch. Two input rules are read rather than proved: functional mode, and
that a merged command's bytes fit the open block. The branch is kept in the
RTL, because removing it would be a further change to the released
database and the proof already answers the coverage gap. Coverage of the
ECO lane still lists it.
