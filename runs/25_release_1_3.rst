Release 1.3: ECO 3 of the lane and the top
==========================================

Release 1.3 is release 1.2 with one functional change, ECO 3. It mends the
packer's order under back pressure, which ECO 2 broke under a periodic
``out_ready``, and three latency misses of the lane right behind error
streams and cut streams. It also puts ECO 2's dispatcher register ``u_dispatch.space_phase``
on a scan chain. The RTL and test changes are patches in ``eco/eco3``,
applied after ECO 1's and ECO 2's. We laid the change out once: the lane
again inside its released floorplan, the top as a patch of release 1.2's
routed database.

Defects and mends
-----------------

Each test below fails on release 1.2's sources and passes on ECO 3's
(bench runs in the simulator and under ``signoff run --only bench``).

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Test, 1.2 and ECO 3
   * - One lane takes every beat under a periodic ``out_ready``
     - ECO 2's ``last_grant`` steps every cycle, so when rows can leave in
       one phase only the same lane is asked first each time
     - ``last_grant`` steps only with the skid register empty
     - ``round_robin``: at ``out_ready`` one cycle in four, fewer than 100
       runs of four beats with four lanes busy and a stream waiting 632
       beats; at one in two, 332 of 332 runs miss a lane. ECO 3: at most 3
       beats of other lanes ahead of a waiting lane and 0 runs missing a
       lane, at 1/4, 1/2, 30%, 50% and 70%
   * - First token behind back-to-back error streams at 12 cycles
     - the parser passes a failing stream's dropped bytes until the
       segmenter's drop request reaches it, later with each error stream
     - the parser judges each copy it issues by the segmenter's checks and
       ends a failing stream in its final window at once
     - ``drop_chain`` (357 first tokens): 102 at 10, 138 at 11, 53 at 12;
       worst 9
   * - First token behind a cut stream at 10 or 11 cycles
     - a cut element took a cycle in its state and another to end
     - the stream ends in the cycle that takes its last bytes where
       ``window_last`` is set and no byte can close the element
     - ``cut_end`` (128 first tokens): 42 at 10, 2 at 11; worst 9
   * - ``u_dispatch.space_phase`` on no scan chain
     - ECO 2's patch added it as a plain flop
     - its SDFH twin joins chain 20 in the patch step
     - the scan check now fails on a plain flop off every chain: release
       1.2's top fails, ECO 3's shifts all 32 chains

The populations that ``check-drop-latency-eco2`` runs now ride on the lane
bench's ``offsets`` and ``tokens`` runs: ``drop_latency`` (8 tokens) from 4
at 9 and 4 at 10 to 9, and ``drop_token`` (94 tokens) from a worst of 11 to
9. The single cases of the defect report (A, B, C of the error chains, the cut
varint, literal tag, literal-length and match-length fields, and the two
streams behind whole dropped words or a byte-less stream) are in the
``drop_chain`` and ``cut_end`` files. Every one of them meets 9 cycles at
``TOKENS_PER_CYCLE`` = 2, as placed, and again at 4.

``literal_rate`` now reads 120 more sets of four literal runs at random
prefixes and bind spacings of 0 to 3 cycles. All 132 sets run at 64.00 bytes
a cycle with ECO 3's packer, and release 1.1's grant gives 59.04 on two of
the new sets. At the engine's ports, ``lane_cases`` chains error and cut
streams on one lane ahead of a clean stream. Every stream ends right on
both releases, because a lane is bound again only about 7 cycles after its
last beat has left, so the lane's lag cannot show there. Its tests that
fail before the mend are the lane bench's.

Stepping ``last_grant`` to the lane served, as release 1.1 does, brings the
round robin back, but four literal streams whose first sequences hold 16,
21, 34 and 3 literals then run at 59.1 bytes a cycle. A grant that serves the
slot lane when it is ready and otherwise the next lane after the one served
passed both tests too, at the cost of a register and a deeper grant select,
so we kept the simpler one.

Layout
------

