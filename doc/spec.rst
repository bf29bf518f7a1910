=====================================
markaryd-trig: causal cluster trigger
=====================================

The design
==========

markaryd-trig is the causal cluster trigger of the shore-station trigger ASIC of a deep-sea
neutrino telescope. The array has about 2,000 optical modules, and the shore station carries four
of these chips, each serving a sector of up to 32 strings of 32 floors. The block is built in IHP
SG13G2 for 156.25 MHz, the receive word clock of the 10GBASE-R links that bring the hits, and
closes its timing at 161.13 MHz (6.206 ns), so that a derivative chip can also clock it from its
receivers' 64-bit word clock (section Speed grade 161.13 MHz).

Each hit is a local coincidence on one optical module, with a 48-bit time in ns, the string, the
floor and a local multiplicity. Four hit streams arrive on the west edge. The block merges them into
one stream in time order, one hit per core cycle, and tests every hit against the 72 hits issued
before it. A pair of hits is causal when light could have travelled from one to the other. A hit
triggers when its causal partners that no earlier trigger has claimed reach a programmed majority
M. The hit and those partners are then claimed, and the claim applies to the very next hit. Every
trigger leaves the east edge as a 64-bit record for the event builder. Software programs the block
and loads its distance table through a 32-bit AHB-Lite port on the north edge.

The block is one top level (``trig_top``) and one window tile (``trig_tile``) that is hardened once
and placed four times. The data flow is::

   hit0..3 --> feeders (FIFO) --> merge --> distance table --> hub broadcast
                                                                   |
                         +-----------+-----------+-----------+-----+
                         |           |           |           |
                      u_tile0     u_tile1     u_tile2     u_tile3   (18 entries each)
                         |           |           |           |
                         +-----------+--- counts a, b -------+
                                                 |
                                   hub decision (sum, compare with M)
                                      |                    |
                              trigger back to tiles   record queue --> east slice --> trig_*

The port list, the hit and record formats and the register map are in the interface
specification.

Normal operation
================

After both resets, software loads the distance table into the idle page, writes the
configuration (M, V, G, L, stream enables and the merge wait limit), writes APPLY and switches the
active page. From then on the receivers push hits whenever ``hit*_ready`` is high, the merge issues
one hit per cycle while all enabled streams have hits, and records leave whenever the event
builder takes them. With all enabled streams backlogged and ``trig_ready`` high, the block takes
one hit per core cycle in total, and the window pipeline does not stall.

A new table is loaded into the idle page while the other page runs, and one PAGE write then swaps
them between two hits. A configuration change is written into the registers and takes effect at
the next APPLY, which empties the window and costs about 18 core cycles of issue.

Function
========

Feeders
-------

Each of the four streams has a feeder at the top level. The hit is registered at the west pins and
written into a FIFO built from two two-port 256x32 SRAMs, one for bits 31:0 and one for bits 63:32.
A read-ahead of three head registers lets the merge take one hit from the same stream in every
cycle. The FIFO stores the whole hit, and the head registers keep its time, string and floor; the
local multiplicity is not used by the trigger. The FIFO reserves an SRAM word for the hit in its input register and for one more that may
be accepted at the coming edge, so ``hit*_ready`` falls before the FIFO can overflow. As a side
effect, a write never lands on the word that is being read, which the SRAM requires because it has
no conflict handling. A stream buffers at least 256 hits.

A hit accepted on a stream at rising edge c (valid and ready both high there) reaches the stream's
head three edges later and can be issued at edge c + 4 at the earliest. We call this delay
``FEED_LATENCY`` (4 cycles, in the package).

Merge and its eligibility rule
------------------------------

The merge loads one hit per cycle into its output register (cycle 0 of the pipeline). The bench's
model predicts the issue order from the following rules, so they are exact.

* A hit accepted at edge c is eligible for the merge decision made in the cycle that ends at edge
  c + 4, and in every later cycle until it is issued. A stream has an eligible hit in a cycle when
  its oldest hit not yet issued is eligible. Hits of one stream are issued in arrival order.
* Each enabled stream has a starve count, the number of consecutive cycles up to and including the
  current one in which it had no eligible hit. It is zero in a cycle in which the stream has one,
  and it saturates at 255. A core reset clears the starve counts, and the first cycle after the
  domain leaves reset is not counted.
* The merge issues at the edge that ends a cycle when nothing holds it, at least one enabled stream
  has an eligible hit, and every enabled stream either has an eligible hit or has a starve count
  of at least the wait limit. The merge is held by a lack of record-queue credits, by a waiting
  table write and by an apply.
* It issues the earliest eligible head, comparing two times by the sign of their 48-bit modular
  difference, with ties going to the lower stream number. The counter wraps every 78 hours, and
  this comparison needs no special case for it.
* A disabled stream is never issued and never holds the merge. Its FIFO fills, and its ready then
  stays low until a later apply enables it again.

With the default wait limit of 64, a stream that runs dry holds the merge for 64 cycles and is then
passed over until it has an eligible hit again. The hits that it delivers later may be older than
hits already issued, and the window handles such late hits with the magnitude of the time
difference. Wait limits of 0 and 1 both pass an empty stream over at once. The PASS_COUNT register
counts the issues made while at least one enabled stream had no eligible hit.

Distance table and pages
------------------------

The distance table holds, for each string s, a row of 32 bytes. Byte j of row s is H(s, j), the
horizontal light travel time from string s to string j in units of 8 ns. The table has two pages of
32 rows. It is built from four single-port 64x64 SRAMs that are read together with the address
``{page, string}``, and SRAM k holds bytes 8k to 8k+7 of each row. The issued hit reads the row of
its own string on the active page, so H is taken from the arriving hit's row at the byte of the
stored hit's string. The table need not be symmetric.

A table write from the register port carries 32 bits (four bytes) and uses the single port for one
cycle. The table keeps those 32 bits once, with the half of the 64-bit SRAM word that they fill,
and the SRAM's bit mask enables that half. The merge issues nothing in the cycle whose lookup that write replaces. Hits issued before
that slot read the old bytes, and hits issued after it read the new ones. A page swap sets the
active page at one edge, between the lookups of two issued hits, so every hit is decided on one
page. The interface specification gives the outcomes that software and the bench can observe.

The window and its compare
--------------------------

The window holds the last 72 issued hits, in four tiles of 18 entries (``TILE_ENTRIES``, set in the
package, range 8 to 18). The hub's write pointer steps through the 72 positions round robin, with
the tile index changing fastest, so consecutive hits land in different tiles. An entry stores the
hit's time, its string and ``floor*V`` (15 bits), which the hub computes once per hit, together with
an occupied flag and a claimed flag. The local multiplicity is carried in the hit but not used.

Every entry tests its stored hit e against each arriving hit n. With d = t_n - t_e, the pair counts
when the entry is occupied and

* \|d\| <= T, with T = 8 H(s_n, s_e) + \|f_n V - f_e V\| + G (the pair is causal), and
* \|d\| <= L (the stored hit is inside the window length).

V is 10 bits, G is 16 bits and L is 20 bits, all in ns. T is at most 2,040 + 31,713 + 65,535 =
99,288 ns, so it fits in 17 bits. An entry is never removed because of its age. It stops counting
once \|d\| exceeds L and is overwritten when its turn comes round.

The time difference uses the split of an adder into a least and a most significant part from
"A Robust Power Downgrading Technique using Sparse Modulo 2^n+1 Adder" (Surabhi and Jagadeeswari,
sections II.B and II.D). We take only its detection logic, not its latches. A 21-bit subtractor
forms the least significant part of d, and a detector checks that the upper 27 bits of the 48-bit
modular difference are pure sign extension of bit 20, without a carry chain through them. Because
L is below 2^20, a pair whose upper bits are not a sign extension is neither causal nor inside the
window, so the detector result simply gates the pair. The model may use a plain 48-bit difference
read as a signed number, and the results are the same. Each entry then takes its H from the
256-bit row with its own string as the select (a 32:1 multiplexer per bit), which is most of the
tile's logic.

A new hit overwrites the oldest entry as it enters E1. At that same edge the arriving hit's compare
captures the old occupant, so hit n is compared with exactly the hits n-72 to n-1, whatever their
spacing in cycles.

The whole pair test up to the last compare happens in the cycle before E1, so E1 registers only
T (17 bits), the low 17 bits of \|d\| as a ones' complement magnitude with its sign, and one flag,
and E2 and E3 hold one bit each. That is 38 flip-flops an entry in place of 87, which matters for
power because these registers load in every cycle. G and L are read in that same cycle. They
change only at an apply, which drains the pipeline before it loads them, so every hit is compared
under one configuration.

