Mutant survivors of both levels
===============================

Five mutants survived the benches in records 09, 10 and 13: two in the
lane's draw and three in the top's. Those records argued that none of
them changes a port under legal input, which explained them but tested
nothing. Each unit concerned now carries an assertion that states its own
behaviour cycle by cycle, and with four of the five mutants applied by hand
the bench runs fail on them. The fifth, the output assembler's push-data
select, cannot change a port, which a k-induction proof on the assembler
and a reading of its neighbours now show.

The assertions catch the survivors in bench runs of the RTL. They do not
move the sign-off command's mutant count, because that check's bench runs
the mutated netlist without them (see Sign-off mutant runs below).

Two later survivors of the lane, in the parser's match length lookups, do
change the ports. New streams in the ``tokens`` run catch both, and the
sign-off count now has them (see Parser field lookups below).

The top's mutant check of record 20 left three survivors in control logic,
two of them in the parser. Four streams at the end of the top's ``gaps``
run, one in each lane, now catch both parser survivors at the ports. The
third, in the output assembler, showed no port change in any run (see Top
survivors of the clean rebuild below).

Checks added
------------

All five assertions follow the reset qualifier of commit 54a825d (seven
low reset cycles in a row before they judge). The registers and logic they
add are read only by assertions.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Survivor (draw, number)
     - Assertion
     - What it states
   * - ``u_scoreboard.spare[4]`` stuck at 0, the spare entry's flush flag
       (lane, 9)
     - ``spare_item_kept`` in ``lzd_scoreboard``
     - An item that waited in the spare entry reaches the command register
       with every field it was accepted with, extras included.
   * - push-data select stuck at 1 in ``u_out_asm`` (lane, 17)
     - ``marker_without_bytes`` in ``lzd_out_asm``, and the proof below
     - A flush or end marker reaches the assembler with no new bytes
       (``stage_high`` equals ``stage_low``).
   * - ``u_lane0.u_rotate_xbar.command[37]`` stuck at 1, the bank-read flag
       that opens the bank stage's clock gate (top, 2)
     - ``bank_gate_with_read`` in ``lzd_rotate_xbar``
     - The bank lanes' gate is enabled in exactly the cycles whose L5 item
       read the banks, taken from the registered read select rather than
       from the flag.
   * - ``head_valid`` stuck at 1 in ``head_masked`` of ``u_lane2.u_window``
       (top, 4)
     - ``clear_above_count`` in ``lzd_window``
     - After a cycle of an open stream with no head word, every window byte
       at or above the count is zero.
   * - ``~pending_end & current_valid`` stuck at 1 in ``select_drop`` of
       ``u_lane1.u_segmenter`` (top, 10)
     - ``held_behind_end`` in ``lzd_segmenter``
     - While a stream's end marker waits, the command behind it is not
       consumed.

The window's check leaves out the cycles that follow a head word waiting
for room, because such a word does place its bytes above the count.

Survivors applied by hand
-------------------------

Each mutant was applied to a scratch copy of the tree outside the
repository, and ``signoff run ... --only design,bench -j 3`` was run on the
copy. The top's three were applied only to the lane instance that the draw
names (a per-instance switch in the scratch copy), and once more to the
lane bench's only lane. Times are simulated time of the first failure,
and each entry ends with the time of day (UTC) at which its run finished.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Survivor
     - Lane bench
     - Top bench
   * - Spare flush flag
     - 7 of 12 runs fail on ``spare_item_kept`` (snappy at 93 ns, errors at
       149 ns; the others are backpressure, reset and the three random
       runs); 16:41
     - not run
   * - Push-data select
     - 12 of 12 pass, as expected of an equivalent mutant; 16:41
     - not run
   * - Bank gate, lane 0
     - 12 of 12 fail at 28 to 53 ns; 17:11
     - 12 of 12 fail, first at 397 ns; 16:43
   * - Stale window bytes, lane 2
     - 12 of 12 fail, first at 26 ns (latency, reset); 17:11
     - 8 of 12 fail, first at 475 ns (early_error,freed_lane); 16:45
   * - Drop select, lane 1
     - 3 of 12 fail (errors at 61 ns, reset at 157 ns, offsets at 33.4 us);
       17:12
     - 1 of 12 fails, formats,format_bind at 2,629 ns; 16:47

