Sign-off T1 and T2: the first whole runs
========================================

T1 ran every check on the routed tile (commit ``2aa6a50``) and T2 on the routed top
(commit ``9081946``), one after the other, each as one whole ``signoff run``. The report
lines are in ``signoff_trig_tile_T1.txt`` and ``signoff_trig_top_T2.txt``.

T1, trig_tile: 25 passed, ``structure`` and ``record`` failed, ``mutants`` open.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for trig_tile: run once with --record, and commit it
   OPEN  mutants      1 of 2 items passed
         fail all: 70 % (at least 85), 21 of 30 caught

The tile declares ``test_mode`` so that its scan interface matches the top's, but has no
reset synchronizer to bypass. It is now allowed with that reason. The mutant survivors
were cases that the bench did not reach: time pairs across a multiple of 2^21 ns (the split
adder's upper-part detectors), hits after an apply that would pair with the stale
occupants, and applies of a single field. The bench gained directed cases for each, and the
default draw now catches 27 of 30 with the bench of ``0bbadcb`` (27, 30 and 28 of 30 on
three draws, each an ``--only mutants`` run). Three survivors are lost resets of
flops whose inputs are themselves reset, and a row-select index bit that Verilator folds
back into range; no bench can show them.

T2, trig_top: 26 passed; ``structure``, ``drc``, ``lvs`` and ``levels`` failed.

.. code-block:: text

   FAIL  structure  fail unread_input: 10 unread inputs ... ahb_haddr[0], ahb_haddr[1], ahb_hburst[0] and more
   FAIL  lvs        fail gds/cells: 6 cells differ between the GDS and the database: u_tile0 (trig_tile)
                    is not at (1330.08, 1289.82) in the GDS ... only the GDS has a trig_tile at (1330.08, 450.66)
   FAIL  drc        the same cell difference; the deck then ended on its time-out (exit -9) at rule M1.f
   FAIL  levels     fail trig_tile: whole-trig_tile-1/report.json says FAIL

The AHB slave ignores the byte-address bits, the burst type, the protection control and
``htrans[0]``, as an AHB-Lite slave of 32-bit registers may, and these inputs are now
allowed with that reason. The GDS merge placed the mirrored and rotated tiles about their
origin: a block enters the DEF reader as an empty cell from its LEF, so u_tile0 (MX),
u_tile1 (R180) and u_tile3 (MY) each landed one outline away from the database's place. The
merge now moves each block instance so that its outline's lower-left corner is the DEF's
point (commit ``b0c2424``). The top's decks also get three times the default time-outs.
``levels`` follows from T1.

=====================================  ================  ================
Figure                                 T1 trig_tile      T2 trig_top
=====================================  ================  ================
setup slack, worst mode and corner     +0.352 ns         +0.173 ns
hold slack, worst mode and corner      +0.102 ns         +0.042 ns
power, workload                        22.5 mW           140.0 mW
static IR drop                         0.089%            0.181%
utilization (sign-off's, with macros)  68.8%             86.7%
router violations, antennas            0, 0              0, 0
mutants caught, all / control          70% / 100%        87% / 85%
lines / branches covered               100% / 100%       98.3% / 97.3%
=====================================  ================  ================

Both IR drops are far inside their shares (1% in the tile, 2% at the top), but each level
is fed over its own supply pins as ideal sources, so the sum is not the chip's drop.

T3 repeated the tile's whole run at ``5461b23`` with ``--record`` and gave SIGNOFF PASS: 27
checks passed, the mutant check caught 27 of 30 (90%) and 20 of 20 control mutants, and
lines and branches were covered in full. D2 repeated the top's decks on the mended GDS
(``--only drc,lvs``): DRC (main rules) and LVS passed.

T4 then repeated the top's whole run at ``5461b23`` with ``--record`` and gave SIGNOFF PASS:
30 checks passed, with 90% of the drawn mutants and 95% of the control mutants caught,
setup +0.173 ns and hold +0.042 ns. The design is still not signed off, because the
project's flat timing measures 0.645 ns of core skew at the slow corner against 0.6 ns.