The decision rule
-----------------

The reference model computes the decision on the issue order alone. Hits are numbered n = 0, 1,
2 ... in issue order since the last window clear (a core reset or an apply). The window of hit n is
the hits max(0, n-72) to n-1.

* A partner of n is a hit e in its window for which the pair counts as defined above.
* The count of n is the number of its partners that are not claimed.
* Hit n triggers when its count is at least M (2 to 16).
* On a trigger, hit n and every partner that it counted become claimed. A claim lasts while the
  hit is in the window, and hit n+1 already sees it.
* A trigger makes a record ``{t_n, s_n, f_n, min(63, 1 + count)}``. Records leave in issue order.
* A cycle without a hit (a bubble) changes nothing.

The claim loop
--------------

The decision of one hit must reach the next hit's count in the following cycle, across the tiles
and the hub. We keep the loop inside single-cycle register-to-register paths by computing both
outcomes of the previous decision. For back-to-back hits, the work in one cycle is as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - stage
     - hit
     - work in the cycle
   * - E3 to P
     - n
     - Each tile counts two sums over its entries, a and b, and registers them in P.
   * - P to D
     - n-1
     - The hub adds the four tiles' counts, takes sum(b) if hit n-2 triggered and sum(a)
       otherwise, and compares the result with M into the trigger register D.
   * - D
     - n-2
     - The trigger register drives every tile. If it is set, the claim set of n-2 is removed from
       a and b at once and is written into the claimed flags at the end of the cycle.

For the hit in E3, a counts its partners (causal pairs with an occupied entry) whose claimed flag is
clear and which are not in the claim set of the triggering hit in D. b counts the same entries less
the claim set of the hit in P, the one being decided now. One cycle later the hub knows whether that
hit triggered and picks b if it did and a if it did not. The picked sum is the count of the decision
rule, and it is also the number of newly claimed partners in the record. A bubble in P or D has no
trigger and an empty claim set, so gaps in the hit stream need no special case.

The claim set of a hit is its own window position together with its causal vector. Being a
compare result, it goes stale when an entry changes occupant. Two rules keep it correct:

* The claimed flag of a reused entry is cleared only when its new occupant reaches P. Hits behind
  the new occupant compared themselves with the old occupant, so they still need its flag until
  then. The clear wins over a claim on the same edge.
* Before a claim set is applied to the flags or used in a or b, it is masked with the write
  position of every hit that has reached P since the set was computed.

Without the mask, a trigger whose partners include the oldest entry would mark the next hit, which
has just overwritten that entry, as claimed, and the hit after it would lose its trigger. The
design review records this case (R1).

The cross-hierarchy paths of the loop are then two, each one cycle long: from the tile count
registers to the hub's adders, compares and select into the trigger register, and from the trigger
register to every entry's claimed mask and the 16-input popcounts into the count registers. No
multicycle or false path is used on the loop.

Example: M = 2
--------------

Take seven back-to-back hits h0 to h6, all causal with each other and inside the window length, in
an empty window with M = 2. The claim set of a hit includes its own entry, and H is irrelevant here.

.. list-table::
   :header-rows: 1
   :widths: 8 24 8 8 14 10 10 18

   * - hit
     - unclaimed partners (model)
     - a
     - b
     - previous hit triggered
     - count used
     - trigger
     - record multiplicity
   * - h0
     - none
     - 0
     - 0
     - no
     - 0
     - no
     -
   * - h1
     - h0
     - 1
     - 0
     - no
     - 1
     - no
     -
   * - h2
     - h0, h1
     - 2
     - 0
     - no
     - 2
     - yes
     - 3
   * - h3
     - none (h0 to h2 claimed by h2)
     - 3
     - 0
     - yes
     - 0
     - no
     -
   * - h4
     - h3
     - 1
     - 0
     - no
     - 1
     - no
     -
   * - h5
     - h3, h4
     - 2
     - 0
     - no
     - 2
     - yes
     - 3
   * - h6
     - none
     - 3
     - 0
     - yes
     - 0
     - no
     -

For h3, the tiles do not yet know that h2 triggered, so a still counts h0, h1 and h2. b leaves out
h2's claim set, and the hub takes b because h2 triggered. For h4, h2's trigger sits in D while h4's
counts are formed, so a already leaves out h0 to h2. By the time h5 is counted, h2's claims are in
the flags.

Records
-------

Each trigger makes one record, formed in D together with the decision. Records are written into a
24-entry record queue and leave through a two-entry register slice at the east pins, so
``trig_ready`` only reaches flip-flops next to its pin. The queue uses credits, so the merge stops
issuing while the free slots do not cover the hits in flight, and the window pipeline never stalls.
Records leave in issue order and are never dropped, except by a core reset.

Pipeline
========

Stages are counted from the merge output register (cycle 0). A hit issued at edge x is in stage k
during the cycle that follows edge x + k.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 60

   * - cycle
     - stage
     - level
     - work
   * - 0
     - merge output
     - top
     - Earliest head registered. Its string and the active page form the table address.
   * - 1
     - table read
     - top
     - The four table SRAMs read the row (5.2 to 5.4 ns at the slow corner).
   * - 2
     - row register
     - top
     - Row captured in flip-flops at the SRAM pins. The hub computes ``floor*V``.
   * - 3
     - hub broadcast
     - top
     - Hit, ``floor*V``, row and write position in registers near the tile pins.
   * - 4
     - tile input
     - tile
     - Broadcast captured in each tile. Every entry selects its H and computes, against its
       occupant, the time difference, the detector, the compare with L and the threshold T.
   * - 5
     - E1
     - tile
     - The new hit is in its entry. T, the low bits of \|d\| and one flag (occupied, detector
       and window passed) are registered against the old occupants.
   * - 6
     - E2
     - tile
     - \|d\| compared with T, one bit an entry.
   * - 7
     - E3
     - tile
     - Pair results, E2's bit a cycle later. The counts a and b are formed with the claim masks.
   * - 8
     - P
     - tile
     - Tile counts in registers at the tile pins.
   * - 9
     - D
     - top
     - Trigger register, record formed.
   * - 10
     - record queue
     - top
     - Record written into the queue.
   * - 11
     - spine slice
     - top
     - Record in a two-entry register slice beside the queue, ahead of the run across the east
       tiles.
   * - 12
     - east slice
     - top
     - Record on ``trig_data`` with ``trig_valid`` high.

A record therefore reaches the east pins 12 cycles after its hit was issued when the queue is empty
and ``trig_ready`` is high. The block implementation specification allows 16, which leaves four
spare stages for wire registers that placement may ask for. Such stages may go on the way to the
tiles or after D, but never inside the claim loop, between P and D or between D and the tiles.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 8 36 36

   * - memory
     - count
     - cell
     - size (LEF)
   * - feeder FIFO
     - 8
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97 um, 0.0963 mm2
   * - distance table
     - 4
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36 um, 0.0505 mm2

The twelve macros take 0.972 mm2, more than the 0.76 mm2 estimated in the block implementation
specification. All their signal pins are on the bottom edge, and their supply pins (VDD, VDDARRAY,
VSS) are on Metal4. Their clock-to-output at the slow corner is 5.2 to 5.4 ns, so read data goes
straight into flip-flops placed at the macro pins with no logic in front of them. The BIST pins are
tied off, and ``A_DLY`` and ``B_DLY`` are tied to 1. Each macro sits behind a wrapper
(``trig_sram_2p``, ``trig_sram_1p``), as do the clock gates and the synchronizers.

Clocks and crossings
====================

``core_clk`` (closed at 6.206 ns, 161.13 MHz, for the 156.25 MHz of the hit links) clocks the feeders, the merge, the table, the hub, the tiles and
the record queue. ``fabric_clk`` (50 MHz, 20 ns, asynchronous to the core) clocks only the AHB-Lite
slave and its registers. In the scan shift mode both run at 25 MHz. The setup uncertainty is 190 ps
and the hold uncertainty 50 ps. Setup is met at the slow corner (1.08 V, 125 C) and hold also at
the fast corner.

The configuration lives in the fabric domain, and the core works from shadow copies. Two four-phase
handshakes cross between the domains, and each carries its data in holding registers that are
loaded at the request and have no reset.

* The command handshake goes from the fabric to the core. It carries an apply (with the whole
  configuration), a table write, a page swap, a page query and the counter reads. One command is in
  flight at a time, because the AHB access that starts it stalls its data phase until the answer.
