Slice clock tree, routing and sign-off
======================================

Run K: the slice again from an empty build on a new machine (1f7993e's flow)
-----------------------------------------------------------------------------

``make slice-gds slice-views THREADS=14`` from an empty build folder under /var/cache, from
22:37 UTC on 2026-12-27, with the slice flow that made run J's slice (53e6fc2's, unchanged at
1f7993e). It does not repeat run J on this machine:

.. list-table::
   :header-rows: 1

   * - step
     - run K
     - run J (53e6fc2)
   * - detailed route (43.0 min)
     - 21,757 violations after the first pass, clean
     - 21,804, clean
   * - route ECO, on the routed slice's extraction
     - setup -35.6 ps at SS, hold -11.6 ps at FF before it; 35 long-wire repeaters, 4 buffers
       and 1 resize by ``repair_design``, 1 hold cell: 40 cells added, 1 resized, 51 nets
     - 31 cells, 41 nets
   * - ECO route (``flow/hub/eco_route.sh``, 14 threads)
     - attempt 1: 5,944 after the first pass, 34 left after 20; attempt 2 (27 nets ripped up):
       7 left (M3 spacing to VDD, M2 and M4 shorts); attempt 3: 4 left, all at x 42.8 to
       43.4 um, y 44.5 to 47.0 um (two shorts, two M3 spacings to VDD on ``net6676``); make
       stopped at 03:02 UTC
     - clean on the second attempt

The four markers lie in the dense spot of the datapath where the route ECO of aa1762f left its
last violations (x 40.1 to 40.6 um, y 46.9 to 47.6 um). A fourth attempt, run by hand with the
script's own steps (the four nets of the markers ripped up, ``flow/hub/eco_route.tcl`` at 14
threads), stood at the same 4 violations from its seventh pass to its thirteenth and was
stopped.

The long-wire step gives each load within 2 ps of the limit a repeater of its own, halfway
to its driver. On this run two nets took most of the 35: ``net5933`` (BUFx6f ``place5934``) 14
and ``net5817`` (BUFx10 ``place5818``) 11, and seven of the repeaters stood in one 5 um square
at x 42 to 45.5 um, y 45 to 48 um, among the markers.

Tried and dropped: one repeater for each group of a net's loads within 10 um of each other,
halfway between the driver and the group's centre (``make slice-gds slice-views THREADS=14``
with that change, by hand, not committed). It put 11 repeaters (16 cells, 27 nets), and its
route was clean on the first attempt after 9 passes (32.6 min). The final stage read setup
+9.5 ps at SS and hold +9.7 ps at FF, but its own report put 35 pins over 195 ps at SS or FF,
up to 310.9 ps, on loads of ``net5933`` that were under the limit before the ECO, and the
slew swap had no SLVT twin for their BUFx6f drivers (a top started on its views was stopped in
synthesis).

The loads were not the cause: the incremental global route of the ECO had taken ``net5933``
from 162 um of guides (27 pins) to 271 um (15 pins) round the dense spot, and its loads from 99
to 283 ps on the route's estimate (``estimate_parasitics -global_routing`` at SS on the routed
slice and on the ECO's global route). The ECO's global route applied the global route stage's
layer adjustment of 0.25 on M2 to M5 on top of every other net's routed wires, which stand as
usage already. With the adjustment at 0 and each group's repeater at the group's centre
(``flow/slice/route_eco.tcl`` of 9d0f55c), the same estimate read 73 to 75 ps
on those loads, 186 um of guides on ``net5933``, and one pin over 200 ps at SS, the ``in_credit``
port (215.2 ps), as on the routed slice before the ECO:

.. list-table::
   :header-rows: 1

   * - step (``make slice-gds slice-views THREADS=14``, 04:39 to 05:21 UTC)
     - figure
   * - route ECO
     - 11 repeaters on long wires, 4 buffers and 1 resize by ``repair_design``, 1 hold cell: 16
       cells added, 1 resized, 27 nets to route again
   * - ECO route
     - 1,083 violations after the first pass, clean after 8 passes on the first attempt (29.8 min,
       peak 19.1 GB)
   * - final, own extraction
     - setup +6.2 ps at SS, hold +9.8 ps at FF; 2 pins over 195 ps before the slew swap, none
       over 200 ps after it
   * - ``signoff run signoff/irt_slice.toml -j 3`` (344e4a5, 05:26 to 06:03 UTC)
     - SIGNOFF PASS, 29 passed; setup +6.2 ps at SS, hold +9.8 ps at FF, DRC and LVS clean,
       drop 0.13%, 35.06 mW; record 19 of 19 against run D's row

