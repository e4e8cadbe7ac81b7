=================================
Orangutan-LZD integration notes
=================================

One engine is one instance of ``lzd_top``, a hard block of 400.356 x
691.2 um that holds four instances of the lane partition ``lzd_lane`` in a
column. The processor places four engines, one per accelerator cluster. The
fetch unit abuts the engine's west edge, the write-back unit sits across a
channel from its east edge, and the register ring, clocks, resets and scan
enter on the north edge. These notes give what chip integration needs to
place and connect one engine. What the ports and registers do is specified
in the interface specification, and these notes refer to its sections by
title rather than repeat them.

The measured tables below are written by ``make integration-figures`` from
one build's hand-off views, sign-off reports and scan check, and each names
its run and commit. The tables in this revision come from the build of
release 1.3 in record 25.


Hand-off views
==============

``make handoff`` collects the views of both levels of one release under
``build/handoff/LEVEL/`` from its signed-off databases, and writes
``build/handoff/MANIFEST.tsv`` (``scripts/handoff_manifest.py``). Release
1.3, the default, takes the ECO 3 lane, laid out again inside the released
floorplan with the same pins, and the ECO 3 top, release 1.2's routed
database with the patch of ECO 3, into whose GDS the ECO 3 lane is merged
and whose views are written on the ECO 3 lane's. ``make handoff
HANDOFF_RELEASE=1.0``, ``1.1`` or ``1.2`` writes the views of an earlier
release into the same folders instead. The manifest names the release, the commit that the views were
built from and the sign-off report of each level, and lists each view with
its level, corner or mode, size and SHA-256, and whether the file is the
one that the release's sign-off judged. ``SHA256SUMS`` beside it serves
``sha256sum -c``. The cell and module names are ``lzd_lane`` and
``lzd_top`` in both releases.

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Contents
     - Read with
   * - ``LEVEL.odb``
     - Routed database as the router writes it
     - The layout tool of ``tools/`` only
   * - ``LEVEL.def``
     - The same routed database as DEF
     - OpenROAD (``read_def``), KLayout
   * - ``LEVEL.gds``
     - Layout. The top's holds the routed lane four times.
     - KLayout, the DRC and LVS decks
   * - ``LEVEL.lef``
     - Abstract with pins, supply pins and blockages
     - Placement and routing of the level above
   * - ``LEVEL_SS.lib``, ``_TT``, ``_FF``
     - Timing view of each corner
     - Timing of the level above
   * - ``LEVEL.v``
     - Routed netlist without taps and fillers
     - Flat timing, gate-level simulation, LVS
   * - ``LEVEL.spef``
     - Parasitics of the routed level
     - Flat timing with the netlist
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode
     - Timing of the level on its own

The SPEF is extracted again from the routed DEF in OpenROAD's extractor,
with the kit's rules and via resistances, which gives the parasitics that
sign-off times. The layout's own extraction, which its stage timing uses,
gave up to a fifth less capacitance on some of the top's clock trunks
(record 18). The hand-off timing views are written on the hand-off SPEF, and
the top's on the lanes' hand-off views, and the top's sign-off times the
lanes by these views. On the build of record 20, views written on the
layout's extraction had the lane's hold checks up to 5.6 ps smaller at FF
and 8.6 ps smaller at SS, and its clock-to-output up to 7.5 ps and 13.0 ps
shorter. The layout keeps its own views, since the top was placed and its
tree balanced on them.

The router's own database cannot be opened in OpenROAD, so the DEF is
handed off beside it. The GDS has no layout for the SRAM and register-file
macros, which are empty boxes in the kit, and the final chip GDS must take
them from the memory release.

We hand off one SDC per mode, resolved from the committed constraints
(``constraints/LEVEL_MODE.sdc``). The committed files count each port
delay from the registers' mean clock arrival through a Tcl procedure of the
sign-off installation, which integration does not have. The hand-off step
(``scripts/write_handoff_sdc.tcl``) reads each of them on the routed
netlist with its parasitics and clocks propagated, as sign-off does, and
writes it back with the reference register named in ``-reference_pin``, so
it reads in any OpenSTA session.
The reference register is the one at the mean arrival at SS. Sign-off
chooses one per corner, so at TT and FF the port delays of the hand-off SDC
can count from a register a few picoseconds off that corner's mean. The
flow's own ``final.sdc`` is not handed off, because it holds the layout's
working constraints (``scan_en`` free with a multicycle path) for the
functional clocks only. Both SDCs are in ps and fF, as are the committed
ones.

