=====================================
Orangutan-LZD interface specification
=====================================

The engine takes compressed streams (LZ4 block or Snappy raw) from the fetch
unit as 64-byte beats on its west edge and returns the decompressed bytes to
the write-back unit as 64-byte beats on its east edge, each beat tagged with
its stream ID. Inside, a dispatcher binds each stream to one of four lanes
(``u_lane0`` to ``u_lane3``), and a packer gathers the lanes' 16-byte output
words into beats. Configuration, status and counters are reached over a
daisy-chained register ring on its own clock.

All figures here are in cycles of ``core_clk`` unless the text names
``ring_clk``. Cycle numbers count rising edges, and a signal "in cycle t" is
its value sampled at the edge that ends cycle t.


Engine ports
============

.. list-table:: Ports of ``lzd_top``
   :header-rows: 1
   :widths: 22 8 7 7 12 44

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - west
     - ``core_clk``
     - A beat is presented.
   * - ``in_data[511:0]``
     - in
     - 512
     - west
     - ``core_clk``
     - Compressed bytes, byte 0 first.
   * - ``in_stream[7:0]``
     - in
     - 8
     - west
     - ``core_clk``
     - Stream ID of the beat.
   * - ``in_last``
     - in
     - 1
     - west
     - ``core_clk``
     - Last beat of the stream.
   * - ``in_count[6:0]``
     - in
     - 7
     - west
     - ``core_clk``
     - Valid bytes in the beat, 1 to 64.
   * - ``in_format``
     - in
     - 1
     - west
     - ``core_clk``
     - Format of the stream, 0 for LZ4 block, 1 for Snappy raw. Read with
       a stream's first beat only.
   * - ``in_ready``
     - out
     - 1
     - west
     - ``core_clk``
     - The port register can take a beat in this cycle.
   * - ``in_lane_busy[3:0]``
     - out
     - 4
     - west
     - ``core_clk``
     - Bit i is high while lane i is bound to a stream.
   * - ``in_lane_space[3:0]``
     - out
     - 4
     - west
     - ``core_clk``
     - Bit i is high when lane i is free, or can take a beat of its
       stream in this cycle (see Lane binding).
   * - ``in_lane_stream[31:0]``
     - out
     - 32
     - west
     - ``core_clk``
     - Bits 8i+7 to 8i hold the ID bound to lane i, valid while
       ``in_lane_busy[i]`` is high.
   * - ``out_ready``
     - in
     - 1
     - east
     - ``core_clk``
     - The write-back unit takes the beat presented in this cycle.
   * - ``out_valid``
     - out
     - 1
     - east
     - ``core_clk``
     - A beat is presented.
   * - ``out_data[511:0]``
     - out
     - 512
     - east
     - ``core_clk``
     - Decompressed bytes, byte 0 first.
   * - ``out_stream[7:0]``
     - out
     - 8
     - east
     - ``core_clk``
     - Stream ID of the beat.
   * - ``out_last``
     - out
     - 1
     - east
     - ``core_clk``
     - Last beat of the stream.
   * - ``out_count[6:0]``
     - out
     - 7
     - east
     - ``core_clk``
     - Valid bytes, 1 to 64, or 0 on a last beat that holds none.
   * - ``out_error``
     - out
     - 1
     - east
     - ``core_clk``
     - The stream ended in error. Only ever high with ``out_last``.
   * - ``ring_in_valid``
     - in
     - 1
     - north
     - ``ring_clk``
     - A ring word is present.
   * - ``ring_in_first``
     - in
     - 1
     - north
     - ``ring_clk``
     - The word is a frame header.
   * - ``ring_in_data[31:0]``
     - in
     - 32
     - north
     - ``ring_clk``
     - Ring word.
   * - ``ring_out_valid``
     - out
     - 1
     - north
     - ``ring_clk``
     - A ring word is present.
   * - ``ring_out_first``
     - out
     - 1
     - north
     - ``ring_clk``
     - The word is a frame header.
   * - ``ring_out_data[31:0]``
     - out
     - 32
     - north
     - ``ring_clk``
     - Ring word.
   * - ``core_clk``
     - in
     - 1
     - north
     -
     - Core clock, 1.0 GHz.
   * - ``core_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - Core domain reset, active low.
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - Ring clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - Ring domain reset, active low.
   * - ``scan_en``
     - in
     - 1
     - north
     - both
     - Scan shift enable, low in functional operation.
   * - ``scan_in[31:0]``
     - in
     - 32
     - north
     - see Scan
     - Scan chain inputs.
   * - ``scan_out[31:0]``
     - out
     - 32
     - north
     - see Scan
     - Scan chain outputs.