.. image:: irt_slice_route.png
   :alt: routed slice of run K

``irt_slice_route.png`` is drawn by the slice's final stage; the copy in the repository is run
K's since 9d0f55c, and the older sections below show that same file.

RTL of 2c15f9f from an empty build: route ECO stage (965b560, aa1762f)
----------------------------------------------------------------------

The clean clone of 2c15f9f ran ``make signoff THREADS=12`` from 07:07 UTC on a new machine with
an empty build folder. The slice went from RTL to its views in 1 h 38 min with the slice
flow of 2c15f9f: detailed route clean in 57 min (21,804 violations after pass 0), and the final stage's
own extraction read setup +5.4 ps at SS and hold -11.6 ps at FF. We stopped the top's run that
followed and read the slice with every layout check of sign-off (``signoff run
signoff/irt_slice.toml --only`` all but the function checks, ``-j 6``, build/signoff/irt_slice_pre)::

   FAIL  electrical   13 of 19 items passed, 170 s
           fail slew/func/SS: 18 pins over; worst _34410_/B1 0.2291 ns (at most 0.2)
   FAIL  slack        34 of 36 items passed, 172 s
           fail hold/shift/FF: -0.011643 ns (at least 0), valid_bits.lines[767]$_DFF_P_/QN to
           valid_bits.lines[765]$_DFF_P_/SI; 1 of 12176 endpoints miss

Every other check passed, DRC, LVS, IR drop and crossings among them.

* Hold: both hold passes of the global route left this scan path short (-24.5 ps, then
  -15.3 ps at FF, RSZ-0064), because its two registers hang on leaves 64 ps apart and the
  driver's other loads are setup-critical.
* Slew: a NAND2x1 SLVT with five loads (229.1 ps) and the far loads of BUFx10 and BUFx6f SLVT
  drivers of long nets (208.1 ps). The final stage's SLVT swap has no twin for them.

The slice flow now has a route ECO stage between the route and the final stage
(``flow/slice/route_eco.tcl``, 5_3_route_eco.odb). It reads parasitics extracted in a session
of their own, because an extraction in the editing session drops the router's patches (its
route then counted 744,439 violations). It puts a repeater halfway to each load within 10 ps of
the slew limit at SS or FF (aa1762f), runs ``repair_design`` on the extracted parasitics, and
gives each hold miss delay cells on its capture branch, as the top's route ECO does. The changed
nets are routed by ``flow/hub/eco_route.sh`` on M2 to M5.

.. list-table::
   :header-rows: 1

   * - run
     - edits
     - route
     - result
   * - 965b560 (hold and ``repair_design``)
     - 3 buffers, 1 resize, 1 hold cell, 11 nets
     - clean in 2 attempts (a lost access point on a scan-enable pin, DRT-1231, then clean)
     - final setup +5.2 ps SS, hold +9.3 ps FF; sign-off without the function checks
       (irt_slice_pre2): slack passed, electrical 11 pins over at SS (208.1 ps) and 13 at FF
   * - aa1762f (long-wire repeaters added)
     - 45 repeaters, 1 resize, 1 hold cell, 57 nets
     - DRT-1231 again, then 5 and 3 violations left after 20 passes, all in one spot at
       x 40.1 to 40.6 um, y 46.9 to 47.6 um; make stopped at 11:51 UTC

We then routed twice more by hand from the third attempt's database with the same route script
(``flow/hub/eco_route.tcl``, 12 threads). Ripping up the nets of the last three violations left
one (``_14690_`` against VSS on M3 at x 40.12 um, the same marker as before). Ripping up the 58
nets of every cell within about 1 um of it left three, all M3 spacing to supply shapes nearby
(x 37.71 and 42.82 um). Each attempt's first pass reroutes the whole block (about 7 minutes), and the 45 repeaters
crowded one dense spot of the datapath.

