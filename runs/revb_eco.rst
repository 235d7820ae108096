Revision B ECO
==============

Revision B moves the 132 delivery pins (``dlv0_*``, ``dlv1_*``) from the north edge to the east
edge at a 50% output budget and gives the R channel a 52% input budget. It is made by ECO on
the routed base top (``make revb``, flow/revb.mk), which leaves the base database, its RTL and
its scripts as they are. No register is added or moved, so the clock tree and the scan chains
stay as the base built them.

The stage
---------

- ``eco/revb.tcl`` (the stage of e74088b, which produced the best routed database) holds every clock net and every cell that drives one (odb dont-touch), puts
  the delivery pins on free M4 and M6 tracks of the east edge nearest the spine's middle line,
  two tracks from any other pin and with the base's east pin shapes, and removes the fill. Each
  delivery net is cut into pieces of at most 100 um: BUFx4f repeaters from the output drivers
  towards the pins, BUFx12f from the two ready pins towards their loads. The delay cell that the
  base's hold repair put after each ready pin takes the plain buffer of its own width in place,
  if the input keeps 10 ps of hold at FF. Only the new repeaters are legalized (every other
  placed cell is locked), the delivery nets lose their north wires, and the global route runs
  incrementally. In it, and in every later global route of revision B, the ready inputs'
  repeated nets take the clock nets' layer range, M4 to M7 (``eco/revb_ready_layers.tcl``): they
  are typed CLOCK for the global route alone and typed SIGNAL again before the database is
  written.
- ``flow/hub/eco_route.sh`` with ``flow/hub/eco_route.tcl``, the base's ECO route, routes in
  detail. A stop on DRT-1231 is caught by the script, which removes the named pin's net wires and
  starts again from the global route, at most three times.
- Two rounds of the base's post-route repair (``flow/hub/route_eco.tcl``, make target
  ``5_3_route_eco.odb``) under revision B's constraints, each on its own extraction:
  ``eco/revb_repair.tcl`` first takes the base's port cells off the two ready inputs' repeated
  paths and adds one repeater halfway on each last piece; then come the base's repeaters on
  long wires, hold cells on the capture branch (6 ps margin at FF, TT and SS), repair_design,
  legalization of the new cells alone and the ECO route. From 808360c. From round 2
  (35dfcff), eco/revb_detours.tcl puts repeater chains on the loads over the slew limit before
  the round's repairs, and on the nets that its global route detours after it (see the
  second repair round below).
- A setup round (make target ``5_4_setup.odb``): the base's post-route repair once more, whose
  own edit, ``eco/revb_setup.tcl``, copies the slowest gate with several loads on each path still
  under 5 ps of setup slack at SS, one drive strength up, for that path's branch, with the path
  on the copy's faster like pin (A2 of an AO21); then ``eco/revb_after_route.tcl`` judges the
  nets that its global route routed again, as in repair round 2, and the ECO route follows. A
  round with nothing to repair writes no database, and the repaired ECO goes on as it is. From
  2c15f9f's top (see below).
- ``scripts/slew_eco.tcl``, the base's own post-route step, lists SLVT swaps for setup (5 ps
  margin) and slew (195 ps) on the setup round's extraction under ``eco/irt_hub_revb.sdc``, and
  ``eco/revb_final.tcl`` applies them with the fill and writes 6_final.odb, .def, .v and .sdc.
  The GDS is merged as the base's.
- ``eco/revb_timing.tcl`` extracts a database on its own and reports it under revision B's
  constraints at SS and FF, once for the base and once for the ECO.

The revision B constraints (``eco/irt_hub_revb.sdc``) read the base SDC as mode ``func`` for
``func_revb`` and then set the R and delivery budgets again (577.7 ps and 555.5 ps). On the
experimental top's floorplan, ``check_setup -verbose`` gave the same report with them as with
the base SDC in both modes, and ``read_sdc`` reported no unmatched name.

Revision B on run J's top
-------------------------

``make revb THREADS=10`` (947481c's flow, whose revision B stages equal 713e1ac's) on run J's
top and slice GDS, from 15:31 UTC, beside the top's sign-off:

.. list-table::
   :header-rows: 1

   * - stage
     - what it found and did
     - result
   * - ECO (``eco/revb.tcl``)
     - 132 delivery pins on the east edge (y 145.3 to 156.8 um), 398 repeaters on the 132
       delivery nets, 134 port buffers and delay cells moved to their logic, 10 ready nets
       spaced, the ready inputs' delay cells ``hold36963`` and ``hold36970`` to plain buffers
       (hold at FF 96.5 and 78.8 ps)
     - placement estimate at SS: delivery outputs +159.2 ps, delivery inputs -31.2 ps, R inputs
       -42.8 ps
   * - ECO detailed route (15:33 to 16:47)
     - attempt 1 stopped on DRT-1231 after 16.4 min (a scan input of a delivery queue
       register); attempt 2: 9,200 violations after pass 0
     - clean, 10 threads, peak 20.9 GB
   * - repair round 1
     - setup -115.7 ps at SS, hold +2.5 ps at FF: the ready inputs' four port cells removed and
       2 ready repeaters, 44 long-wire repeaters, 169 hold cells; 215 cells, 338 nets
     - route clean in 33.5 min (2,764 after pass 0)
   * - repair round 2
     - setup -44.4 ps at SS, hold +4.0 ps at FF: 2 detoured nets, 4 repeaters; 52 hold cells;
       56 cells, 91 nets; 0 pins over 150 ps after its global route
     - route clean in 30.7 min (246 after pass 0)
   * - setup round (``5_4_setup.odb``)
     - 2 endpoints under 5 ps at SS: ``dlv0_ready`` into ``u_delivery0.u_output_register``'s
       main gate enable (-44.4 ps) and skid gate enable (-37.7 ps), both through ``_35312_``
       (AO21x1, five loads, 62.4 ps), copied twice as AO21x2; three wires of the path split
       (28.8, 27.4 and 25.9 ps); 1 long-wire repeater, 2 hold cells; 8 cells, 16 nets
     - route clean in 35.2 min (305 after pass 0)
   * - final stage (to 18:46)
     - setup -47.4 ps at SS before the swaps; 11 cells to SLVT; 5 pins over 195 ps left, the
       copies' and three gates' ``A2`` on ``net25845`` (``wire25848`` has no SLVT twin)
     - setup -9.5 ps at SS (TNS -15.9 ps), hold +6.0 ps at FF; 5 slew pins over the limit

