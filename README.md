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
(the clean rebuild of record 20, commit 6478f7b). Release 1.1 keeps this
placement and routing. The lane alone is in `doc/images/lzd_lane_layout.png`.*

**Release 1.1.** Release 1.1 makes one functional change to release 1.0.
In 1.0 a match token whose first match bytes shared an output word with
later tokens of its input word waited for them, and left after up to 11
cycles against the bound of 9. The lane's segmenter now sends the word that
holds the first match bytes of the first copy after an idle cycle at once,
by the flush flag and one new flop (`warm`). The change is an ECO on the
released routed lane, whose pins, pin order and outline stay as released, so the top keeps its
released netlist and routed database and takes the new lane through its GDS
and views. The tokens that share their first match word with later tokens
now leave within 9 cycles like the lone ones. A lone token right behind a
dropped input word still misses, in both releases.
In a fresh clone with an empty build folder, `make -j 2 signoff` built
all four levels and ended in SIGNOFF PASS for release 1.0's
lane and top and for both ECO levels, which it signed off under the release bars
of `--release` (record 23). The open items are listed under Closed and
open.

## Release 1.1

| Item | State |
| --- | --- |
| Release commit | 3027223, whose design files equal those of 8dce5fc, where the ECO levels' figures were first recorded; the commits after it change records and documents only |
| Change from release 1.0 | the lane RTL patch `eco/eco1/lane_rtl.patch`, two lines of the segmenter, carried into the released routed lane as an ECO; the top's netlist and routed database are release 1.0's (record 23) |
| `make -j 2 signoff SIGNOFF_CORES=12 SIGNOFF_LANE_CORES=5 SIGNOFF_ECO1_RECORD=--release`, fresh clone, empty build folder | the clone's first command, at 73e5255 with 7 cores a lane, built the four layouts in 16 minutes, and then ran out of memory in the lanes' sign-offs; 3027223 changes only that default, and the command again in the same clone and build folder redid no layout stage and gave SIGNOFF PASS at all four levels: `lzd_lane` 29 passed, `lzd_lane_eco1` 30, `lzd_top_eco1` 31 and `lzd_top` 29, none open (record 23, second try) |
| `signoff run --release`, both ECO levels | in the same command: both SIGNOFF PASS, the record check found each of the 18 recorded figures of the lane and the 20 of the top equal, as printed, to the rows that the first try's recording runs wrote at 8dce5fc; the ECO lane's `--release` run of the first try also passed (record 23) |
| Hand-off views and manifest (`make handoff`) | release 1.1, manifest naming 3027223 and the ECO levels' reports; the read-back passed 113 of 113 checks and caught all six seeded faults (record 23) |
| Own checks (`scripts/checks.mk`) | at the end of the same command: release 1.1's 9 of 10 and release 1.0's 9 of 10; `check-chain-latency` (release 1.0's lane) and `check-drop-latency-eco1` fail as listed |
| CI (`.ci/run`) | passed in a clean clone of eeddb59 with an empty build folder, alone on the machine: 18 passed, 0 failed, the floorplan check open, 17.5 minutes (record 23, second try); eeddb59 differs from this commit in documents only |
| Targets met | every row of the table below but those marked open |
| Targets open | match latency of a lone token right behind a dropped input word (11 cycles in 1.1 and 13 in 1.0, against 9); lane utilization at floorplan (56.1% against 53%) |

## Targets and results

Every figure below comes from the `make signoff` run of record 23 (fresh
clone, empty build folder) on the release 1.1 levels, at the commit that
the row names, unless the row names another run. The SRAM and
register-file macros have typical timing views only, so paths through them
are estimates with a 10% derate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lane setup at SS, 5% OCV | slack >= 0 at 1.0 ns | +27.7 ps at SS (+145.3 at TT, +206.7 at FF) | 23, sign-off, 3027223 |
| Lane hold at SS and FF | slack >= 0 | +54.3 ps at SS, +22.3 ps at FF | 23, sign-off, 3027223 |
| Top setup at SS, 5% OCV | slack >= 0 at 1.0 ns | +31.7 ps at SS (+194.1 at TT, +265.4 at FF), as in release 1.0; lanes timed by their hand-off views | 23, sign-off, 3027223 |
| Top hold at SS and FF | slack >= 0 | +27.8 ps at SS, +7.7 ps at FF | 23, sign-off, 3027223 |
| Flat timing across both levels | slack >= 0 | +32 ps setup at SS, +8 ps hold at FF, equal to the top's own report within 1 ps, on the hand-off SPEF of both ECO levels | 23, `make own-checks-eco1`, 3027223 |
| West, east, ring port budgets | 400 ps, 450 ps, 5 ns outside | in the SDC of both modes, as released; the sign-off's SDC check passed 20 of 20 items at the lane and 21 of 21 at the top | 23, sign-off, 3027223 |
| Port register skew | 5% of the period or 30 ps | lane 5.5 ps, top 20.5 ps at SS | 23, sign-off, 3027223 |
| Match latency, lane input to output | 9 cycles or fewer, without contention | 9 over 6,454 tokens without contention in the `latency` run, among them 5,623 lone tokens, the two directed cases, the chained-token streams and 768 tokens with 1 to 3 further tokens in their input word; 8 for the four matches at offset 32 in one word (11 in 1.0); 10 for the fifth of five matches at offset 1, which is behind four earlier tokens; 11 for 724 tokens marked for a bank conflict; 10 or 11 behind a dropped input word (open) | 23, lane bench `latency`, `make check-chain-latency-eco1`, `check-drop-latency-eco1`, 3027223 |
| Lane throughput, literal runs | 16 bytes a cycle | 16.0 | 23, lane bench `workload`, 3027223 |
| Lane throughput, long bank-disjoint copies | 16 bytes a cycle | 16.0 (offsets 1 to 65,535) | 23, lane bench `workload`, `offsets`, 3027223 |
| Tokens parsed per cycle | planned 3, accepted 2 to 4 | `TOKENS_PER_CYCLE` = 2 (run 04); 1.60 tokens and 8.00 bytes a cycle on a run of short tokens, with no short word inside the run | 23, lane bench `tokens`, 3027223 |
| Engine throughput, four streams | 64 bytes a cycle | 64.0 | 23, top bench `workload`, 3027223 |
| Scoreboard hit and stall decision | one cycle | assertion in `lzd_scoreboard`, which holds in every bench run | 23, sign-off bench, 3027223 |
| SLVT share | at most 32% at each level | lane 13.22% of standard cells (5,344 of 40,422); top 7.66% (4,801 of 62,674), the released netlist | 23, `make own-checks-eco1` and `make own-checks`, 3027223 |
| Static IR drop, per rail | 2.5% in all (1.0% lane, 1.5% top) | lane 0.65% on VDD and 0.58% on VSS, top 1.09% and 1.07%; summed 1.75% on VDD and 1.65% on VSS | 23, sign-off, `make own-checks-eco1`, 3027223 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over at every corner and mode; worst slew 0.239 ns in the lane and 0.119 ns at the top, at SS, against 0.32 ns | 23, sign-off, 3027223 |
| Clock slew at the pins | 60 ps at TT | 33.0 ps in the lane and at the top | 23, sign-off, 3027223 |
| Lane starting utilization | 53% | 56.1% at floorplan, outside the check's band of 50% to 56% (open); the ECO keeps the released placement | 20, `make lane-floorplan-check` |
| Outlines | lane at most 49,100 um2, top at most 277,000 um2 | lane 49,064 um2 (312.2 x 157.1 um), top 276,726 um2 (400.4 x 691.2 um), both as released and kept by the frozen checks | 23, sign-off goals and frozen check, 3027223 |
| Channels between lanes | 12 um at most, plain | 10.092 um, no cell and no signal wire across; the top's placement and routing are release 1.0's | 13 |
| No netlist instantiates `fakeram_256x128` | none | none; the ECO adds standard cells only | 20, `make check-kit`, `check-kit-views` |
| Cells | lane about 26,000, top about 16,000 (limits allow twice) | lane 33,922 synthesized and 40,422 routed (40,415 in 1.0); top 28,479 synthesized and 62,674 routed, as released; engine 224,362 routed | 23, sign-off size and placement, 3027223 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | lane 28 of 30 and 20 of 20; top 27 of 30 and 19 of 20 | 23, sign-off, 3027223 |
| Workload power, typical | none | lane 155.19 mW, top 735.7 mW | 23, sign-off, 3027223 |

## Latency and throughput beside the pre-release plan

Each measured figure comes from a bench run inside the whole sign-off of
record 23. The plan's figure is the one it gave before the 256x128 macro
was withdrawn (doc/plan.rst, Latency and throughput against the plan).

| Figure | Pre-release plan | Measured | Bench run and commit |
| --- | --- | --- | --- |
| Match latency, worst over tokens without contention | 9 cycles at most (8 planned) | 9 (6,454 tokens, lone and with later tokens in their input word) | lane `latency`, 3027223 |
| Match latency of tokens marked for a bank conflict | no figure (the read waits) | 11 (724 tokens) | lane `latency`, 3027223 |
| Lane throughput inside literal runs | 16 bytes a cycle | 16.0 | lane `workload`, 3027223 |
| Lane throughput inside long bank-disjoint copies | 16 bytes a cycle | 16.0 | lane `workload`, `offsets`, 3027223 |
| Engine throughput, four streams | 64 bytes a cycle | 64.0 | top `workload`, 3027223 |
| Short-token rate | 3 tokens a cycle (`TOKENS_PER_CYCLE` = 3) | 1.60 tokens and 8.00 bytes a cycle, with `TOKENS_PER_CYCLE` = 2 | lane `tokens`, 3027223 |
| Engine rate on short tokens in all four lanes | no figure | 25.25 bytes a cycle and 25.25 bytes a beat with input as fast as allowed; 22.22 and 23.68 with the fetch unit idle in 70% of cycles (1.0: 22.22 and 23.64) | top `mixed`, `short_tokens`, 3027223 |

## Closed and open

Closed at this commit:
- The chained-token match latency (token-chaining review C4, latency review
  L1). The interface bounds every match token without contention, and a
  later token is never contention. Release 1.1's lane meets 9 cycles over
  the chain-latency streams and the wider population, where release 1.0
  gave 11 (record 23). `make check-chain-latency` keeps release 1.0's miss
  for its lane, listed in `signoff/pending`.
- Review C5 is answered: a Snappy element is that format's token, and
  Snappy's 1.60 elements a cycle equal LZ4's 1.60 tokens a cycle.
- The output assembler's flush branch (`emit_flush`) is proved unreachable
  on release 1.1's lane, and on release 1.0's RTL, by k-induction on the
  segmenter, scoreboard, crossbar and assembler (`make
  check-emit-flush-eco1`, three faulty tasks and a cover task). The branch
  is kept in the RTL, because removing it would be a further change to the
  released database. Coverage still lists it. The proof reads two input
  rules: functional mode, and that a merged command's bytes fit the open
  block.
- Specification (`doc/plan.rst`, `doc/interface.rst`) and the review tables
  (`doc/design_review.rst`): the first review's R1 to R11, the second
  review's S1 to S6, the token-chaining review's C1 to C8, the latency
  changes' review L1 to L6 and the release 1.1 flush review E1 to E20, each
  tied to a test or a run. Every case of the flush review that a stream can
  hold runs in the lane bench of release 1.1.
- Reference model with its own tests (`model/`), and both testbenches,
  twelve runs each, passing in the simulator and under sign-off. The lane
  bench of release 1.1 classes every measured token by the interface's
  contention rules, holds every token without contention to 9 cycles as it
  is measured, and fails a short word inside a run whose words must fill.
  The top bench's `short_tokens` test measures short tokens in all four
  lanes at the write-back port.
- Full RTL of both levels, with `TOKENS_PER_CYCLE` = 2 (run 04), frozen at
  88bd598 and changed up to release 1.0 as its records give. Release 1.1
  adds one patch (`eco/eco1/lane_rtl.patch`), applied to a copy under
  `build/`, while `rtl/`, `tb/` and `constraints/` stay as released.
- Constraints for `func` and `shift` at both levels; synthesis, scan swap
  and stitching, floorplan, power grid, placement, clock tree, routing, ECO
  and finishing stages for both levels, and the functional ECO stage of the
  lane on its released routed database (`make layout-lane-eco1`), each
  stage redone only when the content of its inputs changes.
- Whole sign-off runs of release 1.0's levels and release 1.1's levels in
  a fresh clone with an empty build folder by `make -j 2 signoff`, SIGNOFF
  PASS at all four levels, the released levels' figures recorded in
  `runs/signoff.csv` and the ECO levels signed off under the release bars
  against the figures of the first try's recording runs (record 23, which
  gives both tries and why the first was cut short).
