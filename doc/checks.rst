Merced-IRT own checks
=====================

Beside sign-off, the project checks its own floorplan, Vt and bench targets,
the reset of its control outputs, the RTL's scan outputs, and the hub's
ring-side resets and walk bound from inside the design. Each check prints one line for each
target with the measured figure, the limit and PASS or FAIL, and exits
non-zero when a target fails or when it cannot read its input. ``make ci``
runs all of them, and ``make check-selftest`` runs each one on a planted
fault and requires it to fail on the fault's own line.

Checks
------

============================== ============================== ====================================
command                        reads                          targets
============================== ============================== ====================================
``make check-floorplan``       slice and hub floorplans       utilization, outlines, channels,
                                                              keep-out, pins, macros
``make check-vt-share``        slice and hub placed           SLVT share of cells
                               databases
``make check-bench-figures``   sign-off ``report.json`` or    hit latency, scrub, hit throughput
                               the folder of bench logs
``make lint``                  RTL, fakeram models, clock     Verilator's lint with every warning
                               gate model, ``sim/lint.vlt``   (``-Wall``): no warning
``make check-reset``           RTL, fakeram models, kit       no X or Z on control outputs after
                               clock gate model               reset, every scan output low
``make check-probes``          RTL, testbench, probe module,  ring-side resets on ``ring_clk`` edges,
                               the same models                pointers held after a low reset, each
                                                              command within 280 cycles of
                                                              ``ring_in``
``make check-sram-pads``       the top's DRC markers, both    every M4.W.3 marker on a via pad
                               DEFs, the SRAMs' LEFs          over an SRAM supply pin
``make flat-timing``           a top's and the slice's        setup and hold at least 0 by mode at
                               sign-off runs: netlists, SPEF  SS and FF, the ports timed against
                               by corner, and the top run's   the reference register of the top's
                               constraints by mode and corner own run
============================== ============================== ====================================

The databases and the report are chosen with ``CHECK_SLICE_DB``,
``CHECK_HUB_DB``, ``VT_SLICE_DB``, ``VT_HUB_DB`` and ``BENCH_FIGURES`` on the
make command line.

Floorplan
~~~~~~~~~

``scripts/check_floorplan.tcl`` reads each database with OpenDB alone, so it
needs no Liberty.

=============================== ==========================================
target                          limit
=============================== ==========================================
slice utilization               52% to 56%
slice outline                   square
slice signal pins               all on the north edge, on M5
slice supply pins               on M5
slice SRAMs                     five, inside the core, not overlapping
hub outline ratio               1.6 to 2.0
hub slices                      eight, inside the die, not overlapping
hub channels                    six, each at most 12 um wide
placed cells in the channels    none
monitor keep-out                20 x 20 um hard blockage centred at a third
                                of the width and in the middle of the spine
                                (within 0.5 um), obstructions on M1 to M7
placed cells in the keep-out    none
hub pins                        west ``ing*``, ``cpl*`` and east ``ring_*``,
                                ``scan_*``, ``test_mode``, clocks and resets
                                on M4 or M6 within the spine less 2 um;
                                south ``axi_*`` and north ``dlv*`` on M7
pins within the die             no pin shape beyond the die
=============================== ==========================================

The utilization is the area of the netlist's cells as the floorplan holds
them, with the flip-flops already swapped for their scan masters, and of the
SRAMs, over the core area. Both come from the LEF sizes, and taps and end
caps are left out.

Vt share
~~~~~~~~

``scripts/check_vt_share.tcl`` counts standard cells by master, leaving out
macros and physical cells (taps, end caps, fill). The SLVT share must be at
most 25% in the slice, in the hub's own cells and in the whole design, which
counts the slice eight times.

Bench figures
~~~~~~~~~~~~~

``scripts/check_bench_figures.py`` takes the worst value over all bench runs:

