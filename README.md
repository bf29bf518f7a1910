# markaryd-trig

markaryd-trig is the causal cluster trigger of a neutrino telescope's shore-station trigger ASIC,
implemented in IHP SG13G2 at 156.25 MHz. It merges four 64-bit hit streams into one time-ordered
stream of one hit per cycle, tests each hit against the 72 hits issued before it for causal
coincidence, and emits a trigger record when the unclaimed causal partners of a hit reach the
programmed majority. The design is one top level (`trig_top`, with 12 SRAMs) and one window tile
(`trig_tile`) that is hardened once and placed four times.

![trig_top after routing](runs/trig_top_routed.png)

Both levels are signed off at their targets on the frozen outline. Run M5, `make signoff` in a
clean clone at commit a95dc68 with an empty build folder, rebuilt both levels to GDS and their
hand-off views, gave SIGNOFF PASS at the tile and at the top with the outline goals in, and every
own check that it runs passed, among them the flat timing across the hierarchy with 0.484 ns of
core skew against 0.6 ns (`runs/signoff_M5.txt`). One item stays open in `signoff/pending`: the
top's global route still leaves 272 tracks over its adjusted capacity at the mouths of the two
table strips, down from 3,293, after the attempts in `runs/congestion_top.rst`. Detailed routing
is clean there. The top's whole sign-off runs leave out the kit's extra DRC rules, which run X3 ran on their own
(see below the table).

## Targets and measured results

Timing figures are sign-off's, on extracted parasitics with propagated clocks, 5% OCV and the
locked uncertainty, unless the row names another check. Run names refer to `runs/index.rst`.
M5 is the `make signoff` run at a95dc68, whose layout is that of G4 (top) and R4 (tile).

| target | required | measured | commit, run |
|---|---|---|---|
| core clock setup, slow corner (1.08 V, 125 C) | 6.4 ns, slack >= 0 | tile +0.316 ns, top +0.273 ns | a95dc68 M5 |
| hold, fast corner | slack >= 0 | tile +0.114 ns, top +0.089 ns | a95dc68 M5 |
| claim-loop crossings, flat across the hierarchy | slack >= 0, no exception | all pass; worst setup +0.318 ns (trigger into u_tile2), worst hold +0.318 ns (broadcast into u_tile1) | a95dc68 M5, `make flat-routed` |
| core skew across tiles and top | <= 0.6 ns | 0.484 ns slow, 0.150 ns fast | a95dc68 M5, `make flat-routed` |
| SRAM clock pins against their read-capture flops | not late | every SRAM ahead, the closest by 0.025 ns | a95dc68 M5, `6_final.clock.rpt` |
| throughput | 1.0 hit per cycle | 1.0 (`bench_hits_per_cycle`) | a95dc68 M5 |
| latency, merge output to east pins | <= 16 cycles | 12 to 13 cycles | a95dc68 M5, `make unit` |
| static IR drop, tile share | <= 1% | 0.128% (VSS), 0.075% (VDD) | a95dc68 M5 |
| static IR drop, top share | <= 2% | 0.214% (VSS), 0.203% (VDD) | a95dc68 M5 |
| static IR drop, tile and top together | <= 3% | 0.342% (VSS), 0.278% (VDD) | a95dc68 M5, `make ir-total` |
| outline, tile | 646,800 to 647,000 um2 (from 66%) | 770.88 x 839.16 um die (646,887 um2), core 755.52 x 824.04 um | a95dc68 M5, `goals` and `make check-final-trig_tile` |
| outline, top | 4,738,500 to 4,738,800 um2 (from 60%), within 7 mm2 | 2755.2 x 1719.9 um die (4,738,668 um2), core 2739.84 x 1704.78 um | a95dc68 M5, `goals` and `make check-final-trig_top` |
| tile utilization, routed | 66% | 65.4% | a95dc68 M5, `make check-final-trig_tile` |
| top utilization, routed (placeable area) | 60% | 61.2% | a95dc68 M5, `make check-final-trig_top` |
| global-route overflow | none | tile none; top 272 tracks on 199 gcell edges, 312 after the repairs, at the table strips' mouths (open) | a95dc68 M5, `5_route.log` |
| scan chains | one domain, about 1,000 flops at most | tile 4 chains of up to 806 flops; top 24 chains (16 through the tiles) of up to 662 | a95dc68 M5, `make check-final-*` |
| scan shift after each reset, both levels | every chain returns its pattern | pass | a95dc68 M5, `make scan-tile scan-top` |
| no unknown control output after reset | none | pass | a95dc68 M5, `make xcheck` |
| routed netlists equal to the RTL | proved | both register by register, the top's 36 bits that reset to 1 paired with their complement (`tools/README.rst`) | a95dc68 M5, `make equiv-routed-*` |
| tile cells (first synthesis) | about 26,000 planned | 19,843 at TILE_ENTRIES = 18, about 1,185 an entry; the plan is corrected to this | cea5058 S2 |
| top cells (synthesis) | about 24,000 planned | 13,622 with the tiles as macros; the plan is corrected to this | a95dc68 M5 |
| DRC, LVS, antennas, routing | clean | clean at both levels; the top's sign-off DRC without the kit's extra rules | a95dc68 M5 |
| DRC with the kit's extra rules, top | no marker | sign-off's drc passes; the deck counted 4 Metal3-area markers inside the west tiles, which it checks as black boxes (see below) | a95dc68 X3 |
| antennas across the tile edges (kit deck, diodes only count) | no marker | 0 markers on the top's GDS | a95dc68 A2 |
| power, workload | | tile 23.2 mW, top 141.4 mW with its tiles | a95dc68 M5 |
| mutants caught, all / control | 85% / 70% | tile 100% / 100%, top 90% / 95% | a95dc68 M5 |
| lines / branches covered | 90% | tile 100% / 100%, top 100% / 99.6% | a95dc68 M5 |