- The project's own checks of both releases (`scripts/checks.mk`): scan
  shift through every chain, four-state reset checks, SLVT share, IR sum,
  flat timing, the chain-latency check and the flush-branch proof.
  Release 1.0's (`make own-checks`) passed 9 of 10 in record 23, the
  chain-latency check failing as listed on 1.0's lane while its run on the
  1.1 lane passed at 9 cycles. Release 1.1's (`make own-checks-eco1`)
  passed 9 of 10: scan shift through the lane's 4 chains and the top's 32, both four-state checks on the patched RTL, the lane's SLVT share, the IR sum, flat timing, the chain-latency check at 9 cycles and the flush-branch proof; the drop-latency check failed at 11 cycles, as listed.
- Hand-off: `make handoff` writes release 1.1 by default and release 1.0
  with `HANDOFF_RELEASE=1.0`, from one set of rules: each level's routed
  database (and DEF), GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and
  both modes' SDC, with a manifest that names the release, its commit and
  its levels' sign-off reports. `make handoff-read-back` runs 113 checks,
  among them that each DEF and GDS is the one that sign-off judged, and
  fails on each of six seeded faults (run on the views of both releases, those of 1.1 in record 23).
- Integration notes (`doc/integration.rst`), their measured tables written
  by `make integration-figures`.
