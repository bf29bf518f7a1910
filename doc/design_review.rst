===============================
markaryd-trig: design review
===============================

The plan was reviewed against the block implementation specification before any design work, by
working concrete cases through it: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards. Only faults that
could be shown with a failing case were kept. A second review of the plan then worked through the
resets and the crossings, and its three cases held as well. Every finding below changed the plan,
and the specification describes the design after the fix.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With M = 2 and back-to-back hits, h64 triggers with h1 (entry 1) as a partner. h65
       overwrites entry 1, and its claimed flag is cleared as h65 reaches P. h64's claim set
       lands a cycle later with bit 1 still set, so h65 is marked claimed and a later hit loses
       its trigger.
     - high
     - A claim set is masked with the write position of each hit that has reached P since it
       was computed, both for the flags and in b. The clear of a reused entry wins over a claim
       on the same edge.
     - ``+test=stale_claim``: partner in the oldest entry, and two partners of which one
       is overwritten, back to back and with one bubble, against the model
   * - R2
     - Both stages of a reset synchronizer are scan flip-flops, and stage 2 drives the domain's
       reset. After a reset it holds 0, so nothing shifts, and a 0 shifted into it later clears
       the chains while they load.
     - high
     - In test mode the synchronizer passes the reset pin straight to the domain's reset net.
       ``test_mode`` is 1 in shift and 0 in the functional mode.
     - scan shift simulation through every chain at both levels, right after each reset
       (``make scan-tile``, ``make scan-top``). ``+test=resets_traffic`` checks the bypass itself
   * - R3
     - An apply raises its request and ``fabric_rst_n`` falls about 12 ns later, while the core
       synchronizes the request. The source registers reset during the capture, and the core
       applies a mix of old and default fields. Table writes and counter samples have the same
       hazard.
     - medium
     - Every crossing carries its data in holding registers that are loaded at the request and
       have no reset. A reset of the sending side only drops the request.
     - ``+test=resets_apply``, ``+test=resets_table`` and ``+test=resets_counter``: each reset
       asserted in every cycle of an apply, a table write and a counter read
   * - R4
     - M = 5 is applied, page 1 is active and page 0 half loaded. A core reset alone of minimum
       length in mid-traffic makes the core decide with the default configuration on page 0,
       while the registers still show M = 5 and page 1.
     - medium
     - On leaving reset the core fetches the whole configuration and the active page, and holds
       ``hit*_ready`` low until they land. It takes the defaults if the fabric is in reset too.
     - ``+test=resets_traffic``: core reset alone in mid-traffic, first records checked
       against the model with the registered configuration
   * - R5
     - The throughput workload keeps the window pipeline full, and an apply that waits for an
       empty pipeline stays pending, so the AHB access behind it hangs.
     - medium
     - An apply stops the merge, drains the pipeline, loads the shadows, clears the window and
       releases the merge, in at most 24 core cycles. Throughput is measured without applies.
     - ``+test=apply``: apply during sustained traffic, completion time and the
       records on both sides of it
   * - R6
     - A slot is held 13 cycles from issue until the freed count is back at the merge. With four
       or five wire stages ahead of a 16-entry queue it is held 17 or 18 cycles, and the merge
       issues 16 hits in 17 cycles even with ``trig_ready`` high.
     - medium
     - The queue depth is the holding time plus two, 24 entries, derived again whenever a stage
       is added ahead of the queue.
     - ``+test=workload`` at M = 2, ``FIGURE hits_per_cycle`` 1.0. The claim rule allows at most
       one record in three hits at M = 2, and the run reaches that rate (2,000 records for 6,000
       hits). A queue of 12 entries gives 0.923 in the same run.
   * - R7
     - The trigger crossing was budgeted 2.5 ns outside and 3.71 ns inside the tile, and the
       counts 2.71 ns inside and 3.5 ns outside, each using all of 6.21 ns. Tile registers 0.3 ns
       late against the hub make the count path miss by 0.3 ns, and the hub side of it needs
       about 4.1 ns with OCV.
     - medium
     - Counts leave the tile 1.2 ns after the clock (5.0 ns outside). Broadcast and trigger
       arrive 1.6 ns after the clock (4.6 ns inside). Each outside figure includes 0.6 ns of
       skew.
     - flat timing across the hierarchy at both corners, placed and routed, with the worst path
       of each loop crossing (``make flat-placed``, ``make flat-routed``)
   * - note 1
     - The two-port SRAM has no conflict handling. No failing case was shown.
     - note
     - A FIFO never reads and writes one address in the same cycle.
     - ``+test=backpressure``: a FIFO filled and drained through every pointer wrap
   * - note 2
     - The 48-bit time counter wraps every 78 hours. No failing case was shown.
     - note
     - The merge compares times by the sign of their 48-bit difference, which needs no special
       case at the wrap.
     - ``+test=limits_merge``: hit times across the wrap, against the model
   * - case 1
     - A table write to row {1,5} is at the SRAM pins when ``core_rst_n`` falls just before the
       clock edge. The address's page bit clears before the write enable, so row {0,5} of the
       running page is written. The table survives the reset, and software repeats the write to
       page 1 only.
     - high
     - The core reset's assertion is synchronized too. A flip-flop first turns off the table SRAM
       enables, ``hit*_ready`` and ``trig_valid``, and the domain is cleared one cycle later. A
       table write cut off this way is not acknowledged and ends with ERROR.
     - ``+test=resets_table``: core reset in each cycle of a table write, with the table
       checked by later hits
   * - case 2
     - The core runs on page 1. A fabric reset alone returns the fabric's page to 0, so software
       takes page 1 for idle and loads it. Hits are tested against a mix of old and new rows, and
       the following swap to page 1 changes nothing.
     - high
     - After a fabric reset alone, the fabric asks the core for its active page before it takes
       any access that needs the core. The default page is used only when both domains were
       reset.
     - ``+test=resets_traffic``: fabric reset alone with page 1 active, then PAGE reads and
       table writes
   * - case 3
     - ``fabric_rst_n`` rises and the slave stays in reset for two more edges. A write address
       presented at the first edge completes, because another slave drives HREADY high. The
       slave misses it and ends the data phase with OKAY, so the write is lost.
     - medium
     - ``ahb_hreadyout`` is low while the fabric is in reset and in the synchronizer's release
       cycles. The interface specification requires the interconnect to hold HREADY low then.
     - ``+test=resets_traffic``: access in the first cycle after a fabric reset, with
       ``ahb_hready`` driven apart from ``ahb_hreadyout``