The timing views were written without a driving cell on the ports, because
the view writer would add its delay to every arc, and from the SDC with
``scan_en`` free, so that they carry the shift arcs beside the functional
ones. The processor's own timing supplies the real drivers.

``scripts/read_back_handoff.py`` (``make handoff-read-back``) reads every
view once with the tools that integration uses: the netlists, parasitics,
constraints and timing views in fresh OpenROAD timing sessions, and the
GDS in KLayout. It compares the slack with the release's own sign-off
reports, and checks that the manifest names the release and that each
level's DEF and GDS are the files that the release's sign-off judged.
Record 18 gives what it read and what matched.


Outline and pins
================

Signal pins are on M4, M5 and M6, and neither level has a pin on its south
edge. The top's ``in_`` pins, which face the fetch unit, are on the west
edge and its ``out_`` pins, which face the write-back unit, on the east
edge. Both lie in a band of about 300 um around the die's mid-height, on
M4 and M6 at a pitch of 0.96 um on each layer. The ring, clock, reset and
scan pins sit on the north edge on M5.

.. include:: integration_figures.rst
   :start-after: .. begin outline
   :end-before: .. end outline

Inside the engine the lanes stand at x = 44.064 um, south to north
``u_lane3`` to ``u_lane0``, with channels of 10.092 um between them (the
engine plan, section Top floorplan). Integration does not see the lanes'
pins, which the top connects.


Port budgets
============

Every top port is registered next to its pin, and the budgets below are
the share of the period that lies outside the engine. They count from the
registers' mean clock arrival, so the timing of the unit on the other side
must count from the engine's clock pin plus the insertion delay given under
Clocks. Each input is driven by ``BUFx4_ASAP7_75t_R`` in the engine's own
timing.

.. list-table:: Outside share of the top's ports
   :header-rows: 1
   :widths: 30 20 15 15 20

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Load
   * - West (``in_*``), both directions
     - ``core_clk``
     - 400 ps
     - 4,000 ps
     - 5 fF
   * - East (``out_*``), both directions
     - ``core_clk``
     - 450 ps
     - 4,000 ps
     - 10 fF
   * - Ring (``ring_in_*``, ``ring_out_*``)
     - ``ring_clk``
     - 5,000 ps
     - 5,000 ps
     - 10 fF
   * - ``scan_in[30:0]``, ``scan_out[30:0]``
     - ``core_clk``
     - 400 ps
     - 4,000 ps
     - 5 fF
   * - ``scan_in[31]``, ``scan_out[31]``
     - ``ring_clk``
     - 4,000 ps
     - 4,000 ps
     - 5 fF
   * - ``core_rst_n``
     - none
     - 1,000 ps
     - 10,000 ps
     - 
   * - ``ring_rst_n``
     - none
     - 10,000 ps
     - 10,000 ps
     - 

The minimum delay outside is 0 on every clocked port, so the engine meets
hold at its pins with no delay outside. Both resets are
asynchronous at the pins: their delay to the first synchronizer stage is
bounded by ``set_max_delay -ignore_clock_latency`` and their hold is not
checked. The lane's own budgets are internal to the engine (600 ps outside
for its data and configuration ports and 500 ps for its scan ports in
``func``, ten times that in ``shift``).


Clocks
======

``core_clk`` (1.0 GHz in ``func``) and ``ring_clk`` (100 MHz) are
asynchronous to each other, and both run at 100 MHz in ``shift``. Both
enter on the north edge. The setup uncertainty is 30 ps on ``core_clk`` and
300 ps on ``ring_clk``, and the hold uncertainty 8 ps on both. The two
clocks' crossings inside the engine are bounded at one ``core_clk`` period
with their hold cut, and need nothing from integration.