* The copy handshake goes from the core to the fabric. The core uses it after each core reset to
  fetch the whole configuration and the active page.
* Two levels are synchronized as well: ``core_ready`` (the core is out of reset and its copy
  has landed) into the fabric, and ``fabric_ready`` (the fabric is out of reset) into the core.

A reset of the sending side only drops the request, and never changes data that the other side is
capturing. Each serving side takes any request that it sees after its own reset. With resets of
at least their minimum lengths (section Minimum reset lengths), the requester has dropped a request
left over from before a reset before the serving side leaves reset, so such a request is never
served. A requester that learns that the other side was reset drops its request, and an AHB access
waiting on it ends with ERROR.

The crossing paths are constrained with ``set_max_delay -ignore_clock_latency`` of one core period
(6.206 ns) and ``set_false_path -hold``. The reason is that the holding registers are stable from
before the request rises until after the acknowledge, and the receiver samples them only after two
synchronizer stages, so only the skew between their bits matters.

Configuration apply
-------------------

An apply stops the merge, waits 16 core cycles for the window pipeline to drain, loads the shadow
registers, clears the window and lets the merge go on. The drain covers the 16-cycle bound from the
merge output to the east pins, so spare wire stages need no change here. The merge issues nothing
for at most 24 core cycles, and the throughput figure is measured without applies. Hits issued
before the apply are decided with the old configuration against the old window, and their records
leave as usual. The first hit issued after it is hit 0 of an empty window. Once the core has taken
the command and begun the drain, the apply always completes, even if a fabric reset drops the
command during the drain: the core loads the whole new set from the holding register, which a
reset does not change, and clears the window. The registers then read their defaults, as after
any fabric reset alone. A command dropped before the core takes it loads nothing. Either way the
core never runs with a mix of old and new fields.

Resets
======

Both resets are active low. ``core_rst_n`` is sampled by a synchronizer in the core domain, which
asserts and releases the domain's reset net on clock edges, so ``core_clk`` must run during a core
reset. ``fabric_rst_n`` clears the fabric domain asynchronously and is released through two
flip-flops. Both clocks run during any reset.

Number the rising ``core_clk`` edges at which the synchronizer has captured a low pin e1, e2 and so
on. At e3 a flip-flop raises ``quiesce``, which turns off every table SRAM enable, every
``hit*_ready`` and ``trig_valid``. At e4 the domain's flip-flops are cleared. No SRAM write or port
transfer is therefore half done when the flip-flops clear, and a table write cut off at e3 is not
acknowledged. The release is counted the same way: four edges after the synchronizer first captures
the high pin, the domain leaves reset and ``quiesce`` falls.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - reset alone
     - what it clears
     - what it keeps
   * - core
     - FIFOs, merge, window and claims, hub, record queue and slice, counters. ``hit*_ready``
       and ``trig_valid`` are low from e3 on.
     - Table SRAM contents. The fabric registers.
   * - fabric
     - Registers to their defaults, the AHB slave. ``ahb_hreadyout`` is low from the assertion
       until the third ``fabric_clk`` edge after the release.
     - The core's shadow configuration and active page, until the next apply or core reset. The
       core keeps running.

When the core leaves reset it asks the fabric for a full copy of the configuration and the active
page, and keeps every ``hit*_ready`` low until the copy has landed. If the fabric is in reset at
that time, or enters reset before it answers, the core takes the defaults. The core therefore
resumes with the values that the registers hold when the fabric answers its copy request, which
are the defaults whenever the fabric was reset too.

When the fabric leaves reset while the core runs, it asks the core for its active page before it
takes any access that needs the core. While the core is in reset or waiting for its copy, the
fabric's own page register is the one that the core will copy, so no question is needed. The page
therefore returns to the default only when both domains were reset.

No port accepts a transfer while the logic behind it is in reset. Transfers that complete before
e3 on the hit and record ports are real transfers. The hits are then emptied by the reset, and a
record is delivered. A record that is offered but not taken by e3 is withdrawn. The interconnect
must hold HREADY low while ``ahb_hreadyout`` is low after a fabric reset, so that no address phase
can reach the slave in the synchronizer's release cycles.

Minimum reset lengths
---------------------

``core_rst_n`` must be low for at least 32 ``core_clk`` cycles, and ``fabric_rst_n`` for at least 8
``fabric_clk`` cycles. Each must last until both handshakes are idle on both sides, so that the
domain leaves reset with no request left over and the other side knows that it was reset. The
worst cases follow from the two-stage synchronizers, where a level is seen at most three cycles of
the receiving clock after it changes.

.. list-table:: Core reset, counted from e4
   :header-rows: 1
   :widths: 64 36

   * - step
     - worst case
   * - The domain is cleared, ``core_ready`` and the copy request fall.
     - 0
   * - The fabric's synchronizer shows ``core_ready`` low, and the fabric serving side sees the
       copy request low.
     - 3 fabric cycles, 60 ns
   * - The fabric drops its command request and its copy acknowledge, and ends a waiting access
       with ERROR.
     - 1 fabric cycle, 80 ns in all
   * - The core's synchronizers show both lines low.
     - 3 core cycles, 98.6 ns in all

The domain stays in reset for as many edges as the pin is sampled low, so 98.6 ns (15.9 cycles
at 6.206 ns) is needed and 32 cycles (198.6 ns) give a factor of two.

.. list-table:: Fabric reset, counted from the pin falling
   :header-rows: 1
   :widths: 64 36

   * - step
     - worst case
   * - The domain is cleared, ``fabric_ready``, the command request and the copy acknowledge fall.
     - 0
   * - The core's synchronizers show all three low.
     - 3 core cycles, 18.6 ns
   * - The core drops a pending copy request and takes the defaults, and drops its command
       acknowledge.
     - 1 core cycle, 24.8 ns in all
   * - The fabric's synchronizers show both lines low, and the ``core_ready`` that the fabric sees
       includes every copy that it served before the reset.
     - 3 fabric cycles, 84.8 ns in all

84.8 ns is 4.2 fabric cycles, so 8 cycles (160 ns) give a factor of 1.9. The two release edges of
the fabric synchronizer add another 40 ns. The fabric's minimum also makes sure that the core sees
``fabric_ready`` low for every fabric reset, which the copy needs.

DFT
===

The block has full scan with ``sg13g2_sdfrbpq_1``. The flip-flops are swapped after the floorplan
and stitched by location after a first global placement. There are 24 chains: four in each tile
(``scan_in[4k+j]`` feeds chain j of tile k), seven in the top's core domain and one in its fabric
domain. A chain stays in one clock domain, holds at most about 1,000 flip-flops and never ends on a
synchronizer's first stage. The SRAMs are not in the chains, and the flip-flops at their pins are.

In test mode (``test_mode`` = 1) each reset synchronizer passes its reset pin straight to the
domain's reset net. The synchronizer flip-flops can then sit in a chain without resetting the domain
while it shifts, and the tester controls both domains' resets. ``test_mode`` is 1 in the shift mode
and 0 in the functional mode. Clock gates are ``sg13g2_slgcp_1`` behind the ``trig_clock_gate``
wrapper, with their test enable on ``scan_en``. Each window entry has one gate for its hit fields,
each record-queue slot has one, and the table has one for its write slot. Each feeder has three:
one for its input data register, which loads only with an accepted hit, and one for each of the two
spare head entries, each of which loads once in every two pops of its stream. In shift ``scan_en`` opens every
gate, so the gated flip-flops shift like the others. The scan ports exist in the RTL at both levels, with the outputs
tied low until stitching, and are listed as inserted.

The two timed modes are ``func`` and ``shift`` (both clocks at 25 MHz). Capture cycles run at the
shift clock with ``scan_en`` low, on the functional paths at a longer period, so the functional
mode covers them.

SRAMs in scan test
------------------

The SRAMs are not scanned, but their enables come from flip-flops that are. From release 1.1 every
enable and write enable of the twelve SRAMs is ANDed with ``~scan_en`` in the SRAM wrappers, so no
SRAM is read or written in a shift cycle, whatever the chains hold. In release 1.0 the enables
followed the shifting flip-flops, so a scan load could write random words of the distance table
and the FIFOs and ran all twelve macros in every shift cycle.

