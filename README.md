# markaryd-trig

markaryd-trig is the causal cluster trigger of a neutrino telescope's shore-station trigger ASIC,
implemented in IHP SG13G2 at 156.25 MHz. It merges four 64-bit hit streams into one time-ordered
stream of one hit per cycle, tests each hit against the 72 hits issued before it for causal
coincidence, and emits a trigger record when the unclaimed causal partners of a hit reach the
programmed majority. The design is one top level (`trig_top`, with 12 SRAMs) and one window tile
(`trig_tile`) that is hardened once and placed four times.

![trig_top after placement](runs/trig_top_placed.png)

The design is **not signed off**. Both levels are placed at full size; clock trees, routing, GDS
and the whole sign-off run are still to come, and every open item is listed in `signoff/pending`.

## Targets and measured results

| target | required | measured | commit, run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), setup | 6.4 ns, WNS >= 0 | tile +0.619 ns, top +0.041 ns after placement (ideal clocks, 5% OCV, 190 ps) | cea5058, run P2 |
| hold at the fast corner | >= 0 | not measured yet (no clock tree) | |
| throughput | 1.0 hit per cycle | see the bench's `FIGURE hits_per_cycle` (runs/index.rst) | |
| latency, merge output to east pins | <= 16 cycles | 12 cycles (unit test of the datapath) | cea5058, `make unit` |
| tile utilization | 66% | 65.0% placed | cea5058, run P2 |
| top utilization (placeable area) | 60% | 57.8% placed | cea5058, run P2 |
| die | <= 7 mm2 | 4.633 mm2 (2693.8 x 1719.9 um) | cea5058, run P2 |
| tile cells (first synthesis) | about 26,000 | 19,843 at TILE_ENTRIES = 18 | cea5058, run S2 |
| top cells (first synthesis) | about 24,000 | 13,777 with the tiles as macros | cea5058, run S2 |
| core skew across tiles and top | <= 0.6 ns | not measured yet | |
| static IR drop | 3% per rail (1% tile, 2% top) | not measured yet | |

## Building and testing

The tools that the build needs are the installed `signoff` command (the project's sign-off),
OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the four tools that
`tools/README.rst` names for synthesis, place and route, simulation and equivalence. The IHP
SG13G2 kit is read from `$PDK_ROOT`.

The test command is

    make ci

It runs the unit testbenches, sign-off's lock, design and bench checks at both levels, synthesis,
equivalence of the tile's netlist, the layout through placement, the floorplan checks (and their
failing case), and sign-off's early checks on each placed design. Each step logs to `build/ci/`.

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
