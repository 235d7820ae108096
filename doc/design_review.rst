Merced-IRT design review
========================

Before design work started, the plan of the hub was worked through case by
case: ordinary traffic, limits, errors and resets, and the timing, area, pin
and power budgets. Each fault below was shown by a concrete failing case.
The plan was then fixed, or kept with the reason given, and each row names
the testbench run (``+test=NAME``), model or sign-off check that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - serious
     - A second miss in a sector reads the ways just before the sector's
       beat and reaches the pending queue just after it. It joins a read
       that has already returned and waits forever, and its device's later
       messages stop the slice.
     - Messages in stages 6 and 7 compare their sector with each beat and
       take their word from it. The miss handler idles in a beat cycle.
     - * ``model/murphi/irt_pipeline.m``, which fails without the fix
       * ``+test=misses`` with the memory latency swept across the
         window
   * - DR-2
     - serious
     - With the set index taken from ``event[7:0]`` and MSI-X numbering,
       the 1,024 leaves of a slice fall in 8 sets and nearly every message
       misses.
     - Set ``{E[7:2] ^ G, E[1:0]}`` with ``G`` from the device index, tag
       ``{D, E[9:8]}``.
     - ``+test=workload`` (warm cache, every message a hit)
   * - DR-3
     - serious
     - A hot-remove or invalidate misses work in flight. A message that read
       enable = 1 misses after the device's entries were failed, or an
       outstanding read is installed after the walk or joined, and an old
       leaf is delivered. Re-enabling before the beat defeats a drop rule
       based on the enable bit.
     - A removal register checked in stage 7. The command marks the
       device's outstanding reads stale. Stale beats install nothing, give
       no words and take no joins, and their entries read again or fail.
     - * ``model/murphi/irt_order.m``
       * ``+test=hotremove`` with messages in each stage, reads
         outstanding and a re-enable before the stale beats
       * ``+test=invalidate`` with a read in flight and held payloads in
         every slice
   * - DR-4
     - serious
     - A beat with SLVERR or DECERR was installed and delivered.
     - RRESP travels with the beat. An error beat installs nothing and its
       waiting entries get READ_ERROR.
     - ``+test=errors`` with both responses, then a later message of the
       sector that must read again
   * - DR-5
     - serious
     - A device sends M1 on stream 0 and M2 on stream 1, ``dlv0_ready`` is
       low for 25 cycles, and M2 leaves first.
     - None in the hardware. Order is kept per device per stream, and the
       interface description says so. A bus per slice or per device would
       carry a random load of one message per cycle on average and its
       backlog would grow without bound.
     - ``+test=order``, one device on both streams with one bus stalled
   * - DR-6
     - serious
     - A hot-remove on the last slice with all 16 pending entries of the
       planned depth waiting on reads takes 256 cycles of walk plus 16
       installs, an 8-cycle configuration chain and a 3-cycle crossing,
       over 280. A second hot-remove 20 cycles later waits for the first
       walk.
     - No installs during a walk. Requests reach the slices on a broadcast
       bus in 3 cycles. A later command joins the walk and ends one pass
       after joining. The 280 cycles count from the command's last word at
       ``ring_in``, or from the previous answer's first word on
       ``ring_out`` if that is later, with 279 planned, 13 of them in the
       ring stop and the crossing into ``core_clk``.
     - ``+test=hotremove`` on the last slice with every pending entry
       waiting on a read (16 at the planned depth, 8 at the chosen one),
       one more miss held at the input and a second command during the
       walk, with the internal probes' ``scrub_cycles_from_ring_in``
       against 280
   * - DR-7
     - serious
     - After a core reset alone, entry 0 reuses its ARID and takes an old
       beat as its fill. After a ring reset alone, the FIFO pointers
       disagree and old commands run again. A ring access lost in a core
       reset is not answered, and the ring waits for it.
     - ``core_rst_n`` is the AXI ARESETn. Each crossing FIFO is reset as a
       whole. Accesses lost or refused during a core reset get an error
       response.
     - ``+test=resets``, each reset alone in mid-traffic with reads and a
       ring access in flight, and an access in the first cycle after it
   * - DR-8
     - serious
     - Tag and payload needed 79 bits against 57. Events past a device's
       limit were installed from its sector and then hit.
     - At most 1,024 events per device, so the tag is ``{D, E[9:8]}``. An
       event above ``max_event`` fails in stage 7, hit or not, and installs
       skip such entries.
     - ``+test=errors``: events at and above the limit, one in a cached
       sector, a limit lowered after caching
   * - DR-9
     - serious
     - Two requesters on the two streams that fold to one slice get one
       message per cycle against 2.0.
     - None. One single-port four-way cache per slice looks up one message
       a cycle. The throughput condition is stated, and the workload
       spreads requester IDs.
     - * ``+test=workload`` (``FIGURE hit_msgs_per_cycle`` against 2.0)
       * ``+test=one_slice``, one per cycle with order kept on each
         slice
   * - DR-10
     - minor
     - A sector installed in fixed ways uses one way per set, and rotated
       ways can leave two copies of one key.
     - Rotated ways. Copies hold the same memory data between invalidates,
       and the lowest hitting way is used.
     - ``+test=misses``, refetch of a partly evicted sector
   * - DR-11
     - minor
     - Waiting entries took the requested word, so a neighbour in the
       sector got the wrong leaf.
     - Each waiting entry takes its own word by ``event[1:0]``.
     - ``+test=misses`` with two events of one sector
   * - DR-12
     - minor
     - One merge register per bus cannot absorb a collision without a ready
       along the spine.
     - Queues per slice at the merges with credits back to the slices, and
       skid registers behind the ready inputs.
     - ``+test=backpressure``
   * - DR-13
     - minor
     - The kit's 256x64 SRAM model ORs a write into the old word, and the
       128x64 has no model.
     - Our own SRAM models with plain writes. Read data is registered
       wherever a stage can stall.
     - All bench runs, and the gate-level simulation in sign-off
   * - DR-14
     - minor
     - Revision B's 52% and 50% budgets are not in the locked limits.
     - None. Revision B's sign-off configuration states them under mode
       ``func_revb``, and the base entries are optional there.
     - Revision B sign-off run
   * - DR-15
     - minor
     - With a 16-entry pending queue an 8-bit ARID has a constant bit.
     - The ID is 3 + log2(depth) bits, 6 at the chosen depth of 8.
     - Sign-off structure check
   * - DR-16
     - minor
     - A cell limit of twice the estimate lets synthesis reach three times
       the estimate.
     - None. The limit is a ceiling. The pending-queue depth sets the size
       at first synthesis, and utilization is held by our floorplan check
       and by the outline limit added at RTL freeze.
     - First synthesis cell count in the run records, and the sign-off
       size check
   * - DR-17
     - minor
     - A 2% share of the IR drop for the hub holds only with spread feed
       points, while a slice needs far less than 1%.
     - Shares of 0.5% for the slice and 2.5% for the hub, with feed points
       under bumps at most 50 um apart.
     - Sign-off IR drop of both levels at SS

