Routing R1 and R2: first routed databases of both levels
========================================================

R1 took both levels from placement to GDS for the first time, on the RTL of ``cea5058``
with the stages that ``9dc4877`` committed: scan stitching, clock tree, global and
detailed routing, fill, SPEF and the GDS merge. Timing below is the flow's own report
on extracted parasitics (setup at the slow corner, hold at the fast one), then
sign-off's ``slack`` check, each run with ``--only`` and its own output folder.

Tile
----

The first pass met setup by +0.427 ns but hold by only +0.022 ns. Hold had been
repaired to a 0.1 ns margin on the placement estimate, and the routed clock moved by
about 80 ps. A repair on the extracted wires after detailed routing now follows, and
hold came to +0.087 ns. Sign-off's electrical check then failed ``port_buffers`` on 25
ports, so placement now buffers the ports.

Top
---

With the committed layout constraints, ``scan_en`` (3.2 ns input delay, then a buffer
tree of about 2 ns to some 5,000 scan-enable pins) was timed at the core period, and
the tree step reported 263 failing endpoints, almost all from ``scan_en``:

.. code-block:: text

   setup slow  wns -1.034 ns  tns -26.8 ns   scan_en -> u_tile2/scan_en
   hold  fast  wns -0.116 ns                 u_table.slot_mask[4] -> u_table.row[147]/SCD

``scan_en`` is held low in the functional mode and timed at 40 ns by the shift
constraints, so the layout constraints now leave out its setup at the core period and
keep its hold. The table's SRAMs were then clocked up to 0.32 ns after their capture
flops: one clock net spanned both table strips and was routed 2,041 um round the SRAM
stack (0.290 pF against 0.111 pF estimated). Each SRAM now has its own clock buffer one
level above its capture flops' leaf buffers, which leaves it 0.03 to 0.37 ns early. A
last endpoint at -0.164 ns ran through a 0.600 pF enable net to all four table SRAMs,
which a repair on the global routes mended.

A run with the Metal3 adjustment at 0.15 and Metal5 at 0.1 cut global-route congestion
from 3,608 to 1,074 tracks, but the detailed router stalled for over 25 iterations on
one to four Metal5 spacing markers and was stopped; the settings went back.

=============================  ===================  ===================
Figure (R2, final)             trig_tile            trig_top
=============================  ===================  ===================
setup, slow, flow report       +0.289 ns            +0.180 ns
hold, fast, flow report        +0.093 ns            +0.075 ns
sign-off slack, setup / hold   +0.352 / +0.102 ns   +0.173 / +0.042 ns
global-route overflow          2 tracks             2,335 tracks, 161%
detailed-route violations      0                    0 (22 iterations)
antenna violations             0                    0
die                            0.618 mm2            4.631 mm2
utilization                    68.8%                61.4%
wire length                    0.97 m               2.80 m
=============================  ===================  ===================

Sign-off's ``slack,electrical`` and ``routing,antenna,placement,grid`` checks passed at
both levels. The project's flat timing across the hierarchy passed every claim-loop
crossing at both corners (worst setup +0.265 ns on the configuration registers into
``u_tile2``), and measured 0.645 ns of core skew at the slow corner against the 0.6 ns
target: the late flops are the table's read-capture flops and a few hub
``broadcast_row`` flops beside the congested mouth of the table strips. The fast
corner gives 0.314 ns.

Open after R2: the skew (listed), the global-route overflow at the mouth of the table
strips (161% at 749, 1382 um), hold of +0.042 ns into a feeder SRAM's data inputs
against the 0.1 ns margin aimed at, and DRC, LVS, IR drop, power and the scan shift
simulation, which were not run.
