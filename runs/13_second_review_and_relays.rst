Second review, relays between the strips, both levels judged again
==================================================================

A second reading of the plan gave six cases (S1 to S6 in the design review
table). Three of them changed the RTL after freeze: the lane's window grew
to 17 bits so that a Snappy copy at offset 65,536 decodes (commit d5a55ec),
the dispatcher binds a stream only to a lane of its ``in_format`` and keeps
that lane's configuration from the binding, and the configuration copy
drops its first capture after a core reset (commit b19944c). Each fix has a
bench test that failed before it and passes after. The other three held as
built and got a test or a note.

The same rebuild fixed the top's one open miss, the slew on wires across
the lane column.

Slew across the lane column
---------------------------

On a fresh machine the committed top of record 12 was rebuilt first, and a
scratch script listed every signal net with pins in both the west and the
east strip (laid out at commit 456f095). There were 45:

.. code-block:: text

   32  dispatcher stream_id          -> packer lane_stream_q
    4  dispatcher stream_error        -> packer lane_stream_error_q
    4  packer beat_last_sent          -> dispatcher beat_last_sent_q
    3  reset leaves (stats, per lane) -> both strips
    1  scan_en tree, 1 scan chain link through beat_last_sent[1]

The first forty are the nets whose far ends broke the limit in records 10
to 12. The stream numbers are needed at the packer only when a stream's
first output word arrives, which is at least twelve cycles after binding,
so two register stages cost nothing. ``lzd_relay`` puts them at the two
ends of the north strip, fenced there for global placement, and the wires
run up the west strip, along the north strip and down the east strip, all
in rows. The packer's last-beat flags take the same way back, which frees a
lane six cycles after its last beat instead of four. An RTL assertion at
the top checks that the packer's copy has caught up whenever a lane's word
reaches it.

A first trial on the old RTL (scratch worktree) left three crossing nets,
all reset leaves, and sign-off's electrical check on that layout passed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row lzd_top:electrical:slew/*: remove the row

The reset tree now stands whole in the north strip, and each lane's
counter increments take one reset leaf for the west side and one for the
east, which left no crossing net at all.

Setup margin at the top
-----------------------

With the relays and the format binding, the first rebuilt top routed at
-8.5 ps setup, on the FIFO write data behind the beat buffers' word select
(global route had +10.3 ps). The trial layout had gone from +17.1 to +10.2
ps. The setup repairs after the tree and at global route kept 10 ps in
hand, less than the routing moves, so they now keep 30 ps (commit 37cc9fd).

.. list-table::
   :header-rows: 1

   * - Layout
     - Global route setup
     - Routed setup
     - Routed hold, FF
   * - relays, old RTL, margin 10 ps (trial)
     - +17.1 ps
     - +10.2 ps
     - +9.8 ps
   * - new RTL, margin 10 ps
     - +10.3 ps
     - -8.5 ps
     - +8.1 ps
   * - new RTL, margin 30 ps
     - +33.8 ps
     - +16.3 ps
     - +9.2 ps

Lane sign-off
-------------

The lane on the RTL of commit d5a55ec, ``signoff run
signoff/lzd_lane.toml -j 6 --record`` (about 36 minutes):

.. code-block:: text

   PASS  slack        setup/func/SS 0.015449 ns, hold/func/FF 0.016814 ns
   PASS  ir           drop/VDD 0.65557 % (at most 1), drop/VSS 0.57486 %
   PASS  mutants      28 of 30 caught, 20 of 20 in control logic
   PASS  drc          0 beyond stock
   SIGNOFF PASS lzd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup fell from +42.0 to +15.4 ps (out_ready into the output queue's port
gate), and power is 154.77 mW. The two surviving mutants are the ones of
record 09.

Top sign-off
------------

The top of commit 37cc9fd, ``signoff run signoff/lzd_top.toml -j 8
--record`` (94 minutes), with ``signoff/pending`` empty:

.. code-block:: text

   PASS  electrical   slew/func/SS 0 pins over; worst _32372_/A 0.1197 ns (at most 0.32)
   PASS  slack        setup/func/SS 0.020241 ns, hold/func/FF 0.009436 ns
   PASS  ir           drop/VDD 1.2406 % (at most 1.5), drop/VSS 1.074 %
   PASS  power        734 mW on the run test=workload; each lzd_lane counts with the 154.8 mW of its own run
   PASS  mutants      27 of 30 caught, 20 of 20 in control logic
   PASS  levels       lzd_lane build/signoff/lzd_lane/report.json says PASS
   SIGNOFF PASS lzd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst slew at the top fell from 0.4431 to 0.1197 ns. The power note
answers the second review's S5: sign-off draws each lane's own signed-off
power at its pins, so the top's drop includes the lanes' 619 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 12
     - Record 13
   * - Top setup at SS
     - +56.9 ps
     - +20.2 ps
   * - Top hold at FF
     - +5.0 ps
     - +9.4 ps
   * - Top slew, worst pin
     - 0.4431 ns (17 pins over)
     - 0.1197 ns
   * - Top drop, VDD and VSS
     - 1.21%, 1.08%
     - 1.24%, 1.07%
   * - Lane setup at SS
     - +42.0 ps
     - +15.4 ps
   * - Lane drop, VDD
     - 0.71%
     - 0.66%

The project's own checks pass on the same builds: flat timing +16 ps setup
at SS and +9 ps hold at FF (within 4 ps of the top's report), IR sum 1.896%
VDD and 1.649% VSS, scan shift through all 32 top chains (679 to 1,164
flops) and the lane's four, the four-state check at both levels, SLVT 4.75%
in the lane and 7.84% at the top, and the top's floorplan check.

The top's surviving mutants are now three. The configuration capture one
cycle later of record 10 is caught by ``core_reset_config``. The new
survivor forces the bank stage's clock-gate enable on (``command[37]``, the
command's bank-read flag), which loads the bank data registers in cycles
that do not use them, so it changes power only.

The own checks' seeded faults (``make own-check-faults``) are caught on
these builds too. Not run: ``make signoff`` as one command; the levels were
built and judged by its parts.
