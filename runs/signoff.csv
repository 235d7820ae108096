name,figure,value
irt_hub,bench_cycles,10621
irt_hub,bench_hit_latency_cycles,9
irt_hub,bench_hit_msgs_per_cycle,2
irt_hub,bench_one_slice_msgs_per_cycle,1
irt_hub,bench_scrub_cycles,265
irt_hub,cell_area_um2,7940.17
irt_hub,core_area_um2,159675
irt_hub,die_area_um2,159675
irt_hub,excepted_endpoints,573
irt_hub,exceptions,10
irt_hub,hold_slack_ns,0.006023
irt_hub,max_delays_ns,1
irt_hub,period_ns,1.111
irt_hub,power_mw,288.254
irt_hub,setup_slack_ns,0.017789
irt_hub,synth_cells,24968
irt_hub,timed_endpoints,50501
irt_hub,wire_length_um,1.00233e+06
irt_hub_revb,bench_cycles,10624
irt_hub_revb,bench_hit_latency_cycles,9
irt_hub_revb,bench_hit_msgs_per_cycle,2
irt_hub_revb,bench_one_slice_msgs_per_cycle,1
irt_hub_revb,bench_scrub_cycles,265
irt_hub_revb,cell_area_um2,8220.6
irt_hub_revb,core_area_um2,159675
irt_hub_revb,die_area_um2,159675
irt_hub_revb,excepted_endpoints,575
irt_hub_revb,exceptions,10
irt_hub_revb,hold_slack_ns,0.002484
irt_hub_revb,max_delays_ns,1
irt_hub_revb,period_ns,1.111
irt_hub_revb,power_mw,288.541
irt_hub_revb,setup_slack_ns,0.006742
irt_hub_revb,synth_cells,25180
irt_hub_revb,timed_endpoints,50499
irt_hub_revb,wire_length_um,1.05086e+06
irt_slice,bench_cycles,10624
irt_slice,bench_hit_latency_cycles,9
irt_slice,bench_hit_msgs_per_cycle,2
irt_slice,bench_one_slice_msgs_per_cycle,1
irt_slice,bench_scrub_cycles,265
irt_slice,cell_area_um2,6057.65
irt_slice,core_area_um2,14631.3
irt_slice,die_area_um2,15158.5
irt_slice,excepted_endpoints,0
irt_slice,exceptions,2
irt_slice,hold_slack_ns,0.01223
irt_slice,period_ns,1.111
irt_slice,power_mw,35.0689
irt_slice,setup_slack_ns,0.014697
irt_slice,synth_cells,30025
irt_slice,timed_endpoints,24937
irt_slice,wire_length_um,298350
