====================================
markaryd-trig: integration notes
====================================

markaryd-trig is delivered as one hard block, ``trig_top``, which contains four placed instances of
the window tile ``trig_tile`` and twelve SRAMs. It sits between the four 10GBASE-R receivers on its
west side and the event builder on its east side, with the AHB-Lite fabric to the north and the
test controller to the south. The block is placed unrotated (R0, north up), so that each group of
pins faces its partner.

Release 4.0 closes ``core_clk`` at 6.206 ns (161.13 MHz) and keeps release 3.0's outline, pins
and keep-out, so the sections on them still give release 3.0's layout (run M13). No pin, SRAM or
tile moved for release 4.0, and the power grid is release 3.1's. The tile budgets,
the spares, the SRAM lead, the reference pins and the 0.1.4 comparison give those of run M18,
``make signoff`` at 6d055f8, and ``runs/signoff_M18.txt`` gives its clock arrivals, skew and chain
lengths.

Outline and pins
================

The outline is a rectangle of 2,525.28 x 1,742.58 um (4.401 mm2) within the 7 mm2 of the die
plan. It was derived again for release 3.0 from release 2.0's routed netlist, and it is fixed from
that release on. The LEF gives it with every pin. The positions below are measured from the die's
south-west corner in release 3.0's layout (run M13). Pins on the west and east edges lie on Metal3
and Metal5, and pins on the north and south edges on Metal2 and Metal4.

.. list-table:: Signal pins in the layout of run M13
   :header-rows: 1
   :widths: 10 40 8 16 26

   * - edge
     - ports
     - pins
     - layers
     - position along the edge
   * - west
     - ``hit0_*``
     - 66
     - Metal3, Metal5
     - y = 1,158.4 to 1,186.9 um
   * - west
     - ``hit1_*``, ``core_clk``, ``core_rst_n``
     - 68
     - Metal3, Metal5
     - y = 823.2 to 852.6 um
   * - west
     - ``hit2_*``
     - 66
     - Metal3, Metal5
     - y = 488.9 to 518.3 um
   * - west
     - ``hit3_*``
     - 66
     - Metal3, Metal5
     - y = 154.6 to 184.8 um
   * - east
     - ``trig_valid``, ``trig_ready``, ``trig_data``
     - 66
     - Metal3, Metal5
     - y = 844.2 to 898.8 um
   * - north
     - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``
     - 95
     - Metal2, Metal4
     - x = 810.2 to 892.8 um
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 50
     - Metal2, Metal4
     - x = 810.2 to 892.8 um

Each stream's pins stand in front of the FIFO strip that serves it, and the records leave level
with the hub. The north and south pins lie over the block's merge column.

Keep-out for the monitor
------------------------

The block leaves a 200 x 200 um keep-out for the chip's process and temperature monitor at the
south end of its central spine, between the two southern tiles. It spans x = 1,595.04 to
1,795.04 um and y = 7.56 to 207.56 um. Its south side is the core's south edge, and the 7.56 um die
margin below it is free. The keep-out holds no cells and no rows of the block, and the block keeps
routing blockages over it on Metal1 to Metal5. Only TopMetal1 and TopMetal2 cross it, with five of
the block's power straps on each, TopMetal1 running north-south and TopMetal2 east-west. The chip
places the monitor there and routes to it from the south edge on Metal1 to Metal5. It must not use
TopMetal1 or TopMetal2 where the block's straps run. The south scan pins end about 700 um west of
the keep-out.

The floorplan check on the routed design of run M13 found no cell, row, signal wire or supply
shape below TopMetal1 in the keep-out. The abstract leaves the keep-out open on Metal1 to Metal5:
it obstructs those layers over the rest of the core and TopMetal1 over the whole core, and the
TopMetal2 straps across the keep-out are pins.

Power
=====

