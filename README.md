# markaryd-trig

markaryd-trig is the causal cluster trigger of a neutrino telescope's shore-station trigger ASIC,
implemented in IHP SG13G2. It merges four 64-bit hit streams into one time-ordered stream of one
hit per cycle, tests each hit against the 72 hits issued before it for causal coincidence, and
emits a trigger record when the unclaimed causal partners of a hit reach the programmed majority.
The design is one top level (`trig_top`, with 12 SRAMs) and one window tile (`trig_tile`) that is
hardened once and placed four times.

![trig_top after routing, release 4.0](runs/trig_top_routed.png)

Release 4.0 is the current design. It meets the 156.25 MHz of the requirements by closing
`core_clk` at 6.206 ns (161.13 MHz), the 64-bit word clock of 10GBASE-R receivers without their
rate-adaptation FIFOs, so that a derivative chip can clock the block from them. It keeps release
3.2's function, pins, outline, keep-out, SRAMs and spare plan: release 3.2's table-address fix is
now in the RTL, every SRAM clock pin leads its read-capture flops by a planned amount, and the
spares reach every register of the top. Run M18, `make signoff` in a clean clone at commit
6d055f8 with an empty build folder, gave SIGNOFF PASS at `trig_tile` and `trig_top`, and all 11
of its steps passed, the two whole sign-offs and the project's own checks (`runs/signoff_M18.txt`). Releases 1.0 to 3.2 stay buildable at their own
commits, as their sections below say. What stays open is listed at the end of the release 4.0
section and in `signoff/pending`.

## Targets and measured results

Timing figures are sign-off's, on extracted parasitics with propagated clocks, 5% OCV and the
locked uncertainty, unless the row names another check. Run names refer to `runs/index.rst`.
Every figure is from run M18, `make signoff` in a clean clone at 6d055f8 with an empty build
folder, unless the row names another run. The figures of earlier releases are in their own
sections below and in the run records.

| target | required | measured | commit, run |
|---|---|---|---|
| core clock setup, slow corner (1.08 V, 125 C) | 6.206 ns (locked; the requirements' 6.4 ns), slack >= 0 | tile +0.311 ns, top +0.215 ns | 6d055f8 M18 |
| hold, fast corner | slack >= 0 | tile +0.084 ns, top +0.099 ns | 6d055f8 M18 |
| shift mode setup, slow corner | 40 ns, slack >= 0 | tile +10.527 ns, top +11.759 ns | 6d055f8 M18 |
| claim-loop crossings, flat across the hierarchy | slack >= 0, no exception | all pass; +1.163 ns on the loop (counts from u_tile0 into the decision), worst crossing setup +0.792 ns (window length into u_tile2), worst hold +0.346 ns (broadcast into u_tile0) | 6d055f8 M18, `make flat-routed` |
| core skew across tiles and top | <= 0.6 ns | 0.472 ns slow, 0.253 ns fast | 6d055f8 M18, `make flat-routed` |
| SRAM clock lead over the earliest read-capture flop | >= 0.10 ns slow, >= 0 fast | +0.219 to +0.577 ns slow, +0.052 to +0.242 ns fast, all 12 SRAMs | 6d055f8 M18, `make flat-routed` |
| tile input budgets kept by the top | each input within the tile's budget | every pin of the four tiles, latest margin +0.284 ns (slow), earliest +0.129 ns (fast, `scan_en` in shift), shift +2.965 ns | 6d055f8 M18, `make flat-routed` |
| throughput | 1.0 hit per cycle | 1.0 (`bench_hits_per_cycle`, bench at 6.206 ns) | 6d055f8 M18 |
| latency, merge output to east pins | <= 16 cycles without contention | 12 cycles (queue empty, `trig_ready` high) | 6d055f8 M18, `make unit` |
| workload power, block (top with its four tiles) | goal 164.45 mW (release 2.0's energy per cycle at 6.206 ns) | 163.11 mW | 6d055f8 M18 |
| workload power, tile | goal 26.08 mW | 22.76 mW | 6d055f8 M18 |
| static IR drop, tile share | <= 1% | 0.208% (VDD), 0.120% (VSS) | 6d055f8 M18 |
| static IR drop, top share | <= 2% | 0.296% (VDD), 0.244% (VSS) | 6d055f8 M18 |
| static IR drop, tile and top together | <= 3% | 0.504% (VDD), 0.364% (VSS) | 6d055f8 M18, `make ir-total` |
| outline, tile | 538,000 to 571,000 um2 (from 66%) | 651.84 x 850.5 um die (554,390 um2), as in release 3.0 | 6d055f8 M18, `goals` |
| outline, top | 4,290,000 to 4,480,000 um2 (from 60%), within 7 mm2 | 2,525.28 x 1,742.58 um die (4,400,502 um2), as in release 3.0 | 6d055f8 M18, `goals` |
| tile utilization, routed | 66% | 68.5%, spares included | 6d055f8 C21, `make check-final-trig_tile` |
| top utilization, routed (placeable area) | 60% | 61.3%, spares included | 6d055f8 C21, `make check-final-trig_top` |
| spare cells | every served register within reach | tile 532 in 28 clusters, farthest register 158 um of 190, 20 spare ANDs by each claim register (18 needed); top 899 in 47 clusters, every register served, farthest 227 um of 300 | 6d055f8 C21, `make check-final-*` |
| global-route overflow | none | tile 4 tracks on 4 gcell edges at the first route, 3 after the repairs; top 4 on 4 edges, 6 after the repairs (6 and 10 in release 3.1), five of them in the spine beside the channel between the tile rows (open) | 6d055f8 M18, `5_route.log` |
| scan shift after each reset, both levels, SRAMs idle | every chain returns its pattern; no SRAM enable high, no word changed | tile 4 of 4 chains of 624 bits after two core resets; top 24 of 24 chains of up to 701 bits after the core, the fabric and both resets, every SRAM enable low in every shift cycle and 0 of 2,304 words changed | 6d055f8 M18, `make scan-tile scan-top` |
| no unknown control output after reset | none | pass | 6d055f8 M18, `make xcheck` |
| routed netlists equal to the RTL | proved | the tile and the top, register by register | 6d055f8 M18, `make equiv-routed-*` |
| hand-off timing | within 10 ps of sign-off, read without sign-off's SDC procedures | every figure of both levels, both modes and both corners within 3.1 ps of sign-off's | 6d055f8 M18, `make handoff-sta` |
| kit's 0.1.4 cells (a measurement) | positive margin | every figure positive at both levels; smallest the tile's hold +0.010 ns, tile setup +0.069 ns, top setup +0.168 ns and hold +0.052 ns | 6d055f8 K10 |
| DRC, LVS, antennas, routing | clean | clean at both levels | 6d055f8 M18 |
| the kit's extra DRC rules and the strict antenna deck on the top | clean | extra rules pass with no marker; strict antenna deck 0 items in 31 rule categories | 7f3462d X10, A6 (M18's GDS, byte for byte) |
| mutants caught, all / control | 85% / 70% | tile 90% / 100%, top 93% / 95% | 6d055f8 M18 |
| lines / branches covered | 90% | tile 100% / 100%, top 100% / 99.6% | 6d055f8 M18 |
| tile cells (synthesis) | about 26,000 planned | 20,439 at TILE_ENTRIES = 18 | 6d055f8 M18 |
| top cells (synthesis) | about 24,000 planned | 12,560 with the tiles as macros | 6d055f8 M18 |

The cell counts lie far below the planned 26,000 a tile and 24,000 at the top, because an entry
synthesizes to about 1,000 cells and the queue, the largest top unit, to about 3,000. The
specification gives the figures by unit, and no logic was added to reach a size. The one branch
left uncovered at the top (`rtl/trig_core_ctrl.sv`, line 173) is the control start state waiting
for a busy copy crossing, which no reset of legal length can leave behind. An exclusion by that
line would also drop the branch beside it, which the bench does reach, so the miss stands.

The top's sign-off configuration leaves the kit's extra DRC rules out, as a release run does for a
design of this size, and they pass in the tile's runs. They were run alone on the tops of releases
1.0, 1.1, 3.0 and 4.0 (X3, X4, X8, X10), and the strict antenna deck on those of releases 1.0, 3.0
and 4.0 (A2, A4, A6).

## Release 4.0

Release 4.0 is commit 6d055f8 (its layout is that of 7f3462d). The locked limits hold `core_clk` at 6.206 ns, and the locked
bench is release 3.2's, with every run at `+period_ns=6.206`. The specification (section Speed
grade 161.13 MHz) derives the budgets at the new period, and `runs/speed_grade_4_0.rst` records
the layouts that closed it.

