irt_hub routing
===============

Clock-net slew on the clean build (1aebf64, 14c1772)
----------------------------------------------------

The clean-clone ``make signoff`` (``THREADS=8``) built a top whose placement differs from
build/hub_fb6's (the same synthesis and floorplan; global placement differs between builds).
Its top sign-off run at 2b5a309, stopped at the session's end before the drc check, read:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 1 pins over; worst clock_pad_784/A 0.2099 ns (at most 0.2)
           fail slew/func/TT: 1 pins over; worst clock_pad_784/A 0.2026 ns (at most 0.2)
           fail slew/func/FF: 1 pins over; worst clock_pad_784/A 0.2002 ns (at most 0.2)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 90.562 ps (at most 60), u_completion1.u_output_register.out_data[17]$_DFF_P_/CLK; 20 of 10583 pins over

(the shift-mode lines repeat the same pins). Every other check that had run passed, slack
among them.

Diagnosis, on the final database with the sign-off run's SPEF and an OpenROAD session a
corner:

- ``clock_pad_784/A`` is a load of ``clknet_3_4_1_core_clk_free``, an upper net of the free
  registers' tree: a BUFx12f at (364, 176) um driving five pads 15 to 50 um west of it and five
  buffers 30 to 110 um east (x 394 to 471 um). Routed, the net is 275.4 um (176.3 um of M4,
  98.2 um of M5); the east loads read 157.5 to 209.9 ps at SS.
- The 20 register pins are the sinks of four leaf nets of ``u_completion1.u_output_register``
  (``main_clk`` and ``skid_clk``, two leaves each). Their leaf buffers stand at x 186 to 195 um,
  30 um east of every register that they drive (x 148 to 165 um). The global router keeps the
  clock layers (M4 to M7) for the tree's upper nets only, and gave these leaves guides on M1 to
  M3 (``clknet_2_1``: 25 M2 and 21 M3 guides against 8 on M4 and M5). Routed, one leaf of seven
  registers is 86.2 um (55.6 um of M3, 18.1 um of M2); its registers read 83.1 to 90.6 ps at TT.
  The routed wire was already so in the detailed route (``5_route.odb``), before any repair round.

The repair rounds hold every clock net, so neither miss was theirs to repair, and the tree is
frozen in revision B: the fix belongs to the base flow. A new stage, ``5_4_clock_eco.odb``, runs
rounds of ``flow/hub/route_eco.tcl`` after the data rounds with ``flow/hub/clock_eco.tcl`` as
their edits. A clock net is taken where a register clock pin reads over 57 ps, or another load
over 180 ps, at the worst corner of the round's extraction; its far loads move to repeaters of
the driver's master.

Attempt 1 (1aebf64): each net was halved along the longer side of its loads' box and the far
half moved to one repeater. Round 1 took five nets (the four leaves and the upper net), added 5
repeaters and 41 hold cells, and routed clean in 43 min. Round 2's extraction still found three
leaves over: the half that stayed on each leaf buffer kept the same detoured wire to registers
30 um away (``clknet_2_0`` of ``skid_clk``: 75.2 um, 33.5 um of M2 and 33.2 um of M3, 95.2 ps).
The run was stopped in round 2's route.

Attempt 2 (14c1772): on a leaf, every register more than 10 um from the leaf buffer moves, in
groups within 20 um of each other, to a repeater at the group's centre; halving stays for upper
nets. On the same database, round 1 takes the same five nets with six repeaters (three leaves
move whole, one leaf in two groups, one register of the fifth leaf) and 36 hold cells.

A ``make -n signoff``, meant to list the steps, ran the sign-off commands of both levels on
the database before the stage, since make runs a recipe line that calls ``$(MAKE)`` even under
``-n``; those runs' folders were emptied by later runs and no figure of them is used.

Spacing on the R port nets, repair rounds in make (05e94b7)
-----------------------------------------------------------

After round 4 every pin over the limit was an R input or the repeater that it drives. The
ports are on the south edge and the R registers at the spine's centre, so each port net runs
about 125 um on M7 over the bottom slice row, and the repeater that round 4 put "at the pin"
was legalized past the slices (``long_wire_1539141`` at y 130.7 um for ``axi_rdata[149]`` at
y 0.1 um). The routed net of ``axi_rdata[149]`` sat between bus neighbours on the next M7
tracks for 100 um. On the sign-off database's extraction the port nets read:

.. list-table::
   :header-rows: 1

   * - net
     - to ground (fF)
     - coupling (fF)
     - slew at the far end, SS
   * - ``axi_rdata[149]``
     - 6.1
     - 28.2
     - 278.2 ps
   * - ``axi_rdata[203]``
     - 5.8
     - 25.2
     - 254.5 ps
   * - ``axi_rdata[5]`` (edge of the bus)
     - 13.3
     - 1.7
     - under 180 ps

The load is coupling, so a stronger driver cannot help (the constraints fix the BUFx2) and
another repeater cannot stand nearer the pin. The post-route repair now gives an input port
net within 20 ps of the limit, or the net of a port that drives a load within 20 ps of it, a
non-default rule of triple spacing on M6 and M7, and routes it again. ``routing_layers.tcl``
took every non-default rule off before routing, which dropped the new rule in the first
attempt (build/hub_fb5, stopped), and now keeps the two spacing rules. A second attempt on
build/hub_fb5 put repeaters on four port nets whose loads were near the limit, which served
nothing, so a port-driven load now gets the spacing too.

``make`` now runs the repair in rounds, each on its own extraction, until a round finds
nothing to repair (``HUB_ROUTE_ECO_ROUNDS``, default 6). The run ``make HUB_BUILD=build/hub_fb6
THREADS=8 HUB_ROUTE_ECO_ROUNDS=4 -o build/hub_fb6/5_route.odb hub-gds`` started from round 4's
repaired database:

.. list-table::
   :header-rows: 1

   * - round
     - found on its extraction
     - edits
     - detailed route
   * - 1
     - 10 pins over 200 ps, worst 278.2 ps (as sign-off read round 4)
     - 12 port nets spaced, 20 buffers from ``repair_design``
     - clean, 55 minutes (527 violations after the first pass)
   * - 2
     - 0 pins over 200 ps, none within 20 ps; hold 5.9 ps at FF on one endpoint
     - one hold cell
     - clean, 18 minutes (0 violations after the first pass)
   * - 3
     - nothing to repair (0 pins within 20 ps, hold 6.1 ps at FF)
     - none
     - –