Cases worked through without a fault: SEC-DED single and double errors, a
foreign requester, all reads outstanding, scan shift, the slice and hub
outlines, pins per edge, spine tracks at the keep-out with M6 over the
slices, the SRAM read cycle, the longest spine stage, both revisions' port
budgets and the 9-cycle hit path.

Second reading
--------------

A later reading of the plan found the cases below. Each was fixed in the
plan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R2-1
     - serious
     - A fill installed the sector's absent leaves, and a later hit on one
       was delivered.
     - Only present leaves with zero reserved bits are installed. A word
       taken from a beat that is absent or has a reserved bit set gives
       NOT_PRESENT.
     - ``+test=errors``
   * - R2-2
     - serious
     - A held message was delivered with the payload it had before an
       invalidate.
     - Invalidate returns the device's held and waiting entries to need
       read.
     - ``+test=invalidate``
   * - R2-3
     - serious
     - A stalled stage 7 held a hot-remove back past 280 cycles.
     - Stages 5 to 7 do not stall. A lookup issues only when the queues
       behind it have room for it and everything ahead of it.
     - ``+test=hotremove`` with a 17th miss and delivery stalled
   * - R2-4
     - serious
     - The walk skipped a line whose tag had a bit error, and ECC later
       restored the tag of the invalidated device.
     - The walk clears all lines that are not clean.
     - ``+test=ecc``
   * - R2-5
     - minor
     - A 10-bit event limit could not describe 1,024 events.
     - The table stores the highest legal event ID.
     - ``+test=errors``
   * - R2-6
     - serious
     - The ring input had no ready, so a packet arriving during a reset or a
       full FIFO was lost.
     - ``ring_in_ready`` and ``ring_out_ready`` were added.
     - ``+test=resets``
