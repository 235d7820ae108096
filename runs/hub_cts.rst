irt_hub clock tree
==================

The top's core_clk reaches 10,161 registers, 9,391 of them behind clock gates (the top has 182 ICGx1) and
770 without one, and the clock pins of the eight slices. The depth-8 slice's SS view gives
clock paths whose midpoint, 248.8 ps, we take as its insertion delay (167.4 ps at FF, against
263.5 and 176.6 ps at depth 16). A slice pin is balanced when its arrival plus that insertion
delay equals the mean arrival of the top's registers, so that the registers on both sides of
each slice port see the same clock.

Every figure below is at the placement's parasitic estimate, from ``scripts/clock_report.tcl``
unless a tool report is named. Skew there is the spread of the registers' arrivals, each taken
midway between early and late. ``report_clock_skew`` is of no use for the balance, since it counts
a slice's clock pin as a register (386.8 ps on this tree).

Tree
----

``make hub-cts`` runs two sessions, because a second ``clock_tree_synthesis`` in one session stops in
characterization (CTS-0065).

* The first (flow/hub/cts_tree.tcl) takes the slices and the 770 free registers off core_clk and
  builds the tree for the clock gates with ``-no_insertion_delay``. It then hangs a root buffer for
  the free registers on the gate tree's root.
* The second (flow/hub/cts.tcl) builds the free registers' tree below that buffer and the slices'
  trunk, a chain of BUFx16f from the east pin along the spine with a BUFx12f tap for each column
  of two slices. The gate tree's root hangs on the trunk buffer nearest to it.
* Pads (BUFx4f, about 17 ps each at SS) bring the free registers' mean to the gated registers'
  mean and each column's pins to the register mean less the insertion delay. The west column is
  the latest, so the register tree is delayed at its root and the other columns are padded to it.
* The SDC is read again, so that the port budgets refer to the balanced registers, and timing is
  repaired, hold with a margin of 5 ps and the HB delay cells freed.

The tree is unchanged from depth 16. What changed ahead of it is the scan stitch (see the
placement note), and the SDC is now read again after the pads and before repair.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - slice depth
     - skew SS (ps)
     - mean register arrival SS (ps)
     - slices against registers SS (ps)
     - pads
   * - 9
     - 16
     - 80.0
     - 631.6
     - -4.3 to +5.9
     - 36
   * - 10
     - 8
     - 67.8
     - 599.7
     - +1.1 to +12.8
     - 34

Run 9 is the last depth-16 tree. Run 10 is ``make hub-cts THREADS=3`` on placement run 5, and its
database is ``build/irt_hub/4_cts.odb``. From its log::

   taken off core_clk: 8 slices, 770 registers without a clock gate
   free registers round 0: mean 457.6 ps, gated 482.0 ps, 1 pads
   round 0: registers mean  480.8 ps, goal  602.8 ps
   clock pads: 34
   clock slow: 10161 registers, insertion delay min 577.4 mean 599.7 max 645.2 ps, skew 67.8 ps
   clock slow: 8841 port registers and 8 slices (pin + insertion) from 577.4 to 645.2 ps, skew 67.8 ps

Result (run 10)
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - register arrival min / mean / max (ps)
     - 577.4 / 599.7 / 645.2
     - 352.5 / 370.7 / 398.4
   * - skew among the top's registers (ps)
     - 67.8
     - 45.9
   * - skew among port registers and slices (pin + insertion) (ps)
     - 67.8
     - 49.4
   * - slice pin arrival (ps)
     - 352.1 to 363.7
     - 203.7 to 234.5
   * - slice pin + insertion against register mean (ps)
     - +1.1 to +12.8
     - +0.5 to +31.3

The balance is made at SS. At FF the slices' insertion delay is 81 ps shorter while the trunk and
pads shrink less, so the western columns come up to 31 ps late there.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - hold endpoints
     - hold cells
   * - run 9, balanced tree
     - -59.0
     - -199.7
     - -114.2
     - 2,693
     -
   * - run 9, after repair
     - -39.2
     - -105.3
     - +3.7
     -
     - 5,716
   * - run 10, balanced tree
     - -50.0
     - -467.0
     - -95.1
     - 641
     -
   * - run 10, after repair
     - +13.9
     - 0
     - +5.1
     -
     - 897 (635 HB)

In run 10 repair found 641 endpoints inside the 5 ps hold margin, against 2,693 misses at depth
16, and inserted 897 buffers, 635 of them HB delay cells. The stitch by clock gate leaves 190 shift
hops between gated branches, which explains most of the drop. Setup repair then closed every
endpoint, the worst of them the AXI address gate's enable (+13.9 ps).

The database holds 34,270 cells (taps and slices not counted), of which 1,786 (5.2%) are SLVT.
183 lines of the report exceed a limit, all of them slew on the south and north port nets, at
most 215.9 ps against 200.

Open
----

* The slice's view still comes from its database after the tree. The top has to be abstracted
  again once the slice's routed views exist.
* At FF the western slices arrive up to 31 ps after the register mean.
