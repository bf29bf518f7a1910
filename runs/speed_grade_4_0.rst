Release 4.0: closing at 6.206 ns
================================

Release 4.0 closes ``core_clk`` at 6.206 ns (161.13 MHz) on release 3.1's outline, pins, keep-out,
SRAM places and power grid. The specification (section Speed grade 161.13 MHz) derives the budgets;
this record gives the runs that took the layout there.

Release 3.1 at the new period
-----------------------------

Before any layout, release 3.1's routed design (M15's build) was timed flat at 6.206 ns with the
new constraints. The top came out 13 ps short on one SRAM read:

::

  FAIL  setup  slow  all paths, group core_clk  -0.013 ns  u_feeder2.u_sram_low.u_macro/B_DOUT[30] -> u_feeder2.capture_data[24]$_DFF_P_/D
  FAIL  lead   slow  SRAM u_feeder2 u_sram_low B  -0.087 ns  clock pin at 1.826 ns, earliest of 26 capture flops at 1.738 ns

The next paths were another FIFO read (+0.11 ns), the spine slice and the merge issue registers
(+0.14 to +0.19 ns) and the tile's E1 compare (+0.19 ns). The SRAMs' leads over their earliest
capture flops ranged from -0.087 to +0.247 ns, because release 3.1 hung each SRAM one level above
the leaf buffer of its nearest capture flops, while its capture flops sit under several branches.
The review of the plan (``doc/design_review.rst``, cases 22 to 25) ran on the same data.

F17: the first layout at 6.206 ns
---------------------------------

The first layouts of the working tree brought the SRAM clock buffers up the tree and served every
register of the top with spares. The flat timing passed setup everywhere (+0.190 ns worst at the
top, on a FIFO read into the merge), but failed the tile's minimum budgets at the fast corner:

::

  FAIL  budget fast        min u_tile0  -0.023 ns  worst hit_row[163] at -0.023 ns after the mean clock arrival 1.198 ns
  FAIL  budget fast_shift  min u_tile2  -0.531 ns  worst scan_en at -0.531 ns after the mean clock arrival 1.198 ns

Two causes came together. The tile's tree builder had planned a tree with skew on purpose, passed
its 0.15 ns limit by 2 ps and built a balanced tree in its place, 0.65 ns longer (latency 1.94 to
2.03 ns at the slow corner's estimate, against 1.30 to 1.37 ns in release 3.1), so the top built a
tree 1 ns longer to match (17 levels and 1,561 buffers, against 13 and 1,340) and ``scan_en``
reached the tiles before their flops' clock. And the top's layout timed the tile inputs' hold
against the tile's own fast view, which holds no minimum budget. The floorplan check also failed
twice: the register slice in the 20 um lane east of the tiles lay 892 um from a cluster, and the
tile's claim registers, now spread 344 um along its north edge, found 12 spare ANDs within reach
of the 18 needed.

Fixes: the tile's tree may take 0.2 ns of skew (its tree then has skew on purpose, latency 1.24 to
1.34 ns), the top's layout reads a fast copy of the tile's view whose hold arcs hold the minimum
budgets plus 0.05 ns, a cluster that finds no room in a narrow lane is packed into rows as wide
as its flop, and the claim clusters are spread along the registers.

F18: an SRAM without a good net
-------------------------------

With those fixes the top missed setup by 42 ps on the flow's own extraction, on one FIFO read:

::

  u_feeder3.u_sram_low.u_macro/B_DOUT[31] -> u_feeder3.capture_data[25]$_DFF_P_/D   -0.042 (VIOLATED)

The lead loop had tried four nets for that SRAM and ended with a lead of -0.037 ns at the
estimate. Every tree net within 600 um arrived about as late as its capture flops, and the one
net early enough (``clknet_leaf_8``, 497 um) had eight loads. The loop also predicted each net by
its arrival alone, while the buffer, placed beside the net's driver, then drove a longer wire. The
loop now searches 1,000 um, counts 0.03 ns for each 100 um of added wire, makes a moved buffer a
``sg13g2_buf_8``, and ends each SRAM on the best net that it tried. Six and then eight claim
clusters were tried in the tile; six left 16 ANDs within reach and eight give 20.

F19: the first candidate
------------------------

F19 is the layout of ``cf93d3e``, which T27 and T28 signed off and M17 rebuilt from a clean clone.
At the tree's estimate every SRAM leads by 0.27 to 0.50 ns. On the routed top the flat timing
measures:

