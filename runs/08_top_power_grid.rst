Top power grid and bump feed
============================

Run 07 read a static drop of 20.1% on VDD and 17.3% on VSS at the lanes'
centers, against the top's 1.5%. The voltage and current files of that run
(``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` in sign-off's folder)
show where it goes. Each lane appears as one node at its center, and every
lane M6 pin carries its share of the lane's current (about 17 mA) from the
pin's middle along 0.288 um of M6 to the nearest top M7 via:

.. code-block:: text

   M6 194.050 661.540 -> M6 200.178 661.540   8.055 mA
   M6 200.178 661.540 -> M6 204.850 661.540  11.000 mA
   M8 215.884  85.468 -> M8 224.259  85.627  16.220 mA   (to the M9 stripe at x 225)

So sign-off's drop analysis feeds a hardened block's current in at the center
of each of its pin shapes, and the lane's abstract had one shape for each
310 um strap. About half the drop came from that first 5 um of M6, the rest
from the sparse M8 stripes (one every 20 um for each net) carrying the current
25 to 75 um sideways to the four M9 stripes of each net.

We reproduced both parts with the same analysis on the top's grid stage
alone (lanes at 180 mW each, FIFO macros at 1 mW, scratch runs under
``build/ir_dev``):

.. list-table::
   :header-rows: 1

   * - Lane abstract
     - Upper grid
     - Feed
     - VDD drop
   * - one shape a strap
     - old (M8 every 20 um, M9 every 100 um)
     - whole M9 stripes
     - 23.4%
   * - pieces of 10.8 um
     - old
     - whole M9 stripes
     - 2.6%
   * - pieces of 10.8 um
     - old
     - 16 um pads at the old 28 sites
     - 6.4%
   * - pieces of 5.4 um
     - filled M8 and M9
     - 16 um pads, 50 um array
     - 0.66%
   * - pieces of 5.4 um
     - filled M8 and M9
     - points every 2 um under each pad (as sign-off is given them)
     - 0.81% (VSS 0.84%)
   * - one shape a strap
     - filled M8 and M9
     - 16 um pads, 50 um array
     - 12.7%

The layout tool's own drop analysis spreads a block's current along its pins
and reads 3.9% on the old grid with either abstract, so the pin description
matters only to sign-off's engine. The fix has three parts:

- The lane's abstract now describes each M6 supply strap as pieces of one
  M5 pitch (5.4 um). The metal is unchanged and the timing views are byte for
  byte the same.
- The top fills M8 and M9 with 1.6 um straps of both nets in turn, 1.2 um
  apart (the deck wants 1.0 um between straps wider than 1 um, and M8 and M9
  may be at most 2 um wide).
- Bumps stand on a 50 um array, VDD and VSS alternating, 52 of each, with
  16 um pads. Sign-off is given each pad as feed points every 2 um along the
  M9 straps of its net under the pad, as a pad's V9 array would join them
  (``signoff/lzd_top.bumps.toml``, from ``scripts/bump_sources.py``).

The rebuilt top (commit 77340dc, ``make layout-top``, about 9 minutes on
8 threads) came out as before in every other respect:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - This run
   * - Setup at SS, router's extraction
     - +55.1 ps
     - +61.7 ps
   * - Hold at FF, router's extraction
     - +8.7 ps
     - +6.7 ps
   * - Router violations
     - 0
     - 0
   * - Flat timing (``make check-flat-top``)
     - +37.8 ps setup SS, +8.5 ps hold FF
     - +38 ps setup SS, +6 ps hold FF

The floorplan check now tests that each bump pad covers two or more M9
straps of its net, and its seeded fault, which moves the westmost VDD
straps 40 um east, is rejected. The generator stops on the same faulted
DEF (``bump VDD at (25.0, 45.0) covers 0 VDD M9 straps``).
