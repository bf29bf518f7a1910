===============================
markaryd-trig: design review
===============================

The plan of markaryd-trig was reviewed against the block implementation specification before any
design work, by working concrete cases through it: area and pins against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Only faults that could be shown with a failing case were kept. A second review of the plan then
worked through the resets and the crossings, and its three cases held as well. Every finding below
changed the plan, and the specification describes the design after the fix.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 36

   * - finding
     - failing case
     - severity
     - fix
   * - R1
     - With M = 2 and back-to-back hits, h64 triggers with h1 (entry 1) as a partner. h65
       overwrites entry 1, and its claimed flag is cleared as h65 reaches P. h64's claim set
       lands a cycle later with bit 1 still set, so h65 is marked claimed and a later hit loses
       its trigger.
     - high
     - A claim set is masked with the write position of each hit that has reached P since it
       was computed, both for the flags and in b. The clear of a reused entry wins over a claim
       on the same edge.
   * - R2
     - Both stages of a reset synchronizer are scan flip-flops, and stage 2 drives the domain's
       reset. After a reset it holds 0, so nothing shifts, and a 0 shifted into it later clears
       the chains while they load.
     - high
     - In test mode the synchronizer passes the reset pin straight to the domain's reset net.
       ``test_mode`` is 1 in shift and 0 in the functional mode.
   * - R3
     - An apply raises its request and ``fabric_rst_n`` falls about 12 ns later, while the core
       synchronizes the request. The source registers reset during the capture, and the core
       applies a mix of old and default fields. Table writes and counter samples have the same
       hazard.
     - medium
     - Every crossing carries its data in holding registers that are loaded at the request and
       have no reset. A reset of the sending side only drops the request.
   * - R4
     - M = 5 is applied, page 1 is active and page 0 half loaded. A core reset alone of minimum
       length in mid-traffic makes the core decide with the default configuration on page 0,
       while the registers still show M = 5 and page 1.
     - medium
     - On leaving reset the core fetches the whole configuration and the active page, and holds
       ``hit*_ready`` low until they land. It takes the defaults if the fabric is in reset too.
   * - R5
     - The throughput workload keeps the window pipeline full, and an apply that waits for an
       empty pipeline stays pending, so the AHB access behind it hangs.
     - medium
     - An apply stops the merge, drains the pipeline, loads the shadows, clears the window and
       releases the merge, in at most 24 core cycles. Throughput is measured without applies.
   * - R6
     - A slot is held 13 cycles from issue until the freed count is back at the merge. With four
       or five wire stages ahead of a 16-entry queue it is held 17 or 18 cycles, and the merge
       issues 16 hits in 17 cycles even with ``trig_ready`` high.
     - medium
     - The queue depth is the holding time plus two, 24 entries, derived again whenever a stage
       is added ahead of the queue.
   * - R7
     - The trigger crossing was budgeted 2.5 ns outside and 3.71 ns inside the tile, and the
       counts 2.71 ns inside and 3.5 ns outside, each using all of 6.21 ns. Tile registers 0.3 ns
       late against the hub make the count path miss by 0.3 ns, and the hub side of it needs
       about 4.1 ns with OCV.
     - medium
     - Counts leave the tile 1.2 ns after the clock (5.0 ns outside). Broadcast and trigger
       arrive 1.6 ns after the clock (4.6 ns inside). Each outside figure includes 0.6 ns of
       skew.
   * - note 1
     - The two-port SRAM has no conflict handling. No failing case was shown.
     - note
     - A FIFO never reads and writes one address in the same cycle.
   * - note 2
     - The 48-bit time counter wraps every 78 hours. No failing case was shown.
     - note
     - The merge compares times by the sign of their 48-bit difference, which needs no special
       case at the wrap.
   * - case 1
     - A table write to row {1,5} is at the SRAM pins when ``core_rst_n`` falls just before the
       clock edge. The address's page bit clears before the write enable, so row {0,5} of the
       running page is written. The table survives the reset, and software repeats the write to
       page 1 only.
     - high
     - The core reset's assertion is synchronized too. A flip-flop first turns off the table SRAM
       enables, ``hit*_ready`` and ``trig_valid``, and the domain is cleared one cycle later. A
       table write cut off this way is not acknowledged and ends with ERROR.
   * - case 2
     - The core runs on page 1. A fabric reset alone returns the fabric's page to 0, so software
       takes page 1 for idle and loads it. Hits are tested against a mix of old and new rows, and
       the following swap to page 1 changes nothing.
     - high
     - After a fabric reset alone, the fabric asks the core for its active page before it takes
       any access that needs the core. The default page is used only when both domains were
       reset.
   * - case 3
     - ``fabric_rst_n`` rises and the slave stays in reset for two more edges. A write address
       presented at the first edge completes, because another slave drives HREADY high. The
       slave misses it and ends the data phase with OKAY, so the write is lost.
     - medium
     - ``ahb_hreadyout`` is low while the fabric is in reset and in the synchronizer's release
       cycles. The interface specification requires the interconnect to hold HREADY low then.
   * - case 4
     - Release 1.0 in scan shift. Every SRAM enable comes from a flip-flop that shifts, so a scan
       load reads and writes the SRAMs at random addresses. On release 1.0's routed top, the
       enables were never all low in any of the 1,677 shift cycles after a core reset, and 1,773
       of the 2,304 SRAM words changed.
     - medium
     - Release 1.1 ANDs every SRAM enable with ``~scan_en`` in the SRAM wrappers, as a functional
       ECO of 20 gates on the routed top. Capture cycles stay functional.
   * - case 5
     - Views and checks timed on another extraction than sign-off's. Up to release 1.1 the tile's
       Liberty views, flat timing of the claim loop and the skew, and the hand-off SPEF read the
       router's own extraction, which carried a fifth to a third of sign-off's resistance and 2
       to 3% more capacitance. The hand-off figures missed sign-off's by up to 139 ps, and the
       loop's margin of 0.116 ns on the skew rested on parasitics that sign-off never saw.
     - medium
     - Release 1.2 extracts every routed level again with OpenROAD's extractor, the kit's rules and
       the LEF's via resistances, which gives sign-off's SPEF. The tile's views for the top's
       sign-off and the hand-off, flat timing and the hand-off read it. The layouts did not change.