The cell counts lie far below the planned 26,000 a tile and 24,000 at the top, because an entry
synthesizes to about 1,000 cells and the queue, the largest top unit, to about 3,000; the
specification gives the figures by unit, and no logic was added to reach a size. The one branch
left uncovered at the top (`rtl/trig_core_ctrl.sv`, line 173) is the control start state waiting
for a busy copy crossing, which no reset of legal length can leave behind; an exclusion by that
line would also drop the branch beside it, which the bench does reach, so the miss stands.

The kit's extra DRC rules take over an hour at the top, so the top's sign-off configuration
leaves them out, as a release run does for a design of this size; they pass in the tile's runs.
X3 turned them on in a scratch copy of the configuration and ran sign-off's drc check alone on
M5's top GDS; the check passed (`runs/signoff_trig_top_X3.txt`). One of the deck's six parts
logged 4 markers of the Metal3 minimum area, on Via3 pads inside `u_tile0` and `u_tile2`, where
sign-off checks the tiles as black boxes; the tile's own runs find no marker in any part, and the
cause of those four is not known. The tile's
abstract carries no antenna values, so run A2 ran the kit's antenna deck on M5's top GDS with only
real diodes counted as protection, and found no marker (`runs/antenna_trig_top_A2.txt`).

## Release 1.0

Release 1.0 is commit 305e153. Run M6, `make signoff` in a clean clone at that commit, rebuilt
both levels to the layout of M5, byte for byte, gave SIGNOFF PASS at both levels and passed every
own check (`runs/signoff_M6.txt`). The release runs L1 (tile) and L2 (top), `signoff run
signoff/NAME.toml --release` on M6's build, both gave SIGNOFF PASS with nothing open at either
level (`runs/signoff_release.txt`). The release is signed off at every bar that sign-off sets.
The project's own item `top_global_overflow` (272 tracks of global-route overflow at the table
strips' mouths) stays open in `signoff/pending`, and a release run leaves out the kit's extra DRC
rules, which ran separately (X3). The
hand-off views are those that `make handoff` wrote in M6, with these checksums of the GDS (the
full lists are in `runs/signoff_M6.txt`):

| level | file | SHA-256 |
|---|---|---|
| trig_top | trig_top.gds | c9db3837f8a790fb884a715703162673e49c73298818b7825e22f6c585b38961 |
| trig_tile | trig_tile.gds | c97126b0f05247ea65d876352efcef35e7b56e210370797446948c40a88d790c |

Each level's folder `build/handoff/LEVEL` holds the GDS, the LEF, Liberty at the slow, typical and
fast corners (each written in a session of its own and named for its corner), the routed netlist,
SPEF at the three corners, the SDC of the functional and the shift mode, and `SHA256SUMS`. The
integration notes (`doc/integration.rst`) describe each view and what rests on the SRAM models.
Since run H1 the hand-off SDCs name the reference pin of each port budget and read without
sign-off's helper, so their checksums differ from M6's list. Every other view is M6's.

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
through every chain after each reset, with every SRAM enable low and every SRAM word kept while
`scan_en` is high; the four-state check after reset; equivalence of both routed netlists with the
RTL; and the IR-drop sum. Release 1.0's routed top drives its SRAM enables from shifting flops, so
its scan step (`make scan-top-sram-fault`) passes only when the shift fails on the SRAMs and on
nothing else. `make scan-eco` runs the same shift on the routed top of release 1.1
(`build/trig_top_eco/final/trig_top.v`, or the netlist in `SCAN_ECO_NETLIST`), which must pass.
Each step logs to `build/ci/`. A miss of the
project's own checks passes there only while `signoff/pending` lists it. The rehearsal C6 in a
clean clone with an empty home folder at 305e153 passed all 29 steps in 28 minutes.

`make signoff` rebuilds both levels to GDS and their hand-off views, runs the whole sign-off of
the tile and then of the top, and runs the project's own checks (`make unit flat-routed scan-tile
scan-top-sram-fault xcheck equiv-routed-tile equiv-routed-top ir-total`) on that build. `make handoff` writes
each level's GDS, LEF, Liberty and SPEF at three corners, netlist and SDC to `build/handoff/`, and
`make handoff-sta` times those folders alone in OpenSTA against the figures of sign-off's reports
(`SIGNOFF_REPORT_trig_top`, `SIGNOFF_REPORT_trig_tile`). It fails on the release build, because
the hand-off parasitics are not sign-off's extraction (run H1, `runs/handoff_sta_H1.txt`).

Other targets: `make synth`, `make layout`, `make report-trig_top`, `make picture-trig_top`,
`make congestion-trig_top`,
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
