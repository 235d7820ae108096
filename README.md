# Merced-IRT interrupt remap hub

The interrupt remap hub of a CXL memory-server chip, on ASAP7 at 900 MHz. Two
ingress streams of 64-bit messages are steered to eight translation slices
(`irt_slice`, hardened), which look each message up in a device table and a
four-way leaf cache and read missing leaves from host memory over one AXI4
read port. The top (`irt_hub`) holds the steering, return merges, the AXI
read unit and the register ring bridge.

![routed top: eight slices in two rows, the spine between them](runs/irt_hub_route.png)

**Status: not signed off.** RTL at commit 8212071 (bench at b774a23), flow at
6723beb for the top and 76fadbe for the slice. The slice now has M5 straps every 2.7 um,
and its drop passes (0.28%); its timing is met (setup +11.2 ps at SS, hold +14.0 ps at
FF, after SLVT swaps on the routed database), and it fails slew on 20 pins. The top
is routed with its slice columns balanced on the global route's parasitics and
eight-cut supply stacks over the slices: the clock slew passes, and the drop,
re-run with the slices' power, is 1.32% against 2.5% (5.09% before). It fails
hold (-5.0 ps at FF), slew on 104 pins, one router marker and a DRC rule (M4.W.3)
over the slices, all listed in `signoff/pending`. What is open is listed below.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: function sign-off with mutants, both levels through global placement with checks, early sign-off, the own checks (`bash .ci/run` installs what it needs and calls it) |
| `bash tb/run_bench.sh` | the 12 testbench runs in Verilator, with their figures |
| `make model` | reference-model self-test and the two Murphi models (Debian package `rumur`) |
| `make slice-gds slice-views` | the slice from RTL to GDS and its views for the top |
| `make hub-gds` | the top from RTL to GDS |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, flat timing and the own checks |
| `make check-selftest` | each own check run on a planted fault, which it must fail |

Tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of the flow.

## Documents

`doc/specification.rst` (function, formats, pipeline, order, hot-remove, SEC-DED,
resets, floorplan and clocking), `doc/interface.rst` (ports and registers),
`doc/design_review.rst` (findings and the tests that cover them),
`doc/verification.rst`, `doc/models.rst`, `doc/floorplan.rst`,
`doc/constraints.rst`, `doc/integration.rst`, `doc/checks.rst`. Run records
are in `runs/`.

## Figures

Every figure names the run that made it and the commit of its inputs.

