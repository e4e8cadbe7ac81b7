=====================
Orangutan-LZD engine
=====================

Orangutan-LZD decompresses LZ4 block and Snappy raw streams for the offload
accelerator of a server processor, which carries four engines, one per
accelerator cluster. The fetch unit sends compressed 64-byte beats in on the
west edge. A dispatcher binds each stream to one of four lanes, each lane
rebuilds its stream from a 64 KB history of its own output, and a packer
hands 64-byte beats, tagged with their stream ID, to the write-back unit on
the east edge. Control runs over a daisy-chained register ring on its own
clock. The engine is built for ASAP7 at 1.0 GHz at the slow corner (SS, 0.63
V, 100 C), with 144 SRAM macros. It was planned at about 120,000 placed
cells and holds about 220,000 once routed (see Size as built).

What the ports and registers show, the stream formats and the error rules
are given in the interface specification.


Levels
======

The engine is built in two levels. The cell counts below are the plan's
estimates. The first synthesis is compared with them under First synthesis,
and the routed levels under Size as built. The lane ``lzd_lane`` is hardened once
and placed four times (``u_lane0`` to ``u_lane3``, north to south). The top
``lzd_top`` holds the four lanes, the lane FIFOs, the dispatcher, the
packer, the counters and the ring endpoint.

.. list-table:: Levels
   :header-rows: 1
   :widths: 16 18 18 48

   * - Level
     - Cells (estimate)
     - Macros
     - Contents
   * - ``lzd_lane``
     - 26,000 each
     - 32 ``fakeram_256x64``
     - Input register, parse window, parser, segmenter, literal shifter,
       scoreboard, bank control, history, rotate crossbar, output
       assembler, output queue.
   * - ``lzd_top``
     - 16,000
     - 8 ``fakeregfile_128x64``, 8 ``fakeregfile_64x64``
     - Dispatcher, input and output FIFOs, packer, counters, ring node,
       configuration and status crossings.

The history moved from the withdrawn 256x128 macro to 256x64 banks. A lane
therefore has 32 banks where it had 16, at the same latency and throughput.
No netlist may instantiate ``fakeram_256x128``, and the kit set-up removes
its views from the run-time copy of the platform.


Lane
====

A lane takes 16 compressed bytes a cycle from its input FIFO and produces up
to 16 output bytes a cycle. The parser takes tokens from the front of a
32-byte window, one a cycle, or up to ``TOKENS_PER_CYCLE`` when they are
short LZ4 tokens (see Tokens per cycle). The segmenter cuts each command
into pieces bounded by the 16-byte output words, and the literal shifter
aligns the literals to the output position. A match becomes a copy, one
16-byte output word at a time, whose source is read from the history banks
or from the recent-output register. The output assembler builds each output word from literals and
copy bytes, sends it to the output FIFO, and writes each complete 8-byte
word back into the history.


Pipeline
--------

.. list-table:: Lane pipeline
   :header-rows: 1
   :widths: 8 8 28 56

   * - Stage
     - Cycle
     - Unit
     - Work
   * - L0
     - 0
     - ``lzd_in_buffer``
     - Input handshake, word registered.
   * - L1
     - 1
     - ``lzd_window``
     - Word appended to the 32-byte parse window.
   * - L2
     - 2
     - ``lzd_parser``
     - Token at the window front decoded, and up to ``TOKENS_PER_CYCLE`` - 1
       further short LZ4 tokens chained behind it from start lookups
       decoded ahead over the first 16 window bytes. One command a cycle.
   * - L3
     - 3
     - ``lzd_segmenter``, ``lzd_literal_shifter``
     - Command cut into segments bounded by the output word, offset checks
       at a copy's start, literals shifted to output alignment.
   * - L4
     - 4
     - ``lzd_scoreboard``, ``lzd_bank_ctrl``
     - Hit and stall decision, bank selects, rows and enables to the macro
       pins.
   * - L5
     - 5
     - ``lzd_history``, ``lzd_rotate_xbar``
     - SRAM read, three-bank select (first in each group of eight banks,
       then at the center), byte select indices for L6.
   * - L6
     - 6
     - ``lzd_rotate_xbar``, ``lzd_out_asm``
     - Output word built from literals, bank bytes, the recent-output
       register and the word's own earlier bytes. Recent-output register
       updated.
   * - L7
     - 7
     - ``lzd_out_asm``
     - Output word register, whole 8-byte history write words.
   * - L8
     - 8
     - ``lzd_out_queue``
     - ``out_valid`` with the copy's first bytes, history write at the macro
       pins.

Latency. Take the LZ4 literals "abc" followed by a match at offset 3, with
the offset's last byte in the word accepted in cycle 0. The word enters the
parse window in cycle 1, the token is found in cycle 2 and decoded in cycle
3, and in cycle 4 the scoreboard sees that the source lies inside the word
being built. The crossbar forms the byte indices in cycle 5, the word
"abcabcabcabcabca" is built in cycle 6 and registered in cycle 7, and
``out_valid`` rises in cycle 8. The bound is 9 cycles, which leaves one
spare cycle. It may be spent once, for example on registered bank rows
beside the macros, as long as ``match_latency_cycles`` stays at 9 or less.

