# markaryd-trig

markaryd-trig is the causal cluster trigger of a neutrino telescope's shore-station trigger ASIC,
implemented in IHP SG13G2 at 156.25 MHz. It merges four 64-bit hit streams into one time-ordered
stream of one hit per cycle, tests each hit against the 72 hits issued before it for causal
coincidence, and emits a trigger record when the unclaimed causal partners of a hit reach the
programmed majority. The design is one top level (`trig_top`, with 12 SRAMs) and one window tile
(`trig_tile`) that is hardened once and placed four times.

![trig_top after routing](runs/trig_top_routed.png)

The design is signed off at its targets. Run M4, `make signoff` in a clean clone at commit
d50f849 with an empty build folder, rebuilt both levels to GDS and gave SIGNOFF PASS at the tile
and at the top, and every check of the project's own that it runs passed, among them the flat
timing across the hierarchy with 0.469 ns of core skew against 0.6 ns (`runs/signoff_M4.txt`).
It ran on a second build machine and gave the same layout as runs R4 and R5 and the same sign-off
figures as M3. `signoff/pending` is empty. The outline in the table below is the one proposed
for the RTL freeze. The top's whole sign-off runs leave out the kit's extra DRC rules, which
run X2 passed on its own (see below the table).

## Targets and measured results

Timing figures are sign-off's, on extracted parasitics with propagated clocks, 5% OCV and the
locked uncertainty, unless the row names another check. Run names refer to `runs/index.rst`.
T7 and T8 are the whole sign-off runs on the layout of aa3cbd5, R5 the flow's own checks on that
layout, and M4 the `make signoff` run that rebuilt it from a clean clone at d50f849.

| target | required | measured | commit, run |
|---|---|---|---|
| core clock setup, slow corner (1.08 V, 125 C) | 6.4 ns, slack >= 0 | tile +0.316 ns, top +0.350 ns | aa3cbd5 T7, T8 |
| hold, fast corner | slack >= 0 | tile +0.114 ns, top +0.090 ns | aa3cbd5 T7, T8 |
| claim-loop crossings, flat across the hierarchy | slack >= 0, no exception | all pass; worst setup +0.458 ns (counts from u_tile2), worst hold +0.268 ns (broadcast into u_tile2) | aa3cbd5 R5, `make flat-routed` |
| core skew across tiles and top | <= 0.6 ns | 0.469 ns slow, 0.230 ns fast | d50f849 M4, `make flat-routed` |
| SRAM clock pins against their read-capture flops | not late | every SRAM at least 0.218 ns early | aa3cbd5 R5, `6_final.clock.rpt` |
| throughput | 1.0 hit per cycle | 1.0 (`bench_hits_per_cycle`) | aa3cbd5 T8 |
| latency, merge output to east pins | <= 16 cycles | 12 to 13 cycles | d50f849 M4, `make unit` |
| static IR drop, tile share | <= 1% | 0.128% (VSS), 0.075% (VDD) | aa3cbd5 T7 |
| static IR drop, top share | <= 2% | 0.237% (VDD), 0.158% (VSS) | aa3cbd5 T8 |
| static IR drop, tile and top together | <= 3% | 0.312% (VDD), 0.285% (VSS) | d50f849 M4, `make ir-total` |
| tile utilization, routed | 66% | 65.4% | aa3cbd5 R5, `make check-final-trig_tile` |
| top utilization, routed (placeable area) | 60% | 60.7% | aa3cbd5 R5, `make check-final-trig_top` |
| tile outline | from 66% | 770.9 x 839.2 um die, 755.5 x 824.0 um core | aa3cbd5 R5 |
| die | <= 7 mm2 | 4.739 mm2 (2755.2 x 1719.9 um), core 2739.8 x 1704.8 um | aa3cbd5 R5 |
| scan chains | one domain, about 1,000 flops at most | tile 4 chains of up to 806 flops; top 24 chains (16 through the tiles) of up to 662 | aa3cbd5 R5, `make check-final-*` |
| scan shift after each reset, both levels | every chain returns its pattern | pass | d50f849 M4, `make scan-tile scan-top` |
| no unknown control output after reset | none | pass | d50f849 M4, `make xcheck` |
| routed netlists equal to the RTL | proved | both register by register, the top's 36 bits that reset to 1 paired with their complement (`tools/README.rst`) | d50f849 M4 (tile), b6c959e layout (top), `make equiv-routed-*` |
| tile cells (first synthesis) | about 26,000 | 19,843 at TILE_ENTRIES = 18 | cea5058 S2 |
| top cells (synthesis) | about 24,000 | 13,622 with the tiles as macros | aa3cbd5 T8 |
| DRC, LVS, antennas, routing | clean | clean at both levels; the top's sign-off DRC without the kit's extra rules | aa3cbd5 T7, T8 |
| DRC with the kit's extra rules, top | no marker | 0 markers | d50f849 X2 |
| antennas across the tile edges (kit deck, diodes only count) | no marker | 0 markers on the top's GDS | d50f849 A1 |
| power, workload | | tile 23.2 mW, top 142.6 mW with its tiles | aa3cbd5 T7, T8 |
| mutants caught, all / control | 85% / 70% | tile 90% / 100%, top 90% / 95% | aa3cbd5 T7, T8 |
| lines / branches covered | 90% | tile 100% / 100%, top 98.3% / 97.3% | aa3cbd5 T7, T8 |

