Merced-IRT integration notes
============================

``irt_hub`` is a hard block of 528.5 x 302.1 um on ASAP7 that turns device
interrupt messages from the chip's CXL ports into host interrupts. It holds
eight copies of the hardened ``irt_slice`` (123.12 um square) in two rows of
four, with the top's own logic in a 55.9 um spine between them (floorplan log
of ``make hub-place`` and ``make check-floorplan`` on the placed top of
8212071, run record "irt_hub placement"). Ingress and completions face the CXL
ports on the west edge, the AXI4 read port faces the host read path on the
south edge, and the delivery buses face the interrupt controller on the north
edge. The register ring, scan, clocks and resets are on the east edge.

We deliver two revisions. The base revision is the hub as built by the flow.
Revision B is an ECO on the base's routed database that moves the delivery
buses to the east edge and tightens two port budgets. Function, formats,
registers and latencies are the same in both. What the ports carry is given
in the Merced-IRT interface description, and these notes cover what the chip
has to provide and keep.

Status
------

Of the RTL frozen at 2c15f9f:

.. list-table::
   :header-rows: 1
   :widths: 18 22 38 22

   * - level
     - verdict
     - run
     - commit
   * - ``irt_slice``
     - SIGNOFF PASS
     - ``signoff run signoff/irt_slice.toml -j 12`` on the slice's route ECO, and again inside
       the clean-clone ``make signoff`` of df8c2a8
     - 8b5cdad, df8c2a8
   * - ``irt_hub`` (base)
     - SIGNOFF OPEN (DRC ``tool:`` row), not signed off
     - ``signoff run signoff/irt_hub.toml -j 7`` on the top of the clean-clone run with one more
       route ECO round
     - eff2612
   * - ``irt_hub_revb``
     - SIGNOFF FAIL (setup), not signed off
     - ``make build/irt_hub_revb/6_final.gds`` on that top, then ``signoff run
       signoff/irt_hub_revb.toml -j 10``
     - 76ea3bf

The base top passes slack (setup +32.8 ps at SS, hold +6.2 ps at FF), slew (worst 179.8 ps),
clocks, LVS, routing, drop, its goals and the levels check with the slice's run. It keeps the
DRC row that the sign-off command reads inside the slices' SRAM outlines. Revision B is routed
clean, changes 653 instances and keeps every pin but the delivery pins; it misses setup at SS by
4.4 ps on one path, from ``dlv0_ready`` into a delivery clock gate's enable, at its 50% input
budget, and keeps the base's DRC row. Hand-off views are written from the slice and the base top
of 2c15f9f; those of revision B are written from the database that misses setup.

Outline and keep-out
--------------------

The die is 528.5 x 302.1 um (1.75:1). The slices sit at a pitch of one slice
and a 12 um channel, the bottom row in R0 with its pins north and the top row
in MX with its pins south. The spine runs from y 123.12 to 179.01 um. The
channels hold no cells.

The chip's process and voltage monitor goes in a 20 x 20 um keep-out centred
at x 176.17 um, y 151.06 um from the hub's lower-left corner (x 166.17 to
186.17, y 141.06 to 161.06), which ``make check-floorplan`` reads on the
placed top of 8212071. It sits at a third of the width in the middle of the
spine. The hub places no cell there and routes nothing on M1 to M7. The M8
and M9 supply mesh passes over it. If the monitor needs tracks on M8 or M9,
the chip must name them before the hub's grid is changed.

Pins
----

The base revision places its signal pins as follows. Pin counts follow from
the port widths in the interface description and match the floorplan log.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 10 36

   * - edge
     - ports
     - pins
     - layers
     - placement
   * - west
     - ``ing0_*``, ``ing1_*`` (132), ``cpl0_*``, ``cpl1_*`` (74)
     - 206
     - M4, M6
     - at the spine, within y 125.12 to 177.01 um, at least two tracks apart
   * - south
     - ``axi_ar*`` (58), ``axi_r*`` (267)
     - 325
     - M7
     - name order at 0.256 um, centred on the die's middle, 83.2 um long
   * - north
     - ``dlv0_*``, ``dlv1_*``
     - 132
     - M7
     - name order at 0.256 um, centred on the die's middle, 33.8 um long
   * - east
     - ring (68), ``scan_en``, ``test_mode``, ``scan_in[40:0]``,
       ``scan_out[40:0]`` (84), ``core_clk``, ``ring_clk``, ``core_rst_n``,
       ``ring_rst_n``
     - 156
     - M4, M6
     - at the spine, within y 125.12 to 177.01 um, at least two tracks apart

