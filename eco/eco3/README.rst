ECO 3: packer order under back pressure and lane drop latency
=============================================================

ECO 3 is the one functional change of release 1.3. It mends the packer's
order under back pressure, which ECO 2 broke under a periodic
``out_ready`` (with ECO 3 a lane with a beat waiting waits behind at most
three beats of other lanes), and three latency misses of the lane behind
error streams and cut streams. It also puts ECO 2's dispatcher register ``u_dispatch.space_phase`` on a scan
chain. The released ``rtl/``, ``tb/`` and ``constraints/`` stay as locked,
and every change is a patch in this folder, applied after ECO 1's and ECO
2's.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Defect
   * - ``lzd_packer``
     - ``last_grant`` steps only in cycles with the skid register empty,
       which are the cycles in which a row can leave. While a lane has a
       row waiting, each of the next four rows that leave starts its grant
       at a different lane, so the lane waits behind three beats of the
       others at most. With ``out_ready`` high the skid register never
       loads, and the packer runs as in ECO 2.
     - with the start stepping in every cycle, a periodic ``out_ready``
       met the same lane first each time, and that lane took every beat
   * - ``lzd_parser``
     - The parser judges the first copy of every command it issues by the
       segmenter's checks (offset 0, above the window, before the stream's
       first byte), from a count of the stream's output bytes kept a cycle
       late. A failing copy in the stream's final window ends the stream at
       once, and earlier in the stream the parser drops the rest from the
       next cycle on. The segmenter still judges and reports the error.
     - the parser went on parsing a failing stream's dropped bytes until
       the segmenter's drop request reached it, and the lag added up over
       back-to-back error streams (12 cycles to the first token behind two
       of them)
   * - ``lzd_parser``
     - Where ``window_last`` is set and no byte in the window can close the
       element at the front, the stream ends in the cycle that takes its
       last bytes, with the literals that arrived: the Snappy preamble, a
       Snappy literal tag with or without length bytes, an LZ4 token's
       literal-length and match-length fields, a long match-length field
       after output, and an offset cut after the last literals.
     - a cut stream ended a cycle or two after its last bytes, and the
       first token behind it took 10 or 11 cycles
   * - top layout
     - Every plain register of the top gets its SDFH twin on its own site
       and joins the chain of the nearest scan flop on its clock leaf
       (``flow/top_eco3/scan.tcl``, run inside the patch step).
     - ``u_dispatch.space_phase`` was on no scan chain

Patches
-------

.. list-table::
   :header-rows: 1

   * - File
     - Changes
   * - ``lane_rtl.patch``
     - ``rtl/lane/lzd_parser.sv``
   * - ``top_rtl.patch``
     - ``rtl/top/lzd_packer.sv``
   * - ``lane_tb.patch``
     - ``+also=`` takes a list of case files, and the bench's stream and
       token arrays hold 4,096 and 16,384 entries, so that the
       ``drop_chain`` and ``cut_end`` cases and the drop-latency
       populations (``drop_latency``, ``drop_token``) ride on the
       ``latency``, ``workload``, ``offsets`` and ``tokens`` runs
   * - ``top_tb.patch``
     - the top bench's ``round_robin`` test, ``literal_rate`` over both
       case files, and ``lane_cases`` with error and cut streams chained on
       one lane ahead of a clean stream

The new cases are the ``*_eco3.hex`` files of ``tests/cases``, written by
the generators in ``model/``. They ride on existing runs, twelve a level
(``designs/lzd_lane_eco3.json`` and ``designs/lzd_top_eco3.json``).

Layout
------

The lane patch adds 39 register bits to the parser and changes the next state
of its state register, window consume count and end flags, so the lane is
placed and routed again by its own flow inside the released floorplan, as
ECO 2's lane was (``flow/lane_eco3.mk``). Every pin is put back where
release 1.1's DEF has it, which release 1.2 keeps, and the frozen check
holds ports, pins, pin order and outline to release 1.2's routed lane.

The top patch changes the two ``last_grant`` registers. It is carried into
release 1.2's routed top by the ECO scripts under ``flow/lane_eco1/`` with
the settings of ``flow/top_eco3/settings.tcl``, and the patch step then
gives ``u_dispatch.space_phase`` its scan twin between two credit flops of
the dispatcher on chain 20. The ECO 3 lane drives its outputs up to 25 ps
sooner than release 1.2's at FF, so nets at the lanes' pins with less than
5 ps of hold at FF also join the patch's nets
(``flow/top_eco3/lane_ports.tcl``), and repair buffers them with the
patch's own. The top takes the ECO 3 lane through its abstract, GDS and
views.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``eco3-sources``
     - the patched copy under ``build/eco3/src``
   * - ``synth-lane-eco3``, ``synth-top-eco3``
     - synthesis of the patched levels with the released script
   * - ``layout-lane-eco3``
     - the lane flow on the ECO 3 netlist, views and hand-off views
   * - ``layout-top-eco3``
     - the top's ECO stages on release 1.2's routed top, GDS merge, views
       and hand-off views
   * - ``equiv-lane-eco3``, ``equiv-top-eco3``
     - equivalence of each final netlist with the patched RTL
   * - ``signoff-lane-eco3``, ``signoff-top-eco3``
     - the whole sign-off of each level, the top's after the lane's
   * - ``function-lane-eco3``, ``function-top-eco3``
     - lock, design, bench, mutants and coverage of each level
   * - ``check-chain-latency-eco3``, ``check-emit-flush-eco3``,
       ``check-drop-latency-eco3``, ``check-lane-cases-eco3``
     - the chain-latency run, the flush-branch proof and the drop-latency
       runs on the ECO 3 lane, and the lane cases at the engine's ports
   * - ``own-checks-eco3``
     - the project's own checks on the ECO 3 levels
