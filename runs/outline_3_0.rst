Release 3.0: the outline derived again
======================================

Release 2.0 took 882 flip-flops out of each tile but kept release 1.0's outline, so its routed
tile filled 56.3% of a core sized for 66% and the top 62.2% of its placeable area (run M11).
Release 3.0 derives both outlines again from release 2.0's routed netlist, with the RTL, clocks,
pin edges, SRAMs and constraints unchanged.

Derivation
----------

The specification (section Area and outline) gives the derivation in full. In short:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - step
     - tile
     - top
   * - routed cell area in M11
     - 350,810 um2, every flop a scan flop
     - 510,295 um2 of its own cells
   * - target
     - 66% of the core
     - 60% of the placeable area, 850,492 um2
   * - height
     - 221 rows, 835.38 um, half the top's core less the channel
     - 457 rows, 1,727.46 um, the west column with table strips three rows taller
   * - width
     - 636.48 um of core (1,326 sites), die 651.84 um
     - 7.68 um lane, SRAM column and halos, 83.5 um merge column, two tiles, 280.3 um spine,
       halo and east strip; die 2,525.28 um
   * - die
     - 651.84 x 850.5 um, 0.554 mm2 (goal 538,000 to 571,000 um2)
     - 2,525.28 x 1,742.58 um, 4.401 mm2 (goal 4,290,000 to 4,480,000 um2)

Floorplan trials
----------------

Each trial ran the layouts from the settings of its row, with the top on the tile's views of the
same build. F5 to F7, F9 and F10 changed the top alone. Overflow is the top's global route, first pass and after the
routed repairs, in tracks over the adjusted capacity. Slack is the flow's routed figure on the
router's extraction (setup at the slow corner, hold at the fast one), not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 14 24

   * - run
     - change
     - top overflow
     - top slack (ns)
     - result
   * - F1
     - New outline, the tile's pins 0.84 um apart at its hub corner as before
     - 16 / 45
     - +0.271 / +0.095
     - tile at 66.3%, its own first route 2 tracks over; the corner pins crowd the spine
   * - F2
     - Pins spread down the tile's spine edge, corner pins four tracks apart
     - 139 / 136
     - +0.431 / +0.102
     - new overflow down the west die edge beside the table strips, where the SRAM column blocks
       every vertical layer
   * - F3
     - A 7.68 um lane west of the SRAM column
     - 30 / 40
     - +0.410 / +0.112
     - 0 DRC; tile 66.4%, top 59.3%; signed off as T12
   * - F4
     - F3 with a diode at each tile input (after T12)
     - 31 / 35
     - +0.274 / +0.105
     - 0 DRC; flat timing passes, broadcast +0.478 ns
   * - F5
     - F4 with the hub's broadcast registers held at the spine's centre
     - 668 / 573
     - +0.014 / n/a
     - the overflow moves into the merge column, 1 DRC; rejected
   * - F6
     - F4 with an exclusive region for the hub, the queue and the spine slice
     - not routed
     - not routed
     - the tree's buffers belong to no region and found no room (14,541 sites short); rejected
   * - F7
     - F4 with four more rows in each table strip instead of three
     - 36 / 35
     - +0.193 / n/a
     - the overflow stays at the table1 mouth; no gain, rejected
   * - F8
     - F4 with each SRAM snapped to the track on its own
     - 36 / 46
     - +0.315 / +0.096
     - 0 DRC; first release candidate (M12)
   * - F9
     - F8 with the top's routed hold margin 0.15 ns instead of 0.1
     - 36 / 46
     - +0.308 / +0.140
     - 3,639 hold buffers, top at 61.9%; hold at the 0.1.4 cells +0.033 ns; not taken
   * - F10
     - F8 with 50 ps more hold on the hit inputs in the top's layout constraints
     - 37 / 44
     - +0.294 / +0.098
     - 736 um2 more cells, top at 59.7%; hold at the 0.1.4 cells +0.026 ns; the release layout

F1 put all 394 tile pins 0.84 um apart at the tile's hub corner, as release 2.0 did. Its top
routed with little overflow, but the congestion map showed the spine's corners at the tile pins
full. F2 spread the broadcast pins down the edge, which cleared the spine and moved the overflow
to the west die edge: the nets between the table strips and the stream strips had no vertical
track to cross the SRAM column. F3 gave them a 7.68 um lane, which brought the top to 30 tracks.