::

  PASS  lead  slow  SRAM u_feeder0 u_sram_high B  +0.233 ns ... SRAM u_table g_macro[2] A  +0.636 ns
  PASS  lead  fast  SRAM u_feeder0 u_sram_high B  +0.075 ns ... SRAM u_table g_macro[2] A  +0.275 ns
  PASS  setup slow  counts u_tile0 -> u_hub  +0.994 ns
  PASS  setup slow  all paths, group core_clk  +0.208 ns  u_feeder2.capture_data[34]$_DFF_P_/Q -> u_merge.issue_string[1]$_DFF_P_/D
  PASS  hold  fast  all paths, group core_clk  +0.100 ns  u_feeder2.in_data[35]$_DFF_P_/Q -> u_feeder2.u_sram_high.u_macro/A_DIN[3]
  PASS  skew  slow  tiles and top  0.446 ns

The worst setup path is no longer an SRAM read but the merge's issue register after a FIFO's
capture flops. The claim loop keeps +0.994 ns, more than release 3.1's +0.747 ns at 6.4 ns, since
the tile's shorter tree puts its count registers 0.19 ns after the hub's decision registers rather
than 0.3 ns.

Global routing of F19's top left 17 tracks over the adjusted capacity on 17 gcell edges at its
first route (24 after the repairs), against 6 in release 3.1. Fourteen of those edges lay at the
east mouth of the second table strip (x 763 to 792 um, y 1,411 to 1,476 um), where the faster
clock made repair string 22 rebuffer cells on the row words leaving the strip, and where the
fixed spare cluster ``spare_c03_r06`` stood right in front of the mouth (x 809 to 831 um), taking
the pins and tracks that those wires need (``trig_top_congestion_F19.png``). The tile's first
route left 4 tracks (9 in release 3.1).

F20: spares out of the strips' mouths
-------------------------------------

Two attempts were judged at global route, each a full layout of the top in a scratch build:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - clusters kept clear of
     - first global route over capacity
     - after the repairs
   * - nothing (F19)
     - 17 tracks on 17 edges
     - 24 on 24
   * - the 40 um east of the SRAM column
     - 52 tracks on 43 edges
     - 49 on 42
   * - 40 um on either side of the SRAM column's east edge (F20)
     - 4 tracks on 4 edges
     - 6 on 6

Keeping the clusters east of the column alone moved those of the merge column west into the
strips' own mouths, which made it worse. With the band on both sides they stand 44 um east of the
column, and the strips' wires leave freely. F20 is the layout of ``7f3462d``; its flat timing and
floorplan checks pass, and T29 recorded its top (the tile is F19's, byte for byte).

.. list-table:: Before and after, slow corner unless named
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 3.1, 6.4 ns (M15)
     - release 3.1 at 6.206 ns, flat
     - release 4.0 (M18)
   * - setup, tile / top (sign-off)
     - +0.238 / +0.181 ns
     - tile +0.19 ns (E1), top -0.013 ns
     - +0.311 / +0.215 ns
   * - hold, tile / top, fast (sign-off)
     - +0.079 / +0.111 ns
     - n/a
     - +0.084 / +0.099 ns
   * - SRAM lead, slow / fast (flat)
     - not measured
     - -0.087 to +0.247 ns / -0.040 to +0.091 ns
     - +0.219 to +0.577 ns / +0.052 to +0.242 ns
   * - claim loop, counts into the decision (flat)
     - +0.747 ns
     - +0.553 ns
     - +1.163 ns
   * - core skew, slow / fast (flat)
     - 0.396 / 0.207 ns
     - 0.396 / 0.207 ns
     - 0.472 / 0.253 ns
   * - power, tile / block (sign-off)
     - 21.94 / 157.21 mW
     - about 22.6 / 162.1 mW (scaled)
     - 22.76 / 163.11 mW
   * - top tree, levels / buffers
     - 13 / 1,340
     -
     - 14 / 1,428
   * - spare cells, tile / top
     - 475 / 385
     -
     - 532 / 899
   * - first global route over capacity, tile / top
     - 9 / 6 tracks
     -
     - 4 / 4 tracks

The kit's 0.1.4 cells (K10 on M18's build) keep every figure positive, the tile's hold by
+0.010 ns, its setup by +0.069 ns, and the top's setup and hold by +0.168 and +0.052 ns.

Not run or not met here: no trial ECO inside the tile was made, and the top's remaining overflow
(4 tracks at the first route, 6 after the repairs) stays in ``signoff/pending``.