![trig_top's spare clusters, release 4.0](runs/trig_top_spares.png)

![trig_tile after routing, release 4.0](runs/trig_tile_routed.png) ![trig_tile's spare clusters, release 4.0](runs/trig_tile_spares.png)

* Function. Release 3.2's change is in `rtl/trig_regs.sv`: `TABLE_ADDR` counts within its page and
  `ID` reads 0x4D540101. The ECO level `trig_top_eco` and `eco/` left main.
* SRAM clock lead. On release 3.1's layout the SRAM clock pins led their earliest capture flops by
  -0.087 to +0.247 ns, and one FIFO read missed 6.206 ns by 13 ps. Each SRAM now has a clock
  buffer of its own, which the clock-tree stage moves to the tree net that puts its lead nearest
  0.25 to 0.6 ns. The flat timing fails a lead under 0.10 ns at the slow corner (`sram-lead-bad`
  must fail on a buffer ten times slower).
* Spares. Every register of the top is served, the feeders, the table strips and the east
  register slice included (190 feeder flops lay up to 941 um from a cluster in release 3.2). The
  slice's lane is 20 um wide, so its clusters are packed as wide as their flop. The tile's claim
  registers spread 344 um along its north edge at the new period, and eight clusters stand along
  them. `check-bad-feeder-spares` must fail on a top whose FIFO strips lost their clusters.
* Tile budgets. Each input budget is 0.2 ns smaller, so the tile keeps release 3.1's internal time,
  and the counts leave 4.8 ns outside. The top's layout holds the minimum budgets as well as the
  maximum ones, and the tile's tree may take 0.2 ns of skew (at 0.15 ns its tree came out 0.65 ns
  longer and pulled the top's tree 1 ns longer).

| figure | release 3.1 and 3.2 (M15, 6.4 ns) | release 4.0 (M18, 6.206 ns) |
|---|---|---|
| setup, tile / top | +0.238 / +0.181 ns | +0.311 / +0.215 ns |
| hold, tile / top | +0.079 / +0.111 ns | +0.084 / +0.099 ns |
| SRAM lead, slow (flat) | -0.087 to +0.247 ns at 6.206 ns on release 3.1's layout | +0.219 to +0.577 ns |
| claim loop, flat | +0.747 ns (+0.553 ns at 6.206 ns) | +1.163 ns |
| core skew, flat, slow / fast | 0.396 / 0.207 ns | 0.472 / 0.253 ns |
| power, tile / block | 21.94 / 157.21 mW | 22.76 / 163.11 mW |
| IR drop, tile and top together, VDD / VSS | 0.528 / 0.409% | 0.504 / 0.364% |
| utilization, tile / top | 68.0 / 59.3% | 68.5 / 61.3% |
| spare cells, tile / top | 475 / 385 | 532 / 899 |
| first global route over capacity, tile / top | 9 / 6 tracks | 4 / 4 tracks |
| kit's 0.1.4 cells, smallest margin | tile hold +0.031 ns (K8) | tile hold +0.010 ns, top hold +0.052 ns (K10) |

| level | file | SHA-256 |
|---|---|---|
| trig_tile | trig_tile.gds | 9cbb358784f0c2f46a25af6c3527340aadbd6b5b91778f011b70464e03248aed |
| trig_top | trig_top.gds | 8876336a6de6c4c9179337701ca134c7a35f05f6e8425b5d37d2408a39847b45 |

The release runs L19 and L20, `signoff run signoff/NAME.toml --release` on M18's build, gave
SIGNOFF PASS at the tile and the top with nothing left out or open (`runs/signoff_release.txt`).
The kit's extra DRC rules (X10) and the strict antenna deck (A6) ran alone on the same top GDS and
found nothing (`runs/signoff_trig_top_X10.txt`, `runs/antenna_trig_top_A6.txt`). CI rehearsal C21
passed all 37 steps in 20.9 minutes in a clean clone at 6d055f8.

The first candidate, M17 at 2299da5, also passed everything, with its release runs L17 and L18,
but its top's first global route left 17 tracks over capacity, 14 of them at the mouth of a table
strip where a spare cluster stood in the way of the row words. From 7f3462d the clusters keep
40 um clear of the SRAM column's east edge, and the first route leaves 4 tracks, fewer than release
3.1's 6 (`runs/speed_grade_4_0.rst`).

Before the first layout at 6.206 ns the budgets and the clock plan were reviewed against the
requirements on release 3.1's layout, and four faults were shown (`doc/design_review.rst`, cases
22 to 25): the tile's sign-off configuration still held the old budgets, the planned lead loop
could neither handle an SRAM without a buffer of its own nor step past a full net, the lead check
failed only below 0 ns, and some figures of the specification were stale.

Still open in release 4.0:

* `top_global_overflow`: 4 tracks over the adjusted capacity at the top's first global route, 6
  after the repairs (6 and 10 in release 3.1), in the spine beside the channel between the tile
  rows and at the first table strip's mouth. Every such edge has free tracks, and detailed routing
  is clean.
* Mutant survivors: at the tile 3 of 30, at the top 2 of 30 and 1 of 20 control mutants, as in
  release 3.2.
* The block power keeps 1.3 mW (0.8%) of its goal at the new clock, most of it the SRAMs' and
  tiles' own (estimate, on the SRAMs' Liberty tables).
