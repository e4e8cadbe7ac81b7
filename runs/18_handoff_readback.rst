Hand-off views, their read-back, and the kit from a fresh clone
===============================================================

This run built the hand-off folder of both levels from record 13's build
(the design at commit 5644781, signed off at both levels), read every view
back once with the tools that chip integration uses, and built the kit from
an empty build folder in a fresh clone. No layout stage was run again: the
final databases, netlists, parasitics, GDS and timing views of record 13's
build were copied into this run's build folder, and ``make handoff`` was
given each of them with ``-o`` so that it took them as they were. The
figures will be written again from the clean rebuild.

Hand-off folder
---------------

``make handoff HANDOFF_COMMIT=5644781`` wrote 22 views, 11 a level, and the
manifest, in 23 seconds with the four SDCs. The branch differs from 5644781
in the locked limits and in these hand-off files only, which the manifest
script confirms for the design files (RTL, constraints, flow, tools and
design descriptions) before it writes.

.. code-block:: text

   lzd_lane/lzd_lane.def        -          98330319  e73dec3bad3b7c4c  judged by sign-off
   lzd_lane/lzd_lane.gds        -         100623588  a42198943580eb05  judged by sign-off
   lzd_lane/lzd_lane_SS.lib     SS           860351  fc76b40150c0163e  judged by sign-off
   lzd_lane/lzd_lane_func.sdc   func         135681  fa802173fabae23a  from constraints/lzd_lane_func.sdc, as judged by sign-off
   lzd_top/lzd_top.gds          -         277415820  21dddaeb8be77781  judged by sign-off
   lzd_top/lzd_top_SS.lib       SS          3361567  b8277e92977f12b9  not a sign-off input
   handoff_manifest: 22 views of commit 5644781 in build/handoff/MANIFEST.tsv

The manifest marks a view "judged by sign-off" when its SHA-256 equals the
one in that level's sign-off report. That holds for the DEF and GDS of both
levels and the lane's LEF and Liberty views, which the top's run read. The
router's databases, the netlists, the SPEF files and the top's own views
are no sign-off input, so they carry no such mark.

Each mode's SDC is the committed one, read on the routed netlist with its
SPEF and clocks propagated and written back out, because the committed files
count port delays through a Tcl procedure of the sign-off installation. The
written files name their reference register. At SS it is
``u_rotate_xbar.read_literals[4]`` in the lane, where sign-off's own SS
session took ``u_scoreboard.spare[140]``, since the flow's SPEF and
sign-off's fresh extraction differ slightly. Both sit at the mean arrival,
and the slack below moved by 4 ps at most.

Read-back
---------

``make handoff-read-back`` checked the manifest, then each level in fresh
OpenROAD sessions at SS (the kit's cells and macros, for the top the lane's
hand-off LEF and SS view, then netlist, SPEF and each mode's SDC), the
level's own LEF and three Liberty views linked as one instance, the
router's database in the router, and the GDS in KLayout.

.. list-table::
   :header-rows: 1

   * - View
     - Read with
     - What matched
   * - All 22
     - manifest
     - size and SHA-256 of every listed file
   * - ``LEVEL.odb``
     - the router
     - design name, die and instance count equal the DEF's (593,794 lane,
       1,444,717 top)
   * - ``LEVEL.lef``
     - parser, OpenROAD
     - one macro of the level's name, SIZE equal to the DEF's die, signal
       pins equal to the netlist's ports (305 lane, 1,239 top) with their
       directions, VDD and VSS
   * - ``LEVEL_SS.lib`` to ``_FF``
     - parser, OpenROAD
     - library ``LEVEL_CORNER``, one cell of the level's name, pins equal to
       the netlist's ports, linked and timed as one instance
   * - ``LEVEL.v``, ``.spef``, ``_func.sdc``, ``_shift.sdc``
     - OpenROAD
     - linked, every driver with a load annotated, no SDC object unmatched,
       worst slack within 5 ps of sign-off's
   * - ``LEVEL.gds``
     - KLayout
     - one top cell of the level's name, bounding box equal to the DEF's
       die, metals drawn up to M6 (lane) and M9 (top) and none above, the
       top's ``lzd_lane`` placed four times and equal in size, instances
       and shapes to the lane's own GDS

.. code-block:: text

   pass  func: worst setup slack +16.4 ps at SS, sign-off +15.4 ps (+1.0 ps apart, at most 5)
   pass  func: worst hold slack +59.0 ps at SS, sign-off +57.5 ps (+1.4 ps apart, at most 5)
   pass  func: worst setup slack +16.3 ps at SS, sign-off +20.2 ps (-3.9 ps apart, at most 5)
   pass  func: worst hold slack +37.2 ps at SS, sign-off +37.8 ps (-0.5 ps apart, at most 5)
   pass  lzd_top.gds places lzd_lane 4 times (of 4)
   pass  lzd_lane in lzd_top.gds has the lane GDS's 1127007 instances and 514767 shapes of its own (1127007 and 514767 here)
   read-back: 106 passed, 0 failed

