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
     - 49 of 87 flops an entry, 882 a tile; with the smaller clock tree about 9 mW a tile, 36 mW
     - E1's logic takes the floor difference and the threshold adder in one cycle
       (synthesis: worst slack -0.432 ns against -0.444 ns before, both before placement)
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
