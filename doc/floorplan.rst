Merced-IRT floorplan and clocking
=================================

The hub is a die of 528.5 x 302.3 um (1.75:1). Eight copies of the hardened
slice sit in two rows of four, and the top's logic fills a 56 um spine
between the rows. Messages enter at the west end, deliveries and the AXI port meet at the
centre, and the ring, scan, clock and reset pins sit at the east end. The
slices face the spine with all their pins, so each slice-to-top path is a
short hop across the spine edge followed by a run along the spine.

Figures that depend on the synthesized area are planned and will be
replaced by the measured ones after first synthesis. Figures that rest on
the SRAMs' abstract, typical-only models are estimates.

Slice
-----

Outline
~~~~~~~

The slice is square, with its side from (cell area + SRAM area) / 0.54.

* SRAM area: four ways of ``fakeram_256x64`` at 16.72 x 42.0 um and one
  ``fakeram7_128x64`` at 16.72 x 21.6 um, 4 x 702.2 + 361.2 = 3,170 um2.
* Cell area (planned): 22,000 cells at about 0.18 um2 each, 3,960 um2. A
  scan flip-flop (``SDFHx1``) is 0.36 um2 and a two-input gate 0.06 to
  0.13 um2, and the slice is rich in flip-flops.
* Outline: (3,960 + 3,170) / 0.54 = 13,200 um2, a side of 114.9 um. We plan
  115 x 115 um and set the final side from the synthesized area.

The cells then fill 3,960 / (13,225 - 3,170) = 39% of the area left beside
the SRAMs (planned).

First synthesis at a pending-queue depth of 8 gives 30,428 cells. With the
flip-flops swapped for their scan masters, cells and SRAMs take 7,833 um2,
so the core is 120.96 um square and the die 123.12 um (``make slice-place``,
run record "Slice pending-queue depth"). The figures below keep the planned
115 um side.

Macros
~~~~~~

The SRAM pins lie on one 42.0 um (or 21.6 um) edge on M4, read data in the
lower part of that edge and address and controls at the top. The SRAMs sit
on the far and side edges with their pin edges toward the logic. The four
ways stand two on each side edge, mirrored so that their read-data pins all
gather near the middle height of the stack, and the tag compare and way
select sit between them at the centre. Each way's read data then travels the
same 41 um, (115 - 2 x 16.72) / 2, to the compare.

In the slice as placed in the bottom row (pins north), with the origin at
its lower-left corner:

========= ==================== ============= ===========================
macro     position (um)        orientation   pin edge faces
========= ==================== ============= ===========================
way 0     x 0, y 0             R180          east
way 1     x 0, y 42.0          MY            east
way 2     x 98.28, y 0         MX            west
way 3     x 98.28, y 42.0      R0            west
table     x 46.7, y 0          R270          north
========= ==================== ============= ===========================

The table sits centred on the far edge, turned so that its 21.6 um pin edge
faces the logic. The strip of 31 um between the ways and the pin edge holds
the input queue, the output queues and the spine-side registers.

The SRAM read cycle (stage 6) is the slice's longest path. The SRAM's clock
to read data is 218 ps in its typical-only Liberty, 240 ps with the 10%
derate that such an instance takes. The 41 um wire, the syndromes, the tag
compare, the way select and the capture bring the cycle to about 850 ps of
the 1,078 ps that remain after uncertainty (estimate).

Pins and layers
~~~~~~~~~~~~~~~

The slice's ports, from the partition boundary, come to 749 signal pins
(458 inputs, 291 outputs), with ``fill_data`` (256), the two messages (128)
and the two delivery words (128) the largest groups. They all sit on the
edge facing the spine, on M5. The 115 um edge holds 2,395 M5 tracks at
0.048 um, and the pins on every second track take 749 x 0.096 = 72 um, 63%
of the edge, centred on it.

The slice routes on M1 to M5, supply included, so M6 and M7 stay free over
it for the top.

Hub
---

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

* Width: 4 x 115 + 3 x 12 = 496 um (slices and channels).
* Height: 115 + 44 + 115 = 274 um, for an aspect ratio of 1.81.
* The slices take 8 x 13,225 = 105,800 um2 of the 135,900 um2 (78%).

The die follows the slice's outline, so these figures move with it. The
slice pitch (slice and channel) is snapped down to the M5 pitch, so the
channel is just under 12 um and the slices' pins stay on the top's tracks.

