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

![Routed top](doc/images/lzd_top_layout.png)

*The routed top, 400 x 691 um: the four lanes in one column, input FIFOs
and dispatcher in the west strip, output FIFOs and packer in the east strip,
ring, resets and relays in the north strip, and no wire across the channels
(the clean rebuild of record 20, commit 6478f7b). Releases 1.1 and 1.2 keep
this placement and routing; release 1.2 adds the dispatcher's and packer's
patch cells (`doc/images/lzd_top_eco2_patch.png`). Release 1.2's lane is in
`doc/images/lzd_lane_eco2_layout.png`.*

**Release 1.2.** Release 1.2 makes one functional change to release 1.1,
ECO 2 (`eco/eco2/README.rst`). It mends eight defects that release 1.1
showed at the lane's and the engine's ports. A stream two behind an error
stream was dropped without any sign, one corrupt Snappy literal hung a
lane, a fetch unit that follows the binding rule could stop the engine for
good, four literal streams ran at 36 bytes a cycle, and match tokens behind
a long or cut literal-length field, behind an error stream or behind a
16-byte Snappy literal left later than their bounds. The lane is laid out again by its own flow
inside release 1.1's floorplan, with every pin where 1.1 has it, and the
top is patched on its released routed database. Both ECO 2 levels ended in
SIGNOFF PASS in whole recording runs (record 24). The first token behind
some error streams still takes 10 or 11 cycles, and the lane's utilization
at floorplan stays above its band; both are listed under Closed and open.

## Release 1.2

