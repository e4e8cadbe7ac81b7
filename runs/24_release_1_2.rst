Release 1.2: ECO 2 of the lane and the top
==========================================

Release 1.2 is release 1.1 with one functional change, ECO 2, which mends
eight defects that release 1.1 showed at the lane's and the engine's ports:
a stream lost without any sign, a lane hung by one corrupt Snappy literal,
an engine that a fetch unit following the binding rule could stop for good,
four literal streams at 36 bytes a cycle, and four latency misses. The
change touches the lane's parser and segmenter and the top's dispatcher,
packer and one assertion. Its RTL and test changes are patches in
``eco/eco2``, applied after ECO 1's, and ``rtl/``, ``tb/`` and
``constraints/`` stay as released. We laid the change out once: the lane
again inside release 1.1's floorplan, the top as a patch of its released
routed database.

Defects and mends
-----------------

Each test below failed on the release 1.1 sources and passed on ECO 2's
(bench runs in the simulator, ``signoff run --only bench``).

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Test, 1.1 and ECO 2
   * - Stream two behind an error stream dropped whole
     - one-bit stream parity in parser and segmenter; the drop request
       outlives the one-command stream between
     - two-bit stream count, assertion ``drop_within_count``
     - ``drop_stream``: 39 of 72 third streams lost; none
   * - Snappy literal of 2^32 hangs the lane
     - ``length_extra + 1`` wraps to 0
     - 2^32 - 1 with ``literal_carry``
     - ``snappy_length``: 277 failures, hang at stream 48; pass
   * - First beat waits, binding late, engine stops
     - a lane freed while its beat buffer still writes the ``in_last`` beat
     - freed only when the buffer has room at once (t+5)
     - ``late_free``: free at t+3, stop at 49 bytes; free at t+5, no wait
   * - Four literal streams at 36 bytes a cycle
     - all busy lanes' space bits in one phase; packer grants colliding
     - two space phases (``space_phase``), grant start stepping every cycle
     - ``literal_rate``: 59.08 to 32.00; 64.00 on all twelve sets
   * - LZ4 literal-length field one byte a cycle
     - ``S_LENGTH`` takes one byte
     - up to 16 bytes and the closing byte, the whole window while open
     - ``literal_field``: first literal up to 65 cycles, 15.28 bytes a
       cycle; 10 cycles, 16.00
   * - First token behind an error stream up to 12 cycles
     - ``warm`` set by a failing copy; the drop starts a cycle late
     - ``warm`` only from a copy that passed; request in the judging
       cycle; the parser drops after a literal-free copy at offset 0
     - ``drop_next``: up to 11; 8 and 9
   * - 16-byte Snappy literal and its copy at 10 cycles
     - the literal took the long path without waiting for its word
     - waits for a pending word, as an LZ4 token does
     - ``snappy_pair``: 164 of 172 at 10; worst 9
   * - ``relay_caught_up`` fails on legal input
     - the relayed error flag two stages behind a lane's own error end
     - the assertion accepts a last word that carries its own error
     - ``relay_error``: fails in 4 of 32 streams; pass

The lane's cases of the 2^32-byte Snappy literal and of the long LZ4
literal-length fields also run at the engine's ports, in the top bench's
``lane_cases`` test outside sign-off's list (``make check-lane-cases-eco2``).
On release 1.1's sources the 256- and 1,024-byte fields left their first
bytes 262 and 982 cycles after the closing beat, the cut literals of 1 and
15 bytes were lost and the stream of 47 hung the engine (5 bench errors); on
release 1.2's the first bytes left after 22 cycles and every stream and the
clean one behind it came out right.

Two tests were strengthened after a first try. With the ECO 2 lane the
literal field no longer fills the input FIFOs, so the first
``literal_rate`` cases passed with the released dispatcher. The cases now
also release the four first beats two cycles apart, which binds all four
lanes in one space phase: with the released dispatcher they give 32.0 bytes
a cycle, with the released packer 59.08 and 59.17 on two alignments. Only
those two alignments of the twelve catch the packer half.

The tokens of the first case of the latency item now take 10 cycles, within
the listed 11. A token that reaches into its second input word still waits
while the parser passes the rest of the error stream's last word. Draining
the window in the cycle of the judgement gave 9 for every token of the
``drop_token`` population in a trial, but puts a select on the
parser-to-window loop, which had 33.7 ps of slack on the routed 1.1 lane,
so we did not take it. ``check-drop-latency-eco2`` runs both populations
and is listed.

.. list-table::
   :header-rows: 1

   * - Population
     - Release 1.1
     - ECO 2
   * - D1 streams (``drop_latency``, 8 tokens)
     - 4 at 10, 4 at 11
     - 4 at 9, 4 at 10
   * - ``drop_token`` (94 tokens)
     - 12 at 9, 26 at 10, 23 at 11, 33 at 12
     - 12 at 9, 70 at 10, 12 at 11

Layout
------

