irt_hub clock tree
==================

Clock-gate banks and far sinks (65a497c, d89e4ed, fdeccdd)
-----------------------------------------------------------

The routed top of 0bb5800 had 115.7 ps of register skew at SS and failed port skew on one
delivery-queue register, 72 ps after the mean (at most 55.6 ps). The distribution of the
registers' arrivals on an experimental top (this flow on the slice's views written after its
tree, ``make hub-cts HUB_BUILD=build/hub_exp SLICE_DB=build/irt_slice/4_cts.odb``) showed two
causes:

- The builder balances each clock gate's registers on their own, and a gate with a bank of 64
  or 128 registers sits one or two BUFx12f levels below its ICGx1 where a bank of 35 has none.
  The banks' means spread from 464 to 543 ps at SS.
- The far-sink copies: one copy of a leaf buffer, placed at the centre of four far sinks that
  lay apart, clocked them 57 ps after the rest of the free registers.

The tree stage now pads every bank ahead of its gate's clock pin up to the latest bank (at most
60 ps after the median), and moves each sink over 40 um from its leaf to the nearest leaf of the
same tree, with a copy only where no leaf is within 40 um. The register tree is delayed at its
root to meet the west slices anyway, so the pads cost little insertion delay.

On the route the arrivals moved again: at the experimental top's global route one branch of the
free registers' tree came out 50 ps after the rest at SS (skew 94.1 ps). The global route stage
now pads each bank (a gate's registers, or a free leaf buffer's) to the registers' 97th
percentile at SS in two rounds, each followed by a new route, before the column balance.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - register skew SS / FF (ps)
     - register insertion mean SS (ps)
   * - experimental top, banks not yet padded
     - tree
     - 85.2 / 72.7
     - 594.1
   * - experimental top, banks padded, far sinks moved
     - tree
     - 29.9 / 29.6
     - 599.4
   * - experimental top, no balance on the route
     - global route, repaired
     - 94.1 / 81.2
     - 681.8
   * - top of this flow (``make hub-gds THREADS=8``), before the banks
     - tree
     - 67.8 / 53.9
     - 507.8
   * - same, banks padded (597 pads)
     - tree
     - 45.7 / 37.0
     - 612.6
   * - same, banks balanced on the route (887 pads), columns
     - global route, repaired
     - 53.8 / 59.8
     - 760.8

From the tree and global route logs (``scripts/clock_report.tcl``)::

   gate balance round 0: 181 banks from 481.4 to 538.5 ps, target 538.5 ps, 331 changes
   gate balance: 597 pads, 0 gates resized
   clock slow: 10205 registers, insertion delay min 594.6 mean 612.6 max 640.3 ps, skew 45.7 ps
   banks round 0: registers from 676.8 to 781.8 ps at SS, target 744.0 ps, 504 pads
   banks round 1: registers from 737.8 to 821.2 ps at SS, target 803.4 ps, 383 pads
   clock slow: 10205 registers, insertion delay min 744.3 mean 760.8 max 798.1 ps, skew 53.8 ps

The cost is insertion delay: the registers' mean at SS rose from about 600 ps to 761 ps at
global route, because each round of pads also made the latest registers later (the route
changes under the pads). The padded target on the route chases the latest bank, so a third
round was left out. The slices' columns stood +6.7 to +18.0 ps after the registers' mean at FF.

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