A capture cycle has ``scan_en`` low and is a functional cycle, so each SRAM reads, or writes the
loaded data at the loaded address, as its enable flip-flops say. We gate on ``scan_en`` rather
than on ``test_mode`` for three reasons. Capture then stays the functional mode that the ``func``
constraints time, the read registers at the SRAM pins capture real read data, and with
``scan_en`` low the SRAM enables are exactly those of release 1.0, which release 1.1's ECO proved
by equivalence. Gating on ``test_mode`` would also have kept capture cycles off the
SRAMs, but it would have changed capture into a mode of its own.

The gate costs one cell on each enable path. In release 1.1's routed ECO the worst setup slack at an SRAM
enable pin went from 1.388 ns to 1.247 ns at the slow corner, and the worst hold slack there from
0.141 ns to 0.186 ns at the fast corner. These paths were never the limit, since the SRAM read
paths bind. The interface specification (section Scan test) says what a scan test leaves in the
SRAMs.

Floorplan and clocking
======================

::

                     north: ahb_*, fabric_clk, fabric_rst_n
   +--------------------------------------------------------------------+
   | AHB slave, table SRAMs |                 |       |                 |
   |------------------------+  u_tile0 (MX)   | spine |  u_tile1 (R180) |
   | FIFO pair, stream 0    |                 |  hub  |                 | east: trig_*,
   | FIFO pair, stream 1  m |-----------------+ queue +-----------------| register slice
   | FIFO pair, stream 2  e |  u_tile2 (R0)   | keep- |  u_tile3 (MY)   |
   | FIFO pair, stream 3  r |                 |  out  |                 |
   +--------------------------------------------------------------------+
     west: hit0..3_*, core_clk, core_rst_n        south: scan_*, test_mode

* The four tiles form two rows of two around a vertical spine of top logic. The hub sits in the
  spine at the centre of the cluster, so all four tiles are equally far from the decision. Each
  tile has its pins on its spine-facing edge, and the orientations (R0, MX, MY, R180) bring the
  corner with the claim loop's pins to the hub. The broadcast pins are spread down the rest of the
  edge, so that their wires enter the spine along its length and not all at the four corners, where
  release 2.0's global route overflowed. They stop 220 um above the tile's south edge, since in the
  south row the edge below faces the keep-out, whose clearance ends 200.4 um above that edge.
* The keep-out for the chip's process and temperature monitor is 200 x 200 um at the south end of
  the spine, between ``u_tile2`` and ``u_tile3``, with its south side on the core's south edge,
  7.56 um inside the die. It gets a placement blockage and routing blockages on Metal1 to Metal5,
  so the chip's wires can reach the monitor from the south. With its 3.78 um clearance the
  keep-out needs 207.56 um of the spine. The spine is 280 um wide, because the tiles block Metal1 to Metal4 and so every
  wire between the north and south tiles runs up the spine, where global routing overflowed at
  220 um (runs G0 to G4). The hub and the record queue use the rest of it. Beside the keep-out
  26.06 um of rows remain on the west and 26.70 um on the east, between its clearance and the
  tiles' halos. The scan pins stay clear of the keep-out.
* The channel between the north and south tiles is a plain channel of at most 30 um. The two tile
  halos set it to 20.16 um on the track grid.
* Each stream's two FIFO SRAMs face each other with their pin edges inward, and the stream's FIFO
  logic fills the strip between them. The hit pins of stream k are on the west edge in front of its
  strip. The table SRAMs are paired in the same way, with their row registers in the strips,
  which are three rows taller than the stream strips for the row words that leave them. The SRAM
  column stands 7.68 um in from the core's west edge, so that nets between the strips have a lane
  beside it. The merge runs as a narrow column in the space between the FIFO SRAMs and the cluster, which the
  wider table SRAMs leave free.
* Metal5 runs east-west. The hit path from the merge to the hub and the records from the hub to the
  east edge cross the tiles on Metal5. Tiles route Metal1 to Metal4 and keep Metal5 free apart from
  their power vias.

Power
-----

The tiles have Metal1 rails and TopMetal1 straps, with their supply pins on TopMetal1. The top has
Metal1 rails, TopMetal1 and TopMetal2 straps, and Metal5 straps over the SRAMs to reach their Metal4
supply pins, and it connects the tiles from TopMetal2. The block's VDD and VSS pins are its
TopMetal2 straps. The static IR-drop limit of 3% per rail is shared as 1% in the tile and 2% at the
top, since their drops add. At the 1.2 V nominal supply that is 12 mV and 24 mV.

Clock tree
----------

``core_clk`` enters on the west edge. Its trunk serves the FIFO and table strips on its way to the
hub, and from there drives the four tile clock pins, which lie at the pin corners. The tiles'
insertion delay is taken from their timing views, and the skew across tiles and top must stay
within 0.6 ns because the claim loop spans both. Each SRAM clock pin leads the flip-flops that
capture its read data, by a buffer of its own that taps the tree above them (section Speed grade
161.13 MHz). ``fabric_clk`` enters on
the north edge and drives a small tree for the AHB slave and the fabric side of the crossings.

Sizes and margins
=================

Record queue depth
------------------

Every issued hit takes a queue slot, because any hit may trigger. A slot comes back when the hit is
decided without a trigger, or when its record moves from the queue into the spine slice. For a
record, the slot is held from the issue edge x until the edge at which it can be issued again:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - edge
   * - hit issued
     - x
   * - record written into the queue
     - x + 10
   * - record moved to the spine slice, returned slot registered
     - x + 11
   * - credit count and the registered issue permission updated
     - x + 12
   * - slot issued again
     - x + 13

The holding time is 13 cycles, so at one hit per cycle 13 slots are in use. The issue permission is
registered, so it assumes an issue in the cycle that it has not seen yet, which keeps one more slot
back. With one slot of margin the depth must be at least 13 + 2 = 15. We use 24, which also covers
the four spare stages if they all go ahead of the queue (17 + 2 = 19). The spine slice sits after
the queue's read port, so it does not lengthen the holding time. The depth is derived again
whenever a stage is added between the merge and the queue's read port or on the return path.

Timing budgets at the slow corner
---------------------------------

The 6.206 ns period of release 4.0 leaves 6.016 ns after the 190 ps setup uncertainty, before 5%
OCV. Up to release 3.2 the period was 6.4 ns, and section Speed grade 161.13 MHz gives what changed.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - path
     - budget
     - use
   * - SRAM read to capture flip-flop
     - 6.016 ns
     - 5.30 ns clock-to-output of the worst two-port bit at the slow corner, 0.27 ns OCV, 0.32 ns
       scan flip-flop setup, 5.89 ns in all (estimate). The SRAM clock pin leads its capture
       flip-flops by at least 0.10 ns.
   * - hit inputs
     - 3.42 ns
     - 2.6 ns outside. Pins go straight into the input registers.
   * - ``hit*_ready``
     - 3.42 ns
     - 2.6 ns outside. A flip-flop gated with ``core_ready`` and ``quiesce``.
   * - ``trig_ready``
     - 2.82 ns
     - 3.2 ns outside. Reaches only the slice registers.
   * - ``trig_valid``, ``trig_data``
     - 2.82 ns
     - 3.2 ns outside. Slice flip-flops, valid through the ``quiesce`` gate.
   * - AHB-Lite inputs and outputs
     - 10.81 ns
     - 9 ns outside a 20 ns period.
   * - broadcast into a tile
     - 1.22 ns inside
     - 4.8 ns outside (section Speed grade 161.13 MHz). Pins go straight into the tile's input
       register.
   * - trigger into a tile
     - 4.02 ns inside
     - 2.0 ns outside. Inside go the claim masks, the 16-input popcounts, the a and b select and
       setup.
   * - counts out of a tile
     - 1.22 ns inside
     - 4.8 ns outside. The wire, the four-way sums, the compares with M, the select and setup take
       about 4.1 ns with OCV (estimate), and the flat timing measures the rest.

The tile's port budgets are the project's own. Up to release 3.0 each outside figure was planned
to include the 0.6 ns of skew allowed between tile and top. Since release 3.1 the input budgets
are measured from the routed top instead, skew included. A flat timing run across the hierarchy checks both loop crossings
with the real skew. The SRAM figures come from the kit's Liberty for the macros, which is a
characterized abstract model, so they are estimates, and so are the routed slacks of the paths
that start or end at an SRAM pin. At the fast corner the SRAM clock-to-output is at least 1.85 ns,
which leaves no hold risk at the capture flip-flops.

Area and outline
----------------

