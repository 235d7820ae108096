# Run records

Each record gives the decisive runs of one stage with their figures, a few report
lines and a picture. `signoff.csv` holds both levels' main figures as the sign-off
command recorded them.

- `revb_eco.rst`: revision B by ECO, the stage and its trial on the base's routed database.

## Runs

Every decisive run of the records is listed here, failed and stopped ones too, one row for
each stage that a run reached. Rows are grouped by level, newest first. Each figure is taken
from a record or from the message of a commit.

| run | commit | level | stage reached | WNS (ps) | TNS (ps) | hold WNS (ps) | overflow | DRC count | area (um2) |
|---|---|---|---|---|---|---|---|---|---|
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=2`, beside run M's repair rounds, 12:32 to 13:18 UTC | fbbb937 | both | CI, 13 of 13 steps pass, 46 min | – | – | – | – | – | – |
| run M, the same `make hub-gds THREADS=14` to its end, 11:37 to 14:18 UTC | a81e1dc | irt_hub | repair rounds 1 to 4, each routed clean: 916, 89, 14 and 4 cells; round 5 found nothing (setup +10.0 ps SS, hold +6.0 ps FF); clock round 1 found nothing; final stage (own extraction): setup +10.3 ps at SS, hold +6.0 ps at FF; GDS written; not yet signed off | +10.3 | 0.0 | +6.0 (FF) | 0 | 0 (route) | – |
| run M, `make hub-gds THREADS=14` from the floorplan with the keep-out's ring and its tap cells taken out, from 10:10 UTC | a81e1dc | irt_hub | synthesis kept; placement to the tree 10:10 to 10:19; global route 10:40, no overflow on any layer, 1,080,271 um; its repair to 11:03; detailed route clean after pass 7 in 30.4 min (24,911 after pass 0), 990,722 um; repair round 1 read setup +11.5 ps at SS, hold -8.2 ps at FF (TNS -94.9 ps): 32 long-wire repeaters, 40 input port nets spaced, 849 hold cells, 916 cells, 1,194 nets; its route was at 11 violations after pass 4 at 12:10 UTC | +11.5 (round 1, before) | – | -8.2 (FF, round 1, before) | 0 | 0 (route) | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=2`, beside run M's top | 501f548 | both | CI, 7 of 8 steps of `make ci` pass; ci-hub failed: detailed placement stopped on the four tap cells that the keep-out's new ring partly covers (DPL-0004, DPL-0033), as run M's own placement did; mended in the next commit; 2,265 s | – | – | – | – | – | – |
| run M, `make hub-gds THREADS=14` from the floorplan of 2daee29, 09:41 to 10:07 UTC | 2daee29 | irt_hub | floorplan check PASS (`make check-floorplan`); placement stopped in detailed placement on four tap cells in rows that the keep-out's ring partly covers (DPL-0004); the floorplan now takes them out (next commit) | – | – | – | – | – | – |
| run M, the fourth attempt by hand: `flow/hub/eco_route.tcl` on the third attempt's database, also removing the wires of the 142 nets with a guide within 1 um of a violation (trial, not committed), 08:58 to 09:40 UTC | d5c1212 | irt_hub | 1,236 after pass 0, 7 after pass 16, 28 after pass 19, all within 0.3 um of the monitor keep-out's north-east corner; dropped; the top is built again from the floorplan with a 1 um ring round the keep-out (2daee29) | – | – | – | 0 | 28 | – |
| run M, `make hub-gds THREADS=14` from run L's repaired global route, 06:57 to 08:47 UTC on 2026-12-29 | d5c1212 | irt_hub | detailed route by `flow/hub/eco_route.sh`: 7, 15 and 8 violations after its three attempts, the last ones at the monitor keep-out's north-east corner; make stopped (runs/hub_route.rst) | – | – | – | 0 | 8 | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=12` | be8f191 | both | CI, 13 of 13 steps pass, 04:52 to 05:19 UTC (about 27 min) | – | – | – | – | – | – |
| run L, the top's detailed route again by `flow/hub/eco_route.sh` (`make hub-gds THREADS=14`), from 04:15 UTC on 2026-12-29 | 6dbdff5 | irt_hub | the same violations pass for pass (24,298, 6,268, 4,479, 442); stopped by hand in pass 4 for the CI run on be8f191 | – | – | – | 0 | – | – |
| run L, `make hub-gds THREADS=12` on run L's slice views, 23:41 UTC 2026-12-28 to 04:12 UTC 2026-12-29 | 4dab929 | irt_hub | synthesis to global-route repair in 51 min (39,017 cells after legalisation); detailed route (`flow/hub/route.tcl`, no pass limit): 24,298 after pass 0, 7 after pass 19, 6 to 7 through pass 52; stopped by hand in pass 53 (over an hour in it) | – | – | – | 0 | 7 (pass 52) | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=3`, beside run L's top | 4dab929 | both | CI, 13 of 13 steps pass, 1,980 s | – | – | – | – | – | – |
| run L, `signoff run signoff/irt_slice.toml -j 3 --out build/signoff/irt_slice`, 23:41 UTC 2026-12-28 to 00:09 UTC 2026-12-29, beside the top's flow | 4dab929 | irt_slice | SIGNOFF PASS, 29 passed; record 19 of 19; port skew 43.7 ps, clock slew 46.1 ps, drop 0.13%, 35.06 mW; drc 1,477 s | +6.2 | 0.0 | +9.8 | n/a | 0 | 15,159 die |
| run L, `make slice-gds slice-views THREADS=14` from an empty build folder, 22:07 to 23:40 UTC 2026-12-28 | b9847de (slice flow of 9d0f55c) | irt_slice | detailed route clean in 36.9 min (21,757 after pass 0, 9 passes); route ECO 16 cells, 27 nets, clean on the first attempt (20.8 min); final: 196 SLVT swaps, setup +6.2 ps SS, hold +9.8 ps FF, no pin over 200 ps; views written one corner a session: run K's figures to the digit | +6.2 | 0.0 | +9.8 (FF) | n/a | 0 | – |
| run K, `signoff run signoff/irt_slice.toml -j 3 --out build/signoff/irt_slice`, 05:26 to 06:03 UTC, beside the top's flow | 344e4a5 | irt_slice | SIGNOFF PASS, 29 passed; record 19 of 19 (D's row); port skew 43.7 ps, clock slew 46.1 ps, drop 0.13%, 35.06 mW | +6.2 | 0.0 | +9.8 | n/a | 0 | 15,159 die |
| run K, the route ECO of 9d0f55c (a repeater at the centre of each group of a net's loads within 10 um, no layer adjustment in its global route), by `make slice-gds slice-views THREADS=14`, 04:39 to 05:21 UTC | 9d0f55c | irt_slice | 16 cells, 27 nets; route clean on the first attempt (8 passes, 29.8 min); final: 0 pins over 200 ps; views written | +6.2 | 0.0 | +9.8 (FF) | n/a | 0 | – |
| run K, the route ECO with one repeater for each group of a net's loads within 10 um halfway to the driver (trial, not committed), then the final stage and views, 03:38 to 04:25 UTC | 4867d19 | irt_slice | 11 repeaters, 16 cells, 27 nets; route clean on the first attempt (9 passes, 32.6 min); final: 35 pins over 195 ps, up to 310.9 ps on `net5933`'s loads, whose global route the ECO had taken from 162 to 271 um; dropped | +9.5 | 0.0 | +9.7 (FF) | n/a | 0 | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=4`, beside run K's slice route ECO | 4867d19 | both | CI, 12 of 12 steps pass, 2,131 s | – | – | – | – | – | – |
| run K: `make slice-gds slice-views THREADS=14` from an empty build folder on a new machine, 22:37 UTC to 03:02 UTC | 1f7993e | irt_slice | detailed route clean (21,757 violations after the first pass; run J 21,804); route ECO 40 cells, 51 nets (run J 31, 41); its route left 34, 7 and 4 violations in three attempts, all four last ones at x 42.8 to 43.4 um, y 44.5 to 47.0 um; make stopped; a fourth attempt by hand stayed at 4 and was stopped | -35.6 (before the route ECO) | – | -11.6 (FF, before the route ECO) | n/a | 4 | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=8` | 4bca1ce | both | CI, 12 of 12 steps pass, 1,142 s | – | – | – | – | – | – |
| revision B on run J's top, `signoff run signoff/irt_hub_revb.toml -j 11 --record --out build/signoff/irt_hub_revb`, 18:46 to 19:20 UTC; `make flat-timing` (func_revb, shift), `make check-vt-share`, `make handoff-revb THREADS=3` after it | fe30976 | irt_hub_revb | SIGNOFF FAIL, 27 passed; slack failed (setup -7.4 ps, 2 endpoints, `dlv0_ready` into delivery clock-gate enables), electrical failed (5 `A2` pins on `net25845`, up to 391.3 ps); DRC `tool:` row open (5,044 M4.W.3, all on SRAM supply pins); frozen 11 of 11, equivalence, LVS pass; runs/signoff.csv not renewed; flat func_revb SS -7.4 ps (FAIL), FF hold +6.2 ps, shift FF hold +6.2 ps; SLVT 6.3% all levels; hand-off views written | -7.4 | -11.8 | +6.0 | n/a | 5,044 (tool row) | 159,675 die |
| revision B on run J's top: `make revb THREADS=10`, 15:31 to 18:46 UTC, then `make check-revb-count check-revb-pins check-revb-selftest`, scan shift, `make revb-picture` | 947481c | irt_hub_revb | ECO: 132 pins east, 398 repeaters, 134 port cells moved; route clean on attempt 2 (9,200 after pass 0); rounds: 215 cells (from -115.7 ps), 56 cells (from -44.4 ps); setup round: 2 copies, 3 wire splits, -47.4 ps before the swaps; final: 11 cells to SLVT, 5 pins over 195 ps; 814 instances changed, pins PASS, self-test PASS; scan shift 41 chains, 0 failing | -9.5 | -15.9 | +6.0 (FF) | n/a | 0 (route) | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=4`, beside revision B's repair rounds | 947481c | both | CI, 12 of 12 steps pass, 1,436 s | – | – | – | – | – | – |
| `make handoff-slice handoff-hub THREADS=4` on run J's slice and top | 947481c | both | hand-off views of the slice and the base top written (exit 0) | – | – | – | – | – | – |
| same run (J), `make -k flat-timing check-vt-share scan-shift-hub check-bench-figures check-sram-pads THREADS=4` on the routed databases | 713e1ac | both | flat func SS +5.2 / hold +12.8 ps, func FF hold +6.2 ps, shift SS / FF hold +26.1 / +6.2 ps, all PASS; SLVT 6.5% top, 6.4% all levels; scan shift top 41 chains (57,492 flops), 0 failing; bench figures PASS; SRAM pads 5,228 of 5,228 | +5.2 (flat) | 0.0 | +6.2 (flat) | n/a | – | – |
| same run (J), `signoff run signoff/irt_hub.toml -j 5 --record --out build/signoff/irt_hub`, 15:31 to 16:40 UTC, beside revision B's ECO route | 713e1ac | irt_hub | SIGNOFF OPEN, 28 passed, open on the DRC `tool:` row alone (5,228 M4.W.3, all on SRAM supply pins); record written; port skew 22.1 ps (core_clk), clock slew 42.6 ps, worst slew 193.8 ps, drop 1.32%, 288.3 mW; drc 4,131 s | +17.8 | 0.0 | +6.0 | n/a | 5,228 (tool row) | 159,675 die |
| run J, `make hub-gds THREADS=12` from run J's slice views, 07:27 UTC at 9118651; resumed at 713e1ac after `make restamp` from round 6 (13:35 UTC), GDS at 15:31 UTC | 713e1ac | irt_hub | synthesis to global-route repair in 46 min; detailed route clean in 48.3 min (24,572 after pass 0, 20.6 GB peak); repair rounds 298 cells (248 hold), 68, 9, 4, 4, 4 (the cap); clock rounds 6, 4, 9 cells (the cap); rounds 2 on and the clock rounds each put 4 repeaters at `hold37003`'s loads; final: no SLVT swap | +19.2 | 0.0 | +6.0 (FF) | 0 | 0 | 129,283 cells |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=3`, beside run J's top | 2929e1e | both | CI, 12 of 12 steps pass, 1,638 s | – | – | – | – | – | – |
| same run (J), `make check-floorplan` on both placed databases | e24ce68 | both | 20 of 20 targets met: slice 54.4% placed, 123.12 x 123.12 um; top 1.749 (528.5 x 302.1 um), 6 channels, widest 12 um, pins on their edges | – | – | – | n/a | – | – |
| same run (J), `make scan-shift-slice SCAN_SLICE_DB=build/irt_slice/6_final.odb THREADS=2` | d6dc2bf | irt_slice | 4 chains, 5,866 flops, 0 failing, PASS | – | – | – | n/a | – | – |
| same run (J), `signoff run signoff/irt_slice.toml -j 3 --out build/signoff/irt_slice`, 07:28 to 08:08 UTC, beside the top's flow | 9118651 | irt_slice | SIGNOFF PASS, 29 passed; record 19 of 19 (D's row); 35.07 mW | +5.2 | 0.0 | +8.8 | n/a | 0 | 15,159 die |
| run J: `make slice-gds slice-views THREADS=14` from an empty build folder on a new machine, 05:31 to 07:27 UTC | 53e6fc2 | irt_slice | 21,804 violations after pass 0, clean; route ECO 31 cells, 41 nets, clean on the second attempt; final: D's figures | +5.2 | 0.0 | +8.8 | n/a | 0 | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=4`, beside run J's slice | 0f69728 | both | CI, 12 of 12 steps pass, 1,396 s | – | – | – | – | – | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=8` | 8da2436 | both | CI, 12 of 12 steps pass, 1,421 s | – | – | – | – | – | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=4`, beside revision B's sign-off | 76ea3bf | both | CI, 12 of 12 steps pass, 1,504 s | – | – | – | – | – | – |
| same run (H), `make handoff-revb THREADS=8` on build/irt_hub_revb_h1 | 1a1d985 | irt_hub_revb | hand-off views of revision B written (exit 0) | – | – | – | – | – | – |
| same run (H), `signoff run signoff/irt_hub_revb.toml -D revb=build/irt_hub_revb_h1 -j 10` | 76ea3bf | irt_hub_revb | SIGNOFF FAIL, 28 passed; slack failed (setup -4.4 ps, `dlv0_ready` into a delivery clock-gate enable), record failed (excepted endpoints 573, recorded 575 of the older RTL); DRC `tool:` row open (5,044 M4.W.3, all on SRAM supply pins); frozen 11 of 11, equivalence, LVS, electrical (worst 194.5 ps), clocks (40.7 / 47.0 ps) pass; drc 2,253 s | -4.4 | -4.4 | +6.1 | n/a | 5,044 (tool row) | 159,675 die |
| same run (H), `make flat-timing FLAT_HUB=build/signoff/irt_hub_revb_h1 FLAT_SDC=eco/irt_hub_revb.sdc FLAT_MODES="func_revb shift"` | 76ea3bf | irt_hub_revb | func_revb SS setup -4.4 ps (FAIL), hold +15.2 ps; func_revb FF hold +6.7 ps; shift SS / FF hold +24.9 / +7.0 ps | -4.4 (flat) | -4.4 | +6.7 (flat) | n/a | – | – |
| same run (H), `make check-revb-count check-revb-pins check-revb-selftest`, scan shift, SLVT share, picture, on build/irt_hub_revb_h1 | 76ea3bf | irt_hub_revb | 653 instances changed (514 added, 3 removed, 6 resized, 130 moved), PASS; pins PASS; self-test PASS; scan shift 41 chains, 57,492 flops, 0 failing; SLVT 6.4% top, 6.3% all levels | – | – | – | n/a | – | – |
| second version of the setup round (also the ready input's last repeater put beside its loads), route by hand at 12 threads, final stage by make; dropped | 76ea3bf (before) | irt_hub_revb | 64 um piece before the moved repeater 53.9 ps, 162.8 ps slew; 5 pins over 195 ps; setup -41.8 ps before the swaps, -13.3 ps after | -13.3 | – | +6.2 (FF) | n/a | 0 (route) | – |
| revision B on F's top (run H): `make -o build/irt_hub/6_final.odb -o build/irt_slice/6_final.gds THREADS=8 build/irt_hub_revb/6_final.gds`, setup round of 76ea3bf | 76ea3bf | irt_hub_revb | setup round: `_35312_` (AO21x1, five loads) copied twice as AO21x2, 2 hold cells; route clean; final: 12 cells to SLVT, -32.7 ps before the swaps | -4.6 | – | +6.1 (FF) | n/a | 0 (route) | – |
| same run (H) before the setup round: ECO, route and repair rounds 1 and 2, final stage | 4841cc2 | irt_hub_revb | ECO: 132 pins east, 398 repeaters, 133 port cells moved; route clean in 47 min (9,431 after pass 0); round 1 (from -103.3 ps) 83 cells, round 2 (from -40.7 ps) 29 cells, both routed clean; final: 7 cells to SLVT | -9.1 | – | +5.4 (FF) | n/a | 0 | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=6`, beside revision B's route | eff2612 | both | CI, 12 of 12 steps pass, 1,544 s | – | – | – | – | – | – |
| `make handoff-slice handoff-hub THREADS=6` (`make -o` on both levels' databases and GDS) on D's slice and F's top | eff2612 | both | hand-off views of the slice and the base top written (exit 0) | – | – | – | – | – | – |
| `signoff run signoff/irt_hub.toml -j 7` on run F's databases, record renewed (run G) | eff2612 | irt_hub | SIGNOFF OPEN, 29 passed, open on the DRC `tool:` row alone (5,228 M4.W.3); record 20 of 20; drc 3,249 s | +32.8 | 0.0 | +6.2 | n/a | 5,228 (tool row) | 159,675 die |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=8` | 130e4f2 | both | CI, 12 of 12 steps pass, 1,447 s | – | – | – | – | – | – |
| same run (F), `make flat-timing`, `scan_shift.sh` on both routed databases, floorplan, SLVT share, bench figures, SRAM pads | 811562e | both | flat func SS +5.2 / hold +14.9 ps, func FF hold +7.0 ps, shift SS / FF hold +24.9 / +7.0 ps, all PASS; scan shift top 41 chains (57,492 flops), slice 4 (5,866), 0 failing; floorplan 20 of 20; SLVT 6.3% over all levels; SRAM pads 5,228 of 5,228 | +5.2 (flat) | 0.0 | +7.0 (flat) | n/a | – | – |
| `signoff run signoff/irt_hub.toml -j 14` on run F (E's top with one more route ECO round of 35cb5fa by hand, 3 hold cells, route clean in 38.1 min) | 811562e | irt_hub | SIGNOFF FAIL, 28 passed; `record` failed (runs/signoff.csv of the older RTL: excepted endpoints 573 against 575, wire 1.0023e6 against 1.025e6), DRC `tool:` row open (5,228 M4.W.3); port skew 38.2 ps, clock slew 47.0 ps, drop 1.32%, 287.8 mW | +32.8 | 0.0 | +6.2 | n/a | 5,228 (tool row) | 159,675 die |
| `signoff run signoff/irt_hub.toml -j 8 --out build/signoff/irt_hub_c191b6e` on run E's top, crossings entry of c191b6e; stopped during drc to free the machine | c191b6e | irt_hub | sign-off, every check that ended passed (crossings 8 of 8, electrical, clocks, IR, LVS, routing, power, gatesim, mutants among them) but slack: hold/shift/FF -3.0 ps, 2 scan-input paths | +32.3 (flow) | 0.0 | -3.0 (shift FF) | n/a | – | – |
| same run (E), flat timing and the own checks after the slice's sign-off | df8c2a8 | both | flat func SS +5.2 / hold +14.9 ps, func FF hold +7.0 ps, shift SS hold +4.4 ps, shift FF hold -0.9 ps (FAIL, `scan_in[40]`); floorplan 20 of 20; SLVT 6.3% over all levels; reset X 0 of 489; probes scrub 277; scan shift stopped (no SLVT clock gate model) | +5.2 (flat) | 0.0 | -0.9 (flat shift FF) | n/a | – | – |
| same run (E), `signoff run signoff/irt_hub.toml -j 12` inside make | df8c2a8 | irt_hub | crossings failed on `u_ring_bridge.u_response_fifo.write_binary[1]` (no entry); stopped by hand after 5 min | – | – | – | – | – | – |
| same run (E), `signoff run signoff/irt_slice.toml -j 12` inside make | df8c2a8 | irt_slice | sign-off, SIGNOFF PASS, 29 passed (run D's databases) | +5.2 | 0.0 | +8.8 | n/a | 0 | 15,159 die |
| same run (E), the top from synthesis to GDS, 14:55 to 18:38 UTC | df8c2a8 | irt_hub | route clean in 49.7 min (24,038 after pass 0); 3 data rounds (786, 19, 0 cells), 2 clock rounds (2 repeaters, none); final: 0 pins over 195 ps | +32.3 | 0.0 | +6.2 (FF) | 0 | 0 | 129,279 cells |
| same run (E), global route and its repair | df8c2a8 | irt_hub | 1,830 slew buffers, 507 resized; hold 1,645 endpoints at -25.0 ps repaired by 73 resizes and 1 buffer | +12.1 | 0.0 | +9.1 | 0 | – | – |
| `make signoff THREADS=12` on a clean clone of df8c2a8 (run E), 14:54 UTC; the slice's stages taken from run D's build, unchanged flow, dated in stage order | df8c2a8 | irt_slice | GDS and views by make | +5.2 | 0.0 | +8.8 | n/a | 0 | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=8` | e47bcc1 | both | CI, 12 of 12 steps pass, 1,268 s | – | – | – | – | – | – |
| `signoff run signoff/irt_slice.toml -j 12 --out build/signoff/irt_slice_v3full` on the route ECO of 8b5cdad by hand (run D) | 8b5cdad | irt_slice | sign-off, SIGNOFF PASS, 29 pass; slew 190.8 ps, port skew 42.4 ps, clock slew 46.2 ps, drop 0.13%, 35.07 mW, mutants 30 of 30 and 19 of 20 | +5.2 | 0.0 | +8.8 | n/a | 0 | 15,159 die |
| route ECO of 8b5cdad (repeaters within 2 ps of the limit) by hand on the clean clone's routed slice of 2c15f9f, then `make -o` for the final stage and GDS | 8b5cdad | irt_slice | 29 repeaters, 1 resize, 1 hold cell, 41 nets; route clean on the second attempt; final: 0 pins over 195 ps | +5.2 | 0.0 | +8.8 | n/a | 0 | – |
| route ECO attempts 4 and 5 by hand from attempt 3's database (`flow/hub/eco_route.tcl`, 12 threads): the nets of the three violations, then the 58 nets of the cells around the last one | aa1762f | irt_slice | 1 violation left (`_14690_` to VSS on M3), then 3 (M3 spacing to VDD and VSS); no clean database | – | – | – | n/a | 3 | – |
| `make signoff THREADS=12` on the clean clone, restarted at aa1762f (10:18 UTC) from the slice's route ECO | aa1762f | irt_slice | route ECO: 45 long-wire repeaters, 1 resize, 1 hold cell, 57 nets; route stopped on DRT-1231, then 5 and 3 violations after 20 passes; make stopped at 11:51 UTC | – | – | – | n/a | 3 | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=4`, beside the slice's route ECO | 06a0268 | both | CI, 12 of 12 steps pass, 1,401 s; coverage 99.8% of lines, 99.5% of branches; mutants 28 of 30 and 20 of 20 | – | – | – | – | – | – |
| `signoff run signoff/irt_slice.toml --only` (every layout check) `-j 8 --out build/signoff/irt_slice_pre2` on the route ECO of 965b560 | 965b560 | irt_slice | sign-off without the function checks: slack passes (hold +9.3 ps at FF); electrical fails, 11 pins over 200 ps at SS (208.1 ps) and 13 at FF | +5.2 | 0.0 | +9.3 | n/a | 0 | 15,159 die |
| `make signoff THREADS=12` on the clean clone, restarted at 965b560 (09:36 UTC) from the slice's new route ECO stage | 965b560 | irt_slice | route ECO: 3 buffers, 1 resize, 1 hold cell, 11 nets; route clean in 2 attempts (DRT-1231 on a scan-enable pin first); final and views; top stopped by hand at its tree | +5.2 | 0.0 | +9.3 | n/a | 0 | – |
| `signoff run signoff/irt_slice.toml --only` (every layout check) `-j 6 --out build/signoff/irt_slice_pre` | 2c15f9f | irt_slice | sign-off without the function checks: slack fails (hold -11.6 ps at FF, one scan path), electrical fails (18 pins over 200 ps at SS, 229.1 ps); DRC, LVS, IR, crossings and the rest pass | +5.4 | 0.0 | -11.6 | n/a | 0 | 15,159 die |
| `make signoff THREADS=12` on a clean clone of 2c15f9f, empty build under /var/cache, new machine (07:07 UTC) | 2c15f9f | irt_slice | synthesis to views in 1 h 38 min, detailed route clean in 57 min (21,804 after pass 0); final: setup +5.4 ps SS, hold -11.6 ps FF; top stopped by hand at its tree | +5.4 | 0.0 | -11.6 | n/a | 0 | – |
| `signoff run signoff/irt_hub.toml --only lock,design,bench,coverage` and `--only mutants`, and the same on the slice, in a worktree of 8166354 and 0f13f20 | 0f13f20 | both | function sign-off passes: bench 12 of 12, coverage 997 of 999 lines and 404 of 406 branches, hub mutants 28 of 30 and 20 of 20, slice mutants 30 of 30 and 19 of 20 | – | – | – | – | – | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=6` | 449cdd2 | both | CI, 11 of 11 steps pass, 963 s | – | – | – | – | – | – |
| same run at 1983fac, revision B (`make revb signoff-revb`) on the clean base | 1983fac | irt_hub_revb | ECO: 132 delivery pins east, 398 repeaters, 136 port cells moved; ECO detailed route clean in 79 min (peak 23.1 GB); repair round 1 read setup -112.8 ps at SS, hold +4.5 ps at FF, added 86 long-wire repeaters, 2 port repeaters and 2 hold cells, and its route was running when the session stopped (00:02 UTC) | -112.8 (round 1, before) | 0.0 | +4.5 (FF) | n/a | 0 (ECO route) | – |
| same run at 1983fac, own checks and flat timing after the sign-off runs | 1983fac | both | flat timing func SS setup +8.0 / hold +12.2 ps, func FF hold +6.1 ps, shift SS / FF hold +11.0 / +3.0 ps, all PASS; floorplan PASS; SLVT 7.3% slice, 6.5% top, 7.2% all; reset X 0 of 489 samples on 10 outputs; scan shift slice 4 chains (5,866 flops), top 41 chains (57,491 flops), 0 failing; bench figures 9 and 265 cycles PASS; SRAM pads 5,436 of 5,436 PASS | +8.0 (flat) | 0.0 | +3.0 (flat shift FF) | n/a | – | – |
| same run at 1983fac, `signoff run signoff/irt_hub.toml -j 8` inside it | 1983fac | irt_hub | sign-off, SIGNOFF OPEN, 29 pass, open on the DRC `tool:` row alone (5,436 M4.W.3 markers); worst slew 179.7 ps, port skew 40.7 ps, clock slew 44.6 ps at TT, drop 1.32% (estimate), 288.4 mW (estimate); drc took 3,012 s | +26.5 | 0.0 | +3.0 (shift FF; func FF +6.0) | n/a | 5,436 (`tool:` row) | 159,675 die |
| `make handoff-slice handoff-hub THREADS=4` in the clean clone, beside its sign-off runs | 1983fac | both | hand-off views of the slice and the base top written (exit 0) | – | – | – | – | – | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=6` | 1983fac | both | CI, 11 of 11 steps pass, 980 s | – | – | – | – | – | – |
| same run at 1983fac, `signoff run signoff/irt_slice.toml -j 8` inside it | 1983fac | irt_slice | sign-off, SIGNOFF PASS, 29 pass; port skew 27.4 ps, clock slew 45.0 ps, drop 0.28% (estimate), 35.1 mW (estimate) | +8.0 | 0.0 | +13.3 | n/a | 0 | 15,159 die |
| `make signoff THREADS=8` resumed on the clean clone at 1983fac (21:01 UTC), from the final stage | 1983fac | irt_hub | final and GDS; own extraction: 0 pins over 195 ps; then both sign-off runs (see the README for their state) | +27.5 | 0.0 | +6.0 (FF) | n/a | 0 | – |
| same, resumed at 14c1772 (18:47 UTC), `signoff run signoff/irt_hub.toml -j 8` inside it | 14c1772 | irt_hub | sign-off, stopped after 721 s: electrical and clocks pass (no slew pin over 200 ps, clock slew within 60 ps), slack passes; grid FAIL and ir ERROR on the six repeaters' supply pins, on no net (`global_connect` passes over dont_touch cells; fixed in the final stage at 1983fac) | – | – | – | n/a | – | – |
| same, `signoff run signoff/irt_slice.toml -j 8` inside it | 14c1772 | irt_slice | sign-off, SIGNOFF PASS, 29 pass | – | – | – | n/a | 0 | 15,159 die |
| same, clock-net repair rounds clock1 to clock3 (`flow/hub/clock_eco.tcl`) | 14c1772 | irt_hub | clock1: five clock nets (leaves up to 93.5 ps, upper net 215.0 ps at SS), 6 repeaters, 36 hold cells, route clean in 40 min; clock2: no clock net over, 4 hold cells, 38 min; clock3: nothing; read at each round's start | +27.3, +27.5, +27.5 | 0.0 | +6.0, +4.7, +6.0 (FF) | n/a | 0 | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=6` | 1aebf64 | both | CI, 11 of 11 steps pass, 994 s | – | – | – | – | – | – |
| `make signoff THREADS=8` resumed on the clean clone at 1aebf64 (17:22 UTC), clock-net repair by halving | 1aebf64 | irt_hub | clock1: five nets halved, 5 repeaters, 41 hold cells, route clean in 43 min; clock2 found three leaves still over (95.2 ps on the half that stayed); stopped by hand in clock2's route | +27.3 | 0.0 | +6.0, -1.0 (FF) | n/a | 0 | – |
| same, `signoff run signoff/irt_hub.toml -j 8` inside it | 2b5a309 | irt_hub | sign-off, stopped at the session's end after 737 s: slack passes; electrical fails on one pin (`clock_pad_784/A`, 209.9 ps at SS, 202.6 at TT, 200.2 at FF) and clocks on 20 register clock pins at TT (worst 90.6 ps, at most 60) | – | – | – | n/a | – | – |
| same, `signoff run signoff/irt_slice.toml -j 8` inside it | 2b5a309 | irt_slice | sign-off, SIGNOFF PASS, 29 pass | +8.0 | 0.0 | +13.3 | n/a | 0 | 15,159 die |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=6` | 2af66b9 | both | CI, 11 of 11 steps pass, 997 s | – | – | – | – | – | – |
| `make signoff THREADS=8` resumed on the clean clone at 7db4837 (11:25 UTC), fast-forwarded to 2b5a309 during round 1 with the build restamped, build under /var/cache | 2b5a309 | irt_hub | final and GDS (15:56 UTC); own extraction: two pins of the clock net `clknet_3_4_1_core_clk_free` over 200 ps (215.0, 200.7); then the slice's sign-off | +27.4 | 0.0 | +6.0 | n/a | 0 | – |
| same, repair rounds 2 to 4 | 2b5a309 | irt_hub | round 2: 43 long-wire repeaters, 25 hold cells, route clean in 55 min; round 3: 2 cells, 55 min; round 4: nothing to repair; read at each round's start | +26.0, +27.3, +27.3 | 0.0 | +2.1, +6.0, +6.0 (FF) | n/a | 0 | – |
| same, repair round 1 | 7db4837 | irt_hub | 1,186 hold cells, 57 long-wire repeaters, 43 port nets spaced; route stopped twice on DRT-1231 and was clean on the third attempt (65 min, peak 24.1 GB); read before the round | +18.7 | – | -18.2 (FF) | n/a | 0 | – |
| `signoff run signoff/irt_hub_revb.toml -D hub=build/hub_fb6 -D revb=build/revb_fb10 --release -j 4 --out build/signoff/irt_hub_revb_fb10_release` | c47217d | irt_hub_revb | sign-off, release bars, FAIL on drc only (the `tool:` row counts under `--release`); 30 pass, record among them; drc 5,627 s | +6.7 | 0.0 | +2.5 | n/a | 5,488 M4.W.3 (`tool:` row) | 159,675 die |
| `signoff run signoff/irt_hub_revb.toml -D hub=build/hub_fb6 -D revb=build/revb_fb10 -j 4 --record --out build/signoff/irt_hub_revb_fb10` | 2b5a309 | irt_hub_revb | sign-off, OPEN on the drc `tool:` row alone, 29 pass; electrical 0 pins over (worst 179.9 ps); row in signoff.csv; drc 5,034 s | +6.7 | 0.0 | +2.5 | n/a | 5,488 M4.W.3 (`tool:` row) | 159,675 die |
| `make flat-timing FLAT_HUB=build/signoff/irt_hub_revb_fb10 FLAT_SDC=eco/irt_hub_revb.sdc FLAT_MODES="func_revb shift" FLAT_SLICE=build/signoff/irt_slice THREADS=1` | 2b5a309 | irt_hub_revb | flat timing with the slices: all four pass (func_revb FF hold +6.5 ps, shift FF hold +2.5 ps) | +6.7 | 0.0 | +2.5 | n/a | n/a | – |
| `SCAN_BUILD=build/scan/hub_revb_fb10 make scan-shift-hub SCAN_HUB_DB=build/revb_fb10/6_final.odb SCAN_HUB_SLICE_DB=build/irt_slice/6_final.odb` | 2b5a309 | irt_hub_revb | scan shift: 41 chains, 57,491 flops, 0 failing, PASS | – | – | – | n/a | n/a | – |
| `make build/revb_fb10/6_final.gds revb-timing THREADS=6 REVB_BUILD=build/revb_fb10` on round 2's route | 35dfcff | irt_hub_revb | final (own timing): 0 slew pins, every revision B port budget met; 818 instances changed | +5.0 | 0.0 | +6.1 | n/a | 0 | – |
| round 2 of `flow/revb.mk`'s repair on build/revb_fb9's round 1, by hand (repair step 4 threads, `flow/hub/eco_route.sh` 6 threads), build/revb_fb10 | 35dfcff | irt_hub_revb | repair round 2: 49 chain repeaters, 4 long-wire repeaters, 43 hold cells; routed clean in 44 min (1,161 after pass 0); read before the swaps | -8.4 | – | – | n/a | 0 | – |
| `make flat-timing FLAT_HUB=build/signoff/irt_hub_revb_fb9 FLAT_SDC=eco/irt_hub_revb.sdc FLAT_MODES="func_revb shift" FLAT_SLICE=build/signoff/irt_slice THREADS=1`, ports against the top run's reference register | 911efa1 | irt_hub_revb | flat timing with the slices: all four pass (func_revb FF hold +4.8 ps, shift FF hold +2.5 ps) | +10.0 | 0.0 | +2.5 | n/a | n/a | – |
| `make flat-timing FLAT_HUB=build/signoff/irt_hub_fb6 FLAT_SLICE=build/signoff/irt_slice_release THREADS=1`, ports against the top run's reference register | 911efa1 | irt_hub | flat timing with the slices: all four pass (func FF hold +6.3 ps, shift FF hold +2.3 ps) | +13.2 | 0.0 | +2.3 | n/a | n/a | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=6` | 7db4837 | both | CI, 11 of 11 steps pass, about 17 minutes | – | – | – | – | – | – |
| `signoff run signoff/irt_hub_revb.toml -D hub=build/hub_fb6 -D revb=build/revb_fb9 -j 3 --record --out build/signoff/irt_hub_revb_fb9` | 367b279 | irt_hub_revb | sign-off, OPEN (electrical, drc tool: row), 28 pass; row added to signoff.csv; drc 6,437 s | +10.0 | – | +1.4 | n/a | 5,488 (tool: row) | 8,204.2 |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=6` | 6927c52 | both | CI, 11 of 11 steps pass, about 15 minutes | – | – | – | – | – | – |
| `signoff run signoff/irt_hub_revb.toml -D hub=build/hub_fb6 -D revb=build/revb_fb9 --release -j 4 --out build/signoff/irt_hub_revb_release` | 367b279 | irt_hub_revb | sign-off, release bars, FAIL: 28 pass; failed electrical (19 slew pins), drc (`tool:` row) and record; drc 4,931 s | +10.0 | – | +1.4 | n/a | 5,488 (tool: row) | 8,204.2 |
| same, first start | 808360c † | irt_hub_revb | sign-off, killed by the kernel (out of memory) after its slack check, which read the stale slack row | – | – | – | n/a | – | – |
| `make flat-timing FLAT_HUB=build/signoff/irt_hub_revb_fb9 FLAT_SDC=eco/irt_hub_revb.sdc FLAT_MODES="func_revb shift"` | 367b279 | irt_hub_revb | flat timing with the slices: func_revb SS pass, shift SS and FF pass, func_revb FF hold fails on four port paths | +9.4 | 0.0 | -4.7 (func_revb FF) | n/a | n/a | – |
| `SCAN_BUILD=build/scan/hub_revb make scan-shift-hub SCAN_HUB_DB=build/revb_fb9/6_final.odb SCAN_HUB_SLICE_DB=build/irt_slice/6_final.odb` | 367b279 | irt_hub_revb | scan shift: 41 chains, 57,491 flops, 0 failing, PASS | – | – | – | n/a | n/a | – |
| `make handoff-revb HANDOFF_REVB_DB=build/revb_fb9/6_final.odb HANDOFF_REVB_GDS=build/revb_fb9/6_final.gds HANDOFF_HUB_SLICE_VIEWS=build/hub_fb6/slice` | 367b279 | irt_hub_revb | hand-off views written (the first start was stopped by hand to free memory) | – | – | – | n/a | n/a | – |
| `signoff run signoff/irt_hub_revb.toml -D hub=build/hub_fb6 -D revb=build/revb_fb9 --only slack,electrical,clocks -j 2` | 808360c † | irt_hub_revb | sign-off of slack, electrical and clocks: setup and hold met (stale pending row), 19 slew pins | +10.0 | – | +1.4 | n/a | not run | – |
| `make build/revb_fb9/6_final.gds revb-timing THREADS=6`, round 1's database | 808360c † | irt_hub_revb | final (own timing), every revision B port budget met | +7.8 | 0.0 | +1.4 | n/a | 0 | – |
| same rounds, round 3 | 808360c | irt_hub_revb | repair round, stopped in its detailed route | – | – | – | n/a | – | – |
| same rounds, round 2 (round 1's ready repeaters placed again) | 808360c | irt_hub_revb | repair round, routed clean; read at round 3's start, before the swaps | -73.6 | 0.0 | +5.8 | n/a | 0 | – |
| `make build/revb_fb9/5_3_route_eco.odb THREADS=6` on build/revb_fb6's routed ECO, round 1 | 808360c | irt_hub_revb | repair round, routed clean in 88 min (4,530 after pass 0); read at round 2's start, before the swaps | -8.7 | 0.0 | +1.4 | n/a | 0 | – |
| `make signoff THREADS=8` resumed on the clean clone (now at 36006fd; flow files as f93aa84), build under /var/cache | 36006fd | irt_hub | post-route repair round 1, failed after 236 min of the resumed run: 1,186 hold cells, 57 long-wire repeaters, 43 port nets spaced, 1,273 cells added; its route stopped on DRT-1231 (`entry_q[5]` SI of a completion queue) after 62 min at 623 violations, and both retries were killed by the kernel (out of memory beside two revision B sign-off runs) | +18.7 before | – | -18.2 before (FF) | n/a | 623 | – |
| same | 36006fd | irt_hub | detailed route, clean, 81 min | – | – | – | n/a | 0 (29,948 after pass 0) | – |
| same | 36006fd | irt_hub | global route and its repair (global route step 57 min, of which 5 min 50 s in the router by GRT-0303; repair step 46 min, hold repair found 3,003 endpoints and inserted 4 buffers, RSZ-0064) | +35.2 | – | -14.0 | 0 | n/a | – |
| `make revb` stages to GDS and own timing, build/revb_fb7 | 441eda8 | irt_hub_revb | final (own timing), dropped: pieces routed off their guides on M2 to M5 | -134.9 | -817.7 | +3.3 | n/a | 0 | – |
| `make build/revb_fb7/5_route.odb THREADS=6`, second start | 441eda8 | irt_hub_revb | ECO detailed route, clean after pass 16, 3 h 34 min | – | – | – | n/a | 0 (23,417 after pass 0) | – |
| `bash .ci/run` on a clean clone, empty HOME, `THREADS=10` | ac64b97 | both | CI, 11 of 11 steps pass, about 19 minutes | – | – | – | – | – | – |
| `signoff run signoff/irt_hub.toml -D hub=build/hub_fb6 --release -j 4 --out build/signoff/irt_hub_release` | c791567 | irt_hub | sign-off, release bars, FAIL on drc only (the `tool:` row counts under `--release`); 29 pass; drc 6,938 s | +13.2 | – | +2.3 | n/a | 5,488 (tool: row) | 8,070.9 |
| `make signoff THREADS=8` on a clean clone of f93aa84, build under /var/cache | f93aa84 | irt_hub | global route, stopped by hand after 70 minutes (paused 47 of them) to free memory for revision B | – | – | – | – | n/a | – |
| same | f93aa84 | irt_hub | clock tree (synthesis, floorplan, placement and tree in about 15 minutes) | – | – | – | n/a | n/a | – |
| same | f93aa84 | irt_slice | final and views, 2 h 5 min from the start; database differs from the signed-off one | +8.0 | 0.0 | +13.3 | n/a | 0 | – |
| `signoff run signoff/irt_hub.toml -D hub=build/hub_fb6 --release -j 4`, first start | 441eda8 | irt_hub | sign-off, stopped at the grid check to free memory for revision B's route | – | – | – | n/a | – | – |
| `make revb`, build/revb_fb7, first detailed route | 441eda8 | irt_hub_revb | ECO detailed route, killed by the kernel (out of memory, 18.6 GB, beside a slice route and a sign-off run) | – | – | – | n/a | 14,856 at 40% of pass 0 | – |
| `make revb`, build/revb_fb7, global route with own guides | 441eda8 | irt_hub_revb | ECO global route, judged with M6 wire parasitics | +28.8 (ready) | – | +102.6 (placement estimate) | n/a | n/a | – |
| same placement, global router's own guides | 441eda8 † | irt_hub_revb | ECO global route, judged on its parasitics, dropped | -264.6 | – | – | n/a | n/a | – |
| `signoff run signoff/irt_slice.toml --release -j 6`, present GDS | fb05ff4 | irt_slice | sign-off, PASS (release) | +14.7 | – | +12.2 | n/a | pass | – |
| `make revb` with the pins spread, build/revb_fb6s | 30d3f55 | irt_hub_revb | final (own timing), dropped | -79.4 | -272.0 | +3.7 | n/a | 0 | – |
| `make revb` on build/hub_fb6, build/revb_fb6 | e74088b | irt_hub_revb | final (own timing) | -62.6 | -233.9 | +2.9 | n/a | 0 | – |
| revision B trial on round 4's base, build/revb_t5 | e74088b | irt_hub_revb | ECO detailed route, stopped (one M4 short from pass 10) | -45.7 [14] | – | – | n/a | 1 | – |
| `make revb` on build/hub_fb4, build/revb_fb4 | 303edc8 | irt_hub_revb | final (own timing) | -142.2 | -378.8 | +3.4 | n/a | 0 | – |
| `signoff run signoff/irt_hub.toml -D hub=build/hub_fb6 -j 8 --record`, build/signoff/irt_hub_fb6c | 4740434 | irt_hub | sign-off, OPEN (drc tool: row only) | +13.2 | – | +2.3 | n/a | 5,488 (tool: row) | 8,070.9 |
| `signoff run signoff/irt_hub.toml -D hub=build/hub_fb6 -j 6`, build/signoff/irt_hub_fb6b | 7e38daf | irt_hub | sign-off, FAIL (record), open drc | +13.2 | – | +2.3 | n/a | 5,488 (tool: row) | 8,070.9 |
| `signoff run signoff/irt_hub.toml -D hub=build/hub_fb6 -j 6 --record` | fb05ff4 | irt_hub | sign-off, FAIL (levels: slice GDS rewritten), open drc | +13.2 | – | +2.3 | n/a | 5,488 (tool: row) | 8,070.9 |
| post-route repair in make rounds, build/hub_fb6 | 05e94b7 | irt_hub | final | +11.2 | 0.0 | +6.1 | n/a | 0 | 129,413 |
| post-route repair, first make-round attempt, build/hub_fb5 | 05e94b7 † | irt_hub | repair route, stopped (spacing rule dropped, then repeaters on port nets) | -12.6 before | – | +6.0 | n/a | – | – |
| `signoff run signoff/irt_hub.toml -D hub=build/hub_fb4 -j 7 --record` | 303edc8 | irt_hub | sign-off, FAIL (stale slack row), open slew and drc | +13.2 | – | +2.3 | n/a | 5,488 (tool: row) | – |
| post-route repair round 4, build/hub_fb4 | 303edc8 | irt_hub | final | +11.1 | 0.0 | +6.0 | n/a | 0 | 129,412 |
| post-route repair round 3, build/hub_fb3 | c43fe89 † | irt_hub | final | +11.2 | 0.0 | +6.0 | n/a | 0 | – |
| `signoff run signoff/irt_hub.toml -D hub=build/hub_fb2 -j 5` | 09e2e3b | irt_hub | sign-off, OPEN (slack, electrical, drc) | – | – | -4.4 | n/a | 5,488 (tool: row) | – |
| post-route repair round 2, build/hub_fb2 | 09e2e3b | irt_hub | final | +11.1 | 0.0 | -4.4 | n/a | 0 | 129,392 |
| post-route repair round 1, build/irt_hub_6584f16 | e34a8e8 | irt_hub | final | +13.2 | 0.0 | -3.5 | n/a | 0 | 129,350 |
| `make hub-gds THREADS=8` from RTL | e34a8e8 | irt_hub | detailed route, stopped | -3.5 | – | -16.8 | 0 | – | – |
| `signoff run signoff/irt_slice.toml --release -j 1` | e34a8e8 | irt_slice | sign-off, PASS (release) | +14.7 | – | +12.2 | n/a | pass | 6,057.7 |
| `signoff run signoff/irt_slice.toml -j 3 --record` | d89e4ed | irt_slice | sign-off, PASS | +14.7 | – | +12.2 | n/a | pass | 6,057.65 |
| `make slice-gds slice-views THREADS=8`, empty build folder | ecd8562 | irt_slice | final | +14.1 | 0.0 | +12.2 | n/a | 0 | – |
| `signoff run signoff/irt_slice.toml -j 4 --record` | 0bb5800 | irt_slice | sign-off, PASS | +14.7 | – | +12.2 | n/a | pass | 6,057.65 |
| `make slice-final slice-gds slice-views` | 0bb5800 | irt_slice | final | +14.1 | – | +12.2 | n/a | n/a | – |
| `make slice-route` | 0bb5800 | irt_slice | detailed route | – | – | – | n/a | 0 | – |
| `make slice-route` | 0bb5800 | irt_slice | global route | -6.5 | – | +15.3 | – | n/a | – |
| `signoff run signoff/irt_slice.toml -j 4 --record` | 76fadbe | irt_slice | sign-off, OPEN (slew) | +11.2 | – | +14.0 | n/a | pass | – |
| `signoff run --only grid,drc`, copy of the routed slice | 76fadbe † | irt_slice | sign-off of grid and drc, pass | – | – | – | n/a | pass | – |
| post-route ECO, seven new cells | 6723beb | irt_slice | ECO detailed route, stopped (DRT-1231) | – | – | – | n/a | – | – |
| post-route ECO, extraction in the ECO's session | 6723beb | irt_slice | ECO detailed route, dropped | – | – | – | n/a | 733,492 [1] | – |
| post-route ECO, 430-cell hold test | – [2] | irt_slice | ECO detailed route, dropped | – | – | – | n/a | 392 [1] | – |
| `signoff run signoff/irt_slice.toml -j 4 --record` | 6723beb | irt_slice | sign-off, FAIL (electrical, grid) | +11.2 | – | +14.0 | n/a | – | – |
| `make slice-gds slice-views` | 6723beb | irt_slice | final | +11.2 | – | +14.0 | n/a | n/a | – |
| `signoff run`, build/signoff/irt_slice_r6 | 6723beb [3] | irt_slice | sign-off, FAIL (drc) | – | – | – | n/a | 16 [3] | – |
| `make slice-route` | 6723beb | irt_slice | detailed route | -6.2 | – | +14.0 | n/a | 0 | – |
| `make slice-route` | 6723beb | irt_slice | global route | -8.5 | – | +15.6 | – | n/a | – |
| `make slice-route` | 6723beb | irt_slice | clock tree | +2.1 | – | +9.9 | n/a | n/a | – |
| `make slice-route` | 6723beb | irt_slice | placement | – | – | – | n/a | n/a | – |
| final stage, 27 SLVT swaps | bc07efa † | irt_slice | final | +11.2 | – | – | n/a | n/a | – |
| `signoff run signoff/irt_slice.toml -j 4 --record` | d5ea196 | irt_slice | sign-off, OPEN (ir) | +3.7 | – | +15.7 | n/a | pass | – |
| `make slice-gds slice-views` | d5ea196 | irt_slice | final | +3.7 | – | +15.7 | n/a | n/a | – |
| first slew ECO, extracted in the final session | d5ea196 † | irt_slice | sign-off lvs, fail (seven M2 patches missing) | – | – | – | n/a | – | – |
| `signoff run`, build/signoff/irt_slice_r4pre | 8212071 † | irt_slice | sign-off, FAIL (electrical, ir) | +3.7 | – | +15.7 | n/a | – | – |
| `make slice-gds slice-views` | d5ea196 | irt_slice | detailed route | – | – | – | n/a | 0 | – |
| `make slice-grt` | d5ea196 | irt_slice | global route | +3.9 | – | +15.0 | – | n/a | – |
| `make slice-grt` | d5ea196 | irt_slice | clock tree | +2.1 | – | +9.9 | n/a | n/a | – |
| `make slice-grt THREADS=8 SLICE_BUILD=build/irt_slice_r4` | d5ea196 [4] | irt_slice | placement | +18.3 | 0.0 | – | n/a | n/a | 7,928 |
| global route of the RTL of 9f48309 | 7273ff0 † | irt_slice | global route | -2.2 | – | – | – | n/a | – |
| timing ECO on the routed slice (`make slice-eco`) | 00757fb | irt_slice | ECO detailed route, stopped | – | – | – | n/a | 1,506,379 [1] | – |
| `signoff run signoff/irt_slice.toml --only slack,clocks,electrical -j 4` | 9f48309 | irt_slice | sign-off of slack, clocks and electrical, OPEN (slack), FAIL (electrical) | -3.3 | -6.3 | +5.1 | n/a | not run | – |
| `make slice-gds slice-views` | 9f48309 | irt_slice | final | -3.3 | -6.3 | +5.1 | n/a | n/a | – |
| `make slice-gds slice-views` | 9f48309 | irt_slice | detailed route | – | – | – | n/a | 0 | – |
| `make slice-grt` | 9f48309 | irt_slice | global route | -2.3 | -3.3 | +6.7 | – | n/a | – |
| `make slice-grt` | 9f48309 | irt_slice | clock tree | +2.6 | 0 | +8.0 | n/a | n/a | – |
| `make slice-grt` | 9f48309 | irt_slice | placement | +53.6 | 0 | – | n/a | n/a | – |
| `signoff run signoff/irt_slice.toml -j 8` | fdaecf3 | irt_slice | sign-off, FAIL (slack, rtl, record) | -26.9 | -312.9 | +0.07 | n/a | pass | – |
| `make slice-gds slice-views THREADS=8` | fdaecf3 | irt_slice | final | -31.4 | -2,088.9 | +0.1 | n/a | n/a | 8,783 |
| `make slice-gds slice-views THREADS=6` | 2578e52 | irt_slice | final, stopped (DPL-0050) | – | – | – | n/a | n/a | – |
| `make slice-gds slice-views THREADS=6` | 2578e52 | irt_slice | detailed route | – | – | – | n/a | 0 | – |
| depth-8 branch, `THREADS=4` | 2578e52 † | irt_slice | global route | -24.8 | -705.8 | +1.5 | 0 | n/a | – |
| depth-8 branch, second tree | 2578e52 † | irt_slice | clock tree | -0.4 | -0.4 | +13.6 | n/a | n/a | – |
| depth-8 branch, first tree | 2578e52 † | irt_slice | clock tree, stopped (RSZ-0060) [5] | – | – | – | n/a | n/a | – |
| `make slice-place THREADS=4` | 2578e52 † | irt_slice | placement | +0.4 | 0.0 | – | n/a | n/a | 7,985 |
| depth 16, second detailed route | 9e6e4e0 † | irt_slice | detailed route, not ended when recorded | – | – | – | n/a | 50 [6] | – |
| depth 16, first detailed route | 9e6e4e0 † | irt_slice | detailed route, killed (out of memory) | – | – | – | n/a | – | – |
| depth 16 | 9e6e4e0 † | irt_slice | global route | -21.3 | -156.6 | +8.5 | 0 | n/a | – |
| depth 16 | 9e6e4e0 † | irt_slice | clock tree | +0.2 | 0.0 | +10.8 | n/a | n/a | – |
| depth 16, first tree | 9e6e4e0 † | irt_slice | clock tree, redone (an SRAM clock joined behind a clock gate) | – | – | – | n/a | n/a | – |
| `signoff run signoff/irt_slice.toml --early build/irt_slice/3_place.odb` | 9e6e4e0 † | irt_slice | early sign-off, PARTIAL | – | – | – | n/a | not run | – |
| depth 16 | 9e6e4e0 † | irt_slice | placement | +1.7 | 0.0 | – | n/a | n/a | 9,012 |
| `make flat-timing THREADS=4`, func | 6584f16 | irt_hub with slices | flat timing | +13.7 | 0.0 | -16.2 (SS), -10.5 (FF) | n/a | n/a | – |
| `signoff run signoff/irt_hub.toml -j 12 --record` | 6d85c0b | irt_hub | sign-off, FAIL (crossings); open slack, electrical, drc | +13.9 | – | -5.1 | n/a | 5,488 [7] | 7,957.73 |
| `make hub-gds HUB_ROUTE_ECO=0 THREADS=8` | 6584f16 | irt_hub | final | +11.7 | 0.0 | -5.1 | n/a | n/a | 129,300 (design area) |
| `make hub-gds THREADS=8`, post-route repair | ed27efa | irt_hub | repair route, stopped (DRT-1231) | +3.6 before | – | 0 endpoints under 2 ps in its own timing | n/a | – | – |
| `make hub-gds THREADS=8` | fdeccdd | irt_hub | detailed route | – | – | – | n/a | 0 | – |
| `make hub-gds THREADS=8` | fdeccdd | irt_hub | global route, repaired | +5.4 | 0.0 | -12.8 | 0 | n/a | – |
| `make hub-gds THREADS=8` | 320f8fc | irt_hub | clock tree | +90.6 | 0.0 | +5.0 | n/a | n/a | – |
| experimental top on the slice's tree views, `HUB_BUILD=build/hub_exp` | 65a497c | irt_hub | global route, repaired; route stopped by hand | +3.6 | 0.0 | -10.3 | 0 | n/a | – |
| `signoff run signoff/irt_hub.toml -j 12 --record` | 0bb5800 | irt_hub | sign-off, OPEN (slack, electrical, clocks, drc) | +6.2 | – | -8.5 | n/a | 5,378 [7] | 7,678.54 |
| flow/hub stages run directly, 8 threads | 0bb5800 | irt_hub | final | +7.2 | – [8] | -7.3 | n/a | n/a | – |
| flow/hub stages run directly, 8 threads | 0bb5800 | irt_hub | detailed route | -35.3 | – | – | n/a | 0 | – |
| flow/hub stages run directly, 8 threads | 0bb5800 | irt_hub | global route | -6.1 | – | -11.2 | – | n/a | – |
| router region adjustment over the channels | 0bb5800 | irt_hub | global route, dropped (M2 and M4 capacities negative) | – | – | – | – | n/a | – |
| double width and spacing on the north port nets | 0bb5800 | irt_hub | global route, stopped (not converged after 17 extra iterations) | – | – | – | – | n/a | – |
| double width and spacing on the port nets | 0bb5800 | irt_hub | global route, stopped (GRT-0228) | – | – | – | – | n/a | – |
| `signoff run signoff/irt_hub.toml -j 8`, build/signoff/irt_hub_r6 | 6723beb | irt_hub | sign-off, FAIL (routing, ir, drc, clocks, levels, record) | – | – | -5.0 | n/a | 5,488 [7] | – |
| flow/hub stages run directly, 10 threads | 6723beb | irt_hub | final | +7.7 | – [8] | -5.0 | n/a | n/a | – |
| flow/hub stages run directly, 10 threads | 6723beb | irt_hub | detailed route | -22.6 | – | – | n/a | 1 | – |
| flow/hub stages run directly, 10 threads | 6723beb | irt_hub | global route | -9.4 | – | -2.7 | – | n/a | – |
| flow/hub stages run directly, 10 threads | 6723beb | irt_hub | clock tree | – | – | – | n/a | n/a | – |
| first global route, 15 ps hold margin and sizing after hold | 6723beb | irt_hub | global route, dropped | – | – | -54 [9] | – | n/a | – |
| tree with leaf clusters of 50 um | bc07efa † | irt_hub | clock tree, dropped [10] | – | – | – | n/a | n/a | – |
| `signoff run signoff/irt_hub.toml --only slack --record`, build/signoff/hub_slack3 | 566ed6b † | irt_hub | sign-off of slack, OPEN | +6.5 | – | -21.3 | n/a | not run | – |
| `signoff run signoff/irt_hub.toml -j 6 --record` | d5ea196 | irt_hub | sign-off, FAIL (electrical, slack, clocks, ir) | -4,116 [11] | – | -21.3 | n/a | – | – |
| `make hub-gds` | d5ea196 | irt_hub | final | +6.5 | – [8] | -21.3 | n/a | n/a | – |
| `make hub-route` | d5ea196 | irt_hub | detailed route | – | – | – | n/a | 0 | – |
| `make hub-route`, first attempt | d5ea196 | irt_hub | detailed route, stopped (DRT-0255) | – | – | – | n/a | – | – |
| `make hub-route` | d5ea196 | irt_hub | global route | +5.4 | – | +5.0 | 0 | n/a | – |
| `make hub-route` | d5ea196 | irt_hub | clock tree | +5.2 | – | +5.0 | n/a | n/a | – |
| `make hub-place THREADS=3 HUB_BUILD=build/irt_hub_r4` | 8212071 | irt_hub | placement | +99.2 | – | – | n/a | n/a | – |
| 56 um spine, slice of 9f48309 | cb616df to 7273ff0 | irt_hub | global route | -11.8 | -31.4 | +5.0 | 0 | n/a | – |
| 56 um spine, slice of 9f48309 | cb616df to 7273ff0 | irt_hub | clock tree | +11.7 | – | +5.0 | n/a | n/a | – |
| diagnosis with the clock nets on M4 to M7 | cb616df to 7273ff0 | irt_hub | global route | – | – | -29.2 | – | n/a | – |
| first global route, clock nets on M2 to M7 | cb616df to 7273ff0 | irt_hub | global route, repair stopped | – | – | -88.5 | – | n/a | – |
| 56 um spine, slice of 9f48309 | cb616df to 7273ff0 | irt_hub | placement | +30.3 | – | – | n/a | n/a | – |
| `make hub-congestion`, build/irt_hub_s56a | cb616df | irt_hub | global route | – | – | – | 11 | n/a | – |
| placement on the 56 um spine, previous slice outline | cb616df | irt_hub | placement | +79.4 | – | – | n/a | n/a | – |
| d6 (`make hub-congestion`) | e2d4dbd † | irt_hub | global route, stopped in its 12th iteration | – | – | – | – | n/a | – |
| d5 (`make hub-congestion`) | e64f33f † | irt_hub | global route | -94.6 | -2,953.9 | -102.6 | 2,855 | n/a | – |
| d4 (`make hub-congestion`) | e64f33f † | irt_hub | global route, stopped after 13 minutes | – | – | – | – | n/a | – |
| g1 (`make hub-global-route THREADS=6`) | e64f33f † | irt_hub | global route, stopped after 38 minutes | – | – | – | – | n/a | – |
| d3 (`make hub-congestion`) | e64f33f † | irt_hub | global route | – | – | – | 989 | n/a | – |
| run 10 (`make hub-cts THREADS=3`) | e3f199c | irt_hub | clock tree | +13.9 | 0 | +5.1 | n/a | n/a | – |
| run 5 (`make hub-abstract hub-synth hub-floorplan hub-place THREADS=6`) | e3f199c † | irt_hub | placement | +36.6 | 0 | +0.41 [12] | n/a | n/a | – |
| d2 (`make hub-congestion`) | 774e3a1 † | irt_hub | global route | – | – | – | 49,109 | n/a | – |
| d1 (`make hub-congestion`) | 774e3a1 † | irt_hub | global route | – | – | – | 61,390 | n/a | – |
| global route of the depth-16 tree | 7c59fa9 † | irt_hub | global route | -123.7 [13] | – | – | 13,262 | n/a | – |
| run 9 | 7c59fa9 † | irt_hub | clock tree | -39.2 | -105.3 | +3.7 | n/a | n/a | – |
| early sign-off of the placed top | fb4b917 † | irt_hub | early sign-off | – | – | – | n/a | not run | – |
| first tree of the top | 90be66a † | irt_hub | clock tree, not converged (414 ps skew) | – | – | – | n/a | n/a | – |
| run 4 | 90be66a † | irt_hub | placement | +44.2 | 0 | +0.41 [12] | n/a | n/a | – |
| `make flat-timing` | 0bb5800 | irt_hub with irt_slice, flat | flat timing, functional mode | -32.4 | – | -6.6 | n/a | n/a | – |
| `make flat-timing` | d5ea196 | irt_hub with irt_slice, flat | flat timing, functional mode | +3.7 | – | -30.6 | n/a | n/a | – |

A dash means that neither the record nor a commit message gives the figure. n/a marks a
figure that the stage does not produce. A dagger (†) marks a commit that the record does not
name. It is the commit that a commit message names for the run, or else the commit whose
message reports the run, or else the commit that added the run to the record.

WNS and TNS are setup in functional mode at SS, and hold WNS is at FF. A note gives any other
corner or mode. Each row gives the figures after that stage's repair where the record gives
both. At detailed route the WNS is that of the routed database on our own extraction, before
the final stage's SLVT swaps. Sign-off gives slack in ns, which is converted to ps here, and
its "by X ns in all" is taken as the TNS.

DRC count means a different thing at each stage:

* at detailed route, the router's violations after its last pass (the pass is in the record)
* at an ECO's detailed route, the markers that the router met, as the note says
* at sign-off, the markers of the command's drc check, or "pass" where the record gives
  only the verdict, which can include the kit's stock classes of error

Overflow is the global route's overflow after its last iteration. Area is the design area of
the flow with the SRAMs, which the placement and final logs give with the utilization. At
sign-off it is `cell_area_um2` of `signoff.csv`, a figure of the command's own that comes out
well below the flow's design area of the same slice, so the two are not compared.

Synthesis runs (the depth choice), function-only sign-off runs (bench, mutants, rtl,
structure, crossings), drop re-runs and scan shift runs are in the records and not in this
table. The message of 8212071 gives -51.0 ps at SS from `axi_arready` at the top's global
route on the 56 um floorplan, and no record says which run that was, so it has no row.

Notes:

1. The ECO rows give the router's markers: 733,492 in its first pass, 392 with the
   parasitics read from a file (pass not recorded), and 1,506,379 at 80% of the first pass,
   when the run was stopped.
2. The 430-cell hold test ran on "the previous slice", whose commit the record does not give.
3. The record puts irt_slice_r6 in the flow of 6723beb before the final stage took out the
   M4 strap-end vias. Its 16 markers are V4.M4.EN.1 in the sampled windows.
4. The netlist is that of 11aa861 (`slice_id` registered at entry), which the slice of
   8212071 uses.
5. Hold repair stopped after 6,795 buffers, 7.9 ps short of its 15 ps margin.
6. Violations after the sixth pass. The route had not ended when the record was written.
7. M4.W.3 markers. In the run of 0bb5800 every one lies on an SRAM supply bar, and the row
   in signoff/pending is a `tool:` row.
8. The record gives a TNS beside the negative hold WNS (-27.1 ps at 0bb5800, -77.9 ps at
   6723beb, -1,048 ps at d5ea196). That is the hold TNS. Setup TNS is not recorded.
9. Hold at SS.
10. The registers' arrivals spread over 123 ps.
11. Output setup in shift mode at SS, from `ring_rst_n` to `ring_in_ready`. Functional setup
    is not recorded for this run. Hold at SS was -12.3 ps on `axi_rid`.
12. Ideal clocks.
13. Before repair.
14. Ready inputs on the placement estimate of the ECO stage, before the SLVT swaps.

## Figures by run

The figures that the README listed as each run landed, each with the run that made it and the
commit of its inputs. Where a figure appears more than once, the row of the latest commit holds.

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
| top global route | no overflow | 0 overflow, setup +5.4 ps, hold -12.8 ps after repair | `make hub-gds THREADS=8` (runs/hub_route.rst) | fdeccdd |
| top detailed route | clean | 0 violations after 6 passes, 70 minutes | same | fdeccdd |
| slice sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 pass | `signoff run signoff/irt_slice.toml --release -j 1` | e34a8e8 |
| slice sign-off, release bars, present GDS | SIGNOFF PASS | SIGNOFF PASS, 29 pass; setup +14.7 ps, hold +12.2 ps | `signoff run signoff/irt_slice.toml --release -j 6` | fb05ff4 |
| top post-route repair, rounds in make | hold and slew met | round 1 spaced 12 R port nets, round 2 one hold cell, round 3 nothing; setup +11.2 ps, hold +7.7 / +6.1 ps, 0 pins over 195 ps in its own timing | `make HUB_BUILD=build/hub_fb6 THREADS=8 HUB_ROUTE_ECO_ROUNDS=4 -o .../5_route.odb hub-gds` (runs/hub_route.rst) | 05e94b7 |
| top sign-off run, repaired in rounds | SIGNOFF PASS | FAIL: 27 pass; failed: levels (slice GDS written again after its run); open: drc (`tool:`) | `signoff run signoff/irt_hub.toml -D hub=build/hub_fb6 -j 6 --record` | fb05ff4 |
| top sign-off run, recorded | SIGNOFF PASS | SIGNOFF OPEN: 28 pass, open drc (`tool:` row) | `signoff run signoff/irt_hub.toml -D hub=build/hub_fb6 -j 8 --record --out build/signoff/irt_hub_fb6c` | 4740434 |
| top sign-off run, present slice GDS | SIGNOFF PASS | FAIL: 28 pass (levels, slack, electrical, clocks, LVS, routing, drop, goals among them); failed: record (power recorded as 7.8 mW by the first run, which found no slice run); open: drc (`tool:`) | `signoff run signoff/irt_hub.toml -D hub=build/hub_fb6 -j 6 --out build/signoff/irt_hub_fb6b` | 7e38daf |
| top power at SS and drop, with the slices | 2.5% drop | 288.3 mW (estimate, typical-only SRAM power); 1.32% (8.32 mV at u_slice7) | same | 7e38daf |
| top setup / hold, signed off | at least 0 | +13.2 ps at SS / +2.3 ps (shift, FF); func hold +6.1 ps at FF | same | fb05ff4 |
| top slew, signed off | at most 200 ps | 0 pins over, worst wire38554/A 179.5 ps at SS | same | fb05ff4 |
| top clocks | port skew 55.6 ps, clock slew 60 ps | port skew 24.9 ps (core_clk, SS), clock slew 56.2 ps, latency 733.2 ps | same | fb05ff4 |
| top M4.W.3 markers on SRAM supply bars | all | 5,488 of 5,488 | `make check-sram-pads` on that run | fb05ff4 |
| revision B instances | at most 1,500 | 398 added, 37 resized, 133 moved, 0 removed: 565 | `make check-revb-count` on build/revb_fb6 | e74088b |
| revision B pins | delivery east, others unchanged | 0 of 132 off the east tracks, 0 others moved, closest 2.0 tracks | `make check-revb-pins` | e74088b |
| revision B sign-off run | SIGNOFF PASS | FAIL: 25 pass (equiv, frozen 11 of 11, LVS, routing, clocks); open: slack -66.2 ps, electrical 62 pins, drc (`tool:`); failed: crossings (entry added since), levels, record | `signoff run signoff/irt_hub_revb.toml -D hub=build/hub_fb6 -D revb=build/revb_fb6 -j 6` | e08836c |
| revision B timing, own extraction | at least 0 | setup -62.6 ps at SS (dlv0_ready), delivery outputs -6.0 ps, R inputs +9.8 ps; hold +2.9 ps at FF; 62 slew pins | `make revb` on build/hub_fb6 (runs/revb_eco.rst) | e74088b |
| top post-route repair, four rounds | hold and slew met | hold met from round 3 (+7.8 ps SS, +6.0 ps FF); slew 28, 27, 12, 10 pins over | stage `flow/hub/route_eco.tcl` by hand on copies (runs/hub_route.rst) | e34a8e8 to 303edc8 |
| top sign-off run, round 4 | SIGNOFF PASS | FAIL only on the stale slack pending row (removed at 09ac3e2); open: slew, drc (`tool:`); 26 pass | `signoff run signoff/irt_hub.toml -D hub=build/hub_fb4 -j 7 --record` | 303edc8 |
| top setup / hold, signed off | at least 0 | +13.2 ps / +2.3 ps | same | 303edc8 |
| top slew, signed off | at most 200 ps | 10 pins over at SS, worst long_wire_1539141/A 278.2 ps | same | 303edc8 |
| top post-route repair | hold and slew met | 24 hold cells meet every endpoint in its own timing; its route stops with DRT-1231 | `make hub-gds THREADS=8` (runs/hub_route.rst) | ed27efa |
| top final timing, own extraction | at least 0 | setup +11.7 ps at SS, hold -5.1 ps at FF, without the post-route repair | `make hub-gds HUB_ROUTE_ECO=0 THREADS=8` | 6584f16 |
| top register skew, routed | | 60.1 ps at SS, 50.9 ps at FF (115.7 ps at SS before); with the slices 65.5 ps at SS; insertion delay 732.6 ps mean at SS | `scripts/clock_report.tcl` in the final stage (runs/hub_cts.rst) | 6584f16 |
| SLVT share | at most 25% a level | slice 7.3%, top 6.7%, 7.3% in all (routed) | `make check-vt-share` on 6_final.odb | 6584f16 |
| floorplan targets | utilization, outline, keep-out, pins, channels | 20 of 20 met on the placed databases | `make check-floorplan` | 6584f16 |
| CI | passes, aim at 20 minutes | 11 of 11 steps, 17 minutes at 12 threads | `bash .ci/run` on a clean clone, empty HOME | 0675022 |
| top sign-off run | SIGNOFF PASS | FAIL: 25 pass (clocks with port skew, routing, LVS, levels, drop, goals among them); failed: crossings (scan inputs, passes at 8b13e4c in its own run); open: hold, slew, drc (`tool:` row) | `signoff run signoff/irt_hub.toml -j 12 --record` (runs/hub_route.rst, runs/signoff.csv), 2,834 s | 6d85c0b |
| top setup / hold, signed off | at least 0 | +13.9 ps / -5.1 ps at FF on 5 endpoints (-0.02 ps at SS on one) | same | 6d85c0b |
| top clocks | port skew within 55.6 ps, clock slew 60 ps | pass (recorded port skew 59.4 ps, clock slew 56.0 ps, latency 732.6 ps) | same | 6d85c0b |
| top outline goal | at most 163,000 um2 | 159,675 um2 | same | 6d85c0b |
| top slew, signed off | at most 200 ps | 24 pins over at SS, worst wire27365/A 343.2 ps, without the post-route repair | same | 6d85c0b |
| top M4.W.3 markers on SRAM supply bars | all | 5,488 of 5,488 | `make check-sram-pads` | 6d85c0b |
| top mutants and coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 20 of 20; 99.8% lines, 99.5% branches | top sign-off run | 6d85c0b |
| top IR drop | at most 2.5% | 1.32% (8.32 mV), slices at their run's 35.07 mW (an estimate on the SRAMs' typical power) | top sign-off run | 6d85c0b |
| top power at SS, workload | | 288.3 mW (estimate: the slices' SRAM power is typical-only) | same | 6d85c0b |
| cells, all levels | | 239,783 | `signoff run signoff/irt_hub.toml -j 6 --record` | d5ea196 |
| flat timing, func | at least 0 | setup +13.7 ps at SS; hold -16.2 ps at SS and -10.5 ps at FF, slice outputs into the completion queues | `make flat-timing THREADS=4` on the sign-off runs of d89e4ed (slice) and 6d85c0b (top) | 6584f16 |
| flat timing, shift | at least 0 | setup +615.3 ps at SS, hold +0.9 ps at FF | same | 6584f16 |
| scan shift, routed | every chain shifts | slice 4 chains, top 41 chains of at most 1,467 flops (57,491 flops), 0 failing | `make scan-shift-slice scan-shift-hub` on 6_final.odb | 6584f16 |
| reset X-check | no unknown control output | 10 outputs, 0 of 489 samples unknown | `make check-reset` | 6584f16 |
| reset X-check | no unknown control output, every scan output low | 10 control outputs 0 of 489 samples X or Z; `scan_out[31:0]` and `scan_out[40:32]` 0 of 489 samples X, Z or 1 | `make check-reset` | cc3613d |
| RTL lint | no warning | no warning | `make lint` (Verilator 5.046, `-Wall`) | cc3613d |
| X check and lint on the top's scan tie removed | both fail | X check: `scan_out[40:32]` X, Z or 1 in 489 of 489 samples; lint: `'scan_out'[40:32]` not driven | `make check-selftest` in `bash .ci/run` on a clean clone (13 of 13 steps passed, 1,598 s at 8 threads) | cc3613d |

## Records

| record | stage | decisive figures | commit |
|---|---|---|---|
| slice_depth.rst | pending-queue depth | 30,030 cells at depth 8 (11aa861), 35,648 at 16 | 11aa861 |
| slice_place.rst | slice floorplan, scan, placement | core 120.96 um, 54.2%; setup +18.3 ps at SS | 11aa861 |
| slice_route.rst | slice tree, routing, sign-off | SIGNOFF PASS, 27 checks; setup +14.7 ps at SS, hold +12.2 ps at FF, drop 0.28% | 0bb5800 |
| hub_place.rst | top floorplan and placement | 528.5 x 302.1 um (1.75:1), 56 um spine; setup +99.2 ps at SS | 8212071 |
| hub_cts.rst | top clock tree | depth-8 tree of the 44 um spine (superseded figures); the 56 um runs are in hub_route.rst | e3f199c |
| hub_route.rst | top global and detailed route, sign-off, flat timing | routed clean; SIGNOFF OPEN, 25 checks pass; hold -8.5 ps at FF, 9 slew pins, port skew 72 ps, M4.W.3 on SRAM pads (tool row); drop 1.32%; flat setup -32.4 ps (func scan inputs) | 0bb5800 |
| hub_route.rst (first section) | top of 2c15f9f: clean-clone make signoff (run E), one more route ECO round (run F) | E: slack failed on 2 scan-input hold paths at FF in shift (-3.0 ps), which the route ECO now times; F: 28 passed, setup +32.8 ps SS, hold +6.2 ps FF, `record` (older figures) failed, DRC `tool:` row | df8c2a8, 35cb5fa, 811562e |

RTL freeze: commit 2c15f9f (first frozen at 8212071; 2c15f9f mends three faults of the function).
Every RTL change after it needs a reason from a report, a review finding or a failing test.

Pictures: `irt_slice_place.png` (placed slice), `irt_slice_route.png` (routed slice),
`irt_hub_place.png` (placed top), `irt_hub_route.png` (routed top of 2c15f9f's RTL, written by the final stage of the clean-clone `make signoff` of df8c2a8, run E), `irt_slice_route_2c15f9f.png` (routed slice of 2c15f9f, run D), `irt_hub_revb_route.png` (revision B of the older RTL).
