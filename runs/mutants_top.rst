Mutant survivors at the top (release 1.2)
=========================================

Sign-off draws 30 mutants of the top's RTL and 20 of its control logic. In run M7 the top kept
three survivors, and the ECO's configuration a fourth. Commit 3c1576d added three bench phases
aimed at them. None of the four is caught, and we believe no legal stimulus at the ports can
catch them. The reasoning is below, and each survivor stays listed as a miss.

Runs
----

U1 is ``signoff run signoff/trig_top.toml --only lock,design,bench,mutants`` with the new bench,
U2 the same on ``trig_top_eco`` after ``make eco-sources``, and U3 ``--only coverage`` on
``trig_top``.

.. list-table::
   :header-rows: 1

   * - configuration
     - all mutants
     - control mutants
     - survivors
   * - ``trig_top``, M7
     - 28 of 30
     - 19 of 20
     - 6, 16, 108
   * - ``trig_top``, U1
     - 27 of 30
     - 19 of 20
     - 6, 16, 27, 108
   * - ``trig_top_eco``, M7
     - 28 of 30
     - 19 of 20
     - 7, 27, 108
   * - ``trig_top_eco``, U2
     - 28 of 30
     - 19 of 20
     - 7, 27, 108

Mutant 27 (``u_tile0.e3_write`` without its reset) counted as caught in M7's ``trig_top`` run
only because the run ``resets_apply`` ran out of time there. Rebuilt by hand, the same mutant
passes that run in the usual time, so the catch was not real. In M8 the same happened to
mutant 6 instead. U3 gave 100% of lines and 99.6% of branches, as before.

New bench phases
----------------

* ``registers``: two AHB-Lite transfers overlap, so the second address phase stays on the bus
  through every wait state and both ERROR cycles of the first. Seven pairs (a counter read, a
  PAGE write, halfword and byte accesses, each followed by a register read or write) must each
  act on their own address. This is aimed at mutant 108.
* ``resets_counter``: a fabric reset in each of the four fabric cycles after the address phase of
  an APPLY, a TABLE_DATA write, a PAGE write and a HIT_COUNT read, the cycle that hands the
  command to the crossing among them. The traffic after the reset must follow the configuration
  applied before it, so a command that the reset itself sent to the core would show in the
  records. This is aimed at mutant 6.
* ``resets_traffic``: a core reset in each of six consecutive cycles of a causal burst on stream 3
  at M = 2, so that the reset falls with a window write in E1, E2 and E3 of every tile. Each
  reset is followed by a burst of 150 hits that reuses claimed entries, checked against the model.
  Its first hits go into FIFO word 0 and are read at the FIFO's shortest spacing. This is aimed
  at mutants 27 and 16.

Each phase was seen to fail on a nearby fault in a scratch copy of the RTL: a slave that takes the
held address in its own wait state, a crossing request that the fabric reset does not clear, and
a reused entry whose claim is cleared at E2 instead of E3.

Why the four survive
--------------------

* 6, ``u_regs.launch_access`` never reset: it only starts the crossing's request. The same reset
  clears the request flag at once, and at the first fabric edge in reset the flop reloads 0,
  because the access state is already idle. Only a fabric reset that spans no clock edge could
  show it, and the interface specification gives the reset's minimum length in clock cycles.
* 16, the write port of ``u_feeder3.u_sram_low`` clocked on the falling edge: the enable, address
  and data change only on rising edges, so the word is written half a cycle early with the same
  values. A read sees the difference only if it reads the word in the cycle in which it is
  written, which the FIFO never does. The timing checks cover that pin.
* 27, ``u_tile0.e3_write`` never reset: it feeds only the reuse of an entry's claim, whose flags
  are held by the same reset, and the cycle in which it differs lies inside that reset.
* 108, ``u_regs.data_address`` loaded on a transfer in any state: every state but idle holds
  ``ahb_hreadyout`` low, and in the second ERROR cycle the slave is idle already. AHB-Lite keeps
  ``ahb_hready`` low while ``ahb_hreadyout`` is low, so no legal bus shows it.

Release 2.0
-----------

Release 2.0's top draws its own mutants from its RTL, so the numbers moved. Run T10 caught 28 of
30 and 19 of 20 control mutants, with three survivors, which are three of the four above under
new numbers: 6 (``u_regs.launch_access`` never reset), 26 (``u_tile0.e3_write`` never reset) and
107 (``u_regs.data_address`` loaded in any state). The falling-edge SRAM clock was not drawn.
The reasons above still hold, since neither the register file nor the tile's write position
changed.

Not done
--------

No formal proof that the four mutants are equivalent at the ports under the interface's rules was
run.