| Item | State |
| --- | --- |
| Release commit | e7d125b, where the ECO 2 top was built and signed off; the lane was signed off at ac47813, whose lane flow and sources e7d125b keeps, and the commits after e7d125b change records and documents only |
| Change from release 1.1 | the RTL patches `eco/eco2/lane_rtl.patch` (parser, segmenter) and `eco/eco2/top_rtl.patch` (dispatcher, packer, one assertion), with test patches and cases for each defect |
| Sign-off, both ECO 2 levels with `--record` | `make signoff SIGNOFF_CORES=12 SIGNOFF_LANE_CORES=6` at ac47813 built the ECO 2 levels from the released layouts, rebuilt from an empty build folder before it, and signed off `lzd_lane_eco2`: SIGNOFF PASS, 29 passed. Its top run failed equivalence on `u_dispatch.in_lane_space[3]`; after the patch's mend at e7d125b, `make layout-top-eco2` redid the top's stages and `signoff run -j 12 signoff/lzd_top_eco2.toml -D lane=build/lzd_lane_eco2 --record`, the command that `make signoff` runs for the top, gave SIGNOFF PASS, 30 passed, in 49 minutes (record 24) |
| Release bars (`--release`) | `signoff run -j 6 signoff/lzd_lane_eco2.toml --release` on the same build at df234bc: SIGNOFF PASS, 30 passed, the record check finding all 20 of its items as recorded (record 24); not run on the top |
| Hand-off views and manifest (`make handoff`) | release 1.2, manifest naming e7d125b and the ECO 2 levels' reports; the read-back passed 113 of 113 checks and caught all six seeded faults (record 24) |
| Own checks (`make own-checks-eco2`) | 10 of 11 after the sign-off runs: scan shift, four-state, SLVT, IR sum, flat timing, chain latency (9 cycles) and the flush-branch proof pass; `check-drop-latency-eco2` fails as listed (the D1 streams at 9 and 10 cycles, and `drop_token` at 10 until the bench stops at its 20th failure) |
| CI (`.ci/run`) | passed in clean clones with an empty build folder of cfc64e1 (18 passed, 0 failed, 15.8 minutes) and of df234bc (18 passed, 0 failed, 15.5 minutes, beside the lane's release run) (record 24) |
| Targets met | every row of the table below but those marked open |
| Targets open | match latency of the first token behind some error streams (10 or 11 cycles against 9); lane utilization at floorplan (56.1% against 53%); static drop at the plan's bump sites (met only with the assumed 50 um bump array) |

## Targets and results

Every figure below comes from the sign-off runs of record 24 on the release
1.2 levels (the lane's at ac47813, the top's at e7d125b), unless the row
names another run.
The SRAM and register-file macros have typical timing views only, so paths
through them are estimates with a 10% derate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lane setup at SS, 5% OCV | slack >= 0 at 1.0 ns | +34.3 ps at SS (+137.4 at TT, +194.6 at FF) | 24, sign-off |
| Lane hold at SS and FF | slack >= 0 | +56.7 ps at SS, +19.5 ps at FF | 24, sign-off |
| Top setup at SS, 5% OCV | slack >= 0 at 1.0 ns | +2.4 ps at SS (+194.1 at TT, +265.4 at FF), where release 1.1 had +31.7; the worst path runs from `u_lane0/in_ready` to the patched `u_dispatch.in_lane_space[0]`; lanes timed by their hand-off views | 24, sign-off |
| Top hold at SS and FF | slack >= 0 | +27.8 ps at SS, +7.7 ps at FF | 24, sign-off |
| Flat timing across both levels | slack >= 0 | +4 ps setup at SS, +8 ps hold at FF, within 2 ps of the top's own report, on the hand-off SPEF of both ECO 2 levels and with the lanes' history banks at their 10% derate | 24, `make own-checks-eco2` |
| West, east, ring port budgets | 400 ps, 450 ps, 5 ns outside | in the SDC of both modes, as released; the sign-off's SDC check passed 20 of 20 items at the lane and 21 of 21 at the top | 24, sign-off |
| Port register skew | 5% of the period or 30 ps | lane 5.0 ps at SS, top 20.5 ps at SS | 24, sign-off |
| Match latency, lane input to output | 9 cycles or fewer, without contention | 9 over 6,641 tokens without contention in the `latency` run, which now also holds the literal-field and Snappy-pair cases; 8 and 9 for the 46 first tokens behind an error stream (`drop_next`); 11 for 724 tokens marked for a bank conflict; 9 or 10 in the D1 streams and up to 11 in the `drop_token` population (open) | 24, lane bench, `make check-drop-latency-eco2` |
| Lane throughput, literal runs | 16 bytes a cycle | 16.0, and 16.00 on a 64 KB run behind a 257-byte length field | 24, lane bench `workload`, `latency` |
| Lane throughput, long bank-disjoint copies | 16 bytes a cycle | 16.0 (offsets 1 to 65,535) | 24, lane bench `workload`, `offsets` |
| Tokens parsed per cycle | planned 3, accepted 2 to 4 | `TOKENS_PER_CYCLE` = 2 (run 04); 1.60 tokens and 8.00 bytes a cycle on a run of short tokens | 24, lane bench `tokens` |
| Engine throughput, four streams | 64 bytes a cycle | 64.0 in the workload, and 64.00 over four literal runs at twelve alignments (`literal_rate`) | 24, top bench `workload`, `rule_broken,literal_rate` |
| Scoreboard hit and stall decision | one cycle | assertion in `lzd_scoreboard`, which holds in every bench run | 24, sign-off bench |
| SLVT share | at most 32% at each level | lane 7.42% of standard cells (3,048 of 41,058); top 7.66% (4,801 of 62,691) | 24, `make own-checks-eco2` |
| Static IR drop, per rail | 2.5% in all (1.0% lane, 1.5% top) | lane 0.74% on VDD and 0.62% on VSS, top 1.09% and 1.07%; summed 1.83% on VDD and 1.69% on VSS. These assume 52 bump sites a net on a 50 um pitch with 24 um pads, which the processor must confirm. At the plan's 28 sites a net on a 100 um pitch with 16 um pads, release 1.1's top reads 2.37% on VDD and 2.04% on VSS (open) | 24, sign-off, `make own-checks-eco2`; the plan's sites: `signoff run --only ir` on `signoff/lzd_top_planned_bumps.toml`, 8687066 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over at every corner and mode; worst slew 0.256 ns in the lane and 0.119 ns at the top, at SS, against 0.32 ns | 24, sign-off |
| Clock slew at the pins | 60 ps at TT | 39.7 ps in the lane, 33.0 ps at the top | 24, sign-off |
| Lane starting utilization | 53% | 56.1% at floorplan, outside the check's band of 50% to 56% (open); release 1.2's lane takes the same floorplan | 24, CI, `make lane-floorplan-check` |
| Outlines | lane at most 49,100 um2, top at most 277,000 um2 | lane 49,064 um2 (312.2 x 157.1 um), top 276,726 um2 (400.4 x 691.2 um), both as released and kept by the frozen checks | 24, sign-off goals and frozen check |
| Channels between lanes | 12 um at most, plain | 10.092 um, no cell and no signal wire across; the top's placement and routing are release 1.0's but for the patch's cells in the strips | 13 |
| No netlist instantiates `fakeram_256x128` | none | none | 24, `make check-kit` in CI |
| Cells | lane about 26,000, top about 16,000 (limits allow twice) | lane 33,711 synthesized and 41,058 placed; top 28,489 synthesized and 62,691 placed; engine 226,923 placed | 24, sign-off size and placement |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | lane 28 of 30 and 20 of 20; top 27 of 30 and 19 of 20 | 24, sign-off |
| Workload power, typical | none | lane 154.86 mW, top 734.5 mW | 24, sign-off |

## Latency and throughput beside the pre-release plan

Each measured figure comes from a bench run inside the whole sign-off of
record 24. The plan's figure is the one it gave before the 256x128 macro
was withdrawn (doc/plan.rst, Latency and throughput against the plan).

| Figure | Pre-release plan | Measured | Bench run |
| --- | --- | --- | --- |
| Match latency, worst over tokens without contention | 9 cycles at most (8 planned) | 9 (6,641 tokens, lone and with later tokens in their input word) | lane `latency` |
| Match latency of tokens marked for a bank conflict | no figure (the read waits) | 11 (724 tokens) | lane `latency` |
| Lane throughput inside literal runs | 16 bytes a cycle | 16.0 | lane `workload` |
| Lane throughput inside long bank-disjoint copies | 16 bytes a cycle | 16.0 | lane `workload`, `offsets` |
| Engine throughput, four streams | 64 bytes a cycle | 64.0, and 64.00 over four literal runs at every alignment tried | top `workload`, `literal_rate` |
| Short-token rate | 3 tokens a cycle (`TOKENS_PER_CYCLE` = 3) | 1.60 tokens and 8.00 bytes a cycle, with `TOKENS_PER_CYCLE` = 2 | lane `tokens` |
| Engine rate on short tokens in all four lanes | no figure | 25.30 bytes a cycle and 25.30 a beat with input as fast as allowed; 22.46 and 23.66 with the fetch unit idle in 70% of cycles (release 1.1: 25.25, 22.22 and 23.68) | top `mixed`, `short_tokens` |

## Closed and open

Closed at this commit:
- The defects of release 1.1 that ECO 2 mends, each at its cause and each with a test that
  fails on release 1.1 and passes on release 1.2 (record 24,
  `eco/eco2/README.rst`): no stream behind an error stream is dropped (a
  two-bit stream count), a Snappy literal of 2^32 bytes ends in error with
  its literals, a first beat bound under the binding rule never waits and
  its binding shows at t+2, four literal streams hold 64 bytes a cycle at
  every alignment tried, the LZ4 literal-length field is taken at up to 16
  bytes a cycle, `warm` no longer stays set into later streams and the drop
  starts a cycle sooner (the 46 tokens of `drop_next` meet 9 cycles), a
  16-byte Snappy literal and its copy meet 9, and `relay_caught_up` holds
  on legal input. The 2^32-byte Snappy literal and the long LZ4
  literal-length fields are also run at the engine's ports (`make
  check-lane-cases-eco2`: pass on release 1.2, 5 bench errors and a hang
  on release 1.1's sources).
- The interface's corrected statements and closed gaps (Output beats, Errors, Latency and
  throughput, Lane binding, Resets, Clock-domain crossings, Lane ports) and
  the lane-state timing after the dispatcher's change (t+5 or u+6).
- The floorplan check takes the listed utilization miss as a known item and
  fails on any other floorplan or scan miss, with six new seeded faults;
  every failed CI step fails CI.
- Flat timing and the top's hand-off SDC derate the lanes' history banks by
  10%, and the flat check fails on a macro timed without its derate.
- The flops that ECO 1 and ECO 2 add to the lane (`warm`, the stream counts,
  `literal_carry`) are on its scan chains, since the lane's own flow swaps
  and stitches every flop of release 1.2's netlist.
- The chained-token match latency (C4, L1) stays closed: 9 cycles over the
  chain-latency streams on release 1.2's lane (`make
  check-chain-latency-eco2`).
- The output assembler's flush branch (`emit_flush`) is proved unreachable
  on release 1.2's lane by k-induction (`make check-emit-flush-eco2`, three
  faulty tasks and a cover task). The branch stays in the RTL and coverage
  lists it.
- Specification (`doc/plan.rst`, `doc/interface.rst`) and the review tables
  (`doc/design_review.rst`): R1 to R12, S1 to S6, C1 to C8, L1 to L6 and
  E1 to E20, each tied to a test or a run. R12 enters the bump map's change
  from the plan.
- Reference model with its own tests (`model/`), and both testbenches,
  twelve runs each within sign-off's limit, passing in the simulator and
  under sign-off. ECO 2's cases ride on existing runs.
- Full RTL of both levels, with `TOKENS_PER_CYCLE` = 2 (run 04), frozen at
  88bd598 and changed up to release 1.0 as its records give. Releases 1.1
  and 1.2 add patches (`eco/eco1/`, `eco/eco2/`), applied to copies under
  `build/`, while `rtl/`, `tb/` and `constraints/` stay as released.
- Constraints for `func` and `shift` at both levels; every layout stage of
  both levels, ECO 1's patch of the routed lane, and ECO 2's lane flow inside
  the released floorplan and patch of the routed top, each stage redone only
  when the content of its inputs changes.
- Whole recording sign-off runs of both release 1.2 levels, SIGNOFF PASS at
  the lane and SIGNOFF PASS at the top (record 24). Releases 1.0 and
  1.1 stay buildable and signed off as record 23 gives (`make signoff
  SIGNOFF_RELEASES="1.0 1.1"`).
- The project's own checks of release 1.2 (`make own-checks-eco2`):
  scan shift through the lane's 4 chains and the top's 32, both four-state
  checks on the patched RTL, the SLVT share of both levels, the IR sum, flat
  timing, the chain-latency check at 9 cycles and the flush-branch proof
  passed; the drop-latency check failed as listed, 10 of 11 (record 24).
  The lane-cases check at the engine's ports, added to the list after that
  run, passed on its own.
- Hand-off: `make handoff` writes release 1.2 by default, and 1.0 or 1.1
  with `HANDOFF_RELEASE`, from one set of rules, with a manifest that names
  the release, its commit and its levels' sign-off reports. `make
  handoff-read-back` runs its checks and fails on each of six seeded
  faults. On release 1.2's views: 113 of 113 checks, six of six faults caught (record 24).
- Integration notes (`doc/integration.rst`), their measured tables written
  by `make integration-figures` from record 24's build of release 1.2.
- CI (`make ci`) runs release 1.2's function checks at both levels, the
  four-state checks on its sources, release 1.0's lane flow through
  placement with its floorplan check, ECO 2's lane flow through placement
  with its equivalence proof, the early constraint checks, the chain-latency
  check and the flush-branch proof.

Open:
- The first match token of a stream right behind an error stream whose
  failing copy has bytes after it in that stream's last input word still
  waits while the parser passes the rest of that word, when the token
  reaches into its second input word. Behind a literal-free copy at offset
  0 it takes 10 cycles (9 within one word); behind an offset above the
  window or before the stream's first byte, 9 or 10 within one word and 10
  or 11 reaching the second word, against 9 (D1). Draining
  the window in the cycle of the judgement gave 9 in a trial but loads the
  parser-to-window loop. `make check-drop-latency-eco2` runs the D1 streams
  (9 and 10) and the `drop_token` population (up to 11) and fails, listed
  in `signoff/pending`. Releases 1.0 and 1.1 keep their larger figures
  (`check-drop-latency-eco1`, listed).
- The static drop figures assume 52 bump sites a net on a 50 um pitch with
  24 um pads. The specification gives no bump density, so the processor
  must confirm it. At the plan's 28 sites a net on a 100 um pitch with 16 um
  pads the top reads 2.37% on VDD and 2.04% on VSS, against its 1.5%
  (design review R12).
- The lane's utilization at floorplan is 56.1%, outside the floorplan
  check's band around the specification's 53%, because the parser's
  whole-length lookups added about 1,100 cells inside the outline fixed at
  RTL freeze. Listed in `signoff/pending` under `lane-floorplan-check`; the
  check prints it with its reason and passes, and fails on any other miss.
- Release 1.0's lane keeps its chained-token miss (`make
  check-chain-latency`, listed).
- A lone token whose copy meets a bank conflict with the history writes of
  its own literals takes up to 11 cycles (L2). The contention definition
  counts every bank conflict, so `match_latency_conflict_cycles` (11) has
  no bound.
- `TOKENS_PER_CYCLE` is 2, not the planned 3: at 3 synthesis missed 1.0 ns
  by 8 ps and at 4 by 130 ps (run 04).
- ECO 2's lane is not a cell-level patch of release 1.1's routed lane: that
  patch copied the window's byte shifter and could not be placed or routed
  (record 24). Its frozen check holds ports, pins, pin order and outline,
  while its cells, clock tree and routing are new. The top's new register
  `u_dispatch.space_phase` is on no scan chain.
- The `literal_rate` test catches the packer half of the four-stream mend
  at two of its twelve alignments only. The carry of a 2^32-byte Snappy
  literal matters only at its 2^32nd byte, so no run reaches it and a
  mutant of it survives.
- The release bars (`--release`) ran on the ECO 2 lane alone, not on the
  ECO 2 top, and the hand-off and read-back were made once.
- Mutant survivors in sign-off's counts: the lane's draw keeps the spare
  entry's flush flag and the push-data select, as released; the top's draw keeps release 1.1's four: lane mutants 2, 4 and 10 and the assembler's byte-10 select (93). Record 15 gives their tests and proof on release 1.0's RTL; they were not applied again by hand on release 1.2.
- Hold at the top is thin: +7.7 ps at FF, as in releases 1.0 and 1.1, on a scan link between two rows of the packer. Setup at the top is thin too: +2.4 ps at SS on the patched space bit of lane 0, whose path starts at the lane's `in_ready` pin.
- The routed engine holds 226,923 cells against the estimate of 120,000, most of the excess hold buffers on scan links, FIFO macro pins
  and ports and buffers on the strips' long wires (doc/plan.rst, Size as
  built). The synthesized netlists are within the limits.
- A stream of a format that no lane is set to waits at the head and blocks
  the port, and a fetch unit that breaks the binding rule can stop the
  engine for good; both are stated in the interface, not prevented.
- The lane reads `in_count` on every word, so the interface requires 16 on
  every word before the last; the top always sends that.
- The top's picture is from the build of record 20; release 1.2 adds the
  patch's cells in its west and east strips.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It first makes the patched sources, then runs the lock, design, bench,
mutant and coverage checks of the sign-off command on both release 1.2
levels, the four-state checks on release 1.2's sources and their seeded
faults, release 1.0's lane flow through placement with its equivalence
proof and floorplan check (and the check's seeded faults), the early
constraint checks of both levels (the top synthesized with the lane as a
box), the withdrawn-SRAM check, the model's tests, and release 1.2's lane
flow through placement with its equivalence proof, chain-latency check and
flush-branch proof. That lane's floorplan takes its pins from release 1.1's
routed lane, so CI also routes release 1.0's lane and patches it as ECO 1
does. The top's function checks, the longest step, run beside the others on
7 cores while the others take 8. Every failed step fails CI. `.ci/run` in a
clean clone of df234bc passed 18 steps in 15.5 minutes (record 24).

    make signoff SIGNOFF_CORES=12 SIGNOFF_LANE_CORES=6

rebuilds release 1.2's levels from a clean checkout to GDS with their views,
runs the whole sign-off of each with `--record` (which writes
`runs/signoff.csv`) and then release 1.2's own checks. Its lane is laid out
inside release 1.1's floorplan and its top patched on release 1.0's routed
top, so those layouts are built first. A top's whole sign-off takes up to
about 34 GB and a lane's about 3.3 GB a core, so no two tops run at once.
`SIGNOFF_RELEASES="1.0 1.1 1.2"` signs off all three releases, one after
the other, with the lanes of a release before its top. In record 24 on 15
cores the layouts of all three releases took 16 for releases 1.0 and 1.1 and 13 more for release 1.2 minutes from an
empty build folder, the ECO 2 lane's sign-off 24 and the top's 49.
After a recording run, commit `runs/signoff.csv`, then

    make release

runs the whole sign-off of both release 1.2 levels again with `--release`,
which compares every recorded figure with the committed `runs/signoff.csv`,
builds and reads back the hand-off of release 1.2, and runs its own checks.
`make release RELEASE_LEVELS=1.0` or `1.1` does the same for an earlier
release.

`make handoff` collects the hand-off views of release 1.2 under
`build/handoff/` with a manifest, and `make handoff HANDOFF_RELEASE=1.0` or
`1.1` those of an earlier release. `make handoff-read-back` reads them back
in OpenROAD and KLayout, with the same `HANDOFF_RELEASE`. The integration
notes are in `doc/integration.rst`, and the ECOs' own notes and make targets
in `eco/eco1/README.rst` and `eco/eco2/README.rst`.

The project needs the `signoff` command (sign-off), the four tools listed in
`tools/README.rst` (synthesis, layout, simulation, equivalence), OpenROAD and
KLayout for pictures, the GDS merge, the hand-off SPEF and the read-back,
Verilator, SymbiYosys for three proofs, `patch` for the ECOs' sources, and
Python 3 with pytest, lz4 and python-snappy (`.ci/run` installs the Python
packages). `build/` holds every result and is never committed.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of release 1.0, locked: `common/` wrappers, `lane/` the partition, `top/` the top |
| `tb/` | Testbenches, macro models, scan and four-state benches, two formal proofs, locked |
| `eco/` | The ECOs of releases 1.1 (`eco1/`) and 1.2 (`eco2/`): RTL and test patches, changed registers and notes |
| `designs/` | Design files of the lane and of the ECO levels, which the sign-off configurations name (the top's is `design.json`) |
| `model/` | Reference decoder, stream builders, case generators and their tests |
| `tests/` | Generated cases (`cases/`) and the own checks' bad inputs (`own/`) |
| `constraints/` | SDC by level and mode, locked |
| `flow/` | Kit set-up, the layout stages of both levels and the ECO stages |
| `tools/` | Everything that names the tools, with their versions |
| `signoff/` | Sign-off configurations of all three releases, locked limits and the pending list |
| `scripts/` | The project's own checks, hand-off manifest and read-back |
| `doc/` | Plan, interface, integration notes, review tables |
| `runs/` | Run table and records |

## Release 1.1

Release 1.1 is commit 3027223 (record 23). It changes release 1.0's lane by
ECO 1 (`eco/eco1/`), which flags the first copy after an idle cycle so that
a match token whose first match bytes share an output word with later
tokens leaves within 9 cycles. Its top is release 1.0's netlist and routed
database with the ECO 1 lane merged in.

| Item | State |
| --- | --- |
| `make -j 2 signoff`, fresh clone, empty build folder | SIGNOFF PASS at all four levels of releases 1.0 and 1.1, the ECO levels under the release bars (record 23) |
| Hand-off read-back | 113 of 113 checks, and all six seeded faults caught (record 23) |
| Lane | setup +27.7 ps at SS, hold +22.3 ps at FF, 40,422 routed cells, mutants 28 of 30 and 20 of 20 |
| Top | setup +31.7 ps at SS, hold +7.7 ps at FF, 62,674 routed cells, mutants 27 of 30 and 19 of 20 |
| IR drop summed | 1.75% on VDD, 1.65% on VSS |
| Targets open | the drop-latency miss (10 or 11 cycles); lane utilization at floorplan; and the defects that release 1.2 mends |

## Release 1.0

Release 1.0 is commit b6ea46d (record 22). Its `rtl/`, `tb/` and
`constraints/` are the locked folders of this repository.

| Item | State |
| --- | --- |
| `make signoff`, fresh clone, empty build folder | both levels SIGNOFF PASS at f58d443, figures recorded (record 22); again at 3027223 beside release 1.1's levels, with the recorded figures unchanged (record 23) |
| `signoff run --release`, both levels | both SIGNOFF PASS at b6ea46d, every recorded figure within its bar of the record (record 22) |
| Hand-off read-back | 108 of 108 checks at b6ea46d (record 22); 113 of 113 with release 1.1's checks |
| Lane | setup +28.2 ps at SS, hold +22.3 ps at FF, 40,415 routed cells, mutants 28 of 30 and 20 of 20 |
| Top | setup +31.7 ps at SS, hold +7.7 ps at FF, 62,674 routed cells, mutants 27 of 30 and 19 of 20 |
| IR drop summed | 1.75% on VDD, 1.65% on VSS |
| Targets open | the chained-token latency (11 cycles), fixed in release 1.1; the drop-latency miss; lane utilization at floorplan |
