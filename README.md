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
(the clean rebuild of record 20, commit 6478f7b). The lane alone is in
`doc/images/lzd_lane_layout.png`.*

**Release 1.0.** Both levels sign off at the release commit b6ea46d. One
`make signoff` in a fresh clone with an empty build folder ended in SIGNOFF
PASS for the lane and for the top, and recorded its figures in
`runs/signoff.csv`. The sign-off command's `--release` run of both levels on
the same build then compared every recorded figure with them under the
release bars (record 22). The project's own checks passed on that build,
except the chain-latency check, which fails as listed in `signoff/pending`.
The open items are listed under Closed and open.

## Release 1.0

| Item | State |
| --- | --- |
| Release commit | b6ea46d (the build's synthesis and layout inputs are those of 0477c11 and f58d443, which differ from it only in records, the formal proofs and the Makefile's release target) |
| `make signoff`, fresh clone, empty build folder | both levels SIGNOFF PASS at f58d443, figures recorded (record 22) |
| `signoff run --release`, both levels | both SIGNOFF PASS at b6ea46d, on the same build, every recorded figure within its bar of the record (record 22) |
| Hand-off views and manifest (`make handoff`) | built from that build at b6ea46d, with a manifest; the read-back passed 108 of 108 checks (record 22) |
| Own checks (`scripts/checks.mk`) | 8 of 9 pass; `check-chain-latency` fails (listed) |
| CI (`.ci/run`) | passed in a clean clone of 5314775, whose files equal the release commit's but for records and this README: 14 passed, the floorplan check open, 22 minutes (record 22) |
| Targets met | every row of the table below but those marked open |
| Targets open | match latency of a token that shares its output word with later tokens (11 cycles against 9); lane utilization at floorplan (56.1% against 53%) |

## Targets and results

Every figure below comes from the `make signoff` run of record 22 (commit
f58d443, fresh clone, empty build folder), whose figures the release run at
b6ea46d matched, unless the row names another run. They equal those of
record 20, since no input of synthesis or layout has changed since. The
SRAM and register-file macros have typical timing views only, so paths
through them are estimates with a 10% derate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lane setup at SS, 5% OCV | slack >= 0 at 1.0 ns | +28.2 ps at SS (+144.8 TT, +206.9 FF) | 22, sign-off |
| Lane hold at SS and FF | slack >= 0 | +54.3 ps SS, +22.3 ps FF | 22, sign-off |
| Top setup at SS, 5% OCV | slack >= 0 at 1.0 ns | +31.7 ps at SS (+194.1 TT, +265.4 FF); lanes timed by their hand-off views | 22, sign-off |
| Top hold at SS and FF | slack >= 0 | +27.8 ps SS, +7.7 ps FF | 22, sign-off |
| Flat timing across both levels | slack >= 0 | +32 ps setup at SS, +8 ps hold at FF, equal to the top's own report within 1 ps, on the hand-off SPEF | 22, `make check-flat-top` |
| West, east, ring port budgets | 400 ps, 450 ps, 5 ns outside | in the SDC of both modes; sign-off's sdc check passes at both levels | 22, sign-off |
| Port register skew | 5% of the period or 30 ps | top 20.5 ps (`core_clk`), lane 5.5 ps | 22, sign-off |
| Match latency, lane input to output | 9 cycles or fewer, without contention | 9 over 5,623 lone tokens and the two directed cases; 11 for 724 tokens marked for a bank conflict; 11 for the first of four tokens that share one output word, and 10 or 11 for 54 of 153 such tokens in a wider population (open) | 22, lane bench `latency`; `make check-chain-latency` |
| Lane throughput, literal runs | 16 bytes a cycle | 16.0 | 22, lane bench `workload` |
| Lane throughput, long bank-disjoint copies | 16 bytes a cycle | 16.0 (offsets 1 to 65,535) | 22, lane bench `workload`, `offsets` |
| Tokens parsed per cycle | planned 3, accepted 2 to 4 | `TOKENS_PER_CYCLE` = 2 (run 04); 1.60 tokens and 8.00 bytes a cycle on a run of short tokens | 22, lane bench `tokens` |
| Engine throughput, four streams | 64 bytes a cycle | 64.0 | 22, top bench `workload` |
| Scoreboard hit and stall decision | one cycle | assertion in `lzd_scoreboard`, which holds in every bench run | 22, sign-off bench |
| SLVT share | at most 32% at each level | lane 13.2%, top 7.7% of standard cells | 22, `make check-slvt-lane`, `check-slvt-top` |
| Static IR drop, per rail | 2.5% in all (1.0% lane, 1.5% top) | lane 0.65% VDD, 0.58% VSS; top 1.09% VDD, 1.07% VSS; sum 1.75% VDD, 1.65% VSS | 22, sign-off, `make check-ir-sum` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met at both levels; worst slew 0.239 ns in the lane and 0.119 ns at the top, against 0.32 ns | 22, sign-off |
| Clock slew at the pins | 60 ps at TT | 33.0 ps at both levels | 22, sign-off |
| Lane starting utilization | 53% | 56.1% at floorplan, outside the check's band of 50% to 56% (open) | 20, `make lane-floorplan-check`; CI trial at 9b55915 |
| Outlines | lane at most 49,100 um2, top at most 277,000 um2 | lane 49,064 um2 (312.2 x 157.1 um), top 276,726 um2 (400.4 x 691.2 um) | 22, sign-off goals |
| Channels between lanes | 12 um at most, plain | 10.092 um, no cell and no signal wire across | 13 |
| No netlist instantiates `fakeram_256x128` | none | none, and no view of it in the kit copy | 20, `make check-kit`, `check-kit-views` |
| Cells | lane about 26,000, top about 16,000 (limits allow twice) | synthesis: lane 33,320, top 28,479; routed: lane 40,415, top 62,674, engine 224,334 | 22, sign-off size and placement |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | lane 28 of 30 and 20 of 20; top 27 of 30 and 19 of 20 | 22, sign-off |
| Workload power, typical | none | lane 155.2 mW, top 735.7 mW with the lanes | 22, sign-off |

