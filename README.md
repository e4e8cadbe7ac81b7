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
SIGNOFF PASS (run 05). The top has reached a routed database and GDS, and its
first whole sign-off run (run 07) passes timing, LVS, mutants and coverage but
misses gate-level simulation, slew and static IR drop. What remains open is listed below and
in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`):
the lane's from the layout of commit cfdfd6b, the top's from the layout of
commit bbe1621, both on the RTL frozen at commit 88bd598.
The SRAM and register-file macros have typical timing views only, so paths
through them are estimates with a 10% derate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lane setup at SS, 5% OCV | slack >= 0 at 1.0 ns | +42.0 ps at SS (+149.5 TT, +205.8 FF) | 05, sign-off |
| Lane hold at SS and FF | slack >= 0 | +51.6 ps SS, +19.1 ps FF | 05, sign-off |
| Top setup at SS, 5% OCV | slack >= 0 at 1.0 ns | +45.0 ps at SS (+180.6 TT, +256.4 FF); lanes timed by their views | 07, sign-off |
| Top hold at SS and FF | slack >= 0 | +31.4 ps SS, +8.6 ps FF | 07, sign-off |
| Flat timing across both levels | slack >= 0 | +37.8 ps setup at SS, +8.5 ps hold at FF, by the flat-timing script on the routed top before finishing | 06 |
| West, east, ring port budgets | 400 ps, 450 ps, 5 ns outside | in the SDC of both modes; sign-off's sdc check passes at the lane, and at the top | 05, 07, sign-off |
| Match latency, lane input to output | 9 cycles or fewer | 9 (8 for the review's R1 cases) | lane bench, `latency` |
| Lane throughput, literal runs | 16 bytes a cycle | 16.0 | lane bench, `workload` |
| Lane throughput, long bank-disjoint copies | 16 bytes a cycle | 16.0 | lane bench, `workload`, `offsets` |
| Engine throughput, four streams | 64 bytes a cycle | 64.0 | top bench, `workload` |
| Scoreboard hit and stall decision | one cycle | assertion in `lzd_scoreboard`, which holds in every bench run on the RTL under sign-off | 05, 07 |
| SLVT share | at most 32% at each level | lane 3.4%, top 6.9% of standard cells (`make check-slvt-lane`, `check-slvt-top`) | 05, 06 |
| Static IR drop, per rail | 2.5% in all (1.0% lane, 1.5% top) | lane 0.71%; top 20.1% VDD and 17.3% VSS, a miss | 05, 07 |
| Lane starting utilization | 53% | 54.1% at floorplan, 58% routed | 01, 05 |
| Channels between lanes | 12 um at most | 10.092 um | 06 |
| No netlist instantiates `fakeram_256x128` | none | none (`make check-kit`) | CI |
| Cells | lane about 26,000, top about 16,000 (limits allow twice) | synthesis: lane 30,573, top 28,021 | 04, 06 |

## Closed and open

Closed at this commit:
- Specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`) with every finding R1 to R11 tied to a run.
- Reference model with its own tests (`model/`), and both testbenches, twelve
  runs each, passing in the simulator and under sign-off with the figures
  above.
- Full RTL of both levels, with `TOKENS_PER_CYCLE` = 2 (run 04).
- Constraints for `func` and `shift` at both levels; synthesis, scan swap and
  stitching, floorplan, power grid, placement, clock tree, routing, ECO and
  finishing stages for both levels; the lane's timing views per corner.
- The lane's routed database and GDS, and its whole sign-off run (run 05).
- The top routed with no router violation (run 06) and its GDS merged with the
  lanes'.
- The project's own checks (`scripts/checks.mk`): scan shift through every
  chain, four-state reset check, SLVT share, IR sum, flat timing.

Open:
- The top's gate-level simulation (`lzd_top:gatesim` in `signoff/pending`):
  the lane's RTL assertions fire from the all-ones and third random starts
  before the top's reset tree reaches the lanes. The lane's assertions need a
  first-reset qualifier, which is an RTL change after freeze and a new run of
  both levels.
- The top's slew check (`lzd_top:electrical:slew/*`): 16 repeater inputs on
  west-to-east nets that cross the lane column reach 0.4465 ns against
  0.32 ns at sign-off's extraction. The top needs an ECO stage that buffers
  them in the north strip or lifts them to M7; the stage does not exist yet.
- The top's whole sign-off run (run 07) ends in SIGNOFF FAIL: 26 checks
  pass (DRC, LVS, routing, timing, levels among them) and gatesim,
  electrical, ir and record fail; each stands in `signoff/pending`.
- The top's static IR drop (`lzd_top:ir`): 20.1% on VDD and 17.3% on VSS
  at the lanes' centers against 1.5%, with each rail fed over its four M9
  stripes. The cause is not analysed yet; the top's M7 to M9 grid and the
  bump sites as sign-off sources are the next work, and the IR sum of both
  levels (`make check-ir-sum`) fails until then.
- Flat timing across both levels through `make check-flat-top`, which
  compares with the top run's report.json: not yet run on the final top. The
  script was run by hand on the routed top before finishing (run 06).
- `TOKENS_PER_CYCLE` is 2, not the planned 3: at 3 synthesis misses 1.0 ns
  by 8 ps and at 4 by 130 ps (run 04). No bench run measures the short-token
  rate, which scratch runs put near 7.5 bytes a cycle at 2. The token chaining
  has had no review of its own.
- The top's mutants take about 21 minutes, so CI runs only the lane's; the
  top's pass in the whole sign-off run.
- `make signoff` from a clean checkout synthesizes the top before the lane's
  slow view exists, since the view is looked up when make starts, so its top
  netlist can differ from the one laid out here, which read the view.
- The routed top holds 61,577 cells against the estimate of 16,000, about
  16,900 of them hold buffers on scan-shift inputs and FIFO macro pins; the
  synthesized netlist (28,021) is within the limit.
- The lane reads `in_count` on every word, so the interface requires 16 on
  every word before the last; the top always sends that.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench and lane mutant checks of the sign-off command
on both levels, the lane's flow through placement with its equivalence proof
and floorplan check (and the check's seeded faults), the early constraint
checks of both levels, the withdrawn-SRAM check and the model's tests, in
about 16 minutes. `make signoff` rebuilds both levels from a clean checkout to
GDS and runs the whole sign-off of each and the project's own checks; it takes
about an hour.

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