After round 1 the three worst port nets read 17.4, 17.0 and 15.6 fF in all (``axi_rdata[149]``
11.4 fF to ground and 6.0 fF of coupling).

Round 2's route wrote its database, but its session then stopped with ``invalid command name
"hat"``: ``flow/hub/eco_route.tcl`` had been edited while the session ran, and OpenROAD reads a
script as it goes, so it read on into the new text. Make took the stage as failed. Round 3 was
run by hand with the loop's own two commands on round 2's database, found nothing to repair,
and round 2's database became ``5_3_route_eco.odb``, followed by ``make ... -o
build/hub_fb6/5_3_route_eco.odb hub-gds`` for the final stage. The final stage read:

.. list-table::
   :header-rows: 1

   * - figure
     - round 4
     - round 4 + make rounds (build/hub_fb6)
   * - setup at SS
     - +11.1 ps
     - +11.2 ps
   * - hold at SS / FF
     - +7.8 / +6.0 ps
     - +7.7 / +6.1 ps
   * - pins over 195 ps at SS or FF, own extraction
     - 10 over 200 ps
     - 0
   * - design area
     - 129,412 um2
     - 129,413 um2

Sign-off and flat timing of build/hub_fb6 (fb05ff4)
---------------------------------------------------

``signoff run signoff/irt_hub.toml -D hub=build/hub_fb6 -j 6 --record --out
build/signoff/irt_hub_fb6``: 27 checks pass, among them slack (setup +13.2 ps at SS, hold
+2.3 ps in shift mode at FF, +6.1 ps in func at FF), electrical (0 pins over, worst
``wire38554/A`` 179.5 ps at SS), clocks (port skew 24.9 ps at SS on core_clk, clock slew
56.2 ps), LVS, routing, drop and goals. It fails ``levels``: the slice's GDS was written again
at 303edc8, when the slice's final stage reran on a script change and wrote the same database
(its hash equals the one that the slice's release run judged) into a new GDS file. drc stays
open on the ``tool:`` row, and ``make check-sram-pads`` places 5,488 of 5,488 markers on the
SRAMs' supply bars. Power and drop in this run leave out the slices, because the levels check
found no slice run on that GDS. After the slice's release run on the present GDS (SIGNOFF PASS,
29 pass), a second run (``--out build/signoff/irt_hub_fb6b``, without ``--record``) passed 28
checks, levels among them, with power 288.3 mW and drop 1.32% (8.32 mV at ``u_slice7``). It
failed ``record`` alone (power 288.34 mW against the 7.79 mW that the first run recorded) and
kept drc open on the ``tool:`` row.

Flat timing (``make flat-timing FLAT_HUB=build/signoff/irt_hub_fb6
FLAT_SLICE=build/signoff/irt_slice_release THREADS=2``)::

   flat func SS: setup WNS 13.5 ps TNS 0.0 ps, hold WNS 9.9 ps TNS 0.0 ps, PASS
   flat func FF: setup WNS 246.1 ps TNS 0.0 ps, hold WNS -0.0 ps TNS -0.0 ps, FAIL
   flat shift SS: setup WNS 614.7 ps TNS 0.0 ps, hold WNS 8.1 ps TNS 0.0 ps, PASS
   flat shift FF: setup WNS 796.1 ps TNS 0.0 ps, hold WNS 0.8 ps TNS 0.0 ps, PASS

The func FF miss is the port path from ``axi_rdata[253]`` into ``u_axi_read.fill_data[253]``, and the
next four are port paths too (+0.9 to +4.1 ps). The port budgets count from the registers'
mean clock arrival, which flat timing takes over the slices' registers as well (425.1 ps at FF
against 467.7 ps in the top's run), so its input ports launch 42.6 ps earlier. The first path
inside the design reads +11.6 ps. The slices' early derate of 0.90 brought the two analyses
together inside the design (the gap was -16.2 ps at SS at 6584f16).

Flat timing against the top's reference register (911efa1)
----------------------------------------------------------

Diagnosis, from the run above: the flat FF hold miss of -0.0 ps is a port path, and the gap
to the top's +6.1 ps is the reference of the port budgets. The hub's SDC counts them from the
register nearest the mean clock arrival (``at_mean_arrival``), and flat timing, with the
slices' netlists loaded, takes the slices' registers into that mean (425.1 ps at FF against
467.7 ps in the top's run), so every input port launched 42.6 ps earlier than in the top's run.

Fix: scripts/flat_timing.tcl reads, from the constraints that the top's sign-off run wrote for
the same mode and corner (``timing/MODE/CORNER/effective.sdc`` of that run), the clock pin that
it took as each clock's reference, and the hub's SDC uses that pin when ``port_reference``
names one (no other reader sets it, so the flow and sign-off read the SDC as before). A run
that finds no reference pin, or two for one clock, fails; ``make check-selftest`` plants both.

``make flat-timing FLAT_HUB=build/signoff/irt_hub_fb6 FLAT_SLICE=build/signoff/irt_slice_release
FLAT_OUT=build/flat_fb6_ref THREADS=1`` (911efa1, same netlists and SPEF as above)::

   flat func SS: setup WNS 13.2 ps TNS 0.0 ps, hold WNS 9.9 ps TNS 0.0 ps, PASS
   flat func FF: setup WNS 258.2 ps TNS 0.0 ps, hold WNS 6.3 ps TNS 0.0 ps, PASS
   flat shift SS: setup WNS 614.7 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps, PASS
   flat shift FF: setup WNS 796.1 ps TNS 0.0 ps, hold WNS 2.3 ps TNS 0.0 ps, PASS

Setup at SS (+13.2 ps) and hold at FF in functional mode (+6.3 ps) now read as in the top's run
(+13.2 ps, +6.1 ps); the pending row ``flat-timing`` is removed.

Slices' early derate, post-route repair in rounds (e34a8e8 to 09e2e3b and after)
---------------------------------------------------------------------------------

**Flat hold.** Flat timing read -16.2 ps at SS where the top's run read -0.02 ps on the same
path (``u_slice4/cpl_data0[10]`` into a completion-queue entry). The top's full path on the
sign-off database shows the cause: the slice view's clock-to-output arc at 13.1 fF is 356.0 ps
without derate, 338.2 ps with the early derate of 0.95, and the flat netlist's own path from
the slice's clock pin to the output is 319.9 ps (214.3 ps of the slice's tree, 105.6 ps of data).
``write_timing_model`` writes one table for each arc, without the slice's derates. A test on
the same database with a derate on the slice instances alone::

   early derate on u_slice*   arc (ps)   slack at that endpoint, SS
   1.00                       356.0      +17.8
   0.95 (before)              338.2      -0.02
   0.90                       320.4      -17.8 (flat: -16.2)