The bound holds for every match token that meets no contention, whatever
follows it. Contention is any of: ``out_ready`` low; bytes of an earlier
token still ahead of this one in the pipeline, earlier tokens of its own
input word included; or a bank conflict, where a history read for the token meets a history write to the
same bank in the same cycle (see History and bank mapping). A bank conflict
is the one stall this plan allows. The interface specification gives the
exact rules and how the testbench tells the cases apart.

A lone token can still lose the spare cycle in two ways. When its literals
cross an input word, the last word brings the end of one output block and
the start of the copy's block, and since the parser sends one command a
cycle the copy's command leaves a cycle late. And an output word that
straddles two blocks leaves only when the second block has passed L7. A
token with both took 10 cycles (for example 21 literals at output lane 1,
then a copy at offset 60). After every flush the output words are therefore
put back on block boundaries (see Output words), and the word that holds a
lone token's first match bytes never straddles. A match length field
whose closing byte (the first below 255) is inside the parse window is taken
whole with its token, whatever its count of 255 bytes. The parser finds the
field's end and sum for every place the field can start, from the window
bytes alone, and the parse loop only selects among them, as it does for the
offset. A field that runs past the window is summed as its bytes of 255
arrive, up to 16 bytes a cycle, but the copy is issued and its offset
judged only once the closing byte is in the window. Until then no match
byte leaves. A stream that ends inside such a field therefore gives its
literals and a truncation error (cause 3), even when its offset is 0. For
example, ``3F 61 62 63 03 00`` followed by 26 bytes of 255 and ``in_last``
gives "abc" and cause 3, also with a 20-cycle input pause inside the field.
Timed from the word that holds the closing byte, matches with fields of 1
to 64 bytes of 255 all leave in 9 cycles or fewer, also with a pause inside
the field (lane bench runs ``errors`` and ``latency``, record 21).

Throughput. Inside a literal run the input carries only literals, and 16
bytes in give 16 bytes out each cycle. Inside a long copy the parser is idle
and the copy issues one 16-byte source read a cycle, which needs three banks
at most, while the history write of the same cycle needs one even and one
odd bank at most. With 32 banks the two sets are apart except in the
conflict case described below, and the copy also retires 16 bytes a cycle.
Short tokens are where ``TOKENS_PER_CYCLE`` counts, since a cycle takes no
more tokens than that.


Tokens per cycle
----------------

The parser decodes the token at the front of the window and hands the
segmenter one command a cycle. A short LZ4 token can be chained behind it
into the same command, and up to ``TOKENS_PER_CYCLE`` - 1 of them can
follow the first. A token is chained when all of these hold:

* Both of its nibbles, and both of the first token's, are below 15.
* Its offset is 1 to 15 and within ``cfg_window``.
* All its bytes, up to the high byte of its offset, are among the window's
  valid bytes. A token cut by the end of the input, or by a pause in it, is
  never chained and is judged later as the front token.
* At least 15 bytes of the stream are already out, so no such offset can
  reach before the stream's first byte.
* The whole output of the tokens before it (or of the rest that leads the
  command), and its own literals, end inside the open 16-byte output word.
  A token without literals is therefore not chained behind a first token
  whose output crosses the word's end, and nothing is chained behind a rest
  longer than the word's room.
* Behind a first copy at an offset of 16 or more, it reads only bytes of
  its own command that follow that copy (for the first chained token, only
  its own literals), because the output assembler takes one far source per
  command. Two far copies in one output word come in two commands.

The last chained copy is cut at the end of the output word, and its rest
leads the next command, which can chain further tokens behind it in the
same way. Since output never falls behind input, chained tokens start in the
first 16 bytes of the window, and the parser decodes a possible token start
at each of those bytes ahead of the chain. The segmenter, scoreboard and
crossbar carry the chained copies beside the first. The offset checks are
made on the first copy, and when it fails, the tokens chained behind it are
dropped with it, literals included, so the output ends with the first
token's literals.

Snappy elements are not chained. A Snappy literal of up to 16 bytes with its
length in the tag and the copy element behind it leave as one command, so a
run of short Snappy pairs moves about half as many bytes a cycle as the same
data in LZ4 (4.00 against 8.00 in run 19).

``TOKENS_PER_CYCLE`` is accepted from 2 to 4 and set to 2 in ``lzd_lane``.
We chose it from the lane's synthesis with the project's script at the slow
corner, judged by the script's layout estimate at 1,000 ps:

.. list-table:: Lane synthesis by tokens per cycle
   :header-rows: 1
   :widths: 28 24 48

   * - Tokens per cycle
     - Cells
     - 1,000 ps by the layout estimate
   * - 1 (parser without chaining)
     - 25,973
     - met, 1 ps to spare
   * - 2
     - 30,573
     - met, 1 ps to spare
   * - 3
     - 34,790
     - missed by 8 ps
   * - 4
     - 38,499
     - missed by 130 ps

Each further token adds a dependent start lookup to the parse loop, which
is where 3 and 4 miss. Of the accepted values, 2 comes nearest the planned
26,000 cells and is the only one that closes, so it is the lane's value.

The lane bench's ``tokens`` run measures the short-token rate as the
interface specification defines it (Latency and throughput), on a long run
of tokens of one literal and a 4-byte match (run 19):

.. list-table:: Short-token rate at 2 tokens per cycle
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stream
     - Tokens a cycle
     - Bytes a cycle
     - Source
   * - 1 literal, 4-byte match (figure)
     - 1.60
     - 8.00
     - bench, ``tokens``
   * - 0 to 4 literals, 4- to 8-byte match
     - 1.01
     - 8.08
     - bench, ``tokens``
   * - 1 literal, 4-byte match, chaining switched off
     - 0.80
     - 4.00
     - scratch copy of the parser

