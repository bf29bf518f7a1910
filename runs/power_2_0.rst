Release 2.0: workload power
===========================

Release 2.0 keeps release 1.1's function, clock, outline, pins, SRAMs and ``TILE_ENTRIES`` = 18,
and aims at 80% or less of release 1.2's block power on the sustained part of the bench's
workload. Power is sign-off's figure at the typical corner, counted from ``workload_start_ns`` to
``workload_end_ns`` (53,393.5 to 81,956.7 ns of the 93,000 ns run), where all four streams are
backlogged and one hit is issued in every cycle. That window is far busier than the whole run,
so its figures are higher than release 1.2's 141.4 mW over 93 us.

Baseline
--------

Run B1 timed release 1.2's routed layouts (the build of ``make signoff`` at 443407d) with
sign-off's power check alone and the window above: the tile in its own run and release 1.1's
top (``trig_top_eco``) in its own. The top's run counts the tiles only through their Liberty
views there, because a tile's own power enters the top only from a whole tile run that passed,
so the block's figure is the top's own power plus four times the tile's.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - power (mW)
     - of which
   * - tile, each of four
     - 3,222 flops, 933 clock buffers
     - 31.62
     - flops 18.75, clock tree 5.57, logic 7.25, clock gates 0.05
   * - top without the tiles
     - 4,946 flops, 12 SRAMs
     - 72.86
     - table SRAMs 24.64, FIFO SRAMs 5.05, flops 26.58, logic 8.47, clock tree 8.05
   * - block
     -
     - 199.34
     - goal 159.47 (0.80)

Release 1.0's top (``trig_top``) gives 72.85 mW in the same window. In the tile, the entry compare
registers clocked in every cycle (E1 ``e1_low_diff``, ``e1_floor_diff``, ``e1_distance`` and the
three high flags; E2 ``e2_threshold``, ``e2_magnitude``, ``e2_negative``) are 1,512 flops and
about 10.7 mW, and the 256-bit ``in_row`` 2.1 mW. At the top, the row registers of the table and
the hub take 3.3 and 3.5 mW, the feeders' spare entries 2.9 mW, their input registers 1.6 mW
and their capture and head registers 1.5 mW each. The four table SRAMs are read together in
every cycle that carries a hit, which in this window is every cycle.

Measures
--------

Each measure was weighed before it was built. Savings are for the whole block.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - measure
     - expected saving
     - cost
     - risk
   * - Entry compare with fewer register bits: E1 holds the threshold (17 bits), the low bits of
       \|dt\| (17 bits and the sign) and one pass flag; E2 holds the result of the last compare
       and E3 delays it. Every result still appears in the same cycle as before.
     - 49 of 87 flops an entry, 882 a tile. Scaled from the baseline's compare registers and
       tree, 7.8 mW a tile and 31 mW in all; trial P1 measured 10.3 mW a tile
     - E1's logic takes the floor difference and the threshold adder in one cycle (synthesis:
       worst slack -0.432 ns, where the old RTL gives -0.693 ns with the same script), and about
       850 more logic cells a tile
     - E1's timing. ``gap`` and ``window_length`` are read one cycle earlier, which is safe only
       while no hit is in flight when they change; an apply drains the pipeline first.
   * - Clock tree: no new setting. The leaves already drive 8 sinks, the kit's fanout limit, and
       the tree shrinks with the sinks.
     - included above
     - none
     - none
   * - Clock gates on the feeders' input data register (loads only with an accepted hit) and on
       each spare entry (each loads once in every two pops)
     - about 3.5 mW
     - 12 clock gates; the gate enable of the input register starts at the ``hit*_valid`` pins
     - port skew at the gated input registers; ``scan_en`` opens every gate in shift
   * - Layout on sign-off's wire and via resistance (20 ohm a cut on Via1 to Via4, the LEF's sheet
       resistance on the wires) in place of the platform's 2 ohm vias
     - none directly; repair and the tree see the real RC
     - possibly more repair buffers
     - none
   * - SRAM accesses only when used
     - none in the window
     - none
     - The table is already read only for an issued hit, and the FIFOs only when the read-ahead
       has room, so nothing changes.

Left out: the hub's and the table's row registers load a new row in every cycle of the window, so
a gate saves nothing there. The record slices' spare registers would need their gate enable from
``trig_ready``, whose 3.2 ns input budget leaves too little before the gate's clock. The
configuration shadows (about 0.6 mW) load only at an apply but sit in the control unit's state
machine, and were left for later.

The plan's estimates alone leave the block at about 80%, so they were checked by trial runs
before the layouts were fixed. Trial P1 laid out the tile with the new compare and gave 21.3 mW
(32.5% less), which with the feeder gates puts the block near 77%.

