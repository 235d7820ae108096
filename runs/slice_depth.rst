Slice pending-queue depth
=========================

The pending-queue depth was to be set at first synthesis, between 8 and 24, to bring
``irt_slice`` nearest 22,000 cells. We choose 8.

* At depth 16 the slice has 7,008 flip-flops, and four scan chains of at most 1,500 hold
  only 6,000. At depth 8 it has 5,858, and the chains hold 1,463 to 1,465 each.
* Depth 8 gives the cell count nearest the estimate. No depth in the range reaches it.
* The AXI ID is ``{slice, entry}``, 3 + log2(depth) bits, so it narrows from 7 to 6 bits
  and the hub has at most 64 reads outstanding, 8 per slice.
* The hot-remove case of the design review (DR-6) had 16 reads outstanding on the last
  slice. At depth 8 it is every pending entry with a read outstanding, 8 reads, with
  further misses held at the input. The ``hotremove`` testbench run now drives
  ``PQ_DEPTH`` misses into slice 7 and one more behind them.

Depth 8 halves the misses a slice can hold, and with them the reads that cover memory
latency while one slice takes one message a cycle. The testbench figures did not move
(hit throughput 2.000, hit latency 9 cycles, scrub 265 cycles, one slice 1.000 message a
cycle).

Counts
------

ORFS synthesis of ``flow/slice/config.mk`` (flat, ASAP7 LVT and SLVT, WC corner). The
counts include the five SRAMs.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flip-flops
     - cell area (um2)
     - run
   * - 16
     - 38,293
     -
     -
     - figure in the README, from the first synthesis
   * - 16
     - 35,593
     - 7,008
     - 8,212
     - ``make slice-synth``, build/irt_slice/1_synth_stat.txt of 17:57
   * - 16
     - 35,648
     - 7,008
     - 8,224
     - the same after the pending queue's NOT_PRESENT refresh, 18:10
   * - 8
     - 29,858
     - 5,858
     - 7,361
     - scratch synthesis with ``PQ_DEPTH = 8``, build/irt_slice/depth/d8
   * - 8
     - 30,428
     - 5,858
     - 7,332
     - ``make slice-synth THREADS=4`` on branch ``depth8``, build/irt_slice/1_synth_stat.txt
   * - 8
     - 30,673
     - 5,863
     - 7,417
     - ``make slice-synth THREADS=8`` at 9f48309 (valid-bit lookup registered in stage 5, reset registered at entry)

The branch's count is 570 cells above the scratch synthesis with the same flip-flops.
The cause was not looked into.

A hierarchical synthesis at depth 16 (``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``,
build/irt_slice/depth/d16h) shows where the cells go. The modules are mapped apart, so the
sum, 41,819, is above the flat count.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flip-flops
   * - pending queue
     - 12,338
     - 1,832
   * - valid bits
     - 5,792
     - 1,024
   * - fill install
     - 3,375
     - 564
   * - miss handler
     - 3,011
     - 489
   * - lookup compare
     - 2,662
     - 305
   * - input queue
     - 2,343
     - 531
   * - scrub engine
     - 2,140
     - 526
   * - delivery output queues (two)
     - 3,934
     - 924
   * - configuration stop
     - 1,674
     - 342
   * - result stage, lookup issue
     - 2,304
     - 137
   * - completion output queues (two)
     - 2,236
     - 374

Each pending entry costs about 650 cells and 144 flip-flops (the difference between
depths 16 and 8 on the branch, over 8 entries). The rest of the slice is about 25,200
cells, so even an empty queue stays above 22,000. The slice is 38% over the plan at
depth 8 and below the ceiling of 44,000. The size follows from the RTL as written (for
example 1,024 valid-bit flip-flops), not from the depth.

Depth 24 was not synthesized. It moves away from 22,000 and widens the ID.

Depth 8 through global route
----------------------------

