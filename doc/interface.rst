==========================
markaryd-trig: interface
==========================

The top level of markaryd-trig, ``trig_top``, has three transfer interfaces: four hit streams in,
one record stream out, and an AHB-Lite slave for software. The specification explains how the
block works behind them.

Top-level ports
===============

All budgets are for the ``func`` mode at the slow corner. The external delay is given, the minimum
delay of every port is 0 ns, inputs are driven by ``sg13g2_buf_4`` and outputs load 10 fF. In the
``shift`` mode every port takes 50% of the 40 ns period. The edge is that of the block placed
unrotated in its frozen outline (specification, section Area and outline), and the integration
notes give each group's position and layers (section Outline and pins).

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 8 11 14 28

   * - port
     - dir
     - width
     - edge
     - clock
     - external delay
     - note
   * - ``core_clk``
     - in
     - 1
     - west
     -
     -
     - 156.25 MHz, the receive word clock of the hit links, or 161.13 MHz, the 64-bit word clock
       of 10GBASE-R receivers without rate adaptation (timing closed at 6.206 ns)
   * - ``core_rst_n``
     - in
     - 1
     - west
     - async
     -
     - active low, at least 32 ``core_clk`` cycles
   * - ``fabric_clk``
     - in
     - 1
     - north
     -
     -
     - 50 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - north
     - async
     -
     - active low, at least 8 ``fabric_clk`` cycles
   * - ``hit0_valid`` .. ``hit3_valid``
     - in
     - 1
     - west
     - core
     - 2.6 ns
     -
   * - ``hit0_ready`` .. ``hit3_ready``
     - out
     - 1
     - west
     - core
     - 2.6 ns
     - does not depend on ``hit*_valid``
   * - ``hit0_data`` .. ``hit3_data``
     - in
     - 64
     - west
     - core
     - 2.6 ns
     - hit format below
   * - ``trig_valid``
     - out
     - 1
     - east
     - core
     - 3.2 ns
     -
   * - ``trig_ready``
     - in
     - 1
     - east
     - core
     - 3.2 ns
     - reaches only flip-flops at the pin
   * - ``trig_data``
     - out
     - 64
     - east
     - core
     - 3.2 ns
     - record format below
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - north
     - fabric
     - 9 ns
     -
   * - ``ahb_haddr``
     - in
     - 12
     - north
     - fabric
     - 9 ns
     - bits 1:0 are ignored
   * - ``ahb_htrans``
     - in
     - 2
     - north
     - fabric
     - 9 ns
     -
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
     - north
     - fabric
     - 9 ns
     - ``ahb_hburst`` is ignored
   * - ``ahb_hprot``
     - in
     - 4
     - north
     - fabric
     - 9 ns
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - north
     - fabric
     - 9 ns
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - north
     - fabric
     - 9 ns
     - from flip-flops
   * - ``ahb_hrdata``
     - out
     - 32
     - north
     - fabric
     - 9 ns
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     -
     - 50% of period
     - both 0 in ``func``, both 1 during shift
   * - ``scan_in``
     - in
     - 24
     - south
     -
     - 50% of period
     - bit 4k+j is chain j of tile k, bits 22:16 the top's core chains, bit 23 its fabric chain
   * - ``scan_out``
     - out
     - 24
     - south
     -
     - 50% of period
     - same numbering, tied low until the chains are stitched

Streams
=======

The hit streams and the record stream are valid/ready interfaces on ``core_clk``. A transfer takes
place at a rising edge at which valid and ready are both high. Once valid is high, the sender keeps
it high and the data stable until the transfer. The block expects this of the receivers and keeps
it on ``trig_*`` except at a core reset. The block's ready outputs never wait for valid.

``hitK_ready`` is high when stream K has room for another hit, the core is out of reset and its
configuration copy has landed. A stream holds at least 256 hits. ``trig_valid`` is high while the
east register slice holds a record. A record that is not taken stays on the pins, and the block
pushes back through the record queue and the FIFOs to ``hit*_ready``. No record is lost, and the
window pipeline behind the queue does not stall.

Hit format
----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - 63:16
     - time
     - hit time in ns, unsigned, wrapping every 2^48 ns (78 hours)
   * - 15:11
     - string
     - string number, 0 to 31
   * - 10:6
     - floor
     - floor number, 0 to 31
   * - 5:0
     - mult
     - local multiplicity, carried but not used by the trigger