The lane's own flow on the ECO 3 netlist took 3.6 minutes inside the
released floorplan, with every pin where release 1.2 has it. The lane
holds 35,314 synthesized cells (ECO 2: 33,711) and 56.5% utilization at
floorplan (56.1%). By the layout's own timing it closed at +34.5 ps setup
and +15.1 ps hold.

The top patch changed the two ``last_grant`` registers, copied 2 gates and
swept 2 of ECO 2's. The patch step then swapped ``u_dispatch.space_phase``
for ``SDFHx1`` on its own site and spliced it between
``u_dispatch.credits[0][4]`` and ``credits[0][7]``, 0.9 um away. A first run
with the ECO 3 lane's views read -6.1 ps of hold at FF, on the lane-1 output
``out_data[113]`` into its output FIFO's ``wdata_in[49]``::

    214.2  464.5 ^ u_lane1/out_data[113] (lzd_lane)
     50.0  473.1   library hold time
           -6.1   slack (VIOLATED)

The ECO 3 lane drives its outputs 5 to 25 ps sooner than release 1.2's at
FF (``out_data[113]`` 215.8 ps against 223.0 in the layout views), and
repair could not touch a net outside the patch. Nets at the lanes' pins
under 5 ps of hold at FF now join the patch's nets
(``flow/top_eco3/lane_ports.tcl``). Repair added four hold buffers, and by
the stage's own timing the top reads +22.8 ps setup at SS and +7.0 ps hold
at FF.

Sign-off
--------

From an empty build folder on a new machine, the layouts of releases 1.0 to
1.2 took 12 minutes (13:25 to 13:36) on 3 make jobs. ``make signoff-lane-eco3
SIGNOFF_LANE_CORES=6`` at d32155d signed off the lane with ``--record``, and
``signoff run -j 12 signoff/lzd_top_eco3.toml -D lane=build/lzd_lane_eco3
--record``, the command that ``make signoff`` runs for the top, started at
4fbe118 and failed its bench, gate-level and mutant checks on one run::

    FAIL  bench        15 of 16 items passed, 118 s
            fail run/test=early_error,freed_lane: BENCH FAIL: 2 errors

Both errors were the bench's own premise: ``freed_lane`` wants the next
stream's first beat to leave at least 64 cycles after it went in, so that it
queued behind the failed stream's discards, and it left after 21. The
cases put a zero offset right behind a 4,000-byte copy, and the ECO 3 lane
judges that copy as its parser issues it and drops the rest of the stream
while the long copy is still written, so nothing is left to discard when
the lane is freed. Every stream's bytes and ends were right. We stopped the
run. At c541b30 the test reads cases whose failing copy waits behind a
dozen short tokens, which hold it in the parser until the long copy has
nearly left. They leave tails of 116 and 143 cycles on ECO 3 (release 1.2:
117 and 142) and pass on both. The whole run at c541b30 signed off the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Setup SS
     - Hold SS / FF
     - Cells
   * - ``lzd_lane_eco3``
     - SIGNOFF PASS, 29 passed
     - 20 min
     - +39.8 ps
     - +41.8 / +15.7 ps
     - 35,314 synthesized, 43,019 placed
   * - ``lzd_top_eco3``
     - SIGNOFF PASS, 30 passed
     - 39 min
     - +31.7 ps
     - +27.8 / +7.7 ps
     - 28,530 synthesized, 62,695 placed

The top's worst setup path now runs from the dispatcher's ``beat_index``
to lane 2's input FIFO, at +31.7 ps against release 1.2's +2.4 ps on the
patched space bit of lane 0, whose path started at the lane's ``in_ready``
pin. That path is timed on the ECO 3 lane's views now, and we did not
read its new slack. Hold at FF stays +7.7 ps on the packer's scan link, as
in every release, and the lane outputs into the output FIFOs no longer
show among the worst. Static drop reads 0.53% in the lane and 1.09% at the
top, on the assumed bump array.

