# Merced-IRT interrupt remap hub

The interrupt remap hub of a CXL memory-server chip, on ASAP7 at 900 MHz. Two
ingress streams of 64-bit messages are steered to eight translation slices
(`irt_slice`, hardened), which look each message up in a device table and a
four-way leaf cache and read missing leaves from host memory over one AXI4
read port. The top (`irt_hub`) holds the steering, return merges, the AXI
read unit and the register ring bridge.

![routed top of 2c15f9f (run M, a81e1dc, not yet signed off): eight slices in two rows, the spine between them](runs/irt_hub_route.png)

**Status.** The RTL is frozen at 2c15f9f, which mends three faults of the function (see RTL
freeze); its function sign-off passes. Of the three levels only the slice is signed off now:

| level | last finished layout | its sign-off | state now |
|---|---|---|---|
| slice | run L: `make slice-gds slice-views THREADS=14` from an empty build folder (slice flow of 9d0f55c, checkout b9847de) | `signoff run signoff/irt_slice.toml -j 3` at 4dab929: SIGNOFF PASS, 29 passed; setup +6.2 ps at SS, hold +9.8 ps at FF | signed off; databases in the build folder |
| base top | run J: `make hub-gds THREADS=12` (flow of 9118651, resumed at 713e1ac) | `signoff run signoff/irt_hub.toml -j 5 --record` at 713e1ac: SIGNOFF OPEN, 28 passed, open only on the DRC `tool:` row; setup +17.8 ps at SS, hold +6.0 ps at FF | not signed off: run J's databases are lost; no top on run L's slice has finished; run M's top (floorplan of a81e1dc) is finished to GDS in the build folder, own extraction setup +10.3 ps SS, hold +6.0 ps FF, not yet signed off |
| revision B | run J: `make revb THREADS=10` (stages of 947481c) on run J's top | `signoff run signoff/irt_hub_revb.toml -j 11` at fe30976: SIGNOFF FAIL, 27 passed; setup -7.4 ps at SS on `dlv0_ready`, five pins over the slew limit (391.3 ps) | not signed off: both misses stand in signoff/pending; the stages as they are now (4867d19, with the closing rounds of 4dab929) have run on no top |

