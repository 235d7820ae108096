# Merced-IRT interrupt remap hub

The interrupt remap hub of a CXL memory-server chip, on ASAP7 at 900 MHz. Two
ingress streams of 64-bit messages are steered to eight translation slices
(`irt_slice`, hardened), which look each message up in a device table and a
four-way leaf cache and read missing leaves from host memory over one AXI4
read port. The top (`irt_hub`) holds the steering, return merges, the AXI
read unit and the register ring bridge.

![routed top of 2c15f9f from the clean-clone make signoff of df8c2a8 (run E): eight slices in two rows, the spine between them](runs/irt_hub_route.png)

**Status: the RTL is frozen at 2c15f9f, which mends three faults of the function (see RTL
freeze); its function sign-off passes. A clean-clone `make signoff THREADS=12` of df8c2a8 (run
E) signed off the slice again (SIGNOFF PASS, 29 passed, the databases of run D) and built the
top of 2c15f9f to GDS: routed clean, setup +32.3 ps at SS and hold +6.2 ps at FF on the flow's
extraction. The top is not signed off. Its whole sign-off run (configuration of c191b6e) failed
slack alone among the checks that ended: hold in shift mode at FF on two scan-input paths, -3.0
ps, which the repair rounds did not time (runs/hub_route.rst). The route ECO times them since
35cb5fa; `make signoff` has not run through that change. Revision B has not been built on the new
base, so its column below is of the older RTL (run B). Release 1.0 is made from the best routed
databases of the older RTL and is not a signed-off release.**

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV, hold also at FF. Figures that rest on the kit's
typical-only SRAM views (SRAM timing with its 10% derate, SRAM power, and the drop that uses
it) are estimates. Runs: D is the slice of 2c15f9f's RTL, routed by the clean-clone `make signoff` of 2c15f9f and
repaired by the route ECO of 8b5cdad, run by hand with the make rule's commands, then `signoff run
signoff/irt_slice.toml -j 12` (build/signoff/irt_slice_v3full, SIGNOFF PASS, 29 pass, mutants 30
of 30 and 19 of 20); the top of 2c15f9f is not laid out yet, so the top and revision B columns
are of the older RTL. C is the clean-clone `make signoff THREADS=8` at 1983fac, with its
`signoff run signoff/irt_slice.toml -j 8` (SIGNOFF PASS), `signoff run signoff/irt_hub.toml -j 8`
(SIGNOFF OPEN), `make flat-timing` and the own checks; B is `signoff run
signoff/irt_hub_revb.toml -D hub=build/hub_fb6 -D revb=build/revb_fb10 -j 4 --record` (2b5a309,
SIGNOFF OPEN), the best routed revision B, built on build/hub_fb6 (the base top of the earlier
runs, whose own sign-off at 4740434 was SIGNOFF OPEN on the same `tool:` row, setup +13.2 ps).

| target | specification | slice | base top | revision B |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 29 pass (D) | OPEN, DRC `tool:` row only, 29 pass (C) | OPEN, DRC `tool:` row only, 29 pass (B) |
| setup at SS | at least 0 | +5.2 ps (D) | +26.5 ps (C) | +6.7 ps (B) |
| hold, worst corner | at least 0 | +8.8 ps at FF (D) | +3.0 ps, shift at FF; +6.0 ps in func at FF (C) | +2.5 ps, shift at FF; +6.1 ps in func_revb at FF (B) |
| port budgets | ingress 40%, completion 38%, AR 45%, R 42% (B: 52%), delivery 40% (B: 50%), ring 45% | met (C) | met at SS, TT and FF (C) | met at SS, TT and FF: R inputs at 52%, delivery at 50% (outputs +74.3 ps at SS) (B) |
| slew, capacitance, fanout | 200 ps, library, 32 | 0 over, worst 190.8 ps (D) | 0 over, worst 179.7 ps (C) | 0 over, worst 179.9 ps (B) |
| port skew, clock slew | 55.6 ps, 60 ps | 42.4 ps, 46.2 ps (D) | 40.7 ps, 44.6 ps (C) | 26.3 ps, 56.2 ps (B) |
| static IR drop | 3% a rail, shared as 0.5% slice and 2.5% top | 0.13% (D, estimate) | 1.32% VDD, 1.10% VSS (C, estimate) | 1.32% VDD, 1.10% VSS (B, estimate) |
| power at SS, workload | | 35.1 mW (D, estimate) | 288.4 mW with the slices (C, estimate) | 288.5 mW with the slices (B, estimate) |
| SLVT share | at most 25% of cells | 7.3% (C) | 6.5% (7.2% over all levels) (C) | 6.5% (7.3% over all levels; `make check-vt-share` on build/revb_fb10) |
| outline | slice near-square at 54%, top about 1.8:1 | 123.12 x 123.12 um, 54.2% placed (C) | 528.5 x 302.1 um, 1.75 (C) | unchanged |
| outline at RTL freeze | slice at most 15,400 um2, top at most 163,000 um2 | 15,158.5 um2 (C) | 159,675 um2 (C) | unchanged |
| DRC, LVS | clean | clean (C) | LVS clean; 5,436 M4.W.3 markers, all on SRAM supply bars (C, `make check-sram-pads`) | LVS clean, routing clean; 5,488 M4.W.3 markers, all on SRAM supply bars (B, `tool:` row) |
| hit throughput, hit latency, scrub | 2.0 msgs/cycle, at most 10 cycles, within 280 cycles | | 2.0, 9, 277 from `ring_in` (probes) and 265 from the request FIFO's pop (bench), on 2c15f9f's RTL (CI of 06a0268) | unchanged function (equivalence, B) |
| cells | about 191,000 placed | 27,023 logic cells placed | 239,783 over all levels (d5ea196) | |
| flat timing with the slices | at least 0 | | func SS +8.0 / hold +12.2 ps, func FF hold +6.1 ps, shift SS / FF hold +11.0 / +3.0 ps (C) | func_revb SS +6.7 / +8.6 ps, func_revb FF hold +6.5 ps, shift SS / FF hold +10.6 / +2.5 ps (`make flat-timing` on B's run, 2b5a309) |
| scan shift, routed | every chain shifts | 4 chains, 5,866 flops, 0 failing (C) | 41 chains, 57,491 flops, 0 failing (C) | 41 chains, 57,491 flops, 0 failing (build/revb_fb10) |
| instances changed by the ECO | at most 1,500 | | | 818: 674 added, 3 removed, 11 resized, 130 moved (`make check-revb-count` on build/revb_fb10) |
| equivalence and frozen items | proven, unchanged | | | equivalent: 10,583 registers, 296 outputs and 3,672 macro inputs; frozen 11 of 11 (B) |

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: function sign-off with mutants and coverage, both levels through global placement with checks, early sign-off, the own checks (`bash .ci/run` installs what it needs and calls it) |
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

CI (`bash .ci/run`) passed on a clean clone of e47bcc1 with an empty HOME: 12 of 12 steps in
1,268 s at 8 threads (06a0268: 12 of 12 in 1,401 s at 4 threads). Its function step measures
coverage as well (99.8% of lines, 99.5% of branches at 06a0268) and mutants (28 of 30, 20 of 20
in control logic).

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
above come since from the clean-clone `make signoff` at 1983fac (run C), whose databases were
built after release 1.0 and are not its databases; revision B's come from run B.

## Open

- The top of 2c15f9f is not signed off. Run E (clean-clone `make signoff THREADS=12` of df8c2a8)
  routed it clean, and its sign-off run failed hold in shift mode at FF on two scan-input paths
  (-3.0 ps; flat timing -0.9 ps on the second). The repair rounds timed only the functional
  mode, where the scan inputs are false; the route ECO times their hold since 35cb5fa, and a
  clean `make signoff` will run its rounds again from the detailed route. Run E's slice stages
  were taken from run D's build (the same flow), so no single `make signoff` has yet run from
  an empty build to the end.
- Scan shift stopped on run E's routed databases: the routed slice holds an SLVT clock gate,
  for which the check had no model. The check writes one since 811562e, and shifts the routed
  slice's 4 chains (5,866 flops, 0 failing); the top's chains have not been shifted on 2c15f9f.
- Revision B, its sign-off, flat timing and scan shift, and the hand-off views of 2c15f9f are
  still to run on the new base. The flow's repair stages (the slice's route ECO, the top's route
  and clock-net ECO rounds, the slew swap of both final stages) run inside `make`; no ECO script
  or patch is kept outside it.
- The crossings check follows a reset pin only to its synchronizer's clears, so the ring reset's
  register after its synchronizer cannot be listed on the reset crossing (a `to` naming
  `u_reset_tree.ring_q` matches no crossing). The internal probes (`make check-probes`) check the
  ring side's reset edges instead.
- DRC at the top is a `tool:` row (signoff/pending): the command reads the slices' GDS inside
  their SRAMs' outlines, which the slice's own run leaves out, and the M4.W.3 markers are the
  slice grid's via pads on the SRAMs' M4 supply bars. On the older RTL's top (run C, 1983fac):
  5,436 markers, and `make check-sram-pads` placed 5,436 of 5,436 on such a bar; run C's top was
  SIGNOFF OPEN on that row alone, and its release run on build/hub_fb6 (`--release`, c791567)
  failed on that row only, 29 pass. It has not been tried again on 2c15f9f's top: the whole run
  of run E's top was stopped during drc.
- Revision B of the older RTL (build/revb_fb10 on build/hub_fb6, 2b5a309) is SIGNOFF OPEN on the
  same `tool:` row alone (runs/revb_eco.rst); the clean run at 1983fac routed its revision B
  ECO clean and was stopped in its first repair round.
- Release 1.0 is made from the databases above (see Release 1.0), not from one `make signoff` run.
- Surviving mutants and uncovered lines are listed in `doc/verification.rst`.