.. include:: integration_figures.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The mean register arrival is the insertion delay that integration must
allow for from the engine's clock pin. The top's tree is built with a skew
bound of 30 ps, and the lanes' registers are balanced to within a quarter
of that bound of the top's registers, taken as the mean over SS and FF. A
lane's registers see its clock pin's arrival plus the insertion delay in
its timing view. In the top's clock tree stage of record 13's build, the
lanes' clock pins were reached at 358.7 ps (SS) and 236.8 ps (FF), and the
lanes' registers at 594.7 ps and 392.8 ps, against 606.0 ps and 375.2 ps
for the top's registers. Those are placement-stage figures. The table above
is the routed result.


Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pins. Each must stay low for at least 4 ``ring_clk`` cycles (40 ns) with
both clocks running, and passes a two-flop synchronizer in its own domain.
A reset takes hold of its domain within 10 of that domain's cycles after
its pin falls, and the domain leaves reset within 10 cycles after it rises.
Neither reset touches the memories.

Either domain can be reset alone. A core reset drops the streams in flight,
withdraws a beat waiting at ``out_*``, holds ``in_ready`` and ``out_valid``
low until the configuration has been copied again, and keeps FORMAT and
WINDOW. ``in_ready`` then rises within 16 ``ring_clk`` cycles of
``core_rst_n`` rising. A ring reset returns FORMAT, WINDOW and STATUS to
their defaults and drops ring words while it lasts, and the streams in
flight carry on. The full table is in the interface specification, section
Resets.


Fetch unit
==========

The fetch unit must follow the binding rule of the interface
specification, section Lane binding and the fetch unit. It presents a beat
of a bound stream only when that lane's ``in_lane_space`` bit is high, and
the first beat of a new stream only when a lane of the stream's format is
shown free and not already claimed by a first beat of the previous cycle.
The lane state comes from registers and lags the port: a first beat that
transfers in cycle t shows its lane busy from cycle t+2, and a lane whose
stream's ``in_last`` beat transfers in cycle t and whose last output beat
leaves in cycle u is first shown free in cycle t+5 or u+6, whichever is
later (t+3 in place of t+5 when the dispatcher discards that beat after an
earlier short beat of the stream). The top bench checks these latencies in
its ``status_latency`` and ``late_free`` tests.

``in_ready`` still qualifies every transfer, so a fetch unit that breaks
the rule loses no byte, but the beat that breaks it blocks all later beats
in the dispatcher's two-entry buffer. A first beat sent while every lane of
its format holds a stream whose ``in_last`` beat has not been sent cannot
be placed at all, and the engine stops for good until a core reset. For
example, with lanes 0 to 2 holding streams that still need input and lane 3
free, two new streams sent in consecutive cycles stop the engine, because
lane 3 still shows free in the second. A first beat of a format that no
lane is set to waits, and blocks the port, until software sets a free
lane's FORMAT to it.


Write-back unit
===============

``out_*`` comes from registers, with a skid stage behind them, and
``out_ready`` only enables their loads. The engine holds a beat steady from
the cycle it raises ``out_valid`` until the beat transfers, and up to two
beats with ``out_ready`` low. The write-back unit may drive ``out_ready``
freely. A beat holds one stream's bytes, beats of one stream leave in order,
and beats of different streams interleave. ``out_count`` can be below 64
before ``out_last``, and ``out_error`` comes only with ``out_last`` (the
interface specification, section Output beats). With ``out_ready`` held
high and no other stream in flight, no output byte waits for later input.
When a stream's beats are sent at least four cycles apart, each only once
every byte that the beats before it allow has left, the first output byte
that a beat allows leaves within 48 cycles of the beat. With four
streams in flight the engine sustains 64 bytes a cycle (top bench
``workload``, 64.0 in record 25). Under back pressure a lane with a beat
waiting waits behind at most three beats of other lanes, whatever pattern
``out_ready`` follows; with two or three lanes waiting their shares can
differ, up to three beats in four for one of two lanes (top bench
``round_robin``, record 25).


Register ring
=============

The ring runs on ``ring_clk`` and passes through the four engines in a
chain, so integration connects one engine's ``ring_out_*`` to the next
one's ``ring_in_*``. A frame is a header word marked by ``ring_in_first``
and a data word. The header holds a hop count in bits 31:24, which each
engine decrements, the write bit in bit 23, the lane in bits 7:4 and the
register in bits 3:0. The engine whose header arrives with hop count zero
acts on the frame. Every word leaves one ``ring_clk`` cycle after it enters.
The frame rules are in the interface specification, section Register ring.

