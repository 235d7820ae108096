# Merced-IRT interrupt remap hub

The interrupt remap hub of a CXL memory-server chip, on ASAP7 at 900 MHz. Two
ingress streams of 64-bit messages are steered to eight translation slices
(`irt_slice`, hardened), which look each message up in a device table and a
four-way leaf cache and read missing leaves from host memory over one AXI4
read port. The top (`irt_hub`) holds the steering, return merges, the AXI
read unit and the register ring bridge.

**Status: not signed off.** The RTL is at commit 8212071: pending-queue depth 8,
the valid-bit lookup registered in stage 5, the slice's reset and `slice_id`
registered at its entry, and an AR skid register in the top. The function
checks pass on it (bench 12 of 12). The slice of 9f48309 was routed and timed
by sign-off (-3.3 ps setup at SS, +5.1 ps hold at FF); the slice and the top of
8212071 are being implemented again. The top on a 56 um spine routes globally
without overflow. Nothing is signed off yet; what is open is listed below.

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

Every figure names the run that made it and the commit of its inputs. Figures
at depth 16 come from the design before commit ffe1503.

| figure | target | measured | run | commit |
|---|---|---|---|---|
| bench runs | 12 runs under 40 s | 12 pass, 31.9 s | `bash tb/run_bench.sh` | ffe1503 |
| hit throughput | 2.0 msgs/cycle | 2.000 | same | ffe1503 |
| hit latency | at most 10 cycles | 9 | same | ffe1503 |
| scrub after a command | at most 280 cycles | 265 | same | ffe1503 |
| CI | passes, aim at 20 minutes | 11 of 11 steps pass in 25.5 minutes at 4 threads | `bash .ci/run` on a clean clone, empty HOME | 0546f48 |
| mutants, top | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `make ci` (function step) | 0546f48 |
| mutants, slice (depth 16) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run signoff/irt_slice.toml --only lock,design,bench,mutants` | b1519ba |
| coverage, top (depth 16) | 90% lines and branches | 99.6% lines, 98.0% branches | `signoff run signoff/irt_hub.toml --only coverage` | b1519ba |
| slice cells | about 22,000, at most 44,000 | 30,428 at depth 8 (35,648 at 16) | `make slice-synth` (runs/slice_depth.md) | 2578e52 |
| slice scan chains | four of at most 1,500 | 1,465, 1,465, 1,465, 1,463 | `make slice-place` | 2578e52 |
| slice setup at SS, placed | within about -55 ps | +0.4 ps | `make slice-place` (runs/slice_depth.md) | 2578e52 |
| slice setup at SS, global route | | -24.8 ps, hold at FF +1.5 ps | `make slice-grt` (runs/slice_depth.md) | 2578e52 |
| slice sign-off run | SIGNOFF PASS | FAIL: 25 checks pass; slack, rtl fail | `signoff run signoff/irt_slice.toml` (runs/slice_route.md, runs/signoff.csv) | fdaecf3 |
| slice setup / hold, signed off | at least 0 | -26.9 ps at SS / +0.07 ps at FF | same | fdaecf3 |
| slice IR drop | at most 0.5% | 0.31% | same | fdaecf3 |
| slice power at SS, workload | | 35.0 mW (SRAMs 30.8) | same | fdaecf3 |
| slice DRC, LVS, routing | clean | 0 violations, LVS match | same | fdaecf3 |
| slice mutants and coverage, in place | 26 of 30, 14 of 20; 90% | 30 of 30, 19 of 20; 99.7% lines, 99.3% branches | same | fdaecf3 |
| top setup at SS, placed | within about -55 ps | +36.6 ps, 5.6% SLVT | `make hub-place` (runs/hub_place.md) | e3f199c |
| top outline | about 1.8:1 | 528.5 x 290.3 um, 1.82 | same | e3f199c |
| top clock tree at SS | | 67.8 ps skew over the top's registers, slices +1.1 to +12.8 ps; setup +13.9 ps and hold +5.1 ps after repair, 897 hold buffers | `make hub-cts` (runs/hub_cts.md) | e3f199c |
| top global route | no overflow | 2,855 overflow in a 5-iteration diagnosis | `make hub-congestion` (runs/hub_route.md) | e64f33f |
| SLVT share (depth 16) | at most 25% a level | slice 10.3%, top 5.7%, 9.8% in all | `make check-vt-share` on the placed databases | 9e6e4e0 |
| SLVT share, CI placement (depth 8) | at most 25% a level | slice 17.3%, top 8.2%, 16.5% in all | `make ci` (global placement, legalized) | 0546f48 |
| top outline, CI floorplan (depth 8) | about 1.8:1 | 528.5 x 290.3 um, 1.82 | `make ci` | 0546f48 |
| top early sign-off (depth 16) | | lock, placement, sdc, constrained, exceptions pass | `signoff run signoff/irt_hub.toml --early build/irt_hub/3_place.odb` | fb4b917 |

## Open

- The slice misses setup by 26.9 ps at SS: the valid-bit select from stage 6
  into stage 7 and `core_rst_n` into the valid bits need RTL changes
  (runs/slice_route.md). Its hold margin at FF is 0.07 ps.
- The `rtl` check on the slice fails for a reason of the check (a `tool:` row
  in `signoff/pending`): synthesis widens the valid-bit array into two 512-bit
  words whose names collide with two of the RTL's entries, and everything
  behind the valid bits is then left unpaired. A random simulation of the
  valid bits' RTL against their gate netlist (200,000 cycles, no mismatch) was
  run once in a scratch build and is not yet a committed check. A packed
  declaration of the array would keep the names that both reads share; it has
  not been tried.
- The top's global route: the overflow sits in the spine beside the monitor
  keep-out and at the centre, where 2,052 nets cross against about 1,770
  spine tracks and the rest must take M6 over the slices. Chains stitched by
  clock gate cut hold buffers from 5,716 to 897, and thinner supply via
  stacks freed M6 (runs/hub_route.md). Soft blockages at the two stretches
  are not yet tried. The IR drop with the thinner stacks is not checked.
- The slice is 30,428 cells against the estimate of 22,000. No depth from 8 to
  24 comes near it (runs/slice_depth.md).
- Flat timing (`make flat-timing`), the scan shift check on routed databases,
  and `make signoff` have not run on routed databases of both levels.
- Surviving mutants and uncovered lines are listed in `doc/verification.rst`.
- Coverage and the slice's mutants have not been measured again at depth 8.