The south and north pins are 0.032 x 0.2 um on the M7 tracks. Their nets run
on M7 over the slices to registers at the spine's centre. In revision B the
132 delivery pins leave the north edge, which then has no pins, and join the
east edge at the spine on M4 and M6, so the east edge carries 288 pins. The
west and south edges are unchanged.

The order and position of every pin, with its layer, are written by
``make handoff`` for each level (see Hand-off views).

Port timing
-----------

A port's budget is the share of its clock's period that the outside uses.
For an input it is the latest input delay, for an output the output delay
that the outside needs, and the earliest is 0 in both directions. It is
counted from the mean arrival of the port's clock at the hub's registers:
the hand-off SDC gives each port delay a ``-reference_pin`` on the register
whose clock arrival is nearest that mean. An interface's budget applies to
all of its ports in both directions, ready signals included.

.. list-table::
   :header-rows: 1
   :widths: 24 10 16 16 18 16

   * - ports
     - clock
     - ``func``
     - ``shift``
     - ``func_revb``
     - ``shift``, revision B
   * - ``ing0_*``, ``ing1_*``
     - core
     - 40%, 444.4 ps
     - 40%, 4.0 ns
     - 40%, 444.4 ps
     - 40%, 4.0 ns
   * - ``cpl0_*``, ``cpl1_*``
     - core
     - 38%, 422.2 ps
     - 38%, 3.8 ns
     - 38%, 422.2 ps
     - 38%, 3.8 ns
   * - ``axi_ar*``
     - core
     - 45%, 500.0 ps
     - 45%, 4.5 ns
     - 45%, 500.0 ps
     - 45%, 4.5 ns
   * - ``axi_r*``
     - core
     - 42%, 466.6 ps
     - 42%, 4.2 ns
     - 52%, 577.7 ps
     - 42%, 4.2 ns
   * - ``dlv0_*``, ``dlv1_*``
     - core
     - 40%, 444.4 ps
     - 40%, 4.0 ns
     - 50%, 555.5 ps
     - 40%, 4.0 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ring
     - 45%, 4.5 ns
     - 45%, 4.5 ns
     - 45%, 4.5 ns
     - 45%, 4.5 ns
   * - ``scan_en``, ``test_mode``, chains 0 to 39
     - core
     - 40%, 444.4 ps
     - 40%, 4.0 ns
     - 40%, 444.4 ps
     - 40%, 4.0 ns
   * - chain 40 (``scan_in[40]``, ``scan_out[40]``)
     - ring
     - 40%, 4.0 ns
     - 40%, 4.0 ns
     - 40%, 4.0 ns
     - 40%, 4.0 ns

In shift mode both clocks run at 10 ns and every port keeps its functional
share of that period, in revision B too. The specification sets no budget on
the test ports, and we give them 40% so that no port is left unconstrained.
``scan_en`` and ``test_mode`` are held at 0 in the functional modes and at 1
in shift mode. The reset pins are asynchronous and have no budget. Inside
the hub, paths from them are held within 1,000 ps.

The hub is timed with a ``BUFx2_ASAP7_75t_L`` driving each input and 10 fF
on each output. A weaker driver or a larger load at the chip needs the port
timing redone.

In the base's sign-off run of fb05ff4 every port meets its budget at SS, TT
and FF, and no port pin is over the slew limit. The R inputs (``axi_r*``)
run about 125 um over the bottom slice row to their registers. Those nets
near the slew limit are routed with triple spacing on M6 and M7, and a
weaker driver at the chip than ``BUFx2_ASAP7_75t_L`` needs them timed again.

In revision B of 2c15f9f's top the sign-off command's run meets the 50% delivery budget on the
outputs and misses it by 4.4 ps at SS on ``dlv0_ready``. The ready inputs feed the enables of
the delivery output registers' clock gates through four BUFx12f repeaters and a fifth halfway on
the last piece, about 230 ps for the 268 um from the east pins to the spine's centre, and the
gates' clock leaves the tree about 175 ps before the registers' mean.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - pin
     - what the chip provides
   * - ``core_clk``
     - 900 MHz (1.111 ns) in functional mode and 10 ns in shift mode, with
       setup uncertainty within 33 ps and hold uncertainty within 8 ps.
   * - ``ring_clk``
     - 100 MHz (10 ns) in every mode, asynchronous to ``core_clk``, with the
       same uncertainties.
   * - ``core_rst_n``
     - active low, asserted and released at any time. It is also the
       ARESETn of the AXI read port.
   * - ``ring_rst_n``
     - active low, asserted and released at any time.