.. list-table:: Registers of each lane
   :header-rows: 1
   :widths: 8 16 12 12 52

   * - No.
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - FORMAT
     - RW
     - 0
     - Bit 0: 0 for LZ4 block, 1 for Snappy raw.
   * - 1
     - WINDOW
     - RW
     - 65,536
     - Bits 16:0: largest match offset allowed.
   * - 2
     - STATUS
     - RW1C, RO
     - 0
     - Bit 0 sticky error (write 1 to clear), bits 2:1 cause of the last
       error, bit 31 core domain in reset.
   * - 3
     - IN_BYTES
     - RO
     - 0
     - Bytes written into the lane's input FIFO, wrapping.
   * - 4
     - OUT_BYTES
     - RO
     - 0
     - Bytes written into the lane's output FIFO, wrapping.
   * - 5
     - STREAMS
     - RO
     - 0
     - Streams ended, error ends included, wrapping.

Other registers and lanes 4 to 15 read 0 and ignore writes. The bit rules
and the counters' timing are in the interface specification, section
Registers. A FORMAT or
WINDOW write reaches streams that start 16 ``ring_clk`` cycles or more
after its data word entered (the interface specification, section
Clock-domain crossings).


Scan
====

The engine has 32 chains, shifted at 100 MHz on both clocks in ``shift``
with ``scan_en`` high. ``scan_in[i]`` and ``scan_out[i]`` belong to chain
i. Chains 0 to 30 are clocked by ``core_clk`` and chain 31 by ``ring_clk``.
ASAP7's scan flop has only an inverted output, so a chain inverts when it
holds an odd number of inverting stages. Patterns take each chain's
inversion from the routed netlist (``scripts/scan_chains.py``).

.. include:: integration_figures.rst
   :start-after: .. begin scan
   :end-before: .. end scan

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case
analysis, so neither signed-off mode times a path from it. The layout times
its change as a multicycle path of 10 ``core_clk`` cycles for setup and 9
for hold, so ``scan_en`` must settle within one 100 MHz shift period of its
launch, before the next capture or shift edge. Into the ``ring_clk``
registers it is bounded at 10 ns. It enters through a port buffer
(``scan_en_port_buffer``) and a buffer tree of its own.

The top's timing views carry that tree as a setup arc from ``scan_en`` to
``core_clk`` of about 1.9 ns at SS, 1.3 ns at TT and 0.9 ns at FF (the views
of record 13's build, read back in record 18). The arc holds in the 10 ns
shift period but not in one cycle at 1.0 GHz, so the processor must switch
``scan_en`` only while the clocks run at the shift rate, or time it with the
same multicycle path as the layout.

The kit's clock gates (``ICGx*``) time their CLK to GCLK fall arc under the
condition ``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1 in the
``shift`` SDC, OpenSTA disables that arc as constant, and every register
behind a gate is then unclocked, together with the port delays that count
from such a register. Read the sequential libraries with that one condition
removed from each gate, as the read-back and sign-off do, and the ``shift``
mode is timed in full.


Power
=====

The lane carries its standard-cell rails on M1 and M2 and straps on M5 and
M6, with its supply pins on M6. The top adds M7 straps over the lanes and
fills M8 and M9 with straps of both nets in turn (1.6 um wide, 1.2 um
apart). The engine's supply pins are its M9 straps.

The mesh is fed at the processor's bump sites over the engine: an array of
8 columns by 13 rows on a 50 um pitch, with the first site at (25, 45) um
from the die's lower left corner. A site is VDD where its column and row
numbers add up to an even number and VSS elsewhere, 52 of each, and each
pad is 24 um square over M9 and joined to the M9 straps of its net. Sign-off
feeds each pad as points every 2 um along the straps under it
(``signoff/lzd_top.bumps.toml``).

The requirements give no bump density, so this array is an assumption that
the processor must confirm, and the drop figures below hold only with it.
At the plan's first sites, 28 a net on a 100 um pitch (VDD at x = 25, 125,
225 and 325 um, VSS 50 um east of each, rows from 45 to 645 um) with 16 um
pads, release 1.1's top alone reads 2.37% on VDD and 2.04% on VSS, over its
1.5% (``signoff run --only ir`` on ``signoff/lzd_top_planned_bumps.toml``,
which gives 1.09% and 1.07% with ``-D bumps=bumps``).

.. include:: integration_figures.rst
   :start-after: .. begin supplies
   :end-before: .. end supplies

