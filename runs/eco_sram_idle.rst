ECO E1: SRAMs idle in scan shift
=================================

Cause
-----

In release 1.0 every SRAM enable comes from flip-flops that sit in the scan chains. While
``scan_en`` is high those flip-flops shift, so the twelve SRAMs read and write at whatever address
the chains hold. The extended scan shift check shows it on release 1.0's routed top
(``make scan-top-sram-fault``), with every chain still returning its pattern::

    scan: SRAM u_table.g_macro[0] pin A_REN is 1 in cycle 0 of the core reset phase (in reset)
    scan: SRAM u_feeder1.u_sram_low pin A_MEN is 1 in cycle 97 of the fabric reset phase (shift cycle 88)
    scan: after the core reset, 24 of 24 chains returned their 838-bit pattern
    scan: after the core reset, SRAM enables were low in 0 of 1677 cycles with scan_en high, 1773 of 2304 words changed
    scan: after the fabric reset, SRAM enables were low in 0 of 1653 cycles with scan_en high, 1844 of 2304 words changed
    SCAN FAIL: 6 failed checks

Change
------

``eco/sram_idle_in_shift.patch`` ANDs each enable and write enable with ``~scan_en`` in the two SRAM
wrappers and brings ``scan_en`` to the feeders. Capture cycles keep ``scan_en`` low and stay
functional (specification, section SRAMs in scan test).

We derived the ECO's targets from the patch before routing it. ``flow/eco_cones.py`` compares
each SRAM input pin's fan-in cone in release 1.0's synthesized netlist with the patched one:
44 pins gained ``scan_en`` and nothing else changed. In release 1.0's routed database those pins
hang on 20 nets, so the ECO adds 20 cells (one ``sg13g2_nor2b_1`` per net) and moves or removes
none. The nets with changed pins are the 20 new ones, the 20 driving nets and at most 20 nets of
the ``scan_en`` tree, and the router may push one neighbouring wire for each. So the goals are 20
cells added, 0 moved, removed or resized, and at most 120 nets rerouted. Synthesis folded the gating
of the table enables into the existing enable logic (an ``a21oi``), so the ECO does not copy the
synthesized cells. It inserts the gate that the patch describes on each pin's net, and
equivalence proves the result against the patched netlist and RTL.

``flow/functional_eco.tcl`` runs on release 1.0's ``6_final.odb``. Each gate takes ``scan_en`` from
the nearest net of the existing ``scan_en`` tree that is below the fanout limit (4 to 121 um
away) and is placed at the mean of its pins. Fill is taken out, every start cell is locked, and
detailed placement moves only the new gates (largest move 36.7 um). Fill goes back, the 52 nets
whose pins changed lose their wires, global routing runs incrementally and detailed routing
finishes. The whole stage takes 8 s.

Congestion
----------

Release 1.0's global route left 250 gcells over capacity at the table strips' mouths
(``top_global_overflow``). Before routing the stage counts those that the changed nets' guides
cross::

    eco: release 1.0's global route left 250 gcells over capacity; the changed nets crossed 15 of them
    eco: after global routing, the changed nets cross 14 of release 1.0's gcells over capacity; overflow markers stored: 250, 250 before

The new gates stand in the middle of the strips, beside the SRAM pins, so the new nets stay inside
the strips. The table strips' write and read enables already ran through the mouths and still do.
The incremental global route stored no marker of its own, and detailed routing ended with no
violation after its second pass (10 in the first).

Results
-------

Release 1.0 is run M6. The ECO's figures are from its flow stages and from run E1, the whole
sign-off of ``trig_top_eco`` in the working build (SIGNOFF FAIL only on lvs and levels, because
that build had no tile sign-off yet; after the tile's own run, E2 passed power, lvs and levels).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO
   * - cells added, moved, removed, resized (sign-off ``frozen``)
     - n/a
     - 20, 0, 0, 0
   * - nets rerouted (sign-off ``frozen``)
     - n/a
     - 61 (52 with changed pins, 9 neighbours)
   * - ports, pins, pin order, outline, placement, clock tree
     - n/a
     - unchanged
   * - flow routed setup, slow (ns)
     - +0.277
     - +0.277
   * - flow routed hold, fast (ns)
     - +0.093
     - +0.092
   * - sign-off setup, func, slow (ns)
     - +0.273
     - +0.273
   * - sign-off hold, func, fast (ns)
     - +0.089
     - +0.089
   * - sign-off setup, shift, slow (ns)
     - +2.139
     - +1.775
   * - worst setup / hold slack at an SRAM enable pin (ns)
     - +1.388 / +0.141
     - +1.247 / +0.186
   * - global-route overflow (gcells over capacity)
     - 250
     - 250, no new marker
   * - router DRC markers, antenna violations
     - 0, 0
     - 0, 0
   * - static IR drop at the top, VDD / VSS
     - 0.203 % / 0.214 %
     - 0.203 % / 0.214 %
   * - power with the tiles (mW)
     - 141.4
     - 141.4

Setup and hold at the top moved by less than 1 ps. The shift mode's worst setup is now from
``scan_en`` through its tree and a new gate to an SRAM write enable, 1.775 ns inside the half
period that the port budget leaves. The router also moved nine neighbouring wires, one of them
the SRAM clock leaf ``clkbuf_leaf_187_core_clk_sram_5_out``. Sign-off's ``clock_tree`` item
compares cells, places and sinks, which are unchanged. The wire's own delay was not compared.

Checks on the ECO
-----------------

* ``make scan-eco``: SRAM enables low in 1,677 of 1,677 shift cycles, 0 of 2,304 words changed,
  24 of 24 chains, after each reset.
* ``make equiv-eco``: the routed netlist equals the patched RTL register by register, with the
  scan flops' enables tied low and ``scan_en`` free (4,946 flops). ``make equiv-eco-bad`` gives
  one gate a constant 0 for ``scan_en``, and the proof ends with a difference.
* ``make equiv-eco-func``: with ``scan_en`` held low, the routed netlist equals release 1.0's
  RTL. ``make equiv-eco-func-bad`` puts ``test_mode`` on every gate, and the proof ends with a
  difference.
* The bench phase in ``resets_traffic`` (``eco/bench_shift_idle.patch``) passes on the patched
  RTL and fails on release 1.0's (``make sim-eco-bad``). It sees the rule through the ports, since
  sign-off's design check forbids a bench to reach inside the design: it probes a table word whose
  write was in flight when ``scan_en`` rose. A mutant that removes all of a table SRAM's gating is
  caught. One that removes only the write gate, or the FIFO gating, is not seen by the bench,
  because the enable gate still blocks the write and the reset that ends the test clears the
  FIFOs. The gate-level ``scan-eco`` check covers each pin.

Not run or open
---------------

* The hand-off timing check (``make handoff-sta``) differs from sign-off by 139 ps on the new
  shift path, from the router's extraction of the hand-off parasitics; the row
  ``handoff_sta_trig_top_eco_shift_setup`` in ``signoff/pending`` gives the figure.
* ``top_global_overflow`` stays open. The ECO neither added to it nor removed any.