Every output has a defined value once its domain's reset has taken hold,
except ``out_data``, ``out_count``, ``out_stream`` and ``ring_out_data``,
which are don't-care while their valid is low, and ``scan_out``, which is
don't-care outside ``shift``. The reset values are ``in_ready``,
``in_lane_busy``, ``in_lane_space``, ``in_lane_stream``, ``out_valid``,
``out_last``, ``out_error``, ``ring_out_valid`` and ``ring_out_first`` all
zero.


Transfers
=========

A beat (or, at the lane, a word) transfers in a cycle in which its valid and
ready are both high. The sender may raise valid at any time. The engine asks
nothing more of the fetch unit. A beat presented while ``in_ready`` is low
may be changed or withdrawn. The engine in turn holds ``out_valid`` and the
whole beat steady from the cycle it raises ``out_valid`` until the beat
transfers, and the write-back unit may drive ``out_ready`` freely. The one
exception is a core reset, which withdraws a beat that is waiting.

``in_ready``, ``in_lane_*`` and the ``out_*`` outputs come from registers.
Every ``in_*`` input lands in the dispatcher's port register first, and
``in_ready`` is high when that register can take a beat, whatever the beat
holds. No path runs from the ``in_*`` inputs to ``in_ready``.

Byte k of a data bus is bits 8k+7 to 8k, and byte 0 comes first in stream
order. A count gives the number of valid bytes, and they are always bytes 0
to count minus 1. Bytes at and above the count are ignored on inputs and
don't-care on outputs.

Every beat of a stream before its ``in_last`` beat carries 64 bytes, and a
shorter one ends the stream in error (see Errors). ``in_count`` must be 1 to
64, and the engine does not check it. A stream has at least one beat, and it
may decompress to no bytes at all (an empty stream).


Lane binding and the fetch unit
===============================

The dispatcher looks each accepted beat up by ``in_stream`` while the beat
is in its port register. A beat whose ID is not bound to a lane starts a new
stream and is bound to the lowest free lane whose FORMAT register equals the
beat's ``in_format``. The lane's format and window, as the core's copy holds
them in that cycle, are kept for the stream, so a copy that lands later
changes only later streams. A stream stays in the dispatcher's table from its
first beat until its ``in_last`` beat is looked up, and its lane stays busy
until the stream's last output beat has transferred at ``out_*``.

A lane freed by a stream that ended in error can be bound again while that
stream's remaining input words still wait in its input FIFO to be
discarded. The FIFO marks the last word of each of the two streams it can
then hold, and the lane discards up to the first mark before it starts the
next stream.

The lane-state outputs lag the input port. In cycle t, ``in_lane_busy``,
``in_lane_stream`` and ``in_lane_space`` count the beats looked up in the
port register by cycle t-1. Under the rule below a beat is looked up in the
cycle after it transfers, so these are the beats that transferred in cycle
t-2 or earlier. A first beat that transfers in cycle t shows its lane busy
from cycle t+2.

``in_lane_space[i]`` is high when lane i is free, or when a beat of its
stream sent in this cycle would move into the lane's beat buffer without
waiting, given the beats already counted, in a cycle of the lane's phase.
Busy lanes 0 and 2 can show space only in every other cycle, and lanes 1 and
3 only in the cycles between, so a busy lane's bit is never high in two
cycles in a row and at most one beat on the lane is uncounted. In steady
state, with the lane taking a word a cycle, it shows space once every four
cycles.

Under the rule, when a stream's ``in_last`` beat transfers in cycle t and its
last beat transfers at ``out_*`` in cycle u, its lane's ``in_lane_busy`` bit
is first low in cycle t+5 or u+6, whichever is later. The first term is t+3
when the dispatcher discards that beat after an earlier short beat of the
stream.

``in_lane_busy``, ``in_lane_stream`` and ``in_lane_space`` keep their reset
values until ``in_ready`` first rises after a core reset.

The fetch unit follows this rule, which lets all four lanes run at full rate
without any beat waiting in the dispatcher:

* It presents a beat of a stream that is already bound only after
  ``in_lane_busy`` and ``in_lane_stream`` show the binding, and only in a
  cycle in which that lane's ``in_lane_space`` bit is high.
* It presents the first beat of a new stream only when the lanes of the
  stream's format that ``in_lane_busy`` shows free outnumber the first beats
  of that format that transferred in the previous cycle (zero or one). The
  fetch unit takes each lane's format from the FORMAT registers that it has
  set. The beat of the previous cycle is counted because its binding shows
  only from the cycle after this one.
* It presents the first beat of a new stream whose ID an earlier stream used
  only after that earlier stream's lane is shown free.