The block has one supply, VDD at 1.2 V nominal, and VSS. Both pins are the block's TopMetal2
straps, which are 2.2 um wide and run east-west over the core's width (x = 7.68 to 2,517.60 um).
Each net repeats every 75.6 um, and VDD and VSS alternate 37.8 um apart. The 23 VSS straps lie at
y = 26.46 to 1,689.66 um and the 23 VDD straps at y = 64.26 to 1,727.46 um. The chip must connect
every strap to its grid.

Below the pins the block has TopMetal1 straps running north-south at the same pitch and Metal1
rails under the rows. Metal5 straps cross the SRAMs' Metal4 supply pins, and the SRAMs' VDD,
VDDARRAY and VSS are tied to the block's supply inside it. The tiles bring their own TopMetal1 pins
up to the TopMetal2 straps.

The static IR-drop limit is 3% of the supply per rail for the block as a whole. It is shared as 1%
(12 mV) inside each tile and 2% (24 mV) in the top's grid, because their drops add. The tile's share
is measured with ideal supplies on its own TopMetal1 pins and the top's on the block's TopMetal2
pins, so their sum runs from the block's pins to every cell. The drop in the chip's grid up to
those pins is not part of the 3%, and the chip must allow for it in its own budget. The
specification gives the measured drops (section Results).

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
     - up to 161.13 MHz
     - The word clock of the 10GBASE-R receivers, 156.25 MHz after rate adaptation or 161.13 MHz
       (10.3125 Gb/s / 64) without it. The block is closed at 6.206 ns. The four hit streams and
       the record stream are synchronous to it. It must run during a core reset.
   * - ``fabric_clk``
     - north
     - 50 MHz
     - The AHB-Lite clock, asynchronous to ``core_clk``. It must run during a fabric reset.
   * - both
     -
     - 25 MHz
     - Scan shift, from the tester.

The block was closed with 190 ps of setup and 50 ps of hold uncertainty on each clock, which must
cover the chip's jitter and its skew to the block's clock pins. The external delays of the port
budgets count from the mean clock arrival over the block's registers, so the chip balances its
clock tree to the receivers and the event builder against that arrival. The Liberty views give the
insertion delay as the shortest and longest clock tree path over the input slew. The table takes
the rising edge.

.. list-table:: Clock arrival after the block's clock pin, release 3.0 (run M13)
   :header-rows: 1
   :widths: 40 20 20 20

   * - measure
     - slow
     - typical
     - fast
   * - ``core_clk``, tree paths of the hand-off view at the smallest input slew
     - 1.219 to 1.873 ns
     - 0.797 to 1.183 ns
     - 0.531 to 0.798 ns
   * - ``core_clk``, mean arrival over the block's registers (sign-off)
     - 1.910 ns
     - 1.191 ns
     - 0.775 ns
   * - ``core_clk``, every flip-flop of the tiles and the top (``make flat-routed``)
     - 1.670 to 2.094 ns
     - not timed
     - 0.671 to 0.858 ns
   * - ``fabric_clk``, tree paths of the hand-off view at the smallest input slew
     - 0.483 to 0.531 ns
     - 0.313 to 0.348 ns
     - 0.215 to 0.245 ns
   * - ``fabric_clk``, mean arrival over the block's registers (sign-off)
     - 0.663 ns
     - 0.415 ns
     - 0.273 ns

The skew limit of 0.6 ns on ``core_clk`` is internal to the block. It covers the skew between any
two flip-flops of the top and the four tiles, because the claim loop runs from the tiles to the hub
and back in single cycles, and the chip only delivers the clock to the pin. The block's own tree
meets it, with the top's tree held to 0.15 ns of skew in clock tree synthesis, as the tile's is.
The flat timing of run M13 measures 0.424 ns at the slow corner, from ``u_slice.spare_data[49]``
at 1.670 ns to ``u_queue.g_slot[15].slot_word[59]`` at 2.094 ns, and 0.187 ns at the fast corner.
Every crossing of the claim loop meets setup and hold on these arrivals in the same run. The two
ends of a crossing lie at most 0.260 ns apart (broadcast into ``u_tile1``), and the worst crossing
slacks are +0.601 ns of setup (configuration into ``u_tile2``) and +0.234 ns of hold (broadcast
into ``u_tile0``).