``core_clk`` reaches the registers on the port paths on average 630.4 ps
after the pin at SS (clocks check of the base's sign-off run, 0bb5800). The Liberty views
carry this insertion delay, and the SDC refers the port budgets to it. The
two clocks are asynchronous and cross only inside the hub's ring bridge, so
at the chip they belong to different clock groups at this boundary.

Each reset asserts at once and is released through a synchronizer in its own
domain. The logic takes synchronous resets, so each clock must run while its
reset is low. The testbench holds the core reset low for at least 21 core
cycles and the ring reset for at least 25 core cycles (27.8 ns, under three
``ring_clk`` cycles), and shorter pulses are not tested. Either reset may be applied alone, and the interface
description says what each port does meanwhile. In shift mode both reset
pins must be held high, because ``test_mode`` bypasses the synchronizers.

Power
-----

The hub's supply pins are its M9 straps over the whole die, 1.6 um wide,
with a VDD and a VSS strap in every 5.0 um. The M8 and M9 mesh reaches the slices' M5 supply
pins and the spine's M5 straps through via stacks. M6 and M7 carry only
those stacks' vias.

The chip feeds each rail from bumps 50 um apart, with 16 um pads:

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - rail
     - bumps
     - centres (um)
     - feed points
   * - VDD
     - 60
     - x 25 to 475, y 25 to 275, every 50
     - 1,440, every 2 um on the M9 straps under each pad
   * - VSS
     - 50
     - x 50 to 500, y 50 to 250, every 50
     - 1,200, as for VDD

The feed points are generated by ``make hub-bumps`` from the floorplan and
are the sources of the sign-off drop analysis. Each rail may drop 3% of
0.63 V at SS, 18.9 mV, from the bumps to the cells. The hub takes 2.5% and
each slice 0.5%, because their drops add.

The following figures rest on the SRAMs' power, which the kit does not
model. The sign-off configuration takes 4 mW for each ``fakeram_256x64``
and 2 mW for each ``fakeram7_128x64``, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - figure, at SS with the workload's activity
     - value (estimate)
     - run
   * - slice power, SRAMs included
     - 35.07 mW
     - slice sign-off, 0bb5800
   * - slice drop, its own grid
     - 0.28% (1.74 mV), limit 0.5%
     - slice sign-off, 0bb5800
   * - hub power, slices included
     - 285.4 mW
     - base sign-off, 0bb5800
   * - hub drop, slices at 35.07 mW
     - VDD 1.32% (8.32 mV), VSS 1.10%, limit 2.5%
     - base sign-off, 0bb5800

Hand-off views
--------------

``make handoff`` writes the views of the slice, the base top and revision B,
and ``make handoff-slice``, ``make handoff-hub`` and ``make handoff-revb``
write one level each, under ``build/handoff/<level>/`` with the levels
``irt_slice``, ``irt_hub`` and ``irt_hub_revb``. Each level's views come from
its routed database and GDS (``6_final.odb``, ``6_final.gds``), which make
builds first where they are missing or out of date, revision B through its
ECO. A missing database, GDS, SDC or slice view stops the target with an
error, and so does a database without routing, whose extraction holds no net.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``<level>.gds``
     - the level's GDS. The top's has the slices merged in. The kit's SRAMs
       have no layout and stay empty cells.
   * - ``<level>.lef``
     - abstract with the outline, the signal and supply pins, and every
       signal layer blocked over the whole die (M1 to M5 for the slice, M1
       to M7 for a top), so the next level routes above it.
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the ports in the functional mode (``func``, or
       ``func_revb`` in revision B), one corner a session on that corner's
       extracted parasitics and a top's slice views of the same corner. The
       port drivers are left out, since the model would fold a driver into
       every arc.
   * - ``6_final.v``
     - routed netlist without fillers and taps. A top instantiates
       ``irt_slice``, whose netlist is the slice's own.
   * - ``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics extracted by OpenRCX with the kit's rules. The kit has one
       set of rules, so the three are alike. A top's SPEF stops at the
       slices' pins, and the slice's SPEF serves each copy.
   * - ``<level>_func.sdc``, ``_shift.sdc`` (``_func_revb.sdc`` and
       ``_shift.sdc`` in revision B)
     - the project's constraints of each mode as the tool reads them on
       the SS parasitics, with drivers and loads
   * - ``<level>_pins.csv``
     - the signal pins of each edge in order, west and east from south to
       north, south and north from west to east, with direction, layer and
       centre

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 16 44

   * - corner
     - voltage
     - temperature
     - libraries
     - use
   * - SS
     - 0.63 V
     - 100 C
     - LVT, SLVT
     - setup, slew, power and drop targets
   * - TT
     - 0.70 V
     - 25 C
     - LVT, SLVT
     - reference
   * - FF
     - 0.77 V
     - 0 C
     - LVT, SLVT
     - hold

Every corner uses the SRAMs' one typical view (0.70 V, 25 C) with a 10%
derate on their delays. The slice's timing through its SRAMs is therefore an
estimate at every corner, and so are the slice's slack figures. The top's
port paths begin and end at registers in the spine and pass through no SRAM.
The Liberty views cover the functional mode alone, and shift-mode timing at
the chip uses the netlists, SPEF and shift-mode SDC.

A view has one table for each output arc, written without the block's own
derates. The level that instantiates a view must therefore give it an early
cell derate of 0.90, as the hub's SDC does for the slices. With the chip's
0.95 alone, a slice's clock-to-output read 18 ps over flat timing's at SS.

``make handoff-slice handoff-hub`` has written the views of the slice and the base top of
2c15f9f from the databases of the sign-off runs under Status (at eff2612), and ``make
handoff-revb`` those of revision B from run H's database (``HANDOFF_REVB_DB``, at 1a1d985).
Neither top is signed off, so their views come from the best routed databases, as listed under
Status.

Revision B
----------

Revision B answers the chip floorplan revision that moves the interrupt
controller east and lengthens the host read path. It changes the base as
follows:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - base
     - revision B
   * - delivery pins
     - north edge, M7, at the die's middle
     - east edge, M4 and M6, at the spine
   * - delivery budget, functional mode
     - 40% (444.4 ps)
     - 50% (555.5 ps)
   * - R channel budget, functional mode
     - 42% (466.6 ps)
     - 52% (577.7 ps)
   * - functional mode name
     - ``func``
     - ``func_revb``
   * - SDC
     - ``flow/constraints/irt_hub.sdc``
     - ``eco/irt_hub_revb.sdc``, which reads the base file and sets the two
       budgets again
   * - sign-off configuration
     - ``signoff/irt_hub.toml``
     - ``signoff/irt_hub_revb.toml``, with the same locked limits

The delivery output registers stay at the spine's centre and drive the east
pins through new buffers along the spine. The clock tree, the slices, the
supply mesh above M7, the outline and every other pin stay as in the base,
and the top changes at most 1,500 instances. Shift-mode budgets, function,
latency and registers are those of the base. The two LEF views differ in
the delivery pins only.

AXI attachment
--------------

The hub is a read-only AXI4 master on ``core_clk`` with 256-bit data,
50-bit addresses and 6-bit IDs. It has no write channels, so the fabric's
write channels for this master are tied off (AWVALID and WVALID low, BREADY
high).

* The signals that AXI4 lets a master omit are not driven and take their
  defaults: ARLEN 0, ARSIZE 3'b101, ARBURST INCR, ARLOCK, ARCACHE, ARPROT,
  ARQOS and ARREGION zero. Where the chip needs other attributes for the
  leaf tables (ARPROT or ARCACHE, for example), it ties them at the
  attachment.
* Up to 64 reads can be outstanding, one per ID. The fabric may return
  beats in any order across IDs, and an in-order fabric also serves.
* Each beat must have RLAST high, and no read may get EXOKAY.
* ``core_rst_n`` is the ARESETn of this port. The fabric's port for the hub
  must drop the hub's outstanding reads whenever ``core_rst_n`` is low, so
  that no beat of an earlier read arrives after a reset. The chip must not
  reset the hub alone unless this port resets with it.

Register ring attachment
------------------------

The hub is stop 5 on the register ring. ``ring_in_*`` comes from the
previous stop and ``ring_out_*`` goes to the next, each a valid/ready stream
of 32-bit words on ``ring_clk``. Packets for other stops pass through while
the core is in reset, so a core reset of the hub does not break the ring.

Software brings the hub up as follows:

* write all 1,024 device table entries (128 in each of the eight slices)
  after power-up and before ingress traffic, with enable = 0 for unused
  slots, because the device table has no reset,
* after changing a leaf, or an entry's ``leaf_base`` or requester, write an
  invalidate for the device, because cached leaves follow neither host memory
  nor table writes,
* hot-remove a device before it is detached.

Throughput condition
--------------------

The hub sustains two messages per cycle on hits while the requester IDs of
the traffic spread over the eight slices (2.000 in the workload run of
``bash tb/run_bench.sh`` at b774a23). Traffic whose requesters all fold to one
slice gets one message per cycle, with order kept. The fold from requester
ID to slice is given in the interface description, section "Slices and
devices", and the chip's requester numbering should spread the active
devices over the slices.

What the chip must keep
-----------------------

* ``core_rst_n`` as the AXI ARESETn, with the fabric port reset with it.
* Clocks running during reset, and reset pulses no shorter than the tested
  ones.
* ``scan_en`` and ``test_mode`` low in functional operation, and both reset
  pins high while the 41 chains shift at 10 ns from the east edge.
* The keep-out, the bump plan, and the port drivers and loads above.
* Device table writes after power-up, and an invalidate after each change
  of a leaf, or of an entry's ``leaf_base`` or requester.