======================== ========= ================================
figure                   limit     taken from ``report.json``
======================== ========= ================================
``hit_latency_cycles``   <= 10     ``bench_max_hit_latency_cycles``
``scrub_cycles``         <= 280    ``bench_max_scrub_cycles``
``hit_msgs_per_cycle``   >= 2.0    ``bench_min_hit_msgs_per_cycle``
======================== ========= ================================

A figure that is missing fails.

Reset X check
~~~~~~~~~~~~~

``scripts/reset_xcheck.sh`` simulates the hub in Icarus (``-g2012``) with
four-state values. Both resets are held low for 64 core cycles with both
clocks running and all inputs idle and known, then released. From cycle 24
to 400 cycles after the release, ``ing*_ready``, ``cpl*_valid``,
``dlv*_valid``, ``axi_arvalid``, ``axi_rready``, ``ring_in_ready`` and
``ring_out_valid`` are sampled at every falling clock edge and must never be
X or Z. At the same samples every bit of ``scan_out`` must be 0: the RTL
ties the slices' chains (``scan_out[31:0]``) and the top's own chains
(``scan_out[40:32]``) low until the chains are stitched in the layout, and
each group is one line of the report, failing on X, Z or 1. The clock gate
model is cut from the kit's RVT cell models into the build folder, as the
testbench script does. ``XCHECK_RTL`` names another RTL folder to simulate,
for the self-test.

This check and ``make lint`` are the tests for a scan output left open
(Merced-IRT verification, section Scan outputs of the RTL).

Icarus 13 does not read the RTL as written. It stops on a part-select of a
packed array word whose index is a loop variable:

* ``rtl/slice/irt_pending_queue.sv`` line 228,
  ``beat_word_ok[entry_event[entry][1:0]]``,
* ``rtl/slice/irt_miss_handler.sv`` line 76, ``entry_data[entry][46:0]``.

