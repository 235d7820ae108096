# Merced-IRT interrupt remap hub, top level: the specification's targets

kind = "block"
kit = "asap7"
cells = 30000                      # ceiling: twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 2.5                  # the hub's share of the 3% per rail; each slice keeps 0.5%

[power]
corner = "SS"                      # targets stand at the slow corner

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func*"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# PORT BUDGETS, functional mode

[[timing.port]]
name = ["ing0_*", "ing1_*"]
modes = ["func*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["cpl0_*", "cpl1_*"]
modes = ["func*"]
input_pct = [0, 38]
output_pct = [0, 38]

[[timing.port]]
name = ["axi_ar*"]
modes = ["func*"]
input_pct = [0, 45]
output_pct = [0, 45]

# Base plan only: revision B's configuration names its functional mode func_revb
# and states its own, tighter R and delivery budgets.
[[timing.port]]
name = ["axi_r*"]
modes = ["func"]
optional = true
input_pct = [0, 42]
output_pct = [0, 42]

[[timing.port]]
name = ["dlv0_*", "dlv1_*"]
modes = ["func"]
optional = true
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func*"]
input_pct = [0, 45]
output_pct = [0, 45]

# DRIVERS AND LOADS

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT AND FIXED LATENCIES

[[goal]]
figure = "bench_hit_msgs_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 10

[[goal]]
figure = "bench_max_scrub_cycles"
max = 280

# OUTLINE, from RTL freeze
# Four slices of 123.1 um and three 12 um channels give 528.5 um across; two slice rows and a
# 56 um spine give 302.2 um: 159,700 um2 at 1.75:1. The bound leaves the spine 6 um more.

[[goal]]
figure = "die_area_um2"
max = 163000
