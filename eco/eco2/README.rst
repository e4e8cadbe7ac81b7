ECO 2: lane and top defects of release 1.1
==========================================

ECO 2 is the one functional change of release 1.2. It mends eight defects
that release 1.1 shows at the lane's and the engine's ports, in the lane's
parser and segmenter and in the top's dispatcher and packer, and relaxes one
assertion of the top that failed on legal input. The released ``rtl/``,
``tb/`` and ``constraints/`` stay as locked, and every change is a patch in
this folder, applied after ECO 1's.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Defect
   * - ``lzd_parser``, ``lzd_segmenter``
     - Streams are told apart by a two-bit count (``stream_count``,
       ``spare_stream``, ``current_stream``, ``dropping_stream``) in place of
       a one-bit parity, so a drop request can't be taken by the stream two
       behind the one in error. The assertion ``drop_within_count`` holds
       the parser within two streams of a requested drop.
     - a stream two behind an error stream was dropped whole
   * - ``lzd_parser``
     - A Snappy literal length of 2^32 is held as 2^32 - 1 with the flag
       ``literal_carry``, which the run's first chunk takes back.
     - the lane hung on one such literal
   * - ``lzd_parser``
     - The LZ4 literal-length field is taken as the match-length field is,
       up to 16 bytes of 255 and the closing byte a cycle, and the whole
       window while no byte in it closes the field.
     - one byte a cycle
   * - ``lzd_parser``
     - A Snappy literal of up to 16 bytes whose copy is not yet in the
       window waits for a pending word, as an LZ4 token does.
     - a 16-byte literal and its copy took 10 cycles
   * - ``lzd_segmenter``, ``lzd_parser``
     - The drop request rises in the cycle of the judgement, and the parser
       drops a stream by itself after a literal-free copy at offset 0.
       ``warm`` is set only by a segment whose copy passed its checks.
     - the first token behind an error stream took up to 12 cycles
   * - ``lzd_dispatch``
     - A lane is freed only once its beat buffer can take the next first
       beat at once.
     - a first beat waited and the engine could stop for good
   * - ``lzd_dispatch``, ``lzd_packer``
     - Busy lanes show space in two phases (lanes 0 and 2, then 1 and 3,
       by ``space_phase``), and the packer's start lane steps every
       cycle.
     - four literal streams ran at 36 bytes a cycle
   * - ``lzd_top``
     - ``relay_caught_up`` accepts a last word that carries the lane's own
       error while the short beat's flag is still in the relay.
     - the assertion failed on legal input

Patches
-------

.. list-table::
   :header-rows: 1

   * - File
     - Changes
   * - ``lane_rtl.patch``
     - ``rtl/lane/lzd_parser.sv``, ``lzd_segmenter.sv``, ``lzd_lane.sv``
   * - ``top_rtl.patch``
     - ``rtl/top/lzd_dispatch.sv``, ``lzd_packer.sv``, ``lzd_top.sv``
   * - ``lane_tb.patch``
     - the lane bench's drop-path runs (``drop_stream``, ``drop_next``,
       ``drop_token``), the Snappy length, literal-field and Snappy-pair
       cases, and the output-bound probe
   * - ``top_tb.patch``
     - the top bench's ``late_free``, ``literal_rate`` and ``relay_error``
       tests, and ``lane_cases``, the Snappy 2^32 literal and the long LZ4
       literal-length fields at the engine's ports, which
       ``check-lane-cases-eco2`` runs outside sign-off's list
   * - ``formal_tb.patch``
     - the flush-branch proof's harness, for the two-bit stream ports

The new cases are the ``*_eco2.hex`` files of ``tests/cases``, written by
the generators in ``model/``. Sign-off allows twelve bench runs a level, so
the new cases ride on existing runs (``designs/lzd_lane_eco2.json`` and
``designs/lzd_top_eco2.json``).

Layout
------

The lane patch changes the parser's consume count, and with it the next
state of the window's 256 data flops and the input buffer's head. Its cone
is the window's whole byte shifter, about 2,100 cells, so the lane is placed
and routed again by its own flow inside release 1.1's floorplan: outline,
rows, banks and grid as the lane's scripts give them, and every pin put back
where release 1.1's DEF has it (``flow/lane_eco2/floorplan.tcl``). Its
frozen check holds ports, pins, pin order and outline to that DEF.

The top patch changes eleven registers. It is carried into the released
routed top by the ECO scripts under ``flow/lane_eco1/`` with the settings of
``flow/top_eco2/settings.tcl``: the changed registers' fan-in cones are
copied from the new netlist (``top_changed_registers.txt``), placed in free
sites with every released cell locked, routed and repaired. The top takes the
ECO 2 lane through its abstract, GDS and views.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``eco2-sources``
     - the patched copy under ``build/eco2/src``
   * - ``synth-lane-eco2``, ``synth-top-eco2``
     - synthesis of the patched levels with the released script
   * - ``layout-lane-eco2``
     - the lane flow on the ECO 2 netlist, views and hand-off views
   * - ``layout-top-eco2``
     - the top's ECO stages, GDS merge, views and hand-off views
   * - ``equiv-lane-eco2``, ``equiv-top-eco2``
     - equivalence of each final netlist with the patched RTL
   * - ``signoff-lane-eco2``, ``signoff-top-eco2``
     - the whole sign-off of each level, the top's after the lane's
   * - ``function-lane-eco2``, ``function-top-eco2``
     - lock, design, bench, mutants and coverage of each level
   * - ``check-chain-latency-eco2``, ``check-emit-flush-eco2``,
       ``check-drop-latency-eco2``, ``check-lane-cases-eco2``
     - the chain-latency run, the flush-branch proof and the listed
       drop-latency runs on the ECO 2 lane, and the lane cases at the
       engine's ports
   * - ``own-checks-eco2``
     - the project's own checks on the ECO 2 levels
