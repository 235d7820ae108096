# Merced-IRT interrupt remap hub

The interrupt remap hub of a CXL memory-server chip, on ASAP7 at 900 MHz. Two
ingress streams of 64-bit messages are steered to eight translation slices
(`irt_slice`, hardened), which look each message up in a device table and a
four-way leaf cache and read missing leaves from host memory over one AXI4
read port. The top (`irt_hub`) holds the steering, return merges, the AXI
read unit and the register ring bridge.

![routed top: eight slices in two rows, the spine between them](runs/irt_hub_route.png)

**Status: the slice is signed off (SIGNOFF PASS); the top is not yet.** RTL at commit
8212071. The slice was rebuilt from an empty build folder with its flow of 0bb5800 and passed
every check again (28, the outline goal among them) in the run of d89e4ed. The top is being
rebuilt on it with a new clock tree balance (clock-gate banks padded to the latest bank, far
sinks on the nearest leaf, banks balanced again on the global route) and a post-route repair
stage; its last sign-off figures below are still those of 0bb5800, where it was OPEN on hold,
slew, port skew and a DRC rule that the command reads inside the slices' SRAM outlines (a
`tool:` row). Figures that rest on the kit's typical-only SRAM views (the slices' SRAM timing
with its 10% derate, SRAM power and the drop that uses it) are estimates.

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
| slice scan chains | four of at most 1,500 | 1,467, 1,467, 1,467, 1,465; shift on the routed database passes | `make scan-shift-slice` on 6_final.odb | 0bb5800 |
| slice sign-off run | SIGNOFF PASS | SIGNOFF PASS: 28 pass, rebuilt from an empty build folder | `signoff run signoff/irt_slice.toml -j 3 --record` (runs/slice_route.rst) | d89e4ed |
| slice outline goal | at most 15,400 um2 | 15,158.5 um2 | same | d89e4ed |
| slice setup / hold, signed off | at least 0 | +14.7 ps at SS / +12.2 ps at FF | same | 0bb5800 |
| slice slew, signed off | at most 200 ps | 191.7 ps at SS (`in_credit`), 0 pins over | same | 0bb5800 |
| slice port skew, clock slew | 55.6 ps, 60 ps | 26.5 ps, 45.0 ps | same | 0bb5800 |
| slice IR drop | at most 0.5% | 0.28% (1.74 mV), an estimate on the SRAMs' typical power | same | 0bb5800 |
| slice power at SS, workload | | 35.1 mW, of which 30.8 mW SRAMs (estimate, typical-only SRAM views) | same | 0bb5800 |
| slice DRC, LVS, routing, grid | clean | clean | same | 0bb5800 |
| slice mutants and coverage, in place | 26 of 30, 14 of 20; 90% | 30 of 30, 19 of 20; 99.7% lines, 99.3% branches | slice sign-off run | 0bb5800 |
| top outline | about 1.8:1 | 528.5 x 302.1 um, 1.75 (spine 56 um) | `make check-floorplan` (runs/hub_place.rst) | 8212071 |
| top setup at SS, placed | within about -55 ps | +99.2 ps | `make hub-place` (runs/hub_place.rst) | 8212071 |
| top global route | no overflow | 0 overflow, setup -6.1 ps, hold -11.2 ps after repair | flow/hub stages (runs/hub_route.rst) | 0bb5800 |
| top detailed route | clean | 0 violations after 8 passes, 55 minutes | same | 0bb5800 |
| top final timing, own extraction | at least 0 | setup +7.2 ps at SS, hold -7.3 ps at FF (after 66 setup and 8 slew SLVT swaps) | same, then `scripts/slew_eco.tcl` and `flow/hub/final.tcl` | 0bb5800 |
| top register skew at SS, routed | | 115.7 ps with the slices; slices +6.1 to +19.2 ps against the registers' mean at FF | same | 0bb5800 |
| SLVT share | at most 25% a level | slice 7.3%, top 5.7%, 7.2% in all (routed) | `make check-vt-share` on 6_final.odb | 0bb5800 |
| floorplan targets | utilization, outline, keep-out, pins, channels | 20 of 20 met on the placed databases | `make check-floorplan` | 8212071 |
| CI | passes, aim at 20 minutes | 11 of 11 steps in about 16 minutes at 8 threads (27 at 3 threads beside other runs, 0bb5800) | `bash .ci/run` on a clean clone, empty HOME | 1f2c6d1 |
| top sign-off run | SIGNOFF PASS | OPEN: 25 pass (routing, LVS, levels, drop among them); open: hold, slew, port skew, drc (`tool:` row) | `signoff run signoff/irt_hub.toml -j 12 --record` (runs/hub_route.rst, runs/signoff.csv) | 0bb5800 |
| top setup / hold, signed off | at least 0 | +6.2 ps at SS / -8.5 ps at FF on 5 endpoints | same | 0bb5800 |
| top slew, signed off | at most 200 ps | 9 pins over at SS, worst 265.7 ps (was 104 pins, 296.5 ps) | same | 0bb5800 |
| top M4.W.3 markers on SRAM supply bars | all | 5,378 of 5,378 | `make check-sram-pads` | 0bb5800 |
| top mutants and coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 20 of 20; 99.8% lines, 99.5% branches | top sign-off run | 0bb5800 |
| top IR drop | at most 2.5% | 1.32% VDD (8.32 mV), 1.10% VSS, slices at their run's 35.07 mW | top sign-off run | 0bb5800 |
| top power at SS, workload | | 285.4 mW | same | 0bb5800 |
| cells, all levels | | 239,783 | `signoff run signoff/irt_hub.toml -j 6 --record` | d5ea196 |
| flat timing, func | at least 0 | setup -32.4 ps at SS (functional-mode paths from the east scan inputs to the west slices' first chain flops), hold -6.6 ps at FF (ring bridge, ingress, completion ready) | `make flat-timing` on the sign-off runs of 0bb5800 | 0bb5800 |
| flat timing, shift | at least 0 | setup +638.5 ps at SS, hold +0.4 ps at FF | same | 0bb5800 |
| scan shift, routed | every chain shifts | slice 4 chains, top 41 chains of at most 1,467 flops (57,491 flops), 0 failing | `make scan-shift-slice scan-shift-hub` on 6_final.odb | 0bb5800 |

## RTL freeze

The RTL is frozen at commit 8212071. Its last changes each answered a report:
the valid-bit lookup registered in stage 5 and the slice's reset registered
at its entry (slice setup -26.9 ps at SS, runs/slice_route.rst), `slice_id`
registered at entry (-2.2 ps at the slice's global route), and the AR skid
register (-51.0 ps from `axi_arready` at the top's global route,
runs/hub_route.rst). What the sign-off runs of that RTL still fail is in the
layout: clock balance, slew repair and the supply grid. From here an RTL
change needs a reason from a report, a review finding or a failing test.

## Open

- Top hold: -8.5 ps at FF on 5 endpoints, the completion ready inputs into the
  output registers' valid, whose hold buffers also feed the skid gates'
  setup-critical enables; -0.1 ps at TT on one ring-bridge path. The slices'
  outputs now meet (the columns stand 6 to 19 ps after the registers at FF).
- Top slew: 9 pins over 200 ps at SS, worst the input of a hold buffer on an AXI R
  input (265.7 ps), and two clock-gate clock pins in the delivery queues at TT and
  FF (206.4 ps). A post-route buffering stage is the fix; none runs yet.
- Top port skew: one delivery-queue register clocked 72 ps after the mean at SS
  (limit 55.6 ps).
- Top DRC: the command reads the slices' layout inside their SRAMs' outlines at
  the top, where the kit's SRAMs have no layout, and marks the slice grid's via
  pads on the SRAMs' M4 supply bars (M4.W.3, 0.096 um, the bars' own height).
  This is a `tool:` row; `make check-sram-pads` places every marker on such a
  bar and stands in for the check there.
- Flat timing (both netlists, each slice copy's parasitics): in functional mode
  the scan inputs, which enter at the east edge, reach the first chain flops of
  the west slices 32.4 ps late at SS, a path that the top's run, timed on the
  slices' Liberty views, passes; hold at FF is -6.6 ps on top paths that the
  sign-off run also lists. Shift mode passes at SS and FF.
- `make signoff` has not run end to end from a clean checkout; the levels were
  built by its stages, the top's last stages run directly (runs/hub_route.rst).
- Surviving mutants and uncovered lines are listed in `doc/verification.rst`.
