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

The first is the lane, the other two the top. The difference is the
read-back's slack minus sign-off's. We traced all three on copies of that
build's hand-off folder, kit and sign-off reports, by putting the worst
paths of both sessions side by side (``report_checks -format
full_clock_expanded``) and swapping one input of the read-back session at a
time. No layout stage and no sign-off step was run again. There were two
causes.

Clock gates in ``shift``
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's worst hold path in the lane's ``shift`` mode runs from
``u_window.window_data[145]`` into the scan input of
``u_window.window_data[142]``, and both clocks pass through
``u_window.u_gate.u_icg``. In the read-back those registers had no clock at
all, and neither had any other register behind a clock gate (8,573
unconstrained endpoints in the lane, 20,292 in the top). The kit's clock
gates time their CLK to GCLK fall arc under the condition ``(ENA) + (!ENA *
SE)``, and with ``scan_en`` held at 1 OpenSTA disables the arc as constant:

.. code-block:: text

   u_in_buffer.u_head_gate.u_icg CLK GCLK constant SE=1
   u_in_buffer.u_head_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1

Sign-off reads the same libraries with that one condition removed from
each gate's clock arc. At the top the gap was larger, because the ring
ports' delays in the hand-off SDCs count from
``u_stat_cdc.ring_counters[220]`` (the reference register at the mean
``ring_clk`` arrival), which sits behind
``u_stat_cdc.u_copy_gate.u_icg``. With that register unclocked, the ring
ports went untimed in ``shift``, and sign-off's worst hold path
(``ring_in_data[0]`` into ``u_ring_node.ring_out_data[0]``, +27.8 ps) was
missing from the read-back. This was a fault of the read-back, which had
noted the untimed registers but compared around them.

The rule is now that every timing session of the read-back reads the kit's
sequential libraries as a copy with the ``when`` line of the gates' clock
arc dropped, and the read-back fails if that line is not found on every
clock gate of a library. ``shift`` setup was not compared before, for the
same reason, and is now compared at both levels, which gives 108
comparisons and checks in place of 106. The integration notes give the
rule to integration.

Parasitics of the top
~~~~~~~~~~~~~~~~~~~~~

The top's ``func`` setup path is the same in both sessions, from
``u_dispatch.beat_index[2][1]`` to ``wdata_in[39]`` of
``g_lane[2].u_in_fifo.u_ram.g_half[0].g_deep.u_ram``. Every cell delay on
the data path agrees within 2 ps, but the clock arrives earlier in the
read-back, mostly on the long trunk buffers:

.. list-table::
   :header-rows: 1

   * - Point (ps)
     - Read-back
     - Sign-off
     - Apart
   * - Launch clock at ``beat_index[2][1]/CLK``
     - 691.5
     - 708.2
     - -16.7
   * - Data at ``wdata_in[39]``
     - 1491.9
     - 1500.4
     - -8.5
   * - Capture clock at ``wclk``
     - 1594.8
     - 1612.1
     - -17.3
   * - Slack
     - 22.9
     - 31.7
     - -8.8

The capacitance column showed why: the net of ``clkbuf_1_0_0_core_clk``
carried 18.4 fF in the read-back and 20.6 fF in sign-off. The hand-off
SPEF comes from the layout's own extraction, while sign-off extracts the
routed DEF afresh. Over all nets the layout's SPEF has more capacitance
(median ratio 1.08 at both levels), but on 125 of the top's 1,305 clock
nets it has at least 5% less, down to 0.78 of sign-off's, and those include
the trunk nets of the path above. With sign-off's SPEF
in place of the hand-off one, and nothing else changed, the read-back gave
+31.7 ps (sign-off +31.7 ps), and with the gate fix the top's ``shift``
setup went from +3,728.1 to +3,742.3 ps (sign-off +3,742.1 ps).

This is a property of the hand-off view, not of the read-back: the SPEF
that we handed off was not the one that sign-off timed, and integration
timing the top with it would have seen 8.8 ps less setup slack on this
path than sign-off found, and other paths can err the other way. We changed
the view. ``make handoff`` now extracts each level's routed DEF again, with the
kit's rules and via resistances, in the extractor that sign-off uses
(``scripts/extract_handoff_spef.tcl``), and resolves the hand-off SDC on
that SPEF. On record 20's DEFs the new top SPEF equals sign-off's
``SS.spef`` byte for byte but for the date line, and the lane's differs in
21 lines, all on the net ``_25728_``, whose nodes are numbered differently. The layout's own
extraction still serves its stage timing and the timing views. The
reference registers of the rewritten SDCs are still not sign-off's
(``u_out_asm.recent[493]`` against ``u_scoreboard.command[174]`` in the
lane, for example), because the SDC writer's timer breaks the tie at the
mean arrival differently, but the slack now agrees within 0.2 ps.

