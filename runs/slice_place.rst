Slice floorplan and placement
=============================

RTL of 11aa861
--------------

``make slice-grt THREADS=8 SLICE_BUILD=build/irt_slice_r4`` on the RTL of 11aa861 (slice_id
registered at entry), the netlist that the routed slice of 8212071 uses::

   Floorplan: 7849.7 um2 of cells and SRAMs, core 120.96 um square, die 123.12 um
   Placed at SS: WNS 18.3 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - utilization at placement
     - 54.2% (7,928 of 14,631 um2)
     - ``make check-floorplan`` on 3_place.odb
   * - SLVT at placement
     - 10.1% of 30,454 cells
     - ``make check-vt-share`` on 3_place.odb
   * - scan chains
     - 1,467, 1,467, 1,467, 1,465 flops
     - scan shift on the routed database

.. image:: irt_slice_place.png
   :alt: placed slice

``irt_slice`` is placed by the project's own scripts (``make slice-place THREADS=4``) from the
synthesized netlist at a pending-queue depth of 8. The placed slice meets setup at SS with
5% OCV and 33 ps of uncertainty under ideal clocks, so no RTL change was needed at this
stage. The depth-16 figures are kept in the last column of each table.

.. image:: irt_slice_place.png
   :alt: placed slice

Floorplan
---------

The flops take their scan master (``SDFHx1``) before the core is sized, so that the outline
holds the scan netlist. All 5,858 ``DFFHQNx1`` were swapped. The core comes out at 120.96 um
square (die 123.12 um), larger than the 115 um of the plan, because the slice has 30,428
cells against 22,000.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 8
     - source
     - depth 16
   * - cells and SRAMs, scan netlist
     - 7,833 um2
     - build/irt_slice/logs/2_floorplan.log
     - 8,808 um2
   * - core / die side
     - 120.96 / 123.12 um
     - same
     - 129.60 / 131.76 um
   * - utilization after placement
     - 55% (7,985 um2)
     - build/irt_slice/logs/3_place.log
     - 54% (9,012 um2)
   * - placed cells, taps left out
     - 31,104
     - instances of build/irt_slice/3_place.odb
     -
   * - placed cells in rows
     -
     - placement note of the early sign-off run
     - 36,669

Scan
----

The chains are stitched by location right after global placement (``flow/slice/scan.tcl``),
so that repair and the placed timing include them. The flops are cut into four bands from
west to east by count. Each chain enters its band at the north edge, runs south through the
western half in rows and returns north through the eastern half. The scan ports get their
own buffers. The slice has no synchronizer, so no chain can end on a first stage.

The chains carry 1,465, 1,465, 1,465 and 1,463 flops (3_place.log), within the limit of
1,500 that ``SLICE_SCAN_LIMIT`` in the Makefile states. At depth 16 the slice had 7,008
flops, and the limit had been raised to the 1,752 that four chains needed.

Timing
------

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS (ps)
     - TNS at SS (ps)
     - log
     - depth 16 WNS / TNS (ps)
   * - after ``repair_design``, ideal clocks
     - -20.9
     - -2,185.4
     - 3_place.log
     - -48.0 / -14,966.5
   * - placed, after ``repair_timing``
     - +0.4
     - 0.0
     - 3_place.log, reports/3_place_setup_ss.rpt
     - +1.7 / 0.0

The worst placed paths start at ``core_rst_n``, which enters at 60% of the period and fans
out to the 1,024 valid bits and the other reset flops::

                         666.6  666.6 ^ input external delay
        1    1.0   11.0    3.0  669.6 ^ core_rst_n (in)
        4   22.7  101.0   50.6  720.2 ^ input52/Y (BUFx3_ASAP7_75t_L)
       ...
       16   21.2   95.1   55.3  980.1 ^ place5393/Y (BUFx3_ASAP7_75t_L)
                   16.3    0.0 1049.0 ^ valid_bits.lines[0][326]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                  0.4   slack (MET)

Two slew violations remained (reports/3_place_electrical.rpt), where the depth-16 report
was empty. None is left after global route (reports/5_1_grt_electrical.rpt is empty).

::

   place7852/A                           200.00  212.86  -12.86 (VIOLATED)
   place7878/A                           200.00  204.33   -4.33 (VIOLATED)

The early sign-off run was made on the depth-16 database (``signoff run
signoff/irt_slice.toml --early build/irt_slice/3_place.odb --out build/signoff/slice_early``)
and gave SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and exceptions
passing. It was not repeated at depth 8.