Record format
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - 63:16
     - seed time
     - time of the hit that triggered
   * - 15:11
     - string
     - its string
   * - 10:6
     - floor
     - its floor
   * - 5:0
     - multiplicity
     - min(63, 1 + number of partners that this trigger newly claimed)

Records leave in the order in which their hits were issued. A record reaches the east pins 12
``core_clk`` cycles after its hit left the merge when the queue is empty and ``trig_ready`` is
high, and later when records wait in the queue. The limit is 16 cycles, and the layout added no
wire stage.

Registers
=========

The register file is a 32-bit AHB-Lite slave on ``fabric_clk`` with a 4 KB address space.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - offset
     - name
     - access
     - reset value
     - content
   * - 0x000
     - ID
     - RO
     - 0x4D540101 (0x4D540100 up to release 3.1)
     - block identifier and revision
   * - 0x004
     - STATUS
     - RO
     - 0x00000000
     - [0] core_ready, [1] page_known, [3] active_page
   * - 0x008
     - APPLY
     - WO
     -
     - any write copies the configuration to the core
   * - 0x010
     - MAJORITY
     - RW
     - 0x00000003
     - [4:0] M
   * - 0x014
     - VELOCITY
     - RW
     - 0x000000A0
     - [9:0] V in ns per floor (160)
   * - 0x018
     - GAP
     - RW
     - 0x00000014
     - [15:0] G in ns (20)
   * - 0x01C
     - WINDOW
     - RW
     - 0x000003E8
     - [19:0] L in ns (1000)
   * - 0x020
     - MERGE
     - RW
     - 0x0000400F
     - [3:0] stream enable, [15:8] wait limit in core cycles (64)
   * - 0x030
     - TABLE_ADDR
     - RW
     - 0x00000000
     - [8:0] table word address
   * - 0x034
     - TABLE_DATA
     - WO
     -
     - four distance bytes
   * - 0x038
     - PAGE
     - RW
     - 0x00000000
     - [0] active page
   * - 0x040
     - HIT_COUNT
     - RO
     - 0x00000000
     - hits issued by the merge since the core reset
   * - 0x044
     - TRIGGER_COUNT
     - RO
     - 0x00000000
     - triggers since the core reset
   * - 0x048
     - PASS_COUNT
     - RO
     - 0x00000000
     - issues made while an enabled stream had no eligible hit, since the core reset

STATUS reads 0 in reset and then follows the state that it reports. PAGE and the counters show
their reset values after both domains were reset. Reserved bits read 0 and ignore writes.

Register fields
---------------

STATUS
   ``core_ready`` is 1 when the core is out of reset and its configuration copy has landed. It is
   synchronized into the fabric domain and lags the core by up to three ``fabric_clk`` cycles.
   ``page_known`` is 1 when the fabric knows the core's active page. It is 0 after a fabric reset
   until the fabric, which asks the core as soon as it leaves reset, has the answer, which takes
   one command round trip while the core runs. It is set at once when the core is not ready.
   ``active_page`` is the PAGE value and is valid when ``page_known`` is 1.

APPLY
   A write sends M, V, G, L, the stream enables and the wait limit to the core. The core stops the
   merge, drains the window pipeline, loads its shadow registers, clears the window and lets the
   merge go on. The data phase is stalled until the core has done so, so OKAY means that the apply
   is complete. A fabric reset during the apply ends the access. If the core had already taken
   the command, it still loads the whole new set and clears the window; if not, it keeps the old
   set. Reads return 0.

MAJORITY
   M, the number of unclaimed partners that makes a trigger. A written value below 2 is stored as
   2 and one above 16 as 16, and reads return the stored value.

VELOCITY, GAP, WINDOW
   V, G and L of the causality test \|dt\| <= 8H + \|f_n V - f_e V\| + G and the window test
   \|dt\| <= L. Every value is legal.

MERGE
   Bit k of the stream enable enables stream k. The wait limit is the number of cycles that the
   merge waits for an enabled stream without an eligible hit before it passes the stream over.
   Limits of 0 and 1 both pass it over at once.