Release 2.0's power plan
========================

The power plan of release 2.0 (``runs/power_2_0.rst``) changes the entry compare and adds clock
gates, so it was reviewed the same way before its layouts: against the requirements, the
specification and the RTL change, hunting faults in ordinary operation, at resets, in scan and at
mode changes, and against the timing, skew and IR budgets. The old and new tile ran side by side
for 9 seeds of 200,000 cycles with late hits, times across a 2^21 boundary, window clears and
core resets in mid-traffic, with no difference in the counts, and the old and new feeder for 3
seeds of 100,000 cycles with none in ready and the head. The same side-by-side run with ``gap``
and ``window_length`` changed while hits were in flight differed 330 times, so the apply's drain is
what makes the earlier read of G and L safe, and the apply's cycle count was worked through and
holds. Four faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 36

   * - finding
     - failing case
     - severity
     - fix
   * - case 6
     - The tile loses 882 flops in its frozen outline, so the routed tile lies at 56% of its core,
       and the project's floorplan check, which holds it within 3 points of 66%, fails on every
       build.
     - high
     - The outline and the locked die area stay. The check holds the routed tile to its release
       2.0 figure of 56%, with the reason beside the setting.
   * - case 7
     - The plan's own estimates, 36 mW in the tiles and 3.5 mW in the feeders, leave the block at
       80.2% of release 1.2, over the goal. The spare entries load once in every two pops, not
       once in three.
     - medium
     - The plan's figures are now the measured ones of the trial runs, with the margin stated,
       and the spare entries' rate is corrected in the RTL comment, the specification and the
       plan.
   * - case 8
     - The new layer settings gave only a resistance. OpenROAD then sets the layer's
       capacitance to 0, so placement, the tree and repair would see wires without capacitance
       under OpenROAD itself, though not under the router that the flow runs.
     - medium
     - Each layer's setting gives the platform's capacitance again, and placement keeps the
       platform's average wire figures.
   * - case 9
     - An apply that a fabric reset drops during the drain still loads the new configuration and
       clears the window, where the specification said that nothing is loaded. This was so in
       every release.
     - low
     - The specification and the interface now say that an apply the core has taken always
       completes with the whole new set, and that one dropped before that loads nothing.

