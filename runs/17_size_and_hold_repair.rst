Size against the estimate, and hold repair by endpoint class
============================================================

The plan estimated about 120,000 placed cells for the engine: 26,000 in each
lane and 16,000 at the top. The routed levels of record 13 hold 38,932 cells
in each lane and 64,641 at the top, 220,369 in all (taps and fillers not
counted). We counted them by kind, sorted the hold endpoints before repair
into classes, and found that most hold repair went to scan links between
registers under different clock gates. Stitching the chains by clock net
removes nearly all of those, but the one top judged with it fell short of
the slack of record 13 by a few picoseconds, so it is not taken yet.

Counts come from ``flow/common/repair_census.py`` on the routed DEF and
netlist (cells by the name that each flow step gives what it adds, and each
hold buffer by the endpoints that it ends on) and from a hold report that the
clock tree and global route stages now write just before hold repair
(``report_hold_endpoints``, every endpoint under the repair's hold margin at
either corner, sorted by ``flow/common/hold_classes.py``).

Where the cells go
------------------

Builds of record 13 (lane of commit d5a55ec, top of commit 37cc9fd, the
design state of commit 5644781), counted from their final DEF and netlist:

.. list-table::
   :header-rows: 1

   * - Kind
     - Lane
     - Top
   * - Plan's estimate
     - 26,000
     - 16,000
   * - Synthesized netlist
     - 31,058
     - 28,492
   * - Cells of the synthesized netlist left after repair
     - 30,231
     - 28,474
   * - Hold buffers
     - 4,129
     - 18,590
   * - Buffers for long wires and slew
     - 222
     - 11,902
   * - Setup repair (buffers, rebuilt logic)
     - 3,709
     - 3,054
   * - Clock tree
     - 333
     - 1,384
   * - Port buffers
     - 303
     - 1,236
   * - Scan enable and scan output drivers
     - 5
     - 1
   * - Routed, without taps
     - 38,932
     - 64,641
   * - Taps and row ends
     - 2,044
     - 12,988

Synthesis is 19% over the estimate in the lane and 78% at the top. The
lane's excess is the second token a cycle (about 4,600 cells, plan section
Tokens per cycle) and the registers that synthesis keeps for the sign-off
comparison. The top's synthesized cells sit mostly in the packer, the
dispatcher and the output FIFOs' flag registers:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_packer``
     - 8,956
   * - ``u_dispatch``
     - 6,648
   * - ``g_lane[*].u_out_fifo``
     - 4,578
   * - ``g_lane[*].u_in_fifo``
     - 2,436
   * - ``g_lane[*].u_counters``
     - 1,831
   * - ``u_stat_cdc``
     - 1,763
   * - ``u_ring_node``
     - 776
   * - Logic into output ports
     - 596
   * - ``u_cfg_cdc``
     - 394
   * - ``g_lane[*].u_stats``
     - 154
   * - Logic into the lanes' pins
     - 124
   * - Relays, resets, lane scan stages
     - 244
   * - Total
     - 28,492

A cell without a hierarchical name counts with the nearest named cell that
it drives. Repair more than doubles the top: hold buffers add 65% of its
synthesized cells and buffers for long wires and slew another 42%.

Hold endpoints before repair
----------------------------

The top repairs hold to a 10 ps margin after the clock tree and again after
global route. In the build of record 13, before the repair after the clock
tree:

.. code-block:: text

   hold endpoints below 10 ps before repair: 5338 (worst at FF 4778, SS 560)
   class                              endpoints  share  need, median  need, worst
   scan link                               3862  72.3%        3.2 ps      17.4 ps
   macro input pin                          644  12.1%       16.7 ps      57.6 ps
   input port                               571  10.7%       70.8 ps      84.6 ps
   output port                              241   4.5%        6.9 ps      46.0 ps
   input port, scan in                       16   0.3%       76.2 ps      83.3 ps
   register to register                      4   0.1%        4.5 ps       7.4 ps

   scan links by the launch and capture clock branches
   other clock gate                        3855
   no clock gate, other leaf                  7