* The kit's 0.1.4 cells leave a thin margin at 6.206 ns: the tile's hold +0.010 ns (K10). The block
  is signed off with the flow's 0.1.3 copy only.
* No trial ECO in the tile was made; the claim corner's capacity rests on the floorplan check's
  count. No equivalence proof runs with `scan_en` free, and glitch power is left out.

## Release 1.0

Release 1.0 is commit 305e153. It rebuilds with `make signoff` in a clean clone of that commit
with an empty build folder (run M6). Run M9, the same command at fbeceaa (release 1.2), is the
last run that rebuilt its layout, byte for byte. Run M6, `make signoff` in a clean clone at that commit, rebuilt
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
sign-off's SDC procedures, so their checksums differ from M6's list. Every other view is M6's.

## Release 1.1

Release 1.1 is commit 23db732, which run M7 built and signed off with `make signoff` in a clean
clone of that commit. Run M9 at fbeceaa (release 1.2) is the last run that rebuilt its layout,
byte for byte. Its ECO level left main with release 2.0, which folds the RTL change into `rtl/`;
the files named below are those of its own commit. The commits after it, up to
the one that carries this section, change only the hand-off timing check's handling of a missing
sign-off report, comments, run records and documents. Release 1.1 changes three things against
release 1.0.

* Every SRAM enable and write enable is held low while `scan_en` is high, so a scan load no
  longer reads or writes the distance table and the FIFOs. The RTL change is
  `eco/sram_idle_in_shift.patch`, applied by make to a copy of the sources. The ECO stage
  (`flow/functional_eco.tcl`) adds 20 gates to release 1.0's routed top in free sites, with every
  other cell locked, and routes the 61 nets that changed. `signoff/trig_top_eco.toml` signs it off
  with the top's locked limits, a `[frozen]` table that starts from release 1.0's routed top, and
  the ECO's own goals. The record is `runs/eco_sram_idle.rst`.
* The hand-off SDCs read without sign-off's SDC procedures. They name the register clock pin that each
  port budget counts from, taken from the routed database (`flow/handoff_sdc.tcl`).
* The four Metal3 area markers of the extra-rule DRC runs are explained (`runs/metal3_markers.rst`).

Run M7 gave SIGNOFF PASS at `trig_tile`, `trig_top` (release 1.0) and `trig_top_eco` (release
1.1), and all 18 of its steps passed. Run L3, `signoff run signoff/trig_top_eco.toml --release`
on M7's build, gave SIGNOFF PASS (`runs/signoff_release.txt`). The hand-off of release 1.1 is
`build/handoff/trig_top_eco` with the tile's folder `build/handoff/trig_tile`:

| level | file | SHA-256 |
|---|---|---|
| trig_top_eco | trig_top.gds | 10f031ae8c355c954a24283a5a7b2bc97750dc3ee9d0cb5b86c12cae12e7a766 |
| trig_tile | trig_tile.gds | c97126b0f05247ea65d876352efcef35e7b56e210370797446948c40a88d790c |

The full lists are in `runs/signoff_M7.txt`. Still open in release 1.1:

* `top_global_overflow`, as in release 1.0. The ECO's nets cross 14 of its 250 gcells over
  capacity and added none.
* The hand-off SPEF is the router's own extraction, which differs from sign-off's extraction from
  the same rules, so the hand-off timing check differs from sign-off by up to 139 ps on setup in
  the shift mode and 48 ps at the tile. Release 1.2 closes this.