The hub SDC now gives the slices' views an early derate of 0.90, only when they are timed on
their views (e34a8e8). On the sign-off database of 6d85c0b that reads hold -17.8 ps at SS
(69 endpoints, TNS -387.1 ps) and -13.2 ps at FF (310 endpoints, TNS -1,101.5 ps), against flat
timing's -16.2 ps and -10.5 ps (TNS -449.7 ps): both on the pessimistic side, by 1.6 and 2.7 ps.

**DRT-1231.** The post-route repair now routes in a session of its own
(``flow/hub/eco_route.tcl``, shared with revision B). The make rule reads the pins that the
router reports without an access point, and the next attempt removes their nets' wires before
routing. The stage no longer reroutes the changed cells' neighbours.

**Round 1** (``make HUB_BUILD=build/irt_hub_6584f16 -o .../5_route.odb hub-gds THREADS=6`` at
e34a8e8, on the routed database of 6584f16). 457 endpoints were under the 2 ps margin, and 792
delay cells on the capture branches cleared them in the stage's own timing; ``repair_design``
added 48 buffers. The first route stopped after 10.6 minutes with DRT-1231 on the same
``u_delivery1...entry_q[43]`` D pin as before; the second, with that net's wires removed,
ended with 0 violations after 49.8 minutes (4,371 after its first pass). The final stage read
setup +13.2 ps at SS, hold -3.5 ps at SS and -2.6 ps at FF, and 28 pins over 200 ps (the worst
404.4 ps on ``_29319_/E``, behind a BUFx2 that ``repair_design`` had put on a 39 fF route).
The slews were those of the routed wires, not of the drivers: ``wire35063`` (BUFx24) drove
38.4 fF with 21.1 ps at its output and 342.3 ps at its load 97 um away, a wire delay of
113.8 ps. ``repair_design`` times such nets on the placement estimate and leaves them.

**Round 2** (the same command on a copy of round 1's repaired database, build/hub_fb2, at
09e2e3b). Each net with an input within 20 ps of the limit on the extraction took a
BUFx12f repeater halfway between its driver and the centre of those inputs (74), and the hold
margin went up to 6 ps (387 more delay cells). The route was clean at the first attempt in
38.8 minutes. Final stage: setup +11.1 ps at SS, hold +1.3 ps at SS and -4.4 ps at FF on two
endpoints, 27 pins over 200 ps (the worst 291.1 ps on ``u_slice6/fill_data[230]``, a branch
of a broadcast net that the repeater at the centre of its far inputs did not serve).

**Round 3** (build/hub_fb3, the stage of c43fe89 without its input-port block). Each input
within 20 ps of the limit took a repeater of its own, halfway from its driver (48), and the
hold loop ran up to six rounds (26 cells, 0 endpoints under 0 ps after them). Clean route at the
first attempt in 36 minutes. Final stage: setup +11.2 ps at SS, hold +7.8 ps at SS and +6.0 ps
at FF, 12 pins over 200 ps (worst 273.7 ps on ``long_wire_2138610/A``, a repeater of round 2).

**Round 4** (build/hub_fb4, 303edc8). Input ports over the limit, which drive their whole net
through the constraints' BUFx2, took a repeater at the pin: 20 repeaters, 7 of them at ports,
and one hold cell. Clean route at the first attempt in 37.6 minutes. Final stage: setup
+11.1 ps at SS, hold +7.8 ps at SS and +6.0 ps at FF, design area 129,412 um2, 10 pins over
200 ps (worst 278.2 ps on ``long_wire_1539141/A``, then ``axi_rdata[149]`` at 243.1 ps).

.. list-table::
   :header-rows: 1

   * - round
     - cells added
     - setup SS (ps)
     - hold SS / FF (ps)
     - pins over 200 ps, worst
   * - routed, before (6584f16)
     - –
     - +11.7
     - -0.02 / -5.1 (-17.8 / -13.2 with the new derate)
     - 24, 345.6 ps
   * - 1
     - 840
     - +13.2
     - -3.5 / -2.6
     - 28, 404.4 ps
   * - 2
     - 462
     - +11.1
     - +1.3 / -4.4
     - 27, 291.1 ps
   * - 3
     - 75
     - +11.2
     - +7.8 / +6.0
     - 12, 273.7 ps
   * - 4
     - 21
     - +11.1
     - +7.8 / +6.0
     - 10, 278.2 ps

