# Orangutan-LZD

Orangutan-LZD is a four-lane LZ4 block and Snappy raw decompression engine for
the offload accelerator of a server processor, implemented on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C). Compressed 64-byte beats arrive from the fetch unit on the
west edge. A dispatcher binds each stream to one of four lanes, each lane
rebuilds its stream from a 64 KB history held in 32 SRAM banks, and a packer
returns stream-tagged 64-byte beats to the write-back unit on the east edge.
Configuration, status and counters sit on a daisy-chained register ring with a
100 MHz clock of its own.

The engine is built in two levels: the lane partition `lzd_lane`, hardened once
and placed four times, and the top `lzd_top`, which holds the lanes, their
FIFOs, the dispatcher, the packer and the ring endpoint. There are 144 SRAM
macros in all: 128 `fakeram_256x64` history banks and 16 FIFO register files.

![Routed lane](doc/images/lzd_lane_layout.png)

*The routed lane, 312 x 157 um: history banks in two rows of facing pairs
along the north and south edges, logic in the center band, data in on the
west and out on the east (lane layout of commit cfdfd6b, run 05).*

**The design is not signed off.** The lane's whole sign-off run ends in
SIGNOFF PASS (run 09). The top's latest whole run (run 12) ends in SIGNOFF
OPEN: 28 checks pass, timing, DRC, LVS, gate-level simulation and the static
drop budget among them, and the one miss, the slew on nets that cross the
lane column, stands in the pending list.
What remains open is listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`):
the lane's from the layout of commit cfdfd6b on the RTL of commit 54a825d
(run 09), the top's from the layout of commit 003a5bd (runs 11 and 12).
The SRAM and register-file macros have typical timing views only, so paths
through them are estimates with a 10% derate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lane setup at SS, 5% OCV | slack >= 0 at 1.0 ns | +42.0 ps at SS (+149.5 TT, +205.8 FF) | 09, sign-off |
| Lane hold at SS and FF | slack >= 0 | +51.6 ps SS, +19.1 ps FF | 09, sign-off |
| Top setup at SS, 5% OCV | slack >= 0 at 1.0 ns | +56.9 ps at SS (+191.9 TT, +265.8 FF); lanes timed by their views | 11, 12, sign-off |
| Top hold at SS and FF | slack >= 0 | +35.1 ps SS, +5.0 ps FF | 11, 12, sign-off |
| Flat timing across both levels | slack >= 0 | +38 ps setup at SS, +7 ps hold at FF, within 19 ps of the top's own report (`make check-flat-top`) | 11 |
| West, east, ring port budgets | 400 ps, 450 ps, 5 ns outside | in the SDC of both modes; sign-off's sdc check passes at both levels | 09, 11, sign-off |
| Match latency, lane input to output | 9 cycles or fewer | 9 (8 for the review's R1 cases); lone far copies after a flush measured 10 to 12 in scratch runs, see Open | lane bench, `latency` |
| Lane throughput, literal runs | 16 bytes a cycle | 16.0 | lane bench, `workload` |
| Lane throughput, long bank-disjoint copies | 16 bytes a cycle | 16.0 | lane bench, `workload`, `offsets` |
| Engine throughput, four streams | 64 bytes a cycle | 64.0 | top bench, `workload` |
| Scoreboard hit and stall decision | one cycle | assertion in `lzd_scoreboard`, which holds in every bench run on the RTL under sign-off | 09, 11 |
| SLVT share | at most 32% at each level | lane 3.4%, top 7.2% of standard cells (`make check-slvt-lane`, `check-slvt-top`) | 09, 11 |
| Static IR drop, per rail | 2.5% in all (1.0% lane, 1.5% top) | lane 0.71%; top 1.21% VDD, 1.08% VSS (sum with the lane 1.92%) | 09, 12 |
| Slew at the top | 0.32 ns | 17 pins over at SS, worst 0.4431 ns, on nets that cross the lane column; a miss | 11, sign-off |
| Lane starting utilization | 53% | 54.1% at floorplan, 58% routed | 01, 05 |
| Channels between lanes | 12 um at most | 10.092 um | 06 |
| No netlist instantiates `fakeram_256x128` | none | none (`make check-kit`) | CI |
| Cells | lane about 26,000, top about 16,000 (limits allow twice) | synthesis: lane 30,541, top 28,001 | 09, 11 |

## Closed and open

Closed at this commit:
- Specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`) with every finding R1 to R11 tied to a run.
- Reference model with its own tests (`model/`), and both testbenches, twelve
  runs each, passing in the simulator and under sign-off with the figures
  above.
- Full RTL of both levels, with `TOKENS_PER_CYCLE` = 2 (run 04), frozen at
  88bd598; the one change since, at 54a825d, makes the assertions wait for
  the first real reset and leaves both netlists byte-identical (record 09).
