Cell library revision on release 2.0's layouts (run K2)
=======================================================

The block is closed and signed off with the flow platform's copy of the kit's cell Liberty
(revision 0.1.3). The kit's ``libs.ref`` copy is revision 0.1.4, with other delay tables, and a
chip team may well time the block with it. Run K1 measured the difference on release 1.2's
layouts, but the top still read the tile's hand-off views, which were written with 0.1.3 cells, so
its top figures mixed the two revisions. Run K2 repeats the comparison on the routed
layouts of ``79d58ba``, with the tile's views written again at 0.1.4, and K3 and K4 on the layouts that were signed off.

Runs K3 and K4 on release 2.0's sign-off layouts
------------------------------------------------

K2 ran before the layout constraints bounded ``scan_en`` (``7172767``), so its top missed shift
setup with either revision. K3 repeated both columns on the build of run M10 (``b2a5af8``) and K4
on that of run M11 (``ba059b7``), the released layout, whose top tree is held to 0.15 ns of skew.
Neither ran a layout stage again. The 0.1.3 column is the sign-off figure of the same run, and
``make handoff-sta`` on the same build gave it within 2 ps.

.. list-table:: Runs K3 and K4, worst slack in ns
   :header-rows: 1

   * - level
     - mode
     - check
     - K3, 0.1.3
     - K3, 0.1.4
     - K4, 0.1.3
     - K4, 0.1.4
   * - ``trig_tile``
     - func
     - setup, slow
     - +0.402
     - +0.080
     - +0.402
     - +0.080
   * - ``trig_tile``
     - func and shift
     - hold, fast
     - +0.108
     - +0.047
     - +0.108
     - +0.047
   * - ``trig_tile``
     - shift
     - setup, slow
     - +15.706
     - +15.431
     - +15.706
     - +15.431
   * - ``trig_top``
     - func
     - setup, slow
     - +0.117
     - -0.132
     - +0.297
     - +0.224
   * - ``trig_top``
     - func and shift
     - hold, fast
     - +0.092
     - +0.037
     - +0.088
     - +0.045
   * - ``trig_top``
     - shift
     - setup, slow
     - +9.679
     - +9.355
     - +10.548
     - +10.332

On M10's layout the top missed setup by 0.132 ns with the 0.1.4 cells, on the path from the
feeder's capture register ``u_feeder0.capture_data[54]`` to the merge's ``issue_time[10]``. That
path carried two hold cells (0.48 ns) on the capture register's output, which it shares with the
spare head entries, clocked since release 2.0 through their own gates, and the tree had spent its
skew limit on purpose there. On the released layout (K4) every figure keeps a positive margin at
0.1.4 too: the top +0.224 ns of setup, against +0.188 ns for release 1.2 (K1), and the tile
+0.080 ns, as in K2 and K3. The block is signed off with revision 0.1.3, and a chip flow must time
it with that revision.

How it was run
--------------

``make handoff-sta-kit-views`` writes the tile's Liberty views at the slow, typical and fast corner
with ``flow/views.tcl``, from the tile's routed database and its hand-off SPEF, one session a
corner, with the kit's cells. The views go to ``build/handoff-sta/kit_views/trig_tile``. The target
then times both hand-off folders in OpenSTA with the kit's cells, one session for each mode and
corner, and the top reads those views in place of the hand-off ones. The 0.1.3 figures are those
of ``make handoff-sta`` on the same build.

With the flow's cells given in place of the kit's (``KIT_CELL_LIB='$(CELL_LIB_$(1))'`` on the
command line), the same target writes the hand-off views of the tile byte for byte and gives the
eight figures of ``handoff-sta`` to the picosecond. The cell library is therefore the only
difference between the two columns below. With a cell library that does not exist, the target
reports every view and timing session as not finished and fails.

K2 ran on a copy of the build that holds release 2.0's layouts. ``make handoff`` at 4 layout
threads ran every layout stage of both levels again, because the thread count is part of each
stage's digest. Every database, DEF, GDS, netlist and view came out byte for byte, and the SPEFs
differed only in their date line.