Release 3.0's floorplan
=======================

Release 3.0 derives both outlines again from release 2.0's routed netlist (specification, section
Area and outline) and redraws the floorplan: taller table strips, a lane west of the SRAM column
and the tile's broadcast pins spread down its spine edge. Before its layouts were fixed, the
derivation and the floorplan were reviewed against the requirements by working the same kinds of
cases through them: area and pin counts against the new edges and pitches, the channel widths,
the claim loop's wire lengths against the 0.6 ns skew and the loop's cycle, the grid and its IR
drop, the keep-out's place and the routing layers over the tiles. The area arithmetic, the pin
counts and pitches, the 20.16 um channel, the keep-out's blockages, the grid's straps, the layer
limits and the claim loop's distances held. Four faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 36

   * - finding
     - failing case
     - severity
     - fix
   * - case 10
     - The hub's broadcast now runs to pins spread over 620 um of each tile's edge, and the
       placer pulls the hub's row registers toward the table strips. In the flat timing of run F4
       ``u_hub.broadcast_row[70]`` reaches ``u_tile3/in_row[70]`` through nine buffers about
       5.1 ns after the clock, where the tile's constraints assume 1.6 ns. The tile's own sign-off
       therefore rests on an input budget that the top does not keep.
     - medium
     - Not fixed in release 3.0. Holding the row registers at the spine's centre (F5) overflowed
       the merge column by 668 tracks, and a fence for the hub, the queue and the spine slice
       (F6) left the tree's buffers no room. The top's sign-off times the crossing against the
       tile's views and ``make flat-routed`` times it flat, and both pass. The budget stays an
       open item.
   * - case 11
     - In M11 the row words that leave a table strip took 120 to 125% of the tracks of its mouth.
       Three more rows give 22.6% more tracks, which leaves the busiest mouth at about 102%.
     - medium-low
     - The three rows stay. A fourth (F7) gave no gain, since the overflow then sits where the
       mouth meets the merge column. The top's global-route overflow stays an open item with its
       new figure.
   * - case 12
     - The floorplan snapped each SRAM of the west column to the track grid from the snapped
       position of the one above, so the rounding added up, and table0's upper SRAM ended
       0.1 um above the core.
     - low
     - Each SRAM is snapped from its exact position, and the floorplan stops with an error if a
       macro lies outside the core (F8).
   * - case 13
     - The specification said that 30 um of rows remain beside the keep-out and that the keep-out
       with its halos needs 220 um of the spine. The lanes are 26.06 and 26.70 um and the
       keep-out with its clearance needs 207.56 um. Its placeable area (851,761 um2) also differs
       from the floorplan check's count, which takes off every drawn blockage.
     - low
     - The specification gives the measured widths and both counts of the placeable area.

Releases 3.1 and 3.2: spares, tile budgets and the metal-only ECO
==================================================================

