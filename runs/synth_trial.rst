Trial synthesis of trig_tile and trig_top
=========================================

The first synthesis of both levels, run to size the tile and to see where the clock
binds before layout. The RTL was the working tree on top of commit ``4895891``, before
the RTL was committed, with ``TILE_ENTRIES = 16``. The SHA-256 of all ``rtl/*.sv`` files
concatenated in name order was ``3c5579aafd53...``. The RTL was still being completed, so
these figures are a first reading and will move.

Runs
----

=============  =================================  ==========================================
Run            Build folder                       Command
=============  =================================  ==========================================
tile           ``build/trig_tile/synth``          ``make synth-tile``
top            ``build/trig_top/synth``           ``make synth-top``
tile, 18       ``build/trig_tile/sizing_18``      the tile script on a copy of the package
                                                  with ``TILE_ENTRIES = 18``
flat           ``build/trig_top/flat_trial``      the top script with no black box
=============  =================================  ==========================================

Settings: slow corner (``slow_1p08V_125C``), technology LEF for the wires, medium
effort, four threads, register policy ``keep`` with kept registers and the same polarity,
the functional SDC of each level, and a zero clock latency so that port budgets count
from the register clock as in sign-off. At the top the tile is a black box without a
timing view (the flow has not written one yet), so the top's figures leave out every
path into and out of the tiles. Each run took about 2 s of CPU time.

Cell counts
-----------

Logic cells are all cells less buffers and tie cells. At the top, the cell count
includes the 12 SRAM macros and the four tile instances.

===================  ========  ===========  ======  ================  ==========
Run                  Cells     Logic cells  Flops   Cell area (um2)   Target
===================  ========  ===========  ======  ================  ==========
tile, 16 entries     17,472    16,182       2,900   290,716           26,000
tile, 18 entries     19,843    18,297       3,222   326,567           26,000
top (tile boxed)     13,290    12,596       4,909   1,290,736 [#]_    24,000
flat (whole design)  83,969    78,218       16,509  2,456,083 [#]_    128,000
===================  ========  ===========  ======  ================  ==========

.. [#] With the 12 SRAMs.
.. [#] With the 12 SRAMs and all four tiles.

The tile comes out well below its planned 26,000 cells. Over the allowed range of
``TILE_ENTRIES`` (8 to 18), 18 comes nearest, at 19,843 cells and still 24% short. The
count grows by about 1,200 cells an entry. The top is 45% below its 24,000, and the whole design comes
to 83,969 cells against the 128,000 of the requirements. The sizing
decision should wait for the finished RTL.

Slack
-----

Two figures are given for each level. The estimate is the synthesis tool's own timing
with estimated wires, clock tree and port buffers, and is the one that decides the
netlist. The timer figure uses ideal clocks, wires by fan-out alone and no buffering of
large nets, before any repair.

===================  ====================  ===========
Run                  Estimate (ns)         Timer (ns)
===================  ====================  ===========
tile, 16 entries     +0.02                 -0.56
tile, 18 entries     +0.07                 -0.44
top (tile boxed)     +0.03                 -0.77
flat (whole design)  +0.02                 -0.84
===================  ====================  ===========

Both levels just meet 6.4 ns by the estimate. The three latest paths of the estimate:

.. code-block:: text

   trig_tile
   gap[1]     -> g_entry[8].u_entry.e2_threshold[16]  arrives 5.967, needed 5.991, slack 0.024
   gap[1]     -> g_entry[8].u_entry.e2_threshold[15]  arrives 5.956, needed 5.983, slack 0.027
   in_time[1] -> g_entry[5].u_entry.e1_low_diff[20]   arrives 5.951, needed 5.984, slack 0.034

   trig_top
   u_feeder0.head_full -> u_merge.issue_time[32]          arrives 5.954, needed 5.980, slack 0.026
   u_feeder0.head_full -> u_feeder0.head_word[54]         arrives 5.947, needed 5.991, slack 0.044
   u_merge.pass_over   -> u_core_ctrl.pass_count[31]      arrives 5.939, needed 5.989, slack 0.049

In the tile the binding logic is the threshold sum of stage E2, which starts from the
static gap input at its 1.6 ns budget, and the 21-bit low part of the split time
difference in stage E1 (about 28 cells deep). At the top it is the feeder's head buffer
and the merge's time compare behind it, and the 32-bit pass counter of the core control
unit. The timer's worst paths are the E1 difference in the tile (-0.56 ns) and the pass
and trigger counters at the top (-0.77 ns), which the estimate meets once their
high-fanout nets are buffered. In the flat run the latest path is the hub's
window-length register to a tile's E2 compare (+0.02 ns), a path that crosses the tile
boundary and that the boxed top cannot see.

Equivalence
-----------

The tile netlist was proved equal to its RTL with registers paired one to one
(``make equiv-tile``), in about 5 s of wall time including the reference. The same job
with one NOR gate of the netlist replaced by a NAND gate ended as not equivalent.

Not checked
-----------

- Paths across the tile boundary at the top: the tile has no timing view yet.
- Hold: synthesis does not time it.
- The top's equivalence: no job is set up for it yet.
- Reset nets are left unbuffered by synthesis; the plain timer shows recovery misses of
  up to 6.9 ns on the core reset net for that reason alone, which layout repairs.