The plan sized both levels from an average cell area of 16.9 um2 and macro halos of 5 um, which
gave the areas below.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - item
     - size
     - area
   * - tile, 26,000 cells
     - 0.44 mm2 of cells at 66%
     - 0.668 mm2, 800 x 835 um
   * - top logic, 24,000 cells
     - 0.41 mm2 of cells at 60%
     - 0.68 mm2 placeable
   * - SRAMs with halos
     - 8 x 0.1048, 4 x 0.0591 mm2
     - 1.074 mm2
   * - keep-out
     - 200 x 200 um
     - 0.04 mm2
   * - cluster (2 x 2 tiles, 220 um spine, 30 um channel)
     - 1,820 x 1,700 um
     - 3.094 mm2
   * - west column (FIFO pairs, table SRAMs, merge, AHB slave)
     - 800 x 1,700 um
     - 1.36 mm2
   * - core
     - 2,620 x 1,700 um
     - 4.454 mm2
   * - die, 25 um margin on each side
     - 2,670 x 1,750 um
     - 4.67 mm2

In the plan the placeable area of the top is the core less the tiles (2.672 mm2), the SRAMs with
their halos (1.074 mm2) and the keep-out (0.040 mm2), which leaves 0.668 mm2, so 0.41 mm2 of cells
gives 61%. The height is set by the west column, where four FIFO pairs of about 335 um and two
table pairs of about 160 um take 1,660 um, and the AHB slave fills the north end beside the table
strips. The rule was to size the tiles at 66% and the top at 60% on a routed design, to fix the
outline from that, and to set ``TILE_ENTRIES`` within 8 to 18 to come nearest 26,000 cells per
tile. Utilization is measured as standard-cell area, without fill and decap, over the placeable
area.

The plan estimated 26,000 cells per tile at 16 entries and 24,000 at the top, but synthesis gave
17,472 cells at 16 entries and 19,843 at 18 (runs S1 and S2), about 1,185 cells per entry, and
13,622 cells at the top with the tiles as macros (run T8).

``TILE_ENTRIES`` is therefore 18, the largest value allowed and the one nearest 26,000, and the
window holds 72 hits. No logic was added to bring either level nearer its planned size. The table
below shows where the cells go. Each unit was synthesized alone with the project's synthesis
script at b6c959e (the RTL of a45ba85). Its clock ran at the level's period (``fabric_clk`` for
``trig_regs``, ``core_clk`` for the rest) with the level's uncertainty, derates, driver and load,
and every other port was timed against that clock with no outside delay. An SRAM counts as one
cell, as it does at the top. The rows marked "rest" are the level's count less its units, so
they hold the logic of the level itself and the effects of synthesizing the units together.

.. list-table:: Cell counts by unit, each synthesized alone at b6c959e
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - unit
     - copies
     - cells
     - flops
     - cells, all copies
   * - ``trig_entry``
     - 18 in a tile
     - 1,013
     - 159
     - 18,234
   * - rest of ``trig_tile``
     -
     -
     - 360
     - 1,609
   * - ``trig_tile`` (runs S2 and M5)
     -
     - 19,843
     - 3,222
     -
   * - ``trig_feeder`` (two SRAMs each)
     - 4
     - 1,144
     - 323
     - 4,576
   * - ``trig_merge``
     - 1
     - 1,304
     - 96
     - 1,304
   * - ``trig_table`` (four SRAMs)
     - 1
     - 449
     - 418
     - 449
   * - ``trig_hub``
     - 1
     - 1,058
     - 741
     - 1,058
   * - ``trig_queue``
     - 1
     - 2,993
     - 1,566
     - 2,993
   * - ``trig_slice``
     - 2
     - 502
     - 130
     - 1,004
   * - ``trig_regs``
     - 1
     - 728
     - 133
     - 728
   * - ``trig_core_ctrl``
     - 1
     - 913
     - 215
     - 913
   * - rest of ``trig_top``, with the four tiles as one cell each
     -
     -
     - 225
     - 597
   * - ``trig_top`` (runs T8 and M5)
     -
     - 13,622
     - 4,946
     -

These counts are release 1.x's. Release 2.0 changed the entry compare and the feeders
(``runs/power_2_0.rst``): synthesis now gives 20,411 cells and 2,340 flip-flops a tile (38
flip-flops an entry), of which 19,338 are logic cells where release 1.x had 18,297, and 12,570
cells and 4,946 flip-flops at the top.

An entry takes about 1,000 cells. Its 159 flip-flops hold the stored hit and the compare pipeline,
and most of its logic is the 32:1 byte select of H, the time and floor differences and the
threshold compares. The tile adds about 170 cells an entry in its write decode, its four 18-input
popcounts and the buffers that fan the broadcast out to every entry, which makes up the 1,185 of
runs S1 and S2. At the top the record queue, with 24 slots of 64 bits, is the largest unit, and the
rest of the top is mostly the two handshakes' holding registers and the synchronizers.

The outline was first fixed at release 1.0's RTL freeze and kept through release 2.0, whose
entry compare took 882 flip-flops out of each tile, so that its routed tile filled only 56% of a
core sized for 66%. Release 2.0's RTL is the freeze for release 3.0, and both outlines are derived
again from its routed netlist in the same way as at the first freeze: the cell area with every
flop a scan flop and with the clock tree and repairs, both read from a routed run (M11), at 66% of
the tile's core and 60% of the top's placeable area. The floorplan takes each die and core as
settings of the flow, and the floorplan check fails when a built die or core differs from them.

* The west column sets the height. Four FIFO pairs (2 x 136.97 um) and two table pairs
  (2 x 64.36 um) face strips of 50.24 um, which hold an input word and two head entries of a
  stream at 60%, with their halos, and five 10 um gaps lie between the pairs. In M11 the row words
  that leave each table strip for the hub took 120 to 125% of the horizontal tracks of the strip's
  mouth, so the two table strips get three more rows (11.34 um) each. The column then needs
  1,727.32 um, and the top's core is 457 rows, 1,727.46 um, tall.
* The two tile rows and the 20 um channel fill that height, so a tile's core is 221 rows,
  835.38 um, and its die 850.5 um tall.
* M11's routed tile holds 350,810 um2 of cells. At 66% over 835.38 um that needs a core 636.27 um
  wide, 636.48 um (1,326 sites) on the site grid, and the die is 651.84 um wide.
* The top's core width is a 7.68 um lane west of the SRAM column, the column (784.48 um) with two
  halos, the merge column, two tiles, the 280.3 um spine, a halo and a 20 um east strip. The SRAM
  column blocks every vertical layer, so the lane carries the nets and clock branches that run
  between the table strips and the stream strips (run F2). M11's top holds 510,295 um2 of its own
  cells, which at 60% need 850,492 um2 of placeable area. An 83.5 um merge column gives
  851,761 um2 of core outside the SRAMs, the tiles and their halos and the keep-out. The floorplan
  check takes off the placement blockages as the floorplan draws them, the keep-out's 3.78 um
  clearance among them, and counts 848,824 um2 (run F8).
* The die adds 16 sites (7.68 um) east and west and two rows (7.56 um) north and south.

.. list-table:: Outline of release 3.0, with the routed utilization of run M13
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - die
     - core
     - routed utilization
   * - ``trig_tile``
     - 651.84 x 850.5 um, 0.554 mm2 (0.647 mm2 before)
     - 636.48 x 835.38 um
     - 66.7% of 531,703 um2 (target 66%; 56.3% in release 2.0)
   * - ``trig_top``
     - 2,525.28 x 1,742.58 um, 4.401 mm2 (4.739 mm2 before)
     - 2,509.92 x 1,727.46 um
     - 59.7% of 848,824 um2 placeable (target 60%; 62.2% in release 2.0)

The routed floorplan check holds each level within 3 points of its target. The die is well within
the 7 mm2 of the die plan. The routed tile of run M13 holds 354,800 um2 of cells, 1.1% more than
M11's. The diodes at its 379 inputs (section Pins and edges) make 2,063 um2 of that, and the
clock tree and repairs of the new floorplan the rest.

Pins and edges
--------------