- Every surviving mutant of sign-off's draws has a test or a decided proof
  (record 15). The ECO adds no survivor at either level.
- CI (`make ci`) runs both levels' mutants and both four-state checks, and
  the ECO lane's lock, design and bench checks, its chain-latency check with
  its fault, and the flush-branch proof.

Open:
- A lone token right behind a stream whose failing copy leads its last
  input word waits for the parser to drop the rest of that word. Its first
  match bytes leave after 10 to 13 cycles in release 1.0 and 10 or 11 in
  release 1.1, against 9 (flush review D1). No flush can shorten a delay in
  the parser, and the interface does not name dropped input as contention,
  so the requirement's owner must judge it. `make check-drop-latency-eco1`
  runs the 16 streams and fails, listed in `signoff/pending`.
- Release 1.0's lane keeps its chained-token miss: 11 cycles for the first
  of four matches at offset 32, and 10 or 11 for 54 of 153 tokens that
  share their output word (`make check-chain-latency`, listed).
- A lone token whose copy meets a bank conflict with the history writes of
  its own literals takes up to 11 cycles (latency review L2). The
  contention definition counts every bank conflict, so
  `match_latency_conflict_cycles` (11) has no bound.
- The lane's utilization at floorplan is 56.1%, outside the floorplan
  check's band around the specification's 53%, because the parser's
  whole-length lookups added about 1,100 cells inside the outline fixed at
  RTL freeze. Listed in `signoff/pending`; CI counts it as open.