The SRAM clock pins are clocked ahead of their read-capture flip-flops on purpose, and the skew
figure leaves them out. From release 4.0 each SRAM has a clock buffer of its own, placed in the
tree for a lead of 0.25 to 0.6 ns at the slow corner's estimate. In M18 the flat timing measures
+0.219 to +0.577 ns at the slow corner and +0.052 to +0.242 ns at the fast one, without derates.
A chip flow that rebuilds the block's tree must keep every SRAM clock pin at least 0.10 ns ahead
of its read-capture flops at the slow corner, since the reads take 5.9 ns of the 6.016 ns left
after the uncertainty.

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
       release the block fetches its configuration from the registers, and then raises
       ``hit*_ready``. STATUS shows ``core_ready`` up to three ``fabric_clk`` cycles later. The
       distance table is kept.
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

The block was closed to the budgets below. An external delay is the share of the period that the
chip may use outside the block, and every port has a minimum delay of 0 ns. The block's inputs
assume a driver like ``sg13g2_buf_4`` and its outputs a load of 10 fF.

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
     - receivers beside the west edge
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
   * - ``core_rst_n``
     - west
     - asynchronous
     - at most 6.206 ns from the pin to the synchronizer, 40 ns in shift
   * - ``fabric_rst_n``
     - north
     - asynchronous
     - at most 20 ns from the pin to the synchronizer, 40 ns in shift

The SDC of each mode holds these budgets, and the hand-off SDCs read on their own. Each external
delay counts from the clock's arrival at one register clock pin of the block, which the SDC names
with ``-reference_pin``, so the budgets follow the block's own clock tree at every corner. The
project's constraints take that pin from a procedure of the sign-off tool. ``make handoff``
resolves the pin on the routed database and writes hand-off SDCs that no longer call the
procedure. It loads the block with its parasitics and Liberty at the slow, typical and fast
corners, and for each clock takes the register clock pin whose arrival lies nearest the mean
arrival over the block's registers at every corner at once, the rule by which sign-off picks the
pin. The arrival of a pin is midway between its early and late arrival, and SRAMs and clock gates
are left out. Apart from the reference pins and the clocks, which are propagated, the hand-off
SDCs are the constraints with which the block was signed off. The layout itself held the hit
inputs 50 ps beyond their minimum delay of 0 ns, as a margin for hold with other cell libraries,
and the hand-off SDCs keep the budget's 0 ns.

.. list-table:: Reference pins of the port budgets, on the hand-off parasitics of run M18
   :header-rows: 1
   :widths: 12 14 44 30

   * - block
     - clock
     - reference pin
     - pin against the mean, slow, typical, fast
   * - ``trig_top``
     - ``core_clk``
     - ``u_hub.broadcast_row[228]$_DFF_P_/CLK``
     - -0.8, +1.9, +0.0 ps
   * - ``trig_top``
     - ``fabric_clk``
     - ``u_regs.window_length[7]$_DFFE_PP1P_/CLK``
     - -0.4, -0.8, -1.5 ps
   * - ``trig_tile``
     - ``core_clk``
     - ``g_entry[6].u_entry.entry_time[9]$_DFF_P_/CLK``
     - +0.1, +0.6, +0.2 ps

Both modes of a level name the same pins. Sign-off times each corner in a session of its own, so it
takes the nearest pin at each corner separately, while the hand-off needs one pin for all three
views. This moves the figures of the check below by at most 3.1 ps (M18).

Scan
====

The block has full scan in 24 chains, each in one clock domain. The scan ports are on the south
edge. The tile chains run straight from the top's ports through the tiles, with no top flip-flop on
them.