The rate stays below 2 because a command never runs past its output word
and takes two tokens at most. Two 5-byte tokens leave 6 bytes of the word,
the next command fills them with one token and the head of the next copy,
and that copy's rest then leads a command with room for one new token. With
longer tokens a command fills its word sooner, and the rate falls toward
one token a cycle. Against the planned 3 tokens a cycle, the lane at 2
takes 1.60 of the shortest tokens a cycle.


History and bank mapping
------------------------

The history is 64 KB in 32 banks of ``fakeram_256x64`` (256 rows of 8 bytes
each), each behind ``lzd_history_bank``. Byte address ``a`` (the low 16 bits
of the output position) maps to bank ``a[7:3]`` and row ``a[15:8]``. Eight
consecutive bytes thus share a bank row, and consecutive 8-byte words go to
consecutive banks.

An unaligned 16-byte read starting in bank b covers banks b, b+1 and b+2
(modulo 32), and a bank numbered below b reads row+1. For example, a read of
the 16 bytes at 0x12FD takes bytes 5 to 7 of bank 31, row 0x12, all of bank
0, row 0x13, and bytes 0 to 4 of bank 1, row 0x13. The crossbar selects
those three banks' 24 bytes in the order b, b+1, b+2 and shifts them down by
``a[2:0]`` (5 here) to give the 16 source bytes in order.

Only complete 8-byte words are written, because the macro has no byte write
mask. A 16-byte output word completes at most two of them, one at an even
bank and one at an odd one, because ``a[3]`` alternates. Even banks
therefore always take the even word of the output pair, and the write data
needs no mux at the banks. A stream's old bytes are overwritten only after
they have left the 64 KB window, which lets offsets up to 65,536 read
correct data. At 65,536 the source has the same address as the byte being
built, and its bank word still holds the old bytes, because it is read at
L5 and rewritten only at L8. Such a copy reads the banks like any other far
copy and never waits on a write.

A single-port bank either reads or writes in a cycle. When a copy read and a
history write want the same bank, the write wins and the read waits a cycle.
A read whose three banks meet the writes of two words in a row waits two
cycles. For example, a copy at offset 320 whose write runs four words (64
bytes) behind its read finds its source 256 bytes behind the word being
written, in the same banks, and its words stall. Such copies are outside the throughput
figure. The offsets that conflict move by 16 if the spare cycle is spent on
the read side, and the offsets that the figure uses beyond the register's
reach (128, 255, 256, 4,096 and 65,535) keep apart from the writes in either
case.


Recent-output register
----------------------

A word's history write is sampled at the end of L8, while reads are sampled
at the end of L4. A written word is therefore first seen by the read of the
fifth word after it. Seen from the word at L4, the four words at L5 to L8
and the word itself are not in the banks yet, which is 80 bytes, and neither
is the 8-byte word that straddles the oldest of them, because it is written
only once it is complete. A copy can need any of those bytes, and without
another source a copy at an offset from 16 to about 80 would stall on each
word.

We keep the last 96 output bytes in the recent-output register of
``lzd_out_asm``, updated at L6 in a one-cycle loop so that each word sees
the word built just before it. Behind the word being built, up to 71 bytes
are unreadable (64 in flight and 7 of the straddling word). A source with
even one byte in that span must come whole from the register, and the
register must therefore reach 71 + 15 = 86 bytes back. Six whole words (96
bytes) cover that and keep the register's update a plain word shift. A
source within 96 bytes, including the copy's own literals and, for offsets
under 16, the word being built, comes from the register or the word. As a
result no offset stalls a long copy.

Copy at offset 20. The stream has produced bytes 0 to 999, and a match of
length 48 at offset 20 starts at byte 1,000. The first word (bytes 1,000 to
1,015) needs bytes 980 to 995. The register holds 904 to 999, and the word
is built at once. The next word (1,016 to 1,031) needs 996 to 1,011, and the
register has taken the first word at L6 a cycle before and now holds 920 to
1,015, which covers this word as well. The third word follows in the same
way. Bytes 980 to 995 lie in the two words just before the copy, which are
still at L5 and L6 while its first word is at L4, and no bank read could
have seen them.

Copy at offset 3. The stream "abc" followed by a match at offset 3 of length
13 puts the literals in bytes 0 to 2 of the word, and byte k of the word (k
from 3 to 15) takes byte k-3 of the same word. The crossbar resolves that
chain to byte (k mod 3), and the word reads "abcabcabcabcabca" in one pass.
A following word of the same copy takes its bytes from the register's last
three bytes with the phase carried on.


Scoreboard and stall
--------------------

``lzd_scoreboard`` compares each copy word's source range with the committed
history pointer, below which all 8-byte words have been written. In the same
cycle it chooses the recent-output register (source within 96 bytes), the
banks (source below the committed pointer and no bank conflict), or a stall.
An SVA assertion in ``lzd_scoreboard`` states that the decision takes one
cycle, and another that a bank read does not reach the committed pointer.