The channels between slices are at most 12 um wide and hold no cells. The
bottom row is placed in R0 with its pins north, the top row in MX with its
pins south, so both rows face the spine.

===== ====== ======= ===================== ============
slice row    column  origin (um)           orientation
===== ====== ======= ===================== ============
0     bottom 0       0, 0                  R0
1     bottom 1       127, 0                R0
2     bottom 2       254, 0                R0
3     bottom 3       381, 0                R0
4     top    0       0, 159                MX
5     top    1       127, 159              MX
6     top    2       254, 159              MX
7     top    3       381, 159              MX
===== ====== ======= ===================== ============

The spine runs from y 115 to y 159. It holds all the top's cells, about
15,000 (planned), at about 0.2 um2 each, 3,000 um2 in the 21,400 um2 of the
spine (14% on average). The top's logic gathers in three places:

* west end: ingress registers, hash and steering, and the completion merge
  with its queues,
* centre: the delivery return queues and merge, the delivery output
  registers, and the AXI unit (AR queues and arbiter, R input register and
  the fill broadcast),
* east end: the ring bridge, the configuration request bus and response
  merge, and the reset synchronizers.

The centre holds about 1,700 um2 of this (the 16 return queues alone are
4,096 flip-flops), so the 80 um of spine around it runs near 50% (planned).
Each column has its steering pipeline register (stage 3) in the spine next
to it.

Monitor keep-out
~~~~~~~~~~~~~~~~

The chip's process and voltage monitor takes a 20 x 20 um keep-out centred
in the spine at one third of the width, x = 496 / 3 = 165.3 um, y = 137 um.
It spans x 155.3 to 175.3 and y 127 to 147, over the second slice column,
and blocks placement and routing on M1 to M7. The spine keeps 12 um of
height on each side of it.

Pins
~~~~

====== ========================================= ===== ======== ==============
edge   ports                                     pins  layers   span (um)
====== ========================================= ===== ======== ==============
west   ingress (132), completion (74)            206   M4, M6   19.8 at spine
south  AXI AR (59), R (268)                      327   M7       83.7 at centre
north  delivery (132)                            132   M7       33.8 at centre
east   ring (68), scan (84), clocks, resets (4)  156   M4, M6   15.0 at spine
====== ========================================= ===== ======== ==============

The west and east pins sit in the spine's height less 2 um at each side,
at least two tracks apart. On M4 alone (0.096 um a pin) they would take the
span shown, against 40 um. The south and north pins take every fourth M7
track (0.256 um), centred at x = 248 um over the centre channel and the
inner slices' outer edges, and run on M7 over the slices to the spine
centre, about 137 um. In revision B the 132 delivery pins move to the east
edge, which then carries 288 pins, 27.6 um on M4 alone.

The delivery output registers and the R input registers sit in the spine at
its centre, not at the edges, so that revision B reaches the east edge by
buffering from the same registers.

No cell can stand between the spine's edge and a north or south pin, so each
such output is driven by a BUFx16f at the spine's edge, and the channels
beside the slice rows are blocked on M2 to M5 for the router. Routed without
those blockages, the port nets took the centre channel on M5, 124 um side by
side at minimum pitch, where sign-off read about twice the mean capacitance of
an M5 wire and slews up to 297 ps at SS; over the slices they run on M7.

Spine routing
~~~~~~~~~~~~~

The spine runs east-west on the horizontal layers M4 (0.048 um pitch) and M6
(0.064 um). M2 is left to the cells. A full 56 um spine gives 1,166 + 875 =
2,041 tracks, and we plan signals on at most 70% of them (1,429), leaving
the rest to vias, supply and detours. The top routes over the slices on M6
and M7 wherever the spine is short of tracks.

The spine was first planned at 44 um (1,603 tracks, 1,120 at 70%). On that
floorplan the global route of the top with its clock tree ended with 2,855
of horizontal overflow after five iterations, beside the keep-out and at the
centre, where 2,052 nets cross (see the record of the top's routing in
runs/). The spine was then widened to 56 um, and the outline went from 1.82:1
to 1.75:1.

The narrowest cut is at the keep-out, which leaves 36 um of spine: 750 M4
and 562 M6 tracks, 918 at 70% (at 44 um: 24 um, 610 at 70%). The signals
that cross it, with the whole of the second column counted:

=========================================================== ======
bundle                                                      signals
=========================================================== ======
steering broadcast (two messages, a valid per slice each)   144
fill broadcast (data, ID, RRESP, valid)                     266
configuration requests from the east                        46
columns 0 and 1 to the centre (delivery, AR, credits)       4 x 183
columns 0 and 1 to the east (configuration responses)       4 x 34
columns 1 to 3 to the west (completions, credits)           6 x 75
total                                                       1,774
=========================================================== ======