Because ``in_ready`` still qualifies each transfer, a fetch unit that breaks
the rule loses no byte. The beat that breaks it waits in the dispatcher's
two-entry buffer behind the port register until its lane has room, a lane
becomes free, or the lane holding its ID becomes free, and all later beats
wait behind it (head-of-line blocking). ``in_ready`` falls once the second
entry is taken.
Note that a first beat sent while every lane of its format holds a stream
whose ``in_last`` beat has not yet been sent cannot be placed at all, and the
engine stops for good. For example, with lanes 0 to 2 holding streams that
still need input and lane 3 free, a fetch unit that sends the first beats of
two new streams in consecutive cycles, because lane 3 still shows free in the
second, stops the engine. A first beat of a format that no lane has waits
until software sets a free lane to that format. The fetch unit must not do
either.


Output beats
============

A beat holds words of one lane only. The packer reads each lane's output
FIFO and sends one beat a cycle at most. A lane with a beat waiting waits
behind at most three beats of other lanes; with two or three lanes waiting
their shares can differ, up to three beats in four for one of two lanes. A
beat carries up to four 16-byte words of its lane. A short word or a
last word closes the beat. The packer also closes a beat when its lane has
no further word ready, which keeps bytes from waiting for later input. The
beat's bytes are the words' bytes in order, packed from byte 0.

``out_count`` is 1 to 64, or 0 only on a last beat of an empty stream, of
a stream that ended in error with no bytes left to send, or of an LZ4
stream whose final sequence adds no byte and whose other bytes have all
been sent (see Lane ports). ``out_error`` is high on such a beat of an error
end and low on the other two. ``out_error`` is high only on a stream's last
beat. The beats of one stream leave in stream order. Beats of different
streams interleave in any order.

The output has a skid stage behind the ``out_*`` register, and ``out_ready``
only enables their loads. With ``out_ready`` low the engine holds up to two
beats, and the packer stops sending once both are full.

With ``out_ready`` held high and no other stream in flight, no output byte
waits for later input. When a stream's beats are sent at least four cycles
apart, each only once every byte that the beats before it allow has
transferred at ``out_*``, the first output byte that a beat allows transfers
within 48 cycles of the beat's transfer.


Lane ports
==========

.. list-table:: Ports of ``lzd_lane``
   :header-rows: 1
   :widths: 22 8 7 7 12 44

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - west
     - ``core_clk``
     - A word is presented by the input FIFO.
   * - ``in_data[127:0]``
     - in
     - 128
     - west
     - ``core_clk``
     - Compressed bytes, byte 0 first.
   * - ``in_last``
     - in
     - 1
     - west
     - ``core_clk``
     - Last word of the stream.
   * - ``in_count[4:0]``
     - in
     - 5
     - west
     - ``core_clk``
     - Valid bytes, 1 to 16. Must be 16 on every word before the
       ``in_last`` word, as the top's width converter always sends; the lane
       reads it on every word.
   * - ``in_ready``
     - out
     - 1
     - west
     - ``core_clk``
     - The lane takes the word presented in this cycle.
   * - ``out_valid``
     - out
     - 1
     - east
     - ``core_clk``
     - A word is presented to the output FIFO.
   * - ``out_data[127:0]``
     - out
     - 128
     - east
     - ``core_clk``
     - Decompressed bytes, byte 0 first.
   * - ``out_last``
     - out
     - 1
     - east
     - ``core_clk``
     - Last word of the stream.
   * - ``out_count[4:0]``
     - out
     - 5
     - east
     - ``core_clk``
     - Valid bytes, 1 to 16, or 0 on a last word that holds none.
   * - ``out_error``
     - out
     - 1
     - east
     - ``core_clk``
     - The stream ended in error. Only ever high with ``out_last``.
   * - ``out_ready``
     - in
     - 1
     - east
     - ``core_clk``
     - The output FIFO takes the word presented in this cycle.
   * - ``cfg_format``
     - in
     - 1
     - west
     - ``core_clk``
     - 0 for LZ4 block, 1 for Snappy raw.
   * - ``cfg_window[16:0]``
     - in
     - 17
     - west
     - ``core_clk``
     - Largest offset allowed. A value above 65,536 acts as 65,536.
   * - ``stat_error``
     - out
     - 1
     - west
     - ``core_clk``
     - One-cycle pulse for a stream that ended in error.
   * - ``stat_cause[1:0]``
     - out
     - 2
     - west
     - ``core_clk``
     - Cause of that error, valid with the pulse.
   * - ``core_clk``
     - in
     - 1
     - north
     -
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - north
     - ``core_clk``
     - Core reset, active low, already synchronized by the top.
   * - ``scan_en``
     - in
     - 1
     - north
     - ``core_clk``
     - Scan shift enable.
   * - ``scan_in[3:0]``
     - in
     - 4
     - north
     - ``core_clk``
     - The lane's four chain inputs.
   * - ``scan_out[3:0]``
     - out
     - 4
     - north
     - ``core_clk``
     - The lane's four chain outputs, tied low in RTL until stitched.