Results
~~~~~~~

``make handoff-read-back`` on copies of record 20's hand-off folder, kit
and sign-off reports, first with the read-back fixed alone, then with the
new SPEF and the four SDCs resolved on it and the manifest written again
(``scripts/handoff_manifest.py --commit 6478f7b``). Worst slack at SS, in
ps, with the difference from sign-off:

.. list-table::
   :header-rows: 1

   * - Level, mode, check
     - Sign-off
     - Record 20's read-back
     - Gate fix
     - Gate fix and new SPEF
   * - Lane ``func`` setup
     - +28.2
     - +28.7 (+0.6)
     - +28.7 (+0.6)
     - +28.0 (-0.2)
   * - Lane ``func`` hold
     - +54.3
     - +55.1 (+0.8)
     - +55.1 (+0.8)
     - +54.3 (+0.0)
   * - Lane ``shift`` setup
     - +3,628.2
     - not compared
     - +3,628.7 (+0.6)
     - +3,628.0 (-0.2)
   * - Lane ``shift`` hold
     - +54.3
     - +61.7 (+7.3) FAIL
     - +55.1 (+0.8)
     - +54.3 (+0.0)
   * - Top ``func`` setup
     - +31.7
     - +22.9 (-8.8) FAIL
     - +22.9 (-8.8) FAIL
     - +31.7 (+0.0)
   * - Top ``func`` hold
     - +27.8
     - +25.1 (-2.8)
     - +25.1 (-2.8)
     - +27.7 (-0.1)
   * - Top ``shift`` setup
     - +3,742.1
     - not compared
     - +3,728.1 (-14.0) FAIL
     - +3,742.0 (-0.1)
   * - Top ``shift`` hold
     - +27.8
     - +48.0 (+20.2) FAIL
     - +25.1 (-2.8)
     - +27.7 (-0.1)
   * - Read-back
     -
     - 103 of 106
     - 106 of 108
     - 108 of 108

.. code-block:: text

   pass  shift: worst setup slack +3742.0 ps at SS with lzd_top_shift.sdc, sign-off +3742.1 ps (-0.1 ps apart, at most 5)
   pass  shift: worst hold slack +27.7 ps at SS with lzd_top_shift.sdc, sign-off +27.8 ps (-0.1 ps apart, at most 5)
   read-back: 108 passed, 0 failed

The last run took 6.5 minutes on two threads. The lane's ``shift`` session
now lists no unconstrained endpoint, and the top's only the two reset
synchronizer stages that ``func`` also lists. The 5 ps tolerance is
unchanged.

Both fixed checks were fed a bad input. ``make handoff-read-back-faults``
has a fourth fault, the lane's ``shift`` SDC with ``core_clk`` at the
functional period of 1,000 ps and listed in the manifest with its new size
and checksum. It leaves every name and the hold slack as they were, so
only the ``shift`` setup comparison can catch it. All four faults were
caught (12.5 minutes for the four):

.. code-block:: text

   caught  shift constraints at the functional period (lzd_lane/lzd_lane_shift.sdc): read-back: 63 passed, 1 failed
             FAIL  shift: worst setup slack -5372.0 ps at SS with lzd_lane_shift.sdc, sign-off +3628.2 ps (-9000.2 ps apart, at most 5)
   hand-off faults: 4 passed, 0 failed

The read-back as it stood at record 20 was run once on the same staged
folder. It printed the wrong setup slack (+58.5 ps) as a note, not
compared, and failed only on the ``shift`` hold gap of the clock gates,
which it also fails on the correct SDC:

.. code-block:: text

   note  shift: worst setup slack +58.5 ps at SS, sign-off +3628.2 ps, not compared, since the gated registers are untimed here
   FAIL  shift: worst hold slack +60.4 ps at SS, sign-off +54.3 ps (+6.1 ps apart, at most 5)

For the library check, a copy of the kit's RVT sequential library with the
gates' conditions already removed was handed to the step that prepares the
libraries, beside the plain LVT one. It failed on the first and prepared
the second:

.. code-block:: text

   FAIL  asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib: clock condition dropped on 0 of 10 clock gates
   note  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib: clock condition dropped on 10 of 10 clock gates

Not run
~~~~~~~

``make handoff`` itself was not run on this change, because its rules
rebuild the layout from this build folder. The two new steps were run by
hand with the Makefile's scripts and environment on the hand-off copies of
record 20's DEFs and netlists, and ``make -n handoff`` shows the recipes
that it would run. The hand-off folder of the release build keeps the old
SPEF and SDCs until ``make handoff`` runs again. The timing views of both
levels are still written from the layout's SPEF, and the top's own views
were not compared with sign-off. The sessions with netlist and SPEF still
run at SS only.