## Latency and throughput beside the pre-release plan

Each measured figure comes from a bench run inside the whole sign-off of
record 22 (`make signoff` at commit f58d443; the release run at b6ea46d gave
the same figures). The plan's figure is the one it gave before the
256x128 macro was withdrawn (doc/plan.rst, Latency and throughput against
the plan).

| Figure | Pre-release plan | Measured | Bench run and commit |
| --- | --- | --- | --- |
| Match latency, worst over lone tokens without contention | 9 cycles at most (8 planned) | 9 (5,623 tokens and the two directed cases) | lane `latency`, f58d443 |
| Match latency of tokens marked for a bank conflict | no figure (the read waits) | 11 (724 tokens) | lane `latency`, f58d443 |
| Lane throughput inside literal runs | 16 bytes a cycle | 16.0 | lane `workload`, f58d443 |
| Lane throughput inside long bank-disjoint copies | 16 bytes a cycle | 16.0 | lane `workload`, `offsets`, f58d443 |
| Engine throughput, four streams | 64 bytes a cycle | 64.0 | top `workload`, f58d443 |
| Short-token rate | 3 tokens a cycle (`TOKENS_PER_CYCLE` = 3) | 1.60 tokens and 8.00 bytes a cycle, with `TOKENS_PER_CYCLE` = 2 | lane `tokens`, f58d443 |

## Closed and open

Closed at this commit:
- Specification (`doc/plan.rst`, `doc/interface.rst`) and the review tables
  (`doc/design_review.rst`): the first review's R1 to R11, the second
  review's S1 to S6, the token-chaining review's C1 to C8 and the latency
  changes' review L1 to L6, each tied to a test or a run. The latency
  review's held cases now run as streams too: errors, resets and copies at
  offset 65,536 around the word that realigns the output after a flush, and
  the reach of the recent-output register (record 21).
- Reference model with its own tests (`model/`), and both testbenches,
  twelve runs each, passing in the simulator and under sign-off. The lane's
  `latency` run measures 5,623 lone match tokens after an input pause, over
  every output alignment, 0 to 64 literals, offsets 1 to 65,536, LZ4 length
  fields of 1 to 64 bytes of 255 and Snappy copies, and fails any token
  without contention above 9 cycles (records 14 and 21). Every measured
  token of the lane bench is classed by the interface's contention rules,
  and the `reset` and `backpressure` runs hold their lone tokens to the
  bound (record 21).