Every stage ran with ``THREADS=4`` in this branch's build folder, with
``SLICE_SCAN_LIMIT`` back at 1,500. Timing is functional mode, setup at SS with 5% OCV and
33 ps of uncertainty, hold at FF. Cells are the instances of each database without taps,
SRAMs included.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - flip-flops
     - core side (um)
     - utilization
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - log
   * - synthesis
     - 30,428
     - 5,858
     -
     -
     -
     -
     - 1_synth_stat.txt
   * - floorplan
     -
     - 5,858 scan
     - 120.96 (die 123.12)
     - 53.5%
     -
     -
     - 2_floorplan.log
   * - placed, after ``repair_design``
     -
     -
     -
     -
     - -20.9 / -2,185.4
     -
     - 3_place.log
   * - placed, after ``repair_timing``
     - 31,104
     - 5,858
     - 120.96
     - 55%
     - +0.4 / 0.0
     -
     - 3_place.log
   * - clock tree, before repair
     -
     -
     -
     -
     - -95.5 / -16,374.5
     - -60.8
     - 4_cts.log
   * - clock tree, repaired
     - 39,417
     - 5,858
     - 120.96
     - 60%
     - -0.4 / -0.4
     - +13.6
     - 4_cts.log
   * - global route, before repair
     -
     -
     -
     -
     - -44.8 / -4,662.9
     - +4.9
     - 5_1_grt.log
   * - global route, repaired
     - 40,086
     - 5,858
     - 120.96
     - 60%
     - -24.8 / -705.8
     - +1.5
     - 5_1_grt.log

Against depth 16 (run records "Slice floorplan and placement" and "Slice clock tree and
routing") the core is 8.6 um smaller
on a side. The placed and global-route slacks are close to the depth-16 ones (+1.7 ps,
and -21.3 / -156.6 ps), but the TNS after global route is four and a half times as large.

The placed slice kept two slew violations, which the depth-16 run did not have
(reports/3_place_electrical.rpt). None is left after global route
(reports/5_1_grt_electrical.rpt is empty).

::

   place7852/A                           200.00  212.86  -12.86 (VIOLATED)
   place7878/A                           200.00  204.33   -4.33 (VIOLATED)

The first clock-tree run stopped in hold repair with ``RSZ-0060 Max buffer count reached``,
after 6,795 hold buffers (the default cap of 20% of the instances) and 7.9 ps still short
of the 15 ps margin. Depth 16 needed 3,576. ``flow/slice/cts.tcl`` now raises the cap to
40%. The second run inserted 7,216 hold buffers and met the margin in the repair loop,
and the hold slack at FF was +13.6 ps after legalization.
Why the smaller slice needs twice the buffers was not looked into. The largest setup
skew is 217.7 ps, from a register clocked at 301.7 ps to a clock gate at 117.0 ps
(reports/4_cts_skew.rpt).

Global route on M2 to M5 had no overflow (37.6% of the resources used, M3 the fullest at
52.9%). Repair inserted 653 hold buffers, and the hold slack at FF then fell to +1.5 ps
in the final estimate. The worst setup paths run from ``core_rst_n`` to the valid bits and
from the input ports to the input-queue and fill-install clock gates
(reports/5_1_grt_setup_ss.rpt)::

                         325.2  325.2   clock network delay (propagated)
                         666.6  991.8 v input external delay
       32   24.3   45.5   32.5 1108.5 v place7673/Y (BUFx6f_ASAP7_75t_L)
       19   31.8   36.3   37.3 1225.7 v place5391/Y (BUFx10_ASAP7_75t_L)
                   15.5    0.1 1345.4 v valid_bits.lines[0][424]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         261.0 1372.0   clock network delay (propagated)
                                -24.8   slack (VIOLATED)

Detailed routing, fill, extraction, GDS and the slice's sign-off were not run at depth 8.
The top's floorplan still assumes the depth-16 slice of 131.76 um and has to be redone
with the 123.12 um die.