The first try carried the lane patch into release 1.1's routed lane with
the ECO 1 scripts. The parser's consume count feeds the window's byte
shifter, so 293 registers changed and the patch copied 1,954 gates. Placed
next to their neighbours, 1,021 cells moved over up to 12 rows to
legalize, global routing reported 157% of the capacity near (80, 72) um,
the router's first pass left 33,546 violations, and setup at SS after
placement read -1,587 ps. We stopped there.

The lane's own flow on the ECO 2 netlist closes as the released lane does,
so ECO 2 lays the lane out again inside its released floorplan: outline,
rows, banks and grid come from the same scripts. The first such run moved
291 control pins, which ``place_pins`` places by their connections, and
the frozen check failed on pins and pin order. ``flow/lane_eco2/floorplan.tcl``
now puts all 305 signal pins back where release 1.1's DEF has them, and the
frozen check passed ports, pins, pin order and outline in a trial.

.. list-table::
   :header-rows: 1

   * - Lane, the layout's own timing
     - Setup
     - Hold
   * - Release 1.0's lane flow, final
     - +18.2 ps
     - +22.8 ps
   * - ECO 2 lane flow, final
     - +32.8 ps
     - +20.1 ps

At the top eleven registers change. The first patch attempt stopped on
1,084 differing ends: ``u_packer.last_grant`` lost its enable, synthesis
renamed it from ``$_DFFE_PP_`` to ``$_DFF_P_``, and every register behind
the grant read it as a new input. ``patch_netlist.py`` now pairs a register
renamed by its flop's kind with its released name. The patch then changed
10 registers, added ``u_dispatch.space_phase``, copied 36 gates, swept 35,
and repair added 4 buffers and resized 17 cells. By the stage's own timing
setup at SS went from -24.5 ps after routing to +8.6 ps, with hold at +25.5
ps (SS) and +2.4 ps (FF), the released top's own stage figures.

The first whole sign-off of that top failed its equivalence check::

    FAIL  equiv        5 of 6 items passed, 698 s
            fail registers: 1 of 13788 registers' next states differ from the synthesised netlist: u_dispatch.in_lane_space[3]

A copied cone ends on a released net wherever both carry the same
signature, 512 random patterns at each of five densities of ones. In lane
3's space cone the new net that combines ``discard[3]`` with the stream
compare paired with released net ``_18572_`` at 512 patterns and with
``_21151_`` at 4,096 and at 32,768, so the first pairing rested on
conditions that no pattern reached. Copying every cone down to registers
instead gave a correct but slow patch: 423 gates, the credit adders of lane
3 strung across the west strip, -719 ps at SS after repair. The top's ECO
now takes 4,096 patterns at each density (``eco_patterns`` in
``flow/top_eco2/settings.tcl``; ECO 1 keeps 512, which leaves its lane as
released).

Weakened checks
---------------

The floorplan check takes the listed utilization miss as a known item and
fails on any other floorplan or scan miss; CI counts every failed step as
failed. The flat run and the top's hand-off SDC derate the lanes' banks by
10%, and the flat check fails on a macro without its derate. The static
drop at the plan's 28 bump sites a net on a 100 um pitch with 16 um pads is
2.37% on VDD and 2.04% on VSS at the top alone, against 1.5%, so the 50 um
array stays as an assumption for the processor to confirm (design review
R12). The commits of these three changes give their runs.

Sign-off
--------

From an empty build folder, the layouts of releases 1.0 and 1.1 took 16
minutes (01:46 to 02:02). ``make signoff SIGNOFF_CORES=12
SIGNOFF_LANE_CORES=6`` at ac47813 then redid ECO 1's lane stages, whose
scripts the top's patch now shares (the same DEF and netlist as before),
and built both ECO 2 levels with their views in 13 minutes, then signed off
the lane on 6 cores with ``--record``; CI's second trial ran beside it. The
top's first run failed its equivalence check (Layout, above) and was
stopped. After the mend at e7d125b, ``make layout-top-eco2`` redid the
top's stages (and ECO 1's, whose scripts changed again, to the same DEF),
and ``signoff run -j 12 signoff/lzd_top_eco2.toml -D lane=build/lzd_lane_eco2
--record``, the command that ``make signoff`` runs for the top, signed it
off. The project's own equivalence run of the patched top (``make
equiv-top-eco2``) was stopped unfinished to leave memory to that sign-off.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Setup SS
     - Hold SS / FF
     - Cells
   * - ``lzd_lane_eco2``
     - SIGNOFF PASS, 29 passed
     - 24 min
     - +34.3 ps
     - +56.7 / +19.5 ps
     - 33,711 synthesized, 41,058 placed
   * - ``lzd_top_eco2``
     - SIGNOFF PASS, 30 passed
     - 49 min
     - +2.4 ps
     - +27.8 / +7.7 ps
     - 28,489 synthesized, 62,691 placed

