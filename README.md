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
(the clean rebuild of record 20, commit 6478f7b). Releases 1.1 to 1.3 keep
this placement and routing. Releases 1.2 and 1.3 add the patches' cells in
the strips (`doc/images/lzd_top_eco2_patch.png`,
`doc/images/lzd_top_eco3_patch.png`). Release 1.3's lane is in
`doc/images/lzd_lane_eco3_layout.png`.*

**Release 1.3.** Release 1.3 makes one functional change to release 1.2,
ECO 3 (`eco/eco3/README.rst`). It mends the packer's order under back
pressure, which let one lane take every beat under a periodic `out_ready`,
and three latency misses of the lane: the first token right behind
back-to-back error streams, behind an error stream whose failing copy
has bytes after it, and behind a stream cut inside an element. It also puts ECO 2's
dispatcher register `u_dispatch.space_phase` on a scan chain. The lane is
laid out again by its own flow inside its released floorplan, with every
pin where release 1.2 has it, and the top is patched on release 1.2's
routed database. Both ECO 3 levels ended in SIGNOFF PASS in whole
recording runs (record 25). No match token without contention now takes
more than 9 cycles in any lane run. The lane's utilization at floorplan
stays above its band and is listed under Closed and open.

## Release 1.3

| Item | State |
| --- | --- |
| Release commit | c541b30, where the ECO 3 top was signed off; the lane was signed off at d32155d, whose lane sources and flow c541b30 keeps, and the commits after c541b30 change records, notes, documents and, at 86679cc, two make rules that give the patched tops' SDC files a rule, not any stage's inputs |
| Change from release 1.2 | the RTL patches `eco/eco3/lane_rtl.patch` (parser) and `eco/eco3/top_rtl.patch` (packer), with test patches and cases for each defect, and the top's patch step, which gives every plain register its scan twin in a chain |
| Sign-off, both ECO 3 levels with `--record` | `make signoff-lane-eco3 SIGNOFF_LANE_CORES=6` at d32155d: SIGNOFF PASS, 29 passed, in 20 minutes. `signoff run -j 12 signoff/lzd_top_eco3.toml -D lane=build/lzd_lane_eco3 --record`, the command that `make signoff` runs for the top, at c541b30: SIGNOFF PASS, 30 passed, in 39 minutes. A first top run at 4fbe118 failed the top bench's own premise in `freed_lane` and was stopped; c541b30 gives that test cases that still build its premise (record 25) |
| Release bars (`--release`) | `signoff run -j 6 signoff/lzd_lane_eco3.toml --release` at e874520: SIGNOFF PASS, 30 passed, the record check finding all 20 of its items as recorded; `signoff run -j 12 signoff/lzd_top_eco3.toml -D lane=build/lzd_lane_eco3 --release` at e0f0888: SIGNOFF PASS, 31 passed, all 22 recorded items as recorded (record 25); both on the same build, whose design files equal c541b30's |
| `make signoff`, one command, empty build folder | `make signoff SIGNOFF_CORES=12 SIGNOFF_LANE_CORES=6` in a clean clone of 86679cc: exit status 0 in 86 minutes; both levels SIGNOFF PASS with `--record` (lane 28 passed, top 29 passed, with `lock` not applicable in a clone outside the working copy), setup and hold as above, `runs/signoff.csv` rewritten unchanged, own checks 12 of 12. At 6ef4b32 the same command stopped at the ECO 2 top for want of a make rule, which 86679cc adds (record 26) |
| Own equivalence of the routed netlists | `make equiv-lane-eco3` and `make equiv-top-eco3`: both equivalent to the patched RTL (record 26) |
| Hand-off views and manifest (`make handoff`) | release 1.3, manifest naming e0f0888, whose design files equal c541b30's, and the ECO 3 levels' reports; the read-back passed 113 of 113 checks and caught all six seeded faults (record 25) |
| Own checks (`make own-checks-eco3`) | 12 of 12 after the sign-off runs: scan shift through the lane's 4 chains and the top's 32 (`u_dispatch.space_phase` included), four-state, SLVT, IR sum, flat timing, chain latency, drop latency (9 cycles over the D1 streams and 94 `drop_token` tokens), the flush-branch proof and the lane cases at the engine's ports |
| CI (`.ci/run`) | passed in clean clones with an empty build folder of fc73bb5 (18 passed, 0 failed, in 15.4 minutes, the last of them beside the lane's release run) and of 0adf1cd, whose later commits change records and documents only (18 passed, 0 failed, 15.4 minutes) (record 25); and of 98867a2, after the make rules of 86679cc (18 passed, 0 failed, 14.6 minutes; record 26) |
| Targets met | every row of the table below but those marked open |
| Targets open | lane utilization at floorplan (56.5% against 53%); static drop at the plan's bump sites (met only with the assumed 50 um bump array) |

## Targets and results

Every figure below comes from the sign-off runs of record 25 on the release
1.3 levels (the lane's at d32155d, the top's at c541b30), unless the row
names another run.
The SRAM and register-file macros have typical timing views only, so paths
through them are estimates with a 10% derate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lane setup at SS, 5% OCV | slack >= 0 at 1.0 ns | +39.8 ps at SS (+136.6 at TT, +192.5 at FF) | 25, sign-off |
| Lane hold at SS and FF | slack >= 0 | +41.8 ps at SS, +15.7 ps at FF | 25, sign-off |
| Top setup at SS, 5% OCV | slack >= 0 at 1.0 ns | +31.7 ps at SS (+194.1 at TT, +265.4 at FF), where release 1.2 had +2.4; the worst path runs from the dispatcher's `beat_index` to lane 2's input FIFO; lanes timed by their hand-off views | 25, sign-off |
| Top hold at SS and FF | slack >= 0 | +27.8 ps at SS, +7.7 ps at FF | 25, sign-off |
| Flat timing across both levels | slack >= 0 | +32 ps setup at SS, +8 ps hold at FF, within 1 ps of the top's own report, on the hand-off SPEF of both ECO 3 levels and with the lanes' history banks at their 10% derate | 25, `make own-checks-eco3` |
| West, east, ring port budgets | 400 ps, 450 ps, 5 ns outside | in the SDC of both modes, as released; the sign-off's SDC check passed 20 of 20 items at the lane and 21 of 21 at the top | 25, sign-off |
| Port register skew | 5% of the period or 30 ps | lane 8.3 ps at SS, top 20.5 ps at SS | 25, sign-off |
| Match latency, lane input to output | 9 cycles or fewer, without contention | 9 over 6,998 tokens without contention in the `latency` run, which also holds the 357 first tokens behind chains of error streams (`drop_chain`); 9 over the 128 first tokens behind cut streams (`cut_end`), the 8 of `drop_latency` and the 94 of `drop_token`; 11 for 724 tokens marked for a bank conflict | 25, lane bench |
| Lane throughput, literal runs | 16 bytes a cycle | 16.0, and 16.00 on a 64 KB run behind a 257-byte length field | 25, lane bench `workload`, `latency` |
| Lane throughput, long bank-disjoint copies | 16 bytes a cycle | 16.0 (offsets 1 to 65,535) | 25, lane bench `workload`, `offsets` |
| Tokens parsed per cycle | planned 3, accepted 2 to 4 | `TOKENS_PER_CYCLE` = 2 (run 04); 1.60 tokens and 8.00 bytes a cycle on a run of short tokens | 25, lane bench `tokens` |
| Engine throughput, four streams | 64 bytes a cycle | 64.0 in the workload, and 64.00 over four literal runs at each of 132 alignments (`literal_rate`) | 25, top bench `workload`, `rule_broken,literal_rate` |
| Output beats under back pressure | a lane with a beat waiting waits behind at most three beats of other lanes | at most 3 beats of other lanes ahead of a waiting lane, and no run of four beats without one of the four busy lanes, with `out_ready` high one cycle in four, one in two and at random in 30% to 70% of cycles | 25, top bench `backpressure,round_robin` |
| Scoreboard hit and stall decision | one cycle | assertion in `lzd_scoreboard`, which holds in every bench run | 25, sign-off bench |
| SLVT share | at most 32% at each level | lane 14.00% of standard cells (6,022 of 43,019); top 7.66% (4,801 of 62,695) | 25, `make own-checks-eco3` |
| Static IR drop, per rail | 2.5% in all (1.0% lane, 1.5% top) | lane 0.53% on VDD and 0.53% on VSS, top 1.09% and 1.07%; summed 1.62% on VDD and 1.60% on VSS. These assume 52 bump sites a net on a 50 um pitch with 24 um pads, which the processor must confirm. At the plan's 28 sites a net on a 100 um pitch with 16 um pads, release 1.1's top reads 2.37% on VDD and 2.04% on VSS (open) | 25, sign-off, `make own-checks-eco3`; the plan's sites: `signoff run --only ir` on `signoff/lzd_top_planned_bumps.toml`, 8687066 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over at every corner and mode; worst slew 0.252 ns in the lane and 0.119 ns at the top, at SS, against 0.32 ns | 25, sign-off |
| Clock slew at the pins | 60 ps at TT | 40.1 ps in the lane, 33.0 ps at the top | 25, sign-off |
| Lane starting utilization | 53% | 56.5% at floorplan, outside the check's band of 50% to 56% (open); releases 1.0 to 1.2 read 56.1% in the same floorplan | 25, `scripts/check_floorplan.py` on the ECO 3 lane; CI, `make lane-floorplan-check` |
| Outlines | lane at most 49,100 um2, top at most 277,000 um2 | lane 49,064 um2 (312.2 x 157.1 um), top 276,726 um2 (400.4 x 691.2 um), both as released and kept by the frozen checks | 25, sign-off goals and frozen check |
| Channels between lanes | 12 um at most, plain | 10.092 um, no cell and no signal wire across; the top's placement and routing are release 1.0's but for the patches' cells in the strips | 13 |
| No netlist instantiates `fakeram_256x128` | none | none | 25, `make check-kit` in CI |
| Cells | lane about 26,000, top about 16,000 (limits allow twice) | lane 35,314 synthesized and 43,019 placed; top 28,530 synthesized and 62,695 placed; engine 234,771 placed | 25, sign-off size and placement |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | lane 27 of 30 and 20 of 20; top 27 of 30 and 19 of 20 | 25, sign-off |
| Workload power, typical | none | lane 152.19 mW, top 723.8 mW | 25, sign-off |

## Latency and throughput beside the pre-release plan

Each measured figure comes from a bench run inside the whole sign-off of
record 25. The plan's figure is the one it gave before the 256x128 macro
was withdrawn (doc/plan.rst, Latency and throughput against the plan).

| Figure | Pre-release plan | Measured | Bench run |
| --- | --- | --- | --- |
| Match latency, worst over tokens without contention | 9 cycles at most (8 planned) | 9 (6,998 tokens, lone, with later tokens in their input word, and first behind chains of error streams) | lane `latency` |
| Match latency right behind a cut stream or an error stream | 9 cycles at most | 9 (128 tokens behind cut streams, 102 behind the drop-latency populations) | lane `workload`, `offsets`, `tokens` |
| Match latency of tokens marked for a bank conflict | no figure (the read waits) | 11 (724 tokens) | lane `latency` |
| Lane throughput inside literal runs | 16 bytes a cycle | 16.0 | lane `workload` |
| Lane throughput inside long bank-disjoint copies | 16 bytes a cycle | 16.0 | lane `workload`, `offsets` |
| Engine throughput, four streams | 64 bytes a cycle | 64.0, and 64.00 over four literal runs at each of 132 alignments | top `workload`, `literal_rate` |
| Short-token rate | 3 tokens a cycle (`TOKENS_PER_CYCLE` = 3) | 1.60 tokens and 8.00 bytes a cycle, with `TOKENS_PER_CYCLE` = 2 | lane `tokens` |
| Engine rate on short tokens in all four lanes | no figure | 25.30 bytes a cycle and 25.30 a beat with input as fast as allowed; 22.46 and 23.66 with the fetch unit idle in 70% of cycles | top `mixed`, `short_tokens` |

## Closed and open

Closed at this commit:
- The defects of release 1.2 that ECO 3 mends, each at its cause and each
  with a test that fails on release 1.2 and passes on release 1.3 (record
  25, `eco/eco3/README.rst`): a lane with a beat waiting waits behind at
  most three beats of other lanes under any `out_ready` pattern tried, and
  the engine still holds 64 bytes a cycle over 132 alignments of four
  literal runs (`round_robin`, `literal_rate`); the first token right
  behind one or more error streams (`drop_chain`, `drop_latency`,
  `drop_token`) and right behind a stream cut inside an element
  (`cut_end`) meets 9 cycles; and
  `u_dispatch.space_phase` is on scan chain 20. The scan check now fails
  on any plain flop off every chain, as it does on release 1.2's top.
- No token of any lane run misses its latency bound, so release 1.3 lists
  no drop-latency miss. `check-drop-latency-eco3` runs the D1 streams and
  the `drop_token` population on the ECO 3 lane and passes (9 cycles).
- The defects of release 1.1 that ECO 2 mends (record 24,
  `eco/eco2/README.rst`) stay mended, and their tests pass on release 1.3:
  no stream behind an error stream is dropped, a Snappy literal of 2^32
  bytes ends in error with its literals, a first beat bound under the
  binding rule never waits, the LZ4 literal-length field is taken at up to
  16 bytes a cycle, and a 16-byte Snappy literal and its copy meet 9
  cycles. The lane's cases run at the engine's ports too (`make
  check-lane-cases-eco3`), now also with error and cut streams chained on
  one lane ahead of a clean stream.
- The interface's corrected statements and closed gaps (Output beats, Errors, Latency and
  throughput, Lane binding, Resets, Clock-domain crossings, Lane ports),
  and the plan, review table and integration notes agree with them.