The stage now gives a repeater only to loads within 2 ps of the limit (8b5cdad). We ran that
script by hand on the same routed slice, in a build folder of its own under /var/cache, with
the commands of the make rule (extraction, route ECO, ``flow/hub/eco_route.sh`` on M2 to M5),
then ``make -o .../5_3_route_eco.odb .../6_final.gds`` for the final stage and the GDS:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - route ECO
     - 29 repeaters, 1 resize, 1 hold cell, 41 nets to route again
   * - ECO route
     - first attempt stopped on DRT-1231 (a scan-enable pin), second clean after 16 passes
   * - final, own extraction
     - setup +5.2 ps SS, hold +8.8 ps FF, 0 pins over 195 ps
   * - sign-off, every layout check (irt_slice_v3, irt_slice_v3b)
     - all pass: slack 36 of 36, electrical 19 of 19, DRC, LVS, drop, power 35.07 mW

A whole sign-off run on it then passed (``signoff run signoff/irt_slice.toml -j 12 --out
build/signoff/irt_slice_v3full``, from a worktree of a65e04c whose build/irt_slice named that
folder)::

   PASS  slack        36 of 36 items passed, 69 s
   PASS  electrical   19 of 19 items passed, 69 s
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS irt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +5.2 ps at SS, hold +8.8 ps at FF, worst slew 190.8 ps, port skew 42.4 ps, clock slew
46.2 ps at TT, drop 0.13% (estimate), 35.07 mW (estimate), mutants 30 of 30 and 19 of 20. The
views for the top were not written from this database, and ``make signoff`` has not yet run
through the stage.

.. image:: irt_slice_route_2c15f9f.png
   :alt: routed slice of 2c15f9f after the route ECO of 8b5cdad (run D), from the final stage


Rebuilt from a clean build folder: SIGNOFF PASS again (ecd8562)
---------------------------------------------------------------

The build folder was empty, so the slice was built from RTL with the flow of 0bb5800, unchanged,
by ``make slice-gds slice-views THREADS=8`` (125 minutes, 8 threads, part of the time beside an
experimental top of 6 threads). Synthesis gave 30,025 cells, detailed routing ended with 0
violations, and the final stage repeated the figures of the run of 0bb5800 to the tenth of a
picosecond although that run used 6 threads for its route.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
     - log
   * - final
     - setup SS / hold FF, own extraction
     - +14.1 / +12.2 ps
     - 6_final.log
   * - sign-off
     - verdict
     - SIGNOFF PASS, 28 checks
     - build/signoff/irt_slice/report.json