In the layout of release 3.0 (run M13) the top has 477 signal pins and the tile 394. Pins on the west and east
edges sit on Metal3 and Metal5, at least 0.84 um apart, and pins on the north and south edges on
Metal2 and Metal4, at least 0.96 um apart. The integration notes give the top's pin positions.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - edge
     - pins
     - note
   * - west
     - 266
     - Four streams of 66, each in front of its own FIFO strip, and the core clock and reset in
       the strip nearest the hub.
   * - east
     - 66
     - Records, level with the hub.
   * - north
     - 95
     - AHB-Lite and the fabric clock and reset, over the merge column.
   * - south
     - 50
     - Scan, over the merge column and west of the keep-out.
   * - tile, spine side
     - 394
     - All on Metal3. The trigger, the counts, the clock, the reset and the write controls (22)
       stand 1.68 um apart at the corner that faces the hub, from 842.94 um above the tile's south
       edge down. The broadcast, configuration, tile index and scan pins (372) follow down the edge
       1.58 um apart, to 220 um above the south edge, since in the south tile row the part of the
       edge below that faces the keep-out.

Each tile input has an antenna diode (``sg13g2_antennanp``) beside its pin. The top's wires to the
spread pins are long, and sign-off's antenna check of the top credits no diode of the top's own to
a net that ends at a tile pin, so in run T12 three such nets broke the ratio (up to 320 against
200). The tile's abstract gives the diode's area on every input.

Late changes
============

From release 3.1 the block carries spare cells, so that a fix found after the base masks are made
can go into the metal and via layers alone. Release 3.2 is the first such fix.

Spare cells
-----------

We sized the clusters from the fixes that each unit is likely to need late:

* the register file (``u_regs`` and its crossings ``u_command`` and ``u_copy``): a changed reset
  value or read value, a decode of one more offset, a field that counts or wraps differently.
  These take two-input gates, an XOR for a count, a mux for a write select and tie cells for a
  constant.
* the merge and the hub: a changed compare or select, which takes an AOI or OAI, a mux and
  inverters.
* the record queue and the slices: a flag held one cycle longer, which takes a flop with a clock
  that reaches it.
* the tile's entries and its input and count registers: a changed qualification of a compare or
  of a claim, which takes two-input gates and an AOI or OAI.

Each cluster has the cells below. Every input is tied, the gates and ties are ``dont_touch``, so
repair and resizing keep them, and the flop is left free, because the clock tree builder stops on
a ``dont_touch`` sink.

.. list-table::
   :header-rows: 1
   :widths: 18 26 8 48

   * - kind
     - cell
     - count
     - inputs and use
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - tied low; decodes and qualifications
   * - ``and2``, ``or2``
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - tied low; a term added to or taken from a function
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - tied low; a count or a parity bit
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - tied low; polarity
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - tied low; a select
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - tied low; and-or and or-and terms
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - tied low; drives a longer ECO wire
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1 a clock
     - one for each clock whose flops lie in the cluster's grid cell, on that clock's port. Data
       tied low, reset tied high, scan enable on ``scan_en``. It is stitched into a chain of its
       clock like every flop, so an ECO that uses it keeps the chains
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - the low ties take at most 8 inputs each, the fanout limit; the ties also give an ECO its
       constants

With one flop that is 19 cells and 217.7 um2 a cluster. The cells are named
``spare_cCC_rRR_KIND_N``, after the cluster's column and row in the grid and the kind, and their
tie nets ``spare_cCC_rRR_low_N`` and ``spare_cCC_rRR_high_0``, so that scripts find them by
name. The extra clusters of the tile's claim corner are ``spare_dNN_r00``.

The clusters are placed by ``flow/spares.tcl`` inside the placement stage, right after global
placement, on a grid over the core. A grid cell keeps its cluster when registers of the units that
the spares serve were placed in it. The cluster goes whole into free rows, within a quarter of the
pitch of the cell's centre, clear of macro halos, blockages and the SRAM capture flops, and it is
fixed there, so detailed placement moves the design's cells out of its way and not the cluster.
Where SRAMs or tiles cover the middle of the cell, as over the FIFO strips, the cluster goes near
the middle of the registers that it serves instead. In the 20 um lane between the east tiles and
the core's edge, where the register slice stands, it is packed into rows as wide as its flop
(17.28 um) in place of 24 um. No cluster stands within 40 um of the SRAM column's east edge, on
either side, because the strips' wires leave there: a cluster in front of the second table strip's
mouth left 17 tracks of global-route overflow at the top (run F19), and 4 without it (F20).

A fix in the tile's claim logic changes all 18 entries at once. The claim registers of every
entry stand along the tile's north edge, over 344 um at 6.206 ns (in an 81 x 140 um box at the pin
corner up to release 3.2). Eight more clusters therefore stand along them, each at the middle of
one eighth of the registers taken in order along the edge, which gives each claim register at
least 18 ANDs within reach (an ``and2``, a ``mux2`` with one input held low, or a ``nand2`` with
an ``inv``), enough for one more term in every entry. Five clusters round the registers' middle,
as in release 3.1, left 12.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - level
     - grid
     - registers served
     - reach
   * - ``trig_tile``
     - 170 um pitch, 4 x 5 cells of 159 x 167 um
     - every flop of the tile, so every entry and the input and count registers
     - 190 um, half a cell each way (163 um) and legalization
   * - ``trig_top``
     - 240 um pitch, 11 x 8 cells of 228 x 216 um
     - every flop of the top, the feeders, the table strips and the register slice included (up
       to release 3.2 only ``u_regs``, ``u_command``, ``u_copy``, ``u_merge``, ``u_hub`` and
       ``u_queue``)
     - 300 um, half a cell each way (222 um), the slide (60 um) and legalization

The reach is a Manhattan distance from each served register to the mean position of the nearest
cluster's cells, and to the nearest spare flop of its own clock. A spare gate at the tile's full
reach costs its wire (about 55 fF over 190 um) and its own delay, 0.31 to 0.46 ns at the slow
corner for a ``sg13g2_nand2_1``. Paths with that much slack can take one: the claim masks and
counts (about 2 ns of slack) and, within about 100 um, the entries' compare stages (0.3 ns). The
tile's input registers keep about 0.1 ns, so a fix there must act on the register's output. At
the top the served units are the fabric domain, which has more than 6 ns, and the hub and queue
paths, which take a spare gate only where sign-off shows the slack. ``make check-final-LEVEL``
fails when a cluster lacks a cell, a spare input is open, a served register is out of reach of a
cluster or of a spare flop of its clock, or, in the tile, a claim register finds fewer than 18
ANDs within reach. ``make check-bad-spares`` moves the tile's west clusters east and must fail on
the reach, and ``make check-bad-feeder-spares`` moves the top's clusters out of the west quarter
of the core, over the FIFO strips, and must fail on the reach of a feeder's register.

Up to release 3.2 the feeders had no clusters of their own, and their registers lay up to 941 um
from the nearest cluster. From release 4.0 every register of the top is served, so clusters stand
in the FIFO and table strips and along the register slice as well.

Tile input budgets
------------------

Up to release 3.0 the tile was closed on the broadcast and the trigger arriving 1.6 ns after its
clock. The routed top of release 3.0 brought the broadcast up to 4.46 ns after the mean clock
arrival over the tile's flops (``hit_row[83]`` into ``u_tile2``), so the tile's own sign-off
rested on a budget that the top did not keep. From release 3.1 each tile input budget is the
latest arrival that release 3.0's routed top gave at those pins, after the mean clock arrival over
the tile's flops, plus at least 0.45 ns for later layouts of the top. The tile is closed against
these budgets, and the top's layout is held to them: it reads a copy of the tile's slow view in
which each input's setup arc is at least the period less the uncertainty, the mean clock arrival
over the tile's flops and the budget less 0.25 ns (``flow/budget_view.py``). The top's own timing
then keeps every budget, where before it timed an input only against the tile's short path from
the pin and let the arrival drift by up to 0.49 ns between two layouts. Sign-off and the hand-off
read the tile's own views. The output budget of the counts is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - tile inputs
     - budget before
     - latest in release 3.0
     - budget
     - latest in release 3.1
   * - ``hit_time``, ``hit_string``, ``hit_floor_delay``, ``hit_row``
     - 1.6 ns
     - 4.46 ns
     - 5.0 ns
     - 4.31 ns
   * - ``hit_valid``, ``write_tile``, ``write_entry``, ``window_clear``
     - 1.6 ns
     - 1.63 ns
     - 2.4 ns
     - 1.55 ns
   * - ``trigger``
     - 1.6 ns
     - 1.72 ns
     - 2.2 ns
     - 1.31 ns
   * - ``gap``, ``window_length``
     - 1.6 ns
     - 1.94 ns
     - 2.4 ns
     - 1.73 ns
   * - ``core_rst_n``
     - 1.6 ns
     - 2.71 ns
     - 3.2 ns
     - 2.08 ns
   * - ``scan_in``
     - 3.2 ns
     - 4.34 ns
     - 4.8 ns
     - 3.96 ns
   * - ``tile_index``, tied at the top
     - 1.6 ns
     - constant
     - 1.6 ns
     - constant
   * - ``scan_en``, ``scan_in`` in the shift mode
     - 20 ns
     - 24.05 ns (first layout of release 3.1)
     - 27 ns
     - 23.57 ns

