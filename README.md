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
(top layout of commit 37cc9fd, run 13). The lane alone is in
`doc/images/lzd_lane_layout.png`.*

**The lane is open on one goal; the top signed off on the older lane.** The
whole sign-off runs of the lane and the top ended in SIGNOFF PASS at record
13, and the project's own checks passed on the same builds. Both levels
were built from an empty build folder by the Makefile's layout targets at
commit 37cc9fd and judged one after the other; `make signoff` as a single
command has not been run end to end. Since then the lane's RTL changed for
match latency (record 14). Its whole sign-off on the new layout ends in
SIGNOFF OPEN: every check passes but the latency goal, which is 10 cycles
for matches of 529 bytes or more and stands in `signoff/pending`. The top
has not been rebuilt or judged on the new lane. The other limits of this
work are listed under Open.

## Targets and results

Figures come from the whole sign-off runs of record 13 (the top's layout of
commit 37cc9fd, built from an empty build folder) and, for the lane rows
marked 14, from the lane's whole sign-off run of record 14 on the RTL of
commit 179b919. The SRAM and register-file macros have typical timing views
only, so paths through them are estimates with a 10% derate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lane setup at SS, 5% OCV | slack >= 0 at 1.0 ns | +37.3 ps at SS (+145.1 TT, +200.7 FF) | 14, sign-off |
| Lane hold at SS and FF | slack >= 0 | +45.1 ps SS, +21.0 ps FF | 14, sign-off |
| Top setup at SS, 5% OCV | slack >= 0 at 1.0 ns | +20.2 ps at SS (+162.8 TT, +220.6 FF); lanes timed by their views | 13, sign-off |
| Top hold at SS and FF | slack >= 0 | +37.8 ps SS, +9.4 ps FF | 13, sign-off |
| Flat timing across both levels | slack >= 0 | +16 ps setup at SS, +9 ps hold at FF, within 4 ps of the top's own report (`make check-flat-top`) | 13 |
| West, east, ring port budgets | 400 ps, 450 ps, 5 ns outside | in the SDC of both modes; sign-off's sdc check passes at both levels | 13, sign-off |
| Match latency, lane input to output | 9 cycles or fewer | 10: 9 or fewer for 4,350 lone tokens without contention, 10 for 12 of 66 matches of 529 bytes or more (open); 11 for tokens marked for a bank conflict | 14, lane bench, `latency` |
| Lane throughput, literal runs | 16 bytes a cycle | 16.0 | lane bench, `workload` |
| Lane throughput, long bank-disjoint copies | 16 bytes a cycle | 16.0 (offsets up to 65,536) | lane bench, `workload`, `offsets` |
| Tokens parsed per cycle | planned 3, accepted 2 to 4 | 2 (run 04); 1.60 tokens and 8.00 bytes a cycle on a run of short tokens | lane bench, `tokens`, run 19 |
| Engine throughput, four streams | 64 bytes a cycle | 64.0 | top bench, `workload` |
| Scoreboard hit and stall decision | one cycle | assertion in `lzd_scoreboard`, which holds in every bench run on the RTL under sign-off | 13 |
| SLVT share | at most 32% at each level | lane 4.75%, top 7.84% of standard cells (`make check-slvt-lane`, `check-slvt-top`) | 13 |
| Static IR drop, per rail | 2.5% in all (1.0% lane, 1.5% top) | lane 0.67% VDD, 0.49% VSS (record 14); top 1.24% VDD, 1.07% VSS (record 13, with the lane of record 13 at 0.66% and 0.57%: sum 1.90% VDD, 1.65% VSS) | 13, 14, sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met at both levels; worst top slew 0.120 ns against 0.32 ns | 13, sign-off |
| Lane starting utilization | 53% | 54.1% at floorplan, 58% routed | 01, 05 |
| Channels between lanes | 12 um at most, plain | 10.092 um, no cell and no signal wire across | 06, 13 |
| No netlist instantiates `fakeram_256x128` | none | none (`make check-kit`) | CI |
| Cells | lane about 26,000, top about 16,000 (limits allow twice) | synthesis: lane 32,217 (record 14), top 28,492 | 13, 14 |

## Closed and open

