Merced-IRT timing constraints
=============================

The hub is timed at two levels. ``irt_slice`` is hardened once and placed
eight times, and ``irt_hub`` holds the spine logic and sees each slice through
its timing view. Each level has one SDC file, in picoseconds and femtofarads as
the ASAP7 libraries are:

=================================== ======= ============
file                                level   modes
=================================== ======= ============
``flow/constraints/irt_slice.sdc``  slice   func, shift
``flow/constraints/irt_hub.sdc``    hub     func, shift
=================================== ======= ============

Both files switch on the Tcl variable ``mode``, which is ``func`` unless the
session sets it before the file is read. The sign-off configuration of each
level names the same file in both of its modes and sets ``mode`` there. We
chose one file per level over one per mode so that budgets, derates and
exceptions are written once.

Clocks
------

========== ========= ========== ================= ===============
clock      func      shift      uncertainty setup uncertainty hold
========== ========= ========== ================= ===============
core_clk   1111 ps   10000 ps   33 ps             8 ps
ring_clk   10000 ps  10000 ps   33 ps             8 ps
========== ========= ========== ================= ===============

The clocks are named after their ports. In functional mode ``scan_en`` and
``test_mode`` are held at 0 by case analysis. In shift mode both are held at 1,
because the tester keeps the chains in scan and the design in test for the
whole mode.

Margins
-------

* Every cell and net delay is derated by 5%, early and late.
* The fakerams (``fakeram_256x64``, ``fakeram7_128x64``) have a typical view
  only, so their cell delays are derated by 10% instead. At the hub the
  derate applies only when the slices are timed flat, since their views hide
  the SRAMs.
* At the hub the slices' views take an early derate of 10%. A view holds one
  table for each output arc, written without the slice's own derates, so at
  5% a slice's clock-to-output on the routed top read 18 ps over flat
  timing's at SS (338 ps against 320 ps) and hid hold misses at the
  completion queues. With 10% the top's worst hold on the same database read
  1.6 ps below flat timing's at SS and 2.7 ps below at FF, both on the
  pessimistic side.
* Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output carries
  10 fF.
* The maximum transition is 200 ps, below the 227 ps that the fakeram inputs
  accept, and the maximum fanout is 32.

Hub port budgets
----------------

A budget is the share of its clock's period that the outside takes. It is
counted from the mean clock arrival at the registers (``at_mean_arrival`` of
``/opt/signoff/sdc.tcl``), so the same numbers hold before and after the
clock tree is built. It applies to every port of an interface in both
directions, ready signals included, as the maximum input or output delay. The
minimum is 0 everywhere.

Flat timing (``make flat-timing``) reads the slices' netlists, whose registers
would join that mean and move every budget (425.1 ps against 467.7 ps at FF on
build/hub_fb6). It sets ``port_reference(CLOCK)`` to the clock pin that the
top's own sign-off run took as its reference for the same mode and corner, and
the SDC then times the ports against that pin. Nothing else sets it.

===================================== ========== ======= ==============
ports                                 clock      budget  func delay
===================================== ========== ======= ==============
``ing0_*``, ``ing1_*``                core_clk   40%     444.4 ps
``cpl0_*``, ``cpl1_*``                core_clk   38%     422.2 ps
``axi_ar*``                           core_clk   45%     500.0 ps
``axi_r*``                            core_clk   42%     466.6 ps
``dlv0_*``, ``dlv1_*``                core_clk   40%     444.4 ps
``ring_in_*``, ``ring_out_*``         ring_clk   45%     4500 ps
``scan_en``, ``test_mode``            core_clk   40%     444.4 ps
``scan_in[39:0]``, ``scan_out[39:0]`` core_clk   40%     444.4 ps
``scan_in[40]``, ``scan_out[40]``     ring_clk   40%     4000 ps
===================================== ========== ======= ==============

The specification sets no budget on the test ports. We give them 40%, like
the message ports, in both modes, so that no port is left unconstrained. Chain
40 is the top's chain on ``ring_clk`` and chains 32 to 39 its chains on
``core_clk``; the chain stitching must keep this order. In shift mode the
shares are taken of the 10 ns shift period.

Slice port budgets
------------------

Every data port of the slice meets a register of the top across the spine.
The slice captures its inputs in registers at its edge and drives its outputs
from registers, and the top's register for each spine path stands in the
spine, so each path spends one cycle between two registers. The cycle is
split as follows:

* The spine side carries the top register's clock-to-output (50 to 95 ps for
  ``DFFHQNx1`` at SS), the wire along the spine with its repeaters, and the
  difference between the two levels' clock arrivals. The fill and register
  request buses are broadcast to all eight slices, so their wires run up to
  half the spine, about 300 um. We allow these 60% of the period (667 ps).
* The slice side carries its port buffer, the fan-out to the capture
  registers (a message bit reaches all eight input queue entries) and the
  setup time, or on outputs the register's clock-to-output and the port
  buffer. This is a few gates, so 40% (444 ps) leaves the slice room for
  repair buffers at its pins.

The slice's SDC therefore sets input and output delays of 60% of the period
on every port but ``core_clk``, and its sign-off configuration states the same
budget as ``input_pct`` and ``output_pct``. ``core_rst_n`` comes from a branch
register of the top's reset tree, goes only to the slice's own reset
register, and is timed like any other input.
``slice_id`` is tied at the top; it keeps the common budget, which the tie
meets, rather than an exception. In shift mode the same share is taken of
the 10 ns period, which also covers ``scan_in`` and ``scan_out``.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - exception
     - level
     - reason
   * - case analysis on ``scan_en`` and ``test_mode``
     - both
     - the test controls are static in each mode (see Clocks)
   * - ``set_max_delay -ignore_clock_latency 1000`` between ``core_clk`` and
       ``ring_clk``, both ways
     - hub
     - the clocks are asynchronous and meet only in the ring bridge FIFOs
   * - ``set_false_path -hold`` between ``core_clk`` and ``ring_clk``
     - hub
     - no common edge exists for a hold check
   * - ``set_max_delay -ignore_clock_latency 1000`` from ``core_rst_n`` and
       ``ring_rst_n``
     - hub
     - both reset pins are asynchronous and synchronized inside
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``ring_rst_n``
     - hub
     - an asynchronous pin has no edge for a hold check

The crossings keep a bound rather than a false path or a clock group. The
FIFO pointers are Gray coded and pass two-flop synchronizers, so the bits of a
pointer must arrive within one capture cycle of each other. A bound of
1000 ps, under one ``core_clk`` period, gives that in both directions, and a
FIFO word, which is read two synchronizer stages after its pointer moves, is
settled long before it is read.

Each reset pin asserts through the asynchronous clear of its synchronizer at
the east end and is released two clock edges later in its own domain, so the
pin has no input delay. The bound of 1000 ps limits the path from the pin to
the synchronizer clears and to the port gates that close the message ports as
the pin falls. In shift mode ``test_mode`` passes the pins around the
synchronizers, which would let a pin run straight through to the port gates
and the ring outputs against a 45% output budget. The tester holds both pins
released while it shifts, so the top's SDC holds them at 1 by case analysis
in shift mode.

No full false path, clock group or multicycle path is used at either level.