- Full RTL of both levels, with `TOKENS_PER_CYCLE` = 2 (run 04). It was
  frozen at 88bd598 and changed since for the reset qualifier of the
  assertions (54a825d), the second review (d5a55ec, b19944c), the relays
  between the strips (b46b292) and match latency (179b919: output words back
  on block boundaries after a flush and the first length byte of 255 with
  its token; 041312d: the whole length field with its token). The surviving
  mutants added assertions only (fb82733, baadf8b). Each change has its
  record.
- Constraints for `func` and `shift` at both levels; synthesis, scan swap and
  stitching (by clock net in the lane since record 17), floorplan, power
  grid, placement, clock tree, routing, ECO and finishing stages for both
  levels, each stage redone only when the content of its inputs changes.
  Each hold repair writes its endpoints by class (record 17).
- Whole sign-off runs of both levels from one `make signoff` in a fresh clone
  with an empty build folder, both SIGNOFF PASS, with their figures in
  `runs/signoff.csv`, and the release run of both levels (record 22). No
  wire crosses the lane column, and the top's power grid is fed at 104 bump
  pads on a 50 um array (records 08, 10 and 13).
- The project's own checks on that build (`scripts/checks.mk`): scan shift
  through every chain (lane 4 chains of 1,161 and 1,162 flops, top 32 of 679
  to 1,164), four-state reset checks of both levels, SLVT share, IR sum and
  flat timing pass. The flat timing now reads the hand-off SPEF and equals
  the top's own report. The chain-latency check fails, as listed under
  Open.
- Hand-off: `make handoff` writes each level's routed database (and DEF),
  GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and both modes' SDC, with
  a manifest of sizes and SHA-256 sums written by `scripts/handoff_manifest.py`.
  The SPEF is extracted again from the routed DEF as sign-off extracts it,
  and the Liberty is written on it; the top's sign-off times the lanes by
  these views. `make handoff-read-back` reads every view back in OpenROAD and
  KLayout, and fails on each of four seeded faults. The three timing
  mismatches of record 20's build came from the kit's clock-gate arc
  condition in the read-back session and from the layout's own extraction,
  and both are fixed (record 18). The kit copy keeps no view of
  `fakeram_256x128` (`make check-kit-views`, with seeded faults), and no
  netlist names it (`make check-kit`).
- Integration notes (`doc/integration.rst`), their measured tables written
  from the release build by `make integration-figures`.
- Every surviving mutant has a test or a decided proof: four RTL assertions
  that fail bench runs when the mutant is applied by hand, a proof for the
  push-data select, streams of the lane's `tokens` run for the parser's two
  field lookups, streams of the top's `gaps` run that catch the parser
  survivors of lanes 2 and 3, and a proof by k-induction that the
  assembler's held bytes are the open block's own, which covers the top's
  byte-10 survivor (record 15).
- CI (`make ci`) runs both levels' mutants and both four-state checks; the
  top's four-state check sets lanes of both formats over the ring and sends
  Snappy streams as well as LZ4 (record 16).

Open:
- A match token that shares its output word with later tokens of the same
  input word waits for them: the first of four matches at offset 32 leaves
  after 11 cycles, against 9 (token-chaining review C4, latency review L1).
  In a wider population of 768 tokens with 1 to 3 further tokens in their
  input word, the 615 alone take 9 cycles at most, and 54 of the 153 that
  share their output word take 10 or 11 (record 21). The interface counts
  such a token as not alone, and whether the bound should cover it is for
  the requirement's owner. `make check-chain-latency` keeps these cases and
  fails, listed in `signoff/pending`. Meeting 9 would put short words, and
  so short beats at the top, into runs of short tokens.
- A lone token whose copy meets a bank conflict with the history writes of
  its own literals takes up to 11 cycles (latency review L2: 65 of 272 such
  tokens at 10 and 4 at 11). The contention definition counts every bank
  conflict, so `match_latency_conflict_cycles` (11) has no bound.
- The lane's utilization at floorplan is 56.1%, outside the floorplan check's
  band around the specification's 53%, because the parser's whole-length
  lookups added about 1,100 cells inside the outline fixed at RTL freeze.
  Listed in `signoff/pending`; CI counts it as open.