Every minimum budget stays 0 ns. The hit's fields go straight into the tile's input register, so a
5.0 ns budget leaves 1.21 ns inside the tile for the port buffer, the wire and setup. The write
controls also decode the write position, so they take 2.4 ns, which they keep by a wide margin.
With the kit's 0.1.4 cells the tile's E1 compare and the write decode missed setup (run K7 on
M14, the first candidate), so the tile's repairs keep 0.35 ns of setup margin. The trigger
keeps 4.01 ns inside for the claimed masks and the popcounts. The flat timing (``make
flat-routed``) times each tile pin of the routed top, at the cells that the pin drives, against
the budgets that the timing tool writes out from the tile's constraints: the latest arrival at the
slow corner against the maximum and the earliest at the fast corner against the minimum. It does so in
both modes, since ``scan_en`` reaches the tiles only in the shift mode. It fails on any pin outside
its budget, and ``make flat-budget-bad`` must fail on release 3.0's budgets.

Release 3.2: the table address wraps within its page
----------------------------------------------------

The change request: a table load that runs past the end of its page must not write into the other
page, which may be the one in use. ``TABLE_ADDR`` counts within its page, so that 0x0FF wraps to
0x000 and 0x1FF to 0x100, and a write to ``TABLE_ADDR`` still sets all nine bits. ``ID`` reads
0x4D540101. Nothing else changes.

Release 3.2 made this change as a metal-only ECO on release 3.1's routed top, with two spare
cells: a spare ``or2`` added the ID's bit 0 to the read mux's decode of offset 0x000, and the
carry input of the XNOR that flips the page bit moved to a spare ``tiehi`` net. Its scripts, its
sign-off configuration and its patches stand at that release's commit, which the README names.
From release 4.0 the change is part of ``rtl/trig_regs.sv`` and the bench, and both levels are
laid out again.

Speed grade 161.13 MHz
======================

Release 4.0 closes ``core_clk`` at 6.206 ns, so that a derivative chip can clock the block from
its 10GBASE-R receivers' 64-bit word clock (10.3125 Gb/s / 64 = 161.13 MHz) without their
rate-adaptation FIFOs. The function, pins, outline, keep-out, SRAM places, power grid and spare
plan are release 3.2's, and so are the fabric and shift clocks, the uncertainty, the OCV and the
port budgets in ns. The block still takes one hit per cycle. The budgets below were derived from
release 3.1's routed top, timed flat at 6.206 ns by the flat timing script with the new
constraints, before the first layout at the new period.

On release 3.1's layout the new period leaves the top 13 ps short on one SRAM read and the tile
with about 0.19 ns less on its own paths:

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - worst path of release 3.1 at 6.206 ns, slow corner
     - slack
     - cause
   * - ``u_feeder2.u_sram_low`` read into ``capture_data[24]``
     - -0.013 ns
     - SRAM clock pin 0.087 ns after the earliest capture flop
   * - ``u_feeder1.u_sram_high`` read
     - +0.11 ns
     - lead 0.12 ns
   * - spine slice, merge issue registers
     - +0.14 to +0.19 ns
     - long wires across the cluster
   * - tile E1 compare (``e1_candidate``), inside each tile
     - +0.19 ns
     - the tile's own logic

SRAM clock lead
---------------

A read from a two-port SRAM takes 5.30 ns from its clock pin at the slow corner, for the worst
bit with its routed load (the Liberty tables give 5.25 to 5.45 ns over load and clock slew). With
5% OCV that is 5.57 ns, and the capture flop's setup adds 0.32 ns, so 5.89 of the 6.016 ns are
used and 0.13 ns remain. The clock paths of the SRAM and of its capture flops also part below
the tree's second level, and each keeps 1.2 to 1.3 ns of latency of its own there, which OCV
stretches against the other by about 0.13 ns. On release 3.1's top the read slack at 6.206 ns
came out 0.01 ns below the lead, so a lead of 0.10 ns still leaves about +0.09 ns. A one-port table SRAM reads in 5.15 ns, which leaves
0.29 ns. So every SRAM clock pin must arrive at or ahead of its capture flops. In release 3.1 the
tree hung each SRAM one level above the leaf buffer of its nearest capture flops, but the capture
flops of one SRAM sit under several branches, and the lead over the earliest of them ranged from
-0.087 to +0.247 ns (flat timing at the slow corner, without derates). Each 0.1 ns of lead gives
the read about 0.1 ns of slack.

We plan a lead of 0.25 to 0.6 ns. After the tree is built, ``flow/cts.tcl`` gives each SRAM a
clock buffer of its own and times its clock pin against the earliest of its capture flops at
the slow corner's estimate. A buffer whose SRAM leads by less than 0.25 ns or more than 0.6 ns
moves to another tree net within 1,000 um of the SRAM. The lead there is predicted as the lead
now, plus how much earlier that net arrives than the buffer's input, less 0.03 ns for each 100 um
that the wire to the SRAM grows, and the net whose prediction lies nearest 0.425 ns is taken. The
buffer becomes a ``sg13g2_buf_8`` beside that net's driver. Only nets that the clock port reaches
through buffers and an even number of inverters qualify, so an SRAM never takes an inverted or a
gated clock, and a net keeps at most eight loads. Each SRAM tries a net once, in up to four
rounds, and ends on the best that it tried. The lead takes the same amount from the setup slack
of the SRAM's inputs, whose worst is 1.03 ns at 6.206 ns (a table SRAM's ``A_BM``), so a lead of
up to 0.6 ns is harmless there. At the fast corner a lead helps the hold of the SRAM inputs (worst
+0.12 ns in release 3.1), since the SRAM samples earlier, and the read data take at least 1.85 ns
(1.76 ns with OCV), so the capture flops keep their hold whatever the lead (at least +1.59 ns in
release 3.1).

The flat timing measures the lead on the routed top at both corners, without derates, against the
earliest flop whose D pin an output of the SRAM's read port drives. It fails on a lead under
0.10 ns at the slow corner or under 0 ns at the fast corner, and on fewer than 12 SRAMs found.
``make sram-lead-bad`` must fail on the routed top with the clock buffer of ``u_feeder1.u_sram_low``
made ten times slower. On M18's routed top the leads are +0.219 to +0.577 ns at the slow corner
and +0.052 to +0.242 ns at the fast one.

The SRAMs are no flip-flops, so the core skew (at most 0.6 ns over the flip-flops of tiles and top)
does not count them. Their buffers load the tree nets above the leaves, and the flat timing keeps
measuring the skew.

Claim loop
----------

In release 3.1 the claim loop kept +0.747 ns flat (counts from ``u_tile2`` into the decision) at
6.4 ns, which is about +0.55 ns at 6.206 ns. No multicycle or false path goes on it. The trigger
enters a tile with 2.0 ns outside and 4.02 ns inside for the claimed masks, the popcounts, the
select and setup, as before. The counts keep 1.22 ns inside the tile and 4.8 ns outside.

Tile budgets at 6.206 ns
------------------------

Each input budget is 0.2 ns smaller than release 3.1's, so that the tile keeps release 3.1's
internal time on every input path (6 ps more). Release 3.1's routed top delivered every input at
least 0.47 ns inside the new budgets. The flat timing times the routed top of release 4.0 against
them, and ``make flat-budget-bad`` still fails on release 3.0's budgets. Each new figure is
release 3.1's latest arrival plus the margin in the last column.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - tile inputs
     - release 3.1
     - release 4.0
     - latest in release 3.1
     - margin
   * - ``hit_time``, ``hit_string``, ``hit_floor_delay``, ``hit_row``
     - 5.0 ns
     - 4.8 ns
     - 4.31 ns
     - 0.49 ns
   * - ``hit_valid``, ``write_tile``, ``write_entry``, ``window_clear``
     - 2.4 ns
     - 2.2 ns
     - 1.55 ns
     - 0.65 ns
   * - ``trigger``
     - 2.2 ns
     - 2.0 ns
     - 1.31 ns
     - 0.69 ns
   * - ``gap``, ``window_length``
     - 2.4 ns
     - 2.2 ns
     - 1.73 ns
     - 0.47 ns
   * - ``core_rst_n``
     - 3.2 ns
     - 3.0 ns
     - 2.08 ns
     - 0.92 ns
   * - ``scan_in``
     - 4.8 ns
     - 4.6 ns
     - 3.96 ns
     - 0.64 ns
   * - ``tile_index``, tied at the top
     - 1.6 ns
     - 1.4 ns
     - constant
     -
   * - ``count_a``, ``count_b`` (output, outside)
     - 5.0 ns
     - 4.8 ns
     -
     -