Before the spare plan, the tile's new input budgets and the ECO were laid out for release, they
were reviewed against the requirements by working cases through the trial layouts: the fixes
that each unit is likely to need against the clusters in reach, the spares against scan, the
structure check and the tree, the ECO's nets against the keep-out and the layer limits, and each
budget against the top's arrival at both corners and in both modes. The cluster content, the grid
arithmetic, the tie fanout, the chain lengths, the ECO's decode and page-bit logic, its six
changed nets and its layers held. Eight faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 36

   * - finding
     - failing case
     - severity
     - fix
   * - case 14
     - The budgets were release 3.0's latest arrivals plus 0.45 ns. Release 3.1's own trial
       layout brought ``window_length[17]`` into ``u_tile2`` 2.430 ns after the tile's mean
       clock arrival, against 2.4 ns, because the top's layout times a tile input only against
       the setup arc of the tile's view, which follows the tile's short path from the pin and
       left the top 2 ns of slack. One re-layout moved the arrivals by 0.24 to 0.49 ns.
     - high
     - The top's layout reads a copy of the tile's slow view whose setup arcs hold each input's
       budget less 0.25 ns (``flow/budget_view.py``), so the top keeps the budgets by its own
       timing. Sign-off and the hand-off read the tile's own views.
   * - case 15
     - A change to the claim qualification adds one AND in each of the 18 entries. The claim
       registers of all entries lie in an 81 x 140 um box at the pin corner, and the clusters in
       reach held 12 ANDs, 4 for six of the entries.
     - high
     - Five more clusters stand beside the claim registers, which gives each claim register at
       least 24 ANDs within reach. The floorplan check counts them (``spare_capacity``).
   * - case 16
     - The plan put the cost of an ECO wire at the tile's reach at about 0.1 ns and left out the
       spare gate. A ``sg13g2_nand2_1`` driving the 55 fF of 190 um takes 0.31 to 0.46 ns at the
       slow corner, and the tile's input registers have 0.08 ns of setup slack.
     - medium
     - The specification gives the cost as gate and wire, and says which paths can take a spare
       gate and which cannot.
   * - case 17
     - In the shift mode ``scan_en`` reaches the tiles up to 24.05 ns and ``scan_in`` up to
       21.47 ns after their mean clock arrival, against the tile's 20 ns, and the flat timing
       timed the functional mode only, where ``scan_en`` is constant.
     - medium
     - The tile takes ``scan_en`` and ``scan_in`` at 27 ns in the shift mode, and the flat timing
       checks the budgets in both modes.
   * - case 18
     - Each cluster's flop took the clock of the nearest flop. Near the crossings 24 of 36
       ``u_command`` core flops had a fabric spare as their nearest, and the nearest core spare
       was 330 to 556 um away.
     - medium
     - A cluster has one flop for each clock whose flops lie in its grid cell, and the floorplan
       check finds a spare flop of its own clock within reach of every served register
       (``spare_flop_reach``).
   * - case 19
     - Detailed placement legalized the clusters with the rest and moved them up to 138 um,
       scattering their cells up to 142 um from the cluster's mean. Single kinds then lay out of
       reach (the nearest ``and2`` 212 um from ``g_entry[0].u_entry.d_claim``).
     - medium
     - Each cluster is placed whole on the row grid in free space and fixed before detailed
       placement, so it keeps its shape.
   * - case 20
     - The ECO's frozen table compares the top's own cells, and each tile is one cell there. A
       rebuilt tile would change the base layers inside all four tile instances of both tops
       without a finding.
     - medium
     - ``eco/release_3_1.sha256`` records release 3.1's tile and top GDS, and ``make
       eco-release-base`` fails when the build that the ECO starts from differs.
   * - case 21
     - The plan said the feeders lie within about 500 um of a cluster (190 of their flops lie
       farther, up to 941 um), that the table strips get no clusters (five stand there, for the
       hub's row registers), and that a cluster is 229 um2 (217.7 um2).
     - low
     - The specification gives the measured figures.

Release 4.0: the 161.13 MHz speed grade
=======================================

Before the first layout at 6.206 ns, the specification's new budgets and the clock plan were
reviewed against the requirements by timing release 3.1's routed design at the new period: the
SRAM reads and inputs at both corners with the planned lead, each tile budget against the top's
arrival at both corners, the tile's own paths, the claim loop, the scan and reset paths, the core
skew, and the power and IR figures scaled to the faster clock. The tile budgets (worst margin
+0.471 ns at the slow corner, +0.039 ns at the fast one), the claim loop (+0.553 ns flat), the
SRAM inputs (setup +1.030 ns, hold +0.118 ns), the scan and reset paths, the skew (0.396 ns) and
the power arithmetic (about 162.1 mW against 164.45 mW) held. Four faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 36

   * - finding
     - failing case
     - severity
     - fix
   * - case 22
     - The tile's sign-off configuration still required release 3.1's port budgets (``-max`` of at
       least 5.0 ns on the hit fields, 2.4 on the write controls, 2.2 on ``trigger`` and so on),
       while the new constraints give 0.2 ns less on each, so sign-off's ``sdc`` item fails on
       every group.
     - high
     - ``signoff/trig_tile.toml`` takes the release 4.0 budgets with the constraints.
   * - case 23
     - The plan moved an SRAM's own buffer up the tree one level at a time. ``u_feeder3.u_sram_low``
       had no buffer of its own (its pins hung on a tree net, lead +0.169 ns), and the first step
       up from ``u_feeder2.u_sram_low`` (lead -0.087 ns, read slack -0.013 ns) lands on a net
       that already has 8 loads, the kit's fanout limit on clock nets too.
     - medium
     - Every SRAM gets a buffer of its own. A buffer moves to the tree net, with room under the
       limit and within 600 um, whose arrival puts the lead nearest the middle of 0.25 to 0.6 ns,
       and no further than 0.6 ns, which the inputs' setup slack (1.03 ns) pays for.
   * - case 24
     - The plan's lead check failed only below 0 ns, while the read keeps about the lead less
       0.01 ns of slack (four FIFO SRAMs on release 3.1: lead +0.117 to +0.170 ns, read slack
       +0.109 to +0.161 ns). Its OCV figure for the parted clock paths was 0.1 ns, against about
       0.13 ns for 1.2 to 1.3 ns of latency on each side.
     - low
     - The lead must be at least 0.10 ns at the slow corner, and the specification gives the
       measured relation.
   * - case 25
     - The specification gave the fast read time as 1.9 ns (the Liberty's least is 1.848 ns,
       1.76 ns with OCV), the core reset pin's margin as 1.14 ns (that is the recovery check; the
       pin kept 5.155 ns), and the reset lengths and clocks at 6.4 ns.
     - low
     - The specification gives the figures at 6.206 ns.