The drop select is caught by few runs: only a stream that fails a copy
check while the next command of the same stream has already reached the
segmenter gives a command to consume behind a waiting end marker.

``marker_without_bytes`` was seen to fail on a bad input too: a scratch
segmenter that gives each flush marker one lane fails 11 of 12 lane runs
(snappy at 35 ns, 17:17).

Push-data select
----------------

The select picks between the merged word and the held bytes alone, and the
two differ only on a push of a marker that brings new bytes, or in cycles
with no push at all. The segmenter builds every marker from an all-zero
item, so ``low`` and ``high`` are both 0, and the scoreboard and crossbar
carry them unchanged. The output queue takes ``push_data`` only with
``push_valid`` while ``scan_en`` is low: its entries load on a push, and its
port register takes the pushed word only when the queue is empty and a push
is present. These three steps were read in the RTL, not proved.

The proof (``tb/formal/run_push_select.sh``) takes the assembler alone,
assumes the marker rule and ``scan_en`` low, and asserts that from the first
clock edge under reset on every push carries the merged word, which is what
the mutant sends. It passes by k-induction in 14 s. Its faulty task drops
the marker rule and fails at the third step. With the steps read above, the
mutant is equivalent at the lane's ports. It stays a survivor in the
sign-off count, because that check's own proof on the whole lane runs out
of time.

The equivalence checker was tried first on the assembler and output queue
together, with the marker rule built into a wrapper, against a copy with
the select stuck at 1. It gave no answer twice: 717 s, then 839 s with
registers chosen after reset, both without finding a relation between the
registers. The tools README names the tools of both attempts.

Sign-off mutant runs
--------------------