The script copies the RTL into the build folder and rewrites these two
expressions as size casts (``2'(entry_event[entry])`` and
``47'(entry_data[entry])``), which select the same bits. Each rewrite must
match exactly once, or the check fails. Icarus also warns that constant
selects in ``always_*`` blocks make the block sensitive to the whole vector,
which does not change the result.

Internal probes
~~~~~~~~~~~~~~~

``tb/run_probes.sh`` builds the testbench with Verilator as
``tb/run_bench.sh`` does, adds ``tb/irt_hub_probes.sv``, which binds the
probe module into ``irt_hub``, and runs the twelve runs in ``build/probes``.
A run passes when it ends in BENCH PASS and PROBE PASS with no PROBE FAIL
line, and the check fails when any run fails or the build fails. The
script prints each run's measured commands and the worst
``scrub_cycles_from_ring_in`` over all runs. What the probes check, and the
figures, are given in the verification document (Merced-IRT verification,
section Internal probes).

With ``--fault ring_reset_unregistered`` the script copies the RTL into its
build folder and replaces ``assign ring_reset_n = ring_q;`` in
``irt_reset_tree.sv`` with ``assign ring_reset_n = ring_synced;``. The line
must match exactly once, or the build fails.

CI placement
------------

``scripts/ci_global_place.tcl`` takes a level from its floorplan through
global placement and legalization for CI. It fails before placement on:

* any STA warning or error while the SDC is read, such as a command that
  matches no object,
* an unconstrained endpoint, an unclocked register, a loop or a register
  with several clocks (``check_setup``),
* a macro that is not fixed, leaves the core, lies off the manufacturing
  grid, has a signal pin off the tracks of its layer, or overlaps another,
* a supply pin on no net,

and after legalization on ``check_placement`` and ``check_power_grid`` for
VDD and VSS. The hub's scan outputs fed by the slices are let through the
unconstrained endpoint test, because the slice ties ``scan_out`` low until
its chains are stitched and its timing view then has no arc to them.

Self-test
---------

=================== ======================================== ===========================================
check               planted fault                            failing lines required
=================== ======================================== ===========================================
floorplan, slice    way 1 moved onto way 0, ``in_msg0[0]``   slice signal pins, SRAMs apart
                    moved to the south edge
floorplan, hub      a tap cell moved into the keep-out and   cells in channels, cells in keep-out
                    one into the first channel
Vt share            every second LVT cell of the slice       slice SLVT share
                    swapped for its SLVT twin
bench figures       ``tests/checks/bench_report_slow.json``  hit latency 11, throughput 1.95
                    (latency 11, throughput 1.95)
reset X check       ``west_reset_n`` held high               ``ing0_ready``
                    (``-DDROP_RESET=west_reset_n``)
reset X check       the top's tie of ``scan_out[40:32]``     ``scan_out[40:32]``
                    removed from a copy of the RTL
lint                the same copy of the RTL                 ``'scan_out'[40:32]`` not driven
internal probes     the ring side reset by the synchronizer  ``u_ring_stop.rst_n`` falling off a
                    output (``--fault                        ``ring_clk`` edge
                    ring_reset_unregistered``)
CI placement        ``tests/checks/irt_slice_unmatched.sdc`` SDC warning for ``in_msg2``, unconstrained
                    (a port that does not exist, no output   endpoint
                    delays)
SRAM pads           ``tests/checks/sram_pads``, one marker   the marker not on an SRAM supply pin
                    away from every SRAM supply pin
flat timing         ``tests/checks/flat_no_reference.sdc``   no reference pin for core_clk
                    (port delays without a reference pin)
flat timing         ``tests/checks/flat_two_references.sdc`` two reference pins for core_clk
                    (two reference pins for core_clk)
=================== ======================================== ===========================================

The faults are written to ``build/checks``, those of the databases from the
floorplans, so the floorplans must be built before ``make check-selftest``.
The RTL faults are planted by ``tests/checks/rtl_fault.py``, which copies the
RTL and removes or replaces one line that must occur exactly once.

First results
-------------

The figures below come from one run of ``.ci/run`` on a clean clone of the
working tree with ``THREADS=2`` and the mutants left out of the function
step. The floorplans were those of the slice and hub flows at the time, and
the placed blocks those of ``scripts/ci_global_place.tcl``.

=================================== ============================== ======
target                              figure                         result
=================================== ============================== ======
slice utilization                   52.4% (8,809 of 16,796 um2)    PASS
slice outline                       131.76 x 131.76 um             PASS
hub outline ratio                   1.831 (563.06 x 307.53 um)     PASS
widest channel                      12.000 um                      PASS
monitor keep-out centre             187.69, 153.76 um              PASS
hub pins within the die             459 M7 pins cross the edge     FAIL
SLVT share, slice / hub / total     17.1% / 7.5% / 16.4%           PASS
hit latency / scrub / throughput    9 / 265 cycles / 2.000         PASS
control outputs X or Z after reset  none in 489 samples each       PASS
=================================== ============================== ======

The south and north pins of the hub are centred on the die edge, so half of
each M7 pin lies outside the die. Every other floorplan target is met.

Scan shift
----------

``scripts/scan_shift.sh`` checks that every chain of the slice or the top
shifts. It writes the netlist of a database with OpenROAD and traces each
chain from ``scan_in[i]`` to ``scan_out[i]`` through buffers and inverters,
and at the top through the slices' own chains, for its length and its number
of inversions (one for each SDFHx1, whose only output is QN). Verilator then
runs the netlist in shift mode, with ``scan_en``, ``test_mode`` and both
resets high and both clocks at 10 ns. The reset synchronizers pass the pins
through in test mode, so the resets stay released while the reset tree's
flops shift. The cell models are built by Yosys from the kit's typical LVT and
SLVT Liberty, beside the project's clock gate model.

Every chain is loaded at once with its own pseudo-random bits and one marker
(a single one between runs of 32 zeros), placed differently in each chain,
for twice the longest chain plus 128 cycles. Once a chain has filled, every
bit at its ``scan_out`` must equal the bit shifted in one chain length
earlier, inverted when the inversions are odd. A chain fails when the trace
finds no path, a fork or the wrong output, when it holds no flop or more
than 1,500 (``SCAN_LIMIT``), when a bit differs or the marker is late, and
when its last flop is a synchronizer's first stage (``first_stage`` in its
name). The check also fails when a scan flop is on no chain, and when it
cannot read a database or finish the simulation.