``signoff run signoff/irt_slice.toml -j 3 --record --out build/signoff/irt_slice`` (1,689 s, at
d89e4ed, beside the top's run of 8 threads) passed every check, the new outline goal among them::

   PASS  slack        36 of 36 items passed, 738 s
   PASS  drc          3 of 3 items passed, 1496 s
   PASS  mutants      2 of 2 items passed, 1689 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS irt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die is 15,158.5 um2 (goal at most 15,400), power 35.07 mW at SS with the workload (30.77 mW
of it in the SRAMs, an estimate on the kit's typical-only SRAM views), drop 0.28%, coverage
99.7% of lines and 99.3% of branches, mutants 30 of 30 and 19 of 20, as at 0bb5800.

Slew repaired with margin at global route: SIGNOFF PASS (0bb5800)
-----------------------------------------------------------------

The run of 76fadbe was OPEN on slew alone: 20 pins up to 214.6 ps at SS, the loads of two
placement buffers (fanout 29 and 24) that global route's repair had passed with no margin. Its
repair now works to 160 ps (``repair_design -slew_margin 20 -cap_margin 10``, flow/slice/grt.tcl);
placement and tree are those of 76fadbe. ``make THREADS=6 slice-route``, then
``make THREADS=6 slice-final slice-gds slice-views``, beside a top run of 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - log
   * - global route, repair
     - 14 slew misses at 160 ps, 19 buffers in 13 nets; functional setup -6.5 ps SS, hold +15.3 ps FF
     - 5_1_grt.log
   * - detailed route
     - 0 violations, 94 minutes
     - 5_2_route.log
   * - slew and setup ECO
     - 0 pins over 195 ps at SS or FF, no swap
     - 5_3_slew_eco.log
   * - final, own extraction
     - setup +14.1 ps SS, hold +12.2 ps FF
     - 6_final.log

Sign-off (``signoff run signoff/irt_slice.toml -j 4 --record --out build/signoff/irt_slice``,
1,573 s) passed::

   PASS  electrical   19 of 19 items passed, 888 s
   PASS  slack        36 of 36 items passed, 889 s
   PASS  ir           2 of 2 items passed, 1217 s
   PASS  drc          3 of 3 items passed, 1390 s
   PASS  mutants      2 of 2 items passed, 1573 s
   SIGNOFF PASS irt_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +14.7 ps at SS (fill_install), hold +12.2 ps at FF, worst slew 191.7 ps
(``in_credit``), drop 0.25% VDD and 0.28% VSS (1.74 mV), port skew 26.5 ps at SS, clock slew
45.0 ps at TT, power 35.07 mW, 30,025 synthesized cells, mutants 30 of 30 and 19 of 20,
coverage 99.7% of lines and 99.3% of branches. The figures are in runs/signoff.csv.

.. image:: irt_slice_route.png
   :alt: routed slice

Straps every 2.7 um, setup and slew by SLVT swaps (6723beb)
-----------------------------------------------------------

The RTL is that of the freeze (8212071). The M5 straps now stand 2.7 um apart and are 0.216 um
wide (5.4 um and 0.12 um before). The last sign-off put the worst drop (0.66%) at a clock leaf
buffer at the end of a row beside the device table's halo, 5.2 um of rail from the next via
stack, and the top's drop analysis feeds each slice's current into its M5 pins at the slice's
centre line, where the thin straps took about 10 mV of the top's 32 mV. Flow of 6723beb at
8 threads (``make slice-route``, then ``make slice-gds slice-views``):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - utilization
     - log
   * - placed
     -
     -
     - 55%
     - 3_place.log
   * - tree, repaired, functional
     - +2.1
     - +9.9
     - 60%
     - 4_cts.log
   * - global route, repaired, functional
     - -8.5
     - +15.6
     - 63%
     - 5_1_grt.log
   * - routed, own extraction
     - -6.2
     - +14.0
     -
     - 5_3_slew_eco.log
   * - after the setup and slew swaps
     - +11.2
     - +14.0
     -
     - 6_final.log

The router ended clean after 14 passes (20,591, 5,095, 4,386, 287, 64, 23, 19, 19, 1, 1, 1,
1, 1, 0) in 60 minutes. The misses at global route and after routing run from way 0's read
data through the ECC syndrome into stage 7 (``lookup_compare.stage7_single_syndrome``), with the
SRAM clocked 100 ps after the capture register. The final stage gives 50 cells on paths within
5 ps of setup their SLVT twins (cells within 15 ps of hold keep theirs), then the drivers of
pins over 195 ps at SS or FF::

   setup ECO: before, setup WNS -6.2 ps at SS
   setup ECO: after, setup WNS 11.2 ps at SS, hold WNS 14.0 ps at FF, 50 cells to SLVT
   slew ECO round 0: 42 pins over 195 ps at SS or FF, 5 drivers swapped
   slew ECO round 1: 24 pins over 195 ps at SS or FF, 0 drivers swapped

The 24 pins left are loads of two high-fanout buffers (``place6715``, ``place6799``) that are
SLVT already, so a threshold swap cannot mend them.

Sign-off of this database (``signoff run signoff/irt_slice.toml -j 4 --record``, on the final
stage of 6723beb) is in runs/signoff.csv. The drop now passes: 1.74 mV, 0.28% against 0.5%
(0.56% on VDD and 0.66% on VSS in the run of d5ea196). Setup
is +11.2 ps at SS and hold +14.0 ps at FF. It fails::

   FAIL  electrical  fail slew/func/SS: 20 pins over; worst _33605_/C 0.2146 ns (at most 0.2)
   FAIL  grid        fail connected/VDD: 4 pins and shapes are cut off: M4 (21.510um, 3.903um) - (48.726um, 3.927um), ...
                     fail connected/VSS: 2 pins and shapes are cut off

and the first sign-off run of this flow (build/signoff/irt_slice_r6, before the M4 via
removal) failed drc on 16 markers of V4.M4.EN.1 in the sampled windows: pdngen ends an M4
strap flush with its last via to an M5 strap, where M4 encloses the via on one side only. The
final stage took those 128 end vias out, which cut six straps that had no other via off the
grid. Both are in signoff/pending.

Post-route ECO with cell insertion (not in the flow)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Buffering the two high-fanout nets on the routed database, legalizing the new cells alone and
routing the changed nets again was tried three times and dropped:

* Extracted in the ECO's own session, the router met 733,492 markers in its first pass, and
  the earlier slice ECO of 00757fb met 1.5 million. With the parasitics read from a file
  written by a session of its own, a 430-cell hold test on the previous slice met 392.
* With seven new cells, the router stopped 10 minutes in with DRT-1231 on
  ``valid_bits.lines[136]$_DFF_P_/SE``, a neighbour of a new buffer. Taking the wires off every
  net of the 594 cells within 2 um, and padding the new cells by a site, did not prevent it.

RTL of 8212071: routed, timing met
----------------------------------

The RTL of 11aa861 registers ``slice_id`` at the slice's entry, which took the compare of the
captured fill ID with ``slice_id`` (a 60% input) off the beat clock gate's enable, the worst path
(-2.2 ps) of the run below at global route. Synthesis gave 30,030 cells, 7,850 um2 with the
SRAMs, so the square core came back to 120.96 um (die 123.12 um). The slice of 8212071 is the
same netlist (the change of 8212071 is in the top). Flow of d5ea196, 8 threads
(``make slice-grt``, then ``make slice-gds slice-views``), logs in build/irt_slice/logs:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - log
   * - placed
     - +18.3
     -
     - 3_place.log
   * - tree, repaired, functional
     - +2.1
     - +9.9
     - 4_cts.log
   * - global route, before repair
     - -41.5
     - -14.6
     - 5_1_grt.log
   * - global route, first hold pass, functional
     - +3.9
     - +0.9
     - 5_1_grt.log
   * - global route, second hold pass, functional
     - +3.9
     - +15.0
     - 5_1_grt.log
   * - final, own extraction
     - +3.7
     - +15.7
     - 6_final.log

The router ended clean after eight passes (16,960, 3,504, 2,666, 144, 17, 6, 6, 0). The first
hold pass at global route reached +25 ps on its own estimate; legalizing its 354 buffers (6% of
the area) and routing the clock wires again left +0.9 ps on scan hops between gated and free
registers, and the second pass brought that to +15.0 ps.

The slew ECO (scripts/slew_eco.tcl) found one pin within 5 ps of the limit and gave its driver
the SLVT twin::

   slew ECO: in_credit, place7261 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   slew ECO: 1 pins over 195 ps, 1 drivers to swap, 0 left

Before it, sign-off of this database (``build/signoff/irt_slice_r4pre``) failed electrical on
that pin (in_credit 204.2 ps against 200 ps) and ir, and passed slack and 24 other checks. A
first version of the ECO extracted the database in the final session before writing it,
which drops the router's patches, and lvs then found seven M2 patches missing from the GDS;
the list is now made in a session of its own.

Scan shift on the routed database (``make scan-shift-slice
SCAN_SLICE_DB=build/irt_slice/6_final.odb``): 4 chains, 5,866 flops, longest 1,467, 3,062
cycles, 0 failing.

Depth 8, valid-bit lookup registered in stage 5 (9f48309, superseded)
---------------------------------------------------------------------

The RTL of 9f48309 reads the valid bits in stage 5 and registers them, and registers
``core_rst_n`` at the slice's entry. Synthesis gave 30,673 cells (5,863 flops), 85 um2 more
than before, which put the square core one grid step up, to 123.12 um (die 125.28 um).
The flow of 9f48309 (``make slice-grt``, then ``make slice-gds slice-views``, 8 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold WNS FF (ps)
     - log
   * - placed
     - +53.6
     - 0
     -
     - 3_place.log
   * - tree, repaired, functional
     - +2.6
     - 0
     - +8.0
     - 4_cts.log
   * - global route, repaired, functional
     - -2.3
     - -3.3
     - +6.7
     - 5_1_grt.log
   * - final, own extraction
     - -3.3
     - -6.3
     - +5.1
     - 6_final.log

Against the depth-8 run above, placement gained 53 ps and the final stage 28 ps. The
router ended clean after eight passes (15,911, 3,100, 2,626, 178, 19, 17, 17, 0).

Sign-off's timing groups on this database (``signoff run signoff/irt_slice.toml --only
slack,clocks,electrical -j 4 --out build/signoff/slice_r2_timing``) agree with the final
stage to the picosecond::

   OPEN  slack    fail setup/func/SS: -0.003341 ns (at least 0), fill_install.fill_id_captured[0]$_DFF_P_/QN
                  to fill_install.beat_rotation[1]$_DFF_P_/D; 2 of 12175 endpoints miss, by 0.006329 ns in all
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst ar_addr[4] 0.2013 ns (at most 0.2)
   PASS  clocks   10 of 10 items passed
   figures: period_ns=1.111 setup_slack_ns=-0.003341 hold_slack_ns=0.005053

The rtl check passes on this netlist (``--only rtl``, 7 of 7 items): with the valid bits
declared as a packed array, synthesis no longer turns them into a widened memory.

Timing ECO on the routed database (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scripted ECO (extraction of the routed database, setup repair with a 5 ps margin and
hold repair with 12 ps, legalization of the 84 new or resized cells only, incremental
global route, detailed route) sent every net back through the detailed router: it read
405,143 guides and counted 1,506,379 markers at 80% of its first pass, 12 minutes in, and
was stopped. The stage was taken out of the flow. The global-route stage now repairs
with margins instead (setup 10 ps in the functional mode, hold 25 ps), and reads the
constraints again on the route's parasitics, since the port budgets follow the mean
clock arrival; that run is recorded below when it ends.

Depth 8: routed and signed off once
-----------------------------------

The depth-8 slice (commit 2578e52's flow, fill fixed in fdaecf3) went from its global
route (-24.8 ps at SS) through detailed routing, fill, extraction, GDS and views
(``make slice-gds slice-views THREADS=6``, then THREADS=8 after the fill fix). The router
ended clean:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - initial
     - 16,324
     - 12
   * - 1
     - 3,142
     - 16
   * - 2
     - 2,438
     - 15
   * - 3
     - 114
     - 8
   * - 4
     - 9
     - 1
   * - 5, 6
     - 1
     - under 1
   * - 7
     - 0
     - 1

The final stage first stopped with ``DPL-0050 No fillers found for SLVTN``: the filler
placer takes the implant of a gap from its row, so the SLVT fillers are now listed too.

From build/irt_slice/logs/6_final.log (own extraction, functional mode)::

   Final at slow: setup WNS -31.4 ps, TNS -2088.9 ps, hold WNS 26.2 ps, TNS 0.0 ps
   Final at fast: setup WNS 109.9 ps, TNS 0.0 ps, hold WNS 0.1 ps, TNS 0.0 ps
   Design area 8783 um^2 60% utilization.

The whole sign-off run (``signoff run signoff/irt_slice.toml -j 8 --out
build/signoff/irt_slice``, 13 minutes) ended SIGNOFF FAIL with 25 checks passing, among
them lock, design, bench, coverage, mutants, gatesim, equiv, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, clocks,
electrical and sdc. It failed slack, rtl and record::

   FAIL  slack   fail setup/func/SS: -0.026902 ns (at least 0), lookup_issue.stage6_set[2]$_DFF_P_/QN
                 to lookup_compare.stage7_single_word[1]$_DFF_P_/D; 61 of 12165 endpoints miss, by 0.3129 ns in all
   FAIL  rtl     fail outputs: 1 of 286 outputs differ from the RTL: in_credit
                 fail registers: 2447 of 4863 registers' next states differ from the RTL
                 fail macros: 36 of 374 macro inputs differ from the RTL
   ERROR record  runs/signoff.csv has no row for irt_slice

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - -26.9 / +73.7 / +123.5 ps
   * - hold slack, func FF / SS
     - +0.07 / +26.2 ps
   * - clock skew, latency at SS
     - 65.5 ps, 270.3 ps
   * - port skew
     - 33.7 ps
   * - cells placed / logic / registers
     - 40,081 / 27,471 / 5,858
   * - utilization
     - 60.0%
   * - IR drop
     - 1.92 mV, 0.31% (limit 0.5%)
   * - power at SS, workload
     - 35.0 mW, of which SRAMs 30.8 mW
   * - mutants, coverage (slice in place)
     - 30 of 30 and 19 of 20; 99.7% lines, 99.3% branches

.. image:: irt_slice_route.png
   :alt: routed slice

The worst setup path reads the valid bits of the set that stage 6 holds through a
25-cell select into stage 7's single-word flag. The next worst start at ``core_rst_n``,
whose 60% input budget leaves 40% to fan out to the 1,024 valid bits. Both call for RTL
changes: the valid bits of the next set taken into a register one stage earlier, and
the slice's reset taken into a register at its edge with the top's reset tree one
register shorter, so that every leaf stays three registers from the synchronizer. The
hold margin at FF is 0.07 ps, under the 4 to 6 ps that flat timing can take from it.

Depth 16 (superseded)
---------------------

The placed slice (runs/slice_place.rst) goes through the project's own clock tree, global
route, detailed route and fill scripts, one database a stage in build/irt_slice. Every
figure below is from functional mode at SS with 5% OCV and 33 ps of setup uncertainty, or
at FF for hold, unless a line says otherwise.

Clock tree
~~~~~~~~~~

The tree is built of ``BUFx12f`` with the clock wire estimated on M5 (19 ohm/um) rather than
the platform's 51 ohm/um. The SRAMs' clock pins are taken off the clock net before the
tree is built and then joined to the nearest leaf of the ungated register tree, so that the
tree builder does not give them a macro tree of their own. A first run joined one way to a
leaf behind a pending-queue clock gate, so the search now follows buffers alone from the
clock port.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold WNS at FF (ps)
   * - tree built, before repair (both modes' paths)
     - -126.3
     - -54,310.4
     - -50.0
   * - after setup and hold repair, functional
     - +0.2
     - 0.0
     - +10.8

Hold was repaired at both corners with a margin of 15 ps, which took 3,576 buffers, most of
them on the scan paths between neighbouring flops and on inputs with a minimum delay of 0.
The latest register clock pin is reached at 345 ps and the earliest clock gate at 141 ps
(reports/4_cts_skew.rpt). Utilization went from 54% to 59%.

Global route
~~~~~~~~~~~~

M2 to M5 with a 0.25 capacity reduction routed without overflow (39% of the resources
used, M3 the fullest at 54%).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold WNS at FF (ps)
   * - global route, before repair
     - -57.3
     - -3,089.4
     - -16.6
   * - after repair, functional
     - -21.3
     - -156.6
     - +8.5

The worst paths run from the captured fill ID through the read record and the valid bits
of the sector's sets to the install rotation (``fill_install.beat_rotation``), 23 cells deep.

Detailed route
~~~~~~~~~~~~~~

The router works on M2 to M5 with eight threads and needs about 19 GB. A first run was
stopped by the kernel's out-of-memory killer in its second optimization pass, while other
jobs shared the machine. The second run, from the same global route, counted these
violations (build/irt_slice/logs/5_2_route.log):

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - initial
     - 22,005
     - 12
   * - 1
     - 5,610
     - 16
   * - 2
     - 5,053
     - 16
   * - 3
     - 618
     -
   * - 4
     - 187
     -
   * - 5
     - 71
     -
   * - 6
     - 50
     -

The route had not ended when this note was written, so the fill, the extracted timing,
the GDS, the views and the whole sign-off run are still open. They are chained behind it
(``make slice-gds slice-views``, then ``signoff run signoff/irt_slice.toml --out
build/signoff/slice``), with logs in build/irt_slice/logs/make_final_1.log and
signoff_full.log.