The lane's parameter ``TOKENS_PER_CYCLE`` (accepted 2 to 4, set to 2 in
``lzd_lane``) sets how many LZ4 tokens the parser can take in a cycle. It
changes no port and no behaviour given here other than the rate inside runs
of short tokens.

Each lane input lands in a register first, and each lane output comes from
one. ``out_ready`` feeds only the load enable of the output port register
and one flop, and ``core_rst_n`` feeds only the lane's reset root flop. The
transfer rules are those of the engine ports.

If ``core_rst_n`` is first low in cycle t, ``in_ready`` is low from cycle
t+2. A reset of two cycles or more drops the words that transfer in cycles t
and t+1 with the stream. A
reset takes hold of the whole lane within 4 cycles after ``core_rst_n``
falls, and the lane leaves reset within 4 cycles after it rises. In between,
``in_ready``, ``out_valid``, ``out_last``, ``out_error`` and ``stat_error``
are low. ``core_rst_n`` stays low for at least two cycles (the top holds it
low far longer), and ``in_ready`` rises within 5 cycles after it rises.

A stream starts with the first word after a core reset or after an
``in_last`` word. ``cfg_format`` and ``cfg_window`` are taken as they are in
the cycle in which that first word transfers, and they hold for the whole
stream.

Output words before a stream's last carry 16 bytes, with three exceptions. A
word is sent short when no further byte for it is ready, and then without
delay, so that bytes do not wait for input. A word is also sent short when
it carries the first match bytes of the first command with a copy after a
cycle in which the lane's command stage held no command, even when further
bytes are ready, so that a match token never waits for the tokens behind
it. In a steady run of tokens the words still fill. Either flush leaves the next
word starting inside a block of the stream (bytes 16n to 16n + 15), and that
word ends at the end of its block, short if need be, which puts the words
back on block boundaries. For example, after a short word that ends with
stream byte 999, the next word holds bytes 1,000 to 1,007 and the one after
it bytes 1,008 to 1,023. The last word of a stream has ``out_last`` high,
and its count is 1 to 16, or 0 for an empty stream, an error end, or an LZ4
stream whose final sequence adds no byte (a final token without literals).
In the last case the lane sends every earlier byte without waiting for the
final token, so the last word can hold none, and ``out_error`` stays low.
For example, ``F0 2D``, 60 literals and ``01 00`` give 64 bytes, and a
last input word ``00`` that arrives after they have left gives a last word
with count 0.
The words of a stream all leave before any word of the next.

``stat_error`` is high for exactly one cycle for each stream that ends in
error, and ``stat_cause`` is valid in the same cycle. The pulse comes in the
cycle after the stream's last word (the one with ``out_error``) is pushed
into the lane's output queue. That is the first cycle in which the word can
transfer at ``out_*``, so the pulse is never later than the transfer. A
stream without error does not pulse ``stat_error``.


Latency and throughput
----------------------

Take a match token whose last byte is accepted at ``in_*`` in cycle 0, with
``out_ready`` high and nothing else in the lane (LZ4 literals "abc" then a
match at offset 3, or the literal 0x00 then a match at offset 1). The copy's
first bytes leave at ``out_*`` in cycle 8, and must not be later than cycle
9. The bench figure ``match_latency_cycles`` is the count from the cycle in
which the word holding the token's last byte transfers at ``in_*`` to the
first cycle in which a word holding one of the token's match bytes transfers
at ``out_*``.

The bound of 9 cycles holds for every match token that meets no contention.
Tokens that follow it, in its own input word or later ones, are never
contention, even when their bytes share the output word that carries its
first match bytes. Contention is any of these:

* ``out_ready`` low in a cycle from the transfer of the token's first input
  word to the transfer of its first match bytes.
* Bytes of an earlier token still ahead of this one in the lane's pipeline,
  seen at the ports as earlier output bytes not yet transferred when the
  token's first input word transfers. Earlier tokens of the same input word
  count too.
* A bank conflict: a history read for the token meets a history write to the
  same bank in the same cycle, and the write wins (see Where requests meet).
  This is the one stall the plan allows.

A Snappy varint of more than 8 bytes can delay the tokens of its stream, and
the first tokens of a stream right behind one cut inside it, beyond the bound
of 9 cycles and the bound under Output beats.