About 860 signals then go over the slices of the second column on M6. At
70% of the 0.064 um pitch they take 78 um, about 39 um over each row from
the spine edge. The slices leave M6 free, so this fits, and the keep-out is
short enough (20 um) that these wires return to the spine past it.

Wire length against the cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the kit's layer resistance and capacitance (M6 11.9 ohm/um and
0.176 fF/um) and an LVT ``BUFx4f`` at SS, a buffered wire costs about 50 ps
per 100 um on M6 and 60 ps on M4 (estimate). The cycle is 1,111 ps, 1,078 ps
after setup uncertainty, and a launching and a capturing flip-flop take
about 100 ps of it.

========================================== ====== ======= ===============
path in one cycle                          um     ps      share of cycle
========================================== ====== ======= ===============
steering, west end to the east column      440    220     20%
completion, east column to the west end    490    245     23%
return, outer column to the centre merge   250    125     12%
fill, R register to the outer columns      250    125     12%
configuration bus stage (3 over 500 um)    170    85      8%
R pins (south) to the R register           137    70      6%
delivery register to the north pins        137    70      6%
delivery register to the east pins (B)     250    125     12%
========================================== ====== ======= ===============

Each spine stage fits one cycle with more than half of it to spare. The
port paths leave the outside its budget with room. The R path has
1,111 x 0.48 - 33 = 500 ps inside the hub in revision B against about
115 ps of use, and the east delivery path 522 ps against about 205 ps.

Clocks
------

``core_clk`` enters at the east end and runs west as a trunk along the
spine, with a tap for each column, for the west end and for the centre.
Each tap feeds the top's registers near it and the clock pins of the two
slices of its column. The top's clock tree drives each slice's clock pin
earlier than the top's registers by the slice's insertion delay, taken from
the slice's Liberty view, so that the registers on both sides of each slice
port see the same clock. This matters because each slice port is a
register-to-register path of one cycle across the spine edge.

The trunk is about 500 um, some 250 ps of buffered wire (estimate). The
tree balances the west-end, centre and east-end port registers to each
other, because sign-off holds the registers on port paths near the mean
clock arrival.

The tree is built on an M5 estimate of the clock wires, but the trunk
routes on M4 to M7 and comes out faster, the more so the nearer a column is
to the clock pin. So the columns are balanced a second time on the global
route's parasitics, at FF, by buffers ahead of each column's tap, to 10 ps
after the mean of the top's registers, which leaves the slices' outputs
some hold margin against the late gated leaves of the queues they feed. A
register that the tree builder hangs more than 40 um from its leaf buffer
gets a copy of that buffer beside it, since such a leaf breaks the clock
slew limit.

The global router keeps the clock layers (M4 to M7) for the tree's upper
nets only; a leaf net, which drives registers, takes the signal layers, and
in a crowded part of the spine it can run on M2 and M3 with detours. An
upper net whose loads lie to one side of its driver can also end up with a
long trunk. Both show only on the routed database, so after the post-route
repair rounds a clock-net repair stage (``flow/hub/clock_eco.tcl``, in
rounds of the same repair script) splits each clock net whose register
clock pins read over 57 ps, or whose other loads read over 180 ps, at the
worst corner of its extraction: the half of its loads farther from the
driver moves to a repeater of the driver's master at that half's centre.
The repeater's delay takes roughly the place of the wire delay that it
removes, and the same round repairs hold on the result. The tree is final
after this stage, which is the one that revision B freezes.

``ring_clk`` serves only the ring bridge at the east end, with a small local
tree. The two asynchronous FIFOs sit there too, with their core sides on
``core_clk``.

Clock gates with a test enable (``scan_en``) sit behind a wrapper, in the
slices and the top.

Resets
------

Both reset pins enter at the east edge. Each is synchronized in its own
domain at the east end, and ``test_mode`` bypasses both synchronizers with
the pins. The core reset then runs west along the spine beside the clock
trunk as a pipelined tree of equal depth, and all core registers, in the
top and in the slices, take it from a leaf of that tree. Each slice's
``core_rst_n`` pin is driven by the branch register of its half of the
spine, and the leaf is the slice's own reset register, so that the slice's
logic gets a whole cycle from its reset rather than the part of the cycle
left to an input. The ring
reset stays at the east end, where one ``ring_clk`` register after its
synchronizer resets the ring stop and the ring sides of the crossing FIFOs.