The rest of the overflow sits at the mouth of the table strips, where the row words leave for the
hub. Three more rows give the mouth 22.6% more tracks against the 120 to 125% that M11 used, and
a fourth row (F7) gave nothing, because the overflow then sits where the mouth meets the merge
column. The placer pulls the hub's row registers toward the strips, which is also why the
broadcast reaches the far tile pins late (review case 10). F5 and F6 tried to hold those registers in the
spine and both failed. The overflow stays an open item in ``signoff/pending`` with the release
layout's figure (F10, the same in M13): 37 tracks over the adjusted capacity on 30 gcell edges at
the first global route and 44 on 37 after the repairs, with free tracks left on every such edge.
The tightest gcell, at (777.6, 1425.6) to (806.4, 1454.4) um by the mouth of the upper table
strip, needs 115% of what detailed routing can fill, and 0.5% of the die lies above 100%.

The congestion map of the release layout is ``trig_top_congestion_F10.png``, with the cells by unit
and the gcell edges over capacity after the first global route.

F8 also mends the floorplan's SRAM snapping. The old code snapped each SRAM from the snapped
position of the one above, and table0's upper SRAM ended 0.1 um above the core. The new check in
the floorplan stopped on that code and passes on the new one.

Sign-off of the first layout and the antenna fault
--------------------------------------------------

T12 ran ``make signoff`` on F3. The tile passed every check but its record, which still held
release 2.0's figures. The top failed its record, its level check (which needs the tile's
sign-off to pass) and its antenna check on three nets, such as ``u_tile0/hit_row[141]``, whose
ratios of 264 to 320 broke the limit of 200. The spread tile pins lie far from the hub, and sign-off's antenna check of the top credits no
diode of the top's to a net that ends at a tile pin. Each tile input now has its own diode beside
the pin (379 ``sg13g2_antennanp``, 2,063 um2), and the tile's abstract carries the diode area on
every input. T13, ``make signoff`` on F4, was cut off with its machine after the tile had passed
all but its record. T14 and T15 signed off F8 at both levels with ``--record`` (SIGNOFF PASS),
which renewed ``runs/signoff.csv``.

Release runs
------------

The first release candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

M12 ran ``make signoff`` in a clean clone at ``50ca5b5`` with an empty build and home folder and
a copy of the locked files beside it, in 19.0 minutes. Both levels gave SIGNOFF PASS with the new
outline goals, the record and the lock compared, and all 11 of the project's own steps passed
(``signoff_M12.txt``), with GDS equal to those that T14 and T15 signed off, byte for byte. The
release runs L7 and L8 passed on its build, X7 ran the kit's extra DRC rules on its top
(``signoff_trig_top_X7.txt``) and A3 the changed antenna deck (``antenna_trig_top_A3.txt``), and
C14 rehearsed CI at ``cd378bb`` (33 of 33 steps in 16.0 minutes).

K5 then timed M12's hand-off folders with the kit's 0.1.4 cells and the tile's views written
again from them. Every figure stayed positive but the top's hold, which fell from +0.077 ns to
-0.003 ns on the hit input ``hit3_data[54]`` into ``u_feeder3.in_data[54]``. Release 2.0's layout
had kept +0.045 ns of hold there (K4). The block is signed off with the 0.1.3 cells, but a
negative figure at the kit's newer cells was a step back from release 2.0, so two fixes were
weighed. F9 raised the top's routed hold margin from 0.1 to 0.15 ns. That gave +0.033 ns at 0.1.4
but added 3,639 hold buffers (19,425 um2, the top at 61.9%), mostly on paths that already meet
hold at 0.1.3 with room. F10 instead held only the hit inputs 50 ps beyond the budget's minimum
delay in the top's layout constraints, which are the top's closest hold paths. It cost 736 um2 of
cells, left the overflow where it was (37 tracks), and kept +0.026 ns of hold at 0.1.4, now on a
scan path inside the queue. F10 went in, and T16 recorded the top on it.

The release
~~~~~~~~~~~

M13 ran ``make signoff`` in a clean clone at ``c1f71e4`` in the same way, in 19.5 minutes. The
tile's GDS equals M12's, and the top's equals the one that T16 signed off:

::

  SIGNOFF PASS trig_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS trig_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  skew   slow   tiles and top                    0.424 ns
  PASS  ir total VDD: tile 0.162 % + top 0.240 % = 0.402 % (at most 3 %)
  11 passed, 0 failed

The release runs L9 and L10 (``signoff run signoff/NAME.toml --release``) on M13's build
gave SIGNOFF PASS at both levels with nothing left out (``signoff_release.txt``).

