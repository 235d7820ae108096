name,figure,value
irt_slice,bench_cycles,10624
irt_slice,bench_hit_latency_cycles,9
irt_slice,bench_hit_msgs_per_cycle,2
irt_slice,bench_one_slice_msgs_per_cycle,1
irt_slice,bench_scrub_cycles,265
irt_slice,cell_area_um2,6027.56
irt_slice,core_area_um2,14631.3
irt_slice,die_area_um2,15158.5
irt_slice,excepted_endpoints,0
irt_slice,exceptions,2
irt_slice,hold_slack_ns,0.015743
irt_slice,period_ns,1.111
irt_slice,power_mw,35.033
irt_slice,setup_slack_ns,0.003659
irt_slice,synth_cells,30025
irt_slice,timed_endpoints,24937
irt_slice,wire_length_um,294218