No endpoint of the lane boundary or the reset tree is under the margin.
Of the 3,862 scan links, 3,855 run between registers under two different
clock gates. The stitching took the flops in order of location, and in the
packer and the output FIFOs the neighbours of a flop mostly belong to other
gates (other slots, other flag words). Each gate has a subtree of its own,
so such a link crosses two branches of the tree. In one case (packer slot
2 of lane 2 to slot 2 of lane 0, after repair) the capture clock came 51 ps
after the launch at FF, 38 ps of which came back as common-path pessimism,
and the bare QN to SI wire behind a 38 ps clock-to-output delay met hold by
10.0 ps, right at the margin. In the routed top 7,798 of the 18,590 hold buffers sit on such links.

The other classes have causes of their own:

- FIFO macro inputs (``wdata_in``, ``waddr_in``, ``raddr_in``, ``wen_in``,
  ``ren_in``) need 50 ps of hold by the macros' view, so a short path from a
  register beside them needs about 17 ps more. The FIFO trees are balanced
  to the registers' mean arrival, and clocking them earlier would take the
  same time from the write paths' setup, where the top's worst setup path of
  record 13 ends.
- Input ports may change 0 ps after the registers' mean arrival by the
  interface's budget. At FF the data of ``scan_in[0]`` to ``[2]`` reached
  the pins 350.5 ps after the edge, against a mean of 375.2 ps, and the
  lane scan stage flops behind them saw their clock at 403 ps. The 571
  endpoints of this class need about 71 ps each, about six buffers. The
  budgets are the specification's, so this class stays.
- Output ports carry the extra 45 ps of hold margin that flat timing needs
  (settings, Timing repair).

At global route the repair found 1,060 endpoints under the margin (901 of
them scan links) and inserted 7,342 buffers. It also pads endpoints that meet
the margin narrowly, so its buffer count runs well above the endpoint count.
The lane, with its 25 ps margin, before repair after the clock tree:

.. code-block:: text

   hold endpoints below 25 ps before repair: 3775 (worst at FF 3775)
   class                              endpoints  share  need, median  need, worst
   scan link                               3108  82.3%        8.4 ps      27.2 ps
   register to register                     355   9.4%        4.6 ps      11.3 ps
   input port                               309   8.2%       19.7 ps      38.7 ps
   macro input pin                            2   0.1%        1.3 ps       2.3 ps
   input port, scan in                        1   0.0%       20.0 ps      20.0 ps

   scan links by the launch and capture clock branches (pessimism removed)
   other clock gate                        1836                11.1 ps
   same clock leaf                          982                 0.3 ps
   same clock gate, other leaf              266                 3.6 ps
   no clock gate, other leaf                 24                 4.3 ps

In the lane, 1,836 scan links cross two clock gates. The 982 links on one
clock leaf miss only because the lane's 25 ps margin is above what a bare
QN to SI link gives at FF. That margin covers the top's flat timing
(settings, Timing repair) and stays.

The fix: chains stitched by clock net
-------------------------------------

Both stitching scripts now keep the flops of one clock net (one clock gate,
or the ungated clock) together in a chain, and take the groups out and back
in turns by their mean position, still snaking by location inside a group.
Chain count, lengths, clocks and ends are unchanged. Links between two clock
nets fell from 8,270 to 584 at the top and from 2,025 to 34 in a lane.

Counts before and after, from the hold reports before repair and the
census of the routed netlists (top of the first trial below, on the lane
views of record 13):

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, record 13
     - Top, by clock net
     - Lane, record 13
     - Lane, by clock net
   * - Endpoints under the margin after the clock tree
     - 5,338
     - 1,674
     - 3,775
     - 2,981
   * - of which scan links
     - 3,862
     - 34
     - 3,108
     - 2,302
   * - of which scan links across two clock gates
     - 3,855
     - 17
     - 1,836
     - 12
   * - Endpoints under the margin at global route
     - 1,060
     - 301
     - 174
     - 220
   * - Hold buffers, routed
     - 18,590
     - 12,556
     - 4,129
     - 3,043
   * - of which on scan links
     - 7,923
     - 347
     - 2,975
     - 2,018
   * - Cells routed, without taps
     - 64,641
     - 60,003
     - 38,932
     - 37,561

In the lane, 1,734 scan links on one clock leaf stay under the 25 ps margin,
as expected. Setup repair is not steady from run to run: at the top it took
2,071 cells more in the trial than in record 13, which ate a third of what
the hold repair saved. The FIFO input class grew from 644 to 816 endpoints
in the trial, because the output FIFOs' tree was padded past its target and
came 16 ps after the registers at SS.