The static drop limit of 2.5% per rail is shared between the levels, since
their drops add: 1.0% inside a lane, measured from its M6 pins, and 1.5% at
the top, from the bumps to the lanes' pins and the top's own cells.
Sign-off judges the drop at TT (0.70 V) with ideal supplies at the bumps, so
the drop in the processor's bump and package network comes on top.

.. include:: integration_figures.rst
   :start-after: .. begin drop
   :end-before: .. end drop

The workload power is that of the top bench's ``workload`` test, four
streams at 64 bytes a cycle, at TT. At the top each lane counts with its
own run's power. Macro power rests on the macros' Liberty views and on the
specification's estimates (1.5 mW per ``fakeram_256x64`` and 1.0 mW per
register file at 1 GHz), so these figures are estimates.

.. include:: integration_figures.rst
   :start-after: .. begin power
   :end-before: .. end power


Macros and derates
==================

The engine holds 144 macros: 32 ``fakeram_256x64`` history banks in each
lane and 8 ``fakeregfile_128x64`` and 8 ``fakeregfile_64x64`` at the top.
They have a typical Liberty view only, so every corner times them with
that view and a derate of 10% early and late (0.90 and 1.10 on cell
delay), twice the 5% OCV derate of the cells and nets. Each level's SDC
sets the derate on its own macros' library cells. The top's hand-off SDCs
also set it on the lanes' banks, in a guarded form that sets nothing where
the lanes are timing views. A flat run with the netlists must keep all of
them, and ``make check-flat-top`` fails on a macro timed without its
derate. Every port of both levels is
registered, so no arc of the engine's timing views passes through a macro.
Every figure that rests on a macro path is an estimate until the memory
release gives corner views.

.. include:: integration_figures.rst
   :start-after: .. begin slack
   :end-before: .. end slack


Layers
======

The engine routes on M1 to M7 and uses M8 and M9 for its power mesh only.
Its abstract blocks M1 to M9 over the whole outline, so integration routes
nothing across the engine and reaches it only at its pins and at the bump
pads on M9. Around the engine every layer is free. The fetch unit's wires
come in on M4 and M6 on the west edge, the write-back unit's on M4 and M6
on the east edge, and the north edge's wires on M5. Inside the engine, each
lane blocks M1 to M6 and the top crosses the lanes on M7 and its mesh.


Open items
==========

Both levels of release 1.3 end in SIGNOFF PASS in the recording runs of
record 25. ``signoff/pending`` holds four rows, all of them the project's
own checks and three of them misses of earlier releases only, and the
README lists further open items. These are the ones integration should
know about.

.. list-table:: Open items
   :header-rows: 1
   :widths: 40 60

   * - Item
     - What it means for integration
   * - ``lane-floorplan-check`` (pending): the lane's utilization at
       floorplan is 56.5% against the specification's 53%.
     - None. The outline is the one fixed at RTL freeze, and the lane routes
       and signs off.
   * - Tokens that meet a bank conflict take up to 11 cycles (724 tokens in
       the ``latency`` run).
     - Latency only. The plan allows this stall.
   * - ``TOKENS_PER_CYCLE`` is 2, not the planned 3 (run 04).
     - Streams of short tokens run at 1.60 tokens and 8.00 bytes a cycle per
       lane (lane ``tokens``, record 25).
   * - A thin hold margin at the top: +7.7 ps at FF on a scan link of the
       packer (record 25). Setup at SS has +31.7 ps.
     - The port budgets above are met, with little margin inside.
   * - Mutant survivors in sign-off's counts: three in the lane's draw and
       four in the top's. Six are answered by an RTL assertion or a formal
       proof that sign-off's count leaves out (record 15), and the lane's
       third, ECO 3's ``emit_last`` of a cut preamble, changes nothing that
       a port shows (record 25).
     - None is visible at the ports under legal input.
   * - The routed engine holds 234,771 cells against an estimate of
       120,000, most of the excess hold buffers and repair buffers.
     - None beyond area and leakage.
   * - A stream of a format that no lane is set to, or a fetch unit that
       breaks the binding rule, can stop the engine.
     - Stated in the interface, not prevented. See Fetch unit.
   * - The lane reads ``in_count`` on every word.
     - None: the top always sends 16 on every word before the last.