- `TOKENS_PER_CYCLE` is 2, not the planned 3: at 3 synthesis missed 1.0 ns
  by 8 ps and at 4 by 130 ps (run 04).
- The new flop `warm` is on no scan chain, because a new stage would change
  the length and inversion of every later stage of its chain. Scan can
  neither set nor observe it, and its faults are tested by function alone.
- The top's frozen check starts from the released routed netlist, not the
  released DEF, because the check refuses a start that equals the final
  layout and the top's final DEF is the released file. It keeps ports,
  netlist and clock tree, while placement, pins, pin order and outline are
  the released DEF's own.
- Mutant survivors in sign-off's counts, which leave out RTL assertions and
  the project's formal proofs: in the lane's draw the spare entry's flush
  flag and the push-data select; in the top's draw three lane mutants that
  RTL assertions catch when applied by hand (2, 4 and 10) and the
  assembler's byte-10 select (93), which the held-bytes proof covers. That
  proof rests on input rules read in the RTL, not proved. The draws hold no
  mutant of `warm`. Of nine hand mutants of the new lines, two survive:
  `~dropping` stuck at 1, which only moves the tokens of the listed
  drop-latency miss, and a lost reset of `warm`, which the empty command
  register clears anyway.
- The top bench passes on release 1.0's RTL too, so only the lane bench
  catches a fault that undoes the ECO.