Trials and faults found on the way
----------------------------------

* P2, the top with the feeder gates, saved only 1.8 mW at the top, because repair had added 1,300
  more ``rebuffer`` cells (3.0 mW). The layer settings had also replaced the platform's average
  wire figures for placement with Metal3's, and with those the placement saw -8 ns where it had
  seen -1.5 ns. Placement now keeps the platform's averages, and the count fell back to release
  1.2's (4,559 against 4,643 at placement).
* The design review (case 8 of ``doc/design_review.rst``) found that OpenROAD sets a layer's
  capacitance to 0 when a setting gives only its resistance. The settings now give both.
* T10a, the first whole sign-off of the new top, missed shift setup by 7.85 ns. The layout
  constraints left ``scan_en``'s setup unchecked, and repair had chained its buffers 80 deep
  (26.7 ns, against 45 deep in release 1.2). A 12 ns bound to the core flops took the shift mode
  to +10.8 ns in trial X5, with the functional figures within 0.1 ns.
* M10, the first ``make signoff`` of these layouts, passed sign-off at both levels but failed
  the project's flat timing: the core skew across tiles and top was 0.664 ns at the slow corner,
  over 0.6 ns. With a limit of 0.25 ns the top's tree had spent its limit on skew on purpose and
  clocked the feeders' gated input registers 0.66 ns after the tiles' earliest flops. Held to
  0.15 ns, as the tile is, trial X6 gave 0.419 ns and the top's setup rose from +0.117 to
  +0.297 ns. T11 is the top's whole sign-off on that layout.
* T10a's ``rtl`` check could not read the feeder, whose two spare entries in one array, each on
  its own gated clock, read as a memory. Each entry is now a register of its own.

Result
------

T9 (tile) and T11 (top) are the whole sign-off runs of the layouts of release 2.0, on the same
window as B1, and M11 repeated them from a clean clone. Both levels use sign-off's power figure at the typical corner.

.. list-table:: Tile, each of four
   :header-rows: 1

   * - class
     - B1 cells
     - B1 (mW)
     - T9 cells
     - T9 (mW)
   * - flops
     - 3,222
     - 18.75
     - 2,340
     - 11.05
   * - clock tree
     - 933
     - 5.57
     - 637
     - 2.84
   * - logic
     - 45,359
     - 7.25
     - 49,084
     - 7.06
   * - clock gates
     - 18
     - 0.05
     - 18
     - 0.05
   * - tile
     -
     - 31.62
     -
     - 20.99

.. list-table:: Top without the tiles
   :header-rows: 1

   * - class or unit
     - B1 (mW)
     - T11 (mW)
   * - table SRAMs
     - 24.64
     - 24.64
   * - FIFO SRAMs
     - 5.05
     - 5.05
   * - flops, feeders
     - 8.33
     - 4.82
   * - flops, hub
     - 7.21
     - 6.70
   * - flops, table
     - 4.25
     - 3.98
   * - flops, all other units
     - 6.79
     - 6.80
   * - clock tree
     - 8.05
     - 7.57
   * - logic
     - 8.47
     - 9.55
   * - clock gates
     - 0.06
     - 0.12
   * - top without the tiles
     - 72.86
     - 69.21

.. list-table:: Block
   :header-rows: 1

   * - figure
     - B1
     - release 2.0
   * - tile (its own run)
     - 31.62 mW
     - 20.99 mW (T9)
   * - top with its four tiles (``power_mw``)
     - 199.34 mW (sum)
     - 153.19 mW (T11)
   * - against release 1.2
     - 1.00
     - 0.768, goal 0.80

The tile's flops fell by 41% and its clock tree by half, since the tree now has 637 buffers for
2,340 sinks where it had 933 for 3,222, with most leaves at the fanout limit of 8. The tile's
logic stayed level: the wider E1 cone added cells, and the compare's results now switch fewer
register inputs. At the top the feeder gates saved 3.5 mW of flops and 0.5 mW of clock tree,
while the top's logic rose by 1.1 mW.
The SRAMs did not change, and the table's four, read together for each hit, are now the largest
single item (24.6 mW, 16% of the block).

Timing held at both levels: the tile has +0.402 ns of setup and +0.108 ns of hold, and the top
+0.297 ns and +0.088 ns, against release 1.2's +0.273 ns and +0.089 ns.

Not checked
-----------

Power is sign-off's figure from a zero-delay simulation, so glitch power is left out at both
releases. The SRAM figures rest on the macros' Liberty power tables. The configuration shadows
and the record slices were not gated, and no power recovery by resizing was tried. The window
measures the sustained workload only, and release 2.0 was not measured over the whole 93 us run.