A stall holds the command register at L4 and gates the read enables of that
cycle. The parser stops one cycle later, through a two-entry skid buffer
between L3 and L4. The stall's one-cycle fanout is thus the command register
and 32 bank enables only. The offset checks (zero, above ``cfg_window``,
before the stream's first byte) are made on the copy command, and a faulty
token stops before any of its match bytes is read.


Output words
------------

The output assembler sends full 16-byte words, with three exceptions. It
flushes a short word when no further byte for it is ready, which keeps
bytes from waiting for input. From release 1.1 it also flushes the word of
the first command with a copy after an idle cycle of the segmenter, so that
a match token does not wait for the later tokens that would fill its word.
Inside a steady run of tokens the segmenter is never idle and words fill.
The word after a flush starts inside a block,
so it ends with that block, short, and the words after it are whole blocks
again. Without this, every later word would straddle two blocks and wait a
cycle for the second. On an error the assembler stops writing output and
closes the stream with an error word, then the parser discards input up to
the ``in_last`` word. The exact rules are in the interface specification.


Top units
=========

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``lzd_dispatch``
     - Port register for every ``in_*`` input, behind a registered
       ``in_ready``, then a two-entry buffer. Looks each beat's stream up in
       a four-entry table while the beat is in the port register, binds a
       new stream to the lowest free lane whose format matches ``in_format``,
       keeps that lane's format and window for the stream, and holds one
       64-byte beat per lane. A width converter writes that beat into the lane's input FIFO
       as four 16-byte words. Drives the registered lane-state outputs.
       Marks a stream in error on a short beat and discards its later
       beats.
   * - ``lzd_in_fifo``
     - One per lane. 128 words of 16 bytes (2 KB) in two
       ``fakeregfile_128x64`` side by side, behind ``lzd_fifo_ram``. Two
       last-word markers with their byte counts sit in registers beside it.
       A lane whose stream ended early in error is freed while the rest of
       that stream may still wait in the FIFO, so the FIFO can hold that tail
       and the whole of the next stream.
   * - ``lzd_out_fifo``
     - One per lane. 64 words of 16 bytes (1 KB) in two
       ``fakeregfile_64x64``. Each word's count, last and error flags are
       kept beside it in registers.
   * - ``lzd_packer``
     - A prefetch buffer per lane of two rows of four 16-byte words, filled
       by FIFO reads on credits. A row is one beat of one lane. Rows leave
       one a cycle, from a start lane that moves on by one in each cycle in
       which the skid register is empty, tagged with the lane's stream, into
       the ``out_*`` register, or into a skid register while ``out_*``
       waits.
   * - ``lzd_ring_node``
     - Ring input and output registers, frame decode, the FORMAT, WINDOW and
       STATUS registers.
   * - ``lzd_cfg_cdc``
     - Copies all four lanes' configuration to ``core_clk`` again and again,
       with a free-running request and acknowledge.
   * - ``lzd_stat_cdc``
     - Takes a request and acknowledge snapshot of all four lanes' counters
       and error events back to ``ring_clk``.
   * - ``lzd_relay``
     - Four instances, two at each end of the north strip. Carry the
       stream numbers and error flags from the dispatcher to the packer, and
       the packer's last-beat flags back, through two register stages, so
       that no wire crosses the lane column in a channel.
   * - ``lzd_lane_stats``
     - One per lane, beside its FIFOs. Registers the byte and stream
       increments and the lane's error pulse where the FIFOs are written.
   * - ``lzd_lane_counters``
     - One per lane, in the north strip next to the status crossing.
       IN_BYTES, OUT_BYTES and STREAMS, and the lane's error ends and cause,
       in the core domain. The increments land in registers again here.
   * - ``lzd_scan_port_stage``
     - One per lane, in the north strip. One flop at each end of the lane's
       four scan chains.

A FIFO does not read an entry in the cycle it is written, because a read and
a write of one address in one cycle return the old data. The reader's empty
test uses the write pointer registered after the write.

The packer's prefetch covers the credit loop to the farthest output FIFO,
230 um away for lane 0. Each word is registered at the FIFO and again at the
packer. A row closes at its fourth word, at a short or last word, or in a
cycle in which no word arrives for it. From a FIFO read to a closed row takes
three cycles, and from a sent row to the next read two. The output FIFO
tracks the row position exactly as the packer does, so it knows when a read
needs a fresh row. Two rows per lane cover that loop at one word per lane a
cycle.

Throughput. The input port carries 64 bytes a cycle and each lane takes 16,
so a fetch unit that interleaves four streams feeds all four lanes. The
packer sends one beat a cycle, and each lane fills a beat in four cycles,
which lets the engine sustain 64 bytes a cycle inside long runs. The fetch
unit's rule in the interface specification is what keeps a lane in a long
copy from holding up the other three.

Configuration and status. FORMAT, WINDOW and the STATUS error bit live in
the ring domain. ``lzd_cfg_cdc`` keeps copying the configuration, and the
next copy repairs a reset of either domain alone. Its core side resets to
the defaults. After a core reset ``in_ready`` waits for the second copy,
because the first may have been loaded on the ring side before the reset
ended. The
counters and each lane's error count and last cause live in the core domain
and come back through ``lzd_stat_cdc``. The ring side sets the sticky error
bit when a snapshot shows a new error.


Floorplan
=========

Lane floorplan
--------------

The outline follows from the macros and the starting utilization of 53%,
counted as cells plus macros over the core.

.. list-table:: Lane outline
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Bank macro, ``fakeram_256x64``
     - 16.72 x 42.0 um, 702 um\ :sup:`2`
   * - 32 banks
     - 22,472 um\ :sup:`2`
   * - Standard cells (estimate, 26,000 cells)
     - 3,000 um\ :sup:`2`
   * - Core at 53%
     - 25,472 / 0.53 = 48,060 um\ :sup:`2`
   * - Core at two to one
     - 310 x 155 um
   * - Core on whole rows and sites (574 rows of 0.27 um, 5,742 sites of
       0.054 um)
     - 310.07 x 154.98 um
   * - Outline with a 1.08 um core margin
     - 312.23 x 157.14 um

The last two rows, the bank row below and the pin placement are as built in
the first layout runs.

We stand the banks in two rows of 16, one along the north edge and one along
the south edge, in facing pairs. Both sets of pins in a pair face one
vertical channel. In the north row the west bank of each pair is mirrored
(MY) and the east bank unmirrored (R0). The south row is flipped top to
bottom (R180 west, MX east). The north row takes banks 0 to 15 from west to
east and the south row banks 16 to 31 from east to west, so a read of banks
b, b+1 and b+2 never spans more than two neighbouring groups of eight. The
pairs abut, and what the pairs leave of the row parts the two groups of
eight. Across the 310.07 um width this gives:

.. list-table:: Bank row, west to east
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Width
   * - 16 banks of 16.72 um
     - 267.52 um
   * - 8 pin channels of 4.32 um (80 sites) inside the pairs
     - 34.56 um
   * - Gap between the two groups of eight (no pins)
     - 7.99 um
   * - Total
     - 310.07 um

A pin channel needs room only for the M4 pin stubs and their vias, since the
buses themselves run on M5 and M6 over the banks, which block M1 to M4. The
278 pins of a pair leave on M4 there, and their hold buffers sit at the
channel's mouth. Every bank carries a 1.08 um halo. Rows stop one halo short
of every bank, and row pieces narrower than 14 um are dropped, because they
would get no well taps. The channels and the gap therefore hold no cells.

The two rows take 84 um of the 154.98 um height and leave a center band of
about 71 um. The parser sits at its west end, the scoreboard, bank control
and crossbar in the middle, and the output assembler at the east end. Each
row of 16 is split into two groups of eight with a local preselect, and 4 x
3 x 64 bits, not 32 x 64, converge on the center.

The lane's data pins sit on M4 within the center band. The ``in_`` pins (136)
are on the west edge, and the ``cfg_`` and ``stat_`` pins (20) on the west
edge above them, in the band's top 10 um. The ``out_`` pins (137) are on the
east edge. The clock, reset and scan pins sit on the north edge on M5, within
8 um of the westmost pin channel, where the top's clock trunk and scan wires
come down the west strip. They reach the band on M5 and M6 over the first
pair of banks. The lane routes on M1 to M6.


Top floorplan
-------------

The four lanes stack in one column. A west strip of 40 um holds the port
register, the dispatcher and, beside each lane's west edge, that lane's beat
buffer and input FIFO. An east strip of 40 um holds each lane's output FIFO
beside its east edge, and the packer at mid-height next to the ``out_``
pins. A north strip holds the ring node, both crossings, the counters, the
scan port flops of the lanes, the reset synchronizers and trees, the clock
and scan entry, and at its two ends the relays between the west and east
strips.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Width, 4 + 40 + 312 + 40 + 4 um
     - 400 um
   * - Height, 4 + 4 x 157 + 3 x 10 + 28 um
     - 690 um
   * - Channels between lanes
     - 10 um (at most 12)
   * - North strip
     - 28 um
   * - Die margin
     - 4 um

The die comes out slightly larger than that, because the lane is 312.23 x
157.14 um and each lane corner sits on a step of 0.432 um in x and 0.192 um
in y, which keeps the lane's pins on the top's M4, M5 and M6 tracks. The
die margin of 4.05 um is 15 rows and 75 sites. On the 0.192 um step the
south lane starts at 4.224 um and the lane pitch is 167.232 um, which leaves
channels of 10.092 um. The north strip takes what is left of whole rows.

.. list-table:: Top outline as built in the first layout runs
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Die
     - 400.356 x 691.2 um
   * - Width, 4.05 + 40 + 312.23 + 40 + 4.05 um, to whole sites
     - 400.356 um
   * - Height, 4.224 + 4 x 157.14 + 3 x 10.092 + 28.14 um
     - 691.2 um
   * - Lane column west edge
     - x = 44.064 um
   * - Channels between lanes
     - 10.092 um
   * - North strip
     - 28.14 um

Each lane's FIFO macros stand in a column on the lane's center band, 4.32 um
from its edge, with the two halves of a FIFO 2.16 um apart. The input FIFOs
sit in the west strip facing west and the output FIFOs in the east strip
facing east, so their pins and hold buffers sit in the strip's logic and the
lane's data crosses over them on M6. Timing results of the layout runs are
kept in runs/ and the README.

We keep the channels between lanes free of cells, because rows under 14 um
beside a block get no well taps. They carry the lanes' north-edge pins and
the top's wiring. The ``in_`` pins sit on the west edge and the ``out_``
pins on the east edge, each in a band of 300 um centered on mid-height, at
a pitch of 0.96 um on each of M4 and M6. The ring, clock, reset and scan
pins sit on the north edge.

The four 128-bit lane outputs run the column height in the east strip to the
packer and are registered at both ends. At about 550 wires on M5 and M7 they
take under half of the strip's vertical tracks. Counter increments go to the
north strip as registered values, and no long wire ends on a counter. The
top routes on M1 to M7, and M8 and M9 carry power only.

No signal wire crosses the lane column in a channel. A channel has no rows,
so a wire across it runs 310 um or more without a buffer, and the sign-off
extraction, which keeps each straight run as one resistor with most of its
coupling at the far end, gave such wires up to 0.44 ns of slew against
0.32 ns. The dispatcher's stream numbers and error flags and the packer's
last-beat flags therefore go through the relays: up the west strip, along
the north strip and down the east strip, one register stage at each end of
the north strip. Every reset leaf stands in the north strip too, and each
lane's counter increments have one leaf for the west side and one for the
east, so no reset wire crosses either.


Clocking
========

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to
each other. Both enter on the north edge.

Each lane takes ``core_clk`` at its north edge. The top's trunk runs from
the north strip down the west and east strips, with a buffer beside each
lane's north-west corner that drives the short wire in the channel to the
lane's clock pin. The top's tree is balanced to each lane's insertion delay
as its timing view gives it. The top's registers at the lane ports then see
the same arrival as the lane's port registers. Each corner's view is written
in a session of its own, from an SDC without the clock port's driving cell,
which would add about 25 ps to every arc and hide hold misses at the top.
Flat timing is run at each corner before the top's tree is accepted.
``ring_clk`` drives only the north strip.

Clock gates sit behind ``lzd_clock_gate`` with the test enable on
``scan_en``, synchronizers behind ``lzd_sync`` and ``lzd_reset_sync``, and
SRAMs behind ``lzd_history_bank`` and ``lzd_fifo_ram``. Resets are
synchronous and active low. Each pin passes its own domain's
``lzd_reset_sync`` and then a pipelined tree, and the lane pipes the top's
synchronized ``core_rst_n`` through a tree of its own.


Modes and scan
==============

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Conditions
   * - ``func``
     - ``core_clk`` at 1.0 GHz, ``ring_clk`` at 100 MHz, ``scan_en`` low.
   * - ``shift``
     - Both clocks at 100 MHz, ``scan_en`` high, all chains shifting.

Scan is full. Each lane has four chains of equal length. At the top, each
lane chain gets one plain flop at each end in the north strip
(``g_lane[i].u_scan_stage``), so the wires to the lane's north-west corner
are registered and the chain seen at the pins is two flops longer than the
lane's. The top has 15 core-domain chains of its own, none longer than a
lane's, and one ``ring_clk`` chain, so ``SCAN_CHAINS`` = 32
(``scan_in[31:0]``, ``scan_out[31:0]``, assigned in the interface
specification). ASAP7's scan flop has only an inverted output, so a chain
may invert. No chain mixes clocks or ends on a
synchronizer's first stage. Flops are swapped for scan flops after the
floorplan, and the chains are stitched by location after a first global
placement.


Power
=====

The lane carries the standard-cell rails on M1 and M2 and straps on M5 and
M6, with its supply pins on M6. The M5 straps cross the banks and connect to
their M4 supply pins. The top adds M7 straps at the lanes' M6 pitch, which
land on the lanes' M6 pins, and fills M8 and M9 with straps of both nets in
turn (1.6 um wide, 1.2 um apart, so each net has a strap every 5.6 um). The
mesh is fed at the processor's bump sites.

.. list-table:: Bump sites
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Array
     - 8 columns by 13 rows on a 50 um pitch, first site at (25, 45) um
   * - Net
     - VDD where column and row numbers add up to an even number, VSS
       elsewhere (52 sites each)
   * - Pad
     - 24 um square over M9, joined to the M9 straps of its own net under it

Sign-off is given each pad as points every 2 um along the straps of its net
under the pad (``signoff/lzd_top.bumps.toml``, written by
``scripts/bump_sources.py`` from the layout settings and the top's DEF).

The FIFO register files draw about 5.5 mW each by their Liberty views, so a
pair draws about 11 mW from 8 by 62 um. Each of them gets straps of its own
on M5 (every 2.88 um), M6 (every 1.62 um) and M7 (every 2.16 um), which join
its M4 supply bars to the M8 mesh within a few microns.

The lane's abstract describes each M6 supply strap as pieces of one M5
pitch (5.4 um). The metal is the same, but sign-off's drop analysis feeds a
block's current in at the center of each of its pin shapes. With one shape
for each 310 um strap, a whole row of the lane was drawn from the strap's
middle, and the top read 20% of drop where the same grid with pieces reads
under 1%.

The static drop budget of 2.5% per rail is shared between the levels, since
their drops add. A lane gets 1.0% (7.0 mV at the typical corner's 0.70 V,
where sign-off judges the drop), measured from its M6 pins, and the top gets
1.5% (10.5 mV), from the bumps to the lane pins and to the top's own cells.
SRAM power for the drop is 1.5 mW per ``fakeram_256x64`` and 1.0 mW per
register-file macro at 1 GHz. These are estimates, as are all figures that
rest on the macros' typical-only views.


Budgets
=======

.. list-table:: Budgets
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Figure
   * - Period
     - 1.0 ns ``core_clk`` and 10 ns ``ring_clk`` in ``func``, 10 ns both in
       ``shift``.
   * - Uncertainty
     - Setup 30 ps on ``core_clk`` and 300 ps on ``ring_clk``, hold 8 ps on
       both.
   * - Derates
     - 5% early and late on cells and nets. 10% on the macros, which have
       only a typical view.
   * - West ports of the top
     - 400 ps outside share for inputs and outputs, 5 fF load.
   * - East ports of the top
     - 450 ps outside share for inputs and outputs, 10 fF load.
   * - Ring ports
     - 5 ns outside share each way in both modes, 10 fF load.
   * - Other ports in ``func``, and all but the ring ports in ``shift``
     - 40% of the period outside, 5 fF load.
   * - Port drive
     - ``BUFx4_ASAP7_75t_R``.
   * - Lane ports
     - 40% of the period outside (400 ps in ``func``), the rest inside.
   * - Clock-domain crossings
     - Data and synchronizer inputs bounded at 1.0 ns by ``set_max_delay``
       with ``-ignore_clock_latency``, hold not checked.
   * - Timing corners
     - Setup at SS with 5% OCV, hold at SS and FF.
   * - SLVT share
     - At most 32% of cells at each level.
   * - Cell limits
     - 52,000 per lane and 32,000 at the top, twice the estimates.

The crossings' bound of one core period holds because the receiving side
loads the data at least two of its own cycles after the request or
acknowledge starts through its synchronizer.

The L5 path sets the lane's tightest budget. A bank's read data leaves the
macro 218 ps after the clock in its typical view, 240 ps with the 10%
derate, which leaves about 700 ps for the wire to the group preselect, the
8-to-1 select and the center's 4-to-1 select before the setup of the L5
register. The lane ports land in and leave from registers. The top side of
each lane path therefore holds only a FIFO macro's access or setup time and
a short wire.


Flow
====

Synthesis is followed by scan insertion by database script, floorplan, power
grid, placement, clock tree, routing and an ECO stage, one Tcl script each,
each saving a database. The lane is built and signed off first, and the top
reads its LEF and a timing view per corner. The tools that run each step are
listed in the README under tools/.


First synthesis
===============

Both levels were synthesized with the project's script at the slow corner.
The lane figures are for ``TOKENS_PER_CYCLE`` = 2 (see Tokens per cycle).

.. list-table:: Cell counts at first synthesis
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Measured
   * - ``lzd_lane`` cells
     - 26,000
     - 30,573 (4,640 registers)
   * - ``lzd_lane`` cell area
     - 3,000 um\ :sup:`2`
     - to be measured
   * - ``lzd_top`` cells
     - 16,000
     - 28,424 (13,613 registers)
   * - ``TOKENS_PER_CYCLE`` chosen
     - 3
     - 2

Most of the top's cells are registers. They go to these groups:

.. list-table:: Top registers at first synthesis
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Flops
   * - Packer prefetch, 4 lanes x 2 rows x 4 words x 128 bits
     - 4,096
   * - Dispatcher beat buffers, 4 x 512 bits
     - 2,048
   * - Dispatcher port register and two-entry buffer, 3 x 512 bits
     - 1,536
   * - Output FIFO flags (count, last and error of 64 words), 4 x 448
     - 1,792
   * - Output register and skid register at the packer, 2 x 512 bits
     - 1,024
   * - Output FIFO read registers toward the packer, 4 x 128 bits
     - 512
   * - Status crossing
     - 868
   * - Counters, control and the rest
     - 1,737
   * - Total
     - 13,613


RTL freeze
==========

The RTL of both levels is frozen at commit 88bd598, and the lane outline below
is fixed from here on. A later RTL change needs a reason from a report, a
review or a failing test, and is recorded in runs/. From the freeze on, CI
also runs the coverage check of both levels.

.. list-table:: Figures at RTL freeze
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Measured
   * - Lane flops, and scan chain length
     - four chains
     - 4,640, four chains of 1,160
   * - Top core flops, and longest top chain
     - no longer than a lane chain
     - fifteen core chains of 860 and 861; each lane chain at the top is 1,162
   * - ``match_latency_cycles``
     - 8 (bound 9)
     - 9 (8 for the R1 cases)
   * - ``literal_bytes_per_cycle``, ``copy_bytes_per_cycle``
     - 16
     - 16.0, 16.0
   * - ``engine_bytes_per_cycle``
     - 64
     - 64.0
   * - Coverage, lines and branches
     - 90%
     - lane 99.6% and 99.5%, top 99.8% and 98.2%


Outlines as built
=================

The outlines are as built in the first layout runs. Lane utilization counts
standard cells and macros over the core.

.. list-table:: Outlines as built
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Measured
   * - Lane outline
     - 312 x 157 um
     - 312.23 x 157.14 um
   * - Lane utilization
     - 53%
     - 54.1% at floorplan, 57.8% routed
   * - Top die
     - 400 x 690 um
     - 400.356 x 691.2 um
   * - Channel between lanes
     - 10 um
     - 10.092 um


Size as built
=============

The plan estimated about 26,000 cells for each lane and 16,000 for the top,
or about 120,000 placed cells for the engine. The routed levels of record 13
hold 38,932 cells in each lane and 64,641 at the top, which makes 220,369
for the engine. Counts here leave out fillers, and taps and row ends are
listed apart. ``make lane-census`` and ``make top-census`` write the counts
of a build.

.. list-table:: Cells per level, record 13 builds
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Lane
     - Top
     - Engine
   * - Plan's estimate
     - 26,000
     - 16,000
     - 120,000
   * - Synthesized netlist
     - 31,058
     - 28,492
     - 152,724
   * - Hold buffers
     - 4,129
     - 18,590
     - 35,106
   * - Buffers for long wires and slew
     - 222
     - 11,902
     - 12,790
   * - Setup repair, net of cells taken out
     - 2,882
     - 3,036
     - 14,564
   * - Clock tree
     - 333
     - 1,384
     - 2,716
   * - Port buffers and scan drivers
     - 308
     - 1,237
     - 2,469
   * - Routed, without taps
     - 38,932
     - 64,641
     - 220,369
   * - Taps and row ends
     - 2,044
     - 12,988
     - 21,164

Synthesis is 19% over the estimate in the lane and 78% at the top. The
lane's excess is mostly the second token a cycle (about 4,600 cells, see
Tokens per cycle), and the rest the registers that synthesis keeps so that
the netlist pairs with the RTL. The top's registers are listed under First
synthesis, and its synthesized cells go to these units:

.. list-table:: Top cells at synthesis by unit, record 13 build
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - Packer
     - 8,956
   * - Dispatcher
     - 6,648
   * - Output FIFOs, with their flag registers (4)
     - 4,578
   * - Input FIFOs, with their last-word markers (4)
     - 2,436
   * - Lane counters (4)
     - 1,831
   * - Status crossing
     - 1,763
   * - Ring node
     - 776
   * - Logic that only drives output ports
     - 596
   * - Configuration crossing
     - 394
   * - Lane statistics (4)
     - 154
   * - Logic that only drives lane pins
     - 124
   * - Relays, reset synchronizers and trees, lane scan stages
     - 244
   * - Total
     - 28,492

A cell without a hierarchical name counts with the nearest named cell that
it drives.

Repair more than doubles the top. Hold buffers add 65% of its synthesized
cells and buffers for long wires and slew another 42%. Record 17 sorts the
hold endpoints before repair into classes. In the record 13 builds the
largest share of the hold buffers (7,798 at the top, about 1,800 in each
lane) sat on scan links between registers of two clock gates, and most of
the rest on the FIFO macros' inputs (50 ps of hold in their view), on the
input ports and on the outputs' extra hold margin. The cell limits of the Budgets (52,000 and 32,000) are met
by the synthesized netlists. Routed, the top holds about twice its limit.

In the lane, the scan chains are stitched by clock net since record 17, so
that a chain link joins two clock gates' trees only where a group of flops
ends. The top keeps its stitching by location, because the same change
there lost 1.7 ps of setup and 0.5 ps of hold at sign-off (record 17).

The clean rebuild of record 20 (commit 6478f7b) holds these cells, counted
the same way by ``make lane-census`` and ``make top-census``:

.. list-table:: Cells per level, record 20 build
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Lane
     - Top
     - Engine
   * - Synthesized netlist
     - 33,320
     - 28,479
     - 161,759
   * - Hold buffers
     - 3,318
     - 17,248
     - 30,520
   * - Buffers for long wires and slew
     - 206
     - 11,360
     - 12,184
   * - Setup repair
     - 3,784
     - 3,126
     - 18,262
   * - Clock tree
     - 272
     - 1,428
     - 2,516
   * - Port buffers and scan drivers
     - 306
     - 1,237
     - 2,461
   * - Routed, without taps
     - 40,415
     - 62,674
     - 224,334
   * - Taps and row ends
     - 2,044
     - 12,988
     - 21,164

The lane grew by about 2,260 synthesized cells with the two parser changes
of record 14. Its hold buffers on scan links between two clock gates fell to
15, from about 1,800 in record 13.


Latency and throughput against the plan
=======================================

The figures below come from the bench runs of the release build of record
22 (``make signoff`` at commit f58d443, and the release run at b6ea46d,
which gave the same figures), in the whole sign-off runs of both levels. The
pre-release plan's figure is the one it gave before the 256x128 macro was
withdrawn, and it still stands as the target.

.. list-table:: Release figures beside the pre-release plan
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Pre-release plan
     - Measured
     - Bench run
   * - Match latency, worst over lone tokens without contention
     - 9 cycles at most (8 planned)
     - 9 (5,623 tokens and the two directed cases)
     - lane ``latency``
   * - Match latency of tokens marked for a bank conflict
     - no figure (the read waits)
     - 11 (724 tokens)
     - lane ``latency``
   * - Lane throughput inside literal runs
     - 16 bytes a cycle
     - 16.0
     - lane ``workload``
   * - Lane throughput inside long bank-disjoint copies
     - 16 bytes a cycle
     - 16.0
     - lane ``workload``, ``offsets``
   * - Engine throughput, four streams
     - 64 bytes a cycle
     - 64.0
     - top ``workload``
   * - Short-token rate
     - 3 tokens a cycle (``TOKENS_PER_CYCLE`` = 3)
     - 1.60 tokens and 8.00 bytes a cycle, with ``TOKENS_PER_CYCLE`` = 2
     - lane ``tokens``

``TOKENS_PER_CYCLE`` is 2 because at 3 the lane's synthesis missed 1.0 ns by
8 ps and at 4 by 130 ps, and 2 came nearest the planned lane size (see
Tokens per cycle). The short-token figure counts tokens on a long run of
one-literal tokens with 4-byte matches at offsets of 1 to 15, which chain
two to a command at best, so it stays under 2 tokens a cycle.