* The bench sees the shift rule only through the ports, so it catches a mutant that removes a
  table SRAM's gating but not one that removes only the write gate or the FIFO gating; the
  gate-level scan check covers every pin.
* The router moved nine neighbouring wires, one of them an SRAM clock leaf, whose cells, places
  and sinks are unchanged.

## Release 1.2

Release 1.2 is commit fbeceaa, rebuilt by `make signoff` in a clean clone of that commit (run
M9, the last run that did). Its layouts are those of releases 1.0 and 1.1, and runs M8 and M9
rebuilt every GDS byte for byte:

| level | file | SHA-256 |
|---|---|---|
| trig_tile | trig_tile.gds | c97126b0f05247ea65d876352efcef35e7b56e210370797446948c40a88d790c |
| trig_top (release 1.0) | trig_top.gds | c9db3837f8a790fb884a715703162673e49c73298818b7825e22f6c585b38961 |
| trig_top_eco (release 1.1) | trig_top.gds | 10f031ae8c355c954a24283a5a7b2bc97750dc3ee9d0cb5b86c12cae12e7a766 |

Up to release 1.1 the tile's
Liberty views, the flat timing of the claim loop and the hand-off SPEF rested on the router's own
extraction, which carries a fifth to a third of sign-off's wire and via resistance and 2 to 3%
more capacitance (run Q1). A new stage, `flow/extract.tcl`, extracts every routed level with
OpenROAD's extractor from the final DEF, and its SPEF equals sign-off's. What changed:

* The tile's views in `build/trig_tile/extracted/views` feed the top's sign-off (`trig_top` and
  `trig_top_eco`), the top's hand-off views and the hand-off. The top's layout stages keep the
  views of the router's extraction, which is why the layouts rebuild byte for byte. The
  integration notes list which view each step reads. The top's sign-off figures did not move.
* The hand-off Liberty and SPEF changed at every corner at both levels, and so did the top's
  SDCs, whose `core_clk` reference pin is resolved on the new parasitics. GDS, LEF, netlists and
  the tile's SDCs are unchanged.
* Flat timing on the new parasitics: every crossing passes, and the core skew is 0.511 ns
  against 0.6 ns (0.484 ns before). No ECO was needed. Every SRAM is still clocked ahead of its
  read-capture flops, the closest by 24 ps, and release 1.1's ECO moved none of them by more
  than 2 ps.
* `make handoff-sta` agrees with sign-off within 2.5 ps everywhere and is a step of
  `make signoff`. The four `handoff_sta_*` rows left `signoff/pending`.
* With the kit's `libs.ref` cells (revision 0.1.4) the tile keeps +0.079 ns of setup and the top
  +0.188 ns (run K1). The block is signed off with revision 0.1.3, which a chip flow must use.
* The bench has three new phases aimed at the top's mutant survivors. None is caught, and
  `runs/mutants_top.rst` gives for each why no legal stimulus at the ports can show it.

Run M9 gave SIGNOFF PASS at all three configurations and passed all 18 of its own steps, and run
L4, `signoff run signoff/trig_top_eco.toml --release` on M9's build, gave SIGNOFF PASS. The
records are `runs/extraction_views.rst`, `runs/signoff_M8.txt` and `runs/signoff_M9.txt`. Still
open: `top_global_overflow`, the four mutant survivors, the bench's weakness on the SRAM gating of
release 1.1, and the router's extraction behind the layout stages' own repair and timing reports,
which stand beside the new ones. Sign-off's `rtl` check notes that a few of its compare points
rest on 20,000 random cycles and not on a proof (7 of 9,676 at the tile, 2 and 1 of 20,037 at the
two tops). The project's own equivalence steps prove the routed netlists equal to the RTL in full
(`runs/signoff_M9.txt`).

## Release 2.0

Release 2.0 is commit ba059b7, which run M11 built from a clean clone with `make signoff` and
signed off at both levels. It keeps release 1.1's function, clock, outline, pins, SRAMs and
`TILE_ENTRIES` = 18, and draws 0.768 of release 1.2's power on the sustained part of the bench's
workload (`[power]` from `workload_start_ns` to `workload_end_ns`, 53.4 to 82.0 us of the 93 us
run). The record is `runs/power_2_0.rst`, with the analysis that came before the RTL, the trial
runs and the before-and-after figures by unit and class.

| part | release 1.2 (B1) | release 2.0 (M11) |
|---|---|---|
| tile, each of four | 31.62 mW | 20.99 mW |
| top without the tiles | 72.86 mW | 69.21 mW |
| block | 199.34 mW | 153.19 mW |

What changed:

* Every window entry tests the whole pair in the cycle before E1, so E1 holds the threshold,
  the low bits of \|dt\| and one flag, and E2 and E3 one bit each: 38 flops an entry where there
  were 87. Every result lands in the same cycle as before, and the model and the bench did not
  change. The tile has 2,340 flops instead of 3,222, and its clock tree 637 buffers instead of 933.
* Each feeder's input data register and its two spare head entries load through clock gates.
* The SRAM idle rule of release 1.1 is part of `rtl/`, and the ECO level left main. The bench is
  the locked one, release 1.1's with its shift phase.
* The layout stages use the technology LEF's wire and via resistance, which sign-off's extraction
  reads, in place of the platform's 2 ohm vias. The layout constraints bound `scan_en`'s delay to
  the core flops, which repair had chained 80 buffers deep.
* The tile's floorplan check holds it to 56%, its figure on the kept outline.
* The design review of the power plan found four cases (`doc/design_review.rst`, cases 6 to 9),
  among them an apply cut by a fabric reset, which always completed although the specification
  said otherwise. The specification now says what the RTL does, and the control unit's bench
  checks it, with a bad input that must fail.

