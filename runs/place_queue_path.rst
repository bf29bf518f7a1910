Placement P1 and P2: the record path across the east tiles
==========================================================

P1 was the first placement of both levels at full size, on the RTL of commit ``d328c35``
with ``TILE_ENTRIES = 16`` and the layout scripts as first committed in ``fee435b``. The tile
placed with room to spare, and the top missed the target of -0.32 ns.

.. code-block:: text

   # 3_place.odb timed with trig_top_func.sdc   (P1)
   wns -0.584 ns, tns -4.087 ns
   group core_clk  wns -0.584  u_queue.read_index[4]/Q -> u_slice.trig_data[57]/D

The failing paths (12 endpoints) ran from the record queue's read index through the
24-way read select and then about 700 um across ``u_tile1`` and ``u_tile3`` to the east
slice, with nine repeaters on the way. The read select and the wire could not share one
cycle. A second two-entry slice now sits beside the queue in the spine and registers the
record ahead of the long run (commit ``cea5058``). The queue's credit loop ends where the
record leaves the queue, so its depth of 24 is unchanged, and the latency from the merge
output to the east pins went from 11 to 12 cycles, within the 16 allowed.

The same commit set ``TILE_ENTRIES`` to 18, since the first synthesis gave 17,472 cells per
tile at 16 entries and 19,843 at 18, and 18 is the value in the allowed range nearest the
planned 26,000.

P2 repeated the placement at ``cea5058``:

.. code-block:: text

   # 3_place.odb timed with trig_tile_func.sdc   (P2)
   wns 0.619 ns, tns 0.000 ns
   # 3_place.odb timed with trig_top_func.sdc    (P2)
   wns 0.041 ns, tns 0.000 ns
   group core_clk  wns 0.041  u_feeder0.head_full/Q -> u_merge.issue_floor[1]/D

===========  ==================  ==================
Figure       P1                  P2
===========  ==================  ==================
tile WNS     +0.629 ns           +0.619 ns
top WNS      -0.584 ns           +0.041 ns
top TNS      -4.087 ns           0
tile die     658.1 x 839.2 um    736.3 x 839.2 um
top die      2522.4 x 1719.9 um  2693.8 x 1719.9 um
===========  ==================  ==================

Timing is at the slow corner with ideal clocks, 5% OCV and the 190 ps setup uncertainty,
from each level's functional constraints. The top's worst path is now the merge's four-way
earliest-head select, whose pop feeds back into the feeders' head registers along the west
column. It passes with 41 ps and will be watched after the clock tree. Hold, clock skew,
routing and extraction were not part of these runs.