Scan
----

Each slice has four chains, stitched by location inside the slice, with its
scan pins on its spine edge. The top's chains go by clock, eight on
``core_clk`` and one on ``ring_clk``. All 41 chain inputs and outputs sit on
the east edge, and the slices' chains run along the spine to them. Shift
runs at 10 ns on both clocks.

At most 1,500 flip-flops go in a chain, so a slice holds at most 6,000 and
the top at most 12,000 on ``core_clk`` and 1,500 on ``ring_clk``:

* The top's return queues (16 x 4 x 64 = 4,096) and completion queues
  (16 x 4 x 35 = 2,240) come to 6,336 flip-flops, before the AR queues
  (784), the steering and spine registers and the fill broadcast, about
  9,000 in all. Eight ``core_clk`` chains hold that with room to spare.
* A slice's sized storage (1,024 valid bits, input queue 520, output queues
  1,048, pending queue of 8 entries of at least 90 bits, 720, and removal
  register 128) comes to about 3,400, before the pipeline, the read tracking
  and the control, so four chains are enough.

First synthesis of the slice at depth 8 gives 5,858 flip-flops, so its four
chains hold 1,463 to 1,465 each. At the planned depth of 16 the slice had
7,008, which four chains of 1,500 cannot hold.

Power
-----

Each rail (VDD and VSS) may drop 3% of 0.63 V, 18.9 mV, at SS. The slice
takes 0.5% (3.15 mV) from its M5 pins to its cells, and the hub 2.5%
(15.75 mV) from the bumps to the slices' pins and the top's cells, because the
hub's drop dominates.

Slice grid:

* M1 and M2 rails along the rows.
* M4 straps over the logic, where the SRAMs leave M4 free, and M5 straps
  across the whole slice. The M5 straps pass over the SRAMs and connect to
  their M4 supply straps.
* M5 straps 0.216 um wide, a VDD and VSS pair every 2.7 um. At 5.4 um a row
  ending at the device table's halo left a clock leaf buffer 5.2 um of rail
  from the nearest via stack, which dropped 0.66%.
* Supply pins on M5. The top's drop analysis feeds each slice's current into
  these pins along the slice's centre line, so their width and number also
  set the top's drop near each slice.
* The M4 straps end on their last via to an M5 strap. Those end vias are
  taken out in the final stage, because they have M4 enclosure on one side
  only.

Hub grid:

* M1 and M2 rails and M5 straps in the spine.
* An M8 and M9 mesh over the whole die, with via stacks down to the slices'
  M5 and the spine's M5. M6 and M7 carry only the stacks' vias, so they stay
  free for signals. The stacks in the spine keep two cuts a level, so that
  the spine's buses keep their M6 tracks; over the slices they keep eight,
  where only the crossing buses need M6.
* Supply bumps at most 50 um apart for each rail. Over 496 x 274 um that is
  10 x 6 = 60 bumps a rail, and no point of the die lies more than about
  35 um from one. Each 16 um pad lands on the M9 straps of its rail that it
  covers along its whole length, which the drop analysis takes as feed
  points every 2 um on those straps (1,440 for VDD, 1,200 for VSS).

The SRAMs draw 4 mW for each 256x64 and 2 mW for each 128x64 (estimate), so
18 mW a slice, 28.6 mA a rail, and 144 mW or 229 mA a rail for the eight
slices, 3.8 mA for each feed point. The logic's power comes from the
workload's activity in sign-off. The strap pitches and widths are planned
from these figures and the drop is then taken at SS at both levels.

Vt
--

LVT is the main flavour. SLVT may take at most 25% of the cells at each
level: 5,500 in a slice of 22,000 and 3,750 in a top of 15,000 (planned,
replaced by the synthesized counts). We expect it in the SRAM read cycle,
in the pending queue's one-cycle compare loop and in the long spine
drivers.

Revision B
----------

Revision B is an ECO on the signed-off hub. The delivery pins move to the
east edge at the spine on M4 and M6, and the delivery output registers at
the centre drive them through new buffers along the spine. At one buffer per
100 um or less, the 132 nets of 250 um take about 400 new buffers, and about
200 leave the north routes (planned), within the 1,500 instances that the
top may change. The spine between the centre and the east end is held at
most half full along its middle to leave room for them. No register moves,
so the clock tree stays as signed off, and the slices are untouched.
