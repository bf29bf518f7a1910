Views, flat timing and hand-off on sign-off's extraction (release 1.2)
======================================================================

Up to release 1.1 three things rested on the router's own extraction of the routed levels, which
``finish.tcl`` writes: the tile's Liberty views, by which the top's sign-off times every path into
and out of the tiles; the flat timing of the claim loop and the core skew across the hierarchy;
and the hand-off SPEF. Run H1 had found the hand-off figures up to 139 ps off sign-off's, and
traced it to that extraction. Release 1.2 times the same layouts on parasitics that equal
sign-off's. No layout changed, and the GDS of releases 1.0 and 1.1 rebuilt byte for byte (M8).

Cause
-----

Run Q1 compared the extractions of the routed tile and of release 1.1's top, summed over every
net of the typical SPEF. Every run used the same rule file (the kit's ``IHP_rcx_patterns.rules``)
and the same DEF.

.. list-table::
   :header-rows: 1

   * - extraction
     - tile R (Mohm)
     - tile C (pF)
     - top R (Mohm)
     - top C (pF)
   * - router, as ``finish.tcl`` ran it
     - 0.795
     - 168.18
     - 1.594
     - 429.79
   * - router, from the DEF with the LEFs read afresh
     - 3.883
     - 168.18
     - 5.322
     - 429.79
   * - OpenROAD, from the DEF (``flow/extract.tcl``)
     - 3.899
     - 163.33
     - 5.347
     - 421.34
   * - sign-off
     - 3.899
     - 163.33
     - 5.347
     - 421.34

The resistance was lost in the vias. The router's database holds 2 ohm a cut on Via1 to Via4,
where the technology LEF gives 20, and 0.002 ohm once the platform's RC settings are sourced, as
every stage does. Read from the DEF with fresh LEFs, the router's extraction comes within 0.5% of
sign-off's resistance, but it still gives 3.0% (tile) and 2.0% (top) more capacitance. OpenROAD's
extractor on the same DEF writes sign-off's SPEF line for line, apart from the date line, at the
tile and at release 1.1's top, at all three corners.

Fix
---

A new stage, ``flow/extract.tcl`` (``make extracted-LEVEL``), extracts each routed level (tile,
top and ECO top) with OpenROAD from the final DEF, with the corners scaled as sign-off scales them
(capacitance times 1.12 at the slow and 0.88 at the fast corner). Its SPEF feeds:

- the tile's timing views in ``build/trig_tile/extracted/views``, which the top's sign-off
  (``trig_top`` and ``trig_top_eco``) and the hand-off read,
- the top's hand-off views, which read those tile views,
- flat timing (``make flat-routed``, ``make flat-routed-eco``),
- the hand-off SPEF and the reference pins of the hand-off SDCs,
- a routed report of each level, ``extracted/6_final.timing.rpt`` and ``6_final.clock.rpt``,
  which ``routed-ci`` now reads.

The top's layout stages still read the tile views of the router's extraction in
``build/trig_tile/views``, so that releases 1.0 and 1.1 build byte for byte. Each routed report's
first line names its extraction.

Flow reports beside sign-off
----------------------------

Worst setup at the slow corner and hold at the fast corner in M8, in ns. The flow's reports time
the flow's constraints (``scan_en`` and ``test_mode`` free) with both corners in one session, and
sign-off times the functional mode one corner a session.

.. list-table::
   :header-rows: 1

   * - level
     - ``6_final.timing.rpt``, router's extraction
     - ``extracted/6_final.timing.rpt``
     - sign-off, func
   * - ``trig_tile``
     - +0.271 / +0.109
     - +0.324 / +0.107
     - +0.316 / +0.114
   * - ``trig_top``
     - +0.277 / +0.093
     - +0.273 / +0.069
     - +0.273 / +0.089
   * - ``trig_top_eco``
     - +0.277 / +0.092
     - +0.273 / +0.069
     - +0.273 / +0.089

The top's +0.069 ns is the input path from ``hit3_data[29]`` to ``u_feeder3.in_data[29]``. Its
external delay counts from one reference pin for both corners of the session, 1.081 ns after the
clock at the fast corner, while sign-off picks the pin at each corner alone and finds no hold path
below +0.089 ns.

Tile views at the top
---------------------

The top's worst figures do not cross the tiles, so they did not move. Sign-off's figures, run M7
(views of the router's extraction) against M8 (views of sign-off's extraction), in ns:

.. list-table::
   :header-rows: 1

   * - configuration
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ``trig_top``, M7
     - +0.273
     - +0.089
     - +2.139
     - +0.089
   * - ``trig_top``, M8
     - +0.273
     - +0.089
     - +2.139
     - +0.089
   * - ``trig_top_eco``, M7
     - +0.273
     - +0.089
     - +1.775
     - +0.089
   * - ``trig_top_eco``, M8
     - +0.273
     - +0.089
     - +1.775
     - +0.089

Only the typical corner's functional setup moved, from +1.425 to +1.405 ns. Run V1 timed release
1.1's hand-off folder in OpenSTA with each tile view and took the worst path through any tile pin
other than the clock:

.. list-table::
   :header-rows: 1

   * - paths
     - mode, check
     - router's views
     - sign-off's extraction
   * - into the tiles
     - func, setup slow
     - +0.276
     - +0.281
   * - into the tiles
     - func, hold fast
     - +0.328
     - +0.315
   * - out of the tiles
     - func, setup slow
     - +0.753
     - +0.737
   * - out of the tiles
     - func, hold fast
     - +0.438
     - +0.457
   * - into the tiles
     - shift, setup slow
     - +6.432
     - +6.446

The views moved the boundary figures by 20 ps at most.

Claim loop and skew
-------------------

Flat timing of release 1.0's top (``make flat-routed``) and release 1.1's (``make flat-routed-eco``)
gave the same crossings to 1 ps. Worst of the four tiles, in ns, run M7 on the router's extraction
against M8 on sign-off's:

.. list-table::
   :header-rows: 1

   * - crossing
     - setup slow, M7
     - setup slow, M8
     - hold fast, M7
     - hold fast, M8
   * - counts, tile to hub
     - +0.971
     - +0.990
     - +0.460
     - +0.457
   * - trigger, hub to tile
     - +0.318
     - +0.319
     - +0.482
     - +0.482
   * - broadcast, hub to tile
     - +0.353
     - +0.291
     - +0.318
     - +0.316
   * - configuration, hub to tile
     - +0.375
     - +0.313
     - +0.387
     - +0.385

The core skew across tiles and top grew from 0.484 to 0.511 ns at the slow corner (0.510 ns in
release 1.1) and from 0.150 to 0.206 ns at the fast corner. The limit is 0.6 ns. The vias now
carry their resistance, and the clock tree's leaves at the far ends of the spine lose the most. The
earliest register is ``u_tile2/count_b[1]`` at 2.866 ns and the latest ``u_table.row[38]`` at
3.376 ns. No crossing went negative, and nothing needed an ECO. ``make flat-bad`` still fails as it
must.

SRAM clock lead
---------------

Each SRAM's clock pins against the mean of its read-capture flops at the slow corner, in ns
(negative is early), from ``6_final.clock.rpt`` on the router's extraction in the first column and
from ``extracted/6_final.clock.rpt`` on sign-off's extraction in the other two (M8). The ECO's incremental route moved the wire of
``clkbuf_leaf_187_core_clk_sram_5_out``, and the SRAM clocks of release 1.1 moved by 2 ps at most.

.. list-table::
   :header-rows: 1

   * - SRAM
     - release 1.0, router's extraction
     - release 1.0
     - release 1.1
   * - ``u_feeder0.u_sram_high``
     - -0.350
     - -0.345
     - -0.345
   * - ``u_feeder0.u_sram_low``
     - -0.341
     - -0.338
     - -0.338
   * - ``u_feeder1.u_sram_high``
     - -0.315
     - -0.276
     - -0.277
   * - ``u_feeder1.u_sram_low``
     - -0.332
     - -0.327
     - -0.327
   * - ``u_feeder2.u_sram_high``
     - -0.288
     - -0.294
     - -0.295
   * - ``u_feeder2.u_sram_low``
     - -0.274
     - -0.284
     - -0.286
   * - ``u_feeder3.u_sram_high``
     - -0.181
     - -0.177
     - -0.177
   * - ``u_feeder3.u_sram_low``
     - -0.025
     - -0.024
     - -0.024
   * - ``u_table.g_macro[0]``
     - -0.187
     - -0.173
     - -0.173
   * - ``u_table.g_macro[1]``
     - -0.183
     - -0.170
     - -0.170
   * - ``u_table.g_macro[2]``
     - -0.344
     - -0.358
     - -0.358
   * - ``u_table.g_macro[3]``
     - -0.247
     - -0.219
     - -0.219

Every SRAM stays ahead. The closest is still ``u_feeder3.u_sram_low``, 24 ps ahead, whose clock
pins sit on its capture leaves' parent (run R5).

Hand-off
--------

``make handoff-sta`` against sign-off's figures, difference in ps (hand-off minus sign-off). H1 and
M7 read the router's extraction, M8 sign-off's.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - check
     - H1 or M7
     - M8
   * - ``trig_tile``
     - func and shift
     - setup, slow
     - -48.2
     - +2.4
   * - ``trig_tile``
     - func and shift
     - hold, fast
     - -3.7
     - -2.5
   * - ``trig_top``
     - func
     - setup, slow
     - +4.5
     - 0.0
   * - ``trig_top``
     - func and shift
     - hold, fast
     - +4.9
     - 0.0
   * - ``trig_top``
     - shift
     - setup, slow
     - -137.0
     - +2.0
   * - ``trig_top_eco``
     - func
     - setup, slow
     - +4.5
     - 0.0
   * - ``trig_top_eco``
     - func and shift
     - hold, fast
     - +4.9
     - 0.0
   * - ``trig_top_eco``
     - shift
     - setup, slow
     - -139.0
     - +2.0

Every figure is now within 2.5 ps, which is the cost of one reference pin for all corners in the
hand-off SDC. The four ``handoff_sta_*`` rows left the open list, and ``make signoff`` runs
``handoff-sta``. ``handoff-sta-bad`` still fails on its broken SDC.

Cell library revision
---------------------

Run K1 (``make handoff-sta-kit-cells``) timed the hand-off folders with the kit's ``libs.ref``
cells (revision 0.1.4) in place of the flow's copy (0.1.3), with which the block was closed and
signed off. The tile's view inside the top stays as written, from the flow's cells.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - check
     - 0.1.3 (sign-off)
     - 0.1.4
   * - ``trig_tile``
     - func
     - setup, slow
     - +0.316
     - +0.079
   * - ``trig_tile``
     - func and shift
     - hold, fast
     - +0.114
     - +0.089
   * - ``trig_tile``
     - shift
     - setup, slow
     - +15.516
     - +15.279
   * - ``trig_top``
     - func
     - setup, slow
     - +0.273
     - +0.188
   * - ``trig_top``
     - func and shift
     - hold, fast
     - +0.089
     - +0.067
   * - ``trig_top``
     - shift
     - setup, slow
     - +2.139
     - +1.694
   * - ``trig_top_eco``
     - shift
     - setup, slow
     - +1.775
     - +1.303

Every figure stays positive with revision 0.1.4, but the tile keeps only 79 ps of setup. The
block is signed off on revision 0.1.3, and a chip flow must time it with that revision.

Not checked
-----------

The router's extraction still drives the layout stages' own repair, and their slack reports come
from it. The tile views of 0.1.4 cells were not written, so K1's top figures mix revisions. The
typical corner was not timed from the hand-off folders.