============================== ===================================================
command                        reads
============================== ===================================================
``make scan-shift-slice``      ``SCAN_SLICE_DB``, the placed slice by default
``make scan-shift-hub``        ``SCAN_HUB_DB``, the placed top by default, and
                               ``SCAN_HUB_SLICE_DB``, the slice database the top
                               was built on (that of the hub flow by default)
``make scan-shift-selftest``   a copy of the slice in which flop 100 of chain 2
                               has lost its SI. Chain 2 must fail in the trace and
                               in the simulation, and chain 1 must pass.
============================== ===================================================

The figures below come from these targets with ``THREADS=2``, on the slice
after placement and the top after placement, with the slice after clock tree
synthesis linked in.

================================== ============================ ============ ======
chains                             length (flops)               shift        result
================================== ============================ ============ ======
slice, 0 to 3                      1,752 each                   no error     FAIL
top, 0 to 31 (the slices' chains)  1,752 each                   no error     FAIL
top, 32 to 38 (``core_clk``)       1,272 each                   no error     PASS
top, 39 (``core_clk``)             1,265                        no error     PASS
top, 40 (``ring_clk``)             368                          no error     PASS
================================== ============================ ============ ======

Every chain shifts correctly, with its marker out after exactly its traced
length. The slice's chains fail only on the length limit, because the slice
flow stitches its 7,008 flops into four chains under a raised limit of
1,752. No chain ends on a synchronizer's first stage, and all 7,008 slice
flops and 10,537 top flops are on chains. The slice took 150 s, nearly all of
it in the Verilator build, and the top 395 s, with the slice built once as a
hierarchical block. The slice after global routing and the top after clock
tree synthesis gave the same lengths and results, so the clock trees and
repair buffers did not disturb any chain.

SRAM supply pads
~~~~~~~~~~~~~~~~

The slice's supply grid drops each M5 strap onto the SRAMs' M4 supply bars
with a via whose M4 pad is the bar's own height, 0.096 um, four times the
minimum width. The kit's SRAMs have no layout, so in the GDS each pad stands
alone, and the deck's M4.W.3 (no even multiple of the minimum width) marks
it. The slice's sign-off run does not check inside the SRAMs' outlines; the
top's run reads the slices' GDS as drawn and does. ``make check-sram-pads``
places every M4.W.3 marker of the top's ``drc/violations.txt`` against the
SRAMs' VDD and VSS pins, through both levels' placements, and fails on any
marker that is not an edge of such a pad, on no marker, or on an input it
cannot read. Its planted fault (``tests/checks/sram_pads``) has one marker
on a pin and one moved 0.1 um off it.

Stage guards
~~~~~~~~~~~~

Some faults stop the flow at the stage that makes them, rather than waiting
for sign-off:

- The top's final stage (``flow/hub/final.tcl``) stops with an error when
  any cell's supply pin is on no net after ``global_connect``. That command
  passes over dont_touch cells, which the clock-net repair's repeaters are.
  On the clean build's clock-net repair database, with the repeaters left
  dont_touch, the guard stopped on their 12 supply pins (1983fac); with them
  released for the connection, it passed.
- The clock-net repair (``flow/hub/clock_eco.tcl``) stops when a load of a
  clock net has no timing pin, rather than skipping the net. No input has
  yet been made to exercise this stop, so it has not been seen to fail.
