Top, second whole sign-off run
==============================

The top of record 08 (commit 77340dc, lane RTL of commit 54a825d) was judged
by ``signoff run signoff/lzd_top.toml -j 10 --record``, which took 83
minutes beside the lane's own run and a CI trial.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks, constrained, exceptions, sdc, corners, parasitics
   PASS  lvs, drc (3 of 3), routing, grid, placement, power, macros, levels
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row lzd_top:record: remove the row
   SIGNOFF FAIL lzd_top (not signed off): 27 passed; failed: record; open: ir, electrical

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack
     - Hold slack
   * - func SS
     - +61.7 ps
     - +19.4 ps
   * - func TT
     - +209.1 ps
     - +11.5 ps
   * - func FF
     - +277.4 ps
     - +6.4 ps
   * - shift SS
     - +3.88 ns
     - +19.4 ps

Gate-level simulation now passes from every start (record 09), DRC passes
with the filled M8 and M9, and the top's row went into ``signoff.csv``. The
record check failed only because the pending row that covered the missing
row had nothing left to cover; the row is removed.

Static drop
-----------

.. code-block:: text

   fail drop/VDD: 3.4746 % (at most 1.5), 24.3 mV at g_lane[1].u_out_fifo.u_ram.g_half[1].g_shallow.u_ram
   fail drop/VSS: 3.1337 % (at most 1.5), 21.9 mV at g_lane[3].u_out_fifo.u_ram.g_half[0].g_shallow.u_ram

The lanes now sit about 4 mV down; the worst points moved to the output FIFO
macros in the east strip. Each register-file macro draws 5.5 mW by its
Liberty (the plan's 1.0 mW is only the floor that ``power.macro_mw`` adds),
so a pair draws about 11 mW from 8 by 62 um. Its current left the M4 bars
through M5 straps every 2.9 um and reached only three M6 straps and the next
core M7 strap beside the macro, through a few vias each. The same analysis
on the grid stage, with the FIFO macros at 5.5 mW, reproduced it (3.02%) and
showed the cure:

.. list-table::
   :header-rows: 1

   * - FIFO macro grid
     - Pads
     - VDD drop
   * - M5 every 2.88 um (this run)
     - 16 um
     - 3.02%
   * - plus M6 every 2.7 um and M7 every 4.32 um
     - 16 um
     - 1.25%
   * - M5 every 1.44 um, M6 every 1.62 um, M7 every 2.16 um
     - 16 um
     - 1.04%
   * - M5 every 2.88 um, M6 every 1.62 um, M7 every 2.16 um
     - 24 um
     - 0.90% (VSS 0.98%)
   * - M5 every 1.44 um, M6 every 1.62 um, M7 every 2.16 um
     - 24 um
     - 0.86% (VSS 0.89%)
   * - M5 every 0.96 um, M6 every 1.62 um, M7 every 2.16 um
     - 24 um
     - 0.81%

Sign-off read 0.45 points more than that estimate here, from the standard
cells of the packer around the FIFOs. The next build (record 11) takes the
fourth row: M5 straps closer than 1.44 um would come within half a micron of
the macro's pin edge for little gain, and 24 um is a common pad size for a
50 um bump pitch.

Slew
----

.. code-block:: text

   fail slew/func/SS: 18 pins over; worst load_slew76538/A 0.4444 ns (at most 0.32)

The misses lie at the far end of nets between the west strip (dispatcher)
and the east strip (packer): each lane's stream number, its error flag and
the packer's replies, 44 nets in all, 41 of them in the middle channel,
0.128 um apart. Behind BUFx12 to BUFx24 drivers they run 310 to 340 um
straight on M4 or M6 through a channel with no rows.

Resistance and capacitance agree between the router's extraction and
sign-off's within a few percent. What differs is how a net is cut up.
The router's extraction spreads a net over about a hundred pieces, while
sign-off's keeps each straight run as one resistor with most of its coupling
on the far node (a 331 um M6 run as 3.87 kohm with 42 of its 54 fF at the
load). The far-end slew then reads 1.4 to 1.9 times as high. A scratch stage
that extracts the routed DEF with the kit's rules and sign-off's cut
resistances gave the same SPEF and the same 0.4465 ns, so no setting of the
router closes the gap.

Four fixes were tried on copies of the routed top:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result on sign-off's extraction
   * - Spacing rules (three to nine times) on the crossing nets, rerouted
     - best 3 pins over, 0.339 ns; other rounds worse
   * - M6 only, four times its spacing, from global routing on
     - 13 pins over, 0.531 ns (the router detoured some nets)
   * - Detour through the north strip on fixed repeaters 150 um apart
     - setup -597 ps at placement, on reset tree and stream paths
   * - Rows and repeaters inside the channels
     - no slew miss (worst 88.8 ps), setup -7.9 ps, 540 cells in the channels

Only the last works, and it puts cells into the channels that the
specification keeps plain, so the miss stays open (``lzd_top:electrical:slew``
in ``signoff/pending``). A lasting fix needs the stream numbers on the east
side without a 310 um unbuffered run, which is an RTL and floorplan change
(for instance a copy of each lane's stream number registered in the east
strip from the ring or the lane), not a closing step.

Mutants
-------

The top's draw caught all but four mutants, and none of them changes the
ports under legal input: a parser chunk condition that can never decide
(checked over all 1,835,008 input classes), stale window bytes above the
count (33 lane runs with input gaps, every output word the same), drops after
an error one marker early (the same bytes, flags and ends in 29 runs) and a
configuration capture one ``core_clk`` later (``in_ready`` after a core reset
1 ns later, within the 16 ring cycles that the interface allows). The
equivalence proofs of all four ran out of time.