TABLE_ADDR
   ``{page[8], string[7:3], word[2:0]}``. Word w of a row holds the distances to strings 4w to
   4w+3. A write sets all nine bits. The address increments after every TABLE_DATA write that
   ends with OKAY, and it is unchanged by a TABLE_DATA write that ends with ERROR. Bits 7:0 count
   and the page bit is kept, so 0x0FF wraps to 0x000 and 0x1FF to 0x100. A load that runs past
   the end of its page writes the start of the same page again and never the other page, which
   may be the active one. The revisions differ here:

   .. list-table::
      :header-rows: 1
      :widths: 30 20 50

      * - revision
        - ID
        - increment
      * - releases 1.0 to 3.1
        - 0x4D540100
        - all nine bits count, so 0x0FF goes to 0x100 and 0x1FF to 0x000
      * - releases 3.2 and 4.0
        - 0x4D540101
        - bits 7:0 count and the page bit is kept, so 0x0FF wraps to 0x000 and 0x1FF to 0x100

   Software that loads a whole page from its first word sees no difference.

TABLE_DATA
   A write stores bits [7:0] as H from the addressed string to string 4w, [15:8] to 4w+1, [23:16]
   to 4w+2 and [31:24] to 4w+3, in units of 8 ns. One write is one 32-bit table write. Either page
   may be written, the active one included. The table cannot be read back, and reads return 0. The
   table keeps its contents through a core reset and is undefined after power-up.

PAGE
   A read returns the core's active page. A write makes the core switch to the written page
   between two hits, and PAGE takes the new value when the write ends with OKAY. A write that ends
   with ERROR leaves PAGE unchanged, and if the core had already switched, it returns to PAGE's
   value with the configuration copy that ends its reset.

HIT_COUNT, TRIGGER_COUNT, PASS_COUNT
   32-bit counts that wrap. They are sampled in the core when the read reaches it, cleared by a core
   reset only, and kept through an apply and a fabric reset. HIT_COUNT and PASS_COUNT count an
   issue at the edge after it. TRIGGER_COUNT counts a trigger when it is decided in D, nine cycles
   after HIT_COUNT counted its hit.

Access rules
------------

* An access is a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at the
  end of its address phase. IDLE and BUSY transfers get OKAY and do nothing.
* Only 32-bit accesses are supported. A transfer with ``ahb_hsize`` other than 2 gets the two-cycle
  ERROR response and does nothing. Address bits 1:0 are ignored.
* Reads of unmapped offsets return 0, and writes to unmapped or read-only offsets are ignored. Both
  get OKAY.
* Ordinary registers (ID, STATUS, the configuration registers, TABLE_ADDR) answer without wait
  states. A read that follows a write to the same register returns the written value.