Closed at this commit:
- Specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`), with the first review's R1 to R11, the
  second review's S1 to S6 and the token-chaining review's C1 to C8 each
  tied to a test or a run.
- Reference model with its own tests (`model/`), and both testbenches,
  twelve runs each, passing in the simulator and under sign-off with the
  figures above.
- Full RTL of both levels, with `TOKENS_PER_CYCLE` = 2 (run 04). It was
  frozen at 88bd598 and changed since for the reset qualifier of the
  assertions (54a825d), the second review (d5a55ec: a 17-bit window, so that
  offset 65,536 decodes; b19944c: binding by `in_format`, configuration held
  from binding, the first configuration copy after a core reset dropped),
  the relays between the strips (b46b292) and match latency (179b919: output
  words back on block boundaries after a flush, faster match-length bytes of
  255). The mutant survivors added assertions only (fb82733, baadf8b). Each
  change has its record.
- Constraints for `func` and `shift` at both levels; synthesis, scan swap and
  stitching, floorplan, power grid, placement, clock tree, routing, ECO and
  finishing stages for both levels, each stage redone only when the content
  of its inputs changes.
- Both levels routed with no router violation, their GDS (the top's with the
  lanes merged in) and their hand-off views: `make handoff` collects GDS,
  LEF, Liberty per corner, netlist, SPEF and SDC of both levels.
- Whole sign-off runs of both levels ending in SIGNOFF PASS (record 13),
  and the lane's run on its latency fixes ending in SIGNOFF OPEN on the
  latency goal alone (record 14), recorded in `runs/signoff.csv`. No wire
  crosses the lane column: the
  dispatcher's stream numbers reach the packer through relays in the north
  strip, which cleared the top's slew miss of records 10 to 12.
- The top's power grid: filled M8 and M9 fed at 104 bump pads on a 50 um
  array, the lane's supply pins described in pieces, and the FIFO macros'
  own straps (records 08 and 10). Sign-off counts each lane at the 154.8 mW
  of its own run.
- The project's own checks (`scripts/checks.mk`), all passing on the builds
  of record 13: scan shift through every chain (top 32 chains of 679 to
  1,164 flops), four-state reset check, SLVT share, IR sum, flat timing, and
  the floorplan checks with their seeded faults. The chain latency check
  added since fails (see Open).
- CI (`make ci`): 12 of 12 steps passed in 14 minutes on a clean clone of
  commit db12497.

Open:
- Match latency is 10 cycles for LZ4 matches of 529 bytes or more, whose
  second and later length bytes of 255 the parser sums a cycle after the
  token (record 14, `signoff/pending`). A parser change that ends the
  whole length field in the token's own cycle met 9 cycles but lost 20 ps
  of setup at SS in layout, on an input port path, and was not kept
  (record 14).
- A short copy that ends inside its output word, followed at once by a
  further token, waits for that token's bytes and can take 10 cycles. The
  interface counts such a token as not alone, and no bench run measures it
  (record 14).
- The top has not been rebuilt or signed off on the lane of record 14. Its
  bench passes on the new lane RTL, but its layout, flat timing and the
  project's own checks still rest on the lane of record 13.
- `TOKENS_PER_CYCLE` is 2, not the planned 3: at 3 synthesis misses 1.0 ns
  by 8 ps and at 4 by 130 ps (run 04). On a run of short tokens the lane
  takes 1.60 tokens and 8.00 bytes a cycle (lane bench, `tokens`, run 19).
  Snappy elements are not chained, and run at half the LZ4 rate in bytes;
  whether Snappy must reach 2 tokens a cycle is not settled (review C5).
- A match token that shares its input word with further tokens leaves after
  11 cycles (the first of four matches at offset 32) or 10 (the fifth of five
  at offset 1), against 9. `make check-chain-latency` runs these cases and
  fails, listed in `signoff/pending`; the bound's scope for such tokens is
  not settled (token-chaining review C4, run 19).
- Slack is thin: +15.4 ps setup in the lane, +20.2 ps setup and +9.4 ps hold
  at FF in the top. The top's setup repairs keep 30 ps in hand because
  detailed routing moved the worst slack by up to 19 ps (record 13).
- Mutant survivors: two in the lane's draw (the spare entry's flush flag,
  and the output assembler's push-data select) and three in the top's (the
  bank stage's clock-gate enable, which changes only power; stale window
  bytes above the count; a segmenter drop select). Four of them now fail a
  unit assertion in bench runs when applied by hand. The push-data select
  changes no port, by a proof on the output assembler and a reading of its
  neighbours (record 15). All five still count as survivors in sign-off's
  mutant check, whose bench runs the mutated netlist without the RTL's
  assertions.
- The top's mutants take about 21 minutes, so CI runs only the lane's; the
  top's pass in its whole sign-off run.
- The routed top holds about 64,600 cells against the estimate of 16,000,
  most of them hold buffers on scan-shift inputs and FIFO macro pins; the
  synthesized netlist (28,492) is within the limit.
- A stream of a format that no lane is set to waits at the head and blocks
  the port, and a fetch unit that breaks the binding rule can stop the
  engine for good; both are stated in the interface, not prevented.
- The top's four-state check sends LZ4 first beats only, because random
  Snappy first beats stalled its traffic.
- The lane reads `in_count` on every word, so the interface requires 16 on
  every word before the last; the top always sends that.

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
clean clone took 30 minutes with fewer threads on a busy machine (record
16). CI itself has more cores free and has not been timed.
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
