Core skew: the table strips, C1, C2 and R3
==========================================

The routed top of R2 missed the core skew target. The project's flat timing read 0.645 ns
across tiles and top at the slow corner, against 0.6 ns, with 24 of 17,615 flops later than
the earliest arrival plus 0.6 ns:

.. code-block:: text

   FAIL  skew   slow   tiles and top   0.645 ns  2.828 ns at u_slice.out_data[7], 3.473 ns at u_table.row[82]
   3.473 ns  u_table.row[82]
   3.459 ns  u_hub.broadcast_row[14]

All of them were the table's read-capture flops and a few hub flops beside them. At the tree
stage the same flops came at 3.04 ns; routing added 0.43 ns. Two causes showed in the path
and the congestion report.

* The SRAM clock buffers, which are hung on the tree after it is built, loaded one buf_4 at
  the head of the table branch to 0.345 pF, with a 0.55 ns edge at its output.
* Global routing reached 161% at the east mouth of the table strips, near (749, 1382) um,
  and the tree's nets into the strips went round it. The nets listed there were
  ``u_table.row``, ``u_table.slot_data`` and ``u_table.slot_mask``. The write slot held a
  64-bit data word that was the 32-bit register value twice, and a 64-bit mask that was one
  half-select bit spread out, and every one of those 128 nets ran from the slot through the
  mouths to all four SRAMs.

C1 (``a87dd97``) steps up each clock driver that an SRAM buffer loads until its edge is
within 0.2 ns at placement. Alone it did not help: the buf_4 became a buf_16, but the routed
skew came to 0.884 ns, since the branch still went round the congested mouth. C2
(``a45ba85``) keeps the driver steps and holds each table write once, as 32 data bits and
the half, spread to the 64 pins only at the SRAMs. It also drops the hit multiplicity from the
feeders' head registers, which nothing reads. The strips' mouths then carry 33 write nets in
place of 128, and the top has 95 fewer flops. R3 (``50aa7e3``) is C2 with the routed repair
moved into its own ECO stage.

=====================================  =============  =============  =============  =============
Figure (trig_top)                      R2             C1             C2             R3
=====================================  =============  =============  =============  =============
flops (synthesis)                      5,041          5,041          4,946          4,946
global route, worst area               161%           not read       not read       118%
route stage time                       not recorded   314 s          42 s           56 s
setup slow, flow report                +0.180 ns      +0.027 ns      +0.375 ns      +0.142 ns
hold fast, flow report                 +0.075 ns      +0.069 ns      +0.103 ns      +0.087 ns
core skew, flat, slow                  0.645 ns       0.884 ns       0.371 ns       0.391 ns
core skew, flat, fast                  0.314 ns       0.468 ns       0.211 ns       0.126 ns
=====================================  =============  =============  =============  =============

C1's log named its tightest area near (748.8, 1382.4) um, the same mouth, without a share, and
C2's congestion report was overwritten by R3 before it was read.
In R3 global routing still left 4,476 tracks over the adjusted capacity on 2,395 gcell edges,
all with free tracks, and detailed routing ended with no violation.

Every claim-loop crossing still passes in R3, at both corners. The worst setup in the core
clock group is the table read path (+0.158 ns, ``u_table.g_macro[3]`` A_DOUT[63] into
``u_table.row[255]``), and the worst hold is an SRAM read address (+0.087 ns). The bench
(all twelve runs) and the unit benches pass on the changed RTL.

R4 (``1c7b3a8``) then widened the tile to 66% on the routed design, and R5 (``aa3cbd5``) moved
the clock pins of the one SRAM that was clocked with its capture flops onto their leaves' parent.
The core skew in R5 is 0.469 ns at the slow corner and 0.230 ns at the fast one, and the top's
flow setup slack +0.365 ns.