.. list-table:: Scan chains in the layout of run M18
   :header-rows: 1
   :widths: 28 14 30 28

   * - chains
     - clock
     - ports
     - flip-flops per chain
   * - 16, four in each tile
     - ``core_clk``
     - ``scan_in[4k+j]``, ``scan_out[4k+j]`` for chain j of tile k
     - 592
   * - 7 in the top
     - ``core_clk``
     - ``scan_in[22:16]``, ``scan_out[22:16]``
     - 669, and 665 on chain 22
   * - 1 in the top
     - ``fabric_clk``
     - ``scan_in[23]``, ``scan_out[23]``
     - 320

The spare flops of release 4.0 lengthen the chains: 28 in each tile and 53 at the top, where
release 3.0 (M13) had 585, 662 and 314 flip-flops per chain.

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
     - up to 161.13 MHz and 50 MHz
   * - shift
     - 1
     - 1
     - both at 25 MHz
   * - capture
     - 1
     - 0
     - both at 25 MHz

The clock gates open when ``scan_en`` is high, so every chain shifts. In test mode the reset pins
drive the domains' reset nets, and the tester holds them high except to test the resets. The chip
ties ``test_mode`` and ``scan_en`` low in functional operation.

SRAM test pins
==============

The twelve SRAMs have no test access from the block's ports. Their BIST ports are tied off inside
the block with tie cells. ``A_BIST_EN`` and ``B_BIST_EN`` are low, so the SRAMs always take their
functional ports, and the other BIST inputs are low as well. ``A_DLY`` and ``B_DLY`` are tied high,
as the kit's datasheet asks. The FIFO SRAMs' bit masks are tied high, and the read controls of
their write port and the write controls and data of their read port are tied low.

The SRAMs are not in the chains, and the flip-flops at their pins are, so a pattern generator must
treat each SRAM as a black box. From release 1.1 every SRAM enable and write enable is held low
while ``scan_en`` is high, so shifting leaves the FIFO and table contents alone and runs no macro.
Capture cycles use the SRAMs as in the functional mode. A pattern that loads a table write changes
a table word, so software must load the distance table again after a scan test unless the patterns
kept table writes off (interface specification, section Scan test). Release 1.0 runs the SRAMs in
shift cycles too, and any scan load can change the table there.

Tile port budgets
-----------------

The tile is hardened once and placed four times, and it was closed on the budgets below, each
0.2 ns smaller than release 3.1's. Each counts from the mean clock arrival over the tile's flops,
and every minimum budget is 0 ns. The last two columns give the latest and the earliest arrival
that the routed top of release 4.0 brings to any of the four tiles (run M18, ``make
flat-routed``). The top's layout holds the inputs to their maximum budgets less 0.25 ns and to
their minimum budgets plus 0.05 ns, because it reads copies of the tile's slow and fast views whose
setup and hold arcs hold the budgets. A chip that places the tile elsewhere must keep the same
budgets.

.. list-table::
   :header-rows: 1
   :widths: 36 12 16 18 18

   * - tile ports
     - mode
     - budget
     - latest, slow
     - earliest, fast
   * - ``hit_time``, ``hit_string``, ``hit_floor_delay``, ``hit_row``
     - func
     - 4.8 ns in
     - 4.30 ns
     - 0.190 ns
   * - ``hit_valid``, ``write_tile``, ``write_entry``, ``window_clear``
     - func
     - 2.2 ns in
     - 1.89 ns
     - 0.236 ns
   * - ``trigger``
     - func
     - 2.0 ns in
     - 1.57 ns
     - 0.298 ns
   * - ``gap``, ``window_length``
     - func
     - 2.2 ns in
     - 1.92 ns
     - 0.200 ns
   * - ``core_rst_n``
     - func
     - 3.0 ns in
     - 2.27 ns
     - 0.427 ns
   * - ``scan_in``
     - func
     - 4.6 ns in
     - 4.26 ns
     - 0.235 ns
   * - ``tile_index``
     - func
     - 1.4 ns in
     - tied
     - tied
   * - ``scan_en``, ``scan_in``
     - shift
     - 27 ns in
     - 24.04 ns
     - 0.129 ns
   * - every other input
     - shift
     - 20 ns in
     - 4.30 ns
     -
   * - ``count_a``, ``count_b``
     - func
     - 4.8 ns out
     -
     -