| figure | target | measured | run | commit |
|---|---|---|---|---|
| bench runs | 12 runs under 40 s | 12 pass, 35.0 s | `bash tb/run_bench.sh` | b774a23 |
| hit throughput | 2.0 msgs/cycle | 2.000 | same | b774a23 |
| hit latency | at most 10 cycles | 9 | same | b774a23 |
| scrub after a command | at most 280 cycles | 265 | same | b774a23 |
| mutants, top | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff run signoff/irt_hub.toml --only lock,design,bench,mutants` | 8212071 |
| slice cells | about 22,000, at most 44,000 | 30,030 synthesized, 27,023 logic cells placed | `make slice-synth`; slice sign-off | 11aa861 |
| slice outline and utilization | square, 54% | 123.12 um die, 54.2% at placement | `make check-floorplan` | 11aa861 |
| slice scan chains | four of at most 1,500 | 1,467, 1,467, 1,467, 1,465; shift on the routed database passes | `make scan-shift-slice` | d5ea196 |
| slice sign-off run | SIGNOFF PASS | OPEN: 26 pass, electrical open (20 pins over 200 ps) | `signoff run signoff/irt_slice.toml -j 4 --record` (runs/slice_route.md, runs/signoff.csv) | 76fadbe |
| slice setup / hold, signed off | at least 0 | +11.2 ps at SS / +14.0 ps at FF | same | 76fadbe |
| slice port skew, clock slew | 55.6 ps, 60 ps | 27.3 ps, 45.0 ps | same | 76fadbe |
| slice IR drop | at most 0.5% | 0.28% (1.74 mV) | same | 76fadbe |
| slice power at SS, workload | | 35.1 mW (SRAMs included) | same | 76fadbe |
| slice DRC, LVS, routing, grid | clean | clean | same | 76fadbe |
| slice mutants and coverage, in place | 26 of 30, 14 of 20; 90% | 30 of 30, 19 of 20; 99.7% lines, 99.3% branches | slice sign-off run | 76fadbe |
| top outline | about 1.8:1 | 528.5 x 302.1 um, 1.75 (spine 56 um) | `make check-floorplan` (runs/hub_place.md) | 8212071 |
| top setup at SS, placed | within about -55 ps | +99.2 ps | `make hub-place` (runs/hub_place.md) | 8212071 |
| top global route | no overflow | 0 overflow, setup -9.4 ps, hold -2.7 ps after repair | flow/hub stages (runs/hub_route.md) | 6723beb |
| top detailed route | clean | 1 marker left after 49 passes, 43 minutes | same | 6723beb |
| top final timing, own extraction | at least 0 | setup +7.7 ps at SS, hold -5.0 ps at FF (after 30 setup and 74 slew SLVT swaps) | same, then `scripts/slew_eco.tcl` and `flow/hub/final.tcl` | 6723beb |
| top register skew at SS, routed | | 90.1 ps; slice columns -1.8 to +22.0 ps against the registers at FF | same | 6723beb |
| SLVT share | at most 25% a level | slice 7.3%, top 5.8%, 7.2% in all (routed; 10.1%, 5.6%, 9.6% placed) | `make check-vt-share` on 6_final.odb | d5ea196 |
| floorplan targets | utilization, outline, keep-out, pins, channels | 20 of 20 met on the placed databases | `make check-floorplan` | 8212071 |
| CI | passes, aim at 20 minutes | 11 of 11 steps in 25.2 minutes at 3 threads beside two sign-off runs (13.5 at 8 threads alone, 566ed6b) | `bash .ci/run` on a clean clone, empty HOME | 6723beb |
| top sign-off run | SIGNOFF PASS | FAIL: 22 pass (LVS, equiv, gatesim, grid, crossings among them); drc (M4.W.3 over the slices), routing (1 marker), levels, record fail; hold and slew open (signoff/pending) | `signoff run signoff/irt_hub.toml -j 8 --out build/signoff/irt_hub_r6` (runs/hub_route.md) | 6723beb |
| top mutants and coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 20 of 20; 99.8% lines, 99.5% branches | top sign-off run | 6723beb |
| top IR drop | at most 2.5% | 1.32% VDD, 1.10% VSS with each slice at 35.07 mW, by the command's drop script run again; the sign-off run itself had no slice power (0.34%) | runs/hub_route.md | 6723beb |
| cells, all levels | | 239,783 | `signoff run signoff/irt_hub.toml -j 6 --record` | d5ea196 |
| flat timing, func | at least 0 | setup +3.7 ps at SS; hold -28.1 ps at SS, -30.6 ps at FF | `make flat-timing` | d5ea196 |
| scan shift, routed | every chain shifts | slice 4 chains, top 41 chains of at most 1,467 flops, 0 failing | `make scan-shift-slice scan-shift-hub` on 6_final.odb | d5ea196 |

## RTL freeze

The RTL is frozen at commit 8212071. Its last changes each answered a report:
the valid-bit lookup registered in stage 5 and the slice's reset registered
at its entry (slice setup -26.9 ps at SS, runs/slice_route.md), `slice_id`
registered at entry (-2.2 ps at the slice's global route), and the AR skid
register (-51.0 ps from `axi_arready` at the top's global route,
runs/hub_route.md). What the sign-off runs of that RTL still fail is in the
layout: clock balance, slew repair and the supply grid. From here an RTL
change needs a reason from a report, a review finding or a failing test.

## Open

- Top hold: -5.0 ps at FF on 41 endpoints from the slices into the delivery
  queues (-21.3 ps before the columns were balanced on the route). The route's
  estimate of the slices' columns and the routed wires still differ by a few
  picoseconds; repair at global route had 10 ps of margin.
- Top slew: 104 pins over 200 ps at SS, worst the delivery outputs, which run
  137 um over the slices from the spine's output registers with no room for a
  repeater; the pins need stronger drivers at the spine's edge.
- Top routing: one M4 spacing marker between a spine net and four large
  repeaters, which the router left after 49 passes.
- Slice slew: 20 pins over 200 ps (worst 214.6 ps) behind two high-fanout
  buffers that are SLVT already. A buffering ECO on the routed database
  stopped in the router (DRT-1231, runs/slice_route.md).
- Top DRC: M4.W.3 on 5,488 edges over the slices, in pairs 0.216 um apart like
  the slices' new M5 straps, which the slice's own run does not show; cause not
  found.
- Top sign-off must run again after the slice's: the run of 6723beb saw no
  slice power (its drop, 0.34%, is not valid) and no slice run of the GDS it
  took in (levels).
- `make signoff` has not run end to end from a clean checkout, and flat timing
  and scan shift were not run again on these databases.
- Surviving mutants and uncovered lines are listed in `doc/verification.rst`.
