Global-route overflow at the top: G0 to G8
==========================================

The routed top of R5 was clean after detailed routing, but its global route left 3,293 tracks
over the adjusted capacity on 2,021 gcell edges, and 4,417 after the repairs on the global routes
(``5_route.log``, GRT-9010). The overflow had two places.

* The spine at the four tile pin corners, about 75% of it, all on vertical edges. The tiles block
  Metal1 to Metal4, so every wire between the north and south tiles runs up the 220 um spine. A
  count of the routed wires across the channel there gave 657 vertical wires, 500 of them
  broadcast nets to the tile pins, where global routing counted 549 tracks.
* The east mouths of the two table strips, on horizontal edges. The SRAMs above and below block
  Metal1 to Metal4, so everything that leaves a strip runs out of its mouth on Metal3 and Metal5:
  the 128 read bits of its two SRAMs, the write slot and, as the placement drew the hub's row
  registers into the strips, their wires to the tiles as well. About 190 nets leave each 50 um
  strip.

Every edge that overflowed still had free tracks, and detailed routing closed without a marker.
We read the adjusted capacity against what the detailed router really used on the routed top of
R5. In the spine, the densest area, wires shorter than one gcell (the part that global routing
does not see) took 9.4% of the Metal2 tracks and 6.1% of the Metal3 tracks, and all wiring 29%
and 26%. In the east half of the table strips Metal3 was 56% used and Metal5 64%. The reserves
of 0.65 on Metal2 and 0.5 on Metal3 had been set for the detailed router's speed, not from this
design.

G0 is the frozen outline of ``8102166``, whose merge column is 0.4 um wider than R5's, so the
north and south pins moved slightly. Each attempt below is a full run from the floorplan through
detailed routing; the figures are the overflow at the first global route and after the repairs,
and the flow's own slack on the routed design where the run went on to the ECO stage.

==========  ====================================================  ==============  ==========  ===================
Run         Change                                                Overflow        Tightest    Routed slack, flow
==========  ====================================================  ==============  ==========  ===================
R5          layout of ``aa3cbd5``, reproduced at ``b6c959e``      3,293 / 4,417   112%        +0.365 / +0.091 ns
G0          frozen outline (``8102166``)                          4,207 / 4,701   113%        +0.222 / +0.093 ns
G1          table strips sized from their exit traffic            5,579 / 6,041   135%        not run
G2          spine 40 um wider, from the merge column              2,013 / 2,998   115%        not run
G3          reserves from the measured use (R5 floorplan)         272 / 896       124%        +0.224 / +0.094 ns
G4          G3 with the spine 60 um wider                         272 / 312       126%        +0.277 / +0.093 ns
G5          G4, table strips 10 um taller, SRAM column 16 sites   17 / 99         107%        +0.015 / +0.084 ns,
            in from the core edge                                                             1 router marker
G6          G4 with the table strips fenced for the table's own   global route    475%        not run
            cells                                                 failed
G7          G3 with the pin-corner band held to half density      364 / 1,203     119%        not run
G8          G4 with the broadcast registers placed at their       1,144 / 955     133%        +0.156 / +0.106 ns
            tile pins
==========  ====================================================  ==============  ==========  ===================

G1 gave the table strips the height that their exit traffic needs at the old reserves (67.6 um)
and took it from the stream strips (41.2 um). The placer filled the taller strips with other
logic, so their mouths stayed as full as before, and the stream strips now overflowed too.

G2 widened the spine from the crossing count and halved the overflow there. A reserve of 0.45 on
Metal2 alone, on G0's floorplan, gave 1,076 / 1,963. G3 sets the reserves to three times the
measured use of wires shorter than a gcell (Metal2 0.3, Metal3 0.2, Metal4 and Metal5 at 0.15
as before). Its placement and tree are those of G0, and the overflow left was at the pin corners
in the spine. G4, committed in ``8748775``, puts both together: the spine takes 60 um from the
merge column (83.0 um) and its overflow is gone, and the rest is at the table strips' mouths.

G5 got closest. It also gave the table strips 24 tracks from the stream strips and moved the SRAM
column 16 sites east, so that the write slot's nets between the two table strips and the clock
have a wider west margin (the SRAMs block every vertical layer, so those nets run down the die
edge). But detailed routing left a spacing marker at ``u_tile0``'s corner pin ``scan_out[2]``,
which routing the net again, first among all, did not clear, and setup came to +0.015 ns on the
core reset's recovery path. The same floorplan with the north and south pins over the narrower
merge column gave 219 / 484 and clocked one FIFO SRAM 0.144 ns after its read flops
(setup -0.049 ns), so G5's figure owes much to one draw of the placement.

G6 fenced the table strips (an exclusive region) for the cells that drive or load the table
SRAMs' pins. Global placement then crowded the first stream strip, and global routing stopped at
475%. G7 held the spine's band at the pin corners to half density; the overflow moved to the
edges of the band. G8 placed each register that drives only tile pins at the mean of those pins
and held it there through global placement, as the plan draws the hub. The read words then ran
from the strips down the merge column, which overflowed.

The layout is G4. Its 272 tracks on 199 gcell edges (312 on 236 after the repairs) are at the
table strips' mouths (``trig_top_congestion_G4.png``; ``trig_top_congestion_R5.png`` is R5).
About 200 nets leave each strip, where 7 gcell rows give global routing 196 tracks at the
reserves above, and among them are the wires of the hub's row registers that placement puts in
the strips. Detailed routing of G4 ends with no marker, and its real use of the mouths' tracks
is about 60%. The item stays in ``signoff/pending`` as ``top_global_overflow``.

The tile's global route has no overflow in any of these runs.

The pictures come from ``make congestion-trig_top``: cells coloured by unit (hub red, queue
green, feeders blue, table magenta, merge cyan, register port grey, core control brown, slices
yellow and orange), macros outlined, and each overflowing gcell edge hatched (white for vertical,
magenta for horizontal).