The first two lines are the lane's, the next two the top's. The read-back
took about five minutes on two threads.

Three things did not read back cleanly at first. Each is explained below,
and the read-back now treats it by a stated rule.

* The top's ``func`` session listed two unconstrained endpoints, the first
  stages of the two reset synchronizers. The reset pins are bounded by
  ``set_max_delay`` alone, with no input delay, and OpenSTA's
  ``check_setup`` lists such endpoints while sign-off counts them as timed
  (its note names both ports). The read-back accepts those two, and only
  while the hand-off SDC bounds their pins.
* In ``shift`` a plain OpenSTA session leaves 8,573 endpoints of the lane
  and 20,292 of the top untimed, and its setup slack (+9,044.9 ps lane,
  +8,579.5 ps top) is far above sign-off's (+3,615.4 and +3,675.1 ps). The
  case analysis holds ``scan_en`` at 1, which holds every clock gate's test
  enable at 1, and OpenSTA then passes no clock edge through an ASAP7 clock
  gate. We take that as the cause from the counts, without listing the
  endpoints one by one. Sign-off times those registers. The read-back
  compares only hold in ``shift`` (within 2.3 and 3.7 ps), and the
  integration notes tell integration to take sign-off's ``shift`` setup
  figure.
* The first read of the top's views as one instance gave -1,432.5 ps of
  setup at SS with zero port delays. The path was ``scan_en`` into the
  view's setup arc to ``core_clk``, about 1.9 ns at SS, 1.3 ns at TT and
  0.9 ns at FF, which is the whole ``scan_en`` tree. The layout times that
  tree as a 10-cycle multicycle path, and the views carry it as one arc.
  The read-back now applies the same multicycle path to ``core_clk``, and
  the same 10 ns bound into the ring domain, as the layout's constraints
  do. The top's views then read +642.5, +719.3 and +762.8 ps of setup and
  +76.5, +47.1 and +32.8 ps of hold at SS, TT and FF with zero port delays,
  and the lane's +731.1 to +860.4 ps and +47.0 to +83.6 ps. The
  integration notes state the arc.

Seeded faults
-------------

``make handoff-read-back-faults`` gave the read-back three bad lane views
in a staged copy of the folder, one at a time: the lane's LEF cut in half,
the top's TT view under the lane's name and listed in the manifest with its
own size and checksum, and the lane's ``shift`` SDC removed. Each run
failed, on lines that name the view (6 minutes for the three):

.. code-block:: text

   caught  truncated abstract (lzd_lane/lzd_lane.lef): read-back: 57 passed, 6 failed
     FAIL  lzd_lane/lzd_lane.lef has the listed size and SHA-256
     FAIL  lzd_lane.lef ends with END LIBRARY
     FAIL  lzd_lane.lef supply pins none
     FAIL  lzd_lane.lef and lzd_lane_SS.lib link as one instance with 305 port bits and time (no slack, see build/handoff_faults/fault0/read_back/lzd_lane_view_SS.log)
     FAIL  lzd_lane.lef and lzd_lane_TT.lib link as one instance with 305 port bits and time (no slack, see build/handoff_faults/fault0/read_back/lzd_lane_view_TT.log)
     FAIL  lzd_lane.lef and lzd_lane_FF.lib link as one instance with 305 port bits and time (no slack, see build/handoff_faults/fault0/read_back/lzd_lane_view_FF.log)
   caught  Liberty of the wrong cell (lzd_lane/lzd_lane_TT.lib): read-back: 60 passed, 3 failed
     FAIL  lzd_lane_TT.lib is library lzd_top_TT, cell lzd_top
     FAIL  lzd_lane_TT.lib pins equal the netlist's port bits (976 differ)
     FAIL  lzd_lane.lef and lzd_lane_TT.lib link as one instance with 305 port bits and time (no slack, see build/handoff_faults/fault1/read_back/lzd_lane_view_TT.log)
   caught  missing constraints of one mode (lzd_lane/lzd_lane_shift.sdc): read-back: 57 passed, 2 failed
     FAIL  lzd_lane/lzd_lane_shift.sdc exists
   hand-off faults: 3 passed, 0 failed

The cut fell inside the supply pins, so the signal pins still matched the
netlist, and the missing SDC also stopped that mode's timing session. The
second fault is caught only by its content, since the manifest lists it.

In the first fault run the wrong Liberty view still linked as one instance,
because the LEF gave the cell a master without timing and the slack came
out infinite. The one-instance check now requires a timing cell of the
level's name and finite slack, which caught it above. A later fault run
failed one more line, on a session script that was being edited while it
ran. The runs above were made with no edit in progress.

Kit from a fresh clone
----------------------

The branch was cloned (``git clone -b wt-hand /work/wt/hand
/tmp/kitclone``, commit 3f3da23) and ``make kit`` run in the clone with no
build folder. It took 6 seconds and left 242 files: the platform's 196
less ``lef/fakeram_256x128.lef``, ``lib/NLDM/fakeram_256x128.lib`` and
``verilog/fakeram_256x128.v``, plus 49 unpacked Liberty files. With the
platform's one symbolic link and the kit's ready marker, the check below
counts 244.

