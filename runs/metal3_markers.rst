Metal3 area markers of run X3
=============================

Run X3 ran sign-off's drc check with the kit's extra rules on the top's GDS of release 1.0
(``trig_top.gds``, SHA-256 c9db3837...). The check passed, but the deck's own log for the sixth of
its six parts counted four markers of rule M3.d, inside ``u_tile0`` and ``u_tile2``. We traced
them to the view of the layout that sign-off hands to the deck, in which the tiles are black
boxes. The release GDS itself holds no Metal3 polygon under the rule's minimum, in any tile
orientation or with the tiles flattened into the top.

The rule
--------

M3.d is one of the kit's extra rules ("Min. Metal3 area (um2)", 0.144 um2 in the kit's table of
extra rules), and the main deck has no area rules. In the kit's KLayout deck for the extra rules
(the "IHP-SG13G2 DRC RULE DECK", maximal runset), the layer and the rule read::

    Metal3 = source.polygons("30/0")
    Metal3_outside_EdgeSeal = Metal3.ext_outside(EdgeSeal)
    -> do
        Metal3_outside_EdgeSeal.ext_with_area([["<", 0.144.um2]])
    end.().output("M3.d", "Min. Metal3 area (µm²) = 0.144")

The deck's ``ext_with_area`` works on merged polygons, so a via pad that overlaps its wire is
measured together with the wire. Sign-off ran the extra rules as six copies of this deck, each
with a share of the rules and nothing added. Part 5 holds 88 of the 272 rule outputs, M3.d among
them, and ran flat on one thread::

    klayout -b -r extra5.drc -rd input=checked.gds -rd report=extra5.lyrdb -rd top_cell=trig_top
      -rd topcell=trig_top -rd thr=1 -rd threads=1 -rd run_mode=flat -rd log=/dev/null
      -rd no_recommended=false

Part 5 does no tiling of its own (the tiled distance checks of sign-off's main-rule runs are in
another script), so tile lines of the deck play no part here.

The markers
-----------

The ``checked.gds`` that sign-off gave the deck is not the release GDS. Within each tile's
outline it keeps the top's own shapes and only a selection of the tile's, as whole shapes. At
the four markers it kept the Metal3 pad of a via cell and dropped the tile's Metal3 wire that the
pad sits on. Every marker is a lone pad 0.29 um wide.

=========================  ========  ===========  ===============  ========  ============  =============
Marker (um)                Instance  Orientation  Tile point (um)  Net       Pad           Area (um2)
=========================  ========  ===========  ===============  ========  ============  =============
904.175-904.465, 1627.92   u_tile0   FS (MX)      9.12, 81.48      net6212   Via3_XY       0.0609
904.175-904.465, 1193.64   u_tile0   FS (MX)      9.12, 515.76     net4720   Via3_XY       0.0609
904.175-904.465, 951.72    u_tile0   FS (MX)      9.12, 757.68     net5539   Via2_YX       0.0580
904.175-904.465, 425.04    u_tile2   N (R0)       9.12, 414.12     net4729   Via3_XY       0.0609
=========================  ========  ===========  ===============  ========  ============  =============

The third marker is the Metal3 pad of a Via2, not of a Via3 as the record of X3 says. In the
release GDS each pad joins a Metal3 wire of the tile that runs east from x = 9.02 um in the
tile's coordinates, and the merged polygons are well above the minimum (``metal_probe.py`` on
both files):

=========================  ======================  =================  ==============================
Point (um)                 Release GDS (um2)       X3's view (um2)    Release polygon (um)
=========================  ======================  =================  ==============================
904.32, 1627.92            0.3489                  0.0609             904.175 to 905.905, 0.21 high
904.32, 1193.64            0.2529                  0.0609             904.175 to 905.425, 0.21 high
904.32, 951.72             0.6369                  0.0580             904.175 to 907.345, 0.21 high
904.32, 425.04             0.2529                  0.0609             904.175 to 905.425, 0.21 high
=========================  ======================  =================  ==============================

Why these four pads
-------------------

The top routes Metal3 and Metal4 in the first 7.68 um inside the west edge of ``u_tile0`` and
``u_tile2``, which the tile's abstract leaves free of obstructions. At all four places it ends a wire on a Via3 whose Metal3 pad
reaches x = 901.175 um. The tile's pads start at x = 904.175 um, exactly 3.000 um away, and the
tile's wires under them start at 904.220 um, 3.045 um away. We compared the two files over the
west and east 25 um of all four instances. Every Metal3 and Metal4 shape of the tile that X3's
view dropped lies more than 3.0 um (box distance) from the nearest top shape on its layer, and
in each of these bands the nearest dropped Metal3 shape is 3.005 to 3.355 um away. So the view
appears to keep every tile shape within 3.0 um of the top's metal, shape by shape, and at these
four places the cut falls between a pad and its wire. We inferred this from the files, not from
sign-off's source.