Sign-off: ``signoff run signoff/irt_hub_revb.toml -j 11 --record --out build/signoff/irt_hub_revb``
(fe30976, 18:46 to 19:20 UTC) ends SIGNOFF FAIL, 27 passed; failed: slack, electrical; open:
drc (its ``tool:`` row: 5,044 M4.W.3 markers, and ``make check-sram-pads`` places 5,044 of 5,044
on SRAM supply pins); record not applicable (its rows were written, and runs/signoff.csv was not
renewed from this failing run)::

   PASS  frozen       11 of 11 items passed, 186 s
   FAIL  electrical   13 of 19 items passed, 228 s
           fail slew/func_revb/SS: 5 pins over; worst _35456_/A2 0.3913 ns (at most 0.2),
           revb_setup_clone_1/A2 0.385 ns (at most 0.2)
   FAIL  slack        32 of 33 items passed, 230 s
           fail setup/func_revb/SS: -0.00743 ns (at least 0), dlv0_ready to
           u_delivery0.u_output_register.u_skid_gate.gate/ENA; 2 of 24898 endpoints miss, by
           0.01175 ns in all

Equivalence (10,584 registers, 296 outputs, 3,672 macro inputs), frozen 11 of 11, LVS, routing,
crossings, IR (1.32% on VDD), clocks (port skew 23.8 ps on ``core_clk``, clock slew 42.6 ps) and
the rest passed; hold +6.0 ps at FF; 288.4 mW with the slices; 40,520 cells placed at the top.
``make flat-timing`` on the sign-off's files (``FLAT_MODES="func_revb shift"``): func_revb SS
setup -7.4 ps (FAIL) / hold +17.4 ps, func_revb FF hold +6.2 ps, shift SS / FF hold +25.7 /
+6.2 ps. SLVT share (``make check-vt-share``): 6.5% of the top's cells, 6.3% over all levels.

The miss is H's path again. On the sign-off's SS report, ``dlv0_ready`` arrives at 1318.9 ps
and passes eight BUFx12f (``revb_repeater38231`` to ``revb_setup_repeater_238710``, 227.3 ps in
all), the copy ``revb_setup_clone_1`` (65.7 ps) and ``_36270_`` (NOR2x1, 11.3 ps) to the gate's
enable at 1623.2 ps. Routed lengths from the final DEF: the pieces after the first run on M2
(34.5, 35.8 and 36.5 um, each nearly all M2; 50.7 um of which 32.0 on M2), and the last piece,
from ``revb_setup_repeater_238710`` to its three loads, takes 80.7 um (23.2 on M2, 17.0 on M3,
36.1 on M5). The setup round's three splits made the path 3 ps slower before the swaps (-44.4 to
-47.4 ps), so on this base the splits of 0f69728 gain nothing.

The slew pins are the copies' other input. The copies' ``A2`` joins ``net25845``, the reset
trunk's net from ``wire25848`` (BUFx12f at 189.8 um) to ``u_reset_tree.trunk_q`` and the
``A2`` of ``_35312_``, ``_35456_`` and ``_36034_`` (243 to 267 um). In the base it is 100.5 um
of wire, 60.7 um on M4; routed again with the copies on it, it is 234.3 um, 61.5 on M2 and
55.4 on M3, and its far pins read 354 to 391 ps. Run H's second version of the setup round
showed the same on that net (223.7 ps at ``_35456_/A2``). The setup round adds no repeater
after its route, and no later round sees the net.