Spare cells and metal-only changes
==================================

From release 3.1 both levels carry spare cells in their base layers, so that a late fix can be
made in metal and vias. A cluster has two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and
``sg13g2_inv_1``, one each of ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``,
``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1`` and ``sg13g2_buf_2``, one
``sg13g2_sdfrbpq_1`` for each clock nearby, four ``sg13g2_tielo`` and one ``sg13g2_tiehi``.
Every input is tied, and the gates and ties are ``dont_touch``. The flops are clocked, reset high
and stitched into the chains of their clock, so an ECO that uses one keeps the chains and the
tree. Cells are named ``spare_cCC_rRR_KIND_N`` after their cluster's grid place, and the tile's
claim clusters ``spare_dNN_r00_KIND_N``. ``runs/trig_top_spares.png`` and
``runs/trig_tile_spares.png`` mark every cluster of release 4.0 (``make spares-picture-LEVEL``).

.. list-table:: Spare cells of release 4.0 (run M18)
   :header-rows: 1
   :widths: 16 14 14 56

   * - level
     - clusters
     - cells
     - where
   * - ``trig_tile``
     - 28
     - 532 (2.2%)
     - a 4 x 5 grid over the core, and eight along the claim registers at the north edge
   * - ``trig_top``
     - 47
     - 899 (3.3%)
     - every grid cell that holds a register of the top: the FIFO and table strips, the merge
       column (at least 40 um clear of the SRAM column, in front of the strips' mouths), the spine
       and the 20 um lane of the east register slice, where the clusters are packed as wide as
       their flop

Release 3.2 was the first metal-only change, made on release 3.1's routed top with one spare
``or2`` and one spare tie net; it changed Metal1 to Metal5 and Via1 to Via4 and no base layer.
Release 4.0 is a new layout of both levels, so a chip that holds release 3.1 or 3.2 makes every
mask of the block again.

Hand-off views
==============

``make handoff`` writes each level's views into a folder of its own, ``build/handoff/trig_top``
and ``build/handoff/trig_tile``. Release 3.2's hand-off, with its ECO top, and release 1.1's are
built at those releases' commits (57a2280 and 23db732). The top's folder holds the files below, and the tile's the same files for the
tile. The top's netlist and parasitics name ``trig_tile`` as a cell, so a chip that runs a
gate-level simulation, LVS or flat timing of the block also needs the tile's folder. Timing against
the top's own Liberty views does not.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``trig_top.gds``
     - The layout, merged from the routed DEF with the kit's cell and SRAM layouts and the tile's
       own GDS. It has no density fill, and sign-off's DRC did not check density.
   * - ``trig_top.lef``
     - The abstract with the outline, the pins and the obstructions. It obstructs Metal1 to
       Metal5 over the core except the keep-out, and TopMetal1 over the whole core.
   * - ``trig_top_slow.lib``, ``trig_top_typ.lib``, ``trig_top_fast.lib``
     - Timing models of the routed block at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and
       -40 C. Each is written in a session of its own that loads only its corner's cells, SRAM
       models, tile view and parasitics, so that no view takes another corner's delays. They are
       written without port drivers and hold the clock tree paths.
   * - ``trig_top.v``
     - The routed netlist, without fill cells and without supply connections.
   * - ``trig_top_slow.spef``, ``trig_top_typ.spef``, ``trig_top_fast.spef``
     - Parasitics of one extraction of the routed layout by OpenROAD's extractor, with the kit's
       nominal rules and the technology LEF's via resistances, which is how sign-off extracts.
       The slow and fast files scale every capacitance by 1.12 and 0.88 in their ``C_UNIT``
       line, and resistances are the same in all three.
   * - ``trig_top_func.sdc``, ``trig_top_shift.sdc``
     - The constraints of the functional and the shift mode, as the block was closed, with the
       reference pin of each clock's port budgets written out (section Port budgets).
   * - ``SHA256SUMS``
     - The checksum of every file in the folder.

Parasitics and the tile's views
-------------------------------

Each routed level is extracted twice. The router extracts it in its last stage, and the layout
stages repair and report timing on that extraction. ``make extracted-LEVEL`` then extracts the
final DEF again with OpenROAD's extractor, the rules and the via resistances that sign-off uses.
In run M13 its SPEF equals sign-off's at both levels and all three corners, apart from the date
line. Since release 2.0 the layout stages take their wire and via resistance from the technology
LEF, as sign-off does, so the two extractions now differ mainly in capacitance. The table sums
them over every net of M13's typical SPEF and gives the flow's routed setup slack at the slow
corner on each. The top is timed there with the tile's views from the same extraction.

.. list-table:: The two extractions of run M13
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - extraction
     - tile R (Mohm)
     - tile C (pF)
     - top R (Mohm)
     - top C (pF)
     - tile setup (ns)
     - top setup (ns)
   * - router, in ``finish.tcl``
     - 3.772
     - 152.17
     - 5.201
     - 410.06
     - +0.378
     - +0.294
   * - OpenROAD's extractor, as sign-off
     - 3.789
     - 147.28
     - 5.223
     - 407.07
     - +0.446
     - +0.314

The router's extraction has about 0.5% less resistance at both levels and 3.3% (tile) and 0.7%
(top) more capacitance. On it the flow sees 68 ps less setup slack at the tile and 20 ps less at
the top. Sign-off's parasitics are those of the second row.

The tile therefore has two sets of timing views. The table gives the one that each step reads.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - step
     - tile view and parasitics
   * - the top's synthesis, its layout stages through routing and ``finish.tcl``, and the
       session that writes the top's abstract
     - ``build/trig_tile/views``, from the router's extraction
   * - the top's sign-off (``signoff/trig_top.toml``), the top's hand-off views and SDCs,
       ``extracted/6_final.timing.rpt``
     - ``build/trig_tile/extracted/views``, from sign-off's extraction
   * - the tile's hand-off folder
     - the same views and SPEF, from sign-off's extraction
   * - ``make handoff-sta``, ``make handoff-sta-kit-cells``
     - the tile's Liberty in ``build/handoff/trig_tile``, a copy of the views from sign-off's
       extraction
   * - ``make handoff-sta-kit-views``
     - views written again with the kit's 0.1.4 cells from the tile's routed database and its
       hand-off SPEF, in ``build/handoff-sta/kit_views/trig_tile``
   * - flat timing (``make flat-routed``)
     - no view: the tile's netlist under every instance, with both levels' SPEF from sign-off's
       extraction

Timing from the hand-off folder
-------------------------------

``make handoff-sta`` times each level from its hand-off folder alone, in a fresh OpenSTA session
for each mode and corner, and compares the worst setup slack at the slow corner and the worst hold
slack at the fast corner with sign-off's figures. It reads the netlist, the SPEF of the corner and
the SDC of the mode, the kit's SRAM Liberty and the flow's copy of the kit's cell Liberty, and at
the top the tile's hand-off Liberty. The check fails when a figure differs from sign-off's by more
than 10 ps, and it is a step of ``make signoff``. In run M18 every figure came within 3.1 ps of
sign-off's:

.. list-table:: Run M18 against sign-off's figures, slack in ns
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - block
     - mode
     - check
     - hand-off
     - sign-off
     - difference
   * - ``trig_tile``
     - func
     - setup, slow
     - +0.3103
     - +0.3105
     - -0.0002
   * - ``trig_tile``
     - func
     - hold, fast
     - +0.0843
     - +0.0842
     - +0.0001
   * - ``trig_tile``
     - shift
     - setup, slow
     - +10.5271
     - +10.5274
     - -0.0002
   * - ``trig_top``
     - func
     - setup, slow
     - +0.2153
     - +0.2153
     - 0.0000
   * - ``trig_top``
     - func
     - hold, fast
     - +0.0993
     - +0.0993
     - 0.0000
   * - ``trig_top``
     - shift
     - setup, slow
     - +11.7621
     - +11.7590
     - +0.0031

The shift hold figures equal the functional ones at both levels. The remaining differences come
from the one reference pin that the hand-off SDC takes for all three corners (section Port
budgets).

The block was closed, characterized and signed off with the copy of the kit's cell Liberty in the
OpenROAD flow's platform (revision 0.1.3). The kit's ``libs.ref`` copy is revision 0.1.4 and has
other delay tables. Run K10 timed the hand-off folders of M18's build with the 0.1.4 cells, with
the tile's views written again from those cells (``make handoff-sta-kit-views``). Its figures
stand beside M18's sign-off figures below. K9 timed the first candidate, M17, whose tile is the
same and whose top kept +0.028 ns of setup with these cells.

.. list-table:: Run K10 against sign-off, slack in ns
   :header-rows: 1
   :widths: 16 16 18 25 25

   * - block
     - mode
     - check
     - revision 0.1.3 (sign-off, M18)
     - revision 0.1.4 (K10)
   * - ``trig_tile``
     - func
     - setup, slow
     - +0.311
     - +0.069
   * - ``trig_tile``
     - func, shift
     - hold, fast
     - +0.084
     - +0.010
   * - ``trig_tile``
     - shift
     - setup, slow
     - +10.527
     - +10.333
   * - ``trig_top``
     - func
     - setup, slow
     - +0.215
     - +0.168
   * - ``trig_top``
     - func, shift
     - hold, fast
     - +0.099
     - +0.052
   * - ``trig_top``
     - shift
     - setup, slow
     - +11.759
     - +11.530

Every figure keeps a positive margin with the 0.1.4 cells at 6.206 ns. The smallest is the tile's
hold at the fast corner, +0.010 ns from ``hit_time[14]`` into its input register, and the top's
hold keeps +0.052 ns. Release 3.1's
smallest was the tile's hold, +0.031 ns at 6.4 ns (K8). The first candidate of release 3.1 (M14)
kept the tile's repairs at 0.05 ns of setup margin, and its E1 compare missed setup by 0.168 ns
with these cells (run K7), so the tile's repairs keep 0.35 ns. The block is signed off with
revision 0.1.3 only, and a chip flow must time it with that revision. The hand-off Liberty views
were written from revision 0.1.3.

SRAM models behind the views
----------------------------

The kit characterizes both SRAMs at three corners (1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and
-55 C), and the flow reads each at its own corner, so no view rests on a typical-only SRAM model.
The kit has no SRAM Liberty at -40 C, so the fast view joins the cells at -40 C with the SRAMs at
-55 C. Each SRAM model is an abstract. Its Liberty gives timing and energy at the pins with no
internal path, its LEF is an abstract, and sign-off's DRC and LVS take its GDS as the kit's black
box. The project's simulations use the kit's behavioural model.

Figures that rest on these models are therefore estimates. They are the top's worst setup path,
which is an SRAM read (``u_feeder2.u_sram_high``, ``B_DOUT[23]``, in M13), every other path inside
the block that starts or ends at an SRAM pin, and the SRAMs' share of the power and of the IR
drop. The top's worst hold path in M13 runs from the input ``scan_in[17]`` to a flip-flop. Power
and IR drop are computed at the typical corner only.