* The accesses in the next table need the core. Their data phase is stalled with
  ``ahb_hreadyout`` low until the core answers, so at most one is in flight. All of them first
  wait until ``page_known`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - access
     - wait when the core runs
     - core not ready at the address phase
     - core reset during the wait
   * - APPLY write
     - at most 16 ``fabric_clk`` cycles
     - ERROR, nothing applied
     - ERROR. The core resumes with the register values after its reset.
   * - TABLE_DATA write
     - at most 10 cycles
     - ERROR, nothing written
     - ERROR. The write may or may not have reached the table, and repeating it is safe.
   * - PAGE write
     - at most 10 cycles
     - ERROR, PAGE unchanged
     - ERROR, PAGE unchanged
   * - counter read
     - at most 10 cycles
     - ERROR
     - ERROR
   * - PAGE read
     - none once ``page_known`` is 1
     - OKAY with the PAGE value
     - not affected

"Core not ready" means that ``core_ready`` as seen in STATUS is 0, which covers the core reset and
the copy that follows it. The first access of this kind after a fabric reset may wait one more
round trip of up to 10 cycles while the fabric asks the core for its page.

Resets at the ports
===================

Core reset
----------

``core_rst_n`` is sampled by a synchronizer in the core domain. Call e1 the first rising edge of
``core_clk`` at which it has captured the low pin, and e2, e3 and e4 the next ones.

* Transfers on the hit and record ports can still take place at e1, e2 and e3. After e3,
  ``hit*_ready`` and ``trig_valid`` are low. A record that is offered but not taken by e3 is
  withdrawn and lost. Hits taken up to e3 are emptied by the reset.
* At e4 the core domain is cleared: FIFOs, merge, window and claims, record queue and slice, and
  the counters. The table contents are kept.
* The release is counted in the same way. Four edges after the synchronizer first captures the
  high pin, the domain leaves reset. The core then fetches the configuration and active page from
  the registers (the defaults if the fabric is in reset too). ``hit*_ready`` rises when that copy
  has landed, and STATUS shows ``core_ready`` up to three ``fabric_clk`` cycles later.
  ``hit*_ready`` rises at most four ``core_clk`` cycles plus four ``fabric_clk`` cycles after the
  domain leaves reset, and up to one cycle of each clock later where a synchronizer samples the
  copy request or its answer as it changes. The first hit can be taken at the first edge at which
  ``hit*_ready`` is high.
* Register accesses that need the core end with ERROR while it is in reset. Other accesses work.

Fabric reset
------------

``fabric_rst_n`` clears the fabric domain as soon as it falls, and its release passes two
flip-flops. Call r1 the first rising edge of ``fabric_clk`` at which the synchronizer captures the
high pin.

* ``ahb_hreadyout`` is low from the fall of ``fabric_rst_n`` until r3, and high after r3 when no
  access is waiting. ``ahb_hresp`` is low over the same time.
* The interconnect must hold ``ahb_hready`` low while ``ahb_hreadyout`` is low. The first address
  phase that the slave accepts is then the one that completes at r4 or later. An address phase
  presented while ``ahb_hready`` is held low is only extended.
* A transfer whose data phase is cut by the reset is lost. Its data phase ends after r3 with OKAY,
  and a read returns no valid data. The chip avoids this by resetting the bus master and the
  interconnect with the block, or by not resetting the block during a transfer to it.
* The registers return to their defaults. The core keeps its shadow configuration, its active
  page, its counters and its traffic. The configuration registers read their defaults until
  software writes them again, while the core still runs with the values of its last apply.

Scan test
=========

A scan test shifts with ``test_mode`` and ``scan_en`` high, both clocks at 25 MHz, and captures
with ``scan_en`` low. While ``test_mode`` is high each reset pin drives its domain's reset net
directly.

* No SRAM is read or written while ``scan_en`` is high (release 1.1 on). Shifting alone leaves
  the distance table and the FIFOs as they were.
* In each capture cycle an SRAM is read or written as the flip-flops that drive it were loaded. A
  pattern that loads a table write (``write_active`` set) changes one 32-bit half of a table word
  on each SRAM that its select bits enable.
* After a scan test the table must be treated as unknown unless the patterns kept every table
  write off in their capture cycles. Software then loads both pages again before it applies a
  configuration. The FIFOs need nothing, because the core reset that must end the test empties
  them.
* Every flip-flop holds pattern data after the test. Both resets are asserted at their minimum
  lengths with ``test_mode`` low before the block is used again.

Release 1.0 (commit 305e153) runs the SRAMs in shift cycles too, so any scan load can change any
table word there.

Where requests meet
===================

Table write against lookup
   The write uses the table's single port for one cycle, in which the merge issues nothing. Hits
   issued before that slot read the old bytes and hits issued after it the new ones, so there is
   one split point in the issue order. The slot lies inside the write's stalled data phase, so
   every hit accepted after the OKAY reads the new bytes. Where the split falls among earlier hits
   is free.

Page swap against hits
   Every hit is decided on one page. The swap falls between two issued hits, so there is one split
   point in the issue order. Hits accepted after the PAGE write's OKAY see the new page. Hits
   accepted before its address phase may see either page, as may every hit issued before the write
   is acknowledged. The bench must allow any split point in that range.

Apply against traffic
   The apply falls between two issued hits. Hits before it are decided with the old configuration
   against the old window, and their records leave as usual and before any later record. The first
   hit after it is hit 0 of an empty window, and the merge then follows the new stream enables and
   wait limit. Hits accepted after the OKAY are after the split, and the split among earlier hits
   is free. The merge issues nothing for at most 24 ``core_clk`` cycles, and the apply does not
   depend on ``trig_ready``. Hits keep being accepted into the FIFOs meanwhile.

Register access while the core is in reset
   The accesses that need the core end with ERROR, as in the table above. Configuration registers
   and TABLE_ADDR can be read and written, and a configuration write takes effect as given under
   Configuration write against the copy. A PAGE read returns PAGE, which is the page that the core
   will take.

Configuration write against the copy
   A write that ends before the fabric answers the core's copy request takes effect with the copy,
   and a later one at the next APPLY. The answer can come while STATUS still shows
   ``core_ready`` = 0, so software that writes the configuration during a core reset writes APPLY
   once ``core_ready`` reads 1.

Register access while the fabric is in reset
   No access reaches the slave. The core keeps running with its shadow configuration.

Core and fabric reset together
   Both domains start from the defaults, with page 0 active and the table contents kept.

FIFO full
   ``hitK_ready`` is low while stream K has no room. No hit is dropped. A disabled stream is never
   issued, so its FIFO fills and its ready stays low until an apply enables it.

FIFO empty
   An enabled stream with no eligible hit holds the merge until its starve count reaches the wait
   limit. The merge then issues from the other streams and counts PASS_COUNT for each such issue.
   Later hits of that stream may be older than hits already issued and are tested with the
   magnitude of the time difference.

Equal times on two streams
   The lower stream number is issued first.

Record while ``trig_ready`` is low
   The record stays on ``trig_data`` with ``trig_valid`` high. Later records wait in the slice
   and the 24-entry queue, and the merge stops issuing when the queue's free slots do not cover the
   hits in flight. The FIFOs then fill and ``hit*_ready`` falls. Nothing is lost, and when
   ``trig_ready`` rises the records leave in order.

Two register requests
   The slave stalls the data phase of an access that needs the core, and AHB-Lite holds the next
   address phase meanwhile, so requests to the core are served one at a time in bus order.

Tile ports
==========

``trig_tile`` is a hardened level of its own, placed four times. Its ports are an internal
interface, with budgets that include the 0.6 ns of skew allowed between tile and top. All of them
lie on the tile's east edge, which each placement turns towards the hub. Stage k
means a port driven from, or captured into, the register that holds the hit in stage k of the
pipeline.

.. list-table::
   :header-rows: 1
   :widths: 34 6 8 10 42

   * - port
     - dir
     - width
     - stage
     - budget
   * - ``core_clk``
     - in
     - 1
     -
     -
   * - ``core_rst_n`` (synchronized)
     - in
     - 1
     -
     - 3.2 ns outside, 3.01 ns inside
   * - ``tile_index``
     - in
     - 2
     - static
     - tied to k at ``u_tilek``; 1.6 ns outside
   * - ``hit_time``, ``hit_string``
     - in
     - 48, 5
     - 3
     - 5.0 ns outside, 1.21 ns inside
   * - ``hit_floor_delay``, ``hit_row``
     - in
     - 15, 256
     - 3
     - 5.0 ns outside, 1.21 ns inside
   * - ``hit_valid``, ``write_tile``, ``write_entry``, ``window_clear``
     - in
     - 1, 2, 5, 1
     - 3
     - 2.4 ns outside, 3.81 ns inside
   * - ``gap``, ``window_length``
     - in
     - 16, 20
     - static
     - 2.4 ns outside, 3.81 ns inside
   * - ``trigger``
     - in
     - 1
     - 9
     - 2.2 ns outside, 4.01 ns inside
   * - ``count_a``, ``count_b``
     - out
     - 5, 5
     - 8
     - 1.2 ns inside, 5.0 ns outside
   * - ``scan_in``
     - in
     - 4
     -
     - 4.8 ns outside in the functional mode, 50% of the period in shift
   * - ``scan_en``, ``test_mode``, ``scan_out``
     - in/out
     - 1, 1, 4
     -
     - 50% of the period

The widths of ``write_entry`` and the counts are for 18 entries per tile. Every path through these
ports is a single-cycle path on ``core_clk``. The budgets count from the mean clock arrival over the
tile's flops. Since release 3.1 the input budgets are the latest arrivals of release 3.0's routed
top plus at least 0.45 ns, every minimum budget is 0 ns, and the flat timing holds each release's
top to them. Up to release 3.0 every input took 1.6 ns outside.