X8 ran the kit's extra DRC rules alone on M13's top GDS: 862 rules in 14.4 minutes and no marker
that counts (``signoff_trig_top_X8.txt``). The deck logged one Metal2 area marker (M2.d), a
0.2 x 0.52 um patch inside ``u_tile0``, 10 um in from its east edge. It is the tile's own Metal2
under a Via1 and a Via2 of the tile, which sign-off's black-box copy of the tile keeps without
the via cells, so the patch stands alone there. Sign-off drops the marker since it lies in the
black box, and the tile's own runs, which check the whole tile with the extra rules, have no
marker there. X7 had logged the same kind of marker on Metal3 in ``u_tile2``.

A4 ran the changed antenna deck on the same GDS: 0 items in 31 rule categories
(``antenna_trig_top_A4.txt``). The deck, as in A1 and A2, counts a diode on each layer only if it
joins the net through that layer or below. It failed on an inverter input on a 400 um Metal2
strip and on the same strip whose driver joins only on Metal3, which the kit's deck passes (A3).

K6 timed M13's hand-off folders with the kit's 0.1.4 cells: every figure keeps a positive
margin, the smallest being the top's hold at +0.026 ns on a scan path in the record queue, and
the tile's setup and hold stay at +0.143 and +0.057 ns.

C15 rehearsed CI at ``c1f71e4`` in a clean clone with an empty home folder: all 33 steps
passed in 15.4 minutes.

Review
------

The new floorplan was reviewed before its layouts were fixed (design review, section Release
3.0's floorplan). Of its four findings, the SRAM snapping and the specification's figures are
mended. The broadcast's input budget and the overflow at the table strips' mouth stay open.

Before and after
----------------

Release 2.0's figures are those of run M11, release 3.0's those of M13 (``signoff_M13.txt``).
Slack and power are sign-off's, skew is the flat timing's, and overflow is the top's global route.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0 (M11)
     - release 3.0 (M13)
   * - tile die
     - 770.88 x 839.16 um, 646,892 um2
     - 651.84 x 850.5 um, 554,390 um2
   * - tile routed utilization
     - 56.3% (350,805 um2 of cells)
     - 66.7% (354,800 um2 of cells)
   * - top die, the block
     - 2,755.2 x 1,719.9 um, 4,738,668 um2
     - 2,525.28 x 1,742.58 um, 4,400,462 um2
   * - top routed utilization, placeable area
     - 62.2% (510,295 um2 of own cells)
     - 59.7% (506,386 um2 on 848,824 um2)
   * - setup, tile / top
     - +0.402 / +0.297 ns
     - +0.447 / +0.323 ns
   * - hold, tile / top
     - +0.108 / +0.088 ns
     - +0.107 / +0.093 ns
   * - shift setup, tile / top
     - +15.706 / +10.548 ns
     - +15.748 / +10.594 ns
   * - worst claim-loop crossing, flat setup / hold
     - +0.515 / +0.369 ns
     - +0.601 / +0.234 ns
   * - core skew, flat, slow / fast
     - 0.419 / 0.179 ns
     - 0.424 / 0.187 ns
   * - power, tile / block
     - 20.99 / 153.19 mW
     - 21.56 / 156.13 mW
   * - IR drop, tile + top, VDD / VSS
     - 0.360 / 0.360%
     - 0.402 / 0.375%
   * - top global route over capacity, first / after repairs
     - 402 / 504 tracks
     - 37 / 44 tracks
   * - wire length, tile / top
     - 971,332 / 2,695,900 um
     - 958,470 / 2,625,900 um
   * - hold with the kit's 0.1.4 cells, tile / top
     - +0.047 / +0.045 ns (K4)
     - +0.057 / +0.026 ns (K6)

The block is 7.1% smaller and each tile 14.3%. Power rose 1.9%, 2.28 of its 2.94 mW in the four
tiles, and stays 2.1% under the goal of 159.47 mW. This run did not split the tile's rise by
class.

What stays open
---------------

* The top's global route stays 37 tracks over capacity at the table strips' east mouth
  (``top_global_overflow``), with free tracks on every such edge and clean detailed routing.
* The hub's broadcast reaches the spread tile pins up to 4.5 ns after the launching clock, where
  the tile is closed on 1.6 ns (``tile_hub_input_budget``, review case 10). The top's sign-off and
  the flat timing time the real arrival and pass.
* The mutants that survive are listed in the README's release 3.0 section.
* The tile's rise in power was not split by class.
