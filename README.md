# markaryd-trig

markaryd-trig is the causal cluster trigger of a neutrino telescope's shore-station trigger ASIC,
implemented in IHP SG13G2 at 156.25 MHz. It merges four 64-bit hit streams into one time-ordered
stream of one hit per cycle, tests each hit against the 72 hits issued before it for causal
coincidence, and emits a trigger record when the unclaimed causal partners of a hit reach the
programmed majority. The design is one top level (`trig_top`, with 12 SRAMs) and one window tile
(`trig_tile`) that is hardened once and placed four times.

![trig_top after routing](runs/trig_top_routed.png)

The design is **not signed off** yet. Both levels are routed at full size, reach GDS and gave
SIGNOFF PASS in their whole sign-off runs (T3 for the tile, T4 for the top, both at commit
5461b23). The project's own flat timing across the hierarchy still measures 0.645 ns of core
skew against the 0.6 ns target, which `signoff/pending` lists; until that passes too, the design
is not signed off.

## Targets and measured results

Timing figures are sign-off's, on extracted parasitics with propagated clocks, 5% OCV and the
locked uncertainty, unless the row names another check. Run names refer to `runs/index.rst`.

| target | required | measured | commit, run |
|---|---|---|---|
| core clock setup, slow corner (1.08 V, 125 C) | 6.4 ns, slack >= 0 | tile +0.352 ns, top +0.173 ns | 5461b23 T3, T4 |
| hold, fast corner | slack >= 0 | tile +0.102 ns, top +0.042 ns | 5461b23 T3, T4 |
| claim-loop crossings, flat across the hierarchy | slack >= 0, no exception | all pass; worst setup +0.265 ns (configuration into u_tile2), worst hold +0.316 ns | 9dc4877 R2, `make flat-routed` |
| core skew across tiles and top | <= 0.6 ns | 0.645 ns slow, 0.314 ns fast (**open**) | 9dc4877 R2, `make flat-routed` |
| throughput | 1.0 hit per cycle | 1.0 (`bench_hits_per_cycle`) | 5461b23 T3 |
| latency, merge output to east pins | <= 16 cycles | 12 cycles | cea5058, `make unit` |
| static IR drop, tile share | <= 1% | 0.089% | 5461b23 T3 |
| static IR drop, top share | <= 2% | 0.181% | 5461b23 T4 |
| tile utilization | 66% | 68.8% routed | 9dc4877 R2 |
| top utilization (placeable area) | 60% | 61.4% routed | 9dc4877 R2 |
| die | <= 7 mm2 | 4.631 mm2 (2692.8 x 1719.9 um) | 9dc4877 R2 |
| tile cells (first synthesis) | about 26,000 | 19,843 at TILE_ENTRIES = 18 | cea5058 S2 |
| top cells (first synthesis) | about 24,000 | 13,777 with the tiles as macros | cea5058 S2 |
| DRC, LVS, antennas, routing | clean | clean at both levels; the top's DRC without the kit's extra rules | 5461b23 T3, T4 |
| power, workload | | tile 22.5 mW, top 140.0 mW with its tiles | 5461b23 T3, T4 |
| mutants caught, all / control | 85% / 70% | tile 90% / 100%, top 90% / 95% | 5461b23 T3, T4 |
| lines / branches covered | 90% | tile 100% / 100%, top 98.3% / 97.3% | 5461b23 T3, T4 |

## Building and testing

The tools that the build needs are the installed `signoff` command (the project's sign-off),
OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the four tools that
`tools/README.rst` names for synthesis, place and route, simulation and equivalence. The IHP
SG13G2 kit is read from `$PDK_ROOT`.

The test command is

    make ci

It runs the unit testbenches, sign-off's lock, design, bench, coverage and mutant checks at both
levels, synthesis, equivalence of the tile's netlist, the layout of both levels to GDS, the
floorplan checks (and their failing case), sign-off's early checks on each placed design, and the
flat timing across the hierarchy (and its failing case). Each step logs to `build/ci/`. A miss of
the project's own checks passes there only while `signoff/pending` lists it.

Other targets: `make synth`, `make layout`, `make report-trig_top`, `make picture-trig_top`,
`make unit`, `make sim PLUSARGS=+test=workload`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and the self-checking top-level testbench |
| `tests/` | unit testbenches (`unit/`) and inputs that the project's checks use (`cases/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage |
| `tools/` | tool commands, the synthesis script and tool versions |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run table, run records, pictures and report excerpts |