- Hold at the top is thin: +7.7 ps at FF in release 1.0, on a scan link
  between two clock gates of the packer, and +7.7 ps
  in release 1.1.
- The routed engine holds 224,362
  cells against the estimate of 120,000, most of the excess hold buffers on
  scan links, FIFO macro pins and ports and buffers on the strips' long
  wires (doc/plan.rst, Size as built). The synthesized netlists are within
  the limits.
- A stream of a format that no lane is set to waits at the head and blocks
  the port, and a fetch unit that breaks the binding rule can stop the
  engine for good; both are stated in the interface, not prevented.
- The lane reads `in_count` on every word, so the interface requires 16 on
  every word before the last; the top always sends that.
- The layout pictures are from the build of record 20. Release 1.1's lane
  differs from it by the ECO's cells alone.
- `make integration-figures` was not run for release 1.1, so the measured
  tables of the integration notes are release 1.0's.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, mutant and coverage checks of the sign-off
command on both levels, the four-state checks of both levels and their seeded
faults, the lane's flow through placement with its equivalence proof and
floorplan check (and the check's seeded faults), the early constraint checks
of both levels (the top synthesized with the lane as a box), the
withdrawn-SRAM check and the model's tests. For release 1.1 it also runs
`function-lane-eco1` (the ECO lane's lock, design and bench),
`check-chain-latency-eco1` and `check-chain-latency-eco1-faults`, and
`check-emit-flush-eco1`. The top's function checks, the longest step, run
beside the others on 7 cores while the others take 8. A step that fails
while `signoff/pending` lists it under its own name counts as open, not
failed. `.ci/run` in a clean clone of eeddb59 passed 18 steps with the
floorplan check open, in 17.5 minutes alone on 15 cores (record 23, second
try), and in 19 minutes at f6771e7 beside a top's sign-off (first try).

    make -j 2 signoff SIGNOFF_CORES=12 SIGNOFF_LANE_CORES=5

rebuilds release 1.0's levels and release 1.1's ECO levels from a clean
checkout to GDS with their views, runs the whole sign-off of each with
`--record` (which writes `runs/signoff.csv`) and then the own checks of
both releases. The ECO lane is built from the released routed lane, and the
ECO top from the released top's routed database, so the released layouts
come first. The two lanes' sign-offs run side by side with
`SIGNOFF_LANE_CORES` each, then the ECO top's and the released top's one
after the other with `SIGNOFF_CORES`: a top's whole sign-off takes up to
about 30 GB, and two at once ran out of the machine's 47 GB. A lane's
takes about 3.3 GB a core: at 7 cores each, two lanes started together used
up the machine and the kernel killed one, while at 5 each they peaked at
34 GB (record 23). `SIGNOFF_LANE_CORES` defaults to half of
`SIGNOFF_CORES`. With `SIGNOFF_ECO1_RECORD=--release` the ECO levels are
signed off under the release bars instead, against the figures already in
`runs/signoff.csv`, as in record 23's second try. After a recording run,
commit `runs/signoff.csv`, then

    make release

runs the whole sign-off of both ECO levels again with `--release`, which
compares every recorded figure with the committed `runs/signoff.csv`,
builds and reads back the hand-off of release 1.1, and runs the own checks. `make release
RELEASE_LEVELS=1.0` does the same for release 1.0's levels. In record 23's
second try, on 15 cores, the layouts of all four levels took 16 minutes, the
two lanes' sign-offs side by side 37 and 38, the ECO top's 79 and the
released top's 72, and the own checks of both releases under 3; the
hand-off and its read-back took 7 minutes more.

`make handoff` collects the hand-off views of release 1.1 under
`build/handoff/` with a manifest, and `make handoff HANDOFF_RELEASE=1.0`
those of release 1.0. `make handoff-read-back` reads them back in OpenROAD
and KLayout, with the same `HANDOFF_RELEASE`. The integration notes are in
`doc/integration.rst`, and the ECO's own notes and make targets in
`eco/eco1/README.rst`.

The project needs the `signoff` command (sign-off), the four tools listed in
`tools/README.rst` (synthesis, layout, simulation, equivalence), OpenROAD and
KLayout for pictures, the GDS merge, the hand-off SPEF and the read-back,
Verilator, SymbiYosys for three proofs, `patch` for the ECO's sources, and
Python 3 with pytest, lz4 and python-snappy (`.ci/run` installs the Python
packages). `build/` holds every result and is never committed.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of release 1.0, locked: `common/` wrappers, `lane/` the partition, `top/` the top |
| `tb/` | Testbenches, macro models, scan and four-state benches, two formal proofs, locked |
| `eco/` | Release 1.1's ECO: the lane RTL patch, the test patches, the changed registers and the ECO's notes |
| `designs/` | Design files of the lane and of both ECO levels, which the sign-off configurations name (the top's is `design.json`) |
| `model/` | Reference decoder, stream builders, case generators and their tests |
| `tests/` | Generated cases (`cases/`) and the own checks' bad inputs (`own/`) |
| `constraints/` | SDC by level and mode, locked |
| `flow/` | Kit set-up, the layout stages of both levels and the lane's ECO stages |
| `tools/` | Everything that names the tools, with their versions |
| `signoff/` | Sign-off configurations of both releases, locked limits and the pending list |
| `scripts/` | The project's own checks, hand-off manifest and read-back |
| `doc/` | Plan, interface, integration notes, review tables |
| `runs/` | Run table and records |

## Release 1.0

Release 1.0 is commit b6ea46d (record 22). Its `rtl/`, `tb/` and
`constraints/` are the locked folders of this repository, and `make
signoff` still builds and signs off its levels beside release 1.1's.

| Item | State |
| --- | --- |
| `make signoff`, fresh clone, empty build folder | both levels SIGNOFF PASS at f58d443, figures recorded (record 22); again at 3027223 beside release 1.1's levels, both SIGNOFF PASS with the recorded figures unchanged (record 23) |
| `signoff run --release`, both levels | both SIGNOFF PASS at b6ea46d, every recorded figure within its bar of the record (record 22) |
| Hand-off read-back | 108 of 108 checks at b6ea46d (record 22); 113 of 113 with the checks of release 1.1's read-back, on the build of record 22's commit |
| Lane | setup +28.2 ps at SS, hold +22.3 ps at FF, 40,415 routed cells, mutants 28 of 30 and 20 of 20 |
| Top | setup +31.7 ps at SS, hold +7.7 ps at FF, 62,674 routed cells, mutants 27 of 30 and 19 of 20 |
| IR drop summed | 1.75% on VDD, 1.65% on VSS |
| Targets open | match latency of a token that shares its output word with later tokens (11 cycles against 9), fixed in release 1.1; the drop-latency miss; lane utilization at floorplan (56.1% against 53%) |
