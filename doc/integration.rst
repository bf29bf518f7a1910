====================================
markaryd-trig: integration notes
====================================

markaryd-trig is delivered as one hard block, ``trig_top``, which contains four placed instances of
the window tile ``trig_tile``. It sits between the four 10GBASE-R receivers on its west side and
the event builder on its east side, with the AHB-Lite fabric to the north. The hand-off holds the
GDS, the LEF, Liberty views at the slow (1.08 V, 125 C), typical and fast (1.32 V) corners, the
netlist, SPEF and the SDC of both modes. ``make handoff`` builds them and writes them, with their
checksums, into ``build/handoff/trig_top``, and the tile's into ``build/handoff/trig_tile``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 58

   * - clock
     - edge
     - frequency
     - requirement
   * - ``core_clk``
     - west
     - 156.25 MHz
     - The receive word clock of the 10GBASE-R receivers. The four hit streams and the record
       stream are synchronous to it. It must run during a core reset.
   * - ``fabric_clk``
     - north
     - 50 MHz
     - The AHB-Lite clock, asynchronous to ``core_clk``. It must run during a fabric reset.
   * - both
     -
     - 25 MHz
     - Scan shift, from the tester.

The block was closed with 190 ps of setup and 50 ps of hold uncertainty on each clock, which must
cover the chip's jitter and its skew to the block's clock pins. The block's insertion delay is in
its timing views, and the chip balances its clock tree to the receivers and the event builder
against it. The skew inside the block is the block's own concern.

Resets
======

Both resets are active low and may be asserted and released at any time, without relation to the
clocks. The block synchronizes them itself.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - reset
     - minimum length
     - behaviour
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - Sampled by the block's synchronizer, so ``core_clk`` must run. ``hit*_ready`` and
       ``trig_valid`` are low from the third ``core_clk`` edge after the assertion. After the
       release the block fetches its configuration from the registers, and only then raises
       ``hit*_ready`` (STATUS ``core_ready``). The distance table is kept.
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles
     - Clears the registers at once and is released through two flip-flops. ``ahb_hreadyout``
       is low from the assertion until the third ``fabric_clk`` edge after the release. The core
       keeps running with its last configuration.

At power-up the block's core outputs are undefined until ``core_clk`` has run for four cycles with
``core_rst_n`` low. The chip must hold the receivers and the event builder off, or in reset, until
then. Either reset may later be pulsed alone, and each domain recovers when the other is reset in
the middle of a transfer between them. In test mode (``test_mode`` = 1) the reset pins drive the
domains' reset nets directly and must be held high while the chains shift.

AHB-Lite
========

The block is an AHB-Lite slave with a 4 KB window and 32-bit accesses only. Its register map and
response rules are in the interface specification. Two duties fall on the chip's interconnect.

* While ``ahb_hreadyout`` is low during and after a fabric reset, the interconnect must hold
  ``ahb_hready`` low, so that no address phase completes to the block while its registers are in
  reset or in the synchronizer's release cycles. This holds even when another slave or the default
  slave would drive HREADY high. The first address phase that the block takes is the one that
  completes at the fourth ``fabric_clk`` edge after the release or later.
* A transfer whose data phase is cut by a fabric reset is lost, and its data phase ends with OKAY
  after the release. The bus master and the interconnect should therefore be reset together with
  the block, or the block should not be reset while a transfer to it is in progress.

Register accesses that need the core (APPLY, TABLE_DATA, PAGE writes and counter reads) stall the
data phase for up to 16 ``fabric_clk`` cycles and end with ERROR while the core is in reset.

Port budgets
============

The external delays below are the share of the period that the chip may use outside the block,
with a minimum delay of 0 ns on every port. The block's inputs assume a driver like
``sg13g2_buf_4`` and its outputs a load of 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 20 36

   * - ports
     - edge
     - external delay
     - note
   * - ``hit0_*`` to ``hit3_*``
     - west
     - 2.6 ns in and out
     - receivers adjacent to the west edge
   * - ``trig_valid``, ``trig_data``, ``trig_ready``
     - east
     - 3.2 ns in and out
     - event builder across the die
   * - ``ahb_*``
     - north
     - 9 ns in and out
     - at 20 ns
   * - ``scan_*``, ``test_mode``
     - south
     - 50% of the period
     - 20 ns in shift
   * - ``core_rst_n``, ``fabric_rst_n``
     - west, north
     - asynchronous
     - bounded by a maximum delay to the synchronizer

Placement
=========

The block is placed unrotated (R0, north up), so that each group of pins faces its partner.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - edge
     - pins
     - partner
   * - west
     - ``hit0_*`` to ``hit3_*`` in stream order, ``core_clk``, ``core_rst_n``
     - the four receivers
   * - east
     - ``trig_*``
     - the event builder
   * - north
     - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``
     - the AHB-Lite interconnect
   * - south
     - ``scan_*``, ``test_mode``
     - the test controller, and the monitor in the keep-out

The outline is a rectangle within the 7 mm2 of the die plan. Its size is fixed from the first
routed design and is given by the LEF.

Keep-out for the monitor
------------------------

The block leaves a 200 x 200 um keep-out for the chip's process and temperature monitor. It lies at
the south end of the block's central spine, between the two southern tiles and east of the block's
centre, with its south side on the block's south edge. It holds no cells of the block and no
routing on Metal1 to Metal5. The block's TopMetal1 and TopMetal2 power straps pass over it. The
LEF leaves the keep-out free of obstructions below TopMetal1, so the chip places the monitor there
and routes to it from the south edge on Metal1 to Metal5. The monitor must not use TopMetal1 or
TopMetal2 where the block's straps run. The south scan pins stay clear of the keep-out's span.

Power
=====

The block has one supply, VDD at 1.2 V nominal, and VSS. Both are pins on the block's TopMetal2
straps, which run east-west across the block. The SRAMs' VDD, VDDARRAY and VSS are tied to them
inside the block. The chip must connect every strap pin to its grid.

The static IR-drop limit is 3% of the supply per rail for the block as a whole. It is shared as 1%
(12 mV) inside each tile and 2% (24 mV) in the top's grid, because their drops add. Both are
measured with the block fed at its TopMetal2 pins, so the drop in the chip's own grid up to those
pins is outside this budget and is the chip's to allow for.

Scan
====

The block has full scan in 24 chains, each in one clock domain and at most about 1,000 flip-flops
long.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - chains
     - clock
     - ports
   * - 16 tile chains, four per tile
     - ``core_clk``
     - ``scan_in[4k+j]``, ``scan_out[4k+j]`` for chain j of tile k
   * - 7 top chains
     - ``core_clk``
     - ``scan_in[22:16]``, ``scan_out[22:16]``
   * - 1 top chain
     - ``fabric_clk``
     - ``scan_in[23]``, ``scan_out[23]``

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - 156.25 MHz and 50 MHz
   * - shift
     - 1
     - 1
     - both at 25 MHz
   * - capture
     - 1
     - 0
     - both at 25 MHz

The clock gates open when ``scan_en`` is high, so every chain shifts. In test mode the reset pins
drive the domains' reset nets, and the tester holds them high except to test the resets. The SRAMs
are not in the chains, their BIST pins are tied off inside the block, and the flip-flops at their
pins are in the chains. The chip ties ``test_mode`` and ``scan_en`` low in functional operation.