- The floorplan check takes the listed utilization miss as a known item and
  fails on any other floorplan or scan miss, with six seeded faults; every
  failed CI step fails CI.
- Flat timing and the top's hand-off SDC derate the lanes' history banks by
  10%, and the flat check fails on a macro timed without its derate.
- The flops that the ECOs add to the lane (`warm`, the stream counts,
  `literal_carry`, ECO 3's output count) are on its scan chains, since the
  lane's own flow swaps and stitches every flop of its netlist, and the
  top's patch step gives every plain register of the top its scan twin.
- The chained-token match latency (C4, L1) stays closed: 9 cycles over the
  chain-latency streams on release 1.3's lane (`make
  check-chain-latency-eco3`).
- The output assembler's flush branch (`emit_flush`) is proved unreachable
  on release 1.3's lane by k-induction (`make check-emit-flush-eco3`, three
  faulty tasks and a cover task). The branch stays in the RTL and coverage
  lists it.
- Specification (`doc/plan.rst`, `doc/interface.rst`) and the review tables
  (`doc/design_review.rst`): R1 to R12, S1 to S6, C1 to C8, L1 to L6 and
  E1 to E20, each tied to a test or a run. R12 enters the bump map's change
  from the plan.
- Reference model with its own tests (`model/`), and both testbenches,
  twelve runs each within sign-off's limit, passing in the simulator and
  under sign-off. The ECOs' cases ride on existing runs.
- Full RTL of both levels, with `TOKENS_PER_CYCLE` = 2 (run 04), frozen at
  88bd598 and changed up to release 1.0 as its records give. Releases 1.1
  to 1.3 add patches (`eco/eco1/`, `eco/eco2/`, `eco/eco3/`), applied to
  copies under `build/`, while `rtl/`, `tb/` and `constraints/` stay as
  released.
- Constraints for `func` and `shift` at both levels; every layout stage of
  both levels, ECO 1's patch of the routed lane, ECO 2's and ECO 3's lane
  flows inside the released floorplan, and their patches of the routed top
  (ECO 2's on release 1.0's, ECO 3's on release 1.2's), each stage redone
  only when the content of its inputs changes.
- Whole recording sign-off runs of both release 1.3 levels, SIGNOFF PASS
  at the lane and SIGNOFF PASS at the top (record 25), and again by `make
  signoff` as one command from an empty build folder, with every recorded
  figure the same (record 26). Releases 1.0 to 1.2 stay buildable and were signed off as
  records 23 and 24 give (`make signoff SIGNOFF_RELEASES="1.0 1.1 1.2"`).
- The project's own checks of release 1.3 (`make own-checks-eco3`):
  scan shift through the lane's 4 chains and the top's 32, both four-state
  checks on the patched RTL, the SLVT share of both levels, the IR sum, flat
  timing, the chain-latency and drop-latency checks at 9 cycles, the
  flush-branch proof and the lane cases at the engine's ports passed, 12 of
  12 (record 25).
- Hand-off: `make handoff` writes release 1.3 by default, and 1.0 to 1.2
  with `HANDOFF_RELEASE`, from one set of rules, with a manifest that names
  the release, its commit and its levels' sign-off reports. `make
  handoff-read-back` runs its checks and fails on each of six seeded
  faults. On release 1.3's views: 113 of 113 checks, six of six faults caught (record 25).
- Integration notes (`doc/integration.rst`), their measured tables written
  by `make integration-figures` from record 25's build of release 1.3.
- CI (`make ci`) runs release 1.3's function checks at both levels, the
  four-state checks on its sources, release 1.0's lane flow through
  placement with its floorplan check, ECO 3's lane flow through placement
  with its equivalence proof, the early constraint checks, the chain-latency
  check and the flush-branch proof.

Open:
- The static drop figures assume 52 bump sites a net on a 50 um pitch with
  24 um pads. The specification gives no bump density, so the processor
  must confirm it. At the plan's 28 sites a net on a 100 um pitch with 16 um
  pads the top reads 2.37% on VDD and 2.04% on VSS, against its 1.5%
  (design review R12).
- The lane's utilization at floorplan is 56.5% in release 1.3 and 56.1% in
  releases 1.0 to 1.2, outside the floorplan check's band around the
  specification's 53%, because the parser's whole-length lookups added
  about 1,100 cells inside the outline fixed at RTL freeze, and ECO 3's
  copy checks about 1,600 more. Listed in `signoff/pending` under
  `lane-floorplan-check`; the check prints it with its reason and passes,
  and fails on any other miss.
- Earlier releases keep their latency misses, listed in `signoff/pending`:
  release 1.0's chained-token miss (`check-chain-latency`) and the
  drop-latency misses of releases 1.0 to 1.2 (`check-drop-latency-eco1`,
  `check-drop-latency-eco2`: up to 12 cycles behind back-to-back error
  streams and 11 behind a cut stream in release 1.2).
- A lone token whose copy meets a bank conflict with the history writes of
  its own literals takes up to 11 cycles (L2). The contention definition
  counts every bank conflict, so `match_latency_conflict_cycles` (11) has
  no bound.
- `TOKENS_PER_CYCLE` is 2, not the planned 3: at 3 synthesis missed 1.0 ns
  by 8 ps and at 4 by 130 ps (run 04). At 4, the lane bench's
  `backpressure` run fails on release 1.2's and 1.3's lane alike: a short
  word at byte 1,104 of stream 53 inside a run that must fill its words.
  Only the placed value of 2 is signed off.
- The lanes of ECO 2 and ECO 3 are not cell-level patches of the released
  routed lane: a patch of the window's byte shifter could not be placed or
  routed (record 24). Their frozen checks hold ports, pins, pin order and
  outline, while cells, clock tree and routing are new.
- The `round_robin` check of the packer's order at the ports counts
  waits only while all four lanes are past their stream's eighth beat,
  since the ports can't show whether a lane has a row ready.
- The lane cases at the engine's ports can't show the lane's latency
  misses, since a lane is bound again about 7 cycles after its stream's
  last beat has left, so the tests that fail before ECO 3's lane mend are
  the lane bench's. The `literal_rate` test catches release 1.1's packer
  at 4 of its 132 alignments only. The carry of a 2^32-byte Snappy literal
  matters only at its 2^32nd byte, so no run reaches it and a mutant of it
  survives.
- Mutant survivors in sign-off's counts: the lane's draw keeps the spare
  entry's flush flag and the push-data select, as released, and ECO 3's
  `emit_last` of a cut preamble, which no port shows, since the same
  command is marked truncated and the segmenter ends the stream on that
  alone; the top's draw keeps release 1.1's four: lane mutants 2, 4 and 10 and the assembler's byte-10 select (93). Record 15 gives the released survivors' tests and
  proof on release 1.0's RTL; they were not applied again by hand on
  release 1.3.
- Hold at the top is thin: +7.7 ps at FF, as in releases 1.0 to 1.2, on a scan link between two rows of the packer.
- The routed engine holds 234,771 cells against the estimate of
  120,000, most of the excess hold buffers on scan links, FIFO macro pins
  and ports and buffers on the strips' long wires (doc/plan.rst, Size as
  built). The synthesized netlists are within the limits.
- A stream of a format that no lane is set to waits at the head and blocks
  the port, and a fetch unit that breaks the binding rule can stop the
  engine for good; both are stated in the interface, not prevented.
- The lane reads `in_count` on every word, so the interface requires 16 on
  every word before the last; the top always sends that.
- A rebuild names 25 of the top's clock buffers anew: the tree step names
  each buffer that it puts ahead of a tree's root after the flow's clock
  counter. Record 26's rebuild matched record 25's build in every other
  line of the tops' DEFs of releases 1.0, 1.2 and 1.3, and in every
  recorded figure; the lane's DEF was the same file. A stable name changes
  every top's stage inputs, so it waits for a run that signs off all four
  releases' tops again.
- The top's picture is from the build of record 20; releases 1.2 and 1.3
  add the patches' cells in its west and east strips.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It first makes the patched sources, then runs the lock, design, bench,
mutant and coverage checks of the sign-off command on both release 1.3
levels, the four-state checks on release 1.3's sources and their seeded
faults, release 1.0's lane flow through placement with its equivalence
proof and floorplan check (and the check's seeded faults), the early
constraint checks of both levels (the top synthesized with the lane as a
box), the withdrawn-SRAM check, the model's tests, and release 1.3's lane
flow through placement with its equivalence proof, chain-latency check and
flush-branch proof. That lane's floorplan takes its pins from release 1.1's
routed lane, so CI also routes release 1.0's lane and patches it as ECO 1
does. The top's function checks, the longest step, run beside the others on
7 cores while the others take 8. Every failed step fails CI. `.ci/run` in a
clean clone of fc73bb5 passed 18 steps in 15.4 minutes (record 25).

    make signoff SIGNOFF_CORES=12 SIGNOFF_LANE_CORES=6

rebuilds release 1.3's levels from a clean checkout to GDS with their views,
runs the whole sign-off of each with `--record` (which writes
`runs/signoff.csv`) and then release 1.3's own checks. Its lane is laid out
inside the released floorplan with release 1.1's pins, and its top patched
on release 1.2's routed top, which is itself release 1.0's with ECO 2's
patch, so those layouts are built first. A top's whole sign-off takes up to
about 34 GB and a lane's about 3.3 GB a core, so no two tops run at once.
`SIGNOFF_RELEASES="1.0 1.1 1.2 1.3"` signs off all four releases, one after
the other, with the lanes of a release before its top. In record 26 on 15
cores, from a clean clone with an empty build folder, the command took 86
minutes: 26 for the layouts of releases 1.0 to 1.2 and the ECO 3 levels on
one make job, 22 for the lane's sign-off, 37 for the top's and 2 for the
own checks.

After a recording run, commit `runs/signoff.csv`, then

    make release

runs the whole sign-off of both release 1.3 levels again with `--release`,
which compares every recorded figure with the committed `runs/signoff.csv`,
builds and reads back the hand-off of release 1.3, and runs its own checks.
`make release RELEASE_LEVELS=1.0`, `1.1` or `1.2` does the same for an
earlier release.

`make handoff` collects the hand-off views of release 1.3 under
`build/handoff/` with a manifest, and `make handoff HANDOFF_RELEASE=1.0`,
`1.1` or `1.2` those of an earlier release. `make handoff-read-back` reads
them back in OpenROAD and KLayout, with the same `HANDOFF_RELEASE`. The
integration notes are in `doc/integration.rst`, and the ECOs' own notes and
make targets in `eco/eco1/README.rst`, `eco/eco2/README.rst` and
`eco/eco3/README.rst`. Every earlier ECO's scripts and patches are still in
the build, since each release's layout starts from the one before.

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
| `eco/` | The ECOs of releases 1.1 (`eco1/`), 1.2 (`eco2/`) and 1.3 (`eco3/`): RTL and test patches, changed registers and notes |
| `designs/` | Design files of the lane and of the ECO levels, which the sign-off configurations name (the top's is `design.json`) |
| `model/` | Reference decoder, stream builders, case generators and their tests |
| `tests/` | Generated cases (`cases/`) and the own checks' bad inputs (`own/`) |
| `constraints/` | SDC by level and mode, locked |
| `flow/` | Kit set-up, the layout stages of both levels and the ECO stages |
| `tools/` | Everything that names the tools, with their versions |
| `signoff/` | Sign-off configurations of all four releases, locked limits and the pending list |
| `scripts/` | The project's own checks, hand-off manifest and read-back |
| `doc/` | Plan, interface, integration notes, review tables |
| `runs/` | Run table and records |

## Release 1.2

Release 1.2 is commit e7d125b (record 24). It changes release 1.1's lane
and top by ECO 2 (`eco/eco2/`), which mends eight defects of release 1.1.
Its packer lets one lane take every beat under a periodic `out_ready`,
its register `u_dispatch.space_phase` is on no scan chain, and the first
token right behind back-to-back error streams or a cut stream takes up
to 12 cycles; release 1.3 mends these.

| Item | State |
| --- | --- |
| Sign-off, both ECO 2 levels with `--record` | SIGNOFF PASS at the lane (ac47813, 29 passed) and at the top (e7d125b, 30 passed, 49 minutes) (record 24) |
| Release bars (`--release`) | the lane SIGNOFF PASS at df234bc, 30 passed; not run on the top |
| Hand-off read-back | 113 of 113 checks, and all six seeded faults caught (record 24) |
| Lane | setup +34.3 ps at SS, hold +19.5 ps at FF, 41,058 placed cells, mutants 28 of 30 and 20 of 20 |
| Top | setup +2.4 ps at SS, hold +7.7 ps at FF, 62,691 placed cells, mutants 27 of 30 and 19 of 20 |
| IR drop summed | 1.83% on VDD, 1.69% on VSS |
| Targets open | the drop-latency miss (up to 12 cycles); lane utilization at floorplan; and the defects that release 1.3 mends |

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