- Constraints for `func` and `shift` at both levels; synthesis, scan swap and
  stitching, floorplan, power grid, placement, clock tree, routing, ECO and
  finishing stages for both levels, each stage redone only when the content
  of its inputs changes.
- Both levels routed with no router violation, their GDS (the top's with the
  lanes merged in) and their hand-off views: `make handoff` collects GDS,
  LEF, Liberty per corner, netlist, SPEF and SDC of both levels.
- The lane's whole sign-off run (run 09, SIGNOFF PASS, recorded).
- The top's gate-level simulation from every start (runs 10 and 11).
- The top's power grid: filled M8 and M9 fed at 104 bump pads on a 50 um
  array, the lane's supply pins described in pieces, and the FIFO macros'
  own straps (records 08 and 10).
- The project's own checks (`scripts/checks.mk`), all passing on the builds
  of runs 09 and 11: scan shift through every chain (top 32 chains of 671 to
  1,162 flops), four-state reset check, SLVT share, IR sum (VDD 1.92%, VSS
  1.66%), flat timing, and the floorplan checks with their seeded faults.
- CI (`make ci`): 12 of 12 steps passed in 16 minutes on a clean clone of
  commit eb7c1d9.

Open:
- The top's slew check (`lzd_top:electrical:slew/*` in `signoff/pending`):
  17 repeater inputs at the far end of nets between the dispatcher and the
  packer reach up to 0.4431 ns against 0.32 ns. They run 310 to 340 um
  unbuffered through the middle channel, since the channels hold no rows,
  and sign-off's extraction keeps each straight run as one resistor with
  most of its coupling at the far end, which reads 1.4 to 1.9 times the
  router's slew. Spacing rules, M6-only routing and detours through the
  north strip failed; repeaters in the channels worked but break the plain
  channels of the specification (record 10). A fix needs the stream numbers
  and replies to reach the east strip without such a run, an RTL and
  floorplan change.
- The top is not signed off: run 12 ends in SIGNOFF OPEN on the slew above
  (run 11, on the same layout, also failed its ir check on the stale
  `lzd_top:ir` pending row, which run 12 no longer has).
- Hold at FF at the top is +5.0 ps (FIFO write address into the macro),
  inside the limit but with little margin.
- `TOKENS_PER_CYCLE` is 2, not the planned 3: at 3 synthesis misses 1.0 ns
  by 8 ps and at 4 by 130 ps (run 04). No bench run measures the short-token
  rate, which scratch runs put near 7.5 bytes a cycle at 2. The token chaining
  has had no review of its own.
- Lone far copies (offset above 96, 27 or more literals in the token) after
  an input pause measured 10 to 12 cycles of match latency in 284 of 4,272
  scratch runs, when the previous flush had left the output words off a
  bank-word boundary (record 09). The bench measures the interface's stated
  cases, which stay at 8 and 9; whether the 9-cycle bound must hold for every
  far copy is not settled.
- Mutant survivors: two in the lane's draw and four in the top's, none of
  them visible at the ports under legal input (records 09 and 10), so no
  test was added. Their equivalence proofs ran out of time.
- The top's mutants take about 21 minutes, so CI runs only the lane's; the
  top's pass in its whole sign-off run.
- The routed top holds about 64,400 cells against the estimate of 16,000,
  most of them hold buffers on scan-shift inputs and FIFO macro pins; the
  synthesized netlist (28,001) is within the limit.
- The lane reads `in_count` on every word, so the interface requires 16 on
  every word before the last; the top always sends that.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench and lane mutant checks of the sign-off command
on both levels, the lane's flow through placement with its equivalence proof
and floorplan check (and the check's seeded faults), the early constraint
checks of both levels (the top synthesized with the lane as a box), the
withdrawn-SRAM check and the model's tests, in about 16 minutes.
`make signoff` rebuilds both levels from a clean checkout to GDS with their
views, runs the whole sign-off of each and then the project's own checks; it
takes about two and a half hours, most of it in the top's sign-off run. `make handoff`
collects the hand-off views of both levels under `build/handoff/`.

The project needs the `signoff` command (sign-off), the four tools listed in
`tools/README.rst` (synthesis, layout, simulation, equivalence), OpenROAD and
KLayout for pictures and the GDS merge, Verilator, and Python 3 with pytest,
lz4 and python-snappy (`.ci/run` installs the Python packages). `build/` holds
every result and is never committed.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the partition, `top/` the top |
| `tb/` | Testbenches, macro models, scan and four-state benches |
| `model/` | Reference decoder, stream builders, case generators and their tests |
| `tests/` | Generated cases (`cases/`) and the own checks' bad inputs (`own/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Kit set-up and the layout stages of both levels |
| `tools/` | Everything that names the tools, with their versions |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | The project's own checks |
| `doc/` | Plan, interface, review table |
| `runs/` | Run table and records |