Checks on the same run: ``make check-revb-count check-revb-pins check-revb-selftest``: 814
instances changed (677 added, 4 removed, 3 resized, 130 moved), PASS; delivery pins on their
tracks, the others as in the base, PASS; both self-test faults fail as they must. Scan shift
(``SCAN_BUILD=build/scan/hub_revb make scan-shift-hub``): 41 chains, 57,492 flops, 0 failing.
``make revb-picture`` drew ``irt_hub_revb_route.png`` (shown after run H's section) from this run.

Revision B on 2c15f9f's top (run H)
-----------------------------------

``make -o build/irt_hub/6_final.odb -o build/irt_slice/6_final.gds THREADS=8
build/irt_hub_revb/6_final.gds`` in a checkout of 4841cc2 whose build links to run F's top (the
base of 2c15f9f's RTL, runs/hub_route.rst) and run D's slice, from 22:35 UTC:

.. list-table::
   :header-rows: 1

   * - stage
     - what it found and did
     - result
   * - ECO (``eco/revb.tcl``)
     - 132 delivery pins on the east edge (y 145.3 to 156.8 um), 398 repeaters on the 132
       delivery nets, 133 port buffers and delay cells moved to their logic, 10 ready nets
       spaced, ``dlv1_ready``'s delay cell ``hold37667`` to a plain buffer (hold at FF 72.5 ps)
     - placement estimate at SS: delivery outputs +135.3 ps, delivery inputs -9.4 ps, R inputs
       +57.2 ps
   * - ECO detailed route (22:39 to 23:26)
     - 9,431 violations after pass 0
     - clean, 8 threads, peak 19.9 GB
   * - repair round 1
     - setup -103.3 ps at SS, hold +4.9 ps at FF: the ready inputs' three port cells removed
       (``input25096``, ``hold37667``, ``input25097``) and 2 ready repeaters, 70 long-wire
       repeaters, 11 hold cells; 83 cells, 164 nets
     - route clean (3,913 after pass 0), 23:29 to 00:06
   * - repair round 2
     - setup -40.7 ps at SS, hold +5.1 ps at FF: 1 detoured net, 3 repeaters; 26 hold cells;
       29 cells, 44 nets; 0 pins over 150 ps after its global route
     - route clean (131 after pass 0), 00:09 to 00:47
   * - final stage without a setup round
     - 7 cells to SLVT
     - setup -9.1 ps at SS, hold +5.4 ps at FF
   * - setup round (``5_4_setup.odb``, 01:20 to 01:49)
     - 2 endpoints under 5 ps at SS: ``dlv0_ready`` into ``u_delivery0.u_output_register``'s
       skid gate enable (-40.7 ps) and main gate enable (-32.2 ps), both through ``_35312_``
       (AO21x1, five loads, 62.0 ps), copied twice as AO21x2; 2 hold cells; 4 cells, 9 nets
     - route clean (226 after pass 0)
   * - final stage
     - setup -32.7 ps at SS before the swaps; 12 cells to SLVT, 0 pins over 195 ps
     - setup -4.6 ps at SS, hold +6.1 ps at FF

The miss is one path. On the final database with its own extraction (``flow/hub/extract.tcl``,
then ``report_checks`` at SS under ``eco/irt_hub_revb.sdc``)::

   dlv0_ready (in)                                 1309.9
   revb_repeater38721..38724 (BUFx12f SLVT)        1489.4   4 pieces of 65 to 68 um
   revb_ready_repeater38927/Y (BUFx12f SLVT)       1520.2
   revb_setup_clone_0/A1 (AO21x2 SLVT)             1553.3   wire 33.1 ps, slew 100.4 ps
   revb_setup_clone_0/Y                            1596.1
   _36270_/Y (NOR2x1 SLVT)                         1605.9
   u_skid_gate.gate/ENA, required                  1601.5   clock 570.6 ps, setup 47.1 ps
   slack                                             -4.4

The gate's clock leaves the tree about 175 ps before the registers' mean clock arrival (746.2
ps), against which the 50% budget is set. Routed lengths from the final stage's DEF without the setup round: the pieces of the
ready input run on M2 and M3 in the spine (``revb_net38720``: 68.6 um of M2 for a 65 um piece,
22.4 ps; ``revb_net38721``: 107 um over M2 to M6 for 68 um, 35.9 ps; the piece after
``revb_ready_repeater38927``: 83 um over M2 to M5 for 32 um). The copy gained 11 ps of gate
delay (53.6 to 42.8 ps) and its input piece, routed again with the copies on it, lost 10 ps (23.1
to 33.1 ps). Without the setup round the swaps left -9.1 ps on the same path.

A second version of the round, which also put the ready input's last repeater again beside its
three loads (``revb_setup_repeater_0`` at 259.1, 154.1 um), was routed clean by hand
(``flow/hub/eco_route.sh`` at 12 threads, after the first attempt was stopped for memory) and
was worse: the 64 um piece before it read 27.1 fF, 53.9 ps and 162.8 ps of slew, setup -41.8 ps
before the swaps and -13.3 ps after them, and the copies' ``A2`` net, routed again, left 5 pins
over 195 ps (223.7 ps at ``_35456_/A2``). It was dropped; the round of 76ea3bf is the first
version, and run H's databases are that version's (6_final copied to build/irt_hub_revb_h1).

Sign-off of run H: ``signoff run signoff/irt_hub_revb.toml -D revb=build/irt_hub_revb_h1 -j 10
--out build/signoff/irt_hub_revb_h1`` (76ea3bf, 02:44 to 03:25 UTC)::

   PASS  frozen       11 of 11 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 106 s
   FAIL  slack        32 of 33 items passed, 456 s
           fail setup/func_revb/SS: -0.004436 ns (at least 0), dlv0_ready to
           u_delivery0.u_output_register.u_skid_gate.gate/ENA; 1 of 24898 endpoints miss
   OPEN  drc          3 of 4 items passed, 2253 s
           fail rule/M4.W.3: 5044 of 'M4 vertical width may not be an even integer multiple of
           its minimum width' ... [open: tool: ...]
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 573, recorded as 575 (within 0.02)
   SIGNOFF FAIL irt_hub_revb (not signed off): 28 passed; failed: slack, record; open: drc; not
   applicable: antenna, rebuilt, faults

Hold +6.1 ps at FF in func_revb and shift (+11.9 ps at SS, +10.7 ps at TT); setup at TT +98.7 ps
and at FF +155.5 ps. Electrical: 0 pins over, worst ``_35456_/A2`` 194.5 ps at SS. Clocks: port
skew 40.7 ps at SS, clock slew 47.0 ps at TT. Equivalence: 10,584 registers, 296 outputs and
3,672 macro inputs proved equal to the base's synthesized netlist. Frozen: no change to ports,
pins, clock tree, logic, placement, outline or the layers above M7 beyond the 133 listed cells and
the delivery pins. Drop 1.32% VDD and 1.10% VSS, 288.0 mW with the slices (estimates). ``record``
compares with revision B's row of the older RTL in runs/signoff.csv, which was not renewed from
this failing run. ``make check-sram-pads`` on its violations: 5,044 markers, 5,044 on SRAM supply
pins, PASS.

On the same database and run: ``make flat-timing FLAT_HUB=build/signoff/irt_hub_revb_h1
FLAT_SDC=eco/irt_hub_revb.sdc FLAT_MODES="func_revb shift"``::

   flat func_revb SS: setup WNS -4.4 ps TNS -4.4 ps, hold WNS 15.2 ps TNS 0.0 ps, FAIL
   flat func_revb FF: setup WNS 155.5 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps, PASS
   flat shift SS: setup WNS 590.7 ps TNS 0.0 ps, hold WNS 24.9 ps TNS 0.0 ps, PASS
   flat shift FF: setup WNS 782.1 ps TNS 0.0 ps, hold WNS 7.0 ps TNS 0.0 ps, PASS

``make check-revb-count`` (``REVB_DB=build/irt_hub_revb_h1/6_final.odb``): 514 added, 3 removed
(``hold37667``, ``input25096``, ``input25097``), 6 resized, 130 moved, 653 instances changed
against the limit of 1,500, PASS; ``make check-revb-pins``: 0 of 132 delivery pins off the east
tracks, 0 other pins moved, closest 2.0 tracks, PASS; ``make check-revb-selftest`` PASS; scan
shift through 41 chains, 57,492 flops, 0 failing; ``make check-vt-share``: SLVT 6.4% of the top's
cells, 6.3% over all levels, PASS. ``make -o build/irt_hub/6_final.odb handoff-revb THREADS=8
HANDOFF_REVB_DB=build/irt_hub_revb_h1/6_final.odb HANDOFF_REVB_GDS=build/irt_hub_revb_h1/6_final.gds``
(1a1d985) wrote its hand-off views, exit 0.

.. image:: irt_hub_revb_route.png
   :alt: routed revision B on run J's top: eight slices, the spine between them, the delivery buses routed east along the spine

The picture is drawn by ``make revb-picture`` from revision B on run J's top.

Probes on run H's path, and the setup round with wire splits (run I, cut)
--------------------------------------------------------------------------

On run H's database and its SS parasitics, by hand in openroad (scripts not kept), the path's
wires read 14.8 ps (``revb_net38719``), 22.4 ps (``revb_net38720``, slew 70 ps), 35.9 ps
(``revb_net38721``, slew 110 ps), 8.3 ps (``revb_ready_net38924``) and 33.1 ps (``revb_net38718``,
slew 100 ps, from ``revb_ready_repeater38927`` at 291.8, 153.4 um to the copies at 257 to 260 um).
The skid gate's enable takes 47.1 ps of setup at a 37 ps slew; the main gate, with an 11.5 ps
slew, takes 36.5 ps and meets by 13.9 ps.

Tried and dropped, each on that database:

- Routing the ready pieces again on M4 to M7, or M6 and M7: ``global_route -end_incremental
  -resistance_aware`` rerouted no net after the nets' pins were disconnected and connected again,
  after a cell was moved, or after the nets were marked dirty from Python ("rerouting 0
  nets"). A global route of those nets alone (``grt::add_net_to_route``) with the layer range
  set gave zigzags and detours: the spine's middle, x 258 to 393 um, is full on every layer
  that the router may use there, since the slices block M1 to M5 on either side. So the route
  ECO's note that a net disconnected and connected again is "taken again by the global router"
  was not confirmed by this probe; the route ECO itself was not changed.
- ``_36270_`` as NOR2x2: 6.2 ps worse (more input load on the copy).
- The AO21 and NOR2 merged into one AOI211: revision B's frozen logic allows sizes, buffers,
  inverter pairs, copied gates and like-pin swaps only.

The setup round of 0f69728 also splits the repeater-driven wires on the paths under the margin
that take over 25 ps at SS. Run I, ``make build/irt_hub_revb/6_final.gds THREADS=8`` with ``-o``
on run F's top and D's slice GDS, split ``revb_net38721`` (36.2 ps) with
``revb_setup_repeater_0`` at 358.1, 151.1 um beside the two copies and two hold cells (5 cells
added, 11 nets routed again). The machine was replaced during its detailed route, and with it the
build folder: run I has no figures, and the databases of runs D to H are gone.

Post-route repair rounds on the routed ECO (808360c, build/revb_fb9)
--------------------------------------------------------------------

The fourth attempt leaves the stage of e74088b as it is and repairs its routed database in
place, as the base's own post-route rounds did for the base. Its starting point was
build/revb_fb6's ``5_route.odb`` (the stage of e74088b, routed clean, before the swaps). The
rounds read, at the start of each (``route ECO before``, flow/hub/route_eco.tcl, on that
round's extraction, with the SLVT swaps of the final stage not yet made):

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS
     - hold at FF
     - pins over 200 ps
   * - ``5_route.odb`` of e74088b
     - -104.9 ps
     - +2.9 ps
     - 62, worst 599.3 ps (``revb_repeater39207``)
   * - after round 1
     - -8.7 ps
     - +1.4 ps
     - 19, worst 812.6 ps
   * - after round 2
     - -73.6 ps
     - +5.8 ps
     - 24, worst 313.0 ps

The ready path showed the cause of the old miss. In ``5_route.odb`` the fourth repeater of
``dlv1_ready`` drove the base's port buffer ``input24856`` 59 um away, and the router gave that
piece 41 um of M2 and M3 and 37 um of M4 and M5, down to y = 123.4 um at the spine's south edge
and back: 138 ps for a piece that the other repeaters cross in about 40. Round 1
(``make build/revb_fb9/5_3_route_eco.odb THREADS=6``, three rounds configured) removed
``hold36386``, ``input24855`` and ``input24856``, put a BUFx12f halfway on each ready input's
last piece, and then added 89 long-wire repeaters, 87 hold cells and 2 buffers of
repair_design: 180 cells, 309 nets routed again. Its route went from 4,530 violations after the
first pass to 26, which held for several passes, and to 0 within the 20-pass cap (88 minutes at
6 threads, beside the clean-clone run's top route). After it the ready input ran from the pin at
1,364.5 ps to the last repeater's output at 1,593.5 ps: 229 ps for 260 um.

Round 2 went back to -73.6 ps. ``eco/revb_repair.tcl`` takes any cell after the stage's
``revb_repeater*`` cells for a port cell, so in round 2 it removed round 1's
``revb_ready_repeater`` and placed a new one at the same point. The ready nets were routed again,
and the path at SS read ``revb_ready_repeater39746`` 63.5 ps, then ``_35708_`` (AO21x1, LVT,
five loads) 104.1 ps into ``u_delivery0.u_output_register.u_skid_gate``'s enable, whose clock
arrives 609.8 ps after the edge against the registers' mean of about 800 ps. Round 3 was
stopped in its route, and ``REVB_ROUTE_ECO_ROUNDS`` was set to 1 (2 since 35dfcff). The database of the stage is round 1's:
make with one round copies the last round's database to ``5_3_route_eco.odb``, and that copy
was made by hand from the run's round 1. After this run the script takes its own ``revb_ready_repeater*`` cells for repeaters, so that a
later round leaves them in place; round 1 is unchanged by that. The second round of
build/revb_fb10 below ran with it and kept both ready repeaters.

The final stage and our own timing (``make build/revb_fb9/6_final.gds revb-timing THREADS=6
REVB_BUILD=build/revb_fb9 REVB_BASE_DB=build/hub_fb6/6_final.odb
REVB_SLICE_VIEWS=build/hub_fb6/slice``)::

   timing revb: setup at SS WNS 7.8 ps, TNS 0.0 ps; hold at FF WNS 1.4 ps, TNS 0.0 ps
   timing revb: delivery outputs       setup at SS    13.1 ps, hold at FF   150.0 ps
   timing revb: delivery ready inputs  setup at SS    32.5 ps, hold at FF    59.7 ps
   timing revb: R inputs               setup at SS    30.7 ps, hold at FF     7.6 ps
   timing revb: R ready output         setup at SS   182.7 ps, hold at FF   120.6 ps
   timing revb: slew violations 19, capacitance violations 0

Setup and every port budget of revision B are met on our own extraction. The slews are now on
the round's own cells and their neighbours, not on the delivery repeaters::

   u_completion0.gen_queue[2].u_queue.gen_entry[1].entry_q[17]$_DFF_P_/D  200.00  812.60 -612.60 (VIOLATED)
   hold_branch_1639673/A                 200.00  812.56 -612.56 (VIOLATED)
   hold37531/A                           200.00  581.73 -381.73 (VIOLATED)
   load_slew27858/A                      200.00  463.77 -263.77 (VIOLATED)
   u_slice2/cpl_data0[17]                200.00  445.31 -245.31 (VIOLATED)
   long_wire_7539643/A                   200.00  427.96 -227.96 (VIOLATED)

Two hold cells of round 1 share a completion-queue register's data net, and the net reads
812.6 ps at all three of its inputs. The long-wire step skips a slice's input pin, which the
resizer cannot buffer before (RSZ-3017, ``u_slice6/fill_data[194]`` in round 1), and the slice
inputs ``cpl_data0[17]`` and ``dlv_data0[60]`` stay over. These were not repaired in this session.

``make check-revb-count`` and ``make check-revb-pins`` (``REVB_DB=build/revb_fb9/6_final.odb``):
578 added, 3 removed (``hold36386``, ``input24855``, ``input24856``), 18 resized and 130 moved,
729 instances changed against the limit of 1,500, PASS; 0 of 132 delivery pins off the east
tracks, 0 other pins moved, closest 2.0 tracks, PASS.

On the same database (367b279):

- ``make flat-timing FLAT_HUB=build/signoff/irt_hub_revb_fb9 FLAT_SDC=eco/irt_hub_revb.sdc
  FLAT_MODES="func_revb shift"``, with the slice's sign-off run on the present slice GDS::

     flat func_revb SS: setup WNS 9.4 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps, PASS
     flat func_revb FF: setup WNS 128.5 ps TNS 0.0 ps, hold WNS -4.7 ps TNS -9.9 ps, FAIL
     flat shift SS: setup WNS 611.5 ps TNS 0.0 ps, hold WNS 8.3 ps TNS 0.0 ps, PASS
     flat shift FF: setup WNS 794.5 ps TNS 0.0 ps, hold WNS 0.9 ps TNS 0.0 ps, PASS

  The four hold misses are port paths (``axi_rdata[253]`` -4.7 ps, ``axi_rdata[250]`` -2.3,
  ``cpl1_ready`` -1.5, ``axi_rresp[1]`` -1.4), which the top's run passes; the base's flat run
  misses the first of them by 0.0 ps. Pending row ``flat-timing-revb``.
- With flat timing counting the port budgets from the top's own reference register (911efa1,
  runs/hub_route.rst), ``make flat-timing FLAT_HUB=build/signoff/irt_hub_revb_fb9
  FLAT_SDC=eco/irt_hub_revb.sdc FLAT_MODES="func_revb shift" FLAT_SLICE=build/signoff/irt_slice
  FLAT_OUT=build/flat_revb_fb9_ref THREADS=1`` on the same files::

     flat func_revb SS: setup WNS 10.0 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps, PASS
     flat func_revb FF: setup WNS 142.2 ps TNS 0.0 ps, hold WNS 4.8 ps TNS 0.0 ps, PASS
     flat shift SS: setup WNS 611.5 ps TNS 0.0 ps, hold WNS 10.6 ps TNS 0.0 ps, PASS
     flat shift FF: setup WNS 794.5 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps, PASS

  The pending row ``flat-timing-revb`` is removed.
- ``SCAN_BUILD=build/scan/hub_revb make scan-shift-hub SCAN_HUB_DB=build/revb_fb9/6_final.odb
  SCAN_HUB_SLICE_DB=build/irt_slice/6_final.odb``: 41 chains, 57,491 flops, longest 1,467,
  3,062 cycles, 0 failing, PASS.
- ``make check-vt-share VT_HUB_DB=build/revb_fb9/6_final.odb``: SLVT 6.6% of the top's cells,
  7.3% over the top and eight slices, PASS.
- ``make handoff-revb HANDOFF_REVB_DB=build/revb_fb9/6_final.odb
  HANDOFF_REVB_GDS=build/revb_fb9/6_final.gds HANDOFF_HUB_SLICE_VIEWS=build/hub_fb6/slice``
  wrote revision B's views.

Sign-off of build/revb_fb9, ``signoff run signoff/irt_hub_revb.toml -D hub=build/hub_fb6
-D revb=build/revb_fb9 --release -j 4`` (367b279): SIGNOFF FAIL, 28 checks pass, among them
slack (setup +10.0 ps at SS, hold +1.4 ps; every port budget of ``func_revb`` and ``shift``),
clocks (port skew 26.3 ps at SS, clock slew 56.2 ps), equiv (10,583 registers, 296 outputs and
3,672 macro inputs proved equal to the base's synthesized netlist), frozen (11 of 11: 578 added,
3 removed, 18 resized, 130 moved, 2,214 nets rerouted), LVS, routing, ir (1.32% VDD, 1.10% VSS,
an estimate), levels and mutants. Failed: electrical (19 pins at SS, worst 812.6 ps; 17 at TT,
15 at FF), drc (the 5,488 M4.W.3 markers of the ``tool:`` row, 4,931 s) and record (no recorded
run of revision B in runs/signoff.csv when it started). A first start of this run was killed
by the kernel for memory beside the clean-clone route and the recorded run.

The recorded run, ``signoff run signoff/irt_hub_revb.toml -D hub=build/hub_fb6 -D revb=build/revb_fb9
-j 3 --record`` (367b279), ends SIGNOFF OPEN: the same 28 checks pass, electrical and drc are open
on their pending rows, and its figures are in runs/signoff.csv.

Second repair round: repeater chains on detoured nets (35dfcff, build/revb_fb10)
-------------------------------------------------------------------------------

Diagnosis, on build/revb_fb9 with its sign-off run's SS parasitics: each of the 19 pins over the
limit sits on a net that the router took far round the spine. Driver to load and routed length
(from ``6_final.def``):

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - driver to loads
     - routed
     - worst slew at SS
   * - ``u_completion0.gen_queue[2].u_queue.write_data[17]``
     - ``u_slice2/cpl_data0[17]``
     - 68 um, 4 loads (2 of them round 1's hold cells)
     - 462.9 um, 292.9 of them M7
     - 812.6 ps
   * - ``u_delivery0.gen_queue[2].u_queue.write_data[60]``
     - ``u_slice2/dlv_data0[60]``
     - 49 um, 4 hold cells of round 1
     - 192.0 um
     - 365.0 ps
   * - ``fill_data[194]``
     - ``_24074_`` (INVx8)
     - 67 um
     - 531.3 um, 454.3 of them M7
     - 463.8 ps
   * - ``revb_net39170``
     - ``output25210`` (BUFx16f)
     - 35 um, one repeater of round 1
     - 346.2 um, 268.6 of them M7
     - 319.1 ps

The spine's horizontal layers are the full ones: in the band x = 240 to 280 um, the wires in the
spine use 81% of M4's and 86% of M6's tracks on average, against 30% or less west of x = 100 um. A
net that is routed again there, because a round put a cell on it, goes up a slice on M7, finds
M6 free over it, and comes back. Such a wire sets the slew whatever drives it: the BUFx16f of
``revb_net39170`` has 17 ps at its output and 319 ps at the load.

The fix (eco/revb_detours.tcl, from round 2): each load over 180 ps at SS or FF on the round's
extraction takes a chain of BUFx12f repeaters on the straight line from its net's driver, one
every 20 um, so that a piece that is detoured again is short; loads within 10 um of each other
share a chain. After the round's global route, eco/revb_after_route.tcl estimates every net
that the round routed again from its global route, and puts the same chains on any pin over
150 ps there (the estimate has no detailed wire, so it is held under the limit), then routes
again, at most three passes. flow/hub/route_eco.tcl sources it through a new hook,
``ECO_AFTER_ROUTE``, which the base leaves unset. ``REVB_ROUTE_ECO_ROUNDS`` is 2; round 1 is
unchanged.

The run: round 2's repair step on build/revb_fb9's round 1 and its extraction (the commands of
``make build/revb_fb10/5_3_route_eco.odb``'s second round, by hand, 4 threads), then
``flow/hub/eco_route.sh`` at 6 threads and ``make build/revb_fb10/6_final.gds revb-timing THREADS=6
REVB_BUILD=build/revb_fb10``::

   revb detours: 13 nets, 30 repeaters
   route ECO: 4 repeaters on long wires, 0 input port nets spaced
   route ECO: 43 hold cells, 0 endpoints still under 0 ps
   route ECO: 77 cells added, 0 resized, 0 moved, 111 nets to route again
   revb after route pass 1: 111 nets routed in this round, 23 pins over 150.0 ps
   revb detours: 5 nets, 19 repeaters
   revb after route pass 2: 130 nets routed in this round, 0 pins over 150.0 ps

The 23 pins of the first pass were the completion queue 2's data nets from ``u_slice2``, which
the round's hold cells had made the router take again (``write_data[34]``: loads 79 um away,
219 um of guides). The detailed route was clean after 6 passes (1,161 violations after the
first), in 44 minutes. Before the swaps setup read -8.4 ps at SS; the final stage's swaps (19
cells to SLVT) gave::

   timing revb: setup at SS WNS 5.0 ps, TNS 0.0 ps; hold at FF WNS 6.1 ps, TNS 0.0 ps
   timing revb: delivery outputs       setup at SS    76.0 ps, hold at FF   148.2 ps
   timing revb: delivery ready inputs  setup at SS    32.3 ps, hold at FF    59.6 ps
   timing revb: R inputs               setup at SS     5.0 ps, hold at FF     7.4 ps
   timing revb: R ready output         setup at SS   182.5 ps, hold at FF   120.9 ps
   timing revb: slew violations 0, capacitance violations 0

Against build/revb_fb9: slew pins 19 to 0, hold at FF +1.4 to +6.1 ps, delivery outputs +13.1 to
+76.0 ps; setup at SS +7.8 to +5.0 ps, now on the R inputs (+30.7 to +5.0 ps). On the same
database: ``make check-revb-count`` 818 instances changed (674 added, 3 removed, 11 resized, 130
moved), limit 1,500, PASS; ``make check-revb-pins`` PASS; ``make check-vt-share`` SLVT 6.5% of
the top's cells, 7.3% over all levels, PASS.

Sign-off of build/revb_fb10
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/irt_hub_revb.toml -D hub=build/hub_fb6 -D revb=build/revb_fb10 -j 4 --record
--out build/signoff/irt_hub_revb_fb10`` (2b5a309, the electrical pending row removed before it
started)::

   PASS  electrical   19 of 19 items passed, 544 s
   PASS  slack        33 of 33 items passed, 547 s
   PASS  clocks       16 of 16 items passed, 899 s
   PASS  frozen       11 of 11 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 148 s
   SIGNOFF OPEN irt_hub_revb (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

Slack: setup +6.7 ps at SS (``axi_rvalid`` into the fill gate's enable), hold +2.5 ps in shift
mode at FF and +6.1 ps in func_revb at FF, delivery outputs +74.3 ps at SS. Electrical: 0 pins
over at every corner, worst ``revb_repeater39508/A`` 179.9 ps at SS. Clocks: port skew 26.3 ps
at SS, clock slew 56.2 ps. Equivalence: 10,583 registers, 296 outputs and 3,672 macro inputs
proved equal to the base's synthesized netlist. Drop 1.32% VDD and 1.10% VSS and power 288.5 mW
(estimates, on the SRAMs' typical views). drc: the base's 5,488 M4.W.3 markers, the ``tool:``
row (5,034 s). Its row in runs/signoff.csv replaces build/revb_fb9's. ``make check-sram-pads
PADS_VIOLATIONS=build/signoff/irt_hub_revb_fb10/drc/violations.txt
PADS_HUB_DEF=build/revb_fb10/6_final.def PADS_SLICE_DEF=build/irt_slice/6_final.def``::

   M4.W.3: 5488 markers, 5488 on SRAM supply pins, 0 elsewhere  PASS

The release run, ``signoff run signoff/irt_hub_revb.toml -D hub=build/hub_fb6 -D revb=build/revb_fb10
--release -j 4 --out build/signoff/irt_hub_revb_fb10_release`` (c47217d)::

   FAIL  drc          3 of 4 items passed, 5627 s
   SIGNOFF FAIL irt_hub_revb (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults

Under the release bars the ``tool:`` row counts as a failure; every other check, record among
them, passes.

On the same database and run (2b5a309):

- ``make flat-timing FLAT_HUB=build/signoff/irt_hub_revb_fb10 FLAT_SDC=eco/irt_hub_revb.sdc
  FLAT_MODES="func_revb shift" FLAT_SLICE=build/signoff/irt_slice THREADS=1``::

     flat func_revb SS: setup WNS 6.7 ps TNS 0.0 ps, hold WNS 8.6 ps TNS 0.0 ps, PASS
     flat func_revb FF: setup WNS 197.7 ps TNS 0.0 ps, hold WNS 6.5 ps TNS 0.0 ps, PASS
     flat shift SS: setup WNS 611.5 ps TNS 0.0 ps, hold WNS 10.6 ps TNS 0.0 ps, PASS
     flat shift FF: setup WNS 794.5 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps, PASS

- ``SCAN_BUILD=build/scan/hub_revb_fb10 make scan-shift-hub SCAN_HUB_DB=build/revb_fb10/6_final.odb
  SCAN_HUB_SLICE_DB=build/irt_slice/6_final.odb``: 41 chains, 57,491 flops, longest 1,467,
  3,062 cycles, 0 failing, PASS.
- ``make handoff-revb HANDOFF_REVB_DB=build/revb_fb10/6_final.odb
  HANDOFF_REVB_GDS=build/revb_fb10/6_final.gds HANDOFF_HUB_SLICE_VIEWS=build/hub_fb6/slice``
  wrote revision B's views again from this database.


Pins beside the spine, with own guides (441eda8, dropped)
--------------------------------------------------------

The routes of the earlier stage showed the cause of its slews. In the base's routing the
spine's horizontal layers are most full between the delivery registers and the east end, and
M6 over the slices is nearly empty. Routed wires crossing x = 330 um, from the base's
``6_final.def``:

.. list-table::
   :header-rows: 1

   * - band at x = 330 um
     - M2
     - M4
     - M6
   * - spine (y 125 to 177 um)
     - 492 of 1,348 tracks
     - 643 of 1,083
     - 551 of 812
   * - over the upper slice row
     - 0 (blocked)
     - 0 (blocked)
     - 1 of 1,921
   * - over the lower slice row
     - 0 (blocked)
     - 0 (blocked)
     - 7 of 1,921

With the pins at the spine's middle, the global router staircased the repeated pieces over the
slices and back (``revb_net39411``, a 57 um piece, went up to y = 241 um on M7, 164 um of M7
and 92 um of M6). The pins therefore moved beside the spine, so that each bus runs on M6 over
its slice row's edge. With the global router's own guides that was not enough: the pieces along
the spine's edge took up to 130 um of M2 and M3 each (about 40 ohm/um against 12 on M6), and
with M2 to M5 held to 5% of their tracks they staircased over the slices instead (400 um of M6
and M7 for a 145 um piece). On those global routes the ready path read -264.6 ps at SS and
133 repeater inputs were over 150 ps. The stage now writes the long pieces' guides itself.
Judged on the ECO's global route with M6 wire parasitics (``set_wire_rc -signal -layer M6``),
the ready inputs read +28.8 ps at SS, the delivery outputs +239.4 ps, and the worst repeater
input 89.1 ps.

The detailed route of this stage (``make build/revb_fb7/5_route.odb THREADS=6
REVB_BUILD=build/revb_fb7 REVB_BASE_DB=build/hub_fb6/6_final.odb``) ran twice. The first was
killed by the kernel after 26 minutes (out of memory at 18.6 GB, beside the clean-clone slice
route and the top's release run). The second, alone but for the release run, went down as
follows (``DRT-0199``):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 5
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 16
   * - violations
     - 23,417
     - 8,348
     - 5,354
     - 4,058
     - 2,744
     - 1,877
     - 1,442
     - 433
     - 148
     - 53
     - 2
     - 0

After the first pass most were shorts on M6 (6,305, the buses in their bands) and on M2 and M4
(2,134). From pass 5 most lay on M2 and M4. We read those as pin access at the repeaters, which
stood crowded at the points that every net of a bus aimed at (39 repeaters in one 10 x 2.16 um
window), but the router's report of those passes was not written, so their places were not
seen. Pass 13, the router's first pass over whole guide tiles (our bands are up to 145 um
long), ran on one thread for about half an hour and left 2 violations, and the route ended
clean after pass 16 (3 h 34 min in all). The router had left the bands, though: ``revb_net39167``, a piece with a
band on M6 and M7 only, was routed with 75.4 um of M2, 49.5 of M3, 47.4 of M4, 29.7 of M5 and
only 23.8 of M6. We read this as the later passes clearing the M6 shorts by moving pieces
outside their guides, down into the spine. Our own timing of the final
database (``make build/revb_fb7/6_final.gds revb-timing``)::

   timing revb: setup at SS WNS -134.9 ps, TNS -817.7 ps; hold at FF WNS 3.3 ps, TNS 0.0 ps
   timing revb: delivery outputs       setup at SS  -134.9 ps, hold at FF   156.9 ps
   timing revb: delivery ready inputs  setup at SS  -126.4 ps, hold at FF    96.0 ps
   timing revb: R inputs               setup at SS    25.4 ps, hold at FF    10.7 ps
   timing revb: slew violations 212, capacitance violations 0

with repeater inputs up to 824.1 ps (``revb_repeater39222``, reports/5_3_slew_eco.rpt). That is
worse than the stage of e74088b in setup (-62.6 ps there) and slew (62 pins there), so ``eco/revb.tcl`` went back to that stage,
and build/revb_fb6 stays the best routed revision B. The run suggests that M6 over the
slices' edges holds far fewer of these nets than its raw track count: in the first pass the
two buses made 6,305 M6 shorts in bands of 12 um. The next attempt needs the M6
capacity there counted with the supply stacks under both M8 grids, bands wide enough for it,
and the repeaters spread as below, judged at the router's first pass rather than at global
route.

A variant that spreads each bus's repeaters along the spine's edge in 1.25 um steps and over
four rows, with one site of padding, was judged at global route only (build/revb_fb8): ready
inputs +26.9 ps, delivery outputs +239.4 ps, worst repeater input 124.4 ps, and no more than 11
repeaters in a 10 x 2.16 um window. It was not routed.

Pins in the spine (303edc8 to e74088b)
--------------------------------------

**On round 4's base** (``make revb`` with ``REVB_BASE_DB=build/hub_fb4/6_final.odb``,
build/revb_fb4, stage of 303edc8). The route was clean, and our own timing (``make
revb-timing``) read::

   timing revb: setup at SS WNS -142.2 ps, TNS -378.8 ps; hold at FF WNS 3.4 ps, TNS 0.0 ps
   timing revb: delivery outputs       setup at SS     7.1 ps, hold at FF   153.0 ps
   timing revb: delivery ready inputs  setup at SS  -142.2 ps, hold at FF    84.8 ps
   timing revb: R inputs               setup at SS     9.7 ps, hold at FF    13.1 ps
   timing revb: slew violations 64, capacitance violations 0

The ready path showed the cause. After three BUFx12f repeaters from the east pin, the base's
hold cell ``hold36386`` (then a BUFx4) took 204.5 ps, because it and the port buffer
``input24855`` still stood by the old north pin: the path ran from the east edge to the north
edge and back to the spine. The outputs did the same through their BUFx16f port buffers, and
BUFx4f repeaters at 100 um left repeater inputs at up to 369 ps.

The stage (e74088b) now moves every single-load buffer or delay cell between a delivery pin and
its logic to that logic (130 output buffers, two input buffers and ``hold36386``, written to
``reports/5_eco_moved.txt`` and listed under ``except`` in the frozen table), cuts each net every
80 um with BUFx12f, and gives the ten ready nets triple spacing on M6 and M7. On round 4's base
the placement estimate went from +107.9 to +200.1 ps on the outputs and from -81.8 to -45.7 ps
on the ready inputs (before the SLVT swaps). Its trial route (build/revb_t5) held one M4 short
from pass 10 to pass 17 and was stopped. ``detailed_route`` now ends at pass 20, and
``flow/hub/eco_route.sh`` starts again from the unclean database with the reported nets' wires
removed. That retry has not been exercised by a run yet.

**On the repaired base** (``make revb THREADS=8 REVB_BUILD=build/revb_fb6
REVB_BASE_DB=build/hub_fb6/6_final.odb``, e74088b). The route was clean after its own passes
(10,496 violations after the first). Own timing::

   timing revb: setup at SS WNS -62.6 ps, TNS -233.9 ps; hold at FF WNS 2.9 ps, TNS 0.0 ps
   timing revb: delivery outputs       setup at SS    -6.0 ps, hold at FF   155.4 ps
   timing revb: delivery ready inputs  setup at SS   -62.6 ps, hold at FF   125.7 ps
   timing revb: R inputs               setup at SS     9.8 ps, hold at FF    12.9 ps
   timing revb: R ready output         setup at SS   179.4 ps, hold at FF   117.9 ps
   timing revb: slew violations 62, capacitance violations 0

The slews show what is left. ``revb_repeater39207`` reads 600.7 ps at its input, driven by the
moved ``output25192`` 66 um to its west, and the router gave that piece 385 um of wire: 233 um
on M7, 57 um on M6 and 95 um on M2 to M5. The 132 pins sit in a 12 um band of the east edge and
the repeaters follow each net at its pin's height, so the whole bus and its repeaters share one
band of the spine, and the global route sends pieces up over the slices on M7 and back. The
pins were then spread evenly over the free east slots of the spine (125.1 to 176.2 um, stage of
30d3f55, ``make revb THREADS=4 REVB_BUILD=build/revb_fb6s`` on the same base). The route was clean
after the 20-pass cap's run, and our own timing read::

   timing revb: setup at SS WNS -79.4 ps, TNS -272.0 ps; hold at FF WNS 3.7 ps, TNS 0.0 ps
   timing revb: delivery outputs       setup at SS   -79.4 ps, hold at FF   152.9 ps
   timing revb: delivery ready inputs  setup at SS   -41.0 ps, hold at FF   114.0 ps
   timing revb: slew violations 58, capacitance violations 0

The ready inputs gained 21.6 ps, the outputs lost 73.4 ps, and repeater inputs still read up to
673.4 ps, so the band was not the cause of the detours. The stage went back to the slots nearest
the middle (e74088b), and the pieces' routes themselves are the next thing to read.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - instances changed, at most 1,500
     - ``make check-revb-count REVB_BASE_DB=build/hub_fb6/6_final.odb REVB_DB=build/revb_fb6/6_final.odb``
     - 398 added, 37 resized, 133 moved, 0 removed: 565, PASS
   * - pin sides
     - ``make check-revb-pins`` (same databases)
     - 0 of 132 delivery pins off the east tracks, 0 other pins moved, closest 2.0 tracks, PASS
   * - sign-off
     - ``signoff run signoff/irt_hub_revb.toml -D hub=build/hub_fb6 -D revb=build/revb_fb6 -j 6``
     - FAIL: 25 pass, among them equiv (10,583 registers, 296 outputs and 3,672 macro inputs
       proved equal to the base's synthesized netlist), frozen (11 of 11: 398 added, 37
       resized, 133 moved, 0 removed, 1,235 nets rerouted), LVS, routing and clocks
   * - sign-off, what failed
     - same run
     - slack open (setup -66.2 ps at SS, ``dlv1_ready`` into a main clock gate's enable, 4
       endpoints; one delivery output -2.3 ps), electrical open (62 pins at SS, worst
       600.7 ps), drc open (``tool:`` row), crossings (the scan-input static crossing that
       the base lists for ``func`` was missing for ``func_revb``, added after this run),
       levels (the slice's run on the present GDS was under way) and record (no row yet)

First trial on the base's routed database
-----------------------------------------

The trial ran on a copy of the base's ``5_route.odb`` (routed clean, before its post-route repair
and fill), with ``make -f Makefile -f flow/revb.mk revb THREADS=2 REVB_BUILD=build/revb_work/route``.
The base under revision B's constraints, on our own extraction::


   timing base: setup at SS WNS 3.8 ps, TNS 0.0 ps; hold at FF WNS -5.1 ps, TNS -11.0 ps
   timing base: delivery outputs       setup at SS   255.1 ps, hold at FF    70.1 ps
   timing base: delivery ready inputs  setup at SS    21.6 ps, hold at FF     5.4 ps
   timing base: R inputs               setup at SS     3.8 ps, hold at FF    12.9 ps
   timing base: R ready output         setup at SS   190.0 ps, hold at FF   118.7 ps

The R channel meets 52% by 3.8 ps at SS: ``axi_rvalid`` passes a hold cell (HB4xp67, 96 ps) and
its port buffer into the fill clock gate's enable, whose clock arrives early.

The ECO stage placed the pins at y = 145.3 to 156.8 um (41 on M4, 91 on M6, between the ring
pins) and 310 repeaters. On the placement estimate, which charges long wires 32 ohm/um where
the routed spine buses run on M6 and M7 at 12, the changed ports read (the stage's log,
5_eco.log):

.. list-table::
   :header-rows: 1

   * - port paths at SS, placement estimate
     - setup
   * - delivery outputs
     - +107.9 ps
   * - delivery ready inputs
     - -131.6 ps, then -81.8 ps with the delay cell in its place as BUFx4
   * - R inputs
     - -74.3 ps (unchanged by the ECO)
   * - R ready output
     - +223.6 ps

The ready inputs feed the enables of the output registers' clock gates, whose clock arrives
about 220 ps ahead of the registers' mean, so of the 555.5 ps left inside the hub they keep
about 300 ps for 280 um of wire. BUFx4f repeaters read -70.6 ps there and BUFx12f -42.4 ps on
the experimental top's placement; that is why the ready pins get BUFx12f and lose the base's
delay cell (hold at FF 122.5 ps without it on the estimate).

The first detailed route stopped after 50 minutes, as the sign-off command's closing notes warn::


   [ERROR DRT-1231] Pin u_delivery1.gen_queue\[3\].u_queue.gen_entry\[3\].entry_q\[43\]$_DFF_P_/D does not have access point

No repeater stands next to that register, and the ECO did not touch its net. The top's own post-route repair (runs/hub_route.rst) stopped on the same pin, so the fault lies with that pin in the base database, not with either stage's edits. The
make rule took the pin from the log, and the second attempt removed the wires of its net
(``net30193``) and routed again. It passed the point of the first stop, but the router does not
keep the base's wiring as it stands: its first pass visits the whole top and ended with 9,091
violations after 62 minutes at 2 threads (``DRT-0199``). That trial ran the stage from before the delay-cell step, and it had not finished when
this record was written, so there are no routed ECO figures yet.

Checks of the first trial
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - configuration
     - ``signoff validate signoff/irt_hub_revb.toml``
     - valid
   * - instances changed, at most 1,500
     - ``make check-revb-count``
     - 310 added, 1 resized, 0 moved or removed: 311
   * - pin sides
     - ``make check-revb-pins``
     - delivery 0 of 132 off the east M4/M6 tracks, 0 other pins changed, closest 2.0 tracks
   * - frozen
     - ``signoff run --only frozen``, this configuration pointed at the two databases
     - 11 of 11 items pass (ports, pins, clock_tree, logic, placement, outline, V7 to M9, listed exceptions); cells_added 310, cells_resized 1, cells_moved 0, nets_rerouted 133
   * - planted faults
     - ``make check-revb-selftest``
     - both checks fail on their faults (1,501 resized cells; delivery pins north and ``scan_en`` one track off)

The count, pin and frozen rows compare the base's ``6_final.odb`` with the ECO stage's global
route of it (``5_eco_grt.odb``, the present ``eco/revb.tcl``), before detailed routing. The
frozen check leaves fill out: the 720,972 filler cells that the stage removes are no change to
it, so the configuration lists only the delivery pins as exceptions.
