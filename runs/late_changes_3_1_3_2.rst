Releases 3.1 and 3.2: spare cells, tile budgets and the metal-only ECO
======================================================================

Release 3.0 had no spare cells, so any fix after the base masks would need new base masks, and
its tile was closed on inputs that arrive 1.6 ns after the clock while the top brought the
broadcast up to 4.5 ns after it. Release 3.1 adds spares and mends the budgets; release 3.2 makes a
functional fix on release 3.1's routed top in metal and vias alone. The specification's section
Late changes gives the plan, and the review of that plan is cases 14 to 21 of
``doc/design_review.rst``.

The tile's budgets
------------------

F11 added the budget check to the flat timing and ran it on release 3.0's routed levels. Every
tile missed its 1.6 ns budget, the worst by 2.86 ns::

    FAIL  budget slow   max u_tile2   -2.861 ns  375 pins timed, worst hit_row[83] at 4.461 ns after the mean clock arrival 1.955 ns, budget 1.600 ns

The new budgets are release 3.0's latest arrivals plus at least 0.45 ns. On the first two layouts
of release 3.1 (F12, F13) the top still brought the inputs where it liked, because its layout
times a tile input only against the setup arc of the tile's view. For ``window_length`` that arc
left the top 2 ns of slack, so the arrival moved from 1.94 to 2.43 ns and missed the new 2.4 ns::

    FAIL  budget slow   max u_tile2   -0.030 ns  375 pins timed, worst window_length[17] at 2.430 ns after the mean clock arrival 2.113 ns, budget 2.400 ns

The fix gives the top's layout a copy of the tile's slow view whose setup arcs hold each input's
budget less 0.25 ns (``flow/budget_view.py``), with the tile's mean clock arrival written by the
view stage. On the next layout (F14) every input kept its budget by 0.616 ns or more, and the
arrival of ``window_length`` fell to 1.57 ns, because repair now sized its weak drivers. The
review then showed that ``scan_en`` reaches the tiles in the shift mode 24 ns after their clock,
against the tile's 20 ns, and that the flat timing timed the functional mode only. The tile now
takes ``scan_en`` and ``scan_in`` at 27 ns in shift, and the flat timing checks both modes.

F12's tile sign-off (T17) failed on one port with no buffer::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: window_length[17]

Timing repair had taken the port buffer out once the tile's new budgets made that path tight. The
port buffers are now ``dont_touch``, and T18 passed at F13.

The spares
----------

The first grid of clusters was legalized with the rest of the placement. The review found the
clusters scattered by up to 142 um, too few ANDs within reach of the tile's claim registers for a
fix in all 18 entries, and spare flops clocked from whatever flop lay nearest. From F15 each
cluster is placed whole on the row grid and fixed, five more stand at the claim corner, and each
grid cell gets one flop for each clock of its registers. The floorplan check counts them::

    PASS spare_reach: 2340 registers served, the farthest 159 um from a cluster (Manhattan), at most 190
    PASS spare_flop_reach: 25 spare flops, the farthest from a register of its clock 162 um, at most 190
    PASS spare_capacity: 54 registers of 'u_entry[.](claimed|p_claim|d_claim)[^a-z_]', the worst has 24 spare ANDs within 190 um, at least 18
    PASS spare_reach: 2754 registers served, the farthest 258 um from a cluster (Manhattan), at most 300 (top)

The equivalence steps of CI rehearsal C16 then had no partner for the spare flops, which the chains
stitch and nothing else reads::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers ... candidate spare_c00_r00_flop_0 ...

The copy of the netlist that the equivalence reads now holds those flops' outputs at 0, which
scan data pins alone read while ``scan_en`` is 0; a spare that a fix uses is kept and compared.

The kit's 0.1.4 cells
---------------------

Run M14, the first release candidate, passed every sign-off and own step. K7 then timed its
hand-off folders with the kit's 0.1.4 cells, as K6 had for release 3.0, and the tile fell short::

    setup  trig_tile func   slow   against sign-off   hand-off -0.1678 ns, sign-off +0.0873 ns; in_time[1]$_DFF_P_/Q -> g_entry[3].u_entry.e1_candidate$_DFF_PN0_/D

The tile's repairs had stopped at 0.05 ns of margin, and with the new budgets its E1 compare no
longer had release 3.0's spare slack. With a 0.35 ns margin the next worst path, from
``tile_index`` and ``write_tile`` through the write decode into ``in_write``, was 0.03 to 0.05 ns
short with the 0.1.4 cells. The write controls arrive by 1.6 ns, so they take a budget of 2.4 ns
instead of 5.0 ns, and ``tile_index``, which the top ties, keeps 1.6 ns. With both changes (F16)
the tile keeps +0.238 ns with the flow's cells and +0.095 ns with the 0.1.4 cells.

The ECO
-------

``flow/eco_patch.py`` found two nets that carry the decode of offset 0x000 and one XNOR that
flips the page bit with the inverted carry. With random register addresses alone the decode was
true in almost no sample and four nets matched, two of them wrongly, so the samples now hold the
address at the register offsets three times in four. The stage's log on F16::

    spare eco: spare_c03_r07_or2_0 ORs _00981_ into ahb_hrdata[0] ahead of output13913, 116 um from the port cell
    spare eco: _09749_/B moves from _02211_ to the spare tie net spare_c03_r05_high_0, 75 um away
    spare eco: 6 nets with changed pins: _00981_, _02211_, spare_c03_r05_high_0, spare_c03_r07_low_1, net13913, eco_id_bit0

Sign-off's frozen check found no change, and its goals counted 0 cells added, removed, resized or
moved and 6 nets rerouted, of at most 18 (9 on F15's layout). The layer comparison found Metal1 to Metal5 and Via1 to
Via4 changed and no base layer.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 3.0 (M13)
     - release 3.1 and 3.2 (M15)
   * - latest tile input after its budget, slow
     - 2.86 ns late (1.6 ns budget)
     - 0.671 ns early
   * - earliest tile input, fast
     - +0.049 ns
     - +0.039 ns
   * - spare cells, tile / top
     - none
     - 475 / 385
   * - setup, tile / top
     - +0.447 / +0.323 ns
     - +0.238 / +0.181 ns
   * - setup with the kit's 0.1.4 cells, tile / top
     - +0.143 / +0.171 ns (K6)
     - +0.095 / +0.151 ns (K8)
   * - hold, tile / top
     - +0.107 / +0.093 ns
     - +0.079 / +0.111 ns
   * - core skew, flat, slow
     - 0.424 ns
     - 0.396 ns
   * - power, tile / block
     - 21.56 / 156.13 mW
     - 21.94 / 157.21 mW
   * - utilization, tile / top
     - 66.7 / 59.7%
     - 68.0 / 59.3%
   * - first global route over capacity, tile / top
     - 2 / 37 tracks
     - 9 / 6 tracks
   * - ECO: cells changed, nets rerouted, base layers changed
     - n/a
     - 0, 6, none

Not run: a trial ECO inside the tile, so the claim corner's capacity rests on the floorplan
check's count; the kit's extra DRC rules and the strict antenna deck on release 3.1's and the
ECO's tops.