Lines of the lane's report::

    PASS  frozen       4 of 4 items passed, 162 s
    PASS  slack        36 of 36 items passed, 408 s
    mutants all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    ir drop/VDD pass 0.74286 % (at most 1), 5.2 mV at load_slew5281 (180.36, 44.55)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lzd_lane_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against release 1.1's lane the frozen check counts 5,561 cells added,
4,925 removed, 26,142 resized, 35,485 moved and 46,014 nets rerouted, as a
new placement does, with ports, pins, pin order and outline unchanged. The
lane's drop on VDD rose from 0.65% to 0.74%, inside its 1.0%.

Lines of the top's report::

    PASS  equiv        6 of 6 items passed, 173 s
    PASS  frozen       7 of 7 items passed, 502 s
    slack setup/func/SS pass 0.002357 ns (at least 0), u_lane0/in_ready to u_dispatch.in_lane_space[0]$_DFF_P_/D
    slack hold/func/FF pass 0.00774 ns (at least 0), u_packer.g_lane[1].g_row[1].g_slot[2].data_q[109]$_DFF_P_/QN to u_packer.g_lane[2].g_row[1].g_slot[2].data_q[109]$_DFF_P_/SI
    ir drop/VDD pass 1.0909 % (at most 1.5), 7.64 mV at clkbuf_6_0_0_out_fifo_clock (370.656, 243)
    SIGNOFF PASS lzd_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's frozen check counts 52 cells added, 35 removed, none moved or
resized, and 190 nets rerouted. Setup at SS fell from release 1.1's +31.7
ps to +2.4 ps, on the patched space bit of lane 0, whose path starts at the
lane's ``in_ready`` pin; hold stays at +7.7 ps at FF. The top's mutant draw
keeps release 1.1's four survivors (2, 4, 10 and 93).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Lane setup SS / hold FF
     - +27.7 / +22.3 ps
     - +34.3 / +19.5 ps
   * - Top setup SS / hold FF
     - +31.7 / +7.7 ps
     - +2.4 / +7.7 ps
   * - Flat setup SS / hold FF
     - +32 / +8 ps
     - +4 / +8 ps, banks at 10%
   * - IR summed, VDD / VSS
     - 1.75% / 1.65%
     - 1.83% / 1.69%
   * - Lane SLVT share
     - 13.22%
     - 7.42%
   * - Lane cells placed
     - 40,422
     - 41,058
   * - Engine rate, short tokens steady / paced
     - 25.25 / 22.22 bytes a cycle
     - 25.30 / 22.46 bytes a cycle

The project's own checks of release 1.2 (``make own-checks-eco2``) passed
10 of 11 after the sign-off runs; ``check-drop-latency-eco2`` failed as
listed. Its ``drop_token`` run stops at the bench's 20th failure (all 20
at 10 cycles), and its summary line then reads "worst match latency none".
The same run with the bench's failure limit raised in a scratch copy gave
12 tokens at 9, 70 at 10 and 12 at 11 cycles.

CI
--

The first trial, in a clean clone of ac47813 beside the layouts and the
lane's sign-off, passed 17 steps and failed ``function-top-eco2`` at once:
it and ``function-lane-eco2`` both made ``build/eco2/src`` and removed each
other's copy. CI now makes the patched sources before its steps start. The
second trial, in a clean clone of 560cd82 with an empty build folder,
passed 18 of 18 in 17.3 minutes beside the lane's sign-off on 6 cores: the
ECO 2 lane flow through placement took 432 s, since it routes release 1.0's
lane and patches it first, and the top's function checks 995 s. A third
trial, in a clean clone of cfc64e1 after the top patch's mend, which
changed the shared ECO scripts, passed 18 of 18 in 15.8 minutes beside the
hand-off's seeded-fault run, and a fourth, of df234bc with the engine-level
lane cases in the top bench, 18 of 18 in 15.5 minutes beside the lane's
release run.

What was not run
----------------

``signoff run -j 6 signoff/lzd_lane_eco2.toml --release`` on the same build
at df234bc ended in SIGNOFF PASS, 30 passed, with 'record 20 of 20 items
passed'. The release bars were not run on the top, and no recorded figure
has been compared with a second build. The project's
own equivalence run of the patched top (``make equiv-top-eco2``) was stopped
unfinished; the sign-off's equivalence check proved that netlist. The
layouts of releases 1.0 and 1.1 were rebuilt, but their levels were not
signed off again here, and record 23 stands for them. The whole
``drop_token`` population ran only in a scratch copy of the bench with its
failure limit raised.

Hand-off
--------

``make handoff HANDOFF_COMMIT=e7d125b`` wrote the 22 views of release 1.2
with a manifest naming e7d125b and both ECO 2 reports. ``make
handoff-read-back`` passed 113 of 113 checks, and ``make
handoff-read-back-faults`` caught all six seeded faults. ``make
integration-figures INTEGRATION_RUN="record 24"`` wrote the integration
notes' measured tables from this build.