The testbench cannot see the banks, so it takes bank conflicts from the bank
mapping of the plan (section History and bank mapping) instead. A token
counts as meeting a bank conflict when a read that serves the first 16 bytes
of its copy uses a bank of the history write of one of the token's own
blocks ahead of that read. A block is written once its 16 bytes are
complete, into banks 2b and 2b + 1 (b its block number modulo 16). A copy's
piece of a block reads the banks when its offset exceeds 96 plus the lane of
its first byte, and then takes banks s/8, s/8 + 1 and, unless s is a
multiple of 8, s/8 + 2 (modulo 32), where s is the block's address less the
offset. A token cut by a short input pause inside its literals or offset
has its output flushed at the cut. The mark takes the flush to write every
8-byte word completed by then into bank a[7:3] (a the word's address), and
for such a token it also counts those words, including words in the read's
own block. Behind an input pause no other write is in flight. The case
generator marks such tokens from the reference model's byte positions. The
mark covers conflicts with the token's own block writes and flushed words
as described here. It is not shown to cover every conflict, and some marked
tokens meet none.

``match_latency_cycles`` is the worst over every measured token without
contention. The measured tokens are the two directed LZ4 cases above, a
generated population of at least 4,000 tokens that each follow an input
pause with the lane empty, and a chained population of tokens that follow
such a pause and have 1 to 3 further tokens behind them in their input word.
The first population covers offsets 1 to 15, 16 to 96 and 97 to 65,536,
literal counts 0 to 64, every output byte alignment modulo 16, and
match-length fields of 1 to 64 bytes of 255, with and without an input pause
inside the field. It also holds Snappy copies of all three tags (offsets up
to 65,536), each measured together with a literal element of up to 16 bytes
with its length in the tag right before it as one token, and the Snappy
form of the directed case, ``05 08 61 62 63 06 03 00``. The bench holds
such a pair to the bound, although the literal element is an earlier token
of the same input word.
The chained population holds the four matches at offset 32 of ``00 20 00``
four times in one word, and the five matches at offset 1 of ``00 01 00``
five times, whose fifth match sits behind four earlier tokens and so meets
contention. ``match_latency_conflict_cycles`` is the worst over the marked
tokens, and has no bound.

A lane retires 16 output bytes a cycle inside literal runs, and inside long
copies whose source is served by the recent-output register (offsets 1 to
96) or whose read banks stay clear of the write banks. The figures
``literal_bytes_per_cycle`` and ``copy_bytes_per_cycle`` are counted at
``out_*`` with ``out_ready`` held high and the input always ahead
(``in_valid`` high whenever the lane could take a word). Each is taken
inside one run of at least 1,024 output bytes, over the words that transfer
after the run's first 256 bytes and before its last 256 bytes, as their
bytes divided by the cycles from the first of those transfers to the last,
both included. ``copy_bytes_per_cycle`` is the lowest such rate over copies
at offsets 1, 3, 8, 16, 20, 24, 40, 64, 80, 96, 128, 255, 256, 4,096 and
65,535.

Runs of short LZ4 tokens are where ``TOKENS_PER_CYCLE`` counts. The figures
``short_tokens_per_cycle`` and ``short_bytes_per_cycle`` are taken on one
stream: 32 literals and a 4-byte match at offset 16, then a run of 2,048
tokens, each of one literal and a 4-byte match at an offset from 1 to 15,
then 5 literals. ``out_ready`` is held high and the input is always ahead,
as above. Counting the run's tokens from 0, the window opens at the first
output byte of token 256 and closes at the first output byte of token
1,792, so 256 tokens of fill and 256 of drain stay outside it. The 1,536
tokens that start in the window and its 7,680 bytes are each divided by the
cycles between the transfers at ``out_*`` of the words that hold those two
bytes. A second run of the same shape, with 0 to 4 literals and matches of
4 to 8 bytes, is measured in the same way and printed. The first run must
give more than one token a cycle, which a parser without chaining cannot
reach.

The engine sustains 64 output bytes a cycle with four streams in flight,
each inside one long literal run or copy, with the fetch unit following the
rule above and ``out_ready`` held high. The figure
``engine_bytes_per_cycle`` is the bytes transferred at ``out_*`` in a window
divided by the window's cycles. The window opens when each lane has sent at
least 1,024 bytes of its current run and closes when the first lane has
fewer than 1,024 bytes of its run left to send.


Stream formats
==============

``cfg_format`` selects the format of the whole stream.

LZ4 block format. A sequence is a token byte whose high nibble is the
literal length and whose low nibble plus 4 is the match length, then the
literal-length extension bytes, the literals, a 2-byte little-endian offset,
and the match-length extension bytes. A nibble of 15 is followed by
extension bytes, each added to the length, up to and including the first
byte below 255. The stream ends exactly at the end of its last input word.
When the input ends right after a sequence's literals, that sequence is the
last and has no match, whatever its match-length nibble holds. A match in
the stream's final sequence is also accepted, since the lane does not
enforce LZ4's end-of-block restrictions.

Snappy raw format. The stream starts with the varint of the uncompressed
length. The lane skips it up to and including the first byte with bit 7
clear, whatever its length, and does not check the value. Tags follow.

.. list-table:: Snappy tags
   :header-rows: 1
   :widths: 14 86

   * - Tag bits 1:0
     - Element
   * - 00
     - Literal. Bits 7:2 below 60 give the length minus 1. Values 60 to 63
       mean that 1 to 4 little-endian bytes follow, which hold the length
       minus 1.
   * - 01
     - Copy with an 11-bit offset. The length is 4 plus bits 4:2. The
       offset's bits 10:8 are tag bits 7:5, and its bits 7:0 are the next
       byte.
   * - 10
     - Copy with a 2-byte little-endian offset, length 1 plus bits 7:2.
   * - 11
     - Copy with a 4-byte little-endian offset, length 1 plus bits 7:2.


Errors
======

A lane ends a stream in error on the first of these faults in stream order.
``stat_cause`` and STATUS bits 2:1 carry the cause's number.

.. list-table:: Error causes
   :header-rows: 1
   :widths: 10 90

   * - Cause
     - Fault
   * - 0
     - A match offset of zero.
   * - 1
     - An offset above ``cfg_window``, or above 65,536 whatever
       ``cfg_window`` holds. Only Snappy's 4-byte offsets can exceed
       65,535.
   * - 2
     - An offset that reaches before the stream's first output byte.
   * - 3
     - The stream is truncated, because the end of its ``in_last`` word
       falls inside a token (a header, length bytes, literals, an offset or a
       Snappy stream's varint).

Inside one complete token, cause 0 takes precedence over 1, and 1 over 2. A
token cut off by the end of the input gives cause 3 even when its offset is
also bad (for example an LZ4 token cut inside its match-length extension
bytes), because a token is judged only once it is whole.

Output on an error holds all bytes before the error point and none after.
For causes 0 to 2 that includes all the faulty token's literals and none of
its match bytes. For cause 3 it includes the literal bytes of the cut token
that arrived before the end of the input. Those bytes leave in words before
the last word or in the last word itself. The lane then stops writing
output, sends the last word with ``out_error`` high (its count may be 0),
pulses ``stat_error`` with the cause, and discards its input up to and
including the ``in_last`` word.

A short beat at the engine (``in_count`` below 64 with ``in_last`` low) also
ends its stream in error. The dispatcher passes the beat's bytes to the lane
as the stream's last words, the final one marked ``in_last``, marks the
stream in error, and accepts and discards the stream's later beats up to and
including its ``in_last`` beat. The lane decodes what it received. The
stream's last beat at ``out_*`` has ``out_error`` high whether or not the
lane found a fault, and the lane's STATUS register records either cause 3 or
the cause that the lane found.

Each stream that ends in error updates its lane's STATUS register once, as
described under Registers. The engine then goes on with the next stream on
that lane normally.


Register ring
=============

The ring runs on ``ring_clk`` and passes through the processor's engines in
a chain. A frame is two words, each marked by ``ring_in_valid``. The header
comes first, with ``ring_in_first`` high, then the data word, with
``ring_in_first`` low. The two words need not be in adjacent cycles.

.. list-table:: Frame header
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - hop count
     - Engines still to pass before the frame's target. Zero addresses this
       engine.
   * - 23
     - write
     - 1 for a write, 0 for a read.
   * - 22:8
     - reserved
     - Sent as zero, ignored by the engine.
   * - 7:4
     - lane
     - Lane 0 to 3.
   * - 3:0
     - register
     - Register number, see Registers.

Every ring word that enters at ``ring_in_*`` in ring cycle t leaves at
``ring_out_*`` in ring cycle t+1, with ``ring_out_valid`` and
``ring_out_first`` equal to the inputs. A header leaves with its hop count
decremented by one (modulo 256), and only one engine acts on a frame. When a
header arrives with hop count zero, the engine acts on the frame's data word
when it arrives. On a read, the data word leaves replaced by the register's
value at that time. On a write, the register takes the data word, which
leaves unchanged. Frames act in ring order. A read that follows a write to
the same register returns the written value (for STATUS, the value after the
write's effect).

A data word with no header before it leaves unchanged and nothing is done. A
second header before the data word replaces the first, and the first frame
is abandoned. After a ring reset, the engine discards words
(``ring_out_valid`` stays low for them) until it sees a header.


Registers
=========

Each lane has six registers, selected by the lane and register fields of the
header. Other registers, and lanes 4 to 15, read as 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 14 10 12 10 14 32

   * - No.
     - Name
     - Bits
     - Access
     - Reset
     - Domain
     - Meaning
   * - 0
     - FORMAT
     - 0
     - RW
     - 0
     - ring
     - Stream format, 0 for LZ4 block, 1 for Snappy raw. Bits 31:1 read 0.
   * - 1
     - WINDOW
     - 16:0
     - RW
     - 65,536
     - ring
     - Largest match offset allowed. A value above 65,536 acts as 65,536.
       Bits 31:17 read 0.
   * - 2
     - STATUS
     - 0
     - RW1C
     - 0
     - ring
     - Error, set when a stream of the lane ends in error, cleared by
       writing 1.
   * -
     -
     - 2:1
     - RO
     - 0
     - ring
     - Cause of the last error.
   * -
     -
     - 31
     - RO
     - 0
     - core
     - The core domain is in reset.
   * - 3
     - IN_BYTES
     - 31:0
     - RO
     - 0
     - core
     - Bytes written into the lane's input FIFO.
   * - 4
     - OUT_BYTES
     - 31:0
     - RO
     - 0
     - core
     - Bytes written into the lane's output FIFO.
   * - 5
     - STREAMS
     - 31:0
     - RO
     - 0
     - core
     - Streams ended (last words written into the lane's output FIFO).

STATUS bits 2:0 are held on the ring side, which sets bit 0 and takes the
cause when a snapshot from the core shows a new error end on the lane. A
clear therefore takes effect at once, and a read that follows it shows bit 0
low unless a later error has arrived. STATUS bits 30:3 read 0. Writes of 0
to STATUS bit 0, and writes to its other bits, have no effect. Writing 1 to
bit 0 clears only bit 0, and bits 2:1 keep the cause of the last error until
the next error or a reset of either domain.

The counters count in the core domain and wrap at 2\ :sup:`32`. IN_BYTES
counts the bytes of the words written into the input FIFO, which leaves out
beats that the dispatcher discards after a short beat. OUT_BYTES counts the
bytes of the words written into the output FIFO. STREAMS counts last words
written into the output FIFO, error ends included. A word written into a
lane's FIFO in core cycle t is counted in IN_BYTES, OUT_BYTES and STREAMS
from cycle t+3. While the core domain is in reset, STATUS bits 30:0 and the
three counters read 0, and ring accesses do not wait for the core.


Clock-domain crossings
======================

Configuration reaches the core through a copy of all four lanes'
configuration that repeats without end. Counters and status come back as a
snapshot of all four lanes, taken in one ``core_clk`` cycle, that also
repeats without end. Both bounds below assume that both clocks run at their
functional frequencies and that neither domain is in reset. After a ring
reset the bound for reads holds for a read whose data word enters 26
``ring_clk`` cycles or more after ``ring_rst_n`` rises.

A stream whose first beat transfers at ``in_*`` 16 ``ring_clk`` cycles or
more after a FORMAT or WINDOW write's data word entered at ``ring_in_*``
runs with the new value. One that starts earlier runs with the old or the
new value. Each copy carries both fields of a lane together, and a stream
sees one copy whole, not a mix of two.

A read whose data word enters 16 ``ring_clk`` cycles or more after an event
in the core domain (a counter change, or the transfer at ``out_*`` of the
last beat of a stream that ended in error) returns a value that includes the
event. Counter values in one read are not older than those of an earlier
read.


Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low. Each may fall at any time
and must stay low for at least 4 cycles of ``ring_clk`` (40 ns), with both
clocks running. Each passes a two-flop synchronizer in its own domain and
reaches the registers of that domain through a pipelined tree. A reset takes
hold of its whole domain within 10 cycles of that domain's clock after its
pin falls, and the domain leaves reset within 10 such cycles after its pin
rises. Neither reset touches the memories' contents, which no later stream
reads before writing.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Core reset (``core_rst_n``)
     - Ring reset (``ring_rst_n``)
   * - Streams
     - Dropped. The dispatcher's table is cleared, all lanes are free, and
       any beat waiting at ``out_*`` is withdrawn. A stream's later beats
       start a new stream when they are accepted.
     - Carry on, each with the configuration it started with.
   * - Ports
     - ``in_ready`` and ``out_valid`` are low from the time the reset takes
       hold until the domain has left reset and a configuration copy loaded
       on the ring side after the reset has landed. The core drops the first
       copy it takes after a core reset, since the ring side may have loaded
       it before or during the reset, and counts the second. ``in_ready``
       then rises within 16 ``ring_clk`` cycles of ``core_rst_n`` rising.
     - ``ring_out_valid`` is low from the time the reset takes hold until
       the domain has left reset, and the ring words of that time are
       dropped.
   * - Registers
     - FORMAT and WINDOW keep their values. The counters, STATUS bits 2:0
       and the core-side configuration copy return to their reset values,
       and STATUS bit 31 reads 1. Errors of streams whose last beat leaves
       ``out_*`` within 16 ``ring_clk`` cycles before ``core_rst_n`` falls
       may not be recorded in STATUS.
     - FORMAT, WINDOW and STATUS return to their reset values. The counters
       keep counting.
   * - Ring access
     - Served normally. STATUS bit 31 reads 1 in a read whose data word
       enters from 6 ``ring_clk`` cycles after ``core_rst_n`` falls until it
       rises, and 0 from 16 ``ring_clk`` cycles after it rises.
     - Words that enter while the domain is in reset are dropped and do not
       leave. The engine acts on a frame only when it takes both words, so a
       frame cut by the reset is not acted on. A frame whose header enters
       10 ``ring_clk`` cycles or more after ``ring_rst_n`` rises is served.
   * - Afterwards
     - The first stream runs on the ring's configuration, since ``in_ready``
       waits for the first copy.
     - The defaults reach the core for streams that start 16 ``ring_clk``
       cycles or more after the ring domain leaves reset. Errors of streams
       that end while the ring domain is in reset, or within 16 ``ring_clk``
       cycles after, may not be recorded in STATUS.

When both domains are in reset, each behaves as above. After a core reset,
``in_ready`` stays low until the ring domain is out of reset and the first
copy has landed.

At the lane, ``core_rst_n`` alone applies. The lane drops its stream and
starts the next one with the first word after it leaves reset.


Where requests meet
===================

.. list-table:: Outcomes of requests that meet
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - An ID is reused for a new stream in the cycle after its ``in_last``
       beat.
     - The beat starts a new stream. If the old stream's lane is still busy,
       the beat waits in the dispatcher until that lane is free. All
       beats of the old stream therefore leave ``out_*`` before any beat of
       the new one.
   * - Beats of a stream that ended in error before its ``in_last`` beat.
     - They are accepted and discarded. The stream keeps its table entry and
       its lane until its ``in_last`` beat, and none of them starts a new
       stream. A reuse of its ID then waits as above.
   * - Beats of different streams at the output.
     - They interleave in any order. Beats of one stream stay in order.
   * - A copy read and a history write want one bank in one cycle.
     - The write wins, and the read waits until no write takes its banks,
       one or two cycles. Throughput and the latency of the token that
       reads are affected (see Latency and throughput).
   * - A STATUS clear (write of 1 to bit 0) and a new error reach the
       register in one ``ring_clk`` cycle.
     - The set wins. Bit 0 stays 1 and bits 2:1 take the new cause.
   * - A FORMAT or WINDOW write and a stream start.
     - The stream keeps the configuration that its lane had when it was
       bound, as given under Clock-domain crossings.
   * - A ring access during a core reset.
     - Served at once, as given under Resets, without waiting for the core.
   * - A beat at ``in_*`` during a ring reset.
     - Accepted and run normally on the configuration last copied.
   * - Two frames addressed to one register.
     - They act in ring order.


Scan
====

The ``shift`` mode shifts all 32 chains at 100 MHz on both clocks with
``scan_en`` high. In functional operation ``scan_en`` is held low.

.. list-table:: Scan chains of ``lzd_top``
   :header-rows: 1
   :widths: 22 18 60

   * - Bits of ``scan_in`` and ``scan_out``
     - Clock
     - Chain
   * - 4i+j (j from 0 to 3)
     - ``core_clk``
     - Chain j of lane i (``u_lane0`` to ``u_lane3``, north to south), with
       one flop at each end in the top's north strip
       (``g_lane[i].u_scan_stage``).
   * - 16 to 30
     - ``core_clk``
     - The top's own core-domain chains, none longer than a lane's longest.
   * - 31
     - ``ring_clk``
     - The ring-domain chain.

A lane chain seen at the top is therefore two flops longer than the lane's
own chain j. The staging flops have no reset or enable and shift whatever
``scan_en`` holds.

ASAP7's scan flop has only an inverted output, so a chain inverts when it
holds an odd number of inverting stages. Patterns take each chain's
inversion from the stitched netlist.

``scan_out`` bits 16 to 31 are tied low in RTL until the top's chains are
stitched in layout.