The figures are the final stage's own timing on its extraction, which the sign-off run of
round 2 matched (hold -4.4 ps at FF on the same two endpoints, 27 slew pins, worst 291.1 ps).
Hold closed in round 3. Slew falls with each round but does not close: a repeater halfway along
a routed wire leaves the wire from the driver to the repeater, and where the legalizer cannot
place it near its spot (at the die's edge beside the R ports) its input stays over the limit.
The rounds were run by hand on copies of the previous round's repaired database, because
``make`` runs the stage once; the make flow from RTL with this SDC was stopped in its detailed
route to free the cores and has not been run to the end (its global route had 0 overflow,
setup -3.5 ps and hold -16.8 ps after repair, ``RSZ-0064``).

New tree balance, post-route repair stopped by DRT-1231 (fdeccdd to 6584f16)
-----------------------------------------------------------------------------

The build folder was empty, so the top was built from RTL on the rebuilt slice, by
``make hub-gds THREADS=8`` with the flow of fdeccdd (the tree balance by clock-gate
bank and on the route, runs/hub_cts.rst). Global route ended with no overflow and detailed route
with 0 violations after six passes (30,761 after the first, 70 minutes).

A new stage between routing and the final stage (``flow/hub/route_eco.tcl``, make's
``5_3_route_eco.odb``) puts delay cells on the capture branch of each hold miss alone, so that
the other loads of the net (the skid gates' setup-critical enables on the completion ready
inputs) keep their timing, repairs slew and capacitance on the stage's own extraction, and routes
the changed nets incrementally. Its edits met every hold endpoint in its own timing, but its
detailed route did not finish in four tries:

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - 1
     - extraction and detailed route in one session
     - 3,282,836 violations in the first pass; stopped. Extraction drops the router's patches
       from the database in memory, as in the slice's ECO of 6723beb. The parasitics now come
       from a session of their own (``flow/hub/extract.tcl``).
   * - 2
     - 118 changed nets routed again
     - ``[ERROR DRT-1231] Pin u_delivery1.gen_queue\[3\].u_queue.gen_entry\[3\].entry_q\[43\]$_DFF_P_/D
       does not have access point`` after 12 minutes
   * - 3
     - also the nets of the 3,194 cells within 2.5 um of a new or resized cell (5,012 nets)
     - the same error on the same pin
   * - 4
     - a site of padding on each side of every new or resized cell
     - the same error on the same pin

The flop's surroundings after the stage's edits were not examined (a script to list them
failed on the name's escaped brackets), so the cause is not known. ``HUB_ROUTE_ECO=0`` passes the routed database on unrepaired, and the run below was
built that way at 6584f16 (``make hub-gds HUB_ROUTE_ECO=0 THREADS=8``), so the top's hold and
slew misses stay open.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
     - log
   * - global route, repaired
     - overflow; setup / hold WNS
     - 0; +5.4 / -12.8 ps (2,841 hold endpoints, then 8 hold buffers and 22 resized)
     - 5_1_global_route.log, 5_2_grt_repair.log
   * - detailed route
     - violations
     - 30,761 after the first pass, 0 after the sixth, 70 minutes
     - 5_2_route.log
   * - routed, own extraction
     - setup SS / hold FF / hold TT
     - +3.6 / -5.1 / +2.4 ps
     - 5_3_route_eco.log
   * - post-route repair, its own timing
     - hold cells; endpoints under 2 ps after them; slew buffers
     - 24; 0; 48 added, 2 resized
     - 5_3_route_eco.log
   * - final (``HUB_ROUTE_ECO=0``)
     - setup SS / hold FF after 4 setup and 13 slew SLVT swaps
     - +11.7 / -5.1 ps (TNS -11.0 ps)
     - 6_final.log
   * - final
     - pins over 200 ps at SS or FF
     - 24, worst wire27365/A 345.6 ps
     - reports/6_final_electrical.rpt
   * - final
     - register skew SS / FF; registers' mean SS
     - 60.1 / 50.9 ps; 732.6 ps
     - 6_final.log
   * - final
     - port registers and slices (pin + insertion) at SS
     - 700.4 to 765.9 ps, skew 65.5 ps
     - 6_final.log
   * - final
     - design area, utilization
     - 129,300 um2, 81%
     - 6_final.log

The worst hold paths are a ring-bridge register into a completion-queue credit register
(-5.1 ps) and slice-6 outputs into completion and delivery queue entries (-2.6 to -0.7 ps).
The slews over the limit are long spine nets behind the global route's repair buffers
(``wire*``, ``load_slew*``), hold-buffer inputs and three AXI R inputs.

.. image:: irt_hub_route.png

Sign-off (``signoff run signoff/irt_hub.toml -j 12 --record --out build/signoff/irt_hub``, 2,834 s,
at 6d85c0b, after the slice's run of d89e4ed)::

   FAIL  crossings    5 of 6 items passed, 103 s
           fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_slice7.scan_in[3] (core_clk)
   OPEN  electrical   13 of 19 items passed, 542 s
           fail slew/func/SS: 24 pins over; worst wire27365/A 0.3432 ns (at most 0.2), wire27136/A 0.2911 ns (at most 0.2)
   OPEN  slack        29 of 33 items passed, 545 s
           fail hold/func/SS: -1.6e-05 ns (at least 0), u_slice4/cpl_data0[10] to u_completion0.gen_queue[4].u_queue.gen_entry[3].entry_q[10]$_DFF_P_/D
           fail hold/func/FF: -0.005058 ns (at least 0), u_ring_bridge.bus2_q[23]$_DFF_P_/QN to u_completion0.gen_queue[3].u_queue.credit$_SDFF_PN0_/SI; 5 of 24878 endpoints miss
   PASS  clocks       16 of 16 items passed, 981 s
   PASS  ir           2 of 2 items passed, 1057 s
   PASS  lvs          7 of 7 items passed, 1178 s
   PASS  routing      6 of 6 items passed, 1419 s
   OPEN  drc          3 of 4 items passed, 2834 s
           fail rule/M4.W.3: 5488 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL irt_hub (not signed off): 25 passed; failed: crossings; open: drc, slack, electrical

The clocks check, which failed at 0bb5800 on port skew (72.0 ps on one register), passes: the
tree's balance is the cause (runs/hub_cts.rst). Setup is +13.9 ps, the drop 1.32% with the slices
at their run's power (an estimate, the SRAMs' power being typical-only), power 288.3 mW, the die
159,675 um2 against the outline goal of 163,000 um2.

The crossings failure comes from this session's SDC: the functional mode now declares the scan
inputs false (the flat analysis had timed them into the west slices' first chain flops), and
the command then takes them as asynchronous inputs. They are listed as a static crossing in
func at 8b13e4c, and ``signoff run signoff/irt_hub.toml --only crossings`` passes 7 of 7; the
whole run was not repeated. ``make check-sram-pads`` placed all 5,488 M4.W.3 markers on the
SRAMs' M4 supply bars (4,818 on fakeram_256x64, 670 on fakeram7_128x64, none elsewhere).

After the run: ``make flat-timing THREADS=4`` read functional setup +13.7 ps at SS (it was -32.4 ps
on the scan inputs) and hold -16.2 ps at SS and -10.5 ps at FF, on slice-4 and slice-6 completion
outputs into the top's completion queues, which the top's run on the slices' views reads at
-0.02 ps. The slice's views are already written without the ports' driving cells, so the
cause of the difference was not found in the session; the views' fixed output load and the
derates on the slice's own clock path are the first suspects. Shift mode passed (setup +615.3 ps at SS, hold +0.9 ps at FF).
Scan shift of both routed databases passed (4 and 41 chains, 0 failing), the reset X-check,
SLVT share (7.3% in all), the floorplan targets (20 of 20) and the bench figures passed.

Port nets on M7, strong port drivers, slice columns 10 ps late (0bb5800)
------------------------------------------------------------------------

The top was built again from the tree of 6723beb (4_cts.odb) with three changes, each from
the sign-off of 6723beb. The north and south outputs get BUFx16f drivers (the run timed on that
run's parasitics took 28 ps off the worst delivery output, 296.5 ps, and left the rest to the
wire). The channels beside the slice rows are blocked on M2 to M5: the port nets had run 124 um
side by side at minimum pitch on M5 in the centre channel, where sign-off read 36 fF and
2.8 kohm on ``dlv1_data[53]``, 0.29 fF/um against 0.15 fF/um that a least-squares fit over 12,536
routed nets of that run gives M5. The slice columns are balanced to 10 ps after the registers'
mean at FF instead of to the mean, since a hold margin of 20 ps at repair found 11,231 endpoints
short against 1,243 at 10 ps. Slew repair at global route now works to 140 ps (30% margin).
Two tries were dropped: double width and spacing on the port nets stopped global route with
GRT-0228 on the south pins, and on the north nets alone had not converged after 17 extra iterations
(20 minutes); a region adjustment of the router over the channels turned the M2 and M4 capacities
negative. The stages ran directly (flow/hub/\*.tcl with the environment of flow/hub.mk, 8
threads, beside the slice's run), global route and repair on the slice views that the top of 6723beb used, the
final stage and GDS on those of 0bb5800 (the same clock tree; they differ by the slice's slew
buffers).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
     - log
   * - global route
     - columns against the registers' mean at FF, after 12 pads
     - +34.4, +10.2, +10.5, +14.0 ps
     - 5_1_global_route.log
   * - global route, repaired
     - slew misses at 140 ps; setup / hold WNS
     - 1,410, 2,435 buffers; -6.1 / -11.2 ps (the completion ready inputs), 468 hold buffers
     - 5_2_grt_repair.log
   * - detailed route
     - violations
     - 22,340 after the first pass, 0 after the eighth, 55 minutes
     - 5_2_route.log
   * - routed, own extraction
     - setup WNS SS
     - -35.3 ps, then +7.2 ps after 66 SLVT swaps
     - 5_3_slew_eco.log
   * - routed, own extraction
     - pins over 195 ps at SS or FF
     - 43, then 38 after 8 SLVT swaps
     - 5_3_slew_eco.log
   * - final
     - setup SS / hold FF
     - +7.2 / -7.3 ps (TNS -27.1 ps)
     - 6_final.log
   * - final
     - slices against the registers' mean at FF
     - +6.1 to +19.2 ps
     - 6_final.log

The hold misses left are inputs, not slice outputs: ``cpl0_ready`` and ``cpl1_ready`` into the
output registers' valid, whose hold buffers also feed the skid gates' enables, which are
setup-critical, and a ring-bridge and an ingress path. Of the slews, the delivery outputs now
meet; the worst is the input of a hold buffer on an AXI R input.

.. image:: irt_hub_route.png
   :alt: routed top

Sign-off (``signoff run signoff/irt_hub.toml -j 12 --record --out build/signoff/irt_hub``, 2,304 s,
after the slice's run of the same commit) read the slices' GDS and views of 0bb5800::

   OPEN  electrical   13 of 19 items passed, 441 s
           fail slew/func/SS: 9 pins over; worst hold31259/A 0.2657 ns (at most 0.2), axi_rdata[254] 0.231 ns (at most 0.2)
           fail slew/func/FF: 2 pins over; worst u_delivery1.gen_queue[3].u_queue.gen_entry[2].u_entry_gate.gate/CLK 0.2064 ns (at most 0.2)
   OPEN  slack        29 of 33 items passed, 444 s
           fail hold/func/TT: -9.5e-05 ns (at least 0), u_ring_bridge.bus0_q[29]$_DFF_P_/QN to u_ring_bridge.u_response_fifo.storage[1][25]$_DFFE_PP_/SI
           fail hold/func/FF: -0.008459 ns (at least 0), cpl0_ready to u_completion0.u_output_register.out_valid$_SDFFE_PN0P_/D; 5 of 24919 endpoints miss
   OPEN  clocks       14 of 16 items passed, 759 s
           fail port_skew/func/SS/core_clk: 0.071995 ns (at most 0.05555), u_delivery0.gen_queue[5].u_queue.count_q[0]$_SDFF_PN0_/CLK at 0.7024, mean 0.6304
   PASS  ir           2 of 2 items passed, 867 s
   PASS  lvs          7 of 7 items passed, 925 s
   PASS  routing      6 of 6 items passed, 1275 s
   OPEN  drc          3 of 4 items passed, 2304 s
           fail rule/M4.W.3: 5378 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (242.74, 63.22) in irt_hub, ...
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN irt_hub (not signed off): 25 passed; open: drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +6.2 ps at SS, the drop 1.32% on VDD (8.32 mV at u_slice7) and 1.10% on VSS against
2.5%, power 285.4 mW, mutants 28 of 30 and 20 of 20, coverage 99.8% of lines and 99.5% of
branches; the figures are in runs/signoff.csv. Every failure is on a row of signoff/pending.

The M4.W.3 markers are the slice grid's via pads on the SRAMs' M4 supply bars. The pads are the
bars' own height, 0.096 um, four times the minimum width, and stand alone in the GDS because
the kit's SRAMs have no layout; the slice's own run does not check inside the SRAMs' outlines,
and the top's run reads the slices' layout there. ``make check-sram-pads`` placed all 5,378 markers
of this run on an SRAM supply bar through both levels' placements (fakeram_256x64 4,708,
fakeram7_128x64 670, none elsewhere); the row is a ``tool:`` row. The same check put all 5,488
markers of the run of 6723beb on such bars.

After the run, on the same files: ``make flat-timing`` read setup -32.4 ps at SS in functional
mode (the scan inputs from the east edge to the first chain flops of the west slices, 500 um
away, which the top's run passes on the slices' views) and hold -6.6 ps at FF (the ring-bridge,
ingress and completion-ready paths of the run); shift mode passed, setup +638.5 ps at SS and
hold +0.4 ps at FF. ``make scan-shift-slice scan-shift-hub`` on both 6_final.odb passed (slice 4
chains, top 41 chains, 57,491 flops, 0 failing). ``make check-vt-share`` on them read SLVT 7.3% in
the slice, 5.7% in the top and 7.2% in all.

Column balance on the route, eight-cut stacks over the slices (6723beb)
-----------------------------------------------------------------------

The top was built again on the slice of 6723beb (M5 straps every 2.7 um), with its own flow
changes: the slice columns balanced a second time at global route, on the route's parasitics
at FF; a copy of the leaf buffer beside any register over 40 um from its leaf; slew repaired
with a 20% margin and hold with 10 ps at global route; stacks of eight cuts a level from M8
to the slices; feed points every 2 um along the M9 straps under each bump pad; and after
routing, SLVT swaps for setup (sparing cells within 15 ps of hold) and for slew. The stages
ran directly (flow/hub/\*.tcl with the environment of flow/hub.mk, 10 threads), because the
slice's views were written again during the run and make would have gone back to synthesis;
placement, tree and global route used the views of the slice's first final stage, and the
final stage and sign-off the views and GDS of its last, which differ by threshold swaps
inside the slice.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
     - log
   * - tree
     - register skew SS / FF (placement estimate)
     - 65.5 / 50.6 ps, 7 leaf copies, 33 pads
     - 4_cts.log
   * - global route
     - columns against the registers' mean at FF
     - +36.8, -3.0, -19.0, -35.2 ps, then 6 pads: +20.4, +3.1, +0.3, +4.5 ps
     - 5_1_global_route.log
   * - global route, repaired
     - setup / hold WNS
     - -9.4 / -2.7 ps; 1,491 buffers for slew, 524 for hold
     - 5_2_grt_repair.log
   * - detailed route
     - violations
     - 21,739 after the first pass, 1 left after 49 passes, 43 minutes
     - 5_2_route.log
   * - routed, own extraction
     - setup WNS SS
     - -22.6 ps
     - 5_3_slew_eco.log
   * - final, after 30 setup and 74 slew swaps
     - setup SS / hold FF
     - +7.7 / -5.0 ps (TNS -77.9 ps)
     - 6_final.log
   * - final
     - register skew SS
     - 90.1 ps (95.2 before)
     - 6_final.log

A first global route with a 15 ps hold margin and a setup pass by sizing after hold gave the
hold buffers on the completion ready inputs SLVT twins and read -54 ps of hold at SS; that
pass is gone. A tree with leaf clusters held to 50 um across spread the registers over 123 ps
and was dropped for the leaf copies. The router's one marker is an M4 spacing between
``net26084`` and four large repeaters in the spine at (186.2, 146.7) um.

Sign-off (``signoff run signoff/irt_hub.toml -j 8 --out build/signoff/irt_hub_r6``, final stage
and GDS of 6723beb) read the pending file of the run before, so ir and clocks failed only on
rows that had nothing left to cover::

   FAIL  clocks  fail pending/*: nothing fails under the pending row irt_hub:clocks: remove the row
   FAIL  ir      fail pending/*: nothing fails under the pending row irt_hub:ir: remove the row
   OPEN  slack   fail hold/func/FF: -0.005031 ns, u_slice6/dlv_data1[45] to
                 u_delivery1.gen_queue[6].u_queue.gen_entry[3].entry_q[45]$_DFF_P_/D; 41 of 24919 endpoints miss
   OPEN  electrical  fail slew/func/SS: 104 pins over; worst dlv1_data[53] 0.2965 ns (at most 0.2)

The clock slew of the far register (94 ps at TT) passes, and its row is removed. The drop
read 0.34% on VDD and 0.27% on VSS, but that run fed the slices with no power (``u_slice0``
"0.0" in ir/VDD.tcl, total 4.6 mW): the slice's own sign-off run was being written again
while the top's ran. The same drop script with each slice at its run's 35.07 mW (total
285 mW) reads 1.32% on VDD (8.3 mV) and 1.10% on VSS (7.0 mV) against 2.5%; that is our own
re-run of the command's script, not a sign-off figure, and the top needs a run of its own
after the slice's. The run ended::

   SIGNOFF FAIL irt_hub (not signed off): 22 passed; failed: routing, ir, drc, clocks, levels, record;
     open: slack, electrical
   FAIL  drc     fail rule/M4.W.3: 5488 of 'M4 vertical width may not be an even integer multiple of
                 its minimum width' at (280.66, 296.37) in irt_hub, (280.88, 296.37) in irt_hub, ...
   FAIL  levels  fail irt_slice: no run of its own has judged this GDS
   FAIL  record  fail power_mw: 4.606, recorded as 284.74 (within 5.69)

The M4.W.3 edges are 0.096 um tall, in pairs 0.216 um apart every 5.4 um over the slices,
which matches the slices' new M5 straps; the slice's own run of the same layout (76fadbe)
passes drc with none, so the cause is in how the top takes in the slice's layout and has not
been found. levels fails because the slice's final stage ran again (its M4 strap-end vias)
after the top's GDS took in its layout; record because this run was not recorded and lacks the
slices' power. LVS, equivalence, gatesim, mutants, coverage, crossings and the grid pass.
Flat timing and scan shift were not run on these databases.

Routed on the slice of 8212071 (d5ea196)
----------------------------------------

``make hub-route`` then ``make hub-gds`` (8 and 6 threads) on the placement of runs/hub_place.rst,
with the tree balanced against the routed slice's views. The global route ended without
overflow after its extra iterations. The detailed router (M2 to M7, 55 minutes, 18.7 GB peak)
counted 20,394, 4,484, 3,692, 232, 21, 16, 16, 2 and 0 violations. A first attempt stopped at
once with DRT-0255 on every south and north pin: ``place_pin`` had put them off the M7 tracks
(the centre of ``axi_rdata[22]`` at x 247.422 um, between the tracks at 247.376 and 247.440 um), and the floorplan now puts the first pin on a track.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - register skew SS (ps)
     - log
   * - tree, repaired (placement estimate)
     - +5.2
     - +5.0
     -
     - 4_cts.log
   * - global route, repaired
     - +5.4
     - +5.0
     - 98.0
     - 5_1_global_route.log
   * - final, own extraction
     - +6.5
     - -21.3 (TNS -1,048)
     - 95.2
     - 6_final.log

The hold misses at FF run from the slices of the two east columns into the delivery and
completion queues of the spine. Against the mean arrival of the top's registers at SS the
slices' clock pins plus insertion delay stood at -6.5 ps (west column), -20.6, -36.6 and
-44.4 ps (east column) after routing, while the tree had balanced them within +1 to +13 ps on
its M5 wire estimate. The trunk along the spine routes on M4 to M7 and comes out faster than
that estimate, the more so the nearer the column is to the clock pin. Balancing the taps on
global-route parasitics, or estimating the trunk on M6, is the fix; it was not run.

The slew ECO (scripts/slew_eco.tcl) found 2,753 pins within 5 ps of the 200 ps limit on the
routed parasitics, 1,792 of them over it and 43 over 250 ps (the worst, ``dlv0_data[30]``, at
354 ps: the delivery outputs run 137 um on M7 over the slices from the registers at the spine
centre with no cell on the way). It gave 282 drivers their SLVT twin; 679 pins have drivers
that are SLVT already or have no twin. Repair at global route used the 200 ps limit without
margin and the route's estimate, and the detailed route's wires came out slower.

.. image:: irt_hub_route.png
   :alt: routed top

Sign-off and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~

The first complete run of the top (``signoff run signoff/irt_hub.toml -j 6 --record``, slice
views and GDS of d5ea196, configuration of 7273ff0 plus the crossing and constant-output
entries of that run's second start) passed lock, size, structure, crossings, design, equiv,
placement, bench, coverage, parasitics, corners, grid, macros, power, gatesim, exceptions,
constrained, sdc, lvs, routing, rtl and mutants, and failed::

   FAIL  electrical  fail slew/func/SS: 615 pins over; worst dlv0_data[30] 0.3468 ns (at most 0.2)
   FAIL  slack       fail hold/func/SS: -0.012255 ns, axi_rid[3] to u_axi_read.fill_id[3]$_DFF_P_/D
                     fail hold/func/FF: -0.021322 ns, u_slice2/dlv_data0[3] to
                       u_delivery0.gen_queue[2].u_queue.gen_entry[0].entry_q[3]$_DFF_P_/D; 147 of 24919 endpoints miss
                     fail output_setup/shift/SS: -4.116 ns, ring_rst_n to ring_in_ready
   FAIL  clocks      fail slew/func/TT: 93.675 ps (at most 60), u_delivery0.gen_queue[7].u_queue.credit$_SDFF_PN0_/CLK
   FAIL  ir          fail drop/VDD: 5.0871 % (at most 2.5), 32 mV at u_slice7
                     fail drop/VSS: 4.6227 % (at most 2.5), 29.1 mV at u_slice0

The shift-mode output setup ran from the reset pins through the ``test_mode`` bypass of the
synchronizers to the port gates; the SDC now holds both pins released in shift mode, as the
tester does. With that SDC the slack group alone (``signoff run signoff/irt_hub.toml --only slack
--record``, build/signoff/hub_slack3) reads setup +6.5 ps and hold -21.3 ps and is OPEN: every
miss left is under the pending row. The other failures are in signoff/pending.

Flat timing of both netlists with each slice copy's parasitics (``make flat-timing``, sta, one
corner and mode a session, on the two sign-off runs' netlists and SPEF):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func SS
     - +3.7
     - -28.1
     - -96.5
   * - func FF
     - +221.1
     - -30.6
     - -3,313.6
   * - shift SS
     - +624.7
     - +8.8
     - 0
   * - shift FF
     - +801.0
     - -12.8
     - -29.2

The worst flat hold path is the top's worst with the slice's own register in place of its
view (``u_slice2/dlv_queue0.out_data[3]`` into the delivery queue), 9 ps worse than the top
timed on the slice's views. Setup inside the slices is as signed off (+3.7 ps).

Scan shift on the routed databases (``make scan-shift-hub SCAN_HUB_DB=build/irt_hub/6_final.odb
SCAN_HUB_SLICE_DB=build/irt_slice/6_final.odb``): 41 chains, 57,491 flops, longest 1,467,
3,062 cycles, 0 failing.

56 um spine, routed slice views (cb616df to 7273ff0)
----------------------------------------------------

The earlier runs below were on a 44 um spine. The spine is now 56 um (flow/hub/floorplan.tcl),
and the top reads the slice's views written from its routed database.

* **Spine.** The five-iteration diagnosis of run d5, repeated on a 56 um spine with the
  previous slice outline (``make hub-congestion CONGESTION_DB=build/irt_hub/4_cts.odb
  CONGESTION_ITERATIONS=5 CONGESTION_TIMING=1``, build/irt_hub_s56a), ended with 11 of
  overflow against 2,855, all horizontal at x 150 um. Placement read +79.4 ps against +36.6 ps.
* **Outline.** The slice of 9f48309 is 125.28 um square, so the die is 537.1 x 306.5 um (1.75:1).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
     - log
   * - placement
     - setup WNS SS
     - +30.3 ps
     - 3_place.log
   * - tree
     - register skew SS / FF (placement estimate)
     - 99.7 / 92.3 ps
     - 4_cts.log
   * - tree, repaired
     - setup / hold WNS
     - +11.7 / +5.0 ps, 1,569 hold buffers
     - 4_cts.log
   * - global route
     - overflow
     - 0 after 6 extra iterations
     - 5_1_global_route.log
   * - global route
     - register skew SS / FF
     - 84.8 / 78.3 ps
     - 5_1_global_route.log
   * - global route
     - slices against register mean, SS
     - -17.1 to -33.6 ps
     - 5_1_global_route.log
   * - global route, repaired
     - setup / hold WNS, setup TNS
     - -11.8 / +5.0 ps, -31.4 ps
     - reports/5_global_route.rpt
   * - global route, repaired
     - buffers
     - 403 for slew, 627 for hold
     - 5_1_global_route.log

Hold repair after the tree and at global route now runs with the test controls free, so the
scan paths of shift mode are repaired as well; that is most of the rise from 897 to 1,569
hold buffers after the tree.

Clock wires on M4 to M7
~~~~~~~~~~~~~~~~~~~~~~~

The first global route of this floorplan (clock nets on M2 to M7, SDC read before any
parasitics) timed the registers at a mean of 683.5 ps with 183.6 ps of skew at SS, against
608.7 ps and 79.1 ps estimated after the tree with the clock wire taken as M5. Hold failed
by 88.5 ps at the west-end ingress registers on 3,850 endpoints, and the repair was
stopped. A diagnosis on the same database with the clock nets limited to M4 to M7
(flow/hub/routing_layers.tcl) read a mean of 654.5 ps, 100.5 ps of skew and -29.2 ps of
hold. The run in the table has that setting.

The three worst setup paths start at ``axi_arready`` (45% input budget) and end at the AR
queue counters of slice 2's queue (``u_axi_read.gen_queue[2].u_queue.count_q``).

44 um spine (superseded)
------------------------

The hub had not been routed in detail. The global route of the depth-8 clock tree database
still ends with overflow (2,855 after five extra iterations), so there is no detailed route,
final database or GDS yet.

Where the overflow came from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At depth 16 the global route of ``4_cts.odb`` overflowed by 13,262 (layer adjustment 0.1, M2 0.3,
two extra iterations), mostly horizontal on M6 and M4 in the spine beside the monitor keep-out
and at the die centre. On the depth-8 placement (run 5 of the placement note) we judged each
change with ``make hub-congestion``, a global route that keeps its overflow, and looked at the
congested routing cells along the die.

* **Supply via stacks on M6.** Each stack from the M5 straps to the M8 mesh took the full width
  of the M8 strap, 1.54 um of M6, which is 24 M6 tracks. The stacks stand at every M5 strap,
  every 5.4 um, on the same tracks, so bands of M6 were closed along the whole die, over the
  slices as well as in the spine. With two cuts a level (``-max_rows 2``) a stack covers 0.13 um.
* **Scan hops between gated branches.** At depth 16 most of the 5,716 hold cells sat in the
  spine. The chains are now stitched by clock gate (see the placement and clock tree notes), and
  the tree leaves 897 hold buffers.
* **Cell density.** A routability-driven global placement found no congestion worth inflating
  cells for (``Weighted routing congestion is lower than target routing congestion(1.0100)``,
  0.99), so it gave the same placement and was not kept.
* **Buses over the slices.** At the die centre 2,052 nets cross the cut at x 250 um, against
  about 1,770 horizontal tracks on M2, M4 and M6 in the spine at the adjustments of 0.25 (M2
  0.5), and M2 serves the cells first. The rest must run on M6 over the slices. In run d2 the
  overflow over the slices lay within about 23 um of the spine edges. M6 is 18% used over the
  die, so the adjustments were lowered to 0.1 (M2 0.3) and to 0.05 on M6 and M7, now in
  ``flow/hub/routing_layers.tcl``, which the global route and the diagnosis both read.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - supply stacks
     - adjustment
     - extra iterations
     - overflow
     - M2
     - M4
     - M6
     - time
   * - d1
     - 3_place
     - full
     - 0.25, M2 0.5
     - 2
     - 61,390
     - 13,634
     - 17,796
     - 29,360
     - 1 min
   * - d2
     - 3_place
     - two cuts
     - 0.25, M2 0.5
     - 2
     - 49,109
     - 12,064
     - 18,005
     - 18,518
     - 1 min
   * - d3
     - 3_place
     - two cuts
     - 0.1, M2 0.3
     - 20
     - 989
     - 200
     - 300
     - 368
     - 34 min
   * - g1
     - 4_cts
     - two cuts
     - 0.1, M2 0.3, M6 and M7 0.05
     - 20 + 2
     - stopped
     -
     -
     -
     - 38 min
   * - d4
     - 4_cts
     - two cuts
     - as g1
     - 5 a round
     - stopped
     -
     -
     -
     - 13 min
   * - d5
     - 4_cts
     - two cuts
     - as g1, clock rule off
     - 5
     - 2,855
     - 859
     - 734
     - 1,206
     - 3 min
   * - d6
     - 4_cts
     - two cuts
     - as d5
     - 15
     - stopped
     -
     -
     -
     - 12 min

The runs named d are diagnoses (``make hub-congestion``). One more, at 0.25 with 20 iterations,
was stopped after nine iterations to free its threads. Run d6 was stopped in its 12th iteration
at the end of the session, so how far more iterations take the overflow of d5 is not known. At 0.05 the router reported the same
derated M6 and M7 resources as at 0.1 (1,864,644 and about 3,703,000).

Run g1 is ``make hub-global-route THREADS=6`` on the clock tree database (run 10 of the clock tree
note). Its congestion reports after 5, 10 and 15 extra iterations list 3,131, 1,580 and 1,200
congested routing cells, still at the keep-out (x 150 to 200 um, 756 of overflow after 15
iterations) and at the centre (x 250 to 300 um, 455). After the 20th iteration the router took the
clock tree's non-default rule off one net and started another 20 iterations. We stopped it in the
second of those, 38 minutes in, so it wrote no database and no timing. Run d4 on the same database,
with five iterations a round, went through three such rounds, each after dropping the rule on one
more clock net, and was stopped after 13 minutes.

``flow/hub/routing_layers.tcl`` now takes the rule off every clock net before routing. Run d5 is
the diagnosis with that change (``make hub-congestion CONGESTION_DB=build/irt_hub/4_cts.odb
CONGESTION_ITERATIONS=5 CONGESTION_TIMING=1``). It ended after one round, in under 3 minutes,
with the overflow by stretch::

   x um   horizontal   vertical
   150          1359         54
   200           396          0
   250           976          1
   300            64          0

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              786618        283017           35.98%             4 /  0 / 859
   M4              950194        454585           47.84%             3 /  0 / 734
   M6             1864644        364504           19.55%             4 /  0 / 1206
   Total          9523804       1702439           17.88%            12 /  7 / 2855

Timing
~~~~~~

Run d5 timed the clock tree database on its global route's parasitics, before any repair at this
stage and with the overflow left in.

.. list-table::
   :header-rows: 1

   * - figure
     - tree, placement estimate
     - d5, global route estimate
   * - setup WNS SS (ps)
     - +13.9
     - -94.6
   * - setup TNS SS (ps)
     - 0
     - -2,953.9
   * - hold WNS (ps)
     - +5.1
     - -102.6

The worst setup path runs from a delivery return queue's ``read_valid`` to the delivery output
register (``u_delivery1.u_output_register.out_data[18]``), at the centre where the overflow
remains. The repair at global routing in ``flow/hub/global_route.tcl`` has not run on it. At depth 16 the estimate from the global route, before its repair, read
setup 85 ps worse than the repaired tree (-123.7 against -39.2 ps).

Open at the time of the 44 um runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Run ``make hub-global-route`` with the clock nets' rule taken off, read the overflow left after
  20 iterations, and let the repair at global routing take the setup and hold misses of run d5.
* The overflow that remains sits beside the monitor keep-out, where the spine is 24 um high, and at
  the centre. Soft blockages over the spine next to the keep-out and around the revision B
  registers would thin the cells there, and were not tried.
* ``flow/hub/global_route.tcl`` writes ``5_2_grt_congested.odb`` and stops with an error when the
  route ends with overflow, so that detailed routing only starts from a clean global route.
  Neither that path nor the repair at global routing has run.
* The supply stacks with two cuts a level have not been checked for drop. The hub's budget is
  2.5% (15.75 mV) at SS, and the early sign-off run is still blocked by the missing ``[[macro]]``
  entry for the slice.
* ``flow/hub/route.tcl`` writes ``runs/irt_hub_route.png`` after detailed routing, which has not run.