No single `make signoff` has run from an empty build to the end; the levels were built one at a
time with make's own targets. Release 1.0 is made from the older RTL's databases and is not a
signed-off release. Where a build folder is kept under a new checkout, `make restamp` dates the
committed files by their last commit, and make then takes each stage on from where it stopped,
a cut repair stage from its last routed round.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV, hold also at FF. Figures that rest on the kit's
typical-only SRAM views (SRAM timing with its 10% derate, SRAM power, and the drop that uses
it) are estimates. Runs: D is the slice of 2c15f9f's RTL, routed by the clean-clone `make
signoff` of 2c15f9f and repaired by the route ECO of 8b5cdad, run by hand with the make rule's
commands, then `signoff run signoff/irt_slice.toml -j 12` (SIGNOFF PASS, 29 pass). E is the
clean-clone `make signoff THREADS=12` of df8c2a8: the slice's stages from D's build, its slice
sign-off (SIGNOFF PASS, 29 passed, D's figures), the top of 2c15f9f from synthesis to GDS.
F is E's top with one more round of the route ECO of 35cb5fa (3 hold cells on the scan inputs)
run by hand, make's final stage and GDS, then `signoff run signoff/irt_hub.toml -j 14` (811562e),
`make flat-timing`, scan shift and the own checks on it. G is `signoff run signoff/irt_hub.toml
-j 7` on F's databases with the renewed record (eff2612). H is revision B on F's top: `make
build/irt_hub_revb/6_final.gds THREADS=8` (`-o` on the base's database and the slice's GDS),
with the setup round of 76ea3bf, then `signoff run signoff/irt_hub_revb.toml -D
revb=build/irt_hub_revb_h1 -j 10` (76ea3bf), `make flat-timing`, scan shift and the revision B
checks on it (runs/revb_eco.rst). J is the rebuild of every level by make's rules from an
empty build folder on the new machine: `make slice-gds slice-views THREADS=14` (53e6fc2), the
slice's sign-off (`-j 3`, 9118651), `make hub-gds THREADS=12` (from 9118651, resumed at 713e1ac
from repair round 6), then `signoff run signoff/irt_hub.toml -j 5 --record` (713e1ac), `make
flat-timing`, scan shift and the own checks on it (runs/hub_route.rst), and revision B on that
top: `make revb THREADS=10` (947481c), `signoff run signoff/irt_hub_revb.toml -j 11` (fe30976),
flat timing, scan shift and the revision B checks (runs/revb_eco.rst). Its slice figures equal D's.
K and L are the slice with the route ECO of 9d0f55c, each by `make slice-gds slice-views
THREADS=14` from an empty build folder and `signoff run signoff/irt_slice.toml -j 3` (K at
344e4a5, L at 4dab929), with the same figures (runs/slice_route.rst, runs/README.md).

| target | specification | slice | base top | revision B |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 29 passed (D; E on the same databases; J from an empty build, the same figures; K and L with the route ECO of 9d0f55c) | OPEN, DRC `tool:` row only, 28 passed, record written (J) | FAIL: 27 passed; slack (setup) and electrical (slew) failed; DRC `tool:` row open (J) |
| setup at SS | at least 0 | +5.2 ps (D, J); +6.2 ps (K, L) | +17.8 ps (J) | -7.4 ps, 2 endpoints (J) |
| hold, worst corner | at least 0 | +8.8 ps at FF (D, J); +9.8 ps (K, L) | +6.0 ps at FF, func and shift (J) | +6.0 ps at FF, func_revb and shift (J) |
| port budgets | ingress 40%, completion 38%, AR 45%, R 42% (B: 52%), delivery 40% (B: 50%), ring 45% | met (D) | met at SS, TT and FF (J) | not met at SS on `dlv0_ready` (50%) into `u_delivery0.u_output_register`'s skid and main gate enables, -7.4 ps; the others met at SS, TT and FF (J) |
| slew, capacitance, fanout | 200 ps, library, 32 | 0 over, worst 190.8 ps (D) | 0 over, worst 193.8 ps (J) | 5 pins over: the `A2` inputs on `net25845`, worst 391.3 ps (J) |
| port skew, clock slew | 55.6 ps, 60 ps | 42.4 ps, 46.2 ps (D) | 22.1 ps on `core_clk` (62.8 ps on `ring_clk`, limit 500 ps), 42.6 ps (J) | 23.8 ps on `core_clk` (62.7 ps on `ring_clk`), 42.6 ps (J) |
| static IR drop | 3% a rail, shared as 0.5% slice and 2.5% top | 0.13% (D, estimate) | 1.32% VDD, 1.10% VSS (J, estimate) | 1.32% VDD, 1.10% VSS (J, estimate) |
| power at SS, workload | | 35.1 mW (D, J, estimate) | 288.3 mW with the slices (J, estimate) | 288.4 mW with the slices (J, estimate) |
| SLVT share | at most 25% of cells | 6.3% (E, J) | 6.5% (6.4% over all levels) (J) | 6.5% (6.3% over all levels; `make check-vt-share`, J) |
| outline | slice near-square at 54%, top about 1.8:1 | 123.12 x 123.12 um, 54.4% placed (E, J) | 528.5 x 302.1 um, 1.75 (E, J) | unchanged |
| outline at RTL freeze | slice at most 15,400 um2, top at most 163,000 um2 | 15,158.5 um2 (D) | 159,675 um2 (J) | unchanged |
| DRC, LVS | clean | clean (D) | LVS clean, routing clean; 5,228 M4.W.3 markers, all on SRAM supply pins (J, `tool:` row, `make check-sram-pads`) | LVS clean, routing clean; 5,044 M4.W.3 markers, all on SRAM supply pins (J, `tool:` row, `make check-sram-pads`) |
| hit throughput, hit latency, scrub | 2.0 msgs/cycle, at most 10 cycles, within 280 cycles | | 2.0, 9, 277 from `ring_in` (probes, E) and 265 from the request FIFO's pop (bench, J) | unchanged function (equivalence, J) |
| cells | about 191,000 placed | 27,182 logic cells, 45,502 placed (D) | 39,847 placed at the top, 241,008 over all levels (J) | 40,520 placed at the top (J) |
| flat timing with the slices | at least 0 | | func SS +5.2 / hold +12.8 ps, func FF hold +6.2 ps, shift SS / FF hold +26.1 / +6.2 ps (J) | func_revb SS -7.4 ps (FAIL) / hold +17.4 ps, func_revb FF hold +6.2 ps, shift SS / FF hold +25.7 / +6.2 ps (J) |
| scan shift, routed | every chain shifts | 4 chains, 5,866 flops, 0 failing (D, J) | 41 chains, 57,492 flops, 0 failing (J) | 41 chains, 57,492 flops, 0 failing (J) |
| instances changed by the ECO | at most 1,500 | | | 814: 677 added, 4 removed, 3 resized, 130 moved (`make check-revb-count`, J) |
| equivalence and frozen items | proven, unchanged | | | equivalent: 10,584 registers, 296 outputs and 3,672 macro inputs; frozen 11 of 11 (J) |

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: the RTL lint, function sign-off with mutants and coverage, both levels through global placement with checks, early sign-off, the own checks (`bash .ci/run` installs what it needs and calls it) |
| `bash tb/run_bench.sh` | the 12 testbench runs in Verilator, with their figures |
| `make check-probes` | the testbench runs again with internal probes bound into the top: ring-side reset edges, FIFO pointers after a reset, each command's time from `ring_in` |
| `make model` | reference-model self-test and the two Murphi models (Debian package `rumur`) |
| `make slice-gds slice-views` | the slice from RTL to GDS and its views for the top |
| `make hub-gds` | the top from RTL to GDS |
| `make revb` | revision B by ECO on the base's routed database, with its own timing |
| `make flat-timing` | both netlists with each slice copy's parasitics, by mode and corner |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and pin order of the slice, the base top and revision B, under build/handoff |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, flat timing and the own checks, then revision B and the hand-off views |
| `make check-selftest` | each own check run on a planted fault, which it must fail |
| `make restamp` | dates each committed file by its last commit, so that a build folder kept from an earlier checkout is redone only where its inputs changed; a cut post-route repair stage then resumes from its last routed round |

CI (`bash .ci/run`) passed on a clean clone of be8f191 with an empty HOME: 13 of 13 steps in
about 27 minutes at 12 threads (4dab929: 1,980 s at 3 threads, beside run L's top) (runs/README.md lists the earlier CI runs). Its function step measures coverage as well (99.8% of
lines, 99.5% of branches at 06a0268) and mutants (28 of 30, 20 of 20 in control logic).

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

## RTL freeze

The RTL is frozen at commit 2c15f9f. Its last change mends three faults, each with a
testbench case that fails on the RTL before it and passes on 2c15f9f:

| fault | mend | test |
|---|---|---|
| a device's messages on the two streams could pass each other at the steer | the credit check also holds a head while the other stream's skid entry holds an older message for the same slice | `order`: stream 1 held at a busy slice, both forms; table versions in arrival order over both streams in every run |
| one stream into one slice moved 0.8 messages a cycle | the slice's output queue counts a captured credit in the next cycle, so the return credit loop takes 4 cycles | `one_slice`: each stream alone into each slice, deliveries and LIMIT completions, at least 0.99 a cycle |
| the ring reset reached the request FIFO's write side between `ring_clk` edges | the ring stop and the FIFOs' ring sides take the reset through one more `ring_clk` register (`u_reset_tree.ring_q`), and the synchronizer output gates only the ring ports | `resets`: `ring_rst_n` dropped 0.6 to 9.3 ns into each of the three `ring_clk` cycles after a table write's or hot-remove's last word. The pins allow both outcomes, so the internal probes (`make check-probes`) check in every run that the ring-side resets change only on a `ring_clk` edge; they fail on the RTL before 2c15f9f |

From here an RTL change needs a reason from a report, a review finding or a failing test.

## Release 1.0

Release 1.0 is commit dd34fcc, tagged `v1.0`. It is not a signed-off release: only
the slice passes sign-off. Its databases are the best routed ones of each level, and the
hand-off views (`make handoff`) were written from them.

| level | database | release run | verdict |
|---|---|---|---|
| `irt_slice` | build/irt_slice (slice flow of 0bb5800) | `signoff run signoff/irt_slice.toml --release -j 6` (fb05ff4) | SIGNOFF PASS, 29 pass |
| `irt_hub` | build/hub_fb6 (repair rounds of 05e94b7) | `signoff run signoff/irt_hub.toml -D hub=build/hub_fb6 --release -j 4` (c791567) | SIGNOFF FAIL on the DRC `tool:` row alone, 29 pass |
| `irt_hub_revb` | build/revb_fb6 (stage of e74088b) | not run with `--release`; its run of e08836c | SIGNOFF FAIL (slack, electrical) |

After release 1.0, revision B's best routed database became build/revb_fb9 (one post-route
repair round, 367b279). Its release run, `signoff run signoff/irt_hub_revb.toml -D hub=build/hub_fb6
-D revb=build/revb_fb9 --release -j 4` (367b279), ends SIGNOFF FAIL with 28 checks passed and
electrical (19 slew pins), drc (the `tool:` row) and record failed; its views were written
again from it (`make handoff-revb`). Since then revision B's best routed database is
build/revb_fb10 (a second repair round, 35dfcff). Its release run, `signoff run
signoff/irt_hub_revb.toml -D hub=build/hub_fb6 -D revb=build/revb_fb10 --release -j 4` (c47217d),
ends SIGNOFF FAIL with 30 checks passed, record among them, and drc alone failed (the `tool:`
row, which the release bars count), as the base's release run does; the hand-off views of
revision B were written again from it. Release 1.0 and its tag stay as they were.

The release's databases are those of these runs. The slice and base-top figures in the table
above come since from runs D, E and J of 2c15f9f's RTL, whose databases were built after release
1.0 and are not its databases; revision B's come from revision B on run J's top.

## Open

- No top on run L's slice has finished. Run L's detailed route (no pass limit) held at 6 to 7
  violations from pass 19 to pass 52; run M's, from the same global route by
  `flow/hub/eco_route.sh`, ended its three attempts on 7, 15 and 8, and a fourth by hand with
  the violations' neighbour nets also taken up ended on 28. The last ones all lie at the
  monitor keep-out's north-east corner, whose edges are off the routing tracks, where cells
  stood within 0.1 um of it (runs/hub_route.rst). The floorplan now keeps every cell 1 um from
  the keep-out (2daee29, a81e1dc). Built again from the floorplan (a81e1dc), run M's top routed
  clean after pass 7 in 30.4 min, took four repair rounds and reached its final stage and GDS:
  setup +10.3 ps at SS and hold +6.0 ps at FF on the flow's own extraction. No sign-off run,
  flat timing, scan shift or own check has been made on it, and revision B has not been run on
  it, so neither is signed off on the current flow.
- The top's route ECO (`flow/hub/route_eco.tcl`) and revision B's stages run their incremental
  global routes with the layer adjustments of `flow/hub/routing_layers.tcl` on top of the routed
  wires' own usage, where the adjustment is stored in the database. On the slice that took a
  rerouted net round the dense spot (runs/slice_route.rst); whether it sends the top's rerouted
  nets round the spine, as the detoured nets of revision B's repair rounds were, has not been
  probed.
- The top of 2c15f9f is not signed off: run J's top ends SIGNOFF OPEN on the DRC `tool:` row
  alone (see below). Run J ran make's targets level by level from an empty build (the top's
  stage resumed once, from its last repair round, after the session that started it ended);
  no single `make signoff` has yet run from an empty build to the end.
- Revision B of 2c15f9f is not signed off. On run J's top (the last finished revision B, of
  947481c's stages) it misses setup at SS by 7.4 ps on two endpoints, `dlv0_ready` into
  `u_delivery0.u_output_register`'s skid and main gate enables, and has five pins over the slew
  limit on `net25845`; both misses stand in signoff/pending with their figures and causes
  (runs/revb_eco.rst). The ready input's pieces ran mostly on M2, and the setup round put its
  copies on the reset trunk's net and routed it again without judging its slew. Revision B's
  stages now route the ready inputs' repeated nets on M4 to M7 in every global route
  (`eco/revb_ready_layers.tcl`), the setup round no longer splits wires, puts the path on the
  copy's faster like pin, and ends with the repair rounds' slew check on the nets that it routes
  again (`eco/revb_after_route.tcl`). After the setup round, up to two closing rounds of the
  repair take each pin that its detailed route left over the bar (4dab929). These stages have
  not yet run on any top: no figure in this README comes from them.
- runs/signoff.csv keeps revision B's rows of the older RTL (excepted endpoints 575); they were
  not renewed from run J's failing run. Revision B's hand-off views (`make handoff-revb`) are
  written from run J's revision B, which misses setup and slew.
- The route ECO's long-wire step leaves an input within 10 um of its driver to the final stage's
  swaps (e0226cc), where run J's top put four repeaters beside one delay cell in every round
  until the rounds' caps. On run M's top the step left 2, 14 and 4 such inputs in
  rounds 2 to 4, and round 5 found nothing to repair (runs/hub_route.rst).
- The route ECO's note that a spaced port net, disconnected and connected again, is taken again
  by the global router was not confirmed by a probe on run H's database: the incremental global
  route rerouted no net after such a reconnection (runs/revb_eco.rst). The detailed router still
  routes those nets again, since their wires are destroyed.
- The flow's repair stages (the slice's route ECO, the top's route and clock-net ECO rounds,
  revision B's repair and setup rounds, the slew swap of the final stages) run inside `make`; no
  ECO script or patch is kept outside it.
- The crossings check follows a reset pin only to its synchronizer's clears, so the ring reset's
  register after its synchronizer cannot be listed on the reset crossing (a `to` naming
  `u_reset_tree.ring_q` matches no crossing; tried again with signoff 1.6d on run J's routed top
  by a copy of the configuration in the build folder, `--only crossings`: "matches no crossing
  that an earlier entry has not taken"). The command's own description leaves reset-domain
  crossings out of the check. The internal probes (`make check-probes`) check the ring side's
  reset edges instead.
- DRC at the top is a `tool:` row (signoff/pending): the command reads the slices' GDS inside
  their SRAMs' outlines, which the slice's own run leaves out, and the M4.W.3 markers are the
  slice grid's via pads on the SRAMs' M4 supply pins. Tried again with signoff 1.6d on run J's
  top: 5,228 markers, and `make check-sram-pads` places 5,228 of 5,228 on such a pin (F: 5,228
  of 5,228; older RTL, run C: 5,436 of 5,436). The release run of release 1.0 on build/hub_fb6 (`--release`, c791567) failed
  on that row only, 29 pass.
- Revision B of the older RTL (build/revb_fb10 on build/hub_fb6, 2b5a309) is SIGNOFF OPEN on the
  same `tool:` row alone (runs/revb_eco.rst); revision B on run J's top has 5,044 markers, 5,044 of them on SRAM
  supply pins (`make check-sram-pads`; run H's the same).
- Release 1.0 is made from the databases above (see Release 1.0), not from one `make signoff` run.
- Surviving mutants and uncovered lines are listed in `doc/verification.rst`.
