# Merced-IRT interrupt remap hub

The interrupt remap hub of a CXL memory-server chip, on ASAP7 at 900 MHz. Two
ingress streams of 64-bit messages are steered to eight translation slices
(`irt_slice`, hardened), which look each message up in a device table and a
four-way leaf cache and read missing leaves from host memory over one AXI4
read port. The top (`irt_hub`) holds the steering, return merges, the AXI
read unit and the register ring bridge.

![routed top: eight slices in two rows, the spine between them](runs/irt_hub_route.png)

**Status: not signed off.** RTL at commit 8212071 (bench at b774a23), flow at
d5ea196. The slice is routed and its sign-off run is SIGNOFF OPEN: 26 checks
pass, timing is met (setup +3.7 ps at SS, hold +15.7 ps at FF), and only its
supply drop is open (0.56% and 0.66% against 0.5%). The top is routed on a 56 um
spine and has a GDS and a complete sign-off run, which fails hold (-21.3 ps at
FF, from the east slices), slew (615 pins), one clock pin's slew and the supply
drop (5.1% against 2.5%); all are listed in `signoff/pending`. Flat timing and
scan shift ran on both routed databases. RTL freeze is declared at 8212071. What is
open is listed below.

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
| slice sign-off run | SIGNOFF PASS | OPEN: 26 pass, ir open | `signoff run signoff/irt_slice.toml -j 4 --record` (runs/slice_route.md, runs/signoff.csv) | d5ea196 |
| slice setup / hold, signed off | at least 0 | +3.7 ps at SS / +15.7 ps at FF | same | d5ea196 |
| slice port skew, clock slew | 55.6 ps, 60 ps | 24.6 ps, 45.0 ps | same | d5ea196 |
| slice IR drop | at most 0.5% | 0.56% VDD, 0.66% VSS | same | d5ea196 |
| slice power at SS, workload | | 35.0 mW (SRAMs included) | same | d5ea196 |
| slice DRC, LVS, routing | clean | clean | same | d5ea196 |
| slice mutants and coverage, in place | 26 of 30, 14 of 20; 90% | 30 of 30, 19 of 20; 99.7% lines, 99.3% branches | same | d5ea196 |
| top outline | about 1.8:1 | 528.5 x 302.1 um, 1.75 (spine 56 um) | `make check-floorplan` (runs/hub_place.md) | 8212071 |
| top setup at SS, placed | within about -55 ps | +99.2 ps | `make hub-place` (runs/hub_place.md) | 8212071 |
| top global route | no overflow | 0 overflow, setup +5.4 ps, hold +5.0 ps | `make hub-route` (runs/hub_route.md) | d5ea196 |
| top detailed route | clean | 0 violations after 9 passes, 55 minutes | same | d5ea196 |
| top final timing, own extraction | at least 0 | setup +6.5 ps at SS, hold -21.3 ps at FF | `make hub-gds` (runs/hub_route.md) | d5ea196 |
| top register skew at SS, routed | | 95.2 ps; slices -6.5 to -45.7 ps against the registers | same | d5ea196 |
| SLVT share | at most 25% a level | slice 7.3%, top 5.8%, 7.2% in all (routed; 10.1%, 5.6%, 9.6% placed) | `make check-vt-share` on 6_final.odb | d5ea196 |
| floorplan targets | utilization, outline, keep-out, pins, channels | 20 of 20 met on the placed databases | `make check-floorplan` | 8212071 |
| CI | passes, aim at 20 minutes | 11 of 11 steps in 13.5 minutes at 8 threads (19 at 4, 1453abf) | `bash .ci/run` on a clean clone, empty HOME | 566ed6b |
| top sign-off run | SIGNOFF PASS | FAIL: 24 pass (DRC, LVS, routing, equiv, rtl, gatesim among them); slack, electrical, clocks, ir fail (signoff/pending); levels open | `signoff run signoff/irt_hub.toml -j 6 --record` | d5ea196 |
| top mutants and coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 20 of 20; 99.8% lines, 99.5% branches | same | d5ea196 |
| power at SS, workload, top and slices | | 284.7 mW | same | d5ea196 |
| cells, all levels | | 239,783 | same | d5ea196 |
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

- Top hold: -21.3 ps at FF in sign-off, -30.6 ps flat, from the slices of the
  east columns, whose clock pins came out 37 to 46 ps early against the
  top's registers once the trunk was routed (runs/hub_route.md). The taps
  need balancing on global-route or routed parasitics.
- Top slew: 615 pins over 200 ps at SS after the SLVT swap of 282 drivers,
  among them the delivery outputs, which run 137 um over the slices from the
  spine centre. Repair at global route needs a slew margin, and the delivery
  outputs stronger drivers. One clock pin has 93.7 ps of slew at TT.
- Top supply drop 5.1% and 4.6% against 2.5% at the bump plan's feed points:
  the via stacks down to the slices keep two cuts a level.
- Slice supply drop 0.56% and 0.66% against 0.5%: the M5 straps are the
  slice's supply pins, so widening them changes the abstract and the top's
  floorplan.
- `make signoff` has not run end to end from a clean checkout.
- Surviving mutants and uncovered lines are listed in `doc/verification.rst`.