Figures
-------

Worst slack in ns, setup at the slow corner and hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - check
     - 0.1.3
     - 0.1.4
   * - ``trig_tile``
     - func
     - setup, slow
     - +0.402
     - +0.080
   * - ``trig_tile``
     - func and shift
     - hold, fast
     - +0.107
     - +0.047
   * - ``trig_tile``
     - shift
     - setup, slow
     - +15.705
     - +15.431
   * - ``trig_top``
     - func
     - setup, slow
     - +0.234
     - +0.049
   * - ``trig_top``
     - func and shift
     - hold, fast
     - +0.097
     - +0.066
   * - ``trig_top``
     - shift
     - setup, slow
     - -7.855
     - -8.737

The tile's setup path is the E1 compare that release 2.0 does in one cycle
(``g_entry[10].u_entry.entry_string[0]`` to ``e1_threshold[15]``), and it keeps 80 ps at 0.1.4.
Its hold path is the input ``hit_row[26]`` to ``in_row[26]`` in both modes. At the top the
worst paths change with the revision. Setup moves from an SRAM read
(``u_feeder3.u_sram_low`` ``B_DOUT[27]`` to ``u_feeder3.capture_data[21]``) to
``u_feeder2.head_full`` to ``u_merge.issue_time[40]``, and hold moves from an SRAM address
(``u_feeder1.read_pointer[0]`` to ``B_ADDR[0]``) to ``scan_in[17]`` into the scan data pin of
``u_hub.seed_stage[4][15]``.

The top's shift setup is negative at both revisions, and this has nothing to do with the cells.
The path runs from ``scan_en`` to the scan enable of ``u_slice.out_data[53]`` under the 40 ns bound
from ``fabric_clk`` to ``core_clk``. The port's input delay on ``fabric_clk`` is 20 ns, and the
net then passes 80 single-strength buffers, so it arrives 26.7 ns after the port:

.. code-block:: text

   20.7329 ^ scan_en (in)
   47.4530 ^ u_slice.out_data[53]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)
   -7.8552   slack (VIOLATED)

At 0.1.3, 1,499 endpoints fail in shift with a total of -2,718 ns, and every failing path starts
at ``scan_en``.

Against K1
----------

The top's six figures are the same to 0.1 ps whether it reads the tile's hand-off views or the
0.1.4 views (``make handoff-sta-kit-cells`` on the same build), because none of its worst paths
crosses a tile pin. The paths that do cross lose margin with the 0.1.4 views. We timed the top's
hand-off folder as V1 did and took the worst path through any tile pin other than the clock:

.. list-table::
   :header-rows: 1

   * - paths
     - mode, check
     - 0.1.3
     - 0.1.4, tile views at 0.1.3 (as K1)
     - 0.1.4
   * - into the tiles
     - func, setup slow
     - +0.325
     - +0.250
     - +0.185
   * - into the tiles
     - func and shift, hold fast
     - +0.221
     - +0.207
     - +0.171
   * - out of the tiles
     - func, setup slow
     - +0.824
     - +0.840
     - +0.738
   * - out of the tiles
     - func and shift, hold fast
     - +0.497
     - +0.508
     - +0.481
   * - into the tiles
     - shift, setup slow
     - +0.795
     - +0.289
     - +0.142

K1's method overstated the margin at the tile pins by 27 to 147 ps, most on ``scan_en`` into
``u_tile3`` in shift. Note that K1's figures came from release 1.2's layouts, so they cannot be
compared with K2's row by row.

Not checked
-----------

The build held no sign-off report of these layouts (the tile's run had not finished and the top's
had not been run). The 0.1.3 column is therefore the hand-off timing, and ``make handoff-sta``
failed every figure on the missing ``report.json``. The top's negative shift setup is left open
here. The typical views were written but not timed, and the top's own views were not written
again at 0.1.4. The SRAM views are the kit's in both columns.