Slack, sign-off's ``slack`` and ``electrical`` checks at 4 threads (both
passed in every run judged):

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, SS
     - Hold, FF
     - Worst hold path at FF
   * - Lane, record 13
     - +15.4 ps
     - +16.8 ps
     -
   * - Lane, by clock net
     - +25.9 ps
     - +20.6 ps
     -
   * - Top, record 13
     - +20.2 ps
     - +9.4 ps
     - packer slot to slot, scan link
   * - Top, by clock net, lanes of record 13
     - +18.5 ps
     - +8.9 ps
     - output FIFO count to FIFO ``ren_in``

The lane gains on both. The top's first trial misses the slack of record 13
by 1.7 ps of setup (``out_ready`` to the packer's ``out_last``) and 0.5 ps of
hold. Both worst paths are far from any scan link, and the flow's own
extraction of the same layout read +25.1 and +10.3 ps. They are the spread
of one more layout around the top's 10 ps hold margin and its setup
repair, which record 13 puts at up to 19 ps of setup between global and
detailed routing.

Further trials
--------------

The lane by clock net changes the lane's views (its insertion delay is 4 to
17 ps shorter), so the top must be laid out again on them. Five more trials
of the top did not reach a layout worth judging:

- The balance step of the top's tree padded the lanes' tree past its target
  and left the lanes' registers 15.6 ps after the top's (mean of SS and FF),
  and the output-port class grew from 241 to 541 endpoints. This trial was
  stopped at detailed routing. The step now keeps its last padding buffer
  only if that buffer brings the tree nearer its target, which left the
  lanes 8.8 ps before the registers in the next trial.
- With that, the flow's own extraction of the routed top read +35.8 ps of
  setup and +4.2 ps of hold at FF, on the read address of lane 0's input
  FIFO, which had 11.7 ps at global route. Not sent to sign-off.
- With 16 ps of hold uncertainty at the FIFO macros' clock pins during
  repair (8 ps above the SDC's), the same pins read -9.9 ps after detailed
  routing: ``lane_valid`` of lane 0's input FIFO, launched at 346.5 ps,
  reaches ``raddr_in[0]`` through four cells and no hold buffer, and the
  macro's clock came at 415.3 ps at FF. Not sent to sign-off.
- With the lanes of record 13 again and the same FIFO margin, setup repair
  at global route was taken back whole, because each of its moves cost hold
  at the FIFO pins, and the routed top missed setup by 335 ps (a reset leaf
  to lane 3's statistics). The margin was taken out again.
- With the lanes of record 13, the stitching by clock net and the balance
  step's change, the tree came out with the FIFOs 5 and 9 ps before the
  registers, and the hold repairs took 13,280 buffers. The flow's own
  extraction of the routed top read +18.7 ps of setup and +2.8 ps of hold at
  FF, on the read address of lane 0's output FIFO, which had 10.5 ps at
  global route. Not sent to sign-off.

Decision
--------

The stitching by clock net removes the cause of the largest hold class at
both levels and pays in cells (6,034 hold buffers at the top, 1,086 in each
lane), and the lane by clock net gains slack at both corners. It does not
yet keep the top at the slack of record 13: the one top judged by sign-off
missed by 1.7 ps of setup and 0.5 ps of hold, and in the later trials
detailed routing took 7 to 8 ps of hold from FIFO macro pins that global
route had left above the margin. The stitching is therefore taken out of both
levels' flow again (the commits stay in the history), as is the balance
step's change. The hold report before repair and the census stay in the
flow.

The top's hold margin is 10 ps, and the routed hold at FF lands within a
few picoseconds of it wherever detailed routing moves a path, so any change
to the top's netlist or tree is a new draw of its worst hold and setup
path. A hold repair after detailed routing, or a larger hold margin for the
whole top, could make the gain of the stitching safe to take. Neither was
tried here.

What was not run
----------------

No whole sign-off run was made, and only the ``slack`` and ``electrical``
checks judged the new layouts, at 4 threads where record 13 used 8. The
scan shift simulation, the equivalence proof, the floorplan checks and flat
timing were not run on them. The tops were laid out with the top netlist of
record 13, not synthesized again against the new lane views. The runs
before repair were redone at 4 threads in our own build folder and matched
the logs of record 13 to the buffer (10,404 and 7,342 hold buffers at the
top, 3,895 and 198 in the lane). The input-port and FIFO classes were
analyzed and left as they are. The repair's padding of endpoints that
already meet the margin was not tried without.