State at the release
====================

Each finding but cases 16, 21 and 25 has a test in the repository. The bench runs are those of
the top's bench, which sign-off runs at both levels in its bench check. The last whole sign-off of
release 1.0 is run M5 (a95dc68), that of release 1.1 is run M7, that of release 2.0 is run M11,
that of release 3.0 is run M13, that of releases 3.1 and 3.2 is run M15 and that of release 4.0
is run M18, each ``make signoff`` in a clean clone, whose bench check runs every bench run named
below on the release's RTL. Cases 16, 21 and 25 changed only the specification's figures, so they
have no run of their own. Since release 4.0 the ECO level of release 3.2 stands only at its own
commit, so the tests of case 20 run there.

.. list-table::
   :header-rows: 1
   :widths: 10 56 34

   * - finding
     - test
     - state at the release
   * - R1
     - Bench run ``stale_claim``. A partner in the oldest entry, and two partners of which one is
       overwritten, back to back and with a bubble at either of two places, against the model.
     - passes in M5's bench check
   * - R2
     - ``make scan-tile`` and ``make scan-top``, the shift through every chain at both levels right
       after each reset. Bench run ``resets_traffic`` checks the bypass itself.
     - both pass in M5, M7 and M11, and ``resets_traffic`` in their bench checks
   * - R3
     - Bench runs ``resets_apply``, ``resets_table`` and ``resets_counter``. Each reset is asserted
       in every cycle of an apply, a table write and a counter read.
     - pass in M5's bench check
   * - R4
     - Bench run ``resets_traffic``. A core reset alone in mid-traffic, with the first records
       checked against the model with the registered configuration.
     - passes in M5's bench check
   * - R5
     - Bench run ``apply``. Applies during sustained traffic, their completion time and the
       records on both sides of each.
     - passes in M5's bench check
   * - R6
     - Bench run ``workload`` at M = 2, which fails below 1.0 hits per cycle. The claim rule allows
       at most one record in three hits at M = 2, and the run reaches that rate (2,000 records
       for 6,000 hits).
     - passes in M5's bench check at 1.0 hits per cycle
   * - R7
     - ``make flat-routed``, the worst path of each loop crossing and the skew across tiles and
       top at both corners on the routed levels. ``make flat-bad`` must fail on a tile clocked
       0.9 ns late.
     - ``flat-routed`` passes in M5. ``flat-bad`` is a step of ``make ci``, which passed in the
       clean-clone rehearsal C6 at 305e153. ``make flat-placed`` was not run on the final layout.
   * - note 1
     - Bench run ``backpressure``. Every FIFO filled and drained through its pointer wraps.
     - passes in M5's bench check
   * - note 2
     - Bench run ``limits_merge``. Hit times across the wrap of the time counter, against the
       model.
     - passes in M5's bench check
   * - case 1
     - Bench run ``resets_table``. A core reset in each cycle of a table write, with the table
       checked by later hits.
     - passes in M5's bench check
   * - case 2
     - Bench run ``resets_traffic``. A fabric reset alone with page 1 active, then PAGE reads and
       table writes.
     - passes in M5's bench check
   * - case 3
     - Bench run ``resets_traffic``. An access in the first cycle after a fabric reset, with
       ``ahb_hready`` driven apart from ``ahb_hreadyout``. Its phase ``resets_first_access``
       gives each of a PAGE read, a HIT_COUNT read and a PAGE write as the first access after a
       fabric reset alone, and its phase ``resets_copy`` asserts a fabric reset 0 to 28 cycles
       after a core reset's release, during the copy of the configuration.
     - passes in M5's bench check
   * - case 4
     - ``make scan-top`` loads every SRAM word, shifts every chain of the routed top and fails on
       an enable pin high or unknown in a shift cycle or on a changed word.
       ``make scan-top-sram-bad`` takes a copy of the RTL without the gating
       (``tests/cases/sram_gating_removed.patch``) to a stitched top and passes only while the
       shift fails there on the SRAMs alone. Bench run ``resets_traffic`` raises ``scan_en``
       during traffic and a table write and then probes the word, which fails on that copy
       (``make sim-sram-bad``).
     - pass in M7 (release 1.1, then as an ECO) and in M11 (release 2.0, in the RTL). Since
       release 2.0 no equivalence proof runs with ``scan_en`` free, so the gating is checked by
       the two simulations alone.
   * - case 5
     - ``make handoff-sta`` compares every hand-off figure with sign-off's within 10 ps, at both
       levels, in both modes and at both corners, and its bad case fails on a broken SDC.
       ``make flat-routed`` (in release 1.2 also ``make flat-routed-eco`` for the ECO's top) times
       the crossings and the skew on the new parasitics.
     - pass in M8 (release 1.2), every hand-off figure within 2.5 ps, the skew 0.511 ns
       (``runs/extraction_views.rst``), and in M11 (release 2.0)
   * - case 6
     - ``make check-final-trig_tile`` holds the routed tile to its target within 3 points, and
       ``make check-bad-outline`` still fails on a die one site wider.
     - pass in M11 at 56.3% against 56%. Release 3.0 derives the outline again and holds the
       tile to 66%, which passes in M13 at 66.7%.
   * - case 7
     - Sign-off's power check with the project's goals on ``power_mw``: the tile at most 25.29 mW
       and the block at most 159.47 mW on the workload window (``runs/power_2_0.rst``).
     - pass in T9 and T11 (20.99 and 153.19 mW) and in M11
   * - case 8
     - The layer settings give resistance and capacitance together (``flow/load.tcl``). No check
       runs the flow under OpenROAD itself, so this rests on reading the settings.
     - not tested by a run
   * - case 9
     - The control unit's bench asserts a fabric reset in each cycle of an apply and checks the
       whole new set and one window clear once the drain has begun, the old set before it, and
       never a mix. ``make unit-apply-bad`` runs it on a copy whose drain gives up on a dropped
       command (``tests/cases/apply_drop_aborts.patch``) and passes only when the bench fails.
     - pass in M11 and in CI
   * - case 10
     - ``make flat-routed`` times every broadcast crossing flat on sign-off's extraction, and the
       top's sign-off times it against the tile's views. Neither holds the tile's 1.6 ns budget.
     - open in release 3.0: in M13 ``u_hub.broadcast_row[83]`` reached the pin of ``u_tile2``
       4.51 ns after its launching clock. Fixed in release 3.1 by the tile budgets of case 14,
       which ``make flat-routed`` checks at every tile pin; in M15 every input keeps its budget.
   * - case 11
     - The top's global route in every layout run (``5_route.log``).
     - open. In M13 37 tracks over capacity on 30 gcell edges at the first route, 44 after the
       repairs, at the table strips' east mouth; in M15 6 on 6 edges, 10 on 10 after the
       repairs, in the spine. Listed as ``top_global_overflow``.
   * - case 12
     - The floorplan's own error on a macro outside the core, which fired on the old snapping in
       F8.
     - fixed in 5252d23 and passes in M12 and M13
   * - case 13
     - The specification's figures against the floorplan check's report on the routed top
       (``make check-final-trig_top``).
     - mended in the specification. On the release layouts (runs C14 and C15) the check reports the
       keep-out at (1,595.0, 7.6) to (1,795.0, 207.6) um in a 280.3 um spine and 848,824 um2
       placeable.
   * - case 14
     - ``make flat-routed`` times every tile pin against the tile's budgets at both corners and in
       both modes; ``make flat-budget-bad`` must fail on release 3.0's budgets.
     - pass in M15: the latest input 0.671 ns inside its budget, the earliest 0.039 ns after the
       clock, ``scan_en`` in shift 3.434 ns inside
   * - case 15
     - ``make check-final-trig_tile``, item ``spare_capacity``: each claim register has at least 18
       ANDs within 190 um.
     - pass in M15 with 24. No trial ECO in the tile was made.
   * - case 16
     - The specification's figures, from the slow Liberty and the routed tile's slack.
     - mended in the specification; not tested by a run
   * - case 17
     - ``make flat-routed``, the shift sessions.
     - pass in M15, ``scan_en`` 23.57 ns against 27 ns
   * - case 18
     - ``make check-final-LEVEL``, item ``spare_flop_reach``.
     - pass in M15: 162 um in the tile and 246 um at the top, against 190 and 300
   * - case 19
     - ``make check-final-LEVEL``, item ``spare_reach``, and ``make check-bad-spares``.
     - pass in M15: 159 um and 258 um
   * - case 20
     - ``make eco-release-base`` and ``make eco-release-base-bad``.
     - pass in M15 and in CI
   * - case 21
     - The specification's figures against the floorplan check and the placement log.
     - mended in the specification
   * - case 22
     - Sign-off's ``sdc`` check of the tile, which holds the constraints to the configuration's
       port budgets.
     - pass in T27, M17 and M18
   * - case 23
     - The clock-tree stage's log names each SRAM's own buffer and its lead at the estimate, and
       ``make flat-routed`` measures every lead on the routed top; sign-off's ``electrical`` check
       holds the fanout of every clock net to 8.
     - pass in M18: 12 SRAMs with a buffer of their own, and +0.219 to +0.577 ns routed at the
       slow corner (+0.233 to +0.636 ns in M17)
   * - case 24
     - ``make flat-routed`` fails a lead under 0.10 ns at the slow corner, and ``make
       sram-lead-bad`` must fail. No bad input lands between 0 and 0.10 ns in every layout, so
       the threshold itself is read from the script.
     - pass in M18 and in CI; on F19's build a buffer four times slower gave +0.076 ns, which
       failed
   * - case 25
     - The specification's figures.
     - mended in the specification; not tested by a run