``signoff run signoff/lzd_lane.toml --only mutants -j 6 --out
build/so_lane_mut`` on commit baadf8b (344 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 344 s
           note: survivor 9 (all): rtl/lane/lzd_scoreboard.sv:87: u_scoreboard.spare[4] stuck at 0
           note: survivor 17 (all): rtl/lane/lzd_out_asm.sv:244: 'emit_full | emit_short' stuck at 1 ...

The draw and the counts are those of record 13: 28 of 30 caught with 2
proved equivalent, and 20 of 20 in control logic. The check reads the RTL
with assertions removed, writes one flat mutated netlist, and builds the
bench around that netlist. The RTL modules are compiled beside it but never
instantiated, and its compiled model holds none of the new assertions, so
no assertion runs on a mutant there. Only a bench that sees a mutant at the
ports counts for that check.

The top's run, ``signoff run signoff/lzd_top.toml --only mutants -j 6
--out build/so_top_mut`` on the same commit (1,130 s), gives the same
picture:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1130 s
           note: survivor 2 (all): rtl/lane/lzd_scoreboard.sv:82: u_lane0.u_rotate_xbar.command[37] stuck at 1
           note: survivor 4 (all): rtl/lane/lzd_window.sv:44: u_lane2.u_in_buffer.head_valid stuck at 1 in ...
           note: survivor 10 (all): rtl/lane/lzd_segmenter.sv:147: '~pending_end & current_valid' stuck at 1 in ...

That is 27 of 30 caught, with one proved equivalent and one set aside, and
20 of 20 in control logic, as in record 13.

Parser field lookups
--------------------

The second parser change of record 14 finds, for every window byte from 2
to 18 at which a match length field can start, whether the field closes
inside the window and where. The lane's mutant check at commit 6478f7b
(``--only mutants``, 425 s) left two survivors in that logic beside 9 and
24, which is the push-data select in this draw.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Survivor
     - Effect
     - Stream that shows it
   * - 19, ``~byte_full[i]`` stuck at 0 in ``byte_stop``
       (``lzd_parser.sv`` line 142)
     - ``byte_stop[25]`` is always 0, so no field closes at window byte 25
     - A field that closes at byte 25 with 26 or more valid bytes
   * - 20, ``byte_stop[29]`` stuck at 1 in ``field_closed`` (line 155)
     - The field that starts at window byte 9 closes at byte 29 as soon as
       bytes 9 to 28 are 255
     - That field with bytes 9 to 29 of 255 and 30 or more valid bytes, or
       with bytes 9 to 28 of 255 and exactly 29 valid bytes

The bit that each one hits was read from the check's mutated netlist. The
switch of 19 sits on the test of byte 25 beside ``count >= 26``, and that of
20 on the AND of the byte tests of bytes 9 to 28. A field starts at byte 9
behind a header with 6 literals, or behind the last 7 literals of a run.

The bench had no such field. The long fields of the ``latency`` run (L3 and
the lone tokens of the long band) all start right after an input pause, so
the parser mostly meets them with 16 valid bytes and takes them as fields
that do not close. A scratch probe on the parser, run on the ``tokens`` and
``latency`` runs only, saw no field close past window byte 24.

Streams added
~~~~~~~~~~~~~

``field_closings`` (seed 118) in ``model/gen_cases.py`` adds three LZ4
streams at the end of the ``tokens`` run, which has no input gaps or output
stalls. With the input flowing, the window holds 32 bytes less the input
alignment of its first byte, and the bytes above the count are those of the
next input word. Near copies with a one-byte length field set the
alignment in front of each field. Every length field ends in a byte below
255, as in any LZ4 stream.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stream
     - Fields
   * - 22
     - Behind a header with 0 to 14 literals (field start 3 to 17). From
       every start, each closing byte behind 0 to 12 bytes of 255, and byte
       31. Each closing byte from 16 to 31 also sits at the count's edge,
       once as the last valid byte and once as the first byte past the
       count with at least one byte of 255 below it.
   * - 23
     - The same behind the last 0 to 16 literals of runs of 15 to 48
       literals (field start 2 to 18). The literal count and the input and
       output alignment come from a table of the parser's literal chunks.
   * - 24
     - Behind a header, with the input paused exactly at the count, so the
       bytes above it are zero. Closing bytes 3 to 31, each as the last
       valid byte and as the first one past it.

The three streams give 1.08 MB of output. They take the ``tokens`` run from
18,983 to 92,654 cycles (1.4 s of the 7.2 s that the twelve runs took in
the sign-off run below), and its case file from 0.6 MB to 3.1 MB. The
scratch probe saw every pair of field start and closing byte that streams
22 and 23 aim at but one, a field at byte 2 behind a run's last literal
that closes at byte 31. The probe is not part of the repository.

Caught
~~~~~~

Each mutant was applied to a scratch copy of the tree outside the
repository, with the new case file, and ``signoff run
signoff/lzd_lane.toml --only design,bench -j 3`` was run on the copy (both
finished at 19:55 UTC).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Survivor
     - Lane bench
   * - 19
     - ``tokens`` fails, the other 11 runs pass. First wrong word at cycle
       38,477 in stream 22 (4 of 16 bytes from output byte 307,984)
   * - 20
     - ``tokens`` fails, the other 11 runs pass. First wrong word at cycle
       31,779 in stream 22 (1 of 16 bytes from output byte 202,544)

In a scratch bench build with each new stream alone, streams 22 and 23 each
fail on both mutants. Stream 24 fails on 19 (fewer bytes out after an input
pause than were decodable) and passes on 20, because none of its fields
starts at byte 9.

``signoff run signoff/lzd_lane.toml --only design,bench,mutants -j 3 --out
build/so_mut`` on commit c9a3b48 (design 14 of 14, bench 15 of 15 in 55 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 430 s
           note: survivor 9 (all): rtl/lane/lzd_scoreboard.sv:87: u_scoreboard.spare[4] stuck at 0
           note: survivor 24 (all): rtl/lane/lzd_out_asm.sv:251: 'emit_full | emit_short' stuck at 1 ...

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Lane draw
     - Commit 6478f7b
     - Commit c9a3b48
   * - All mutants
     - 26 of 30 caught (86.7%), 1 proved equivalent
     - 28 of 30 caught (93.3%), 1 proved equivalent
   * - Control logic
     - 20 of 20
     - 20 of 20
   * - Survivors
     - 9, 19, 20, 24
     - 9, 24
   * - Run that catches 19 and 20
     - none
     - ``tokens`` for both

The draw is the same in both runs. The RTL did not change.

Top survivors of the clean rebuild
----------------------------------

The top's mutant check of record 20 (commit 6478f7b) caught 17 of 20 in
control logic and 27 of 30 in all. Its survivors are the three of the all
draw above (2, 4 and 10) and three in control logic. We worked out each
control survivor from the RTL, applied it by hand to scratch copies of the
tree, and wrote streams for the two that change the ports.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Survivor
     - Effect
     - Stream that shows it
   * - 95, ``tail_complete`` stuck at 1 for ``want_emit`` in the parser's
       LZ4 header state (``lzd_parser.sv`` line 684), lane 3
     - A token at the front of the window that is not whole still sends a
       command. The command has no bytes and no copy, so the segmenter turns
       it into an end marker and the stream ends early with ``out_last``.
     - An LZ4 token with fewer than 15 literals cut by an input pause
       before its offset is whole, or a token of 14 literals and a long
       match length with 17 bytes in the window
   * - 100, ``state == S_MATCH`` stuck at 0 in the command's copy fields
       (line 852), lane 2
     - A copy whose match length field did not close in the window leaves
       with the offset and length read from the window as if it held a
       header, so its bytes are wrong.
     - A match length field that the window cannot hold, or one cut by an
       input pause
   * - 93, ``'5'(q) < held_count`` stuck at 0 for byte 10 of the
       assembler's merged word (``lzd_out_asm.sv`` line 210), lane 3
     - With 11 or more bytes held, byte 10 of a pushed word comes from the
       rotated block instead of the held bytes.
     - None found, see below

The mutated netlist of the check names the bit of 93 (``4'ha < held_count``)
and shows that 100 switches the distance, the length and the large-offset
flag together. The top's planned input pauses are in the ``gaps`` run,
which sent its streams one at a time to the lowest free lane, and the
survivals suggest that no run cut a token in lane 3 or left a match length
field open in lane 2's window.

Streams added
~~~~~~~~~~~~~

``paused_in_tokens`` in ``model/gen_top_cases.py`` adds four LZ4 streams
(IDs 87 to 90) at the end of ``tests/cases/top_gaps.hex``. The bench sends
them side by side after the earlier ``gaps`` streams, and fails the run
unless they take all four lanes (they took lanes 0 to 3 in order). Each
stream holds 16 literals, about 70 short tokens (0 to 4 literals, copies of
4 to 18 bytes at offsets 1 to 15), then a copy of 4,614 to 4,656 bytes
whose 19-byte length field runs across a beat edge, then 10 short tokens
and 9 literals. The fetch unit pauses after every beat up to the one that
cuts the length field, which gives each stream 4 or 5 pauses inside a short
token and one inside the long field. The beats after it go without pauses,
because the long copy takes longer than the flush bound of 48 cycles.

``signoff run signoff/lzd_top.toml --only design,bench -j 4 --out
build/so_bench`` on commit c6729cf gives design 14 of 14 and bench 16 of 16
items passed, the bench step in 81 s (186.8 s in record 20, most of it the
bench's build). The four streams take the ``gaps`` run from 3,064.5 to
3,794.5 ns of simulated time, and its wall time from 0.26 s to 0.36 s. The
twelve runs together took 6.7 s of wall time in record 20 and 7.4 s here.

Caught
~~~~~~

Each mutant was applied by hand to a scratch copy of the tree outside the
repository. For the top, a parameter in the scratch copy switched it on in
the lane that the draw names and nowhere else. The runs are ``signoff run
... --only design,bench -j 4`` (``-j 3`` for the last two top runs) on the
copy, with the new case file and bench. Each entry ends with the time of
day (UTC) at which its run finished.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Survivor
     - Lane bench
     - Top bench
   * - 95
     - 6 of 12 runs fail on the assertion ``command_not_empty`` (latency,
       backpressure, tokens and the three random runs), 22:41. With that
       assertion removed, the same 6 fail at the ports, the first at
       cycle 4,560 of ``tokens`` (``out_last`` after 45,478 of 47,065
       bytes), 22:42
     - ``gaps`` fails on ``command_not_empty`` in ``u_lane3``, 23:25. With
       that assertion removed it fails at the ports at 2,057 ns: ID 90 on
       lane 3 ends after 131 of 5,691 bytes, 23:34. The other 11 runs pass
   * - 100
     - 5 of 12 fail at the ports (workload, latency, offsets, backpressure,
       tokens), 22:41
     - ``gaps`` fails at 2,438 ns: ID 89 on lane 2 ends after 925 of 5,658
       bytes with ``out_error``, 23:27. The other 11 runs pass
   * - 93
     - 12 of 12 pass, 22:40
     - 16 of 16 bench items pass, 23:38

The bench was also built around the check's own mutated netlist of record
20 (``mutated.v``, read in place), with the new bench and case files, and
all twelve runs were repeated with ``+signoff_mutant=N``. With no mutant on
and with 93, 2, 4 or 10, all twelve pass. With 95 or 100 the ``gaps`` run
fails, as above, and the other eleven pass (23:38).

``signoff run signoff/lzd_top.toml --only mutants -j 4 --out build/so_mut``
started on commit c6729cf (1,322 s, finished at 00:02) draws the same
mutants. Later commits change only this record.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1322 s
           note: survivor 2 (all): rtl/lane/lzd_scoreboard.sv:82: u_lane0.u_rotate_xbar.command[37] stuck at 1
           note: survivor 4 (all): rtl/lane/lzd_window.sv:44: u_lane2.u_in_buffer.head_valid stuck at 1 in ...
           note: survivor 10 (all): rtl/lane/lzd_segmenter.sv:147: '~pending_end & current_valid' stuck at 1 in ...
           note: survivor 93 (control): rtl/lane/lzd_out_asm.sv:210: '5'(q) < held_count' stuck at 0, in ...

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Top draw
     - Commit 6478f7b (record 20)
     - Commit c6729cf
   * - All mutants
     - 27 of 30 caught (90%)
     - 27 of 30 caught (90%)
   * - Control logic
     - 17 of 20 (85%)
     - 19 of 20 (95%)
   * - Control survivors
     - 93, 95, 100
     - 93
   * - Run that catches 95 and 100
     - none
     - ``gaps`` for both

The assembler's byte 10
~~~~~~~~~~~~~~~~~~~~~~~

We found no input that makes 93 change a port. Every block lane is written
once, by the segment that covers it, and the crossbar sets a lane's select
only between the segment's ``low`` and ``high``, so later segments of a
block keep its earlier bytes. The held bytes always belong to the open
block. A word that a flush left short ends with its block, and with
``align`` at zero a block's last segment brings ``total`` to exactly 16, so
no held byte outlives its block. The rotated byte at port lane 10 is then
the same block byte as the held one. These steps were read in the RTL
first. The proof below now backs the assembler's part of them.

A scratch probe in the assembler compared byte 10 of ``held`` and
``rotated`` on every merged push with ``held_count`` above 10. It met 18,991
such pushes in the lane bench's 12 runs and 2,065 in the top's (317 in lane
3), and the two bytes were equal in every one. The probe is not part of the
repository.

Held-bytes proof
~~~~~~~~~~~~~~~~

``tb/formal/run_held_bytes.sh`` takes the assembler alone, like the
push-data select proof, and asserts from the first clock edge under reset on
that whenever a segment is in the final register with ``held_count`` above
10, byte 10 of ``held`` equals byte 10 of ``rotated``. Only in that case
does 93 change the merged word. The script also writes the push data and the
held bytes' next value of mutant 93 from the same lines of the RTL, and the
proof asserts that in every cycle the mutant's push data equals the
assembler's, and that its held bytes load the same value whenever
``held_load`` opens their clock gate. The merged word is read nowhere else.
To make the step inductive, the proof also asserts that the held bytes are
the open block's lanes from the last realignment point (16 less ``align``,
mod 16) up to the stream position, that ``held_count`` plus that point
equals the position, and that the final register holds the segment that
follows it.

The assumptions are the input rules below, each as the upstream units
build their items. The scoreboard and crossbar pass items on in order, one
stage item for each issued command. That was read, not proved.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input rule
     - Where it comes from
   * - ``scan_en`` is low
     - Functional mode, as in the push-data select proof
   * - A segment's ``low`` is the last segment's ``high`` mod 16, or 0
       after reset or an end marker
     - The segmenter's ``low = position[3:0]``, the position's step by the
       segment's bytes, and its return to 0 with an end marker. An empty
       command leaves as an end marker. All units take their reset from one
       root flop in the same cycle.
   * - ``low`` is below ``high``, and ``high`` is at most 16
     - The segmenter's ``segment_high``, with a command's bytes fitting the
       block
   * - Every lane below ``low`` has select bits 1 to 4 clear (keep)
     - The crossbar's lane plan, with literal lanes from ``low`` and copy
       lanes from ``middle`` or above

The four tasks ran on commit 02eb9dd, at 01:02 UTC:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Task
     - What it does
     - Result
   * - ``proof``
     - All rules, k-induction at depth 6
     - PASS by k-induction, 45 s beside the other three
   * - ``faulty``
     - Drops the keep rule, bounded to depth 10
     - FAIL at step 5 on byte 10 and on the push data, 3 s
   * - ``faulty_order``
     - Drops the order rule, bounded to depth 10
     - FAIL at step 5 on byte 10 and on the held bytes' load, 3 s
   * - ``reach``
     - Covers the case, once with ``align`` at 0 and once after a flush
     - Both reached, at steps 5 and 7, 2 s

In the ``faulty`` trace a segment of lanes 0 to 11 is followed by one of
lanes 12 to 15 that also writes lane 10, and the next merged word with 12
bytes held reads a byte 10 that the block no longer has. That word is full,
so the mutant pushes a different byte. In ``faulty_order`` the second
segment starts again at lane 0 and the word is not pushed, so the held
bytes' load differs. The clock gates make the proof run in multiclock mode,
where a clock cycle takes at least two steps.

With this, 93 cannot change a port or a register of the assembler on its
inputs as the upstream units build them. The mutant's two lines come from
the RTL by text substitution, and the claim that nothing else reads the
merged word rests on the RTL's text (``merged`` appears in those two lines
and its own block only). The input rules are not checked by the proof and
not in simulation either. 93 stays a survivor in the sign-off count, which
was not run again here, because only a bench that sees a mutant at the
lane's ports counts there.

A first version compared the assembler with a copy carrying 93, register
by register. Its induction failed for want of the steps on the final
register that the proof now has, and its base case was still at step 8
after 30 minutes. It was stopped undecided.

What holds on the design
------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - Lane, ``--only design,bench -j 3``
     - 15 of 15 bench items pass, 27 s
   * - Top, ``--only design,bench -j 3``
     - 16 of 16 bench items pass, 97 s
   * - Top, ``--only gatesim -j 3`` on the synthesized and final netlists of
       record 13's build
     - 24 of 24 pass, 417 s; the lanes run as RTL there, with the new
       assertions, from three random starts and from all ones
   * - Lane and top, ``--only coverage -j 3``
     - both pass (lane 99.6% of lines and 99.5% of branches, every new line
       reached; top 99.8% and 98.4%, 167 s)
   * - Lane synthesis of this RTL
     - byte-identical to the lane netlist of record 13's build

The lane's own gate-level runs were not repeated, because its netlist holds
no RTL assertion. The top's synthesis was not rerun: it takes the lane as a
box, and no top file changed.

Open
----

- All five survivors stay in the sign-off count, four of them now caught by
  assertions in bench runs of the RTL and one shown equivalent. For the
  check to count them, a bench would have to see them at the ports. Of the
  four, only the spare flush flag changes the ports at all (the packing and
  the cycle of a short word after an output stall), and the interface fixes
  neither. The bank gate changes power only, and with the stale window
  bytes or the early drop every output byte, flag and end stayed the same
  in the runs of record 10.
- The push-data select proof covers the assembler alone. The marker fields
  and the queue's use of ``push_data`` were read, and the marker rule is
  checked in simulation, not proved.
- The drop select is caught by one top run and three lane runs, so a bench
  change that removes those cases would let it through again.
- Survivors 19 and 20 are caught by the ``tokens`` run alone, in streams
  22 and 23. Fields with 13 or more bytes of 255 are met only when they
  close at byte 31 or at the count's edge, to keep the run short, and the
  input pauses only behind a header, not behind a run's last literals.
- The field at byte 2 behind a run's last literal that closes at byte 31 is
  not reached, because the generator's table of literal chunks misplaces it.
- Top survivor 93 stays a survivor. The held-bytes proof shows that it
  changes no port of the assembler, given input rules that were read in
  the segmenter and crossbar, not proved.
- Top survivors 95 and 100 are caught only by the last four streams of the
  ``gaps`` run.
- Top survivors 2, 4 and 10 still count as survivors. They were not worked
  on here beyond the runs on the mutated netlist above, in which every run
  passes with each of them. A reading of the segmenter suggests that 10
  consumes only commands of a stream that has already failed, which are
  dropped anyway, but that was not checked further.