``make check-kit-views`` (``scripts/check_kit_withdrawn.py``) then searched
every file of the kit copy for the macro's name, in file names and in
contents, with compressed files unpacked and GDS files read as bytes, where
every cell name stands in plain ASCII.

.. code-block:: text

   check_kit_withdrawn: 244 files scanned in build/kit/asap7 (4 GDS, 26 LEF, 154 Liberty, 35 Verilog, 21 config, 4 other)
   no file name or content names fakeram_256x128
   PASS

The same check on the platform itself fails:

.. code-block:: text

   check_kit_withdrawn: 197 files scanned in /opt/orfs/flow/platforms/asap7 (4 GDS, 27 LEF, 106 Liberty, 36 Verilog, 21 config, 3 other)
     fakeram_256x128 in LEF file name: lef/fakeram_256x128.lef
     fakeram_256x128 in LEF content: lef/fakeram_256x128.lef
     fakeram_256x128 in Liberty file name: lib/NLDM/fakeram_256x128.lib
     fakeram_256x128 in Liberty content: lib/NLDM/fakeram_256x128.lib
     fakeram_256x128 in Verilog file name: verilog/fakeram_256x128.v
     fakeram_256x128 in Verilog content: verilog/fakeram_256x128.v
   FAIL

Those are the three views that the kit set-up removes. ``make
check-kit-views-faults``, also run in the clone, plants one view at a time
in a copy of the kit and sees each rejected:

.. code-block:: text

   caught  GDS holding the macro's cell: fakeram_256x128 in GDS content: gds/sram_extra.gds
   caught  compressed Liberty naming the macro: fakeram_256x128 in Liberty content: lib/NLDM/sram_extra.lib.gz
   caught  config line naming the macro's LEF: fakeram_256x128 in config content: config.mk
   caught  Verilog file named after the macro: fakeram_256x128 in Verilog file name: verilog/fakeram_256x128_stub.v
   passes  the kit as built: check_kit_withdrawn: 244 files scanned in build/kit/asap7 (...)
   kit faults: 4 passed, 0 failed

The kit set-up script's own refusal step searches text files only. With the
first two faults planted in a scratch copy, its search found nothing and
the new check found both. Today's platform holds no such file, so the kit
is clean, but a later platform release could slip a GDS or compressed view
past the set-up script. The set-up script could call the new check to close
that gap.

Withdrawn SRAM in the netlists
------------------------------

``scripts/check_no_256x128.sh``, run in the clone, rejects the test netlist
``tests/cases/netlist_with_256x128.v``, whose history bank instantiates the
withdrawn macro, and passes the synthesized, routed and hand-off netlists
of both levels of record 13's build:

.. code-block:: text

   tests/cases/netlist_with_256x128.v instantiates fakeram_256x128:
   10:  fakeram_256x128 u_ram (.clk(clk),
   FAIL
   .../lzd_lane/synth/synth.v: no fakeram_256x128 (32 fakeram_256x64 lines)
   .../lzd_top/synth/synth.v: no fakeram_256x128 (0 fakeram_256x64 lines)
   .../lzd_lane/layout/final.v: no fakeram_256x128 (32 fakeram_256x64 lines)
   .../lzd_top/layout/final.v: no fakeram_256x128 (0 fakeram_256x64 lines)
   .../handoff/lzd_lane/lzd_lane.v: no fakeram_256x128 (32 fakeram_256x64 lines)
   .../handoff/lzd_top/lzd_top.v: no fakeram_256x128 (0 fakeram_256x64 lines)
   PASS

The top's netlists hold the lanes as instances, so their banks are counted
in the lane's netlists.

Not run
-------

``make handoff`` from a clean rebuild, which the final figures need. The
read-back at TT and FF with the netlists and SPEF (only the level views were
read at every corner). A DRC or LVS run on the hand-off GDS, which sign-off
made on the same files (their SHA-256 match). A read of the ``shift`` SDC
in a tool that times registers behind held clock gates.

Read-back of the clean rebuild
------------------------------

On the build of record 20 (commit 6478f7b), ``make handoff`` wrote the 22
views and the manifest, and ``make handoff-read-back`` gave 103 passed and 3
failed:

.. code-block:: text

   FAIL  shift: worst hold slack +61.7 ps at SS, sign-off +54.3 ps (+7.3 ps apart, at most 5)
   FAIL  func: worst setup slack +22.9 ps at SS, sign-off +31.7 ps (-8.8 ps apart, at most 5)
   FAIL  shift: worst hold slack +48.0 ps at SS, sign-off +27.8 ps (+20.2 ps apart, at most 5)

The first is the lane, the other two the top. The top's fresh setup figure
is close to the flat run of record 20 (+23 ps), which suggests that the
session times the top differently from sign-off, but this was not traced.
The three stand in ``signoff/pending``. ``make integration-figures
INTEGRATION_RUN="record 20"`` rewrote the integration notes' tables from
this build.