The lane's mutants: 27 of 30 and 20 of 20 in control logic. Two survivors
are release 1.0's (the spare entry's flush flag, the push-data select). The
third, 13, holds ``emit_last`` of the new preamble cut at 0. No port shows
it, because the same command is marked truncated and the segmenter closes
the stream on that alone. It is listed. The top's mutants: 27 of 30 and
19 of 20, with release 1.1's four survivors.

Own checks and CI
-----------------

``make own-checks-eco3`` after both sign-off runs passed 12 of 12::

    scan_shift lzd_top: PASS 32 chains of 679 to 1175 flops shifted at 100 MHz
    ir_drop_sum: PASS lane + top per rail (at most 2.5%): VDD 0.525 + 1.090 = 1.615%, VSS 0.526 + 1.071 = 1.597%
    lane run drop_token of designs/lzd_lane_eco3.json: PASS, worst match latency 9 cycles over 94 tokens (at most 9)

Flat timing read +32 ps setup at SS and +8 ps hold at FF, within 1 ps of
the top's own report. The scan check, which now also fails on a plain flop
off every chain, failed on release 1.2's top as it should::

    scan_shift lzd_top: FAIL 1 flops on no chain u_dispatch.space_phase$_DFF_P_, shortest chain 679 flops

The drop-token run printed "none" for its figure, since that run's bench
prints no figure line. The check now takes the worst from the bench's
summary, fails where no token was counted, and still fails on release 1.2
(a token at 10 cycles).

``.ci/run`` in a clean clone of fc73bb5 with an empty build folder passed 18
of 18 steps in 922 s, among them the function checks of both ECO 3 levels
(the top's 921 s beside the others), ECO 3's lane flow through placement
with its equivalence proof, and the chain-latency and flush-branch checks.
The lane's release run started in its last six minutes. A second clean
clone, of 0adf1cd after the records and documents had landed, passed 18 of
18 in 922 s as well.

Hand-off
--------

``make handoff`` wrote release 1.3's views from the recording runs' reports
(kept aside in ``build/signoff_rec25``, since the release runs empty the
sign-off folders), with a manifest naming e0f0888, whose design files equal
c541b30's. ``make handoff-read-back`` passed 113 of 113 checks and
``make handoff-read-back-faults`` caught all six seeded faults. ``make
integration-figures INTEGRATION_RUN="record 25"`` rewrote the integration
notes' measured tables from this build.

Release bars
------------

After the recorded figures were committed (e874520), ``signoff run -j 6
signoff/lzd_lane_eco3.toml --release`` gave SIGNOFF PASS, 30 passed, with
all 20 recorded figures within their bars, in 22 minutes, and ``signoff run
-j 12 signoff/lzd_top_eco3.toml -D lane=build/lzd_lane_eco3 --release`` at
e0f0888 gave SIGNOFF PASS, 31 passed, with all 22, in 45 minutes beside the
hand-off and its read-back. Both ran on the build above; the commits
between change documents only.

What was not run
----------------

- ``make signoff`` was not run as one command. On the new machine the
  build folder started empty, ``make layout-lane-eco2 layout-top-eco2``
  rebuilt releases 1.0 to 1.2, ``make layout-lane-eco3 layout-top-eco3``
  built the ECO 3 levels, and the two sign-off commands above ran by hand,
  the ones that ``make signoff`` runs.
- The project's own equivalence runs of the final netlists (``make
  equiv-lane-eco3``, ``make equiv-top-eco3``) were not run. Sign-off's
  ``equiv`` and ``rtl`` checks passed at both levels.
- The lane bench at ``TOKENS_PER_CYCLE`` = 4 ran all twelve runs once on
  the RTL: eleven pass, and ``backpressure`` fails on a short word at byte
  1,104 of stream 53 inside a run that must fill its words, on release
  1.2's lane as well. No coverage or mutant run was made at 4.
- The uneven split of beats when only two or three lanes wait was worked
  out from the RTL, not simulated.
- Release 1.2's drop-latency figures in ``signoff/pending`` come from the
  runs of the new cases on release 1.2's RTL with the bench's
  stop at 20 failures lifted, not from ``check-drop-latency-eco2``, which
  stops at its 20th failure.
