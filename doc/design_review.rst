=============
Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Each
finding names the run that covers it. Lane bench runs are ``+test=NAME`` on
``tb/lzd_lane_tb.sv`` (workload, latency, offsets, errors, snappy, short,
backpressure, reset, and random with ``+seed=1`` and ``+seed=2``). Top bench
runs are ``+test=NAME`` on ``tb/lzd_top_tb.sv`` (workload, rule,
rule_broken, gaps, short_beat, early_error, core_reset, ring_reset,
ring_frames, backpressure, formats and mixed).

Both benches pass all their runs on the RTL at commit 88bd598, by the
sign-off command's design and bench steps. The lane bench gives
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

The lane area and utilization, the bank fit, the pin counts, the L4 and L5
paths, the IR split, the SLVT share and the cell counts were recomputed and
held.