- `TOKENS_PER_CYCLE` is 2, not the planned 3: at 3 synthesis missed 1.0 ns
  by 8 ps and at 4 by 130 ps (run 04). Snappy elements are not chained and
  run at half the LZ4 rate in bytes; whether Snappy must reach 2 tokens a
  cycle is not settled (review C5).
- Mutant survivors in sign-off's counts, which leave out RTL assertions and
  the project's formal proofs: in the lane's draw the spare entry's flush
  flag and the push-data select; in the top's draw three lane mutants that
  RTL assertions catch when applied by hand (2, 4 and 10) and the
  assembler's byte-10 select (93), which the held-bytes proof covers. That
  proof rests on input rules read in the RTL of the segmenter and crossbar,
  not proved. Both levels meet the bars (lane 28 of 30 and 20 of 20, top 27
  of 30 and 19 of 20).
- The output assembler's flush branch (`emit_flush`) is reached by no run:
  after the realignment of record 14, a reading of the RTL finds no input
  that reaches it, which was not proved (record 21).
- Hold at the top is thin: +7.7 ps at FF, on a scan link between two clock
  gates of the packer. Stitching the top's chains by clock net removes that
  class, but in its one trial it lost 1.7 ps of setup and 0.5 ps of hold
  (record 17), so the top still stitches by location.
- The routed engine holds 224,334 cells against the estimate of 120,000,
  most of the excess hold buffers on scan links, FIFO macro pins and ports
  and buffers on the strips' long wires (doc/plan.rst, Size as built). The
  synthesized netlists are within the limits.
- A stream of a format that no lane is set to waits at the head and blocks
  the port, and a fetch unit that breaks the binding rule can stop the
  engine for good; both are stated in the interface, not prevented.
- The lane reads `in_count` on every word, so the interface requires 16 on
  every word before the last; the top always sends that.
- The layout pictures are from the build of record 20, whose layout stages
  had the same inputs as the release build's.


## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, mutant and coverage checks of the sign-off
command on both levels, the four-state checks of both levels and their seeded
faults, the lane's flow through placement with its equivalence proof and
floorplan check (and the check's seeded faults), the early constraint checks
of both levels (the top synthesized with the lane as a box), the
withdrawn-SRAM check and the model's tests. The top's function checks, the
longest step, run beside the others on 7 cores while the others take 8. A
step that fails while `signoff/pending` lists it under its own name counts as
open, not failed. `.ci/run` in a clean clone of 5314775 passed 14 steps
with the floorplan check open, in 22 minutes (record 22).

`make signoff` rebuilds both levels from a clean checkout to GDS with their
views, runs the whole sign-off of each with `--record` (which writes
`runs/signoff.csv`) and then the project's own checks. `make release` then
runs the whole sign-off of both levels again with `--release`, which
compares every recorded figure with the committed `runs/signoff.csv`, and
builds and reads back the hand-off. Commit `runs/signoff.csv` between the
two. In record 22, with `SIGNOFF_CORES=12` on the command line, the layouts
took 19 minutes from an empty build folder, and the lane's and the top's
sign-off 22 and 88 minutes. `make handoff` collects the hand-off views of
both levels under `build/handoff/` with a manifest, and `make
handoff-read-back` reads them back in OpenROAD and KLayout (record 18). The
integration notes are in `doc/integration.rst`.

The project needs the `signoff` command (sign-off), the four tools listed in
`tools/README.rst` (synthesis, layout, simulation, equivalence), OpenROAD and
KLayout for pictures, the GDS merge, the hand-off SPEF and the read-back,
Verilator, SymbiYosys for two proofs, and Python 3 with pytest, lz4 and python-snappy (`.ci/run`
installs the Python packages). `build/` holds every result and is never
committed.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the partition, `top/` the top |
| `tb/` | Testbenches, macro models, scan and four-state benches, two formal proofs |
| `model/` | Reference decoder, stream builders, case generators and their tests |
| `tests/` | Generated cases (`cases/`) and the own checks' bad inputs (`own/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Kit set-up and the layout stages of both levels |
| `tools/` | Everything that names the tools, with their versions |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | The project's own checks, hand-off manifest and read-back |
| `doc/` | Plan, interface, integration notes, review tables |
| `runs/` | Run table and records |