The kit's extra DRC rules take over an hour at the top, so the top's sign-off configuration
leaves them out, as a release run does for a design of this size; they pass in the tile's runs.
Run X2 turned them on in a scratch copy of the configuration and ran sign-off's drc check alone
on the top's GDS of M4, the final layout. It passed with no marker of the maximal rule set
(`runs/signoff_trig_top_X2.txt`), as X1 had on the layout of 1c7b3a8.

## Building and testing

The tools that the build needs are the installed `signoff` command (the project's sign-off),
OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the four tools that
`tools/README.rst` names for synthesis, place and route, simulation and equivalence. The IHP
SG13G2 kit is read from `$PDK_ROOT`.

The test command is

    make ci

It runs the unit testbenches, sign-off's lock, design, bench, coverage and mutant checks at both
levels, synthesis and the equivalence of the tile's netlist, the layout of both levels through
detailed routing and the ECO stage to GDS, and sign-off's early checks on each placed design.
It then runs the project's own checks on that build, each of which also runs once on a bad input
that it must fail: router DRC, routed slack and wiring; the floorplan, utilization and scan chains
on the stitched and the routed design; flat timing and skew across the hierarchy; the scan shift
through every chain after each reset; the four-state check after reset; equivalence of both
routed netlists with the RTL; and the IR-drop sum. Each step logs to `build/ci/`. A miss of the
project's own checks passes there only while `signoff/pending` lists it. The rehearsal in a clean
clone with an empty home folder at 10f1888 passed all 27 steps in 23 minutes.

`make signoff` rebuilds both levels to GDS and their hand-off views, runs the whole sign-off of
the tile and then of the top, and runs the project's own checks (`make unit flat-routed scan-tile
scan-top xcheck equiv-routed-tile equiv-routed-top ir-total`) on that build. `make handoff` writes
each level's GDS, LEF, Liberty and SPEF at three corners, netlist and SDC to `build/handoff/`.

Other targets: `make synth`, `make layout`, `make report-trig_top`, `make picture-trig_top`,
`make unit`, `make sim PLUSARGS=+test=workload`, and `make run-trig_top SCRIPT=FILE STAGE=4_cts`
to open a saved stage.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and the self-checking top-level testbench |
| `tests/` | unit testbenches (`unit/`), the project's own checks (`scan/`, `xcheck/`, `equiv/`, `ir/`, `routed/`) and their inputs (`cases/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage |
| `tools/` | tool commands, the synthesis script and tool versions |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run table, run records, pictures and report excerpts |