The shift-mode budgets (27 ns for ``scan_en`` and ``scan_in``) stay, since the shift clock stays
at 40 ns. The tile's repairs keep 0.35 ns of setup margin, as in release 3.1, so that the kit's
0.1.4 cells leave it positive.

The top's layout holds the minimum budgets too. Its fast copy of the tile's view raises every
input's hold arc to the tile's mean clock arrival plus the budget (0 ns) and 0.05 ns, as the slow
copy raises the setup arcs (``flow/budget_view.py --hold``). The first top at 6.206 ns, laid out
against the tile's own fast view, brought ``hit_row[163]`` into ``u_tile0`` 23 ps before the
tile's mean clock arrival at the fast corner, and ``scan_en`` into ``u_tile2`` 0.53 ns before it
in the shift mode (run F17).

The tile's tree may take 0.2 ns of skew, where it took 0.15 ns up to release 3.2. At 0.15 ns the
tree builder's tree with skew on purpose passed the limit by 2 ps at 6.206 ns, and the balanced
tree that it built in its place put the tile's flops 0.65 ns later (1.94 to 2.03 ns at the slow
corner's estimate, against 1.38 to 1.45 ns). The top then built a tree 1 ns longer to match, with
221 more buffers, and ``scan_en`` was the input that came too early.

Hold, resets, scan and power
----------------------------

Hold is checked at the fast corner with the SRAM lead in place, in sign-off and in the flat
timing. On release 3.1's top at 6.206 ns the core reset pin kept 5.16 ns of its one-period
bound (set_max_delay), the recovery checks from the reset synchronizer kept 1.14 ns, and the
crossings' bounds of one core period kept 1.23 ns. Scan shift runs at 40 ns in both modes, so the new period does not reach it.

Dynamic power grows with the clock. Release 2.0's energy per cycle gives goals of 164.45 mW for
the block (159.47 x 6.4 / 6.206) and 26.08 mW for the tile (25.29 x 6.4 / 6.206). Release 3.1
drew 157.21 and 21.94 mW at 6.4 ns, so we expect about 162 and 22.6 mW, 1.4% and 13% inside
the goals, before the extra repair buffers of the faster clock. The static IR drop grows with
the current by about 3%, from 0.528% to about 0.55% for tile and top together, against 3%. The
shares stay 1% in the tile and 2% at the top.

Results
=======

The table gives the figures of the whole sign-off of release 4.0, run M18 (``make signoff`` in a
clean clone at 6d055f8), at the 6.206 ns period. Timing figures are sign-off's, on extracted
parasitics with propagated clocks, 5% OCV and the locked uncertainty, unless the check named is
another. Power and IR drop are computed at the typical corner on the bench's workload, power on
its sustained window. Figures marked (estimate) rest on the kit's SRAM models, which the
integration notes describe. Release 1.x's figures are in ``runs/signoff_M9.txt``, release 2.0's in
``runs/signoff_M11.txt``, release 3.0's in ``runs/signoff_M13.txt`` and those of releases 3.1 and
3.2 in ``runs/signoff_M15.txt``.

.. list-table:: Results of run M18
   :header-rows: 1
   :widths: 28 16 34 22

   * - figure
     - limit
     - measured
     - run and check
   * - setup, slow corner
     - slack >= 0 at 6.206 ns
     - tile +0.311 ns, top +0.215 ns on a FIFO SRAM's read into its capture flop (estimate)
     - M18, sign-off
   * - hold, fast corner
     - slack >= 0
     - tile +0.084 ns, top +0.099 ns on a scan path in a feeder
     - M18, sign-off
   * - setup in the shift mode, slow corner
     - slack >= 0
     - tile +10.527 ns, top +11.759 ns
     - M18, sign-off
   * - claim-loop crossings, flat across the hierarchy
     - slack >= 0, no exception
     - +1.163 ns on the claim loop (counts from ``u_tile0``), worst crossing setup +0.792 ns
       (window length into ``u_tile2``), hold +0.346 ns (broadcast into ``u_tile0``)
     - M18, ``make flat-routed``
   * - SRAM clock lead over the earliest read-capture flop
     - 0.10 ns slow, 0 ns fast
     - +0.219 to +0.577 ns slow, +0.052 to +0.242 ns fast
     - M18, ``make flat-routed``
   * - tile input budgets
     - every pin within its budget
     - latest 0.284 ns inside (``window_length`` into ``u_tile2``), earliest 0.129 ns after the
       clock (``scan_en`` in the shift mode), shift 2.965 ns inside
     - M18, ``make flat-routed``
   * - core skew over the flip-flops of tiles and top
     - 0.6 ns
     - 0.472 ns slow, 0.253 ns fast
     - M18, ``make flat-routed``
   * - throughput
     - 1.0 hit per cycle
     - 1.0
     - M18, sign-off bench
   * - latency, merge output to east pins
     - 16 cycles
     - 12 cycles with the queue empty and ``trig_ready`` high
     - M18, ``make unit``
   * - static IR drop, tile
     - 1%
     - VDD 0.208%, VSS 0.120%
     - M18, sign-off
   * - static IR drop, top
     - 2%
     - VDD 0.296%, VSS 0.244%
     - M18, sign-off
   * - static IR drop, tile and top together
     - 3%
     - VDD 0.504%, VSS 0.364%
     - M18, ``make ir-total``
   * - power on the workload's sustained window
     - block at most 164.45 mW, tile at most 26.08 mW (goals)
     - tile 22.76 mW, block 163.11 mW with its tiles, including the SRAMs (estimate); release 3.1
       drew 21.94 and 157.21 mW at 6.4 ns
     - M18, sign-off
   * - DRC, LVS, antennas and routing
     - clean
     - clean at both levels, the top's DRC without the kit's extra rules (X10 ran them alone)
     - M18, sign-off
   * - spare cells
     - every served register within reach
     - tile 532 cells in 28 clusters, farthest register 158 um of 190, 20 ANDs by each claim
       register; top 899 cells in 47 clusters, every register served, farthest 227 um of 300
     - M18's commit, ``make check-final-LEVEL`` in C21
   * - scan shift after each reset
     - every chain returns its pattern, every SRAM idle
     - tile 4 of 4 chains after two core resets; top 24 of 24 after the core, the fabric and both
       resets, every SRAM enable low in every shift cycle and 0 of 2,304 words changed
     - M18, ``make scan-tile scan-top``
   * - unknown control outputs after reset
     - none
     - none
     - M18, ``make xcheck``
   * - routed netlists against the RTL
     - equivalent
     - the tile and the top, register by register, the tiles as black boxes at the top
     - M18, ``make equiv-routed-*``
   * - lines and branches covered
     - 90%
     - tile 100% and 100%, top 100% and 99.6% (one branch, see below)
     - M18, sign-off
   * - mutants caught, all and control
     - 85% and 70%
     - tile 90% and 100%, top 93% and 95%
     - M18, sign-off

The top's extra DRC rules are left out of its whole sign-off run, as a release run does for a
design of this size. X3, X4, X8 and X10 ran them alone on the tops of releases 1.0, 1.1, 3.0 and
4.0, and A2, A4 and A6 ran the kit's antenna deck, changed so that no driver joined on a higher
metal protects a net, on the tops of releases 1.0, 3.0 and 4.0. Neither ran on release 3.1's or
3.2's top. The tile's three surviving mutants in M13, M15 and M18 take the
reset from ``e3_causal`` and from ``in_write``, whose inputs are reset and whose clock runs
through the reset, and flip a bit of the row select's shift amount beyond the string's range,
which the simulator folds back into range. The top's three survivors are those of
``runs/mutants_top.rst``.

The one branch that the top's benches miss is the control start state waiting while the copy
crossing is still busy (``rtl/trig_core_ctrl.sv``, line 173). Only a core reset enters that
state, and a core reset of the minimum length outlasts the crossing's return to idle, so no legal
stimulus reaches it. Sign-off excludes coverage by source line, which would also drop the
neighbouring branch that every core reset takes, so the miss is left standing.