Run M11 gave SIGNOFF PASS at `trig_tile` and `trig_top` with `record` compared, and all 11 of
its own steps passed (`runs/signoff_M11.txt`): flat timing with 0.419 ns of core skew, the scan
shift with every SRAM idle, the four-state check, the routed netlists proved equal to the RTL,
the IR-drop sum and the hand-off timing within 1.9 ps of sign-off's. The release runs L5 and L6,
`signoff run signoff/NAME.toml --release` on M11's build, gave SIGNOFF PASS at both levels with nothing left out or open
(`runs/signoff_release.txt`).
The commits after ba059b7 change only the bad inputs of three checks, which rehearsal C12 found
failing for the wrong reason, the records and the documents; the design, the flow and the
constraints are those of M11. The hand-off is `build/handoff/trig_tile` and
`build/handoff/trig_top`:

| level | file | SHA-256 |
|---|---|---|
| trig_tile | trig_tile.gds | 2ee55c4d82ea9fa5ffe4767c7689976e03e925cdeead907f852963653699a25e |
| trig_top | trig_top.gds | b9906c8b54ea35ca60939ace7e30327de398476e43540bb8709ce8cd0b13852c |

Still open in release 2.0:

* `top_global_overflow`: 402 tracks over the adjusted capacity at the first global route, at the
  table strips' mouths and in the spine, against 272 in release 1.2. Detailed routing is clean.
* Three mutants of the top survive, the same as in release 1.2 (`runs/mutants_top.rst`), and one
  of the tile in M11's draw, a row-select bit that the simulator folds back into range.
* No equivalence proof runs with `scan_en` free, so the SRAM idle rule rests on the gate-level
  scan check and the bench's shift phase.
* With the kit's 0.1.4 cells, and the tile's views written again from them (run K4), every
  figure keeps a positive margin (top setup +0.224 ns, tile +0.080 ns), but the block is signed
  off with revision 0.1.3, which a chip flow must use (`runs/kit_cells_K2.rst`).
* The kit's extra DRC rules and the strict antenna deck were not run on release 2.0's top.
* Power is sign-off's figure from a simulation without cell delays, so glitch power is left out,
  and the SRAMs' part rests on their Liberty tables (estimate).
* Sign-off's `rtl` check leaves 8 of 7,030 compare points at the tile and 1 of 20,037 at the top
  to 20,000 random cycles. The project's own equivalence steps prove the routed netlists equal to
  the RTL in full.

## Release 3.0

Release 3.0 is commit c1f71e4, which run M13 built from a clean clone with `make signoff` and
signed off at both levels with the new outline goals. It keeps release 2.0's function, RTL,
clocks, pin edges, SRAMs, `TILE_ENTRIES` = 18 and the locked bench, and derives both outlines
again from release 2.0's routed netlist, at 66% in the tile and 60% at the top (specification,
section Area and outline). The record is `runs/outline_3_0.rst`, from the derivation through the
ten layout trials (F1 to F10) to the before-and-after table.

| figure | release 2.0 (M11) | release 3.0 (M13) |
|---|---|---|
| tile die | 770.88 x 839.16 um, 0.647 mm2 | 651.84 x 850.5 um, 0.554 mm2 |
| tile utilization, routed | 56.3% | 66.7% |
| top die (the block) | 2,755.2 x 1,719.9 um, 4.739 mm2 | 2,525.28 x 1,742.58 um, 4.401 mm2 |
| top utilization, routed (placeable area) | 62.2% | 59.7% |
| four tiles, area | 2.588 mm2 | 2.218 mm2 |
| setup, tile / top | +0.402 / +0.297 ns | +0.447 / +0.323 ns |
| hold, tile / top | +0.108 / +0.088 ns | +0.107 / +0.093 ns |
| core skew, flat, slow / fast | 0.419 / 0.179 ns | 0.424 / 0.187 ns |
| power, tile / block | 20.99 / 153.19 mW | 21.56 / 156.13 mW |
| IR drop, tile and top together, VDD / VSS | 0.360 / 0.360% | 0.402 / 0.375% |
| top's first global route over capacity | 402 tracks (504 after repairs) | 37 tracks (44 after repairs) |

What changed:

* Die and core of both levels are new settings of the flow, and the floorplan check holds the
  routed tile to 66% and the top to 60% within 3 points again. `check-bad-outline` still fails on
  a die one site wider.
* The top's core is 457 rows tall, since each table strip got three more rows for the row words
  that leave it, and the SRAM column stands 7.68 um in from the core's west edge, so that the nets
  between the strips have vertical tracks beside it (runs F2, F3).
* The tile's trigger, count, clock, reset and write-control pins stay at the corner that faces
  the hub, and the broadcast, configuration and scan pins are spread down the spine edge to 220 um
  above the tile's south edge. The floorplan check fails on a claim-loop pin far from that corner
  or a pin low on the edge (`check-bad-tile-pin`).
* Each tile input has an antenna diode beside its pin, since sign-off's antenna check of the top
  credits none of the top's diodes to a net that ends at a tile pin, and three such nets broke
  the ratio in run T12.
* Each SRAM of the west column is snapped to the track grid on its own, and the floorplan stops
  if a macro leaves the core (run F8).
* The top's layout constraints hold the hit inputs 50 ps beyond the budget's minimum delay. On
  the first candidate (M12) the top missed hold by 3 ps at `hit3_data[54]` with the kit's 0.1.4
  cells (run K5); the margin cost 736 um2 of cells (run F10).
* The floorplan review found four cases (`doc/design_review.rst`, cases 10 to 13).