Every tile holds the same four pads, 9.12 um in from its own west edge. In the east tiles that
edge faces the die edge after turning, and the nearest top Metal3 or Metal4 is 8.7 um or more
away, so nothing was kept there. The three other pads of ``u_tile2`` have no top Metal3 or
Metal4 within 7.9 um. The fourth pad of ``u_tile0`` (tile point 9.12, 414.12 um, at y = 1295.28
um) has a top Via3 pad 1.77 um away, so its wire lies within 3.0 um as well and was kept with it,
giving a 0.2439 um2 polygon and no marker.

Orientation, the merge and the deck's tiling are ruled out:

* The tile cell inside the top's GDS equals the tile's own GDS on every layer
  (``strmxor -u -l -ta=trig_tile -tb=trig_tile``: "No differences found"), so the merge in
  ``flow/merge_gds.py`` neither rounds nor swaps any via cell. The DEF reader and the tile's GDS
  name their via cells alike (``VIA_Via3_XY``), and the cells match.
* Part 5 on the tile placed alone in each of the top's four orientations finds no marker.
* Part 5 on the release GDS flattened whole, the tiles included, finds no marker.
* Part 5 on windows around the four markers gives the four markers from X3's view and none from
  the release GDS.

Runs
----

Every run used KLayout 0.30.8 with the part-5 deck copied from X3's folder (SHA-256 b6898c99...),
one thread, flat mode, on cores 5 to 7. The wrappers come from ``tests/layout/place_tile.py``, the
windows from ``tests/layout/gds_window.py``, which takes each polygon that touches a window whole
so that no cut piece can fall under an area rule. "0 in all rules" means that none of part 5's
88 rules flagged anything.

=============================================  ===================  =====================
Input                                          M3.d markers         Time (cut, deck)
=============================================  ===================  =====================
tile alone, N (R0)                             0                    330 s
tile alone, FS (MX)                            0                    355 s
tile alone, S (R180)                           0                    271 s
tile alone, FN (MY)                            0                    266 s
release top GDS, whole                         0 (0 in all rules)   49 min 21 s
u_tile0's outline, release GDS                 0 (0 in all rules)   436 s, 280 s
u_tile2's outline, release GDS                 0 (0 in all rules)   481 s, 314 s
u_tile0's outline, X3's view                   3 (the same three)   12 s, 6 s
u_tile2's outline, X3's view                   1 (the same one)     14 s, 5 s
four 20 x 20 um windows, release GDS           0 (0 in all rules)   129 s, 7 s
four 20 x 20 um windows, X3's view             4 (the same four)    18 s, 6 s
=============================================  ===================  =====================

A first cut of the tile outlines wrote the merged polygons instead of the shapes. The deck had
not finished on it after 59 minutes and was stopped, so the cut now writes the shapes.

For example, the windows around the markers were cut and checked with::

    klayout -zz -r tests/layout/gds_window.py -rd gds=trig_top.gds -rd out=release.gds \
      -rd windows="894.32,1617.92,914.32,1637.92 894.32,1183.64,914.32,1203.64 894.32,941.72,914.32,961.72 894.32,415.04,914.32,435.04"
    klayout -b -r part5.drc -rd input=release.gds -rd report=part5_release.lyrdb -rd topcell=trig_top \
      -rd top_cell=trig_top -rd thr=1 -rd threads=1 -rd run_mode=flat -rd log=part5_release.log -rd no_recommended=false
    klayout -zz -r tests/layout/metal_probe.py -rd gds=trig_top.gds -rd layer=30/0 \
      -rd points="904.32,1627.92 904.32,1193.64 904.32,951.72 904.32,425.04"

Note that the deck writes a relative report path next to its input file, not in the working
folder.

Fix
---

Nothing in the project's merge or layout needs to change, and release 1.0's GDS stays as it is.
The markers belong to sign-off's reduced view of a black box, which sign-off does not count, and
the same rules on the flat release GDS are clean. A new level would see such markers again
wherever the top's metal comes within 3.0 um of a tile pad whose wire starts farther away.
Moving the top's Via3 on the tiles' west edge would only hide them and is not proposed.

Not run
-------

Only part 5 of the extra rules was run here. The other five parts were not run on the flat
release GDS or on the wrappers, and neither was the main deck. The retention of the tile's shapes
in sign-off's view was read from its output file, not from its source, so the 3.0 um figure is
an observation on this layout, and the comparison by distance was a one-off that is not kept in
the repository. No ECO top was built.

Release 1.1
-----------

Run X4 ran sign-off's drc check with the extra rules on the ECO's top GDS, the file that M7
built (``runs/signoff_trig_top_eco_X4.txt``). The check passed, and part 5 of the deck logged the
same four M3.d markers at the same places. The ECO added no metal near the west tiles' edge, so
the same four pads of sign-off's reduced view are cut from their wires there.
