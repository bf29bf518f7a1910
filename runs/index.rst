Runs
====

One line for each run that decided something. Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV and the 190 ps setup uncertainty, from each level's functional constraints;
until the clock tree is built the clocks are ideal. Area is the die area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area
   * - S1
     - pre-d328c35
     - trig_tile
     - synthesis
     - +0.02 [#]_
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,472 cells
   * - S1
     - pre-d328c35
     - trig_top
     - synthesis
     - +0.03 [#]_
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,290 cells
   * - P1
     - d328c35
     - trig_tile
     - placement
     - +0.629
     - 0
     - not run
     - not run
     - not run
     - 0.552 mm2
   * - P1
     - d328c35
     - trig_top
     - placement
     - -0.584
     - -4.087
     - not run
     - not run
     - not run
     - 4.338 mm2
   * - S2
     - cea5058
     - trig_tile
     - synthesis
     - -0.444 [#]_
     - n/a
     - n/a
     - n/a
     - n/a
     - 19,843 cells
   * - S2
     - cea5058
     - trig_top
     - synthesis
     - n/a [#]_
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,777 cells
   * - P2
     - cea5058
     - trig_tile
     - placement
     - +0.619
     - 0
     - not run
     - not run
     - not run
     - 0.618 mm2
   * - P2
     - cea5058
     - trig_top
     - placement
     - +0.041
     - 0
     - not run
     - not run
     - not run
     - 4.633 mm2
   * - B1
     - c017d8b
     - trig_top
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hits_per_cycle 1.0
   * - R2
     - 9dc4877
     - trig_tile
     - routed
     - +0.352
     - 0
     - +0.102
     - 2 tracks
     - 0
     - 0.618 mm2
   * - R2
     - 9dc4877
     - trig_top
     - routed
     - +0.173
     - 0
     - +0.042
     - 2,335 tracks (161%)
     - 0
     - 4.631 mm2
   * - T1
     - 2aa6a50
     - trig_tile
     - whole sign-off
     - +0.352
     - 0
     - +0.102
     - n/a
     - 0 (router and KLayout)
     - 0.618 mm2
   * - T2
     - 9081946
     - trig_top
     - whole sign-off
     - +0.173
     - 0
     - +0.042
     - n/a
     - 0 (router); decks failed on the GDS
     - 4.631 mm2
   * - D2
     - 5461b23
     - trig_top
     - decks (drc, lvs)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (main rules), LVS clean
     - 4.631 mm2
   * - T3
     - 5461b23
     - trig_tile
     - whole sign-off
     - +0.352
     - 0
     - +0.102
     - n/a
     - 0 (router and KLayout)
     - 0.618 mm2, SIGNOFF PASS
   * - T4
     - 5461b23
     - trig_top
     - whole sign-off
     - +0.173
     - 0
     - +0.042
     - n/a
     - 0 (router and KLayout)
     - 4.631 mm2, SIGNOFF PASS
   * - C1
     - a87dd97
     - trig_top
     - routed
     - +0.027 (flow)
     - 0
     - +0.069 (flow)
     - not read
     - 0
     - 4.631 mm2, core skew 0.884 ns
   * - C2
     - a45ba85
     - trig_top
     - routed
     - +0.375 (flow)
     - 0
     - +0.103 (flow)
     - 2,958 tracks
     - 0
     - 4.620 mm2, core skew 0.371 ns
   * - R3
     - 50aa7e3
     - trig_tile
     - routed, ECO
     - +0.289 (flow)
     - 0
     - +0.101 (flow)
     - 0
     - 0
     - 0.618 mm2, 68.9% routed
   * - R3
     - 50aa7e3
     - trig_top
     - routed, ECO
     - +0.142 (flow)
     - 0
     - +0.087 (flow)
     - 4,476 tracks (118%)
     - 0
     - 4.620 mm2, 60.3% routed, core skew 0.391 ns
   * - R4
     - 1c7b3a8
     - trig_tile
     - routed, ECO
     - +0.271 (flow)
     - 0
     - +0.109 (flow)
     - 0 (105%)
     - 0
     - 0.647 mm2, 65.4% routed
   * - R4
     - 1c7b3a8
     - trig_top
     - routed, ECO
     - +0.157 (flow)
     - 0
     - +0.086 (flow)
     - 3,262 tracks (111%)
     - 0
     - 4.739 mm2, 59.7% routed, core skew 0.485 ns
   * - T5
     - 1c7b3a8
     - trig_tile
     - whole sign-off
     - +0.316
     - 0
     - +0.114
     - n/a
     - 0 (router and KLayout)
     - 0.647 mm2, SIGNOFF PASS
   * - T6
     - 1c7b3a8
     - trig_top
     - whole sign-off
     - +0.125
     - 0
     - +0.058
     - n/a
     - 0 (router and KLayout)
     - 4.739 mm2, SIGNOFF PASS
   * - M2
     - 5fd8f76
     - both
     - make signoff
     - tile +0.316, top +0.125
     - 0
     - tile +0.114, top +0.058
     - n/a
     - 0 (router and KLayout)
     - SIGNOFF PASS at both levels, own checks 10 of 10
   * - R5
     - aa3cbd5
     - trig_top
     - routed, ECO
     - +0.365 (flow)
     - 0
     - +0.091 (flow)
     - 3,293 tracks (112%)
     - 0
     - 4.739 mm2, 60.7% routed, core skew 0.469 ns
   * - T7
     - aa3cbd5
     - trig_tile
     - whole sign-off
     - +0.316
     - 0
     - +0.114
     - n/a
     - 0 (router and KLayout)
     - 0.647 mm2, SIGNOFF PASS
   * - T8
     - aa3cbd5
     - trig_top
     - whole sign-off
     - +0.350
     - 0
     - +0.090
     - n/a
     - 0 (router and KLayout)
     - 4.739 mm2, SIGNOFF PASS
   * - X1
     - 1c7b3a8
     - trig_top
     - drc with the kit's extra rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (main and extra rules)
     - 4.739 mm2
   * - M4
     - d50f849
     - both
     - make signoff
     - tile +0.316, top +0.350
     - 0
     - tile +0.114, top +0.090
     - n/a
     - 0 (router and KLayout)
     - SIGNOFF PASS at both levels, own checks 10 of 10
   * - X2
     - d50f849
     - trig_top
     - drc with the kit's extra rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (main and extra rules)
     - 4.739 mm2
   * - A1
     - d50f849
     - trig_top
     - antenna deck, diodes only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 4.739 mm2
   * - G0
     - 8102166
     - trig_top
     - routed, ECO
     - +0.222 (flow)
     - 0
     - +0.093 (flow)
     - 4,207 tracks (113%)
     - 0
     - frozen outline, merge column 143.0 um
   * - G1
     - scratch
     - trig_top
     - global route
     - n/a
     - n/a
     - n/a
     - 5,579 tracks (135%)
     - not run
     - table strips 67.6 um, stream strips 41.2 um
   * - G2
     - scratch
     - trig_top
     - global route
     - n/a
     - n/a
     - n/a
     - 2,013 tracks (115%)
     - not run
     - spine 260 um
   * - G3
     - scratch
     - trig_top
     - routed, ECO
     - +0.224 (flow)
     - 0
     - +0.094 (flow)
     - 272 tracks (124%)
     - 0
     - reserves Metal2 0.3, Metal3 0.2
   * - G4
     - 8748775
     - trig_top
     - routed, ECO
     - +0.277 (flow)
     - 0
     - +0.093 (flow)
     - 272 tracks (126%)
     - 0
     - G3 with a 280 um spine, 61.2% routed
   * - G5
     - scratch
     - trig_top
     - routed, ECO
     - +0.015 (flow)
     - 0
     - +0.084 (flow)
     - 17 tracks (107%)
     - 1 (router)
     - G4 with taller table strips and a wider west margin
   * - G8
     - scratch
     - trig_top
     - routed, ECO
     - +0.156 (flow)
     - 0
     - +0.106 (flow)
     - 1,144 tracks (133%)
     - 0
     - G4 with the broadcast registers at their tile pins
   * - M5
     - a95dc68
     - both
     - make signoff
     - tile +0.316, top +0.273
     - 0
     - tile +0.114, top +0.089
     - top 272 tracks (126%), tile none
     - 0 (router and KLayout)
     - SIGNOFF PASS at both levels with the outline goals, own checks 10 of 10
   * - A2
     - a95dc68
     - trig_top
     - antenna deck, diodes only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers
     - M5's top GDS, 18 min
   * - X3
     - a95dc68
     - trig_top
     - drc with the kit's extra rules
     - n/a
     - n/a
     - n/a
     - n/a
     - sign-off's drc passes; deck log 4 M3.d inside the west tiles
     - M5's top GDS, 25 min
   * - C6
     - 305e153
     - both
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 29 steps passed, 1,683 s
   * - M6
     - 305e153
     - both
     - make signoff
     - tile +0.316, top +0.273
     - 0
     - tile +0.114, top +0.089
     - top 272 tracks (126%), tile none
     - 0 (router and KLayout)
     - release commit; SIGNOFF PASS at both levels, own checks 10 of 10, layout of M5
   * - L1
     - 305e153
     - trig_tile
     - whole sign-off, --release
     - +0.316
     - 0
     - +0.114
     - n/a
     - 0 (router and KLayout)
     - SIGNOFF PASS, release
   * - L2
     - 305e153
     - trig_top
     - whole sign-off, --release
     - +0.273
     - 0
     - +0.089
     - 272 tracks (126%), open
     - 0 (router and KLayout)
     - SIGNOFF PASS, release
   * - E1
     - 612c60a
     - trig_top_eco
     - functional ECO, whole sign-off
     - +0.273
     - 0
     - +0.089
     - no new marker (250 gcells of release 1.0)
     - 0 (router and KLayout)
     - 20 cells added, 61 nets rerouted; FAIL on lvs and levels only, as the build had no tile sign-off
   * - M7
     - 23db732
     - all three
     - make signoff
     - tile +0.316, top +0.273, ECO +0.273
     - 0
     - tile +0.114, top +0.089, ECO +0.089
     - top and ECO 272 tracks, open
     - 0 (router and KLayout)
     - SIGNOFF PASS at trig_tile, trig_top and trig_top_eco; own checks 18 of 18; release 1.0 byte for byte
   * - X4
     - 23db732
     - trig_top_eco
     - drc with the kit's extra rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (4 deck markers in sign-off's black-box view)
     - PASS
   * - L3
     - 23db732
     - trig_top_eco
     - whole sign-off, --release
     - +0.273
     - 0
     - +0.089
     - 272 tracks, open
     - 0 (router and KLayout)
     - SIGNOFF PASS, release
   * - C7
     - cfb3148
     - all three
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 39 of 40 steps; handoff-sta-bad failed without a sign-off report, fixed in 8590aea
   * - C8
     - 8590aea
     - all three
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 40 of 40 steps in 23 min, with an empty home folder
   * - Q1
     - 1cdedf7
     - trig_tile, trig_top_eco
     - extraction compared
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - router's SPEF 0.20 and 0.30 of sign-off's resistance; OpenROAD's equals sign-off's
   * - V1
     - 892081b
     - trig_top_eco
     - hand-off folder, each tile view
     - +0.276 / +0.281
     - 0
     - +0.328 / +0.315
     - n/a
     - n/a
     - worst paths through the tile pins, router's / sign-off's extraction
   * - K1
     - 892081b
     - all three
     - hand-off folders, cells 0.1.4
     - +0.079 (tile), +0.188 (top)
     - 0
     - +0.089 (tile), +0.067 (top)
     - n/a
     - n/a
     - kit's libs.ref cells in place of the flow's copy
   * - M8
     - 892081b
     - all three
     - make signoff, clean clone
     - +0.273
     - 0
     - +0.089
     - 272 tracks, open
     - 0 (router and KLayout)
     - SIGNOFF PASS at all three, 18 of 18 own steps; skew 0.511 ns
   * - C9
     - 0fcb400
     - all three
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 40 of 40 steps in 23.6 min, with an empty home folder
   * - U1
     - 3c1576d
     - trig_top
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27 of 30 and 19 of 20 caught; survivors 6, 16, 27, 108
   * - U2
     - 3c1576d
     - trig_top_eco
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 30 and 19 of 20 caught; survivors 7, 27, 108
   * - U3
     - 3c1576d
     - trig_top
     - coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lines 100%, branches 99.6%
   * - M9
     - fbeceaa
     - all three
     - make signoff, clean clone
     - +0.273
     - 0
     - +0.089
     - 272 tracks, open
     - 0 (router and KLayout)
     - SIGNOFF PASS at all three, 18 of 18 own steps; every GDS, flat and hand-off figure equal to M8
   * - L4
     - fbeceaa
     - trig_top_eco
     - whole sign-off, --release
     - +0.273
     - 0
     - +0.089
     - 272 tracks, open
     - 0 (router and KLayout)
     - SIGNOFF PASS, release; tile views from sign-off's extraction
   * - C10
     - 1477b8b
     - all three
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 40 of 40 steps in 27.5 min, with an empty home folder
   * - C11
     - 9a89fc8
     - trig_tile, trig_top
     - CI, ECO level off main
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 31 of 31 steps in 25.6 min; release 1.1 function laid out from ``rtl/``
   * - B1
     - 443407d
     - trig_tile, trig_top_eco
     - power on the workload window
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release 1.2 baseline: tile 31.62 mW, top without tiles 72.86 mW, block 199.34 mW
   * - P1
     - 32db308
     - trig_tile
     - layout and power, trial
     - +0.275 (router)
     - 0
     - +0.121 (router)
     - n/a
     - n/a
     - new entry compare: tile 21.34 mW on the window
   * - P2
     - bfec487
     - trig_tile, trig_top
     - layout and power, trial
     - +0.323 / +0.377
     - 0
     - +0.131 / +0.098
     - 276 tracks
     - 0
     - feeder gates and Metal3 wire figures at placement: top 71.07 mW, 1,300 more repair buffers
   * - T10a
     - 30b94b6
     - trig_top
     - whole sign-off
     - -7.852 (shift)
     - 2,714 (shift)
     - +0.097
     - 181 tracks
     - 0
     - func +0.234; shift setup missed on a scan_en chain 80 buffers deep; rtl failed on an inferred memory; block 152.84 mW
   * - X5
     - 7172767
     - trig_top
     - layout and slack, trial
     - +0.117
     - 0
     - +0.092
     - n/a
     - n/a
     - scan_en bounded to 12 ns: shift setup +10.824
   * - T9
     - 79d58ba
     - trig_tile
     - whole sign-off, --record
     - +0.402
     - 0
     - +0.108
     - none
     - 0
     - SIGNOFF PASS; 20.99 mW; mutants 30 of 30 and 20 of 20
   * - T10
     - 7172767
     - trig_top
     - whole sign-off, --record
     - +0.117
     - 0
     - +0.092
     - 181 tracks, open
     - 0
     - all but levels pass (the tile run predates the feeder change); block 152.33 mW
   * - K2
     - 79d58ba
     - trig_tile, trig_top
     - hand-off folders, cells and tile views 0.1.4
     - +0.080 (tile), +0.049 (top)
     - 0
     - +0.047 (tile), +0.066 (top)
     - n/a
     - n/a
     - trial layout before the scan_en bound; top's shift setup -8.737 (-7.855 with 0.1.3 cells), from scan_en
   * - M10
     - b2a5af8
     - trig_tile, trig_top
     - make signoff, clean clone
     - +0.117
     - 0
     - +0.092
     - 181 tracks, open
     - 0 (router and KLayout)
     - SIGNOFF PASS at both levels; 10 of 11 own steps, flat-routed failed on 0.664 ns of skew
   * - X6
     - bd85fa1
     - trig_top
     - layout and flat timing, trial
     - +0.296 (flow)
     - 0
     - +0.089 (flow)
     - n/a
     - n/a
     - tree held to 0.15 ns: skew 0.419 ns slow, 0.179 ns fast
   * - T11
     - bd85fa1
     - trig_top
     - whole sign-off, --record
     - +0.297
     - 0
     - +0.088
     - 402 tracks, open
     - 0
     - SIGNOFF PASS on X6's layout with M10's tile run; block 153.19 mW
   * - M11
     - ba059b7
     - trig_tile, trig_top
     - make signoff, clean clone, the release
     - +0.297
     - 0
     - +0.088
     - 402 tracks, open
     - 0 (router and KLayout)
     - SIGNOFF PASS at both levels, 11 of 11 own steps, skew 0.419 ns; block 153.19 mW
   * - L5, L6
     - ba059b7
     - trig_tile, trig_top
     - release runs on M11's build
     - +0.402 / +0.297
     - 0
     - +0.108 / +0.088
     - n/a
     - 0
     - SIGNOFF PASS, release = true, nothing not run
   * - C12
     - ba059b7
     - trig_tile, trig_top
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 29 of 32 steps in 26.5 min; three bad inputs failed for the wrong reason, mended in 7df01e8
   * - C13
     - 05b187a
     - trig_tile, trig_top
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 32 of 32 steps in 24.5 min, with an empty home folder
   * - K3
     - b2a5af8
     - trig_tile, trig_top
     - hand-off folders, cells and tile views 0.1.4
     - +0.080 (tile), -0.132 (top)
     - n/a
     - +0.047 (tile), +0.037 (top)
     - n/a
     - n/a
     - M10's layout; the top misses setup at 0.1.4 on a feeder capture path with two hold cells
   * - K4
     - ba059b7
     - trig_tile, trig_top
     - hand-off folders, cells and tile views 0.1.4
     - +0.080 (tile), +0.224 (top)
     - n/a
     - +0.047 (tile), +0.045 (top)
     - n/a
     - n/a
     - M11's layout, the release; every figure positive at 0.1.4
   * - F1
     - scratch
     - trig_tile, trig_top
     - layout, new outline, pins at the hub corner
     - +0.271 (top, flow)
     - 0
     - +0.095
     - 16 / 45 tracks
     - 0
     - tile 0.554 mm2 at 66.3%, top 4.401 mm2
   * - F2
     - scratch
     - trig_tile, trig_top
     - layout, broadcast pins spread down the edge
     - +0.431 (top, flow)
     - 0
     - +0.102
     - 139 / 136 tracks
     - 0
     - new overflow at the west die edge
   * - F3
     - e2ad6d5
     - trig_tile, trig_top
     - layout, lane west of the SRAM column
     - +0.410 (top, flow)
     - 0
     - +0.112
     - 30 / 40 tracks
     - 0
     - tile 66.4%, top 59.3%
   * - T12
     - e2ad6d5
     - trig_tile, trig_top
     - make signoff on F3
     - +0.436 / +0.411
     - 0
     - +0.111 / +0.112
     - n/a
     - 0
     - tile fails record only; top fails antenna (3 nets at tile pins), record and levels
   * - F4
     - c4f1eb5
     - trig_tile, trig_top
     - layout, a diode at each tile input
     - +0.274 (top, flow)
     - 0
     - +0.105
     - 31 / 35 tracks
     - 0
     - flat: broadcast +0.478 ns, skew 0.374 ns
   * - T13
     - c4f1eb5
     - trig_tile, trig_top
     - make signoff on F4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cut off with its machine after the tile's run (record failed only)
   * - F5
     - scratch
     - trig_top
     - layout, broadcast registers held at the spine's centre
     - +0.014 (flow)
     - n/a
     - n/a
     - 668 / 573 tracks
     - 1
     - rejected
   * - F6
     - scratch
     - trig_top
     - layout, exclusive region for hub, queue and spine slice
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock tree placement failed, 14,541 sites short; rejected
   * - F7
     - scratch
     - trig_top
     - layout, four more rows in each table strip
     - +0.193 (flow)
     - n/a
     - n/a
     - 36 / 35 tracks
     - n/a
     - no gain at the table1 mouth; rejected
   * - F8
     - 5252d23
     - trig_tile, trig_top
     - layout, each SRAM snapped on its own
     - +0.315 (top, flow)
     - 0
     - +0.096
     - 36 / 46 tracks
     - 0
     - tile 66.7%, top 59.6%; the first release candidate
   * - T14, T15
     - 5252d23
     - trig_tile, trig_top
     - sign-off with --record on F8
     - +0.447 / +0.305
     - 0
     - +0.107 / +0.077
     - n/a
     - 0
     - SIGNOFF PASS at both levels; runs/signoff.csv renewed
   * - F9
     - scratch
     - trig_tile, trig_top
     - layout, F8 with the top's routed hold margin 0.15 ns
     - +0.308 (top, flow)
     - 0
     - +0.140
     - 36 / 46 tracks
     - 0
     - 3,639 hold buffers, top 61.9%; hold at 0.1.4 +0.033 ns; not taken
   * - M12
     - 50ca5b5
     - trig_tile, trig_top
     - make signoff, clean clone, first release candidate
     - +0.305
     - 0
     - +0.077
     - 36 tracks, open
     - 0 (router and KLayout)
     - SIGNOFF PASS at both levels, 11 of 11 own steps, skew 0.416 ns; block 156.11 mW, 4.401 mm2
   * - L7, L8
     - 50ca5b5
     - trig_tile, trig_top
     - release runs on M12's build
     - +0.447 / +0.305
     - 0
     - +0.107 / +0.077
     - n/a
     - 0
     - SIGNOFF PASS, release = true, nothing not run
   * - X7
     - 50ca5b5
     - trig_top
     - the kit's extra DRC rules alone on M12's top GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 862 rules, 13.4 min; one marker inside the tile's black box, dropped
   * - A3
     - 50ca5b5
     - trig_top
     - antenna deck, no driver joined on a higher metal counted
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 0 items in 31 rule categories, 21.2 min; fails on its two bad inputs
   * - K5
     - 50ca5b5
     - trig_tile, trig_top
     - hand-off folders, cells and tile views 0.1.4
     - +0.143 (tile), +0.225 (top)
     - n/a
     - +0.057 (tile), -0.003 (top)
     - n/a
     - n/a
     - M12's layout; the top misses hold at 0.1.4 by 3 ps at hit3_data[54]
   * - C14
     - cd378bb
     - trig_tile, trig_top
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 33 of 33 steps in 16.0 min, with an empty home folder
   * - F10
     - 1524fa0
     - trig_top
     - layout, 50 ps more hold on the hit inputs
     - +0.294 (flow)
     - 0
     - +0.098
     - 37 / 44 tracks
     - 0
     - 736 um2 more cells, top 59.7%; hold at 0.1.4 +0.026 ns
   * - T16
     - 1524fa0
     - trig_top
     - sign-off with --record on F10
     - +0.323
     - 0
     - +0.093
     - n/a
     - 0
     - SIGNOFF PASS; runs/signoff.csv renewed
   * - M13
     - c1f71e4
     - trig_tile, trig_top
     - make signoff, clean clone, the release
     - +0.323
     - 0
     - +0.093
     - 37 tracks, open
     - 0 (router and KLayout)
     - SIGNOFF PASS at both levels, 11 of 11 own steps, skew 0.424 ns; block 156.13 mW, 4.401 mm2
   * - L9, L10
     - c1f71e4
     - trig_tile, trig_top
     - release runs on M13's build
     - +0.447 / +0.323
     - 0
     - +0.107 / +0.093
     - n/a
     - 0
     - SIGNOFF PASS, release = true, nothing not run
   * - X8
     - c1f71e4
     - trig_top
     - the kit's extra DRC rules alone on M13's top GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 862 rules, 14.4 min; one marker inside the tile's black box, dropped
   * - A4
     - c1f71e4
     - trig_top
     - antenna deck, no driver joined on a higher metal counted
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 0 items in 31 rule categories, 20.6 min
   * - K6
     - c1f71e4
     - trig_tile, trig_top
     - hand-off folders, cells and tile views 0.1.4
     - +0.143 (tile), +0.171 (top)
     - n/a
     - +0.057 (tile), +0.026 (top)
     - n/a
     - n/a
     - M13's layout, the release; every figure positive at 0.1.4
   * - C15
     - c1f71e4
     - trig_tile, trig_top
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 33 of 33 steps in 15.4 min, with an empty home folder

   * - F11
     - c1f71e4
     - trig_top, four trig_tile
     - flat timing with the tile budget check
     - -2.861 (budget)
     - n/a
     - +0.049 (budget)
     - n/a
     - n/a
     - release 3.0's build; every tile over its 1.6 ns budget
   * - F12
     - 2907030 (earlier settings)
     - trig_tile, trig_top
     - layout, spare grid, budgets from release 3.0
     - +0.090 / +0.176 (flow)
     - 0
     - +0.097 / +0.099
     - n/a
     - 0
     - tile reach 191 um over 180; budgets kept by 0.33 ns
   * - T17
     - 2907030 (earlier settings)
     - trig_tile
     - sign-off on F12
     - +0.018
     - 0
     - +0.101
     - n/a
     - 0
     - SIGNOFF FAIL: port_buffers, window_length[17]
   * - F13
     - 2907030 (earlier settings)
     - trig_tile, trig_top
     - layout, port buffers dont_touch
     - +0.098 / +0.169 (flow)
     - 0
     - +0.124 / +0.096
     - n/a
     - 0
     - window_length[17] 30 ps over its budget (review case 14)
   * - T18
     - 2907030 (earlier settings)
     - trig_tile
     - sign-off on F13
     - +0.080
     - 0
     - +0.127
     - n/a
     - 0
     - SIGNOFF PASS
   * - F14
     - 2907030 (earlier settings)
     - trig_top
     - layout with the tile's budget view
     - +0.211 (flow)
     - 0
     - +0.096
     - n/a
     - 0
     - every tile input 0.616 ns or more inside its budget
   * - F15
     - 2907030
     - trig_tile, trig_top, trig_top_eco
     - layout, spares whole and fixed, claim-corner clusters, shift budgets; ECO
     - +0.099 / +0.205 (flow)
     - 0
     - +0.124 / +0.099
     - 1 / 20 tracks
     - 0
     - tile 475 and top 365 spare cells; ECO 6 nets changed
   * - T21
     - 2907030
     - trig_tile
     - sign-off with --record on F15
     - +0.087
     - 0
     - +0.136
     - n/a
     - 0
     - SIGNOFF PASS; 21.87 mW
   * - T22
     - 2907030
     - trig_top
     - sign-off with --record on F15
     - +0.205
     - 0
     - +0.099
     - n/a
     - 0
     - SIGNOFF PASS; 157.98 mW
   * - T23
     - 829fe2c
     - trig_top_eco
     - sign-off with --record on F15's ECO
     - +0.205
     - 0
     - +0.099
     - n/a
     - 0
     - SIGNOFF PASS; 0 cells changed, 9 nets rerouted
   * - C16
     - 829fe2c
     - all
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 41 of 46 steps; flat-bad and flat-budget-bad greps, spare flops in the equivalence
   * - M14
     - bac2e5c
     - trig_tile, trig_top, trig_top_eco
     - make signoff in a clean clone
     - +0.087 / +0.205
     - 0
     - +0.136 / +0.099
     - 1 / 20 tracks
     - 0
     - SIGNOFF PASS at all three levels, record compared; 19 of 19 own steps in 34.6 min; first candidate
   * - C17
     - bac2e5c
     - all
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 46 of 46 steps in 23.6 min, with an empty home folder, beside M14
   * - L11
     - bac2e5c
     - trig_tile
     - release run on M14's build
     - +0.087
     - 0
     - +0.136
     - n/a
     - 0
     - SIGNOFF PASS with --release
   * - L12
     - bac2e5c
     - trig_top
     - release run on M14's build
     - +0.205
     - 0
     - +0.099
     - n/a
     - 0
     - SIGNOFF PASS with --release
   * - L13
     - bac2e5c
     - trig_top_eco
     - release run on M14's build
     - +0.205
     - 0
     - +0.099
     - n/a
     - 0
     - SIGNOFF PASS with --release
   * - K7
     - bac2e5c
     - trig_tile, trig_top, trig_top_eco
     - hand-off folders, cells and tile views 0.1.4
     - -0.168 (tile), +0.100 (top)
     - n/a
     - +0.080 (tile), +0.041 (top)
     - n/a
     - n/a
     - M14's layout; the tile's E1 compare 0.168 ns short, mended in 8d7d8df
   * - F16
     - 8d7d8df
     - trig_tile, trig_top, trig_top_eco
     - layout, tile setup margin 0.35 ns, write-control budgets
     - +0.233 / +0.180 (flow)
     - 0
     - +0.079 / +0.111
     - 1 / 6 tracks
     - 0
     - tile +0.095 ns with the 0.1.4 cells; every tile input 0.671 ns or more inside its budget
   * - T24
     - 8d7d8df
     - trig_tile
     - sign-off with --record on F16
     - +0.238
     - 0
     - +0.079
     - n/a
     - 0
     - SIGNOFF PASS; 21.94 mW
   * - T25
     - 8d7d8df
     - trig_top
     - sign-off with --record on F16
     - +0.181
     - 0
     - +0.111
     - n/a
     - 0
     - SIGNOFF PASS; 157.21 mW
   * - T26
     - 8d7d8df
     - trig_top_eco
     - sign-off with --record on F16's ECO
     - +0.181
     - 0
     - +0.111
     - n/a
     - 0
     - SIGNOFF PASS; 0 cells changed, 6 nets rerouted
   * - M15
     - 57a2280
     - trig_tile, trig_top, trig_top_eco
     - make signoff in a clean clone
     - +0.238 / +0.181
     - 0
     - +0.079 / +0.111
     - 1 / 6 tracks
     - 0
     - SIGNOFF PASS at all three levels, record compared; 19 of 19 own steps in 30.1 min; the release
   * - C18
     - 57a2280
     - all
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 46 of 46 steps in 20.4 min, with an empty home folder, beside M15
   * - L14
     - 57a2280
     - trig_tile
     - release run on M15's build
     - +0.238
     - 0
     - +0.079
     - n/a
     - 0
     - SIGNOFF PASS with --release
   * - L15
     - 57a2280
     - trig_top
     - release run on M15's build
     - +0.181
     - 0
     - +0.111
     - n/a
     - 0
     - SIGNOFF PASS with --release
   * - L16
     - 57a2280
     - trig_top_eco
     - release run on M15's build
     - +0.181
     - 0
     - +0.111
     - n/a
     - 0
     - SIGNOFF PASS with --release
   * - K8
     - 57a2280
     - trig_tile, trig_top, trig_top_eco
     - hand-off folders, cells and tile views 0.1.4
     - +0.095 (tile), +0.151 (top)
     - n/a
     - +0.031 (tile), +0.065 (top)
     - n/a
     - n/a
     - M15's layout; every figure positive at 0.1.4, the same at both tops
   * - F17
     - pre-d63b94e
     - trig_tile, trig_top
     - layout at 6.206 ns, first SRAM lead loop
     - +0.139 / +0.190 (flow)
     - 0
     - +0.084 / +0.101
     - n/a
     - 0
     - flat fails two minimum tile budgets (hit_row[163] -0.023 ns, scan_en -0.531 ns in shift); tile tree 0.65 ns longer, top tree 1 ns longer; slice 892 um from a spare cluster
   * - F18
     - pre-cf93d3e
     - trig_tile, trig_top
     - tile tree skew 0.2 ns, fast budget view, narrow clusters
     - +0.323 / -0.042 (flow)
     - -0.042
     - +0.107 / +0.109
     - n/a
     - 0
     - one FIFO read short on the flow's extraction, its SRAM left at a lead of -0.037 ns; claim registers 12 and then 16 spare ANDs within reach
   * - F19
     - cf93d3e
     - trig_tile, trig_top
     - layout, lead search 1,000 um, eight claim clusters
     - +0.295 / +0.208 (flow)
     - 0
     - +0.080 / +0.099
     - 4 / 17 tracks
     - 0
     - flat timing passes in both modes; SRAM leads +0.233 to +0.636 ns; every floorplan check passes
   * - T27
     - cf93d3e
     - trig_tile
     - sign-off with --record on F19
     - +0.311
     - 0
     - +0.084
     - n/a
     - 0
     - SIGNOFF PASS; 22.76 mW
   * - T28
     - cf93d3e
     - trig_top
     - sign-off with --record on F19
     - +0.208
     - 0
     - +0.100
     - n/a
     - 0
     - SIGNOFF PASS; block 163.04 mW against 164.45
   * - C19
     - e532475
     - all
     - CI rehearsal in a clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped after its unit step failed: the control unit's bench still expected the old TABLE_ADDR wrap and ID; M16 beside it stopped too
   * - M17
     - 2299da5
     - trig_tile, trig_top
     - make signoff in a clean clone
     - +0.311 / +0.208
     - 0
     - +0.084 / +0.100
     - 4 / 17 tracks
     - 0
     - SIGNOFF PASS at both levels, record compared; 11 of 11 steps in 21.8 min; GDS equal to F19's
   * - C20
     - 2299da5
     - all
     - CI rehearsal in a clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 37 of 37 steps in 20.0 min, with an empty home folder, beside M17
   * - L17
     - 2299da5
     - trig_tile
     - release run on M17's build
     - +0.311
     - 0
     - +0.084
     - n/a
     - 0
     - SIGNOFF PASS with --release
   * - L18
     - 2299da5
     - trig_top
     - release run on M17's build
     - +0.208
     - 0
     - +0.100
     - n/a
     - 0
     - SIGNOFF PASS with --release
   * - X9
     - cf93d3e
     - trig_top
     - the kit's extra DRC rules alone on F19's top GDS (M17's, byte for byte)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - drc passes with the extra rules, 13.4 min; one marker (M3.d) inside u_tile0's black box, dropped
   * - A5
     - cf93d3e
     - trig_top
     - antenna deck, no driver joined on a higher metal counted, on the same GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 0 items in 31 rule categories, 15.1 min; the deck fails its bad inputs
   * - K9
     - 2299da5
     - trig_tile, trig_top
     - hand-off folders, cells and tile views 0.1.4
     - +0.069 (tile), +0.028 (top)
     - n/a
     - +0.010 (tile), +0.059 (top)
     - n/a
     - n/a
     - M17's layout; every figure positive at 0.1.4
.. [#] S1 is the trial synthesis of the working tree before the RTL was first committed
   (``synth_trial.rst``). Its slack is the synthesis tool's own estimate with estimated
   wires and clock tree.
.. [#] The top's S1 figure leaves out every path into and out of the tiles (no timing view
   of the tile yet).
.. [#] S2 figures are the plain timer's, with ideal clocks and unbuffered large nets, before
   any repair; the tool's own estimate met 6.4 ns at both levels.
.. [#] At S2 the top read the tile's placed timing view, and the plain timer's worst path
   ran into a tile through nets that layout buffers; it is not a layout figure.

P1 ran on the RTL of ``d328c35`` with ``TILE_ENTRIES = 16`` and the layout scripts that
``fee435b`` then committed. Records: ``synth_trial.rst`` (S1), ``place_queue_path.rst`` (P1
and P2), ``route_first.rst`` (R1 and R2). B1 is sign-off's bench check, all twelve runs
passing, with ``bench_hits_per_cycle = 1``. R2's timing is sign-off's ``slack`` check run
alone; T1 is the tile's first whole sign-off run, whose report lines are in
``signoff_trig_tile_T1.txt``. It passed 25 checks, left the mutant score open (21 of 30) and
failed ``structure`` (the tile's unread ``test_mode``, now allowed with its reason) and
``record`` (no recorded figures yet).

T2 is the top's first whole sign-off run (``signoff_trig_top_T2.txt``). Its LVS and DRC found
the turned tiles misplaced in the merged GDS; D2 repeated both decks on the mended GDS with
``--only drc,lvs``. Record: ``signoff_first.rst``.

T3 repeated the tile's whole run after the fixes that T1 asked for and gave SIGNOFF PASS, with
27 of 30 drawn mutants caught (90%) and all 20 control mutants (``signoff_trig_tile_T3.txt``).
``runs/signoff.csv`` holds the figures that ``signoff run --record`` wrote in T3 and in the
top's last whole run; sign-off's ``record`` check compares later runs with it.

T4 repeated the top's whole run at ``5461b23`` with ``--record`` and gave SIGNOFF PASS, with
the tile's T3 report behind its ``levels`` check (``signoff_trig_top_T4.txt``).

C1, C2, R3 and R4 are in ``skew_table_strips.rst``, where the RTL and clock changes that brought
the core skew within 0.6 ns are recorded; R4 also sizes the tile for 66% on the routed design,
which gives the outline proposed for the RTL freeze. Their WNS and hold are the flow's own
routed report. M1 is ``make signoff`` in a clean clone at ``1c7b3a8`` with an empty build
folder: both levels rebuilt to GDS and hand-off views, both whole runs, and the project's own
checks, all of which passed (a first attempt at ``50aa7e3`` was stopped when the tile's outline
changed). Its two whole runs failed only ``record``, since ``runs/signoff.csv`` still held T3's
and T4's figures, and the top's ``levels`` with it. T5 and T6 are the same two runs again on M1's build, with ``--record``; their
report lines are in ``signoff_trig_tile_T5.txt`` and ``signoff_trig_top_T6.txt``. The layout did
not change between ``1c7b3a8`` and ``06fe8b6``, the commit that T5 and T6 ran from.

M2 is ``make signoff`` in a clean clone at ``5fd8f76``, with an empty build folder and the figures
that T5 and T6 recorded: both levels rebuilt to GDS with the same layout as R4, both whole runs
gave SIGNOFF PASS with ``record`` compared, and the project's own checks all passed. Its lines
are in ``signoff_M2.txt``.

R5 puts the clock pins of the one SRAM whose buffer could not go a level ahead straight onto its
capture leaves' parent (``aa3cbd5``). In R4 that SRAM, ``u_feeder1.u_sram_low``, was clocked 16 ps
after the mean of its capture flops; in R5 every SRAM is at least 0.218 ns ahead, and the top's
sign-off setup slack rose from +0.125 ns (T6) to +0.350 ns (T8). T7 and T8 are the whole runs on
that layout, with ``--record`` (``signoff_trig_tile_T7.txt``, ``signoff_trig_top_T8.txt``). M3
is ``make signoff`` in a clean clone at ``fa68a0a``, with an empty build folder and T7's and T8's
figures (``signoff_M3.txt``).

X1 is sign-off's drc check alone, run from a scratch copy of the top's configuration with
``extra_rules = true``, on the top's GDS of ``1c7b3a8``. It took 2 h 17 min on one core and passed
(``signoff_trig_top_X1.txt``). X2 repeated it on M4's top GDS, the layout of ``aa3cbd5`` that
the later commits keep. Sign-off ran the extra rules in six parts side by side, and the check
passed in 1 h 28 min with no marker in any part (``signoff_trig_top_X2.txt``).

The G runs (``congestion_top.rst``) take the top's global-route overflow, in tracks over the
adjusted capacity at the first global route, from R5's 3,293 down; G1, G2, G3, G5 and G8 ran in
scratch copies of the flow, and G4 is the committed layout.

M5 is ``make signoff`` in a clean clone at ``a95dc68`` with an empty build folder
(``signoff_M5.txt``): the frozen outline, the locked outline goals, the top's layout of G4, the
top's routed equivalence with registers paired, and the bench with the two new reset phases. Both
whole runs gave SIGNOFF PASS and every own check passed. The top's setup slack fell from +0.350 ns
(M4) to +0.273 ns, still on an SRAM read, and its hold stayed at +0.089 ns (+0.090 ns in M4), above
the +0.05 ns below which a change would be noted. The wider spine moved the tiles 60 um west, and
the clock tree's insertion grew by about 0.5 ns at the slow corner (mean arrival at the port
registers 3.19 ns against 2.65 ns); the skew across tiles and top is 0.484 ns, and the SRAM with
the least lead on its read flops is clocked 0.025 ns ahead of them, against 0.218 ns in R5.

A2 ran the strict antenna deck of A1 on M5's top GDS (``antenna_trig_top_A2.txt``), and X3 the
kit's extra DRC rules alone (``signoff_trig_top_X3.txt``). C6 rehearsed CI in a clean clone with
an empty home folder at ``305e153``. M6 is ``make signoff`` at ``305e153``, the release commit,
which rebuilt the layout of M5 byte for byte (``signoff_M6.txt``); the release runs L1 and L2 ran
on its build (``signoff_release.txt``).

H1 ran ``make handoff handoff-sta`` at ``3091abd`` on M6's build, with M6's sign-off reports
(``handoff_sta_H1.txt``). The hand-off SDCs now name the reference pins of the port budgets and
read without sign-off's SDC procedures, and only they changed. Timed from the hand-off folders alone, five
of the eight figures came within 5 ps of sign-off's, and the top's shift setup (137 ps) and the
tile's setup in both modes (48 ps) missed the 10 ps. With sign-off's SPEF in place of the hand-off
SPEF every figure came within 2.5 ps, so the two extractions of the routed layout are the cause.

M4 is ``make signoff`` in a clean clone at ``d50f849`` on a second build machine, with an empty
build folder (``signoff_M4.txt``). It rebuilt the layout of R4 and R5 exactly: the flow's routed
slack of both levels matched theirs to the picosecond, and both whole runs gave SIGNOFF PASS with
the figures that T7 and T8 recorded. Every own check passed. Its top GDS was the input of X2
and A1.

A1 ran the kit's KLayout antenna deck on M4's top GDS, in a scratch copy changed so that only a
real diode protects a net, not a driver that a higher metal joins. The tiles' abstracts carry no
antenna values, so the router's check cannot see the nets that cross a tile edge, and the kit's
deck counts such a driver as protection. The flow puts a diode beside each tile input and each top
gate that a tile drives (``flow/route.tcl``), and the deck found no marker in 24 minutes. On a
scratch GDS of one inverter whose input joins a 400 um Metal2 strip it marked the net on every
layer from Metal2 up (``antenna_trig_top_A1.txt``).

Mutant survivors in M3. The tile's three are those of T3 (``signoff_first.rst``): lost resets of
``e3_causal`` and ``in_write``, whose inputs are reset and whose clock runs through the reset,
and a row-select bit that the simulator folds back into range. The top's four are these, and no
legal stimulus can show any of them:

* ``u_regs.launch_access`` and ``u_tile0.e3_write`` without their reset. Both load every cycle
  from logic that is held in reset, and the clocks run through every reset, so both are 0 when it
  ends.
* ``A_CLK`` of ``u_feeder3.u_sram_low`` inverted. The write then happens half a cycle early, with
  the same address and data, and the FIFO never reads an address in the cycle in which it is
  written. A zero-delay simulation cannot tell the two apart; the timing checks cover that pin.
* The control mutant that loads ``u_regs.data_address`` on a transfer in any state, not only when
  idle. In every other state the slave holds ``ahb_hreadyout`` low, and AHB-Lite then keeps
  ``ahb_hready`` low, so no transfer is seen there. Only a bus that breaks the protocol could show
  it, and the interface specification leaves the outcome of that open.


E1 is the first run of the functional ECO of release 1.1 on release 1.0's routed top
(``eco_sram_idle.rst``). Its whole sign-off failed only on lvs and levels, because the working
build held no sign-off of the tile; after the tile's own run, power, lvs and levels passed and the
ECO's power with its tiles was recorded. M7 is ``make signoff`` in a clean clone at ``23db732``
(``signoff_M7.txt``): it rebuilt release 1.0 byte for byte and the ECO from it and signed off all
three configurations. X4 ran the extra DRC rules on the ECO's GDS (``signoff_trig_top_eco_X4.txt``),
and the four Metal3 area markers that the deck logged are traced in ``metal3_markers.rst``. L3 is
the release run of the ECO on M7's build (``signoff_release.txt``). C7 found that the hand-off
timing check's bad case failed on the missing sign-off report before it reached the SDC, in a
build with no sign-off run; C8 reran CI after that fix and passed all 40 steps in 23 minutes.

Q1 compared the router's extraction of the routed tile and of release 1.1's top with OpenROAD's
and with sign-off's, V1 timed release 1.1's hand-off folder with each set of tile views, and K1
timed every hand-off folder with the kit's ``libs.ref`` cells (``extraction_views.rst``). M8 is
``make signoff`` in a clean clone at ``892081b`` (``signoff_M8.txt``), the first with the
extraction stage: it rebuilt every GDS of releases 1.0 and 1.1 byte for byte, signed off all three
configurations with the tile's views from sign-off's extraction, and passed flat timing and the
hand-off timing check on the new parasitics.

U1 to U3 ran sign-off's bench, mutant and coverage checks on the bench of ``3c1576d``, whose new
phases aim at the top's mutant survivors (``mutants_top.rst``). None of the four is caught, and
the record gives the reason for each.

C9 rehearsed CI at ``0fcb400`` in a clean clone with an empty home folder and passed all 40
steps in 23.6 minutes. M9 is ``make signoff`` in a clean clone at ``fbeceaa``, the commit of
release 1.2 (``signoff_M9.txt``). It rebuilt every GDS byte for byte, signed off all three
configurations with the bench of ``3c1576d`` and the tile's views from sign-off's extraction, and
passed all 18 own steps. Its flat timing, hand-off timing, routed reports and SRAM clock figures
equal M8's line for line. L4 is the release run of the ECO on M9's build
(``signoff_release.txt``).

C10 rehearsed CI at ``1477b8b``, which records M9 and L4, in a clean clone with an empty home
folder: all 40 steps passed in 27.5 minutes, ``flat-bad`` and ``handoff-sta-bad`` among them.

C11 ran ``make ci`` at ``9a89fc8``, the first commit without release 1.1's ECO level, with
``rtl/`` holding release 1.1's function: 31 of 31 steps passed in 25.6 minutes.

Release 2.0's runs are recorded in ``power_2_0.rst`` and ``kit_cells_K2.rst``. B1 timed release
1.2's build with sign-off's power check on the workload's sustained window. P1 and P2 were trial
layouts of the new compare and of the feeder gates, T9 the tile's whole sign-off with
``--record``, and T10a the top's first whole sign-off, which failed on a ``scan_en`` buffer
chain and on an inferred memory. X5 bounded ``scan_en``, and T10 recorded the top. M10 rebuilt
both levels from a clean clone and signed them off, but its flat timing found 0.664 ns of core
skew. X6 held the top's tree to 0.15 ns of skew, T11 recorded the top on that layout, and M11
rebuilt release 2.0 from a clean clone. K2 to K4 timed the hand-off folders with the kit's 0.1.4
cells, K2 on a trial layout, K3 on M10's and K4 on M11's.

C12 rehearsed CI at ``ba059b7`` in a clean clone with an empty home folder and the locked files
beside it. Three bad-input steps failed: ``scan-bad`` looked for release 1.x's chain length,
``equiv-routed-bad`` found no NAND2 in front of a flop of the new tile, and
``scan-top-sram-bad`` shifted X through the feeders, because its patch also took away the
feeder's ``scan_en`` port, which the new clock gates need. ``7df01e8`` mends all three. C13 repeated the rehearsal
at ``05b187a`` and passed all 32 steps in 24.5 minutes.

Release 3.0's runs are recorded in ``outline_3_0.rst``. F1 to F8 were layouts of both levels on
the new outline, each judged at global route and on the flow's routed timing; their commits are
those of the settings they ran, or scratch copies of the floorplan for the rejected ones. T12 was
the first whole sign-off on F3, whose antenna fault at the tile pins led to the tile's input
diodes. T13, ``make signoff`` on F4, was cut off when its machine was replaced. T14 and T15
recorded F8 at both levels, and M12 rebuilt it from a clean clone at ``50ca5b5`` with a copy of
the locked files beside it (``signoff_M12.txt``), the first release candidate. L7, L8, X7, A3, K5
and C14 ran on it. K5's hold miss at the kit's 0.1.4 cells led to F9 (not taken) and F10, which
T16 recorded. M13 rebuilt the release from a clean clone at ``c1f71e4`` (``signoff_M13.txt``).
L9 and L10 are the release runs on its build (``signoff_release.txt``), X8 and A4 ran the kit's
extra DRC rules and the changed antenna deck alone on its top GDS (``signoff_trig_top_X8.txt``,
``antenna_trig_top_A4.txt``), K6 timed its hand-off folders with the 0.1.4 cells, and C15
rehearsed CI at ``c1f71e4`` in a clean clone with an empty home folder.

Releases 3.1 and 3.2 are recorded in ``late_changes_3_1_3_2.rst``. F11 ran the new tile budget
check on release 3.0's build. F12 to F15 were layouts of the working tree on the way to commit
2907030, whose settings F15 ran; the earlier ones differ from it in the spares' placement, the port
buffers and the tile view that the top reads. T17 failed the tile on a port without a buffer, and
F13's top missed a tile budget, which the review found as well (case 14). T21 to T23 recorded F15
at the three levels. C16 rehearsed CI at ``829fe2c``; its five misses are mended in ``bf9c4a3``
and ``bac2e5c``. M14 rebuilt the three levels from a clean clone (``signoff_M14.txt``), the first
candidate; L11 to L13 are the release runs on its build, and C17 rehearsed CI at the same commit.
K7 timed M14's hand-off folders with the kit's 0.1.4 cells and found the tile 0.168 ns short, which
``8d7d8df`` mends. F16 is the layout at that commit, T24 to T26 recorded it, M15 rebuilt the
release from a clean clone (``signoff_M15.txt``), L14 to L16 are its release runs
(``signoff_release.txt``), K8 timed its hand-off folders with the 0.1.4 cells, and C18 rehearsed
CI at the same commit.

Release 4.0 is recorded in ``speed_grade_4_0.rst``. Before any layout, release 3.1's build was
timed flat at 6.206 ns and reviewed (design review cases 22 to 25). F17 and F18 were layouts of the
working tree at 6.206 ns; their figures come from the flow's own extraction and the flat timing,
and their databases were not kept. F19 is the layout of ``cf93d3e``, which T27 and T28 recorded
and M17 rebuilt byte for byte from a clean clone at ``2299da5`` (``signoff_M17.txt``). C19 and
M16, at ``e532475``, stopped when C19's unit step failed on the control unit's bench, which
``2299da5`` mends. L17 and L18 are the release runs on M17's build (``signoff_release.txt``), X9
and A5 ran the kit's extra DRC rules and the changed antenna deck alone on the top's GDS
(``signoff_trig_top_X9.txt``, ``antenna_trig_top_A5.txt``), K9 timed M17's hand-off folders with
the 0.1.4 cells, and C20 rehearsed CI at ``2299da5`` beside M17.