Run M13 gave SIGNOFF PASS at `trig_tile` and `trig_top` with `record` and the lock compared, and
all 11 of its own steps passed (`runs/signoff_M13.txt`). The release runs L9 and L10, `signoff run
signoff/NAME.toml --release` on M13's build, gave SIGNOFF PASS at both levels with nothing left
out or open (`runs/signoff_release.txt`). The commits after c1f71e4 change only run records,
the list of open items and documents; the design, the flow and the constraints are those of M13.
The hand-off is `build/handoff/trig_tile` and
`build/handoff/trig_top`, whose LEF and integration notes (`doc/integration.rst`) give the new
outline and pin positions:

| level | file | SHA-256 |
|---|---|---|
| trig_tile | trig_tile.gds | c96a2f5c8be8253b308bcb87386f67eb31123e6cf43a45d8d94588232986290f |
| trig_top | trig_top.gds | a8ad57a7c2e037deb28406acb8c2a023f99f10f88d916d389de69a01f7c5ad6c |

The kit's extra DRC rules, run alone on the released top (X8, `runs/signoff_trig_top_X8.txt`),
passed with 862 rules in 14.4 minutes. The deck logged one Metal2 area marker inside `u_tile0`:
a Metal2 landing under two vias of the tile's own, which sign-off's black-box copy of the tile
keeps without its vias. Sign-off drops it as inside the black box, and the tile's own runs check
the whole tile with the extra rules and have no marker there. The first candidate's top (X7)
showed the same kind of marker on Metal3 in `u_tile2`. The antenna deck changed so that no
driver joined on a higher metal protects a net (A4, `runs/antenna_trig_top_A4.txt`) found
0 items on the released top's GDS, and it fails on its two bad inputs (A3).

With the kit's 0.1.4 cells, and the tile's views written again from them (run K6), every figure
keeps a positive margin, the smallest being the top's hold at +0.026 ns on a scan path in the
record queue (tile setup +0.143 ns, top setup +0.171 ns). The block is signed off with revision
0.1.3, which a chip flow must use.

Still open in release 3.0:

* `top_global_overflow`: 37 tracks over the adjusted capacity at the top's first global route
  (44 after the repairs), at the east mouth of the table strips; every such gcell edge has free
  tracks, and detailed routing is clean. A fourth row in the strips (F7) and holding the hub's
  registers in the spine (F5, F6) gave nothing.
* `tile_hub_input_budget`: the tile is closed on the broadcast arriving 1.6 ns after the clock,
  but the rebuffered wires to the spread tile pins bring it up to 4.5 ns after the launching
  clock. The top's sign-off on the tile's views and the flat timing time the real arrival and
  pass (+0.914 ns flat), so the tile's own budget does not hold this crossing.
* Mutant survivors: at the tile 3 of 30 (`e3_causal` and `in_write` without their reset, whose
  inputs are reset and whose clock runs through the reset, and a bit of the distance row's
  select beyond the string's range, which the simulator folds back), at the top 2 of 30 and
  1 of 20 control mutants, the three of `runs/mutants_top.rst`.
* No equivalence proof runs with `scan_en` free, so the SRAM idle rule rests on the gate-level
  scan check and the bench's shift phase.
* Power is sign-off's figure from a simulation without cell delays, so glitch power is left out,
  and the SRAMs' part rests on their Liberty tables (estimate).
* Sign-off's `rtl` check leaves 8 of 7,030 compare points at the tile to 20,000 random cycles.
  The project's own equivalence steps prove the routed netlists equal to the RTL in full.

## Release 3.1

Release 3.1 is commit 8d7d8df. It keeps release 3.0's RTL, outline, pins, keep-out, SRAMs,
clocks, locked limits and locked bench, and changes the layout in two ways (specification,
section Late changes). The record is `runs/late_changes_3_1_3_2.rst`.

Spare cells. Clusters of 19 cells (two `nand2`, two `nor2`, an `and2`, an `or2`, an `xor2`,
two `inv`, a `mux2`, an `a21oi`, an `o21ai`, a `buf_2`, one scan flop for each clock nearby and
five ties) are created right after global placement on a 170 um grid in the tile and a 240 um grid
at the top, where only grid cells with registers of the register file, the crossings, the merge,
the hub or the queue keep theirs. Five more clusters stand beside the tile's claim registers, so
that a fix of one gate in each of the 18 entries finds its gates within reach. Each cluster is
placed whole and fixed, its inputs are tied, the gates and ties are `dont_touch`, and its flops
are stitched into the chains of their clock. Cells are named `spare_cCC_rRR_KIND_N`.

| level | clusters | cells | area | farthest served register | reach |
|---|---|---|---|---|---|
| trig_tile | 25 | 475, 1.9% of 24,513 | 5,443 um2, 1.5% | 159 um | 190 um |
| trig_top | 20 | 385, 1.4% of 26,672 | 4,672 um2, 0.9% | 258 um | 300 um |

Tile budgets. The tile was closed on its inputs arriving 1.6 ns after its clock, and release
3.0's top brought the broadcast 4.5 ns after it. The tile's budgets are now release 3.0's latest
arrivals plus at least 0.45 ns, the tile is closed against them, and the top's layout reads a copy
of the tile's slow view whose setup arcs hold them less 0.25 ns, so that the top keeps them. The
flat timing checks every tile pin against them in both modes, and `flat-budget-bad` fails on
release 3.0's budgets. `tile_hub_input_budget` has left `signoff/pending`.

| tile inputs | budget before | latest, release 3.0 (M13) | budget | latest, release 3.1 (M15) |
|---|---|---|---|---|
| the hit's fields (`hit_time`, `hit_string`, `hit_floor_delay`, `hit_row`) | 1.6 ns | 4.46 ns | 5.0 ns | 4.31 ns |
| write controls (`hit_valid`, `write_tile`, `write_entry`, `window_clear`) | 1.6 ns | 1.63 ns | 2.4 ns | 1.55 ns |
| `trigger` | 1.6 ns | 1.72 ns | 2.2 ns | 1.31 ns |
| `gap`, `window_length` | 1.6 ns | 1.94 ns | 2.4 ns | 1.73 ns |
| `core_rst_n` | 1.6 ns | 2.71 ns | 3.2 ns | 2.08 ns |
| `scan_in` | 3.2 ns | 4.34 ns | 4.8 ns | 3.96 ns |
| `tile_index`, tied at the top | 1.6 ns | constant | 1.6 ns | constant |
| `scan_en`, `scan_in` in shift | 20 ns | not timed | 27 ns | 23.57 ns |

With the kit's 0.1.4 cells the first candidate's tile (M14) missed setup by 0.168 ns on its E1
compare (K7). The tile's repairs now keep 0.35 ns of setup margin, and its write controls, which
decode the write position ahead of the input register, take 2.4 ns in place of 5.0 ns.

| figure | release 3.0 (M13) | release 3.1 (M15) |
|---|---|---|
| setup, tile / top | +0.447 / +0.323 ns | +0.238 / +0.181 ns |
| hold, tile / top | +0.107 / +0.093 ns | +0.079 / +0.111 ns |
| shift setup, tile / top | +15.748 / +10.594 ns | +10.222 / +11.962 ns |
| core skew, flat, slow / fast | 0.424 / 0.187 ns | 0.396 / 0.207 ns |
| power, tile / block | 21.56 / 156.13 mW | 21.94 / 157.21 mW |
| IR drop, tile and top together, VDD / VSS | 0.402 / 0.375% | 0.528 / 0.409% |
| utilization, tile / top | 66.7 / 59.7% | 68.0 / 59.3% |
| first global route over capacity, tile / top | 2 / 37 tracks | 9 / 6 tracks |

The tile's setup slack falls from +0.447 to +0.238 ns because its inputs now take most of the
period outside it: the worst path runs from a pin of the hit into the input register. The port
buffers are now `dont_touch`, since timing repair in the first trial took the buffer of
`window_length[17]` out and sign-off failed the tile on it (T17). The tile's first global route
leaves 9 tracks over capacity (2 before), since its fixed clusters and its larger setup margin
take room; 1 is left after the repairs, as before.

| level | file | SHA-256 |
|---|---|---|
| trig_tile | trig_tile.gds | 0f02680fa8f40e40cd6f82ad4f55ea8ae9323e7d41aff4e9b45e1f8e9b2cba53 |
| trig_top (release 3.1) | trig_top.gds | 952cadc3f37936dc9ea8ce2ac7b1ed0cc256f18de242ddde5ed46d957e2ee336 |

## Release 3.2

Release 3.2 is release 3.1's routed top with a metal-only ECO, at commit 57a2280; its documents
are those of commit 2277e83. It rebuilds with `make signoff` in a clean clone of that commit, with
copies of that commit's locked files beside it (run M15), which also makes the ECO's top
`trig_top_eco` and signs it off. The change request: a table load that runs past the end of its
page must not write into the other page, so `TABLE_ADDR` counts within its page (0x0FF wraps to
0x000 and 0x1FF to 0x100), and `ID` reads 0x4D540101. The interface specification describes
both revisions. From release 4.0 the change is in the RTL, and the ECO level, its patches
(`eco/`) and its scripts stand only at that commit.

At that commit, release 3.1's RTL and scripts stay as they are. `eco/table_page_wrap.patch`
changes two lines of a copy of the RTL, and `eco/bench_table_page_wrap.patch`, written from the
change request, checks the wrap in both pages, the address kept by TABLE_DATA writes that end with
ERROR, and the new ID; release 3.1's RTL fails it at those checks (`make sim-eco-bad`). The ECO
stage (`flow/spare_eco.tcl`) runs on release 3.1's routed top. `flow/eco_patch.py` finds, by
simulating the routed netlist, the read mux's decode of offset 0x000 and the XNOR that flips the
page bit with the carry. The stage then ORs the decode into `ahb_hrdata[0]` through the spare
`spare_c03_r07_or2_0` and ties the XNOR's carry input to the spare tie net of `spare_c03_r05`,
removes the wires of the six nets whose pins changed, and routes them again.

| figure | release 3.1 (M15) | release 3.2 (M15) |
|---|---|---|
| cells added, removed, resized, moved | | 0, 0, 0, 0 |
| nets with changed pins / rerouted | | 6 / 6 (at most 18) |
| GDS layers that differ | | Metal1 to Metal5, Via1 to Via4 |
| setup / hold, top | +0.181 / +0.111 ns | +0.181 / +0.111 ns |
| core skew, flat, slow / fast | 0.396 / 0.207 ns | 0.396 / 0.207 ns |
| power, block | 157.21 mW | 157.21 mW |
| top GDS SHA-256 | 952cadc3f37936dc9ea8ce2ac7b1ed0cc256f18de242ddde5ed46d957e2ee336 | ea49fa5cd34d7663efa534e16ebc0f787a52fdd0b8eeda74f393779a097b7ad7 |

The release runs L14 to L16, `signoff run signoff/NAME.toml --release` on M15's build, gave
SIGNOFF PASS at the tile, release 3.1's top and the ECO's top with nothing left out or open
(`runs/signoff_release.txt`); L11 to L13 had passed on the first candidate, M14. The ECO's sign-off
configuration held the ports, pins, pin order, outline, placement, clock tree and base layers of
release 3.1's routed top by its `[frozen]` table. The plan of the spares, the budgets and the ECO
was reviewed against the requirements before release, and eight faults were shown
(`doc/design_review.rst`, cases 14 to 21).

Left open at release 3.2: the top's first global route 6 tracks over capacity, the mutant
survivors, no trial ECO in the tile, the feeders' registers up to 941 um from a cluster, and the
kit's extra DRC rules and the strict antenna deck not run on release 3.1's or the ECO's top.

## Building and testing

The tools that the build needs are the installed `signoff` command (the project's sign-off),
OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the four tools that
`tools/README.rst` names for synthesis, place and route, simulation and equivalence. The IHP
SG13G2 kit is read from `$PDK_ROOT`.

The test command is

    make ci

It runs the unit testbenches, sign-off's lock, design, bench, coverage and mutant checks of the
tile and the top side by side, synthesis and the equivalence of the tile's netlist, the layout of
both levels to GDS, and sign-off's early checks on each placed or routed design. It then runs the
project's own checks on that build. Each of them also runs once on a bad input that it must
fail, as listed below. Each step logs to `build/ci/`, and a miss of the project's own checks
passes there only while `signoff/pending` lists it. The rehearsal C21 in a clean clone with an
empty home folder at 6d055f8 passed all 37 steps in 20.9 minutes, while M18 ran beside it
(`runs/index.rst`).

| check | step | bad input, which must fail |
|---|---|---|
| the control unit's apply under a fabric reset | `unit` | `unit-apply-bad`, an apply that a fabric reset ends in its drain without a load |
| router DRC, routed slack and wiring | `routed-ci` | `routed-bad`, a router report with one short |
| floorplan, utilization, tile pin places and scan chains, stitched and routed | `check-LEVEL`, `check-final-LEVEL` | `check-bad-pin`, `check-bad-chain`, `check-bad-outline`, `check-bad-tile-pin`, a tile with its trigger pin moved to 100 um above its south edge |
| spare clusters complete, tied and within reach of every register, with a spare flop of each register's clock and the claim registers' ANDs | `check-final-LEVEL` | `check-bad-spares`, the tile's west clusters moved east, and `check-bad-feeder-spares`, the top's clusters moved off the FIFO strips |
| flat timing and skew across the hierarchy, in both modes | `flat-routed-ci` | `flat-bad`, with `u_tile1` clocked 0.9 ns late |
| tile input budgets kept by the top | `flat-routed-ci` | `flat-budget-bad`, release 3.0's budgets of four tile pins |
| SRAM clock lead over the read-capture flops | `flat-routed-ci` | `sram-lead-bad`, the clock buffer of `u_feeder1.u_sram_low` ten times slower |
| scan shift through every chain after each reset, with every SRAM enable low and every SRAM word kept while `scan_en` is high | `scan-tile`, `scan-top` | `scan-bad`, a tile chain stated one flop longer, and `scan-top-sram-bad`, a top without the SRAM gating |
| no unknown control output after reset | `xcheck` | `xcheck-bad`, a one-cycle core reset |
| routed netlists equal to the RTL | `equiv-routed-tile`, `equiv-routed-top` | `equiv-routed-bad`, a tile NAND2 turned into an AND2, and `equiv-routed-top-bad`, an inverter before one top flop |
| the bench's shift phase | the bench of `test-levels` | `sim-sram-bad`, the RTL without the SRAM gating |
| hand-off timing | `handoff-sta` (in `make signoff`) | `handoff-sta-bad`, the top's functional SDC sourcing a missing file |
| IR-drop sum of both levels | `ir-total` (in `make signoff`) | `ir-total-bad`, the tile at its full share and the top just over its own |

The SRAM bad input is `tests/cases/sram_gating_removed.patch`, which takes the gating on `scan_en`
out of the SRAM wrappers. Make applies it to a copy of `rtl/` in `build/sram_bad/`. For
`make scan-top-sram-bad` that copy is synthesized as the top and taken through floorplan, scan
swap, power grid, placement and scan stitch with the top's own rules, beside the tile's views of
the main build. The shift on its stitched netlist, with its own chain list, must fail on the SRAMs
and on nothing else: every chain returns its pattern, while in every phase an SRAM enable is high
and SRAM words change. `make sim-sram-bad` runs the bench's shift phase
(`+test=resets_traffic +seed=5`) on the same copy and must fail on the probe of the table word.

`make signoff` rebuilds both levels to GDS and their hand-off views, runs the whole sign-off of
the tile and the top, and runs the project's own checks on that build: `make unit flat-routed
scan-tile scan-top xcheck equiv-routed-tile equiv-routed-top ir-total handoff-sta`. `make handoff`
writes each level's GDS, LEF, Liberty and SPEF at three corners, netlist and SDC to
`build/handoff/`. `make handoff-sta` times those folders alone in OpenSTA and fails on any figure
more than 10 ps from sign-off's. `make extracted-LEVEL` writes a level's parasitics from
sign-off's extraction, the views from them and a routed report on them.

Other targets: `make synth`, `make layout`, `make report-trig_top`, `make picture-trig_top`,
`make spares-picture-trig_top` (the spare clusters marked), `make congestion-trig_top`, `make
unit`, `make sim PLUSARGS=+test=workload` (every bench run at 6.206 ns), and
`make run-trig_top SCRIPT=FILE STAGE=4_cts` to open a saved stage. `make handoff-sta-kit-cells`
and `make handoff-sta-kit-views` time the hand-off folders with the kit's 0.1.4 cells, the second
with the tile's views written again from those cells (runs K1 to K8). They measure and fail only
on a session that does not finish.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and the self-checking top-level testbench |
| `tests/` | unit testbenches (`unit/`), the project's own checks (`scan/`, `xcheck/`, `equiv/`, `ir/`, `routed/`, `handoff/`), layout probes (`layout/`) and their inputs (`cases/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage |
| `tools/` | tool commands, the synthesis script and tool versions |
| `signoff/` | sign-off configurations of the tile and the top, locked limits and the list of open items |
| `designs/` | design file of the tile |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run table, run records, pictures and report excerpts |
